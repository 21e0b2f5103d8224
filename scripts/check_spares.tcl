source scripts/check_common.tcl

# After a metal-only change, the spares that its plan used
set used {}
if {[info exists ::env(ECO_PLAN)]} {
    foreach line [read_lines $::env(ECO_PLAN)] {
        lassign [split $line \t] element role instance
        if {$role in {gate flop}} {
            lappend used $instance
        }
    }
    check [expr {[llength $used] > 0}] "the change's plan uses [llength $used] spares: [lsort $used]"
}

# spare cells by group, from their names
# The LEF alone does not mark flops, so they are known by the scan cells.
set flop_masters [list {*}[dict values $scan_twins] $spare_axi_flop]
set planned {}
set core_flop ""
foreach {name count} $spare_group_cells {
    if {$name in $flop_masters} {
        set core_flop $name
        dict set planned flop_core $count
    } else {
        dict set planned [string map {sg13g2_ ""} $name] $count
    }
}
set groups {}
set spare_area 0.0
set spare_count 0
set wrong_masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g([0-9]+)_(.+)_([0-9a-z]+)$} $name -> group kind index]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set expected [expr {$kind eq "flop" ? ($index eq "axi" ? $spare_axi_flop : $core_flop) : "sg13g2_$kind"}]
    if {$kind eq "tie"} {
        set expected $spare_tie_cell
    }
    if {$master ne $expected} {
        lappend wrong_masters "$name is $master"
    }
    set type [expr {$kind eq "flop" ? "flop_$index" : $kind}]
    set box [$inst getBBox]
    dict lappend groups [scan $group %d] [list $inst $type [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
    incr spare_count
}
check [expr {[dict size $groups] > 0}] "[dict size $groups] spare groups, $spare_count cells, [format %.1f $spare_area] um2"
check [expr {![llength $wrong_masters]}] "every spare keeps its cell [lrange $wrong_masters 0 3]"

# group centres, and the groups that hold each type
set holders {}
set centres {}
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set counts {}
    foreach member $members {
        lassign $member inst type x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        dict incr counts $type
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    dict set centres $group $centre
    set short {}
    dict for {type count} $planned {
        set held [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        if {$held < $count} {
            lappend short "$type $held of $count"
        }
    }
    check [expr {![llength $short]}] "group $group at [format {%.0f %.0f} {*}$centre] um holds the planned mix [join $short {, }]"
    foreach type [dict keys $counts] {
        dict lappend holders $type $centre
    }
}

# logic cells and axi_clk registers
set logic {}
set axi_registers {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_g* [$inst getName]]} {
        continue
    }
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {!$outputs} {
        continue
    }
    set box [$inst getBBox]
    set place [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    lappend logic $place
    set logic_area [expr {$logic_area + [area $master]}]
    set clock [$inst findITerm CLK]
    if {[$master getName] in $flop_masters && $clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_source [$clock getNet]] eq "axi_clk"} {
        lappend axi_registers $place
    }
}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
    }
}
puts "note utilization of logic and macros [format %.2f [expr {100 * ($logic_area + $macro_area) / $core_area}]] %,\
    with the spares [format %.2f [expr {100 * ($logic_area + $spare_area + $macro_area) / $core_area}]] %\
    ([llength $logic] logic cells, spares [format %.2f [expr {100.0 * $spare_count / max(1, [llength $logic])}]] % of them)"

