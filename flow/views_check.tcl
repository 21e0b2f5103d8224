source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set kit_dir $::env(KIT_DIR)
set synth_dir $::env(SYNTH_DIR)
set part $::env(VIEW_CHECK)
set corners {slow typ fast}
set modes {func shift}

set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok   $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "views: $::part, $::failures [expr {$::failures == 1 ? "check" : "checks"}] failed"
        exit 1
    }
    puts "views: $::part, all checks passed"
    exit 0
}

# output of the timer's commands, kept from the log
proc capture {script output_name} {
    upvar 1 $output_name output
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set output [sta::redirect_string_end]
    return -code $code $message
}

proc read_text {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        check 0 "$path is missing or empty"
        finish
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc read_lines {path} {
    split [string trim [read_text $path]] \n
}

# each bit of a netlist's top ports, with its direction
proc netlist_ports {path} {
    set text [read_text $path]
    if {![regexp -indices "(^|\n)module\\s+$::top\\M" $text start]
            || ![regexp -indices -start [lindex $start 1] {\mendmodule\M} $text end]} {
        check 0 "$path holds no module $::top"
        finish
    }
    set body [string range $text [lindex $start 0] [lindex $end 0]]
    set ports [dict create]
    set pattern {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;}
    foreach {- direction - msb lsb name} [regexp -all -inline -line $pattern $body] {
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    return $ports
}

proc compare_ports {what found} {
    set missing {}
    set turned {}
    dict for {name direction} $::ports {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend turned $name
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {![dict exists $::ports $name]} {
            lappend extra $name
        }
    }
    set message "$what: [dict size $found] pins against [dict size $::ports] ports"
    foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
        if {[llength $names]} {
            append message ", $label [join [lrange $names 0 9] {, }]"
        }
    }
    check {![llength $missing] && ![llength $extra] && ![llength $turned]} $message
}

# nominal voltage and temperature of a Liberty file
proc nominal {text} {
    set values {}
    foreach name {nom_voltage nom_temperature} {
        if {![regexp "\\m$name\\s*:\\s*(-?\[0-9.\]+)" $text - value]} {
            return ""
        }
        lappend values [expr {double($value)}]
    }
    return $values
}

# the timing groups of each pin of a Liberty cell, by type
proc liberty_arcs {text} {
    set arcs [dict create]
    set name ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line - name]} {
            dict set arcs $name {}
        } elseif {[regexp {^\s*bus\s*\(} $line]} {
            set name ""
        } elseif {$name ne "" && [regexp {^\s*timing\s*\(} $line]} {
            dict lappend arcs $name timing
        } elseif {$name ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line - type]} {
            dict lappend arcs $name $type
        }
    }
    return $arcs
}

# first value of a clock port's latest tree latency
proc clock_latency {text clock} {
    if {![regexp -indices "pin\\s*\\(\\s*\"?$clock\"?\\s*\\)" $text start]} {
        return ""
    }
    set pattern {max_clock_tree_path;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([0-9.]+)}
    if {![regexp -start [lindex $start 1] $pattern $text - value]} {
        return ""
    }
    return $value
}

proc kit_stdcell_liberty {corner} {
    foreach path [read_lines $::kit_dir/lib_$corner.txt] {
        if {[string match *sg13g2_stdcell* [file tail $path]]} {
            return $path
        }
    }
    return ""
}

proc link_netlist {corner} {
    foreach path [read_lines $::kit_dir/lib_$corner.txt] {
        read_liberty $path
    }
    read_verilog $::views_dir/$::top.v
    link_design $::top
}

set ports [netlist_ports $synth_dir/$top.v]
set clocks {}
set pattern {^\s*create_clock\M.*\[get_ports \{?([^\s\}\]]+)}
foreach {- name} [regexp -all -inline -line $pattern [read_text $::env(SDC_FILE)]] {
    lappend clocks $name
}
set clocks [lsort -unique $clocks]

