# REVISION B: THE SPLICED LAYOUT AS A DATABASE
# Reads the change's DEF, counts the router's rule violations on it as it stands, and writes the
# database that the flow's final report and GDS steps take.
source [file join [file dirname [info script]] eco_read_views.tcl]
read_def $::env(ECO_SPLICED_DEF)
detailed_route -check_only -output_drc $::env(ECO_CHECK_DRC) -verbose 1
write_db $::env(ECO_FILL_ODB)
