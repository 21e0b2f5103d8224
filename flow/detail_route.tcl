source flow/common.tcl

load_corners
read_db $results/6_grt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_max_transition $max_slew_ns [current_design]
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# decap and fill before the route, so that the router sees their Metal1
filler_placement [concat $decap_cells $fill_cells]
report_fill 7_route
check_placement -verbose -report_file_name $results/reports/route_placement.rpt
global_connect
check_supplies

# detailed route
# Signal wires stay off Metal1, which is left to pin access. A long Metal1
# wire beside an SRAM's Metal1 edge broke the wide-metal spacing rule M1.e,
# which the technology LEF does not state.
lassign [split $signal_layers -] bottom_layer top_layer
global_route -congestion_iterations $congestion_iterations
set violations_report $results/reports/route_drc.rpt
detailed_route -droute_end_iter $droute_end_iteration \
    -output_drc $violations_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
save_stage 7_route

check_antennas -report_file $results/reports/antenna_route.rpt
set count 0
if {[file exists $violations_report]} {
    set channel [open $violations_report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "7_route: $count router violations"

load_extraction 7_route
report_stage 7_route extracted
if {$count > $droute_max_violations} {
    fail "detailed route leaves $count violations: see $violations_report"
}
