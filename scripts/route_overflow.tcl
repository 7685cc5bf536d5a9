# ----------------------------------------------------------------------------
# route_overflow.tcl    The flow's global-route overflow reading on one log
# ----------------------------------------------------------------------------
# Runs the flow's route_overflow procedure on the router log named by
# ROUTE_LOG: PASS with an overflow of 0, FAIL with any other figure or when
# the procedure finds no final congestion table in the log.
source flow/settings.tcl
source flow/procedures.tcl

set log_file $::env(ROUTE_LOG)
set file [open $log_file]
set text [read $file]
close $file

if {[catch {route_overflow $text} overflow]} {
    puts "FAIL route-overflow: $log_file: $overflow"
    exit 1
}
if {$overflow ne "0"} {
    puts "FAIL route-overflow: $log_file: overflow $overflow"
    exit 1
}
puts "PASS route-overflow: $log_file: overflow 0"
