write_def $::env(STAGE_DEF_DIR)/12_detail_route.def
