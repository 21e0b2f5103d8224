source flow/common.tcl

load_corners
read_db $results/4_place.odb
set block [ord::get_db_block]
read_sdc $sdc_file
set_max_transition $max_slew_ns [current_design]
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# sram clock buffers
# Left as sinks of their own, the SRAM clock pins get a tree of their own
# that runs well ahead of the DOUT registers. A buffer beside each macro's
# clock pins makes them one more sink of the register tree.
set halo [to_dbu $macro_halo_um]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    set x 0
    foreach name $sram_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend pins [get_pins [$inst getName]/$name]
        set x [expr {$x + [[$iterm getBBox] xCenter]}]
    }
    if {![llength $pins]} {
        fail "[$inst getName] has no clock pin on a net"
    }
    set x [expr {$x / [llength $pins]}]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $halo - 2 * $row_height}]
    } else {
        set y [expr {[$box yMax] + $halo + $row_height}]
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
        -location [list [microns $x] [microns $y]] \
        -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
    incr index
}
puts "cts: $index SRAM clock buffers"
detailed_placement

# trees
# A hook of the layout tool may add its own options for skew and slew. A
# clock-path transition limit in their place held every trunk net to the
# register slew aim too, which made the core_clk tree three levels deeper.
set cts_tool_options {}
if {[info exists ::env(CTS_HOOK)]} {
    source $::env(CTS_HOOK)
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance_um \
    {*}$cts_tool_options

# balance the two trees
set ::clock_tree_built 1
estimate_parasitics -placement
set padding 0
while {1} {
    set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
    puts "cts: core_clk arrives [format %.3f $gap] ns after axi_clk"
    if {abs($gap) <= $clock_balance_ns} {
        break
    }
    if {$padding >= $clock_balance_max_buffers} {
        fail "the clock trees stay [format %.3f $gap] ns apart after $padding buffers"
    }
    set early [expr {$gap > 0 ? "axi_clk" : "core_clk"}]
    set port [$block findBTerm $early]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [expr {[microns [[$block getCoreArea] yMin]] + 5.0}]
    insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets $early] -location [list $x $y] \
        -buffer_name clock_balance_$padding -net_name clock_balance_$padding
    incr padding
    estimate_parasitics -placement
}

# clock nets from a port through buffers, inverters and gates
proc clock_nets {port} {
    set nets {}
    set queue [list [[$::block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && [$master getName] ni $::clock_gate_cells)} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# A clock net that the tree builder left with more loads than the fanout
# limit (a port with few registers gets no tree) is split into groups of
# neighbouring loads, each behind a buffer of its own.
set split 0
foreach port $clock_ports {
    foreach net [clock_nets $port] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter] $iterm]
            }
        }
        if {[llength $loads] <= $cts_cluster_size} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
            set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
            set pins {}
            set x 0
            set y 0
            foreach load $group {
                lassign $load load_x load_y iterm
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                incr x $load_x
                incr y $load_y
            }
            set count [llength $group]
            insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $pins \
                -location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]] \
                -buffer_name clock_split_$split -net_name clock_split_$split
            incr split
        }
    }
}
puts "cts: $split clock buffers added to split wide nets"
detailed_placement

# port budgets follow the built tree
read_sdc $sdc_file
set_max_transition $max_slew_ns [current_design]
report_stage 5_cts_tree placement

# repair
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose -report_file_name $results/reports/cts_placement.rpt
global_connect
check_supplies
save_stage 5_cts
report_stage 5_cts placement
