# Finds the registers whose next state differs between two synthesized
# netlists of the same design and writes their fan-in cones, from the new
# netlist, as Tcl data for the layout ECO.
#
#   tclsh scripts/eco_cones.tcl BASE.v NEW.v LEF_LIST LIBERTY OUT.tcl
#
# LEF_LIST names the technology, cell and macro LEFs, one a line, and LIBERTY
# is the cell library's Liberty file.
#
# A cone is followed from a register's D pin back to register and macro
# outputs, ports and constants, its leaves. Cones with the same cells, joined
# the same way, down to the same leaves are the same. Synthesis restructures
# logic far from a change too, so cones that differ in structure are then
# compared as functions of their leaves on random values, and only those
# that differ there count as changed. A difference that the random values
# miss would leave a change out of the layout, where the equivalence checks
# of the result find it.

if {[llength $argv] != 5} {
    puts stderr "usage: eco_cones.tcl BASE.v NEW.v LEF_LIST LIBERTY OUT.tcl"
    exit 2
}
lassign $argv base_file new_file lef_list liberty_file out_file
interp recursionlimit {} 20000

proc fail {message} {
    puts stderr "eco_cones: $message"
    exit 1
}

# output pins of every cell in the library
proc read_outputs {path outputs} {
    set channel [open $path]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*DIRECTION\s+OUTPUT} $line] && $macro ne ""} {
            dict set outputs $macro $pin 1
        }
    }
    close $channel
    return $outputs
}

# flat structural netlist: instances with their pins, and the ports
proc read_netlist {path tag} {
    upvar #0 $tag netlist
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    set netlist(insts) {}
    set netlist(ports) {}
    foreach {- direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {$range eq ""} {
                dict set netlist(ports) $name $direction
                continue
            }
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set netlist(ports) "$name\[$bit\]" $direction
            }
        }
    }
    set pattern {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);}
    foreach {- master name body} [regexp -all -inline $pattern $text] {
        set name [string trimleft $name \\]
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
            if {$net eq ""} {
                continue
            }
            dict set pins $pin [string trimleft $net \\]
        }
        dict set netlist(insts) $name [list $master $pins]
    }
    if {![dict size $netlist(insts)]} {
        fail "no instance read from $path"
    }
}

# driver of each net and the registers by their RTL name
proc index_netlist {tag outputs} {
    upvar #0 $tag netlist
    set netlist(driver) {}
    set netlist(registers) {}
    dict for {name item} $netlist(insts) {
        lassign $item master pins
        if {![dict exists $outputs $master]} {
            fail "$master of $name is not in the library"
        }
        dict for {pin net} $pins {
            if {[dict exists $outputs $master $pin]} {
                if {[dict exists $netlist(driver) $net]} {
                    fail "net $net has two drivers"
                }
                dict set netlist(driver) $net [list $name $pin]
            }
        }
        if {[dict exists $pins CLK] && [dict exists $pins D] && [dict exists $pins Q]} {
            dict set netlist(registers) [register_name $name] $name
        }
    }
}

proc register_name {inst} {
    regsub {\$_.*$} $inst {} name
    return $name
}

proc is_register {tag inst} {
    upvar #0 $tag netlist
    set pins [lindex [dict get $netlist(insts) $inst] 1]
    expr {[dict exists $pins CLK] && [dict exists $pins D] && [dict exists $pins Q]}
}

