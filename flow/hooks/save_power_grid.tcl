source [file join [file dirname [file dirname [info script]]] pad_straps.tcl]
write_def $::env(STAGE_DEF_DIR)/4_power_grid.def
