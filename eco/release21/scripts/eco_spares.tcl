source scripts/check_common.tcl

set patch_file [setting ECO_PATCH build/eco/rearm_off/patch.tsv]
set plan_file [setting ECO_PLAN build/eco/rearm_off/plan.tsv]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the layout keeps the escapes of bus bits in names (rdata\[2\])
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "no instance $name in the layout"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        fail "no net $name in the layout"
    }
    return $net
}

# the place of a net's driver, or of its port
proc net_place {name} {
    set net [find_net $name]
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    fail "net $name has neither driver nor port"
}

# the patch
set registers {}
set elements {}
set order {}
foreach line [read_lines $patch_file] {
    if {[string match #* $line]} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register {
            lassign $fields - name kind inst old_net
            dict set registers $name [list $kind $inst $old_net]
        }
        gate {
            lassign $fields - id cell pins owner
            set connections {}
            foreach item [split $pins " "] {
                regexp {^([A-Z0-9]+)=(.*)$} $item -> pin value
                dict set connections $pin [split [string trim $value "{}"] |]
            }
            dict set elements $id [list gate $cell $connections]
            lappend order $id
        }
        connect {
            lassign $fields - name pin source
            dict lappend connects $name [list $pin [split [string trim $source "{}"] |]]
        }
        flop {
            lassign $fields - name cell clock reset
            dict set elements @$name [list flop $cell [dict create CLK [string range $clock 6 end] \
                RESET_B [split [string trim [string range $reset 6 end] "{}"] |]]]
            set order [linsert $order 0 @$name]
        }
    }
}
if {![llength $order]} {
    fail "the patch has no gate or flop"
}

# spares by type
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g([0-9]+)_(.+)_([0-9a-z]+)$} $name -> group kind index] || $kind eq "tie"} {
        continue
    }
    set type [expr {$kind eq "flop" ? "flop_$index" : "sg13g2_$kind"}]
    dict lappend free $type $inst
}

# fixed points of each element: the drivers of the nets it reads and the
# registers whose D pin it drives
set fixed {}
set links {}
foreach id $order {
    lassign [dict get $elements $id] role cell connections
    set points {}
    dict for {pin values} $connections {
        if {$role eq "flop"} {
            continue
        }
        set value [lindex $values 0]
        if {$value eq "0"} {
            continue
        } elseif {[string index $value 0] in {@ %}} {
            set other [expr {[string index $value 0] eq "%" ? [string range $value 1 end] : $value}]
            dict lappend links $id $other
            dict lappend links $other $id
        } else {
            lappend points [net_place $value]
        }
    }
    dict set fixed $id $points
}
dict for {name items} $connects {
    foreach item $items {
        lassign $item pin values
        set value [lindex $values 0]
        set inst [expr {[dict exists $registers $name] && [lindex [dict get $registers $name] 1] ne "-"
            ? [find_inst [lindex [dict get $registers $name] 1]] : ""}]
        set source [expr {[string index $value 0] eq "%" ? [string range $value 1 end] : ""}]
        if {$source eq ""} {
            fail "register $name takes no new gate"
        }
        if {$inst ne ""} {
            dict lappend fixed $source [centre $inst]
        } else {
            dict lappend links $source @$name
            dict lappend links @$name $source
        }
    }
}

# a first estimate of each element's place, from its fixed points
proc estimate {id} {
    set points [dict get $::fixed $id]
    if {![llength $points]} {
        return ""
    }
    set xs [lsort -real [lmap point $points { lindex $point 0 }]]
    set ys [lsort -real [lmap point $points { lindex $point 1 }]]
    set middle [expr {[llength $points] / 2}]
    list [lindex $xs $middle] [lindex $ys $middle]
}
set places {}
foreach id $order {
    set place [estimate $id]
    if {$place ne ""} {
        dict set places $id $place
    }
}
foreach id $order {
    if {![dict exists $places $id]} {
        set near [lmap other [dict get $links $id] { expr {[dict exists $places $other] ? [dict get $places $other] : [continue]} }]
        if {![llength $near]} {
            fail "element $id has no fixed point and no placed neighbour"
        }
        dict set places $id [lindex $near 0]
    }
}

