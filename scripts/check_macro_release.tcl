#!/usr/bin/env tclsh

set withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist

if {[llength $argv] < 1 || [llength $argv] % 2 != 1} {
    puts stderr "usage: check_macro_release.tcl KIT_DIR \[--netlist FILE\]... \[--def FILE\]... \[--gds FILE\]..."
    exit 2
}
set kit_dir [lindex $argv 0]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc slurp {path {binary 0}} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
        return ""
    }
    set channel [open $path]
    if {$binary} {
        fconfigure $channel -translation binary
    }
    set text [read $channel]
    close $channel
    return $text
}

# usable macro list and the views built from it
set macros [split [string trim [slurp $kit_dir/macros.txt]] \n]
if {[llength $macros] == 0} {
    fail "the usable macro list is empty"
} elseif {$withdrawn in $macros} {
    fail "$kit_dir/macros.txt lists $withdrawn"
} else {
    puts "ok   $kit_dir/macros.txt: [llength $macros] macros, $withdrawn not among them"
}
foreach list {lef.txt lib_slow.txt lib_typ.txt lib_fast.txt gds.txt verilog.txt} {
    set text [slurp $kit_dir/$list]
    if {[string first $withdrawn $text] >= 0} {
        fail "$kit_dir/$list names a view of $withdrawn"
    } elseif {$text ne ""} {
        puts "ok   $kit_dir/$list names no view of $withdrawn"
    }
}

foreach {option path} [lrange $argv 1 end] {
    switch -- $option {
        --netlist {
            set text [slurp $path]
            set found [regexp -all -line {^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(} $text]
            set withdrawn_found [regexp -all -line "^\\s*$withdrawn\\s+\\S+\\s*\\(" $text]
        }
        --def {
            set text [slurp $path]
            if {$text ne "" && ![regexp {COMPONENTS\s+\d+\s*;} $text]} {
                fail "$path has no COMPONENTS section"
                continue
            }
            set found [regexp -all -line {^\s*-\s+\S+\s+RM_IHPSG13_\w+} $text]
            set withdrawn_found [regexp -all -line "^\\s*-\\s+\\S+\\s+$withdrawn\\M" $text]
        }
        --gds {
            set text [slurp $path 1]
            set found [regexp -all {RM_IHPSG13_\w+} $text]
            set withdrawn_found [regexp -all $withdrawn $text]
        }
        default {
            puts stderr "check_macro_release: unknown option $option"
            exit 2
        }
    }
    if {$text eq ""} {
        continue
    }
    if {$withdrawn_found} {
        fail "$path instantiates $withdrawn ($withdrawn_found times)"
    } elseif {!$found} {
        fail "$path holds no kit macro at all, so it cannot be the design"
    } else {
        puts "ok   $path: $found kit macro references, none of $withdrawn"
    }
}

if {$failures} {
    puts "check_macro_release: $failures failures"
    exit 1
}
puts "check_macro_release: passed"
