# The reset synchronizer flops stay plain, so no chain can end on a first stage.
set excluded {}
foreach module $scan_excluded_modules {
    lappend excluded {*}[module_paths $module]
}
if {![llength $excluded]} {
    fail "no instance of $scan_excluded_modules to keep out of the chains"
}
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_masters [dict values $scan_twins]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[inside $name $excluded]} {
        incr kept
        continue
    }
    if {![dict exists $scan_twins $master]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && $master ni $scan_masters && $master ni $clock_gate_cells} {
            fail "$name ($master) is a register with no scan twin"
        }
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en_net
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer cells kept"
