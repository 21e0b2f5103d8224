proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc bus_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc constrain {side low high names} {
    if {![llength $names]} {
        fail "no port for the $side edge between $low and $high um"
    }
    set_io_pin_constraint -pin_names $names -region $side:[format %.2f $low]-[format %.2f $high]
    foreach name $names {
        dict set ::pin_side $name $side
    }
}

set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set pin_side {}

# west: four antennas from south to north, each with its gain outputs
set antenna_span [expr {$die_y1 / $antenna_count}]
for {set antenna 0} {$antenna < $antenna_count} {incr antenna} {
    set names [concat [bus_bits dfe_i [expr {10 * $antenna}] 10] [bus_bits dfe_q [expr {10 * $antenna}] 10] \
        [bus_bits dfe_gain [expr {6 * $antenna}] 6]]
    constrain left [expr {$antenna * $antenna_span}] [expr {($antenna + 1) * $antenna_span}] $names
}
set middle [expr {$die_y1 / 2}]
constrain left [expr {$middle - $dfe_valid_span_um}] [expr {$middle + $dfe_valid_span_um}] {dfe_valid}

# east
constrain right 0 $die_y1 [ports_matching {fft_*}]

# north: mac over column a, axi over column b
set column_a_width [dict get $column_width column_a]
set column_b_width [dict get $column_width column_b]
constrain top $column_x(column_a) [expr {$column_x(column_a) + $column_a_width}] [ports_matching {mac_*}]
set axi_ports [lsearch -all -inline -not -exact [ports_matching {axi_*}] axi_clk]
set axi_ports [lsearch -all -inline -not -exact $axi_ports axi_rst_n]
constrain top $column_x(column_b) [expr {$column_x(column_b) + $column_b_width}] $axi_ports

# south: clocks and resets in the centre, test beside them
set centre_low [expr {$die_x1 * (1 - $south_centre_share) / 2}]
set centre_high [expr {$die_x1 * (1 + $south_centre_share) / 2}]
constrain bottom $centre_low $centre_high {core_clk axi_clk core_rst_n axi_rst_n}
constrain bottom 0 $die_x1 [ports_matching {scan_* test_mode}]

foreach bterm [$block getBTerms] {
    if {![dict exists $pin_side [$bterm getName]]} {
        fail "port [$bterm getName] has no edge in the floorplan"
    }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
