source flow/common.tcl

set eco_name $::env(ECO_NAME)
set eco_prefix eco_${eco_name}_
load_corners
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $sdc_file
set_max_transition $max_slew_ns [current_design]
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ECO_CONES)

# The database keeps the escapes of bus bits in names (step\[0\]).
proc register_name {inst} {
    regsub {\$_.*$} [string map {\\ ""} $inst] {} name
    return $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# what the start database holds, to lock it and to count the change
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set filler_masters [concat $decap_cells $fill_cells]
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# registers of the routed database by their RTL name
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        dict set registers [register_name [$inst getName]] $inst
    }
}

# An input port reaches its loads through the port buffer that the flow put
# at the pin, so a new load joins the buffer's output.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $name in the database"
    }
    set net [$bterm getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

set new_nets {}
set inverted_nets {}
set inverter_list {}
set eco_inverter sg13g2_inv_1
proc net_of_reference {reference} {
    lassign $reference kind name pin
    switch $kind {
        register {
            if {![dict exists $::registers $name]} {
                fail "no register $name in the database"
            }
            set iterm [[dict get $::registers $name] findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $::block "$::eco_prefix[string map {. _ [ _ ] _} $name]_$pin"]
            }
            return [$iterm getNet]
        }
        port {
            return [port_net $name]
        }
        macro {
            set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                fail "no macro $name in the database"
            }
            return [[$inst findITerm $pin] getNet]
        }
        base - inverse {
            lassign $reference kind name driver pin
            set inst [$::block findInst [string map {[ \\[ ] \\]} $driver]]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
            } else {
                set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
                if {$net eq "NULL"} {
                    fail "no net $name of the start netlist in the database"
                }
            }
            if {$kind eq "base"} {
                return $net
            }
            if {![dict exists $::inverted_nets [$net getName]]} {
                set inverter [odb::dbInst_create $::block [$::db findMaster $::eco_inverter] "$::eco_prefix[incr ::index]"]
                dict set ::new_insts [$inverter getName] $inverter
                lappend ::inverter_list $inverter
                [$inverter findITerm A] connect $net
                set output [odb::dbNet_create $::block "[$inverter getName]_Y"]
                [$inverter findITerm Y] connect $output
                dict set ::inverted_nets [$net getName] $output
            }
            return [dict get $::inverted_nets [$net getName]]
        }
        net {
            if {![dict exists $::new_nets $name]} {
                set net [odb::dbNet_create $::block "${::eco_prefix}net[dict size $::new_nets]"]
                dict set ::new_nets $name $net
            }
            return [dict get $::new_nets $name]
        }
        default {
            fail "cone reference $reference is not handled"
        }
    }
}

# new registers, as scan flops on their sibling's reset and scan enable
set new_insts {}
set index 0
foreach item $eco_registers {
    lassign $item name kind synth_name master d others siblings
    if {$kind ne "new"} {
        continue
    }
    if {![dict exists $scan_twins $master]} {
        fail "new register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [string map {[ \\[ ] \\]} $synth_name]]
    dict set registers $name $inst
    dict set new_insts [$inst getName] $inst
}

# cone gates
set gate_insts {}
foreach item $eco_gates {
    lassign $item synth_name master references
    set inst [odb::dbInst_create $block [$db findMaster $master] $eco_prefix$index]
    incr index
    dict set gate_insts $synth_name $inst
    dict set new_insts [$inst getName] $inst
}
foreach item $eco_gates {
    lassign $item synth_name master references
    set inst [dict get $gate_insts $synth_name]
    dict for {pin reference} $references {
        [$inst findITerm $pin] connect [net_of_reference $reference]
    }
}

# new D inputs; the old ones are kept for the sweep
set old_nets {}
foreach item $eco_registers {
    lassign $item name kind synth_name master d
    set inst [dict get $registers $name]
    set iterm [$inst findITerm D]
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [net_of_reference $d]
    if {$kind eq "new"} {
        set q [net_of_reference [list register $name Q]]
    }
}

# gates of the old cones that now drive nothing, removed until none is left
set removed_cells {}
set touched_names {}
set pending [lmap net $old_nets { $net getName }]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        dict set touched_names [$net getName] 1
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $new_insts [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [[$iterm getNet] getName]
            dict set touched_names [[$iterm getNet] getName] 1
        }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    dict set touched_names [$net getName] 1
    odb::dbNet_destroy $net
}
puts "eco: [dict size $new_insts] cells added, [llength $removed_cells] gates of the old cones removed"
set channel [open $results/removed_cells.txt w]
puts $channel [join [lsort $removed_cells] \n]
close $channel

