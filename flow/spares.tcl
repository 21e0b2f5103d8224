# Spare groups are spread by the density of the placed logic and kept out of
# macro halos and of the channels between facing macros, whose routing is
# scarce. Every logic cell must end within the spare radius of a group.

proc centre_um {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register_domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    clock_source [$clock getNet]
}

# logic cells and registers by domain
set logic {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set place [centre_um $inst]
    lappend logic $place
    if {[$master isSequential] && [$master getName] ni $clock_gate_cells} {
        set domain [register_domain $inst]
        if {$domain ne ""} {
            dict lappend registers $domain [list $inst {*}$place]
        }
    }
}
# Port buffers will stand at the pins, so the pins count as logic too.
foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin ne "" && [$bterm getSigType] eq "SIGNAL"} {
        set box [$pin getBBox]
        lappend logic [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
set logic_count [llength $logic]
if {!$logic_count} {
    fail "no placed logic cells for the spare groups"
}

# group footprint
set group_masters {}
foreach {name count} $spare_group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail "spare cell $name is not in the libraries"
    }
    lappend group_masters {*}[lrepeat $count $master]
}
set tie_master [$db findMaster $spare_tie_cell]
set axi_master [$db findMaster $spare_axi_flop]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set group_width 0.0
foreach master [list {*}$group_masters $axi_master $tie_master $tie_master $tie_master $tie_master] {
    set group_width [expr {$group_width + [microns [$master getWidth]]}]
}
set footprint_x [expr {$group_width / $spare_rows / 2 + 2 * $site_width}]
set footprint_y [expr {$spare_rows * $row_height / 2 + $row_height}]

# keep-out: macros with their halos, and the channel between two macros of a
# column whose pins face each other (lower one MX, upper one R0)
set keepout {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
            [$inst getOrient]]
    }
}
foreach lower $macros {
    lassign $lower x0 y0 x1 y1
    lappend keepout [list [expr {$x0 - $macro_halo_um}] [expr {$y0 - $macro_halo_um}] \
        [expr {$x1 + $macro_halo_um}] [expr {$y1 + $macro_halo_um}]]
}
set scarce_channels 0
foreach lower $macros {
    lassign $lower ax0 ay0 ax1 ay1 aorient
    if {$aorient ne "MX"} {
        continue
    }
    set upper ""
    foreach other $macros {
        lassign $other bx0 by0 bx1 by1
        if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0 && ($upper eq "" || $by0 < [lindex $upper 1])} {
            set upper $other
        }
    }
    if {$upper ne "" && [lindex $upper 4] eq "R0"} {
        lassign $upper bx0 by0 bx1 by1
        lappend keepout [list [expr {min($ax0, $bx0) - $macro_halo_um}] $ay1 [expr {max($ax1, $bx1) + $macro_halo_um}] $by0]
        incr scarce_channels
    }
}

# places that a group may take, on a grid over the core
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set candidates {}
for {set y [expr {$core_y0 + $footprint_y}]} {$y <= $core_y1 - $footprint_y} {set y [expr {$y + $spare_grid_um}]} {
    for {set x [expr {$core_x0 + $footprint_x}]} {$x <= $core_x1 - $footprint_x} {set x [expr {$x + $spare_grid_um}]} {
        set free 1
        foreach box $keepout {
            lassign $box bx0 by0 bx1 by1
            if {$x + $footprint_x > $bx0 && $x - $footprint_x < $bx1 && $y + $footprint_y > $by0 && $y - $footprint_y < $by1} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend candidates [list $x $y]
        }
    }
}

# nearest free place clear of the groups already taken
proc nearest_place {x y taken {clearance 4}} {
    set best ""
    set best_distance 0
    foreach place $::candidates {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        set clear 1
        foreach other $taken {
            lassign $other ox oy
            if {abs($ox - $px) < $clearance * $::footprint_x && abs($oy - $py) < $clearance * $::footprint_y} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set best $place
            set best_distance $distance
        }
    }
    return $best
}

