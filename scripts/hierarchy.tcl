#!/usr/bin/env tclsh
if {[llength $argv] != 3} {
    puts stderr "usage: hierarchy.tcl ELABORATED.v TOP OUT"
    exit 2
}
lassign $argv source top out

set channel [open $source]
set text [read $channel]
close $channel

# instances of each module
set keywords {module endmodule input output inout wire reg logic assign always always_ff always_comb
    initial generate endgenerate function endfunction task endtask parameter localparam genvar integer
    if else for case endcase begin end}
set current ""
foreach line [split $text \n] {
    if {[regexp {^\s*module\s+([A-Za-z_][\w$]*)} $line -> name]} {
        set current $name
        dict set children $name {}
        continue
    }
    if {[regexp {^\s*endmodule} $line]} {
        set current ""
        continue
    }
    if {$current eq ""} {
        continue
    }
    if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type name]} {
        if {$type in $keywords} {
            continue
        }
        dict lappend children $current [list [string trimleft $name \\] $type]
    }
}
if {![dict exists $children $top]} {
    puts stderr "hierarchy: no module $top in $source"
    exit 1
}

# rows of "path module", with paths joined by dots as in the flat netlist
set rows {}
set pending [list [list "" $top]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item prefix module
    foreach child [dict get $children $module] {
        lassign $child name type
        set path [expr {$prefix eq "" ? $name : "$prefix.$name"}]
        # parameterized modules are elaborated as NAME__HASH
        regsub {__[0-9a-f]{8}$} $type {} module_name
        lappend rows "$path $module_name"
        if {[dict exists $children $type]} {
            lappend pending [list $path $type]
        }
    }
}

set channel [open $out w]
puts $channel [join [lsort $rows] \n]
close $channel
puts "hierarchy: [llength $rows] instances below $top"
