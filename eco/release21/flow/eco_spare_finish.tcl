source flow/common.tcl

# the joined layout: antennas, timing at both corners from its extraction,
# and the stage's database, DEF and netlist
set stage $::env(ECO_STAGE)
load_corners
read_def $results/joined.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_max_transition $max_slew_ns [current_design]
load_parasitics

check_antennas -report_file $results/reports/antenna_$stage.rpt
load_extraction $stage
report_stage $stage extracted
set setup [corner_slack slow max]
set hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_violations [regexp -all -line {VIOLATED} $limits]
puts "$stage: setup $setup ns, hold $hold ns, $limit_violations limit violations"

# the paths through the changed nets
set channel [open $results/changed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
set report $results/reports/${stage}_changed.rpt
set channel [open $report w]
close $channel
foreach name $changed {
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {![llength $net]} {
        fail "no net $name in the timer"
    }
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $pins]} {
        continue
    }
    foreach corner {slow fast} {
        foreach min_max {max min} {
            sta::with_output_to_variable text {
                report_checks -through $pins -path_delay $min_max -corner $corner -format end -digits 3
            }
            set slack [lindex [regexp -all -inline -line {(-?[0-9]+\.[0-9]+)\s*\((?:MET|VIOLATED)\)\s*$} $text] 1]
            set channel [open $report a]
            puts $channel "$name $corner $min_max [expr {$slack eq "" ? "unconstrained" : $slack}]"
            close $channel
        }
    }
}
save_stage $stage
write_verilog $results/$stage.v
