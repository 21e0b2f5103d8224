source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}

# The kit's own files serve here. The run-time copies belong to the slow
# corner's session, which may run at the same time.
foreach lib [read_lines $kit_dir/lib_slow.txt] {
    read_liberty $lib
}
read_db $results/$top.odb

# The constraints read SIGNOFF_MODE themselves. The clocks are propagated,
# as on the routed database.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc $views_dir/${top}_$mode.sdc
puts "views: $mode constraints written"
