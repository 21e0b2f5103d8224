source scripts/check_common.tcl

set chain_file [setting SCAN_CHAINS $pnr_dir/scan_chains.tsv]

# utilization after the scan swap, from the floorplan's components
set swapped_area 0.0
set in_components 0
foreach line [read_lines $floorplan_def] {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            check 0 "floorplan master $master_name has no LEF"
            continue
        }
        set swapped_area [expr {$swapped_area + [area $master]}]
    }
}
set utilization [expr {$swapped_area / $core_area}]
# The outline is fixed, so a smaller netlist may fill less of it.
check [expr {$utilization <= $target_utilization + $utilization_tolerance}] \
    "utilization after the scan swap [format %.2f [expr {100 * $utilization}]] % (at most [format %.1f [expr {100 * ($target_utilization + $utilization_tolerance)}]])"

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [area [$inst getMaster]]}]
}
set placed [expr {$placed_area / $core_area}]
check [expr {$placed <= $target_utilization + $placed_growth}] \
    "placed utilization [format %.2f [expr {100 * $placed}]] % (at most [format %.1f [expr {100 * ($target_utilization + $placed_growth)}]] after repair)"
check [expr {abs([$core dx] / double([$core dy]) - $aspect_ratio) < 0.01}] \
    "core [format %.1f [microns [$core dx]]] x [format %.1f [microns [$core dy]]] um, aspect [format %.3f [expr {[$core dx] / double([$core dy])}]]"

# macros
set grid [[$db getTech] getManufacturingGrid]
set halo [expr {round($macro_halo_um * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] "$name is fixed ([$inst getPlacementStatus])"
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name lies in the core"
    check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name is on the manufacturing grid"
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set next [$other getBBox]
        if {[$next xMin] < $x1 && [$next xMax] > $x0 && [$next yMin] < $y1 && [$next yMax] > $y0} {
            if {[[$other getMaster] isBlock]} {
                check 0 "$name is within its halo of [$other getName]"
            } else {
                incr intruders
            }
        }
    }
    check [expr {$intruders == 0}] "$name keeps its $macro_halo_um um halo free ($intruders cells inside)"
}

# stacks and orientations
proc find_macro {master module index} {
    set paths [module_paths $module]
    set found [lsort [lmap inst $::macros {
        if {[[$inst getMaster] getName] eq $master && [inside [$inst getName] $paths]} { $inst getName } else continue
    }]]
    if {$index >= [llength $found]} {
        return ""
    }
    return [$::block findInst [lindex $found $index]]
}

set named 0
foreach column {column_a column_b} {
    set below ""
    set pending ""
    set left ""
    foreach row [set $column] {
        switch [lindex $row 0] {
            macro {
                lassign $row kind slot master module index orient
                set inst [find_macro $master $module $index]
                if {$inst eq ""} {
                    check 0 "$column $slot: no macro $index of $master in $module"
                    set below ""
                    continue
                }
                incr named
                set box [$inst getBBox]
                check [expr {[$inst getOrient] eq $orient}] "$column $slot [$inst getName] is $orient ([$inst getOrient])"
                if {$left eq ""} {
                    set left [$box xMin]
                    check [expr {[$box yMin] == [$core yMin]}] "$column $slot sits on the south edge of the core"
                }
                check [expr {[$box xMin] == $left}] "$column $slot is aligned with its column"
                if {$below ne "" && $pending eq "gap"} {
                    set gap [microns [expr {[$box yMin] - [[$below getBBox] yMax]}]]
                    check [expr {abs($gap - $macro_spacing_um) < 0.01}] "$column $slot is $gap um from the macro behind it"
                    check [expr {[$below getOrient] eq "R0" && $orient eq "MX"}] "$column $slot and the macro below stand back to back"
                } elseif {$below ne "" && [lindex $pending 0] eq "channel"} {
                    set height [microns [expr {[$box yMin] - [[$below getBBox] yMax]}]]
                    check [expr {$height >= $channel_min_um}] "$column channel [lindex $pending 1] is $height um high"
                    set facing [expr {([$below getOrient] eq "MX") + ($orient eq "R0")}]
                    check [expr {$facing > 0}] "$column channel [lindex $pending 1] has macro pins facing it"
                }
                set below $inst
                set pending ""
            }
            gap {
                set pending gap
            }
            channel {
                set pending [list channel [lindex $row 1]]
            }
        }
    }
}
check [expr {$named == [llength $macros]}] "every one of the [llength $macros] macros has a slot ($named named)"

