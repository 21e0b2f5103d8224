source flow/common.tcl

# A metal-only change on the routed database: the plan's spare cells are
# connected, and only the nets whose pins change are routed again. Every
# other wire is held as it was, as special wiring that the router must keep
# clear of, and the new wires are then joined to the start layout's DEF.
set eco_name $::env(ECO_NAME)
set plan_file $::env(ECO_PLAN)
set start_def $::env(ECO_START)
set eco_top_layer $::env(ECO_TOP_LAYER)

foreach lef [read_lines $kit_dir/lef.txt] {
    read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]

proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    fail "no instance $name in the layout"
}

proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    fail "no net $name in the layout"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

# the start, to count the change
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the plan
set elements {}
set connects {}
set displaced {}
foreach line [read_lines $plan_file] {
    if {[string match #* $line] || [string match element* $line]} {
        continue
    }
    lassign [split $line \t] id role instance cell group x y farthest connections
    if {$role eq "displaced"} {
        lappend displaced $id
    } elseif {$role eq "connect"} {
        lappend connects [list $id $instance $connections]
    } else {
        dict set elements $id [list $role [find_inst $instance] $connections]
    }
}

# the net that an element drives, named for the change where it is new
set changed {}
proc element_net {id} {
    lassign [dict get $::elements $id] role inst
    set iterm [expr {$role eq "flop" ? [$inst findITerm Q] : [output_of $inst]}]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_${::eco_name}_[string map {@ "" . _ [ _ ] _} $id]"]
        $iterm connect $net
    }
    dict set ::changed [[$iterm getNet] getName] [$iterm getNet]
    return [$iterm getNet]
}

proc source_net {value} {
    switch -glob $value {
        @* { return [element_net $value] }
        %* { return [element_net [string range $value 1 end]] }
        default { return [find_net $value] }
    }
}

proc join_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
}

# gate inputs; a 0 stays on the group's tie cell
dict for {id element} $elements {
    lassign $element role inst connections
    foreach item [split $connections " "] {
        if {$item eq ""} {
            continue
        }
        regexp {^([A-Z0-9_]+)=(.*)$} $item -> pin value
        set iterm [$inst findITerm $pin]
        if {$value eq "0"} {
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "" || ![string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} {
                fail "[$inst getName]/$pin should stay tied low"
            }
            continue
        }
        join_pin $iterm [source_net $value]
    }
    element_net $id
}

# register inputs
foreach connect $connects {
    lassign $connect id instance connections
    regexp {^([A-Z0-9_]+)=(.*)$} $connections -> pin value
    set inst [expr {$instance eq "-" ? [lindex [dict get $elements $id] 1] : [find_inst $instance]}]
    join_pin [$inst findITerm $pin] [source_net $value]
}

# the nets that change lose their wires, and so do those that pass over
# the pins of the spares used
foreach name $displaced {
    dict set changed [[find_net $name] getName] [find_net $name]
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets change: [lsort [dict keys $changed]]"
set channel [open $results/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
write_def $results/edited.def

# every other wire is held
set held {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                fail "net [$net getName] has a via that is not the technology's"
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] nets held as they are"

# route the changed nets
set_routing_layers -signal Metal2-$eco_top_layer -clock Metal2-$eco_top_layer
global_route -allow_congestion -verbose
set violations_report $results/reports/eco_route_drc.rpt
file mkdir $results/reports
detailed_route -droute_end_iter $droute_end_iteration -output_drc $violations_report \
    -bottom_routing_layer Metal2 -top_routing_layer $eco_top_layer -verbose 1
set count 0
if {[file exists $violations_report]} {
    set channel [open $violations_report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $count router violations"
if {$count} {
    fail "the router leaves $count violations: see $violations_report"
}

# the new wires alone, for the join
foreach net $held {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
}
write_def $results/routed_nets.def

# what the start held, unchanged
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
            || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $start_cells]} {
    fail "cells differ from the start: [lrange $moved 0 9]"
}
puts "eco: cells as at the start ([dict size $start_cells])"