# The new cells go where their connections are: the centre of the placed
# cells that they join, or of their whole cone where they join none. Gates
# that drive them weigh four times as much as registers and loads, since a
# register's output starts early in the cycle, and a new register goes
# beside the gate that drives its D input, which is placed first.
proc target_of {inst} {
    set points {}
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL}} {
            continue
        }
        if {$sequential && [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            set weight [expr {[$other isOutputSignal] && ![[$other_inst getMaster] isSequential] ? 4 : 1}]
            lappend points [concat [center_of $other_inst] $weight]
        }
    }
    if {![llength $points]} {
        return {}
    }
    set x 0
    set y 0
    set total 0
    foreach point $points {
        lassign $point px py weight
        incr x [expr {$px * $weight}]
        incr y [expr {$py * $weight}]
        incr total $weight
    }
    list [expr {$x / $total}] [expr {$y / $total}]
}

# decap and fill by row, for the new cells to take
proc index_fillers {} {
    global filler_rows
    array unset filler_rows
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::filler_masters} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend filler_rows($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
    foreach y [array names filler_rows] {
        set filler_rows($y) [lsort -integer -index 0 $filler_rows($y)]
    }
}

# The nearest run of abutting decap and fill cells that is wide enough is
# removed, and the cell takes its left end.
set displaced {}
proc place_in_fill {inst target} {
    global filler_rows
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [array names filler_rows] {
        set row_distance [expr {abs($y - [lindex $target 1])}]
        if {[llength $best] && $row_distance >= [lindex $best 0]} {
            continue
        }
        set cells $filler_rows($y)
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $cells $first] start end
            set last $first
            while {$end - $start < $width && $last + 1 < $count && [lindex $cells $last+1 0] == $end} {
                incr last
                set end [lindex $cells $last 1]
            }
            if {$end - $start < $width} {
                continue
            }
            set cost [expr {$row_distance + abs($start + $width / 2 - [lindex $target 0])}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $y $first $last $start]
            }
        }
    }
    if {![llength $best]} {
        fail "no room for [$inst getName]"
    }
    lassign $best cost y first last start
    set orient [[lindex $filler_rows($y) $first 2] getOrient]
    foreach item [lrange $filler_rows($y) $first $last] {
        set filler [lindex $item 2]
        lappend ::displaced [$filler getName]
        odb::dbInst_destroy $filler
    }
    set filler_rows($y) [lreplace $filler_rows($y) $first $last]
    $inst setOrient $orient
    $inst setLocation $start $y
    $inst setPlacementStatus PLACED
}

proc place_new {insts} {
    index_fillers
    set all_points {}
    foreach inst $insts {
        set target [target_of $inst]
        if {[llength $target]} {
            lappend all_points $target
        }
    }
    if {![llength $all_points]} {
        fail "new cells join no placed cell"
    }
    set x 0
    set y 0
    foreach point $all_points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set centre [list [expr {$x / [llength $all_points]}] [expr {$y / [llength $all_points]}]]
    set gates {}
    set flops {}
    foreach inst $insts {
        if {[[$inst getMaster] isSequential]} {
            lappend flops $inst
        } else {
            lappend gates $inst
        }
    }
    foreach inst [concat $gates $flops] {
        set target [target_of $inst]
        place_in_fill $inst [expr {[llength $target] ? $target : $centre}]
    }
}

proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set gate_list [concat [dict values $gate_insts] $inverter_list]
set register_list [lmap name [dict keys $new_insts] {
    set inst [dict get $new_insts $name]
    if {$inst in $gate_list} continue
    set inst
}]
place_new [concat $register_list $gate_list]

# Clock, reset and scan enable come from the nearest sibling register whose
# net has room for one more pin within the library's fanout limit of 8,
# which the clock tree's leaves keep too.
set fanout_limit $cts_cluster_size
foreach inst $register_list {
    set here [center_of $inst]
    set siblings {}
    foreach item $eco_registers {
        if {[string map {\\ ""} [$inst getName]] eq [lindex $item 2]} {
            set siblings [lindex $item 6]
        }
    }
    foreach pin {CLK RESET_B SCE} {
        set best {}
        foreach other $siblings {
            if {![dict exists $registers $other]} {
                continue
            }
            set sibling [dict get $registers $other]
            set net [[$sibling findITerm $pin] getNet]
            if {[llength [loads_of $net]] >= $fanout_limit} {
                continue
            }
            set cost [distance $here [center_of $sibling]]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net]
            }
        }
        if {![llength $best]} {
            fail "no $pin net with room for [$inst getName]"
        }
        [$inst findITerm $pin] connect [lindex $best 1]
        puts "eco: [$inst getName]/$pin on [[lindex $best 1] getName], [llength [loads_of [lindex $best 1]]] pins"
    }
}

# scan: each new register follows the nearest flop of a chain of its clock
set chains {}
set channel [open $::env(ECO_START_CHAINS)]
gets $channel header
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain domain position name
    dict lappend chains $chain [list $domain $name]
}
close $channel
# A flop on the same clock leaf is preferred, so that the short scan paths
# in and out of the new flop see no skew between leaves.
foreach inst $register_list {
    set here [center_of $inst]
    set leaf [[$inst findITerm CLK] getNet]
    set best {}
    dict for {chain members} $chains {
        set count [llength $members]
        for {set position 0} {$position < $count - 1} {incr position} {
            lassign [lindex $members $position] domain name
            if {$domain ne "core_clk"} {
                continue
            }
            set flop [$block findInst $name]
            set cost [distance $here [center_of $flop]]
            if {[[$flop findITerm CLK] getNet] ne $leaf} {
                incr cost [to_dbu 1000]
            }
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $chain $position $flop]
            }
        }
    }
    lassign $best cost chain position flop
    set next [$block findInst [lindex [dict get $chains $chain] $position+1 1]]
    set scan_in [$next findITerm SCD]
    set q [[$inst findITerm Q] getNet]
    $scan_in disconnect
    $scan_in connect $q
    [$inst findITerm SCD] connect [[$flop findITerm Q] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] $position+1 [list core_clk [$inst getName]]]
    puts "eco: [$inst getName] joins chain $chain after [$flop getName]"
}
set channel [open $results/scan_chains.tsv w]
puts $channel "chain\tdomain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        lassign $member domain name
        puts $channel "$chain\t$domain\t$position\t$name"
        incr position
    }
}
close $channel

# nets whose pins changed or moved
proc touched_nets {} {
    set nets $::touched_names
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_places $name]
                && [lrange [dict get $::start_places $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    return $nets
}

legalize
filler_placement -prefix ${eco_prefix}fill_ $filler_masters

# The copied gates keep the sizes that synthesis gave them without wires.
# They are sized and buffered here with the start cells and the nets that
# the change leaves alone held, then placed again in decap and fill sites.
proc hold_start {value} {
    set touched [touched_nets]
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
    foreach net [$::block getNets] {
        if {![dict exists $touched [$net getName]]} {
            $net setDoNotTouch $value
        }
    }
}

hold_start 1
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0.0
hold_start 0
set moved_new {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getName] ni $filler_masters} {
        dict set new_insts [$inst getName] $inst
        $inst setPlacementStatus UNPLACED
        lappend moved_new $inst
    }
}
place_new $moved_new