# Each cell's distance to the cover-th nearest group of a type, and the
# farthest such cell. Types with the same groups are measured once.
proc farthest {cells centres} {
    set worst 0.0
    set worst_place ""
    foreach place $cells {
        lassign $place x y
        set distances {}
        foreach centre $centres {
            lappend distances [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        }
        set distance [expr {[llength $distances] < $::spare_cover_groups ? inf
            : [lindex [lsort -real $distances] [expr {$::spare_cover_groups - 1}]]}]
        if {$distance > $worst} {
            set worst $distance
            set worst_place $place
        }
    }
    list $worst $worst_place
}
# the cover that the spares left free still give, after a change
if {[llength $used]} {
    set free_holders {}
    dict for {group members} $groups {
        foreach member $members {
            lassign $member inst type
            if {[$inst getName] ni $used} {
                dict lappend free_holders $type [dict get $centres $group]
            }
        }
    }
    set measured {}
    foreach type [concat [dict keys $planned] flop_axi] {
        set centres_of_type [expr {[dict exists $free_holders $type] ? [lsort -unique [dict get $free_holders $type]] : {}}]
        set cells [expr {$type eq "flop_axi" ? $axi_registers : $logic}]
        if {![dict exists $measured [list $type $centres_of_type]]} {
            dict set measured [list $type $centres_of_type] [farthest $cells $centres_of_type]
        }
        lassign [dict get $measured [list $type $centres_of_type]] worst place
        puts "note free $type: [llength $centres_of_type] groups, farthest [expr {$type eq "flop_axi" ? "axi_clk register" : "logic cell"}]\
            from its $spare_cover_groups nearest [format %.1f $worst] um away (radius $spare_radius_um)"
    }
}

set measured {}
foreach type [dict keys $planned] {
    set centres_of_type [expr {[dict exists $holders $type] ? [dict get $holders $type] : {}}]
    if {![dict exists $measured $centres_of_type]} {
        dict set measured $centres_of_type [farthest $logic $centres_of_type]
    }
    lassign [dict get $measured $centres_of_type] worst place
    check [expr {$worst <= $spare_radius_um}] \
        "$type: [llength $centres_of_type] groups, farthest logic cell from its $spare_cover_groups nearest\
        [format %.1f $worst] um away (radius $spare_radius_um) at [format {%.0f %.0f} {*}$place]"
}
if {[llength $axi_registers]} {
    set centres_of_type [expr {[dict exists $holders flop_axi] ? [dict get $holders flop_axi] : {}}]
    lassign [farthest $axi_registers $centres_of_type] worst place
    check [expr {$worst <= $spare_radius_um}] \
        "flop_axi: [llength $centres_of_type] groups, farthest axi_clk register from its $spare_cover_groups nearest\
        [format %.1f $worst] um away (radius $spare_radius_um) at [format {%.0f %.0f} {*}$place]"
}

# the reset net that most registers of each domain are on, behind buffers
set reset_votes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $flop_masters || [string match spare_g* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    set reset [$inst findITerm RESET_B]
    if {$clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    set source [lindex [behind_buffers [$reset getNet]] 0]
    dict incr reset_votes [list [clock_source [$clock getNet]] $source]
}
set reset_sources {}
foreach {key votes} [lsort -stride 2 -index 1 -integer -decreasing $reset_votes] {
    lassign $key domain source
    if {![dict exists $reset_sources $domain]} {
        dict set reset_sources $domain $source
    }
}
foreach domain {core_clk axi_clk} {
    if {![dict exists $reset_sources $domain]} {
        dict set reset_sources $domain ""
    }
}

# a clock net behind a clock gate
proc gated {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::clock_gate_cells} {
            return 1
        }
        set input [single_input $inst]
        if {$input eq ""} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# inputs tied, outputs open, tie fanout
set untied {}
set loaded {}
set used_found {}
set unused {}
set crowded {}
dict for {group members} $groups {
    foreach member $members {
        set inst [lindex $member 0]
        set master [$inst getMaster]
        set flop [expr {[$master getName] in $flop_masters}]
        if {[$inst getName] in $used} {
            lappend used_found [$inst getName]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] ne "SIGNAL" || ($flop && $pin ni {D Q})} {
                    continue
                }
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
                if {$net eq "NULL" || [$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
                    lappend unused "[$inst getName]/$pin open"
                } elseif {$flop && $pin eq "D" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    lappend unused "[$inst getName]/D tied"
                }
            }
            continue
        }
        if {[string match sg13g2_tie* [$master getName]]} {
            set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
            if {$loads > $spare_tie_fanout} {
                lappend crowded "[$inst getName] $loads"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$flop && $pin ne "D"} {
                    set domain [lindex [split [lindex $member 1] _] 1]_clk
                    if {$net eq "NULL"} {
                        lappend untied "[$inst getName]/$pin open"
                    } elseif {$pin eq "CLK" && ([clock_source $net] ne $domain || [gated $net])} {
                        lappend untied "[$inst getName]/CLK on [clock_source $net][expr {[gated $net] ? ", gated" : ""}]"
                    } elseif {$pin eq "RESET_B" && [lindex [behind_buffers $net] 0] ne [dict get $reset_sources $domain]} {
                        lappend untied "[$inst getName]/RESET_B not on the $domain reset"
                    }
                    continue
                }
                set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
                if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    lappend untied "[$inst getName]/$pin"
                }
            } elseif {!$flop && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend loaded "[$inst getName]/$pin"
            }
        }
    }
}
if {[llength $used]} {
    check [expr {[lsort $used_found] eq [lsort $used] && ![llength $unused]}] \
        "the plan's [llength $used] spares are in the layout and connected [lrange $unused 0 3]"
}
check [expr {![llength $untied]}] \
    "every spare input is tied, and every spare flop on its domain's free-running clock and reset [lrange $untied 0 3]"
check [expr {![llength $loaded]}] "every spare gate output is open [lrange $loaded 0 3]"
check [expr {![llength $crowded]}] "every spare tie cell within the fanout of $spare_tie_fanout [lrange $crowded 0 3]"

# clock leaves with room for one more sink, once the tree is built
set leaves 0
set room 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks} {
        incr leaves
        set loads [expr {[llength [$net getITerms]] - 1}]
        incr room [expr {$loads < 8}]
    }
}
puts "note $leaves clock leaf nets, $room of them with room for one more sink under the fanout limit of 8"

if {$failures} {
    puts "check_spares: $failures failures"
    exit 1
}
puts "check_spares: passed"
