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

# Hold cells are judged in the flow's own mode, with scan_en and test_mode
# free, because that is where repair put them: in func the scan-in paths are
# not timed, and in shift most functional ones are not.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

# Hold repair names each cell it inserts hold<N>. A cell of that name must be
# a buffer or delay cell, or the rule has caught something else.
set hold_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![get_property [get_lib_cells */$master] is_buffer]} {
        fail "[$inst getName] is a $master, not a buffer"
    }
    lappend hold_cells $inst
}
if {![llength $hold_cells]} {
    fail "no hold cells in $database"
}

proc clock_pin {inst pin} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set name [string index $pin 0]_CLK
    } else {
        set name ""
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set name [$mterm getName]
            }
        }
    }
    if {$name eq "" || [$inst findITerm $name] eq "NULL"} {
        return ""
    }
    return [get_pins [$inst getName]/$name]
}

proc median {values} {
    if {![llength $values]} {
        return -
    }
    set sorted [lsort -real $values]
    format %.3f [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc decile {values} {
    if {![llength $values]} {
        return -
    }
    set sorted [lsort -real $values]
    format %.3f [lindex $sorted [expr {[llength $sorted] / 10}]]
}

# worst hold path through each cell
set scan_pins {SCD}
set details [list [join {cell master class kind start end slack_ns cells_on_path delay_on_path_ns slack_without_ns \
    launch_ns capture_ns hold_need_ns} \t]]
set records {}
foreach inst $hold_cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        lappend records [list $name $master untimed - - - - - - - - - -]
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]

    # delay of the hold cells on the path, each with the wire into it
    set pins {}
    set arrivals {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
        lappend arrivals [get_property $point arrival]
    }
    set on_path 0
    set delay 0.0
    for {set index 2} {$index < [llength $pins]} {incr index} {
        if {[regexp {^(hold[0-9]+)/} [lindex $pins $index] - cell] && [string match $cell/* [lindex $pins $index-1]]} {
            incr on_path
            set delay [expr {$delay + [lindex $arrivals $index] - [lindex $arrivals $index-2]}]
        }
    }

    # class, by start and end
    set end_inst [$block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
    set end_pin [string range $end [expr {[string last / $end] + 1}] end]
    set start_port [expr {[string first / $start] < 0}]
    if {$start_port} {
        set class input
        regsub {\[[0-9]+\]$} $start "" kind
    } elseif {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
        set class macro
        regsub {\[[0-9]+\]$} $end_pin "" kind
    } elseif {$end_pin in $scan_pins} {
        set class scan
        set kind $end_pin
    } elseif {$end_inst eq "NULL"} {
        set class output
        set kind port
    } else {
        set class register
        set kind $end_pin
    }

    # clock arrivals at the launching and capturing pins, and what the end asks
    set launch -
    if {!$start_port} {
        set start_inst [$block findInst [string range $start 0 [expr {[string last / $start] - 1}]]]
        set pin [clock_pin $start_inst Q]
        if {$pin ne ""} {
            set launch [format %.3f [get_property $pin arrival_min_rise]]
        }
    }
    set capture -
    set need -
    if {$end_inst ne "NULL"} {
        set pin [clock_pin $end_inst $end_pin]
        if {$pin ne ""} {
            set capture [get_property $pin arrival_max_rise]
            set need [format %.3f [expr {[get_property $path required] - $capture}]]
            set capture [format %.3f $capture]
        }
    }
    lappend records [list $name $master $class $kind $start $end [format %.3f $slack] $on_path [format %.3f $delay] \
        [format %.3f [expr {$slack - $delay}]] $launch $capture $need]
}

# summary by class and kind
set summary [dict create]
foreach record $records {
    lassign $record name master class kind start end slack on_path delay without launch capture need
    lappend details [join $record \t]
    set is_delay [string match sg13g2_dly* $master]
    foreach key [list [list $class all] [list $class $kind] {total all}] {
        dict lappend summary $key [list $is_delay $end $slack $without $launch $capture $need $on_path]
    }
}

set header {class kind cells buffers delay_cells endpoints cells_per_endpoint slack_ns slack_without_ns \
    slack_without_worst_decile_ns launch_ns capture_ns skew_ns hold_need_ns}
set rows [list [join $header \t]]
set keys [lsort -command {apply {{a b} {
    set order {input macro scan register output untimed total}
    set rank [expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}]
    if {$rank} { return $rank }
    if {[lindex $a 1] eq "all"} { return -1 }
    if {[lindex $b 1] eq "all"} { return 1 }
    string compare [lindex $a 1] [lindex $b 1]
}}} [dict keys $summary]]
foreach key $keys {
    set entries [dict get $summary $key]
    set delays 0
    set ends [dict create]
    foreach column {slack without launch capture need skew} {
        set $column {}
    }
    foreach entry $entries {
        lassign $entry is_delay end entry_slack entry_without entry_launch entry_capture entry_need
        incr delays $is_delay
        dict set ends $end 1
        foreach {column value} [list slack $entry_slack without $entry_without launch $entry_launch \
                capture $entry_capture need $entry_need] {
            if {$value ne "-"} {
                lappend $column $value
            }
        }
        if {$entry_launch ne "-" && $entry_capture ne "-"} {
            lappend skew [expr {$entry_capture - $entry_launch}]
        }
    }
    dict unset ends -
    set count [llength $entries]
    set per_end [expr {[dict size $ends] ? [format %.1f [expr {double($count) / [dict size $ends]}]] : "-"}]
    lappend rows [join [list {*}$key $count [expr {$count - $delays}] $delays [dict size $ends] $per_end \
        [median $slack] [median $without] [decile $without] [median $launch] [median $capture] \
        [median $skew] [median $need]] \t]
}

set channel [open $out_dir/hold_causes.tsv w]
puts $channel [join $rows \n]
close $channel
set channel [open $out_dir/hold_cells.tsv w]
puts $channel [join $details \n]
close $channel
puts [join $rows \n]
puts "hold_causes: [llength $hold_cells] hold cells at the $corner corner"