# The gaps beside the new cells take decap and fill before the route, as in
# the full flow, so that the router keeps clear of their Metal1.
legalize
filler_placement -prefix ${eco_prefix}fill_ $filler_masters
global_connect
check_supplies
check_placement -verbose -report_file_name $results/reports/eco_placement.rpt

# Nets with a pin on a cell within reach of the new cells may be ripped up by
# the router for pin access. Every other routed net that the change leaves alone
# is marked special while the router works, so that it is kept as it is.
set neighbour_halo [to_dbu 4.0]
proc neighbour_nets {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]] || [[$inst getMaster] getName] in $::filler_masters} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $::neighbour_halo}] [expr {[$box yMin] - $::neighbour_halo}] \
            [expr {[$box xMax] + $::neighbour_halo}] [expr {[$box yMax] + $::neighbour_halo}]]
    }
    set touched [touched_nets]
    set nets {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::filler_masters} {
            continue
        }
        set rect [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$rect xMin] <= $x1 && [$rect xMax] >= $x0 && [$rect yMin] <= $y1 && [$rect yMax] >= $y0} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]]
                            && [$net getWire] ne "NULL"} {
                        dict set nets [$net getName] 1
                    }
                }
                break
            }
        }
    }
    return $nets
}

proc hold_wires {value} {
    set touched [touched_nets]
    set free [expr {$value ? [neighbour_nets] : {}}]
    foreach net [$::block getNets] {
        if {[dict exists $touched [$net getName]] || [dict exists $free [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        if {$value && ![$net isSpecial]} {
            $net setSpecial
            lappend ::held_nets $net
        }
    }
    if {!$value} {
        foreach net $::held_nets {
            $net clearSpecial
        }
        set ::held_nets {}
    }
}
set held_nets {}

proc reroute {stage} {
    hold_wires 1
    global_route -start_incremental
    set count 0
    foreach name [dict keys [touched_nets]] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    global_route -end_incremental
    set channel [open $::results/reports/${stage}_nets.txt w]
    puts $channel [join [lsort [dict keys [touched_nets]]] \n]
    close $channel
    set report $::results/reports/${stage}_drc.rpt
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -droute_end_iter $::droute_end_iteration \
        -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    hold_wires 0
    set violations 0
    if {[file exists $report]} {
        set channel [open $report]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "$stage: $count nets routed again, $violations router violations"
}

# The plan stops here, with the figures that bound the ECO: cells added
# and removed against the start, and the nets to route again.
proc change_figures {} {
    set added 0
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} {
            incr added
        } elseif {[lrange [dict get $::start_places $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr moved
            puts "eco: start cell $name moved or resized: [dict get $::start_places $name] -> [[$inst getMaster] getName] [$inst getLocation]"
        }
    }
    set removed [expr {[dict size $::start_places] + $added - [llength [$::block getInsts]]}]
    list $added $removed $moved
}

if {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN)} {
    lassign [change_figures] added removed moved
    estimate_parasitics -placement
    set channel [open $results/plan.txt w]
    puts $channel "cone_cells [llength $gate_list]"
    puts $channel "new_registers [llength $register_list]"
    puts $channel "swept_gates [llength $removed_cells]"
    puts $channel "displaced_fill [llength $displaced]"
    set logic_added 0
    foreach inst [$block getInsts] {
        if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getName] ni $filler_masters} {
            incr logic_added
        }
    }
    set logic_removed 0
    dict for {name place} $start_places {
        if {[lindex $place 0] ni $filler_masters && [$block findInst $name] eq "NULL"} {
            incr logic_removed
        }
    }
    puts $channel "repair_cells [expr {$logic_added - [llength $gate_list] - [llength $register_list]}]"
    puts $channel "cells_added $logic_added"
    puts $channel "cells_removed $logic_removed"
    puts $channel "cells_moved $moved"
    puts $channel "fill_cells_added [expr {$added - $logic_added}]"
    puts $channel "fill_cells_removed [expr {$removed - $logic_removed}]"
    set touched [touched_nets]
    set kept 0
    set added_nets 0
    foreach net [$block getNets] {
        if {![dict exists $start_nets [$net getName]]} {
            incr added_nets
        } elseif {[dict exists $touched [$net getName]]} {
            incr kept
        }
    }
    set removed_nets [expr {[dict size $start_nets] + $added_nets - [llength [$block getNets]]}]
    set neighbours [dict size [neighbour_nets]]
    puts $channel "nets_added $added_nets"
    puts $channel "nets_removed $removed_nets"
    puts $channel "nets_touched_kept $kept"
    puts $channel "nets_neighbours $neighbours"
    puts $channel "nets_rerouted_bound [expr {$added_nets + $removed_nets + $kept + $neighbours}]"
    foreach item $eco_registers {
        set inst [dict get $registers [lindex $item 0]]
        foreach corner {slow fast} {
            foreach min_max {max min} {
                set path [find_timing_paths -to [$inst getName]/D -corner $corner -path_delay $min_max]
                set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
                puts $channel "slack [lindex $item 0] $corner $min_max $slack"
            }
        }
    }
    close $channel
    foreach item $eco_registers {
        set inst [dict get $registers [lindex $item 0]]
        report_checks -to [$inst getName]/D -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> $results/plan_paths.rpt
    }
    puts "eco: plan written to $results/plan.txt"
    exit 0
}

reroute eco_route
load_extraction 9_${eco_name}_route
report_stage 9_${eco_name}_route extracted

# Release 1.1 has no hold slack below the margin, so repair can only find
# the new paths here. Its buffers take decap sites like the cone cells.
set hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
if {$hold < $hold_margin_ns} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $hold_margin_ns
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
            dict set new_insts [$inst getName] $inst
        }
    }
    puts "eco: [llength $added] hold buffers"
    foreach inst $added {
        $inst setPlacementStatus UNPLACED
    }
    if {[llength $added]} {
        place_new $added
    }
    legalize
    filler_placement -prefix ${eco_prefix}fill_ $filler_masters
    global_connect
    reroute eco_hold_route
    load_extraction 9_${eco_name}_hold
}

