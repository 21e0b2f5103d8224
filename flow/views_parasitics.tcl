source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set factor [dict get $view_capacitance_scale $corner]
set start [clock milliseconds]

foreach lef [read_lines $kit_dir/lef.txt] {
    read_lef $lef
}
read_def $results/$top.def

# The kit's rules are nominal only, so each corner takes their capacitance
# times its factor, as sign-off does.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $views_dir/${top}_$corner.spef
puts "views: $corner parasitics, capacitance times $factor, in [expr {([clock milliseconds] - $start) / 1000.0}] s"
