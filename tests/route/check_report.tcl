# Route check on one report

source flow/scripts/route_check.tcl
write_clean_route $::env(ROUTE_STAGE) $::env(ROUTE_REPORT) $::env(ROUTE_OUTPUT)
