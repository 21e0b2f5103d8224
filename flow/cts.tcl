source flow/common.tcl

load_corners
read_db $results/4_place.odb
set block [ord::get_db_block]
read_sdc $sdc_file
set_max_transition $max_slew_ns [current_design]
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# sram clock buffers
# A buffer beside each macro's clock pins keeps the wire from the macro's
# gate short and its edge sharp.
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

# macro clock gates
# Each macro's clock pins hang on a gate of their own, with the enable of the
# gate of its DOUT registers. The tree builder would balance that gate with
# the registers, which makes the macro inputs miss hold by about the macro's
# hold time, so the gate is taken off the tree here and joined to it after
# the build, some levels ahead of the DOUT gate.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && ([[$iterm getMTerm] getName] eq "CLK" || [[$inst getMaster] getName] ni $::clock_gate_cells)} {
            return $iterm
        }
    }
    return NULL
}

# loads of a DOUT net, through the buffers that placement repair may put
# between the pin and its register
proc dout_loads {net {depth 0}} {
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {$depth < 4 && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[dout_loads [$output getNet] [expr {$depth + 1}]]
            }
        } else {
            lappend loads $load
        }
    }
    return $loads
}

set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match sram_clock_buffer_* [[lindex $loads 0] getName]]} {
        continue
    }
    set buffer_net [[[lindex $loads 0] findITerm X] getNet]
    set macro ""
    foreach iterm [$buffer_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro [$iterm getInst]
        }
    }
    if {$macro eq ""} {
        fail "[$inst getName] drives an SRAM clock buffer without a macro"
    }
    set dout_gate ""
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [dout_loads [$iterm getNet]] {
            set flop [$load getInst]
            if {[$load isInputSignal] && [[$flop getMaster] isSequential]} {
                set net [[$flop findITerm CLK] getNet]
                while {$net ne "NULL" && $dout_gate eq ""} {
                    set driver [driver_iterm $net]
                    if {$driver eq "NULL"} {
                        break
                    }
                    if {[[[$driver getInst] getMaster] getName] in $clock_gate_cells} {
                        set dout_gate [$driver getInst]
                    }
                    set net [[clock_input [$driver getInst]] getNet]
                }
                break
            }
        }
        if {$dout_gate ne ""} {
            break
        }
    }
    if {$dout_gate eq ""} {
        fail "no DOUT register gate found for [$macro getName]"
    }
    [$inst findITerm CLK] disconnect
    lappend macro_gates [list $inst $macro $dout_gate]
}
puts "cts: [llength $macro_gates] macro clock gates off the tree"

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

set ::clock_tree_built 1

# macro clock gates join the tree
# Each tries the nets from the DOUT gate's own up towards the root and keeps
# the first at which the macro inputs hold with the aim before repair, as
# long as their setup keeps its reserve.
proc macro_slack {macro corner min_max} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $::sram_clock_pins} {
            lappend pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
        }
    }
    set paths [find_timing_paths -path_delay $min_max -corner $corner -to $pins -group_path_count 1]
    if {![llength $paths]} {
        fail "no $min_max path into [$macro getName]"
    }
    return [get_property [lindex $paths 0] slack]
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set taps {}
foreach entry $macro_gates {
    lassign $entry gate macro dout_gate
    set nets {}
    set net [[$dout_gate findITerm CLK] getNet]
    while {$net ne "NULL" && [llength $nets] <= $macro_tap_levels_max} {
        lappend nets $net
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            break
        }
        set net [[clock_input [$driver getInst]] getNet]
    }
    dict set taps [$gate getName] $nets
}
set chosen [dict create]
set last [dict create]
for {set level 0} {$level <= $macro_tap_levels_max} {incr level} {
    set open 0
    foreach entry $macro_gates {
        lassign $entry gate macro dout_gate
        set nets [dict get $taps [$gate getName]]
        if {[dict exists $chosen [$gate getName]] || $level >= [llength $nets]} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        # A net already at the fanout limit keeps the gate a level lower: the
        # split below would put every branch of a trunk net behind a buffer of
        # its own and part the flops by half a nanosecond.
        if {$level > 0 && [input_loads [lindex $nets $level]] >= $cts_cluster_size} {
            $clock_pin connect [lindex $nets [expr {$level - 1}]]
            dict set chosen [$gate getName] [dict get $last [$gate getName]]
            continue
        }
        $clock_pin connect [lindex $nets $level]
        incr open
    }
    if {!$open} {
        break
    }
    estimate_parasitics -placement
    foreach entry $macro_gates {
        lassign $entry gate macro dout_gate
        if {[dict exists $chosen [$gate getName]] || $level >= [llength [dict get $taps [$gate getName]]]} {
            continue
        }
        set hold [macro_slack $macro fast min]
        set setup [macro_slack $macro slow max]
        if {$setup < $macro_setup_reserve_ns && $level > 0} {
            dict set chosen [$gate getName] [dict get $last [$gate getName]]
        } elseif {$hold >= $macro_hold_aim_ns || $level == [llength [dict get $taps [$gate getName]]] - 1
                || $level == $macro_tap_levels_max} {
            dict set chosen [$gate getName] [list $level $hold $setup]
        }
        dict set last [$gate getName] [list $level $hold $setup]
    }
}
foreach entry $macro_gates {
    lassign $entry gate macro dout_gate
    lassign [dict get $chosen [$gate getName]] level hold setup
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex [dict get $taps [$gate getName]] $level]
    puts "cts: [$macro getName] clocked $level levels ahead of its DOUT gate, hold [format %.3f $hold] ns, setup [format %.3f $setup] ns"
}
detailed_placement

# balance the two trees
# The earlier tree is delayed at its port by the slowest cell of the list
# that does not overshoot, so that a few cells make up the gap.
estimate_parasitics -placement
proc clock_gap {} {
    return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
}
set padding 0
set gap [clock_gap]
while {abs($gap) > $clock_balance_ns} {
    puts "cts: core_clk arrives [format %.3f $gap] ns after axi_clk"
    if {$padding >= $clock_balance_max_buffers} {
        fail "the clock trees stay [format %.3f $gap] ns apart after $padding cells"
    }
    set early [expr {$gap > 0 ? "axi_clk" : "core_clk"}]
    set port [$block findBTerm $early]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [expr {[microns [[$block getCoreArea] yMin]] + 5.0}]
    set name clock_balance_$padding
    insert_buffer -buffer_cell [lindex $clock_balance_cells 0] -net [get_nets $early] -location [list $x $y] \
        -buffer_name $name -net_name $name
    set cell_name ""
    foreach iterm [[$port getNet] getITerms] {
        if {[string match ${name}* [[$iterm getInst] getName]]} {
            set cell_name [[$iterm getInst] getName]
        }
    }
    if {$cell_name eq ""} {
        fail "no balance cell $name at the $early port"
    }
    estimate_parasitics -placement
    set last_gap $gap
    set gap [clock_gap]
    foreach cell [lrange $clock_balance_cells 1 end] {
        if {$gap * $last_gap >= 0 || abs($gap) <= $clock_balance_ns} {
            break
        }
        replace_cell [get_cells $cell_name] $cell
        estimate_parasitics -placement
        set gap [clock_gap]
    }
    incr padding
}
puts "cts: core_clk arrives [format %.3f $gap] ns after axi_clk, $padding balance cells"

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
repair_timing -hold -hold_margin $hold_margin_ns {*}$hold_repair_options
detailed_placement
check_placement -verbose -report_file_name $results/reports/cts_placement.rpt
global_connect
check_supplies
save_stage 5_cts
report_stage 5_cts placement
