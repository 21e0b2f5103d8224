#!/usr/bin/env tclsh
package require json
if {[llength $argv] != 2} {
    puts stderr "usage: design_files.tcl DESIGN_JSON KEY"
    exit 2
}
lassign $argv path key
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel
if {![dict exists $design $key]} {
    puts stderr "design_files: $path has no key $key"
    exit 1
}
puts [join [dict get $design $key]]
