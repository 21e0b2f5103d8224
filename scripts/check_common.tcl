source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set kit_dir [setting KIT_DIR build/flow/kit]
set synth_dir [setting SYNTH_DIR build/flow/synth]
set pnr_dir [setting PNR_DIR build/flow/pnr]
set floorplan_def [setting FLOORPLAN_DEF $pnr_dir/1_floorplan.def]
set place_def [setting PLACE_DEF $pnr_dir/4_place.def]

# a check prints one line, and the script fails at its end if any failed
set failures 0
proc check {ok message} {
    if {$ok} {
        puts "ok   $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

proc read_lines {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL $path is missing or empty"
        exit 1
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

foreach lef [read_lines $kit_dir/lef.txt] {
    read_lef $lef
}
read_lines $place_def
read_def $place_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

proc module_paths {module} {
    set paths {}
    foreach line [read_lines $::synth_dir/hierarchy.txt] {
        if {[lindex $line 1] eq $module} {
            lappend paths [lindex $line 0]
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

# source net behind buffers and inverters, with the count of inversions
proc behind_buffers {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[single_input [$driver getInst]] getNet]
    }
    list $net [expr {$inversions % 2}]
}

proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::clock_gate_cells} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[single_input $inst] ne ""} {
            set net [[single_input $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}
