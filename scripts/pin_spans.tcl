# Pin positions of a block abstract, by port group and edge, for the
# integration notes. Antenna groups of the DFE bus are split by antenna.
# usage: tclsh scripts/pin_spans.tcl BLOCK.lef

lassign $argv lef_file
if {$lef_file eq "" || ![file readable $lef_file]} {
    puts stderr "pin_spans: no readable abstract given"
    exit 1
}
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

set width ""
set height ""
set pin ""
set use ""
set rects {}
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} {
        continue
    }
    if {[regexp {^PIN (\S+)} $line -> pin]} {
        set use SIGNAL
        set layer ""
        continue
    }
    if {$pin eq ""} {
        continue
    }
    if {[regexp {^USE (\S+) ;} $line -> use]} {
        continue
    }
    if {[regexp {^LAYER (\S+) ;} $line -> layer]} {
        continue
    }
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1] && ![dict exists $rects $pin]} {
        if {$use eq "SIGNAL" || $use eq "CLOCK"} {
            dict set rects $pin [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $layer]
        }
        continue
    }
    if {[regexp "^END [regsub -all {[][]} $pin {\\\\&}]\$" $line]} {
        set pin ""
    }
}
if {$width eq "" || ![dict size $rects]} {
    puts stderr "pin_spans: no SIZE or no signal pin in $lef_file"
    exit 1
}

# nearest edge of the die
proc edge_of {x y} {
    set distances [list west $x east [expr {$::width - $x}] south $y north [expr {$::height - $y}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    return $best
}

set groups {}
dict for {pin place} $rects {
    lassign $place x y layer
    set group [regsub {\[[0-9]+\]$} $pin {}]
    if {[regexp {^dfe_(i|q|gain)\[(\d+)\]$} $pin -> kind bit]} {
        set group "dfe_$kind antenna [expr {$bit / ($kind eq "gain" ? 6 : 10)}]"
    }
    set edge [edge_of $x $y]
    set along [expr {$edge in {west east} ? $y : $x}]
    dict lappend groups [list $edge $group] [list $along $layer]
}

puts "Pin positions of [file tail $lef_file] (written by scripts/pin_spans.tcl)"
puts "die $width x $height um; position along the edge, from the die's lower left corner"
puts [format "%-6s %-22s %5s %10s %10s  %s" edge group pins from_um to_um layers]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
    lassign $key edge group
    set along [lsort -real [lmap entry [dict get $groups $key] { lindex $entry 0 }]]
    set layers [lsort -unique [lmap entry [dict get $groups $key] { lindex $entry 1 }]]
    puts [format "%-6s %-22s %5d %10.2f %10.2f  %s" $edge $group [llength $along] [lindex $along 0] [lindex $along end] [join $layers ,]]
}
