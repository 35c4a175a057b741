# Antennas: diodes with a margin on the ratios, since the detailed routes differ from the global ones; the guides
# are written again for the detailed router
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
