source scripts/check_common.tcl

# one line a spare cell, with its group's centre and outline
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups [scan $group %d] $inst
    }
}
if {![dict size $groups]} {
    puts "FAIL no spare cells in $place_def"
    exit 1
}
# a spare is used once one of its inputs, the D pin of a flop, leaves the
# tie cells
proc state {inst} {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        return tie
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$inst findITerm CLK] ne "NULL" && $pin ne "D"} {
            continue
        }
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver ne "" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return used
        }
    }
    return free
}

set map [open $env(SPARE_MAP) w]
puts $map [join {group centre_x_um centre_y_um x0_um y0_um x1_um y1_um instance cell x_um y_um orient state} \t]
dict for {group members} [lsort -stride 2 -integer -index 0 $groups] {
    set boxes [lmap inst $members { $inst getBBox }]
    set x0 [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]]
    set y0 [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
    set x1 [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]]
    set y1 [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
    set centre [format "%.2f\t%.2f" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $members] {
        set box [$inst getBBox]
        puts $map [join [list $group $centre [format %.2f $x0] [format %.2f $y0] [format %.2f $x1] [format %.2f $y1] \
            [$inst getName] [[$inst getMaster] getName] [format %.2f [microns [$box xMin]]] [format %.2f [microns [$box yMin]]] \
            [$inst getOrient] [state $inst]] \t]
    }
}
close $map
set used [lmap inst [concat {*}[dict values $groups]] { expr {[state $inst] eq "used" ? [$inst getName] : [continue]} }]
puts "spare_map: [dict size $groups] groups written to $env(SPARE_MAP), [llength $used] spares used [lsort $used]"
