write_def $::env(STAGE_DEF_DIR)/1_floorplan.def
