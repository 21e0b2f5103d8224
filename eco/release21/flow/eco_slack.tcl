source flow/common.tcl

# slack of release 2.0's routed layout through each net that the plan taps
# and at each register input that it rewires, at the slow and fast corners
load_corners
read_def $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(ECO_START_SPEF)

proc worst {pins corner min_max} {
    sta::with_output_to_variable text {
        report_checks -through $pins -path_delay $min_max -corner $corner -format end -digits 3
    }
    set values [regexp -all -inline -line {(-?[0-9]+\.[0-9]+)\s*\((?:MET|VIOLATED)\)\s*$} $text]
    if {![llength $values]} {
        return "-"
    }
    lindex $values 1
}

set channel [open $::env(ECO_SLACK) w]
puts $channel "net\tkind\tsetup_slow_ns\thold_fast_ns"
foreach line [read_lines $::env(ECO_PLAN)] {
    lassign [split $line \t] id role instance cell group x y farthest connections
    if {$role eq "connect" && $instance ne "-"} {
        set pin [get_pins -quiet "[string map {\\ ""} $instance]/D"]
        if {![llength $pin]} {
            fail "no pin $instance/D in the timer"
        }
        puts $channel "$id\tendpoint\t[worst $pin slow max]\t[worst $pin fast min]"
    }
    if {$role ne "gate"} {
        continue
    }
    foreach item [split $connections " "] {
        set value [lindex [split $item =] 1]
        if {$value eq "0" || [string index $value 0] in {@ %}} {
            continue
        }
        set net [get_nets -quiet [string map {\\ ""} $value]]
        if {![llength $net]} {
            fail "no net $value in the timer"
        }
        set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $pins]} {
            set pins [get_ports -quiet [string map {\\ ""} $value]]
        }
        puts $channel "$value\ttapped\t[worst $pins slow max]\t[worst $pins fast min]"
    }
}
close $channel
puts "eco_slack: written to $::env(ECO_SLACK)"
