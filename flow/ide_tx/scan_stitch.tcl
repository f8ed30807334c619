# ide_tx scan chains and placed timing

source [file join [file dirname [info script]] .. lib scan.tcl]

# Stitch the chains once the flops have locations
scan::stitch [ord::get_db_block]
estimate_parasitics -placement

# Join the buffers that placement added to the supplies
global_connect

# Report placed timing at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
  -format end -digits 1 > $::env(REPORTS_DIR)/3_3_place_gp_ends.rpt
