read_db $::env(ROUTE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HOG_ROOT)/flow/fastroute.tcl

# The first routes' overflow is printed as a total only. Stopped before the rip-up rounds, the router leaves the
# gcell edges that its first pass could not clear, which shows where that overflow lay.
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(ROUTE_REPORT) -verbose
