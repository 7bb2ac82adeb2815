set here [file dirname [file dirname [info script]]]
write_def $::env(STAGE_DEF_DIR)/5_global_place.def
source $here/output_registers.tcl
source $here/scan_stitch.tcl
