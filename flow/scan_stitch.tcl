proc net_of {iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block $name]
    }
    return [$iterm getNet]
}

# scan flops by domain, with their places
set scan_masters [dict values $scan_twins]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        fail "[$inst getName] has a clock from no port"
    }
    set box [$inst getBBox]
    dict lappend domains $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach domain [dict keys $domains] {
    if {$domain ni [dict values $scan_chains]} {
        fail "[llength [dict get $domains $domain]] scan flops are clocked by $domain, which has no chain"
    }
}

# serpentine order in strips, cut into the domain's chains
set strip [to_dbu $scan_strip_um]
set chain_file [open $results/scan_chains.tsv w]
puts $chain_file "chain\tdomain\tposition\tinstance"
foreach domain [lsort [dict keys $domains]] {
    set chains [lsort -integer [lmap {chain clock} $scan_chains { if {$clock eq $domain} { set chain } else continue }]]
    set keyed {}
    foreach item [dict get $domains $domain] {
        lassign $item inst x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    set total [llength $ordered]
    set count [llength $chains]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set port [$block findBTerm scan_in\[$chain\]]
        if {[$port getNet] eq "NULL"} {
            $port connect [odb::dbNet_create $block scan_in\[$chain\]]
        }
        set previous [$port getNet]
        set position 0
        foreach item [lrange $ordered $first $last] {
            set inst [lindex $item 3]
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q] "[$inst getName]_scan"]
            puts $chain_file "$chain\t$domain\t$position\t[$inst getName]"
            incr position
        }

        # the last flop drives scan_out through the port buffer where there is one
        set port [$block findBTerm scan_out\[$chain\]]
        set out_net [$port getNet]
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
        set inputs [expr {$driver eq "" ? {} : [lmap iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]}]
        if {[llength $inputs] == 1 && ![string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
            [lindex $inputs 0] connect $previous
        } else {
            $port connect $previous
        }
        puts "scan: chain $chain on $domain, [expr {$last - $first + 1}] flops"
    }
}
close $chain_file

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
    }
}
