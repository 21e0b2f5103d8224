source scripts/check_common.tcl

# The group whose removal leaves the most logic cells with fewer groups than
# the cover count within the radius is removed, so that the spare check has
# such cells to find.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set centres {}
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set alone {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_g* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set near {}
    dict for {group centre} $centres {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $spare_radius_um} {
            lappend near $group
        }
    }
    if {[llength $near] <= $spare_cover_groups} {
        foreach group $near {
            dict incr alone $group
        }
    }
}
if {![dict size $alone]} {
    puts "FAIL no spare group is needed by a logic cell, so none can be removed to fault the check"
    exit 1
}
set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $alone] 0]
set nets {}
foreach inst [dict get $groups $chosen] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match spare_g* [[$iterm getNet] getName]]} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}
write_def $env(FAULT_DEF)
puts "removed spare group $chosen, one of at most $spare_cover_groups groups within $spare_radius_um um of [dict get $alone $chosen] logic cells"
