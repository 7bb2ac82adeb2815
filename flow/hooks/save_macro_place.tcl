write_def $::env(STAGE_DEF_DIR)/2_macro_place.def
