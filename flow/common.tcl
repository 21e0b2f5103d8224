source flow/settings.tcl

set kit_dir $::env(KIT_DIR)
set synth_dir $::env(SYNTH_DIR)
set results $::env(PNR_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $results/reports
set_thread_count $::env(THREADS)

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

proc load_kit {} {
    foreach lef [read_lines $::kit_dir/lef.txt] {
        read_lef $lef
    }
    foreach lib [read_lines $::kit_dir/lib_slow.txt] {
        read_liberty $lib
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

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
