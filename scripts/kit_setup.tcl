#!/usr/bin/env tclsh
if {[llength $argv] != 1} {
    puts stderr "usage: kit_setup.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
if {![info exists env(PDK_ROOT)]} {
    puts stderr "kit_setup: PDK_ROOT is not set"
    exit 1
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram

# Sign-off reads the flow platform's packaging of the kit wherever it has a
# view (its technology LEF names other via rules), so the layout is made from
# the same files, and from the kit's own views for the rest.
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2

# The current memory release withdraws this shape, so it must never reach a
# netlist even though the kit still ships its views.
set withdrawn {RM_IHPSG13_1P_1024x64_c2_bm_bist}

set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc need {path} {
    if {![file readable $path]} {
        puts stderr "kit_setup: missing $path"
        exit 1
    }
    return $path
}

proc view {kind name kit_path} {
    set packaged $::platform/$kind/[file tail $kit_path]
    if {[file readable $packaged]} {
        return $packaged
    }
    need $kit_path
}

proc write_list {path items} {
    set channel [open $path.tmp w]
    puts $channel [join $items \n]
    close $channel
    file rename -force $path.tmp $path
}

# usable macros
set macros {}
foreach lef [lsort [glob -nocomplain -directory $sram/lef *.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        continue
    }
    lappend macros $name
}
if {![llength $macros]} {
    puts stderr "kit_setup: no macro LEF under $sram/lef"
    exit 1
}
foreach name $withdrawn {
    if {![file exists $sram/lef/$name.lef]} {
        puts stderr "kit_setup: note: $name is no longer in the kit"
    }
}

file mkdir $out_dir
write_list $out_dir/macros.txt $macros
write_list $out_dir/withdrawn.txt $withdrawn

# lef views, technology first
set lefs [list [need $platform/lef/sg13g2_tech.lef] [view lef sg13g2_stdcell $stdcell/lef/sg13g2_stdcell.lef]]
foreach name $macros {
    lappend lefs [view lef $name $sram/lef/$name.lef]
}
write_list $out_dir/lef.txt $lefs

# liberty by corner, standard cells first because the first file sets the units
foreach {role names} $corners {
    lassign $names cell_corner macro_corner
    set libs [list [view lib sg13g2_stdcell $stdcell/lib/sg13g2_stdcell_$cell_corner.lib]]
    foreach name $macros {
        lappend libs [view lib $name $sram/lib/${name}_$macro_corner.lib]
    }
    write_list $out_dir/lib_$role.txt $libs
}

# gds and simulation models for the later stages
set gds [list [view gds sg13g2_stdcell $stdcell/gds/sg13g2_stdcell.gds]]
set models [list [need $stdcell/verilog/sg13g2_stdcell.v]]
foreach name $macros {
    lappend gds [view gds $name $sram/gds/$name.gds]
    lappend models [need $sram/verilog/$name.v]
}
write_list $out_dir/gds.txt $gds
write_list $out_dir/verilog.txt $models

puts "kit_setup: [llength $macros] usable macros, withdrawn: [join $withdrawn {, }]"
