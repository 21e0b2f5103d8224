source flow/settings.tcl

set kit_dir $::env(KIT_DIR)
set synth_dir $::env(SYNTH_DIR)
set results $::env(PNR_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $results/reports
set_thread_count $::env(THREADS)

# A hook of the layout tool may add its own options to hold repair.
set hold_repair_options {}
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# The platform's views of RM_IHPSG13_1P_512x64 give DOUT a max_capacitance
# of "6.4e-14" in a library whose unit is the picofarad, which no load can
# meet. The flow reads a run-time copy with the kit's own 0.064 pF.
proc liberty_view {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {max_capacitance\s*:\s*"[0-9.]+e-1[0-9]"} $text]} {
        return $path
    }
    while {[regexp -indices {max_capacitance\s*:\s*"([0-9.]+e-1[0-9])"} $text whole value]} {
        set farads [string range $text {*}$value]
        set text [string replace $text {*}$whole "max_capacitance : [format %.6g [expr {$farads * 1e12}]]"]
    }
    file mkdir $::results/liberty
    set copy $::results/liberty/[file tail $path]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

proc load_kit {} {
    foreach lef [read_lines $::kit_dir/lef.txt] {
        read_lef $lef
    }
    foreach lib [read_lines $::kit_dir/lib_slow.txt] {
        read_liberty [liberty_view $lib]
    }
}

# slow and fast corners, macros included, for the repairs after the tree
proc load_corners {} {
    foreach lef [read_lines $::kit_dir/lef.txt] {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [read_lines $::kit_dir/lib_$corner.txt] {
            read_liberty -corner $corner [liberty_view $lib]
        }
    }
}

proc load_parasitics {} {
    set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
    source $platform/setRC.tcl
}

# instance paths of a module, from the elaborated hierarchy
proc module_paths {module} {
    set paths {}
    foreach line [read_lines $::synth_dir/hierarchy.txt] {
        lassign $line path type
        if {$type eq $module} {
            lappend paths $path
        }
    }
    return $paths
}

proc inside {name paths} {
    set name [string map {\\ ""} $name]
    foreach path $paths {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# every supply pin on a net, after global_connect
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}

# clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::clock_gate_cells} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# worst slack of one corner, from the per-group summary
proc corner_slack {corner min_max} {
    sta::with_output_to_variable text {
        report_checks -path_delay $min_max -corner $corner -format slack_only -digits 3
    }
    set worst ""
    foreach {line value} [regexp -all -inline -line {(-?[0-9]+\.[0-9]+)\s*$} $text] {
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        fail "no $min_max slack reported at the $corner corner"
    }
    return $worst
}

# The platform's RC script gives each via its resistance in the timer's unit
# (2.0E-3 kilohm), which the database then holds as 0.002 ohm a cut against
# the LEF's 20, and the stage databases carry that on. Extraction therefore
# takes each cut's resistance from the technology LEF, as sign-off does.
proc lef_cut_resistance {} {
    set channel [open [lindex [read_lines $::kit_dir/lef.txt] 0]]
    set text [read $channel]
    close $channel
    set values [dict create]
    set layer ""
    foreach line [split $text \n] {
        if {[regexp {^LAYER\s+(\S+)} $line - layer]} {
            set cut 0
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
            dict set values $layer $ohms
        } elseif {[regexp "^END\\s+$layer\\M" $line]} {
            set layer ""
        }
    }
    if {![dict size $values]} {
        fail "no cut resistance in the technology LEF"
    }
    return $values
}

proc extract_spef {path} {
    set tech [ord::get_db_tech]
    set estimates [dict create]
    dict for {name ohms} [lef_cut_resistance] {
        set layer [$tech findLayer $name]
        dict set estimates $name [$layer getResistance]
        $layer setResistance $ohms
    }
    set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $path
    dict for {name ohms} $estimates {
        [$tech findLayer $name] setResistance $ohms
    }
}

proc load_extraction {name} {
    extract_spef $::results/$name.spef
    read_spef $::results/$name.spef
}

# slack at both corners, with the worst paths
proc report_stage {name estimate} {
    if {$estimate ne "extracted"} {
        estimate_parasitics -$estimate
    }
    set report $::results/reports/$name.rpt
    sta::with_output_to_variable text { report_tns -digits 3 }
    set figures [list "tns [lindex $text end]"]
    foreach corner {slow fast} {
        lappend figures "$corner setup wns [corner_slack $corner max] hold wns [corner_slack $corner min]"
    }
    set channel [open $report w]
    puts $channel [join $figures \n]
    close $channel
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew >> $report
    puts "$name: [join $figures {, }]"
}

# decap and fill cells by master, with their area
proc report_fill {name} {
    set counts [dict create]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in [concat $::decap_cells $::fill_cells]} {
            dict incr counts [$master getName]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set figures {}
    foreach master [concat $::decap_cells $::fill_cells] {
        lappend figures "$master [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]"
    }
    puts "$name: [join $figures {, }], [format %.0f $area] um2"
}
