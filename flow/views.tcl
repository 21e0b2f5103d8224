source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
if {$corner ni {slow typ fast}} {
    fail "unknown corner $corner"
}
set start [clock milliseconds]

# one corner's cells and macros, nothing else
foreach lef [read_lines $kit_dir/lef.txt] {
    read_lef $lef
}
foreach lib [read_lines $kit_dir/lib_$corner.txt] {
    read_liberty [liberty_view $lib]
}
read_db $results/$top.odb

# Neither mode is set, so scan_en and test_mode stay free and the model
# holds the arcs of both modes.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $results/${top}_views.sdc

# parasitics of the corner, from their own session
read_spef $views_dir/${top}_$corner.spef

# timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
puts "views: $corner timing model in [expr {([clock milliseconds] - $start) / 1000.0}] s"
