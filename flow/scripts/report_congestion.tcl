source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)

# GLOBAL ROUTE ESTIMATE
# A global route of the placed database with the flow's layer settings; congestion is allowed so that the overflow
# is reported instead of stopping the run. Nothing is written back.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPORT_DATABASE).rpt