# pins
set die [$block getDieArea]
proc pin_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return none
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set column_span {}
foreach {column slot} {column_a ctx1 column_b lb3} {
    foreach row [set $column] {
        if {[lindex $row 1] eq $slot} {
            set inst [find_macro {*}[lrange $row 2 4]]
            if {$inst ne ""} {
                dict set column_span $column [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
            }
        }
    }
}
set wrong {}
set layers {}
set antenna_y {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    set edge [pin_edge $bterm]
    lassign [pin_centre $bterm] x y
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
    }
    if {[string match dfe_* $name]} {
        set expected left
        if {[regexp {^dfe_(i|q|gain)\[(\d+)\]$} $name -> kind bit]} {
            dict lappend antenna_y [expr {$bit / ($kind eq "gain" ? 6 : 10)}] $y
        }
    } elseif {[string match fft_* $name]} {
        set expected right
    } elseif {[string match mac_* $name]} {
        set expected top
        set span column_a
    } elseif {[string match axi_* $name] && $name ni {axi_clk axi_rst_n}} {
        set expected top
        set span column_b
    } else {
        set expected bottom
    }
    if {$edge ne $expected} {
        lappend wrong "$name on $edge, not $expected"
    } elseif {$expected eq "top" && [dict exists $column_span $span]} {
        lassign [dict get $column_span $span] low high
        if {$x < $low || $x > $high} {
            lappend wrong "$name not over $span"
        }
    }
    unset -nocomplain span
}
check [expr {![llength $wrong]}] "signal pins on their edges [lrange $wrong 0 5]"
check [expr {[dict keys $supply_layers] eq "TopMetal1"}] "supply pins on [dict keys $supply_layers]"
set order_ok 1
for {set antenna 1} {$antenna < $antenna_count} {incr antenna} {
    set previous [tcl::mathfunc::max {*}[dict get $antenna_y [expr {$antenna - 1}]]]
    set current [tcl::mathfunc::min {*}[dict get $antenna_y $antenna]]
    if {$current <= $previous} {
        set order_ok 0
    }
}
check $order_ok "dfe antennas 0 to [expr {$antenna_count - 1}] run south to north, each with its gain outputs"
check [expr {[llength [lsearch -all -inline -regexp [dict keys $layers] {^(?!Metal[1-5]$)}]] == 0}] \
    "pins on [lsort [dict keys $layers]] only"

# routing layers
foreach layers_range [list $signal_layers $clock_layers] {
    lassign [split $layers_range -] low high
    check [expr {[regexp {^Metal[1-5]$} $low] && [regexp {^Metal[1-5]$} $high]}] "routing layers $layers_range lie within Metal1 to Metal5"
}
set top_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                dict set top_layers [$net getName] 1
            }
        }
    }
}
check [expr {[dict size $top_layers] == 0}] "nothing on TopMetal2 [dict keys $top_layers]"

# scan chains
set chains {}
foreach line [lrange [read_lines $chain_file] 1 end] {
    lassign [split $line \t] chain domain position name
    dict lappend chains $chain [list $position $domain $name]
}
set expected_chains [dict keys $scan_chains]
check [expr {[lsort -integer [dict keys $chains]] eq [lsort -integer $expected_chains]}] \
    "[dict size $chains] chains ([lsort -integer [dict keys $chains]]), [llength $expected_chains] planned"
set synchronizers {}
foreach module $scan_excluded_modules {
    lappend synchronizers {*}[module_paths $module]
}
set scan_masters [dict values $scan_twins]
set chained {}
dict for {chain members} $chains {
    set members [lsort -integer -index 0 $members]
    set planned [expr {[dict exists $scan_chains $chain] ? [dict get $scan_chains $chain] : ""}]
    set faults {}
    set domains {}
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach member $members {
        lassign $member position domain name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name missing"
            continue
        }
        dict set chained $name 1
        if {[inside $name $synchronizers]} {
            lappend faults "$name is a synchronizer flop"
        }
        if {[[$inst getMaster] getName] ni $scan_masters} {
            lappend faults "$name is no scan flop"
            continue
        }
        dict set domains [clock_source [[$inst findITerm CLK] getNet]] 1
        set scan_data [[$inst findITerm SCD] getNet]
        if {$scan_data eq "NULL" || [behind_buffers $scan_data] ne [list $previous 0]} {
            lappend faults "$name SCD is not fed by the link before it"
        }
        set previous [[$inst findITerm Q] getNet]
    }
    if {[behind_buffers [[$block findBTerm scan_out\[$chain\]] getNet]] ne [list $previous 0]} {
        lappend faults "scan_out\[$chain\] is not driven by the last flop"
    }
    check [expr {[dict keys $domains] eq [list $planned]}] "chain $chain: [llength $members] flops on [dict keys $domains] (planned $planned)"
    check [expr {![llength $faults]}] "chain $chain is linked from scan_in\[$chain\] to scan_out\[$chain\] [lrange $faults 0 3]"
}
set missing 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters && ![dict exists $chained [$inst getName]]} {
        incr missing
    }
    if {[dict exists $scan_twins $master] && ![inside [$inst getName] $synchronizers]} {
        incr plain
    }
}
check [expr {$missing == 0 && $plain == 0}] "every flop but the synchronizers is chained ($missing scan flops outside chains, $plain plain flops)"

set scan_en_loads [expr {[llength [[[$block findBTerm scan_en] getNet] getITerms]]}]
check [expr {$scan_en_loads <= 8}] "scan_en drives a buffer tree ($scan_en_loads loads on the port's net)"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
