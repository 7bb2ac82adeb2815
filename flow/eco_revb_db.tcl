# REVISION B: THE SPLICED LAYOUT AS A DATABASE
# Reads the change's DEF, counts the router's rule violations on it as it stands, and writes the
# database that the flow's final report and GDS steps take.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {1024x64 256x32 256x16} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(ECO_SPLICED_DEF)
detailed_route -check_only -output_drc $::env(ECO_CHECK_DRC) -verbose 1
write_db $::env(ECO_FILL_ODB)
