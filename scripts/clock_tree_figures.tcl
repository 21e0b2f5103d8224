source flow/common.tcl

set database $::env(CLOCK_DATABASE)
set spef $::env(CLOCK_SPEF)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_DIR)
file mkdir $out_dir

foreach lef [read_lines $kit_dir/lef.txt] {
    read_lef $lef
}
foreach lib [read_lines $kit_dir/lib_$corner.txt] {
    read_liberty [liberty_view $lib]
}
read_db $database
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

# Insertion delay is read without the on-chip variation derates, as the
# specification's tree figures are.
unset_timing_derate

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {$name in $::clock_gate_cells} {
        return gate
    }
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq ""} {
        return other
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    if {[$master isSequential]} {
        return flop
    }
    return other
}

# Parts of a clock path, from the instance names that the tree builder and
# the clock stage give their cells.
proc cell_part {inst kind} {
    set name [$inst getName]
    if {$kind eq "gate"} {
        return gate
    }
    switch -glob -- $name {
        clock_balance_* { return balance }
        *sram_clock_buffer_* { return sram }
        clock_split_* { return split }
        clkbuf_leaf_* { return leaf }
        clkbuf_* { return tree }
    }
    return repair
}

proc location {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc is_sink_pin {iterm kind} {
    set mterm [$iterm getMTerm]
    # the BIST clock pins are tied low
    if {$kind eq "macro"} {
        return [expr {[$mterm getName] in $::sram_clock_pins}]
    }
    if {$kind in {flop gate}} {
        return [expr {[$mterm getSigType] eq "CLOCK"}]
    }
    return 0
}

# every clock pin that a clock must reach
set expected [dict create]
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind ni {flop macro gate}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[is_sink_pin $iterm $kind]} {
            dict set expected [$inst getName]/[[$iterm getMTerm] getName] $kind
        }
    }
}

# walk each tree from its port
set parts {balance tree leaf sram split repair gate}
set reached [dict create]
set sinks [dict create]
set cells [dict create]
set other_loads 0
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port has no net"
    }
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set queue [list [list [$bterm getNet] 0 0 {} [list [$port_box xCenter] [$port_box yCenter]] {}]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level gated path origin driver
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[is_sink_pin $iterm $kind]} {
                if {[dict exists $reached $pin]} {
                    fail "$pin is reached from [dict get $reached $pin] and $port"
                }
                dict set reached $pin $port
                dict set sinks $pin [list $port $kind $level $gated $path]
                if {$kind ne "gate"} {
                    continue
                }
            } elseif {$kind ni {buffer inverter}} {
                incr other_loads
                continue
            }
            set part [cell_part $inst $kind]
            lassign $origin x0 y0
            lassign [location $inst] x1 y1
            set wire [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set output_pin [$inst getName]/[[$output getMTerm] getName]
                    set fanout [llength [lmap load [[$output getNet] getITerms] {
                        if {[$load isInputSignal]} { set load } else continue
                    }]]
                    dict set cells [$inst getName] \
                        [list $port $kind $part $gated $wire [expr {$level + 1}] $output_pin $driver $fanout]
                    lappend queue [list [$output getNet] [expr {$level + 1}] \
                        [expr {$gated || $kind eq "gate"}] [concat $path $part] [list $x1 $y1] $output_pin]
                }
            }
        }
    }
}

