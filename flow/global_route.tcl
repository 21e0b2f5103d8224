source flow/common.tcl

load_corners
read_db $results/5_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_max_transition $max_slew_ns [current_design]
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $results/reports/congestion.rpt
file delete $congestion_report
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report \
    -allow_congestion -verbose

# The router accepts a route with overflow only so that its congestion report
# is written. A route with more than a few overflowed edges stops here.
proc overflow {} {
    if {![file exists $::congestion_report]} {
        return 0
    }
    set channel [open $::congestion_report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
puts "6_grt: [overflow] gcell edges over capacity"
if {[overflow] > $route_entry_overflow} {
    save_stage 6_grt_congested
    fail "global route overflows in [overflow] places: see $congestion_report"
}
report_stage 6_grt_route global_routing

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns {*}$hold_repair_options
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_antennas -report_file $results/reports/antenna_grt.rpt
detailed_placement
check_placement -verbose -report_file_name $results/reports/grt_placement.rpt
global_connect
check_supplies
puts "6_grt: [overflow] gcell edges over capacity after repair"
if {[overflow] > $route_entry_overflow} {
    save_stage 6_grt_congested
    fail "global route overflows in [overflow] places after repair: see $congestion_report"
}
save_stage 6_grt
write_guides $results/6_grt.guide
report_stage 6_grt global_routing

# Detailed routing starts only from global routes whose setup is nearly met.
set worst [corner_slack slow max]
if {$worst < $route_entry_wns_ns} {
    fail "setup misses by $worst ns on global routes, beyond $route_entry_wns_ns ns"
}