# antennas on the rerouted nets; the report is empty when there are none
proc antenna_report {name} {
    set path $::results/reports/$name.rpt
    check_antennas -report_file $path
    set channel [open $path]
    set text [string trim [read $channel]]
    close $channel
    return $text
}

if {[antenna_report antenna_eco] ne ""} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
            dict set new_insts [$inst getName] $inst
            $inst setPlacementStatus UNPLACED
        }
    }
    puts "eco: [llength $added] antenna diodes"
    if {[llength $added]} {
        place_new $added
        legalize
        filler_placement -prefix ${eco_prefix}fill_ $filler_masters
        global_connect
    }
    reroute eco_antenna_route
    if {[antenna_report antenna_eco_repaired] ne ""} {
        puts "eco: antenna violations remain, see $results/reports/antenna_eco_repaired.rpt"
    }
}

# decap and fill in any gap left
filler_placement -prefix ${eco_prefix}fill_ $filler_masters
report_fill eco
global_connect
check_supplies
check_placement -verbose -report_file_name $results/reports/eco_final_placement.rpt

# the change against the start
lassign [change_figures] added removed moved
puts "eco: $added cells added, $removed removed, $moved moved or resized, [llength $displaced] decap and fill cells displaced"
set channel [open $results/displaced.txt w]
puts $channel [join [lsort $displaced] \n]
close $channel

load_extraction 9_$eco_name
report_stage 9_$eco_name extracted
save_stage 9_$eco_name
write_verilog $results/9_$eco_name.v