# a leaf is a register, macro or port output, or a constant; else the net has
# a gate to follow
proc leaf_of {tag net} {
    upvar #0 $tag netlist
    if {[regexp {^1'[hb]([01])$} $net -> value]} {
        return [list constant $value]
    }
    if {[dict exists $netlist(ports) $net] && [dict get $netlist(ports) $net] eq "input"} {
        return [list port $net]
    }
    if {![dict exists $netlist(driver) $net]} {
        return [list undriven $net]
    }
    lassign [dict get $netlist(driver) $net] inst pin
    set master [lindex [dict get $netlist(insts) $inst] 0]
    if {[is_register $tag $inst]} {
        return [list register [register_name $inst] $pin]
    }
    if {[string match RM_* $master]} {
        return [list macro $inst $pin]
    }
    return {}
}

# structural equality of two nets' cones, remembered by pair
proc same {new_net base_net} {
    global same_memo
    set key "$new_net|$base_net"
    if {[info exists same_memo($key)]} {
        return $same_memo($key)
    }
    set new_leaf [leaf_of new $new_net]
    set base_leaf [leaf_of base $base_net]
    if {[llength $new_leaf] || [llength $base_leaf]} {
        set result [expr {$new_leaf eq $base_leaf}]
    } else {
        lassign [dict get $::new(driver) $new_net] new_inst new_pin
        lassign [dict get $::base(driver) $base_net] base_inst base_pin
        lassign [dict get $::new(insts) $new_inst] new_master new_pins
        lassign [dict get $::base(insts) $base_inst] base_master base_pins
        set result [expr {$new_master eq $base_master && $new_pin eq $base_pin}]
        if {$result} {
            dict for {pin net} $new_pins {
                if {[dict exists $::outputs $new_master $pin]} {
                    continue
                }
                if {![dict exists $base_pins $pin] || ![same $net [dict get $base_pins $pin]]} {
                    set result 0
                    break
                }
            }
        }
    }
    set same_memo($key) $result
    return $result
}

# gates of a cone in the new netlist, inputs before the gates that read them
proc collect {net} {
    global collected order matches
    if {[llength [leaf_of new $net]] || [info exists matches($net)]} {
        return
    }
    lassign [dict get $::new(driver) $net] inst pin
    if {[info exists collected($inst)]} {
        return
    }
    set collected($inst) 1
    lassign [dict get $::new(insts) $inst] master pins
    dict for {input input_net} $pins {
        if {![dict exists $::outputs $master $input]} {
            collect $input_net
        }
    }
    lappend order $inst
}

# one proc for each output pin of each cell, from its Liberty function, on
# words of random bits
proc read_functions {path} {
    set channel [open $path]
    set cell ""
    set pin ""
    set count 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            continue
        }
        if {![regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] || $cell eq ""} {
            continue
        }
        if {[regexp {^IQN?$} $function]} {
            continue
        }
        set body [string map {* & + | ! ~} $function]
        if {[regexp {[^A-Za-z0-9_&|^~() ]} $body]} {
            fail "function $function of $cell/$pin is not understood"
        }
        regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $body {$p(\1)} body
        regsub -all {\m1\M} $body {-1} body
        proc function_${cell}_$pin {pins} "array set p \$pins\nexpr {($body) & \$::word_mask}"
        incr count
    }
    close $channel
    if {!$count} {
        fail "no cell function read from $path"
    }
}

set word_bits 4096
set word_mask [expr {(1 << $word_bits) - 1}]
set random_state [expr {$word_mask / 3}]

proc next_random {} {
    global random_state word_mask
    set x $random_state
    set x [expr {$x ^ (($x << 1021) & $word_mask)}]
    set x [expr {$x ^ ($x >> 1543)}]
    set x [expr {$x ^ (($x << 2039) & $word_mask)}]
    set random_state $x
    expr {($x ^ (($x * 0x9E3779B97F4A7C15) >> 7)) & $word_mask}
}

# value of a net in one netlist for the current words of the leaves
proc value {tag net} {
    upvar #0 $tag netlist
    upvar #0 ${tag}_values values
    if {[info exists values($net)]} {
        return $values($net)
    }
    set leaf [leaf_of $tag $net]
    if {[llength $leaf]} {
        switch [lindex $leaf 0] {
            constant { set result [expr {[lindex $leaf 1] ? $::word_mask : 0}] }
            default { set result [leaf_value $leaf] }
        }
    } else {
        lassign [dict get $netlist(driver) $net] inst pin
        lassign [dict get $netlist(insts) $inst] master pins
        set inputs {}
        dict for {input input_net} $pins {
            if {![dict exists $::outputs $master $input]} {
                lappend inputs $input [value $tag $input_net]
            }
        }
        if {[info commands function_${master}_$pin] eq ""} {
            fail "no function for $master/$pin"
        }
        set result [function_${master}_$pin $inputs]
    }
    set values($net) $result
    return $result
}

proc leaf_value {leaf} {
    global leaf_values
    if {![info exists leaf_values($leaf)]} {
        set leaf_values($leaf) [next_random]
    }
    return $leaf_values($leaf)
}

