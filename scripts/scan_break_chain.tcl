#!/usr/bin/env tclsh

if {[llength $argv] != 6 || [lindex $argv 4] ni {bypass tie}} {
    puts stderr "usage: scan_break_chain.tcl NETLIST CHAIN_TABLE CHAIN POSITION bypass|tie OUTPUT"
    exit 2
}
lassign $argv netlist table chain position mode output

proc fail {message} {
    puts stderr "scan_break_chain: $message"
    exit 1
}

proc slurp {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# the table escapes brackets as the layout database prints them
set members {}
foreach line [lrange [split [string trimright [slurp $table] \n] \n] 1 end] {
    lassign [split $line \t] row_chain domain row_position instance
    if {$row_chain eq $chain} {
        lappend members [string map {\\ {}} $instance]
    }
}
if {$position < 1 || $position + 1 >= [llength $members]} {
    fail "chain $chain has [llength $members] flops, so position $position has no neighbours on both sides"
}

set text [slurp $netlist]

# span of the scan input connection of one instance
proc scan_input {name} {
    global text
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        set start [string first " $name (" $text]
    } else {
        set start [string first " \\$name " $text]
    }
    if {$start < 0} {
        fail "no instance $name in the netlist"
    }
    set end [string first ";" $text $start]
    if {![regexp -indices -start $start {\.SCD\(([^()]*)\)} $text match net] || [lindex $net 1] > $end} {
        fail "$name has no scan input"
    }
    return $net
}

# Bypassing the flop shortens the chain by one, which only the length check
# catches. Tying the next scan input low breaks the chain outright.
set victim [lindex $members $position]
set next [lindex $members [expr {$position + 1}]]
set span [scan_input $next]
if {$mode eq "bypass"} {
    lassign [scan_input $victim] first last
    set source [string trim [string range $text $first $last]]
} else {
    set source "1'b0"
}
# an escaped name ends at white space
set text [string replace $text {*}$span [expr {[string match {\\*} $source] ? "$source " : $source}]]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "scan_break_chain: chain $chain, scan input of $next now $source ($mode $victim)"
