# ANTENNAS ON GLOBAL ROUTES
# A margin of 30% leaves room for the detailed routes, which run longer than the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_def $::env(STAGE_DEF_DIR)/10_global_route.def