set outputs {}
set channel [open $lef_list]
foreach lef [split [string trim [read $channel]] \n] {
    set outputs [read_outputs $lef $outputs]
}
close $channel
read_netlist $base_file base
read_netlist $new_file new
index_netlist base $outputs
index_netlist new $outputs

# registers that are new or whose D cone differs
set changed {}
set added {}
dict for {name inst} $new(registers) {
    lassign [dict get $new(insts) $inst] master pins
    if {![dict exists $base(registers) $name]} {
        lappend changed $name
        lappend added $name
        continue
    }
    set base_inst [dict get $base(registers) $name]
    lassign [dict get $base(insts) $base_inst] base_master base_pins
    if {$master ne $base_master || ![same [dict get $pins D] [dict get $base_pins D]]} {
        lappend changed $name
    }
}
# The leaves take their words in a fixed order, so that both netlists see
# the same values and a run repeats exactly.
read_functions $liberty_file
set rounds 16
set suspects {}
foreach name $changed {
    if {$name ni $added} {
        lappend suspects $name
    }
}
set differing {}
set leaf_keys {}
foreach tag {new base} {
    upvar #0 $tag netlist
    dict for {net -} $netlist(driver) {
        set leaf [leaf_of $tag $net]
        if {[llength $leaf] && [lindex $leaf 0] ne "constant"} {
            dict set leaf_keys $leaf 1
        }
    }
    dict for {port direction} $netlist(ports) {
        if {$direction eq "input"} {
            dict set leaf_keys [list port $port] 1
        }
    }
}
set leaf_keys [lsort [dict keys $leaf_keys]]
for {set round 0} {$round < $rounds && [llength $suspects]} {incr round} {
    array unset leaf_values
    array unset new_values
    array unset base_values
    foreach leaf $leaf_keys {
        set leaf_values($leaf) [next_random]
    }
    set still {}
    foreach name $suspects {
        set new_d [dict get [lindex [dict get $new(insts) [dict get $new(registers) $name]] 1] D]
        set base_d [dict get [lindex [dict get $base(insts) [dict get $base(registers) $name]] 1] D]
        if {[value new $new_d] != [value base $base_d]} {
            lappend differing $name
        } else {
            lappend still $name
        }
    }
    set suspects $still
}
set restructured [llength $suspects]
set changed [concat $added $differing]

set removed {}
dict for {name inst} $base(registers) {
    if {![dict exists $new(registers) $name]} {
        lappend removed $name
    }
}
if {[llength $removed]} {
    fail "registers removed by the change, which the layout ECO does not handle: $removed"
}
if {![llength $changed]} {
    fail "no register differs between $base_file and $new_file"
}

# A net of a new cone whose function release 1.1 already has is taken from
# there: the cone is copied only down to such nets. The words of every net
# over all rounds are folded into a key, the same in both netlists for the
# same function.
proc fold {key word} {
    set text [format %llx $word]
    lassign $key first second
    list [zlib crc32 $text $first] [zlib adler32 $text $second]
}

proc cone_nets {net} {
    global cone_seen
    if {[info exists cone_seen($net)] || [llength [leaf_of new $net]]} {
        return
    }
    set cone_seen($net) 1
    lassign [dict get $::new(driver) $net] inst pin
    lassign [dict get $::new(insts) $inst] master pins
    dict for {input input_net} $pins {
        if {![dict exists $::outputs $master $input]} {
            cone_nets $input_net
        }
    }
}