set unreached [lsort [lmap pin [dict keys $expected] {
    if {[dict exists $reached $pin]} continue
    set pin
}]]
if {[llength $unreached]} {
    fail "[llength $unreached] clock pins are reached from no clock port: [lrange $unreached 0 9]"
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

# Table by clock, for all sinks, those behind no gate and behind one, and
# for each kind of sink. Cells are counted in the first three rows only.
proc in_group {group kind gated} {
    switch -- $group {
        all { return 1 }
        free { return [expr {!$gated}] }
        gated { return $gated }
        flop - sram - gate { return [expr {$kind eq [string map {sram macro} $group]}] }
    }
}

set header {clock group sinks flop_pins sram_pins gate_pins buffers inverters clock_gates \
    levels_min levels_mean levels_max insertion_min_ns insertion_mean_ns insertion_max_ns level_histogram}
set rows [list [join $header \t]]
foreach port $clock_ports {
    foreach group {all free gated flop sram gate} {
        set levels {}
        set arrivals {}
        set counts [dict create flop 0 macro 0 gate 0]
        set histogram [dict create]
        dict for {pin sink} $sinks {
            lassign $sink clock kind level gated
            if {$clock ne $port || ![in_group $group $kind $gated]} {
                continue
            }
            lappend levels $level
            lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
            dict incr counts $kind
            dict incr histogram $level
        }
        if {$group eq "all" && ![llength $levels]} {
            fail "$port has no sinks"
        }
        set totals [dict create buffer 0 inverter 0 gate 0]
        dict for {name cell} $cells {
            lassign $cell clock kind part gated
            if {$clock ne $port || $group ni {all free gated} || ![in_group $group $kind $gated]} {
                continue
            }
            dict incr totals $kind
        }
        if {![llength $levels]} {
            lappend rows [join [list $port $group 0 0 0 0 {*}[dict values $totals] - - - - - - -] \t]
            continue
        }
        if {$group ni {all free gated}} {
            set totals [dict create buffer - inverter - gate -]
        }
        lassign [statistics $levels] level_min level_mean level_max
        lassign [statistics $arrivals] arrival_min arrival_mean arrival_max
        set bins [lmap level [lsort -integer [dict keys $histogram]] { format %d:%d $level [dict get $histogram $level] }]
        lappend rows [join [list $port $group [llength $levels] \
            [dict get $counts flop] [dict get $counts macro] [dict get $counts gate] \
            [dict get $totals buffer] [dict get $totals inverter] [dict get $totals gate] \
            $level_min [format %.2f $level_mean] $level_max \
            [format %.3f $arrival_min] [format %.3f $arrival_mean] [format %.3f $arrival_max] \
            [join $bins ,]] \t]
    }
}

# Each part's levels on the paths that pass it, with the wire from the cell
# ahead of it.
set part_rows [list [join {clock part cells sinks_through levels_mean levels_max wire_mean_um wire_max_um} \t]]
foreach port $clock_ports {
    foreach part $parts {
        set per_sink {}
        dict for {pin sink} $sinks {
            lassign $sink clock kind level gated path
            set count [llength [lsearch -all -exact $path $part]]
            if {$clock eq $port && $count} {
                lappend per_sink $count
            }
        }
        set wires {}
        dict for {name cell} $cells {
            lassign $cell clock kind cell_part gated wire
            if {$clock eq $port && $cell_part eq $part} {
                lappend wires $wire
            }
        }
        if {![llength $wires]} {
            continue
        }
        lassign [statistics $per_sink] - level_mean level_max
        lassign [statistics $wires] - wire_mean wire_max
        lappend part_rows [join [list $port $part [llength $wires] [llength $per_sink] [format %.2f $level_mean] $level_max \
            [format %.0f $wire_mean] [format %.0f $wire_max]] \t]
    }
}

# each level of the trees: its cells, fanout, wire and stage delay
set level_rows [list [join {clock level cells parts fanout_mean wire_mean_um stage_mean_ns} \t]]
foreach port $clock_ports {
    set by_level [dict create]
    dict for {name cell} $cells {
        lassign $cell clock kind part gated wire level output driver fanout
        if {$clock ne $port} {
            continue
        }
        set arrival [get_property [get_pins $output] arrival_max_rise]
        set start [expr {$driver eq "" ? 0.0 : [get_property [get_pins $driver] arrival_max_rise]}]
        dict lappend by_level $level [list $part $fanout $wire [expr {$arrival - $start}]]
    }
    foreach level [lsort -integer [dict keys $by_level]] {
        set entries [dict get $by_level $level]
        set mix [dict create]
        foreach entry $entries {
            dict incr mix [lindex $entry 0]
        }
        set columns {}
        foreach index {1 2 3} {
            lappend columns [lindex [statistics [lmap entry $entries { lindex $entry $index }]] 1]
        }
        lassign $columns fanout_mean wire_mean stage_mean
        set parts_text [join [lmap part [dict keys $mix] { format %s:%d $part [dict get $mix $part] }] ,]
        lappend level_rows [join [list $port $level [llength $entries] $parts_text \
            [format %.2f $fanout_mean] [format %.0f $wire_mean] [format %.3f $stage_mean]] \t]
    }
}

foreach {name lines} [list clock_tree.tsv $rows clock_tree_parts.tsv $part_rows clock_tree_levels.tsv $level_rows] {
    set channel [open $out_dir/$name w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    puts ""
}
puts "clock_tree: $corner corner, [dict size $sinks] sinks, [dict size $cells] clock cells, $other_loads other loads on clock nets"
