source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
set database $::env(VIEWS_DATABASE)
set start [clock milliseconds]

# routed database
foreach lef [read_lines $kit_dir/lef.txt] {
    read_lef $lef
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}
set block [ord::get_db_block]
if {[$block getName] ne $top} {
    fail "$database holds [$block getName], not $top"
}
puts "views: read $database in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# The later sessions read this copy, so that every view comes from the same
# layout even if the flow writes a new one meanwhile.
write_db $results/$top.odb
write_def $results/$top.def

# constraints of the timing models
# A model must not carry the driving cell of the constraints in its input
# arcs, or the top would count a driver twice, so the models are timed from a
# copy without set_driving_cell.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set kept ""
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {![regexp {^\s*set_driving_cell\M} $command]} {
        append kept $command
    }
    set command ""
}
if {[regexp -line {^\s*set_driving_cell} $kept]} {
    fail "a set_driving_cell line is left in the view constraints"
}
set channel [open $results/${top}_views.sdc w]
puts -nonewline $channel $kept
close $channel

# abstract
# Every layer that the block uses is blocked over the whole die, which
# leaves TopMetal2 to the chip.
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

# scan-inserted netlist, without the decap and fill cells
write_verilog -remove_cells [concat $decap_cells $fill_cells] $views_dir/$top.v

puts "views: abstract and netlist in [expr {([clock milliseconds] - $start) / 1000.0}] s"