# Seeds are every n-th cell along strips in serpentine order, so that they
# follow the density of the logic. Lloyd iterations on a sample then move
# each centre to the mean of its cells and snap it to a free place.
set group_count [expr {max(1, round(double($logic_count) / $spare_logic_cells_per_group))}]
set strip 200.0
set ordered [lsort -real -index 0 [lmap place $logic {
    lassign $place x y
    set row [expr {int(($y - $core_y0) / $strip)}]
    list [expr {$row * 1e5 + ($row % 2 ? $core_x1 - $x : $x)}] $x $y
}]]
set sample {}
for {set index 0} {$index < $logic_count} {incr index 4} {
    lappend sample [lrange [lindex $ordered $index] 1 2]
}
set centres {}
for {set group 0} {$group < $group_count} {incr group} {
    lappend centres [lrange [lindex $ordered [expr {int(($group + 0.5) * $logic_count / $group_count)}]] 1 2]
}
for {set iteration 0} {$iteration < $spare_iterations} {incr iteration} {
    set sums [lrepeat $group_count {0.0 0.0 0}]
    foreach place $sample {
        lassign $place x y
        set best 0
        set best_distance inf
        set group 0
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$distance < $best_distance} {
                set best $group
                set best_distance $distance
            }
            incr group
        }
        lassign [lindex $sums $best] sx sy count
        lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
    set means {}
    set group 0
    foreach sum $sums {
        lassign $sum sx sy count
        if {$count} {
            lappend means [list $count [expr {$sx / $count}] [expr {$sy / $count}]]
        } else {
            lappend means [list 0 {*}[lindex $centres $group]]
        }
        incr group
    }
    set centres {}
    foreach mean [lsort -integer -decreasing -index 0 $means] {
        set place [nearest_place [lindex $mean 1] [lindex $mean 2] $centres]
        if {$place eq ""} {
            fail "no free place left for a spare group near [lrange $mean 1 2]"
        }
        lappend centres $place
    }
}

# Groups are added where a logic cell still has fewer groups than the
# cover count within the radius, at the free place nearest to the worst such
# cell. The margin leaves room for the legalizer's moves. Each cell keeps the
# distances to its nearest groups, so that a new group updates them only.
set reach [expr {$spare_radius_um - $spare_radius_margin_um}]
proc nearest_distances {x y} {
    set distances {}
    foreach centre $::centres {
        lappend distances [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    }
    lrange [lsort -real $distances] 0 [expr {$::spare_cover_groups - 1}]
}
set nearest {}
foreach place $logic {
    lappend nearest [nearest_distances {*}$place]
}
set density_groups [llength $centres]
while 1 {
    set worst ""
    set worst_distance $reach
    set index 0
    foreach place $logic distances $nearest {
        set distance [expr {[llength $distances] < $spare_cover_groups ? inf : [lindex $distances end]}]
        if {$distance > $worst_distance} {
            set worst $index
            set worst_distance $distance
        }
        incr index
    }
    if {$worst eq ""} {
        break
    }
    set cell [lindex $logic $worst]
    set place [nearest_place {*}$cell $centres 2.5]
    if {$place eq "" || abs([lindex $place 0] - [lindex $cell 0]) + abs([lindex $place 1] - [lindex $cell 1]) > $reach} {
        fail "the logic cell at $cell has no free place for a spare group within $reach um (nearest $place)"
    }
    lappend centres $place
    lassign $place px py
    set updated {}
    foreach cell $logic distances $nearest {
        lassign $cell x y
        lappend distances [expr {abs($px - $x) + abs($py - $y)}]
        lappend updated [lrange [lsort -real $distances] 0 [expr {$spare_cover_groups - 1}]]
    }
    set nearest $updated
}

# Groups are numbered from the south-west corner, row by row of 100 um.
set centres [lsort -real -index 0 [lmap centre $centres {
    lassign $centre x y
    list [expr {int($y / 100.0) * 1e5 + $x}] $x $y
}]]

# The net behind buffers that drives a reset pin. The domain's reset is the
# one that most of its registers share, since the registers without a reset
# hang on tie cells, some of them behind buffers.
proc reset_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set reset_votes {}
dict for {domain entries} $registers {
    foreach entry $entries {
        set reset [[lindex $entry 0] findITerm RESET_B]
        if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
            dict incr reset_votes [list $domain [reset_source [$reset getNet]]]
        }
    }
}
set domain_resets {}
foreach {key votes} [lsort -stride 2 -index 1 -integer -decreasing $reset_votes] {
    lassign $key domain source
    if {![dict exists $domain_resets $domain]} {
        dict set domain_resets $domain $source
    }
}

# reset and scan enable nets of the nearest register on the domain's reset
proc domain_nets {domain x y} {
    set best ""
    set best_distance inf
    foreach entry [dict get $::registers $domain] {
        lassign $entry inst rx ry
        set reset [$inst findITerm RESET_B]
        set enable [$inst findITerm SCE]
        if {$reset eq "NULL" || $enable eq "NULL" || [$reset getNet] eq "NULL" || [$enable getNet] eq "NULL"} {
            continue
        }
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance && [reset_source [$reset getNet]] eq [dict get $::domain_resets $domain]} {
            set best [list [$reset getNet] [$enable getNet]]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no $domain register on the domain's reset to copy for a spare flop"
    }
    return $best
}

