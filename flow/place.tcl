source flow/common.tcl

load_kit
read_db $results/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $sdc_file
# The library allows 2.5 ns of slew, far too slow for the period, so the
# flow's repairs aim at a tighter limit of their own.
set_max_transition $max_slew_ns [current_design]
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_timing {name} {
    estimate_parasitics -placement
    set report $::results/reports/$name.rpt
    report_worst_slack -max > $report
    report_tns >> $report
    report_worst_slack -min >> $report
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "$name: setup wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns, hold wns [format %.3f [sta::worst_slack -min]] ns"
}

# global placement, then spare groups and scan stitching by location on the
# placed cells
global_placement -density $place_density
global_placement -timing_driven -density $place_density
source flow/spares.tcl
source flow/scan_stitch.tcl
save_stage 2_global
report_timing 2_global

# Every port that switches gets a buffer of its own at the pin, ahead of
# the repairs, so that no port meets logic directly.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
save_stage 3_repair

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $results/reports/placement.rpt
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 4_place
write_verilog $results/4_place.v
report_timing 4_place

# constraints that leave an endpoint or port untimed
check_setup -verbose > $results/reports/check_setup.rpt
if {[file size $results/reports/check_setup.rpt] > 0} {
    fail "the constraints leave gaps: see $results/reports/check_setup.rpt"
}
