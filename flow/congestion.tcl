source flow/common.tcl
open_stage 9_detail_place
read_constraints
set block [ord::get_db_block]

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion_markers.rpt -allow_congestion
source flow/congestion_report.tcl
report_congestion $reports/congestion.txt