set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
}]]
set spare_map [open $results/spares.tsv w]
puts $spare_map "group\tx_um\ty_um\tinstance\tmaster"
set group 0
set kept {}
set spare_total 0
set spare_area 0.0
foreach centre $centres {
    lassign $centre key x y
    set name [format spare_g%02d $group]
    set domains {core_clk}
    set masters $group_masters
    foreach entry [expr {[dict exists $registers axi_clk] ? [dict get $registers axi_clk] : {}}] {
        lassign $entry inst rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $spare_radius_um} {
            lappend masters $axi_master
            lappend domains axi_clk
            break
        }
    }

    # cells and their tie cells, laid out over the group's rows
    set instances {}
    set roles {}
    set counts {}
    set inputs 0
    foreach master $masters domain [lrepeat [llength $masters] ""] {
        if {[$master isSequential]} {
            set domain [lindex $domains [llength [lsearch -all -not $roles gate]]]
            set inst [odb::dbInst_create $block $master ${name}_flop_[string map {_clk ""} $domain]]
            lappend roles $domain
            incr inputs
        } else {
            set base [string map {sg13g2_ ""} [$master getName]]
            dict incr counts $base
            set inst [odb::dbInst_create $block $master ${name}_${base}_[expr {[dict get $counts $base] - 1}]]
            lappend roles gate
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    incr inputs
                }
            }
        }
        lappend instances $inst
    }
    set ties {}
    for {set tie 0} {$tie * $spare_tie_fanout < $inputs} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${name}_tie_$tie]
        lappend ties $inst
        [$inst findITerm L_LO] connect [odb::dbNet_create $block ${name}_low_$tie]
    }
    set row_index 0
    while {$row_index < [llength $rows] - $spare_rows && [microns [lindex $rows [expr {$row_index + 1}] 0]] <= $y - $row_height} {
        incr row_index
    }
    set row_width 0.0
    foreach inst [concat $instances $ties] {
        set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]] / $spare_rows}]
    }
    set left [expr {$site_width * round(($x - $row_width / 2) / $site_width)}]
    set cursor $left
    set row_used 0
    foreach inst [concat $instances $ties] {
        set width [microns [[$inst getMaster] getWidth]]
        if {$cursor + $width > $left + $row_width + $site_width && $row_used < $spare_rows - 1} {
            incr row_used
            set cursor $left
        }
        set row [lindex $rows [expr {$row_index + $row_used}] 1]
        $inst setOrient [$row getOrient]
        $inst setLocation [to_dbu $cursor] [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + $width}]
    }

    # Gate inputs and flop data inputs go to the tie cells, at most the
    # fanout limit each. Flops take the domain's clock port net, reset and
    # scan enable, and the stitch gives them their scan input.
    set tie_loads 0
    foreach inst $instances role $roles {
        set master [$inst getMaster]
        if {$role ne "gate"} {
            lassign [domain_nets $role $x $y] reset_net enable_net
            [$inst findITerm CLK] connect [[$block findBTerm $role] getNet]
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $enable_net
            set pins {D}
        } else {
            set pins {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend pins [$mterm getName]
                }
            }
        }
        foreach pin $pins {
            [$inst findITerm $pin] connect [[[lindex $ties [expr {$tie_loads / $spare_tie_fanout}]] findITerm L_LO] getNet]
            incr tie_loads
        }
    }
    foreach inst $ties {
        lappend kept [[$inst findITerm L_LO] getNet]
    }
    foreach inst [concat $instances $ties] role [concat $roles [lrepeat [llength $ties] gate]] {
        if {$role eq "gate"} {
            lappend kept $inst
        }
    }
    foreach inst [concat $instances $ties] {
        puts $spare_map "$group\t[format %.2f $x]\t[format %.2f $y]\t[$inst getName]\t[[$inst getMaster] getName]"
        set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        incr spare_total
    }
    incr group
}
close $spare_map

# Spare gates, tie cells and tie nets are kept from repair, resizing and
# removal once their supplies are on. The flops stay free, because the clock
# tree builder stops at a kept register.
global_connect
foreach object $kept {
    $object setDoNotTouch 1
}
puts "spares: $group groups ($density_groups by density, [expr {$group - $density_groups}] for the radius), $spare_total cells,\
    [format %.1f $spare_area] um2, for $logic_count logic cells, $scarce_channels channels kept clear"
