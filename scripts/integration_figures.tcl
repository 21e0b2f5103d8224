#!/usr/bin/env tclsh
# Integration figures of the hand-off views: clock latency per corner, the
# skew between the two clock roots that the block's slack leaves to the chip,
# the supply stripes of the abstract and the scan chains.
#
# usage: integration_figures.tcl LEF CHAINS FIGURES... > OUT
# FIGURES are the clock figure files of every corner and mode.

if {[llength $argv] < 3} {
    puts stderr "usage: integration_figures.tcl LEF CHAINS FIGURES..."
    exit 2
}
lassign $argv lef_path chains_path
set figure_paths [lrange $argv 2 end]

proc fail {message} {
    puts stderr "integration_figures: $message"
    exit 1
}

proc read_text {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# clock figures, every line parsed or refused
set corners {}
set modes {}
foreach path $figure_paths {
    set lines [split [string trim [read_text $path]] \n]
    if {![regexp {^figures corner (\w+) mode (\w+)$} [lindex $lines 0] - corner mode]} {
        fail "$path: no header line"
    }
    if {$corner ni $corners} {
        lappend corners $corner
    }
    if {$mode ni $modes} {
        lappend modes $mode
    }
    foreach line [lrange $lines 1 end] {
        if {[regexp {^slack (\w+) (\w+) (setup|hold) none$} $line - from to check]} {
            set slack($corner,$mode,$from,$to,$check) none
        } elseif {[regexp {^slack (\w+) (\w+) (setup|hold) (-?[0-9.]+) (\S+) (\S+)$} $line - from to check value start end]} {
            set slack($corner,$mode,$from,$to,$check) $value
            set slack_path($corner,$mode,$from,$to,$check) "$start -> $end"
        } elseif {[regexp {^worst (setup|hold) (-?[0-9.]+)$} $line - check value]} {
            set worst($corner,$mode,$check) $value
        } elseif {[regexp {^latency (\w+) (\w+) 0$} $line - clock kind]} {
            set latency($corner,$mode,$clock,$kind) {}
        } elseif {[regexp {^latency (\w+) (\w+) (\d+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line - clock kind count mean low high]} {
            set latency($corner,$mode,$clock,$kind) [list $count $mean $low $high]
        } else {
            fail "$path: unparsed line: $line"
        }
    }
}
foreach corner $corners {
    foreach mode $modes {
        foreach from {core_clk axi_clk} to {axi_clk core_clk} {
            foreach check {setup hold} {
                if {![info exists slack($corner,$mode,$from,$to,$check)]} {
                    fail "no $check slack from $from to $to at $corner in $mode"
                }
            }
        }
        foreach clock {core_clk axi_clk} {
            foreach kind {flops srams} {
                if {![info exists latency($corner,$mode,$clock,$kind)]} {
                    fail "no $kind latency of $clock at $corner in $mode"
                }
            }
        }
    }
}

puts "Integration figures (written by scripts/integration_figures.tcl)"
puts ""
puts "Clock tree latency, port to clock pin, rising edge, no derate (ns), mode func"
puts [format "%-6s %-9s %-6s %6s %7s %7s %7s" corner clock pins count mean min max]
foreach corner $corners {
    foreach clock {core_clk axi_clk} {
        foreach kind {flops srams} {
            set entry $latency($corner,func,$clock,$kind)
            if {![llength $entry]} {
                continue
            }
            lassign $entry count mean low high
            puts [format "%-6s %-9s %-6s %6d %7.3f %7.3f %7.3f" $corner $clock $kind $count $mean $low $high]
        }
    }
}

# d = arrival of the core_clk root minus that of the axi_clk root at the
# block's ports. A later core_clk adds d to the setup slack and takes it from
# the hold slack of paths from axi_clk to core_clk, and the reverse from
# core_clk to axi_clk.
puts ""
puts "Worst slack between the clocks (ns), with the specification's derates and uncertainty,"
puts "and the window of d = core_clk root arrival - axi_clk root arrival that keeps all four >= 0"
puts [format "%-6s %-6s %9s %9s %9s %9s %17s" corner mode "a>c setup" "a>c hold" "c>a setup" "c>a hold" "d window"]
set low_all ""
set high_all ""
foreach corner $corners {
    foreach mode $modes {
        set low ""
        set high ""
        set cells {}
        foreach {from to check sign} {axi_clk core_clk setup -1 axi_clk core_clk hold 1 core_clk axi_clk setup 1 core_clk axi_clk hold -1} {
            set value $slack($corner,$mode,$from,$to,$check)
            lappend cells $value
            if {$value eq "none"} {
                continue
            }
            # sign -1: bound from below (d >= -slack); sign 1: from above (d <= slack)
            if {$sign < 0} {
                set bound [expr {-$value}]
                if {$low eq "" || $bound > $low} {
                    set low $bound
                }
            } else {
                if {$high eq "" || $value < $high} {
                    set high $value
                }
            }
        }
        set window_low open
        set window_high open
        if {$low ne ""} {
            set window_low [format %+.3f $low]
        }
        if {$high ne ""} {
            set window_high [format %+.3f $high]
        }
        set window "$window_low .. $window_high"
        puts [format "%-6s %-6s %9s %9s %9s %9s %17s" $corner $mode {*}$cells $window]
        if {$low ne "" && ($low_all eq "" || $low > $low_all)} {
            set low_all $low
        }
        if {$high ne "" && ($high_all eq "" || $high < $high_all)} {
            set high_all $high
        }
    }
}
if {$low_all eq "" || $high_all eq ""} {
    fail "the skew window is open on one side: no path between the clocks in one direction"
}
set symmetric [expr {min(-$low_all, $high_all)}]
puts [format "all corners and modes: d from %+.3f to %+.3f ns; |d| up to %.3f ns" $low_all $high_all $symmetric]
puts ""
puts "Worst slack of each mode (ns), for comparison with sign-off"
puts [format "%-6s %-6s %8s %8s" corner mode setup hold]
foreach corner $corners {
    foreach mode $modes {
        puts [format "%-6s %-6s %+8.3f %+8.3f" $corner $mode $worst($corner,$mode,setup) $worst($corner,$mode,hold)]
    }
}
puts ""
puts "Paths that set the window"
foreach corner $corners {
    foreach mode $modes {
        foreach from {axi_clk core_clk} to {core_clk axi_clk} {
            foreach check {setup hold} {
                if {[info exists slack_path($corner,$mode,$from,$to,$check)]} {
                    puts "$corner $mode $from>$to $check: $slack_path($corner,$mode,$from,$to,$check)"
                }
            }
        }
    }
}

# supply stripes of the abstract
set lef [read_text $lef_path]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef - die_x die_y]} {
    fail "$lef_path has no SIZE"
}
puts ""
puts [format "Supply pins on TopMetal1 (um), die %.2f x %.2f" $die_x $die_y]
foreach net {VDD VSS} {
    if {![regexp "PIN $net\\s(.*?)\\sEND $net\\s" $lef - body]} {
        fail "$lef_path has no pin $net"
    }
    set rects {}
    foreach {- layer} [regexp -all -inline {LAYER\s+(\w+)\s*;} $body] {
        if {$layer ne "TopMetal1"} {
            fail "$net has a shape on $layer"
        }
    }
    foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;} $body] {
        lappend rects [list $x0 $y0 $x1 $y1]
    }
    if {[llength $rects] < 2} {
        fail "$net has fewer than two stripes"
    }
    set rects [lsort -real -index 0 $rects]
    set widths {}
    set pitches {}
    set spans {}
    set previous ""
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend widths [format %.2f [expr {$x1 - $x0}]]
        lappend spans [format "%.2f..%.2f" $y0 $y1]
        if {$previous ne ""} {
            lappend pitches [format %.2f [expr {$x0 - $previous}]]
        }
        set previous $x0
    }
    set widths [lsort -unique $widths]
    set pitches [lsort -unique $pitches]
    set spans [lsort -unique $spans]
    lassign [lindex $rects 0] first_x
    lassign [lindex $rects end] last_x
    puts [format "%s: %d vertical stripes, width %s, pitch %s, first left edge at x = %.2f, last at %.2f, y %s" \
        $net [llength $rects] [join $widths /] [join $pitches /] $first_x $last_x [join $spans /]]
}

# scan chains
set lines [split [string trim [read_text $chains_path]] \n]
if {[lindex $lines 0] ne "chain\tdomain\tposition\tinstance"} {
    fail "$chains_path: unexpected header"
}
foreach line [lrange $lines 1 end] {
    lassign [split $line \t] chain domain position
    if {![string is integer -strict $chain] || ![string is integer -strict $position]} {
        fail "$chains_path: unparsed line: $line"
    }
    dict incr chain_length $chain
    dict set chain_clock $chain $domain
}
puts ""
puts "Scan chains (scan_in\[n\] to scan_out\[n\])"
foreach chain [lsort -integer [dict keys $chain_length]] {
    puts [format "chain %d: %d flops on %s" $chain [dict get $chain_length $chain] [dict get $chain_clock $chain]]
}