switch -- $part {
    layout {
        # every view present
        set names [list $top.gds $top.lef $top.v]
        foreach corner $corners {
            lappend names ${top}_$corner.lib ${top}_$corner.spef
        }
        foreach mode $modes {
            lappend names ${top}_$mode.sdc
        }
        lappend names ${top}_spares.tsv
        foreach name $names {
            set path $views_dir/$name
            check {[file isfile $path] && [file size $path] > 0} "$name present, [expr {[file exists $path] ? [file size $path] : 0}] bytes"
        }

        # layout stream
        if {[file isfile $views_dir/$top.gds]} {
            set channel [open $views_dir/$top.gds rb]
            set stream [read $channel]
            close $channel
            binary scan [string range $stream 0 3] H* head
            binary scan [string range $stream end-3 end] H* tail
            check {$head eq "00060002" && $tail eq "00040400"} "$top.gds opens with HEADER and ends with ENDLIB"
            check {[string first $top $stream] >= 0} "$top.gds holds a structure $top"
            unset stream
        }

        # netlist
        compare_ports $top.v [netlist_ports $views_dir/$top.v]
        set netlist [read_text $views_dir/$top.v]
        set scan_flops [regexp -all {\msg13g2_sdf\w+\s} $netlist]
        set plain_flops [regexp -all {\msg13g2_df\w+\s} $netlist]
        set macros [regexp -all {\mRM_IHPSG13_\w+\s} $netlist]
        check {$scan_flops > 0} "$top.v holds $scan_flops scan flops, $plain_flops other flops and $macros macros"
        check {![regexp {\msg13g2_(fill|decap)_\d} $netlist]} "$top.v holds no decap or fill cells"

        # spare map against the netlist
        set groups {}
        set unmatched {}
        foreach line [lrange [read_lines $views_dir/${top}_spares.tsv] 1 end] {
            lassign [split $line \t] group - - - - - - instance cell
            dict incr groups $group
            if {![regexp "\\m$cell\\s+$instance\\s+\\(" $netlist]} {
                lappend unmatched $instance
            }
        }
        set listed [regexp -all {\mspare_g\d+_\w+\s+\(} $netlist]
        check {[dict size $groups] > 0 && ![llength $unmatched]} \
            "${top}_spares.tsv lists [dict size $groups] groups whose cells the netlist holds [lrange $unmatched 0 3]"
        check {$listed == [expr [join [list 0 {*}[dict values $groups]] +]]} "$top.v holds $listed spare cells, as many as the map"
        unset netlist

        # abstract
        set lef [read_text $views_dir/$top.lef]
        check {[regexp "MACRO\\s+$top\\s" $lef] && [regexp {CLASS\s+BLOCK\s*;} $lef]} "$top.lef describes the block $top"
        set size [regexp -inline {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef]
        check {[llength $size] == 3 && [lindex $size 1] > 0 && [lindex $size 2] > 0} "$top.lef size [lrange $size 1 2] um"
        check {[regexp "END\\s+$top\\s+END\\s+LIBRARY\\s*$" $lef]} "$top.lef is complete"
        set pins [dict create]
        set supplies [dict create]
        set name ""
        foreach line [split $lef \n] {
            set line [string trim $line]
            if {[regexp {^PIN\s+(\S+)} $line - name]} {
                set direction ""
                set use SIGNAL
                set layers {}
            } elseif {$name eq ""} {
                continue
            } elseif {[regexp {^DIRECTION\s+(\w+)} $line - word]} {
                set direction [string tolower $word]
            } elseif {[regexp {^USE\s+(\w+)} $line - word]} {
                set use $word
            } elseif {[regexp {^LAYER\s+(\S+)} $line - layer]} {
                lappend layers $layer
            } elseif {$line eq "END $name"} {
                if {$use in {POWER GROUND}} {
                    dict set supplies $name [list $use [lsort -unique $layers]]
                } else {
                    dict set pins $name $direction
                }
                set name ""
            }
        }
        compare_ports $top.lef $pins
        foreach {supply use} {VDD POWER VSS GROUND} {
            set found [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : ""}]
            check {[lindex $found 0] eq $use && "TopMetal1" in [lindex $found 1]} "$top.lef supply pin $supply: $found"
        }

        # Each corner's parasitics must carry its own capacitance, so three
        # copies of one extraction fail here.
        set totals [dict create]
        foreach corner $corners {
            set total 0.0
            set nets 0
            foreach {- value} [regexp -all -inline -line {^\*D_NET\s+\S+\s+(\S+)\s*$} [read_text $views_dir/${top}_$corner.spef]] {
                set total [expr {$total + $value}]
                incr nets
            }
            check {$nets > 0} "${top}_$corner.spef: $nets nets, [format %.1f $total] pF in all"
            dict set totals $corner $total
        }
        set nominal [dict get $totals typ]
        foreach corner $corners {
            set expected [dict get $view_capacitance_scale $corner]
            set ratio [expr {$nominal > 0 ? [dict get $totals $corner] / $nominal : 0}]
            check {abs($ratio - $expected) < 1e-3} \
                "${top}_$corner.spef capacitance [format %.4f $ratio] times the typical view's, for a corner factor of $expected"
        }

        # corners in order
        set latencies {}
        foreach corner $corners {
            set text [read_text $views_dir/${top}_$corner.lib]
            foreach clock $clocks {
                dict set latencies $clock $corner [clock_latency $text $clock]
            }
        }
        foreach clock $clocks {
            set values [lmap corner $corners {dict get $latencies $clock $corner}]
            set ordered [expr {"" ni $values && [lindex $values 0] > [lindex $values 1] && [lindex $values 1] > [lindex $values 2]}]
            check $ordered "$clock tree latency slow, typical, fast: $values ns"
        }
    }
    slow - typ - fast {
        set corner $part
        link_netlist $corner

        # timing model
        set path $views_dir/${top}_$corner.lib
        set text [read_text $path]
        set library ${top}_$corner
        set error [catch {read_liberty $path} message]
        check {!$error} "${top}_$corner.lib read by the timer[expr {$error ? ": $message" : ""}]"
        set cell [get_lib_cells -quiet $library/$top]
        check {[llength $cell] == 1} "${top}_$corner.lib has the cell $library/$top"
        if {$error || [llength $cell] != 1} {
            finish
        }

        set found [dict create]
        set supplies {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_pwr_gnd]} {
                lappend supplies [get_full_name $port]
            } elseif {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    set member [$members next]
                    dict set found [get_full_name $member] [get_property $member direction]
                }
                $members finish
            } else {
                dict set found [get_full_name $port] [get_property $port direction]
            }
        }
        $iterator finish
        compare_ports ${top}_$corner.lib $found
        check {[lsort $supplies] eq {VDD VSS}} "${top}_$corner.lib supply pins: $supplies"

        set expected [nominal [read_text [kit_stdcell_liberty $corner]]]
        set nominal [nominal $text]
        check {$nominal ne "" && $nominal eq $expected} "${top}_$corner.lib voltage and temperature $nominal, cells $expected"

        # A pin without arcs must be an input that nothing reads or an
        # output held constant by a tie cell.
        set arcs [liberty_arcs $text]
        foreach clock $clocks {
            set types [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : ""}]
            check {"max_clock_tree_path" in $types && "min_clock_tree_path" in $types} "$clock carries the tree latency"
        }
        set bare {}
        set unexplained {}
        dict for {name direction} $ports {
            if {[dict exists $arcs $name] && [llength [dict get $arcs $name]]} {
                continue
            }
            lappend bare $name
            set pin [sta::get_port_pin [get_ports $name]]
            if {$direction eq "output"} {
                set explained [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
            } else {
                set explained 1
                set connected [$pin connected_pin_iterator]
                while {[$connected has_next]} {
                    if {![[$connected next] is_top_level_port]} {
                        set explained 0
                    }
                }
                $connected finish
            }
            if {!$explained} {
                lappend unexplained $name
            }
        }
        set message "${top}_$corner.lib: [expr {[dict size $ports] - [llength $bare]}] pins with arcs"
        if {[llength $bare]} {
            append message ", unread or constant [join $bare {, }]"
        }
        if {[llength $unexplained]} {
            append message ", no arcs on [join $unexplained {, }]"
        }
        check {![llength $unexplained]} $message

        # parasitics
        # A driver whose net has no load has no wire, so it is not extracted.
        set path $views_dir/${top}_$corner.spef
        set text [read_text $path]
        check {[regexp "\\*DESIGN\\s+\"$top\"" $text]} "${top}_$corner.spef is for $top"
        set nets [regexp -all {(^|\n)\*D_NET\s} $text]
        unset text
        set error [catch {capture {read_spef $path} output} message]
        set warnings [regexp -all -inline -line {^Warning.*$} $output]
        if {$error} {
            set warnings [list $message]
        }
        check {![llength $warnings]} "${top}_$corner.spef read by the timer[expr {[llength $warnings] ? ": [lindex $warnings 0]" : ""}]"
        capture {report_parasitic_annotation -report_unannotated} output
        set unannotated {}
        set partial -1
        set section ""
        foreach line [split $output \n] {
            if {[regexp {^Found\s+(\d+)\s+unannotated} $line]} {
                set section whole
            } elseif {[regexp {^Found\s+(\d+)\s+partially} $line - partial]} {
                set section partial
            } elseif {$section eq "whole" && [string trim $line] ne ""} {
                lappend unannotated [string trim $line]
            }
        }
        set loaded {}
        foreach name $unannotated {
            set pin [get_pins -quiet $name]
            if {![llength $pin] && [llength [get_ports -quiet $name]]} {
                set pin [sta::get_port_pin [get_ports $name]]
            }
            if {![llength $pin]} {
                lappend loaded $name
                continue
            }
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                if {[[$connected next] is_load]} {
                    lappend loaded $name
                    break
                }
            }
            $connected finish
        }
        set total [llength [get_nets *]]
        set message "${top}_$corner.spef: $nets of $total nets, [llength $unannotated] drivers without a load left out"
        if {[llength $loaded]} {
            append message ", no parasitics for [llength $loaded] loaded nets ([join [lrange $loaded 0 4] {, }])"
        }
        if {$partial != 0} {
            append message ", $partial partly covered"
        }
        check {$partial == 0 && ![llength $loaded]} $message
    }
    func - shift {
        set mode $part
        link_netlist slow
        set path $views_dir/${top}_$mode.sdc
        read_text $path
        set error [catch {capture {read_sdc $path} output} message]
        set warnings [regexp -all -inline -line {^Warning.*$} $output]
        if {$error} {
            set warnings [list $message]
        }
        check {![llength $warnings]} "${top}_$mode.sdc read by the timer against $top.v[expr {[llength $warnings] ? ": [lindex $warnings 0]" : ""}]"
        foreach clock $clocks {
            set found [get_clocks -quiet $clock]
            check {[llength $found] == 1 && [get_property $found is_propagated]} \
                "${top}_$mode.sdc: $clock[expr {[llength $found] ? " [get_property $found period] ns, propagated" : " missing"}]"
        }
        set value [expr {$mode eq "func" ? 0 : 1}]
        foreach name {scan_en test_mode} {
            set held [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
            check {$held eq $value} "${top}_$mode.sdc holds $name at $held"
        }
    }
    default {
        check 0 "no check named $part"
    }
}

finish
