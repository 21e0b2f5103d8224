if {[llength $argv] != 5} {
    error "usage: synth.tcl DESIGN_JSON KIT_DIR OUT_DIR LANES THREADS"
}
lassign $argv design_json kit_dir out_dir lanes threads
set top leopon_rxfe

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# The file list stays in design.json alone. gatesyn's Tcl has no json
# package, so the two string arrays are picked out with regexp.
proc json_strings {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
        return {}
    }
    return [lmap {match value} [regexp -all -inline {"([^"]*)"} $body] { set value }]
}

set channel [open $design_json]
set design [read $channel]
close $channel
set files [json_strings $design files]
set include_dirs [json_strings $design inc]
if {![llength $files]} {
    error "no files in $design_json"
}

# Synthesis, elaboration and the reference all read one copy of the sources,
# taken here, so that an edit during a run cannot part them. LANES lives in
# a package, not on the top, and a value other than the package's own is
# written into that copy.
file delete -force $out_dir/rtl
file mkdir $out_dir/rtl
set lanes_found 0
set sources {}
foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {(parameter\s+int\s+LANES\s*=\s*)(\d+)(\s*;)}
    if {[regexp $pattern $text]} {
        set lanes_found 1
        regsub $pattern $text "\\1$lanes\\3" text
    }
    set copy $out_dir/rtl/[file tail $file]
    if {[file exists $copy]} {
        error "two sources named [file tail $file]"
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend sources $copy
}
if {!$lanes_found} {
    error "no file of $design_json sets LANES"
}
set channel [open $out_dir/files.txt w]
puts $channel [join $sources \n]
close $channel

set_thread_count $threads

# libraries and wires
foreach lib [read_lines $kit_dir/lib_slow.txt] {
    read_liberty $lib
}
set lefs [read_lines $kit_dir/lef.txt]
read_lef -tech [lindex $lefs 0]
read_lef -library [lindex $lefs 1]

# rules for the sign-off rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders but each cell keeps the path of
# its module, so the floorplan can size channels by module.
set_keep_hierarchy -all -across
set_flatten_separator .

# rtl
set read_options [list -top $top]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$sources

# constraints
read_sdc -read_dir /opt/signoff constraints/leopon_rxfe.sdc

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist -flat -paths $out_dir/$top.v

# summary for the floorplan
set cells 0
set logic_cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    incr cells
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![string match sg13g2_tie* $master] && ![get_property $cell is_buffer]} {
        incr logic_cells
    }
    if {[string match sg13g2_*df* $master]} {
        incr flops
    }
}
set channel [open $out_dir/$top.stat w]
puts $channel "cells $cells"
puts $channel "logic_cells $logic_cells"
puts $channel "flops $flops"
puts $channel "cell_area_um2 [format %.2f $cell_area]"
puts $channel "macros $macros"
puts $channel "macro_area_um2 [format %.2f $macro_area]"
close $channel
puts "synthesis: $cells cells, $logic_cells logic cells, $flops flops, cell area [format %.0f $cell_area] um2, $macros macros"