foreach name $changed {
    cone_nets [dict get [lindex [dict get $new(insts) [dict get $new(registers) $name]] 1] D]
}
set cone_list [array names cone_seen]
set base_list {}
dict for {net driver} $base(driver) {
    lassign $driver inst pin
    set master [lindex [dict get $base(insts) $inst] 0]
    if {![llength [leaf_of base $net]] && ![string match sg13g2_tie* $master]
            && [info commands function_${master}_$pin] ne ""} {
        lappend base_list $net
    }
}
set random_state [expr {$word_mask / 3}]
foreach net $cone_list {
    set keys($net) {0 1}
}
for {set round 0} {$round < $rounds} {incr round} {
    array unset leaf_values
    array unset new_values
    array unset base_values
    foreach leaf $leaf_keys {
        set leaf_values($leaf) [next_random]
    }
    foreach net $cone_list {
        set keys($net) [fold $keys($net) [value new $net]]
    }
    foreach net $base_list {
        set word [value base $net]
        set keys(base:$net) [fold [expr {[info exists keys(base:$net)] ? $keys(base:$net) : {0 1}}] $word]
        set keys(inverse:$net) [fold [expr {[info exists keys(inverse:$net)] ? $keys(inverse:$net) : {0 1}}] [expr {$word ^ $word_mask}]]
    }
}
set by_key {}
foreach net [lsort $base_list] {
    if {![dict exists $by_key $keys(base:$net)]} {
        dict set by_key $keys(base:$net) $net
    }
}
set by_inverse {}
foreach net [lsort $base_list] {
    if {![dict exists $by_inverse $keys(inverse:$net)]} {
        dict set by_inverse $keys(inverse:$net) $net
    }
}
set inverted 0
foreach net $cone_list {
    if {[dict exists $by_key $keys($net)]} {
        set base_net [dict get $by_key $keys($net)]
        set matches($net) [concat base $base_net [dict get $base(driver) $base_net]]
    } elseif {[dict exists $by_inverse $keys($net)]} {
        set base_net [dict get $by_inverse $keys($net)]
        set matches($net) [concat inverse $base_net [dict get $base(driver) $base_net]]
        incr inverted
    }
}

# cones, with each net named as a leaf, a net of release 1.1 or a gate
# output of the cone
set order {}
foreach name $changed {
    set inst [dict get $new(registers) $name]
    collect [dict get [lindex [dict get $new(insts) $inst] 1] D]
}

proc reference {net} {
    global matches
    if {[info exists matches($net)]} {
        return $matches($net)
    }
    set leaf [leaf_of new $net]
    if {[llength $leaf]} {
        if {[lindex $leaf 0] eq "undriven"} {
            fail "net $net in a cone has no driver"
        }
        return $leaf
    }
    return [list net $net]
}

set channel [open $out_file w]
puts $channel "# generated by scripts/eco_cones.tcl from [file tail $base_file] and [file tail $new_file]"
puts $channel [list set eco_registers {}]
foreach name $changed {
    set inst [dict get $new(registers) $name]
    lassign [dict get $new(insts) $inst] master pins
    set kind [expr {$name in $added ? "new" : "changed"}]

    # a new register takes its clock, reset and scan enable from a register
    # of the same module that shares its clock and reset
    set siblings {}
    if {$kind eq "new"} {
        set module [join [lrange [split $name .] 0 end-1] .]
        dict for {other other_inst} $new(registers) {
            if {$other in $added || [string first "$module." $other] != 0} {
                continue
            }
            set other_pins [lindex [dict get $new(insts) $other_inst] 1]
            if {[dict get $other_pins CLK] eq [dict get $pins CLK]
                    && [dict get $other_pins RESET_B] eq [dict get $pins RESET_B]} {
                lappend siblings $other
            }
        }
        if {![llength $siblings]} {
            fail "new register $name shares clock and reset with no register of its module"
        }
    }
    set d [reference [dict get $pins D]]
    set others {}
    dict for {pin net} $pins {
        if {$pin ni {D Q}} {
            dict set others $pin [reference $net]
        }
    }
    puts $channel [list lappend eco_registers [list $name $kind $inst $master $d $others $siblings]]
}
puts $channel [list set eco_gates {}]
foreach inst $order {
    lassign [dict get $new(insts) $inst] master pins
    set references {}
    dict for {pin net} $pins {
        dict set references $pin [reference $net]
    }
    puts $channel [list lappend eco_gates [list $inst $master $references]]
}
close $channel

set new_registers [llength $added]
puts "eco_cones: $restructured registers restructured by synthesis with the same function on [expr {$rounds * $word_bits}] random values"
puts "eco_cones: [llength $changed] registers changed ($new_registers new), [llength $cone_list] nets in their cones, [array size matches] of them found in [file tail $base_file] ($inverted inverted), [llength $order] gates to copy"
foreach name $changed {
    puts "eco_cones: register $name [expr {$name in $added ? {new} : {changed}}]"
}
