proc master_area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# macro of a slot, by master and by the module that holds it
proc find_macro {master module index} {
    set paths [module_paths $module]
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [inside [$inst getName] $paths]} {
            lappend found [$inst getName]
        }
    }
    set found [lsort $found]
    if {$index >= [llength $found]} {
        fail "no macro $index of $master inside $module (found [llength $found])"
    }
    return [$::block findInst [lindex $found $index]]
}

# standard-cell area of the modules bound to a channel
proc bound_area {bindings} {
    set area 0.0
    foreach {module share} $bindings {
        set paths [module_paths $module]
        if {![llength $paths]} {
            fail "channel binding names $module, which has no instance"
        }
        set module_area 0.0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && [inside [$inst getName] $paths]} {
                set module_area [expr {$module_area + [master_area $master]}]
            }
        }
        set area [expr {$area + $share * $module_area}]
    }
    return $area
}

# macro inputs driven by logic, each of which may need a hold cell
proc live_inputs {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set live [expr {[llength [$net getBTerms]] > 0}]
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set live 1
            }
        }
        incr count $live
    }
    return $count
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set hold_area [master_area [$db findMaster $hold_cell]]

# slots
set placed {}
foreach column {column_a column_b} {
    set width 0.0
    foreach row [set $column] {
        if {[lindex $row 0] eq "macro"} {
            lassign $row kind slot master module index orient
            set inst [find_macro $master $module $index]
            if {[dict exists $placed [$inst getName]]} {
                fail "[$inst getName] is named by two slots"
            }
            dict set placed [$inst getName] $slot
            dict set slots $slot [list $inst $orient]
            set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}]
        }
    }
    dict set column_width $column $width
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $placed [$inst getName]]} {
        fail "macro [$inst getName] ([[$inst getMaster] getName]) has no slot in the floorplan"
    }
}

# columns between the bands
set free_width [expr {$core_x1 - $core_x0 - [dict get $column_width column_a] - [dict get $column_width column_b]}]
if {$free_width <= 0} {
    fail "the core is narrower than the two macro columns"
}
set site_step [expr {$site_width}]
set column_x(column_a) [expr {ceil(($core_x0 + [dict get $band_share west] * $free_width) / $site_step) * $site_step}]
set column_x(column_b) [expr {floor(($core_x1 - [dict get $band_share east] * $free_width
    - [dict get $column_width column_b]) / $site_step) * $site_step}]

# stacks from the south edge
set channel_report {}
foreach column {column_a column_b} {
    set y $core_y0
    set x $column_x($column)
    foreach row [set $column] {
        switch [lindex $row 0] {
            macro {
                lassign [dict get $slots [lindex $row 1]] inst orient
                $inst setOrient $orient
                $inst setLocation [to_dbu $x] [to_dbu $y]
                $inst setPlacementStatus FIRM
                set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
            }
            gap {
                set y [expr {$y + $macro_spacing_um}]
            }
            channel {
                lassign $row kind name bindings facing
                set area [bound_area $bindings]
                set inputs 0
                foreach slot $facing {
                    incr inputs [live_inputs [lindex [dict get $slots $slot] 0]]
                }
                set area [expr {$area + $inputs * $hold_area}]
                set height [expr {max($channel_min_um, ceil($area / ($channel_density * [dict get $column_width $column])))}]
                lappend channel_report [format "%-12s %10.0f um2 %5d hold inputs %7.1f um" $name $area $inputs $height]
                set y [expr {$y + $height}]
            }
        }
    }
    if {$y > $core_y1} {
        fail "$column reaches [format %.1f $y] um, above the core's top edge at [format %.1f $core_y1] um"
    }
    lappend channel_report [format "%-12s top at %.1f um, %.1f um below the core edge" $column $y [expr {$core_y1 - $y}]]
}
set channel [open $results/reports/channels.txt w]
puts $channel [join $channel_report \n]
close $channel
puts [join $channel_report \n]

# halos
set halo [to_dbu $macro_halo_um]
foreach inst [dict keys $placed] {
    odb::dbBox_create [$block findInst $inst] $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo_um -halo_width_y [expr {$macro_halo_um + $row_height}]

# legality
set grid [[$db getTech] getManufacturingGrid]
set macros [lmap name [dict keys $placed] { $block findInst $name }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}
