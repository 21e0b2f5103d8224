# Clock figures of the routed block for the integration notes, in one timer
# session for one corner and one mode: the tree latency from each clock port
# to the clock pins of its flops and SRAMs, and the worst slack of the paths
# between the two clocks in each direction, setup and hold.
#
# Inputs: VIEWS_DIR (netlist and SPEF of the hand-off views), KIT_DIR (the
# corner's Liberty list), SDC_FILE, FIGURE_CORNER, FIGURE_MODE, FIGURE_FILE.

foreach name {VIEWS_DIR KIT_DIR SDC_FILE FIGURE_CORNER FIGURE_MODE FIGURE_FILE} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
set views_dir $::env(VIEWS_DIR)
set corner $::env(FIGURE_CORNER)
set mode $::env(FIGURE_MODE)
set top leopon_rxfe
set clocks {core_clk axi_clk}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

set lines {}
proc emit {text} {
    lappend ::lines $text
    puts $text
}

foreach path [read_lines $::env(KIT_DIR)/lib_$corner.txt] {
    read_liberty $path
}
read_verilog $views_dir/$top.v
link_design $top
read_spef $views_dir/${top}_$corner.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

emit "figures corner $corner mode $mode"

# worst slack between the clocks, with the constraints' derates and
# uncertainty; "none" where no path is timed in that direction
foreach {from to} [list core_clk axi_clk axi_clk core_clk] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $paths]} {
            emit "slack $from $to $check none"
            continue
        }
        set path [lindex $paths 0]
        emit [format "slack %s %s %s %.3f %s %s" $from $to $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# worst slack of the mode, for comparison with sign-off
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "Error: no $check path in mode $mode"
        exit 1
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    emit [format "worst %s %.3f" $check $worst]
}

# tree latency without the on-chip variation derates, rising edge, from an
# ideal port
unset_timing_derate
foreach clock $clocks {
    set groups [dict create flops {} srams {}]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[string match RM_IHPSG13_* $cell] ? "srams" : "flops"}]
        dict lappend groups $kind [get_property $pin arrival_max_rise]
    }
    foreach kind {flops srams} {
        set values [dict get $groups $kind]
        set count [llength $values]
        if {$kind eq "flops" && $count == 0} {
            puts "Error: no flop clock pin on $clock"
            exit 1
        }
        if {$count == 0} {
            emit "latency $clock $kind 0"
            continue
        }
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        set sorted [lsort -real $values]
        emit [format "latency %s %s %d %.3f %.3f %.3f" $clock $kind $count [expr {$sum / $count}] \
            [lindex $sorted 0] [lindex $sorted end]]
    }
}

set channel [open $::env(FIGURE_FILE) w]
puts $channel [join $lines \n]
close $channel