# each element takes the free spare of its type with the least wire to its
# fixed points and neighbours, twice over so that a choice sees the others
proc cost {id place} {
    set total 0.0
    foreach point [dict get $::fixed $id] {
        set total [expr {$total + [distance $place $point]}]
    }
    if {[dict exists $::links $id]} {
        foreach other [dict get $::links $id] {
            set total [expr {$total + [distance $place [dict get $::places $other]]}]
        }
    }
    return $total
}
# Wires of other nets that pass over a spare's pins would shut the router
# out of them (an open spare output is not kept clear), so the nets whose
# Metal1, Via1 or Metal2 shapes come within the access margin of a used pin
# are routed again with the change. A spare with a clock net there is not
# used.
set access_margin [expr {round(0.4 * $dbu)}]
set pin_shapes {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        if {$layer in {Metal1 Metal2} || [string match Via1_* $layer]} {
            lappend pin_shapes [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

proc pin_neighbours {inst pins {margin ""}} {
    if {$margin eq ""} {
        set margin $::access_margin
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $pins} {
            continue
        }
        set own [$iterm getNet]
        set box [$iterm getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        foreach item $::pin_shapes {
            lassign $item net xmin ymin xmax ymax
            if {$net ne $own && $xmax > $x0 && $xmin < $x1 && $ymax > $y0 && $ymin < $y1} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# the pins of each element that the change connects
proc used_pins {id} {
    lassign [dict get $::elements $id] role cell connections
    if {$role eq "flop"} {
        return {D Q}
    }
    set pins [lmap {pin values} $connections { expr {[lindex $values 0] eq "0" ? [continue] : $pin} }]
    set master [$::db findMaster $cell]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set excluded {}
set chosen {}
foreach pass {1 2 3 4} {
    foreach id $order {
        lassign [dict get $elements $id] role cell connections
        set type [expr {$role eq "flop" ? ([dict get $connections CLK] eq "axi_clk" ? "flop_axi" : "flop_core") : $cell}]
        if {![dict exists $free $type]} {
            fail "no spare of type $type"
        }
        set best ""
        set best_cost inf
        foreach inst [dict get $free $type] {
            set taken [expr {[lsearch -exact [dict values $chosen] $inst] >= 0}]
            if {$taken && !([dict exists $chosen $id] && [dict get $chosen $id] eq $inst) || $inst in $excluded} {
                continue
            }
            if {$role eq "flop"} {
                set reset [lindex [behind_buffers [[$inst findITerm RESET_B] getNet]] 0]
                set wanted [lmap name [dict get $connections RESET_B] { lindex [behind_buffers [find_net $name]] 0 }]
                if {$reset ni $wanted} {
                    continue
                }
            }
            set value [cost $id [centre $inst]]
            if {$value < $best_cost} {
                set best $inst
                set best_cost $value
            }
        }
        if {$best eq ""} {
            fail "no free spare of type $type for $id"
        }
        dict set chosen $id $best
        dict set places $id [centre $best]
        set neighbours [pin_neighbours $best [used_pins $id] 0]
        if {[llength [lmap net [dict values $neighbours] { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]]} {
            lappend excluded $best
            dict unset chosen $id
            puts "eco_spares: [$best getName] has a clock net over a used pin, not used"
        }
    }
}
if {[dict size $chosen] != [llength $order]} {
    fail "some elements have no spare: [lmap id $order { expr {[dict exists $chosen $id] ? [continue] : $id} }]"
}

# A tapped net at the fanout limit is swapped for a copy of it behind
# buffers from the same source, where one has room.
proc loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc buffer_copies {net} {
    lassign [behind_buffers $net] source inverted
    if {$inverted} {
        return [list $net]
    }
    set copies [list $source]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
                set output [[output_of [$iterm getInst]] getNet]
                if {$output ne "NULL" && $output ni $copies} {
                    lappend copies $output
                }
            }
        }
    }
    return $copies
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc with_room {values} {
    set result {}
    foreach value $values {
        if {$value eq "0" || [string index $value 0] in {@ %}} {
            lappend result $value
            continue
        }
        set net [find_net $value]
        if {[loads $net] < $::fanout_limit} {
            lappend result [$net getName]
            continue
        }
        foreach net [buffer_copies $net] {
            if {[loads $net] < $::fanout_limit && [$net getSigType] ne "CLOCK"} {
                lappend result [$net getName]
            }
        }
    }
    return [lsort -unique $result]
}
set fanout_limit 8

# tapped nets: of the nets that can serve, the one whose driver is nearest
proc resolve {id values} {
    set values [with_room $values]
    if {![llength $values]} {
        fail "every net that $id can tap is at the fanout limit of $::fanout_limit"
    }
    set value [lindex $values 0]
    if {[llength $values] == 1} {
        return $value
    }
    set place [dict get $::places $id]
    set best ""
    set best_distance inf
    foreach value $values {
        set length [distance $place [net_place $value]]
        if {$length < $best_distance} {
            set best $value
            set best_distance $length
        }
    }
    return $best
}

# A size-1 gate or flop keeps the flow's slew target of 0.8 ns on a new wire
# up to about 330 um (specification, Spare cells), so a longer leg is driven
# by the free spare buffer nearest to its source.
set leg_limit_um 330.0
proc source_place {value} {
    switch -glob $value {
        @* { return [dict get $::places $value] }
        %* { return [dict get $::places [string range $value 1 end]] }
        default { return [net_place $value] }
    }
}
proc leg_buffer {value} {
    if {[dict exists $::leg_buffers $value]} {
        return [dict get $::leg_buffers $value]
    }
    set from [source_place $value]
    set best ""
    set best_distance inf
    foreach inst [dict get $::free sg13g2_buf_4] {
        if {[lsearch -exact [dict values $::chosen] $inst] >= 0} {
            continue
        }
        set length [distance $from [centre $inst]]
        if {$length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    if {$best eq ""} {
        fail "no free spare buffer for the leg from $value"
    }
    set id "b[expr {[dict size $::leg_buffers] + 1}]"
    dict set ::elements $id [list gate sg13g2_buf_4 [dict create A [list $value]]]
    dict set ::chosen $id $best
    dict set ::places $id [centre $best]
    lappend ::order $id
    dict set ::leg_buffers $value %$id
    puts "eco_spares: $id [$best getName] drives the leg from $value"
    return %$id
}
set leg_buffers {}
foreach id $order {
    lassign [dict get $elements $id] role cell connections
    if {$role ne "gate" || $cell eq "sg13g2_buf_4"} {
        continue
    }
    dict for {pin values} $connections {
        set value [resolve $id $values]
        if {$value ne "0" && [distance [source_place $value] [dict get $places $id]] > $leg_limit_um} {
            set value [leg_buffer $value]
        }
        dict set connections $pin [list $value]
    }
    dict set elements $id [list $role $cell $connections]
}
dict for {name items} $connects {
    set kept {}
    foreach item $items {
        lassign $item pin values
        lassign [dict get $registers $name] kind inst
        set value [lindex $values 0]
        if {$inst ne "-" && [distance [source_place $value] [centre [find_inst $inst]]] > $leg_limit_um} {
            set value [leg_buffer $value]
        }
        lappend kept [list $pin [list $value]]
    }
    dict set connects $name $kept
}

set displaced {}
foreach id $order {
    dict for {name net} [pin_neighbours [dict get $chosen $id] [used_pins $id]] {
        if {[$net getSigType] ne "CLOCK"} {
            dict set displaced $name $net
        }
    }
}

# the plan
set channel [open $plan_file w]
puts $channel "# written by scripts/eco_spares.tcl from [file tail $patch_file]"
puts $channel "element\trole\tinstance\tcell\tgroup\tx_um\ty_um\tfarthest_um\tconnections"
set farthest_all 0.0
foreach id $order {
    lassign [dict get $elements $id] role cell connections
    set inst [dict get $chosen $id]
    regexp {^spare_g([0-9]+)_} [$inst getName] -> group
    set place [centre $inst]
    set pins {}
    set farthest 0.0
    dict for {pin values} $connections {
        if {$role eq "flop"} {
            continue
        }
        set value [lindex $values 0]
        if {$value ne "0"} {
            set farthest [expr {max($farthest, [distance $place [source_place $value]])}]
        }
        lappend pins "$pin=$value"
    }
    foreach other $order {
        lassign [dict get $elements $other] other_role - other_connections
        if {$other_role eq "gate" && [lsearch -exact [concat {*}[dict values $other_connections]] \
                [expr {$role eq "flop" ? $id : "%$id"}]] >= 0} {
            set farthest [expr {max($farthest, [distance $place [dict get $places $other]])}]
        }
    }
    dict for {name items} $connects {
        lassign [dict get $registers $name] kind register
        foreach item $items {
            if {[lindex $item 1 0] eq "%$id"} {
                set target [expr {$register eq "-" ? [dict get $places @$name] : [centre [find_inst $register]]}]
                set farthest [expr {max($farthest, [distance $place $target])}]
            }
        }
    }
    set farthest_all [expr {max($farthest_all, $farthest)}]
    puts $channel [join [list $id $role [$inst getName] [[$inst getMaster] getName] [scan $group %d] \
        {*}[lmap value $place { format %.2f $value }] [format %.1f $farthest] [join $pins " "]] \t]
    puts "eco_spares: $id [$inst getName] [format {%.0f %.0f} {*}$place] um, farthest pin [format %.1f $farthest] um"
}
dict for {name items} $connects {
    foreach item $items {
        lassign $item pin values
        lassign [dict get $registers $name] kind inst
        puts $channel [join [list @$name connect $inst - - - - - "$pin=[lindex $values 0]"] \t]
    }
}
foreach name [lsort [dict keys $displaced]] {
    if {[string match spare_g*_low_* $name]} {
        continue
    }
    puts $channel [join [list $name displaced - - - - - - -] \t]
}
close $channel
puts "eco_spares: [llength $order] spares used, farthest connection [format %.1f $farthest_all] um,\
    [llength [lsearch -all -inline -not -glob [dict keys $displaced] spare_g*_low_*]] nets displaced from their pins"
