#!/usr/bin/env tclsh
# usage: decap_figures.tcl DEF LEF SIMULATIONS LIBERTY > OUT
# SIMULATIONS and LIBERTY are lists of three files each, slow, typical and
# fast: the decap simulation results and the standard cell Liberty.

if {[llength $argv] != 4 || [llength [lindex $argv 2]] != 3 || [llength [lindex $argv 3]] != 3} {
    puts stderr "usage: decap_figures.tcl DEF LEF {SIM_SLOW SIM_TYP SIM_FAST} {LIB_SLOW LIB_TYP LIB_FAST}"
    exit 2
}
lassign $argv def_path lef_path simulation_paths liberty_paths
set corners {slow typ fast}

proc fail {message} {
    puts stderr "decap_figures: $message"
    exit 1
}

proc read_text {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# physical cells of the layout
set def [read_text $def_path]
if {![regexp -indices {\nCOMPONENTS\s+\d+\s*;} $def start] || ![regexp -indices {\nEND COMPONENTS} $def end]} {
    fail "$def_path has no COMPONENTS section"
}
set counts [dict create]
foreach {- master} [regexp -all -inline -line {^\s*-\s+\S+\s+(sg13g2_(?:decap|fill)_\d+)\s} \
        [string range $def [lindex $start 1] [lindex $end 0]]] {
    dict incr counts $master
}
unset def
set decaps [lsort [lsearch -all -inline [dict keys $counts] *_decap_*]]
set fills [lsort [lsearch -all -inline [dict keys $counts] *_fill_*]]
if {![llength $decaps]} {
    fail "$def_path holds no decap cell"
}

# cell areas
set lef [read_text $lef_path]
set area [dict create]
foreach master [dict keys $counts] {
    if {![regexp -indices "MACRO\\s+$master\\s" $lef start]
            || ![regexp -start [lindex $start 1] {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef - width height]} {
        fail "$lef_path has no size for $master"
    }
    dict set area $master [expr {$width * $height}]
}
unset lef

# simulated capacitance and current of each decap, every line parsed or refused
foreach corner $corners path $simulation_paths {
    foreach line [split [string trim [read_text $path]] \n] {
        if {[regexp {^(capacitance|current) (\S+) ([0-9.eE+-]+)$} $line - kind master value]} {
            set simulated($corner,$kind,$master) $value
        } elseif {[regexp {^(supply|temperature) (-?[0-9.]+)$} $line - kind value]} {
            set simulated($corner,$kind) $value
        } else {
            fail "$path: unparsed line: $line"
        }
    }
    foreach kind {supply temperature} {
        if {![info exists simulated($corner,$kind)]} {
            fail "$path: no $kind"
        }
    }
    foreach master $decaps {
        foreach kind {capacitance current} {
            if {![info exists simulated($corner,$kind,$master)]} {
                fail "$path: no $kind of $master"
            }
        }
    }
}

# leakage and voltage of each decap in the Liberty of each corner
foreach corner $corners path $liberty_paths {
    set text [read_text $path]
    if {![regexp {leakage_power_unit\s*:\s*"1pW"} $text]} {
        fail "$path: leakage is not in pW"
    }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text - volts($corner)]
            || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text - temperature]} {
        fail "$path: no nominal voltage or temperature"
    }
    if {$volts($corner) != $simulated($corner,supply) || $temperature != $simulated($corner,temperature)} {
        fail "$corner: simulated at $simulated($corner,supply) V and $simulated($corner,temperature) C,\
            the Liberty is at $volts($corner) V and $temperature C"
    }
    foreach master $decaps {
        if {![regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text start]
                || ![regexp -start [lindex $start 1] {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $text - value]} {
            fail "$path: no leakage of $master"
        }
        set leakage($corner,$master) $value
    }
}

puts "Decap and fill cells of the routed layout (written by scripts/decap_figures.tcl)"
puts ""
puts [format "%-16s %8s %10s" master count "area um2"]
set decap_count 0
set decap_area 0.0
set fill_area 0.0
foreach master [concat $decaps $fills] {
    set count [dict get $counts $master]
    set cells_area [expr {$count * [dict get $area $master]}]
    puts [format "%-16s %8d %10.0f" $master $count $cells_area]
    if {$master in $decaps} {
        incr decap_count $count
        set decap_area [expr {$decap_area + $cells_area}]
    } else {
        set fill_area [expr {$fill_area + $cells_area}]
    }
}
puts [format "%-16s %8d %10.0f" "decap in all" $decap_count $decap_area]
puts [format "%-16s %8s %10.0f" "fill in all" "" $fill_area]
puts ""
puts "Decap capacitance, AC analysis of the kit's cell netlists at 1 MHz and the corner's supply"
puts "(an estimate: the kit states no capacitance for its decap cells), and the leakage that the"
puts "decap adds, from the kit's Liberty and from the same simulations"
set header [format "%-6s %7s" corner volts]
foreach master $decaps {
    append header [format " %13s" "[string map {sg13g2_ ""} $master] fF"]
}
append header [format " %9s %13s %13s" "total nF" "Liberty uW" "simulated uW"]
puts $header
foreach corner $corners {
    set line [format "%-6s %7.2f" $corner $volts($corner)]
    set farads 0.0
    set liberty_watts 0.0
    set simulated_watts 0.0
    foreach master $decaps {
        set count [dict get $counts $master]
        append line [format " %13.1f" [expr {$simulated($corner,capacitance,$master) * 1e15}]]
        set farads [expr {$farads + $count * $simulated($corner,capacitance,$master)}]
        set liberty_watts [expr {$liberty_watts + $count * $leakage($corner,$master) * 1e-12}]
        set simulated_watts [expr {$simulated_watts + $count * $simulated($corner,current,$master) * $volts($corner)}]
    }
    append line [format " %9.2f %13.1f %13.1f" [expr {$farads * 1e9}] [expr {$liberty_watts * 1e6}] \
        [expr {$simulated_watts * 1e6}]]
    puts $line
}
