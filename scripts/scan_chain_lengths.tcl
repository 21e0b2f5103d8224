#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: scan_chain_lengths.tcl CHAIN_TABLE CHAIN_COUNT"
    exit 2
}
lassign $argv path chain_count

proc fail {message} {
    puts stderr "scan_chain_lengths: $message"
    exit 1
}

if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
}
set channel [open $path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

if {[lindex $lines 0] ne "chain\tdomain\tposition\tinstance"} {
    fail "$path: unexpected header '[lindex $lines 0]'"
}

# rows must run from position 0 upwards within each chain, in one clock domain
set lengths [dict create]
set domains [dict create]
set instances [dict create]
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        fail "$path line $number: [llength $fields] fields, not 4"
    }
    lassign $fields chain domain position instance
    if {![string is digit -strict $chain] || $chain >= $chain_count} {
        fail "$path line $number: chain '$chain' is not one of 0 to [expr {$chain_count - 1}]"
    }
    if {![string is digit -strict $position] || $domain eq "" || $instance eq ""} {
        fail "$path line $number: cannot read '$line'"
    }
    set expected [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
    if {$position != $expected} {
        fail "$path line $number: chain $chain has position $position where $expected comes next"
    }
    if {[dict exists $domains $chain] && [dict get $domains $chain] ne $domain} {
        fail "$path line $number: chain $chain crosses from [dict get $domains $chain] to $domain"
    }
    if {[dict exists $instances $instance]} {
        fail "$path line $number: $instance is also on chain [dict get $instances $instance]"
    }
    dict set lengths $chain [expr {$position + 1}]
    dict set domains $chain $domain
    dict set instances $instance $chain
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $lengths $chain]} {
        fail "$path: chain $chain has no flops"
    }
    puts "+chain${chain}_length=[dict get $lengths $chain]"
}
