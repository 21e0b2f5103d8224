set kit_dir $::env(POWER_KIT)
set power_dir $::env(POWER_DIR)
set start [clock milliseconds]
set_thread_count $::env(THREADS)

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

foreach path [list $kit_dir/lef.txt $kit_dir/lib_typ.txt $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_SAIF) $::env(SDC_FILE)] {
    if {![file readable $path] || [file size $path] == 0} {
        puts "FAIL missing input $path"
        exit 1
    }
}

# typical corner
foreach lef [read_lines $kit_dir/lef.txt] {
    read_lef $lef
}
foreach lib [read_lines $kit_dir/lib_typ.txt] {
    read_liberty $lib
}
read_def $::env(POWER_DEF)

# The functional mode with the built tree's propagated clocks.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# cell kinds
# The kit's integrated clock gates are known by name, because OpenROAD's
# timer has no Liberty property for them.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}
proc kind {cell} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
        return unmapped
    } elseif {[get_property $lib_cell is_memory]} {
        return memory
    } elseif {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
        return clock_gate
    } elseif {[dict exists $::registers [get_full_name $cell]]} {
        return flop
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        return buffer
    }
    return other
}

# clock network
# Each clock port and each gate output is followed through buffers and
# inverters to the pins it clocks. The cells passed on the way are the tree.
set tree_cells {}
set gate_flops {}
set tree_flops 0
set tree_macros 0
proc follow {root_net gate} {
    global tree_cells gate_flops tree_flops tree_macros
    set queue [list $root_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            switch [kind $cell] {
                flop {
                    if {$gate eq ""} {
                        incr tree_flops
                    } else {
                        dict incr gate_flops $gate
                    }
                }
                buffer {
                    dict set tree_cells [get_full_name $cell] 1
                    lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                }
                memory {
                    incr tree_macros
                }
            }
        }
    }
}

# The port's net is found by name, since OpenROAD's timer gives no net of a
# top-level port.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        follow [get_nets [get_full_name $port]] ""
    }
}
set gates [get_cells -filter "ref_name=~sg13g2_*lgcp_*"]
foreach gate $gates {
    dict set gate_flops [get_full_name $gate] 0
}
foreach gate $gates {
    follow [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]] [get_full_name $gate]
}

set gate_file [open $power_dir/clock_gates.tsv w]
puts $gate_file [join {gate clock flops} \t]
foreach gate $gates {
    set name [get_full_name $gate]
    set clocks {}
    foreach pin [get_pins -of_objects $gate -filter "direction==input"] {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    puts $gate_file [join [list $name [join [lsort -unique $clocks] ,] [dict get $gate_flops $name]] \t]
}
close $gate_file
set gated_flops [tcl::mathop::+ 0 {*}[dict values $gate_flops]]
puts "power_groups: flops behind a gate $gated_flops, behind [llength $gates] gates"
puts "power_groups: flops clocked from the tree $tree_flops, SRAM clock pins $tree_macros"

# groups
# A spare gate counts as logic once its output drives a load, and a spare
# flop stays in its own group used or not.
set class_file [open $power_dir/instance_groups.tsv w]
puts $class_file [join {instance cell group} \t]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set kind [kind $cell]
    if {$kind in {unmapped clock_gate}} {
        set group $kind
    } elseif {$kind eq "memory"} {
        set group sram
    } elseif {[regexp {^sg13g2_(fill|decap|antenna|tie)} $ref]} {
        set group physical
    } elseif {$kind eq "flop"} {
        if {[string match spare_g* $name]} {
            set group flop:spare
        } elseif {[string first . $name] < 0} {
            set group flop:top
        } else {
            set group flop:[lindex [split $name .] 0]
        }
    } elseif {[string match spare_g* $name]} {
        set group physical
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
            set group logic
        }
    } elseif {[dict exists $tree_cells $name]} {
        set group clock_tree
    } elseif {[string match sg13g2_dlygate* $ref] || [string match hold* $name]} {
        set group hold
    } else {
        set group logic
    }
    puts $class_file [join [list $name $ref $group] \t]
}
close $class_file

report_power
report_power -instances [get_cells *] -format json -digits 6 > $power_dir/instance_power.json
puts "power_groups: done in [expr {([clock milliseconds] - $start) / 1000.0}] s"
