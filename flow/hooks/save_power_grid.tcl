write_def $::env(STAGE_DEF_DIR)/4_power_grid.def
