source flow/common.tcl

load_kit
read_verilog $synth_dir/$top.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline
# The area that the synthesized netlist asks for is reported beside the
# fixed core, so that a change of the RTL shows against the outline.
set stat [dict create {*}[join [read_lines $synth_dir/$top.stat]]]
set planned_area [expr {([dict get $stat cell_area_um2] + [dict get $stat flops] * $scan_swap_area_um2
    + [dict get $stat macro_area_um2]) / $target_utilization}]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_object [$lib findSite $site]
    }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_width $core_width_um
set core_height $core_height_um
set core_x0 [expr {ceil($core_margin_um / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin_um / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.0f [expr {$core_width * $core_height}]] um2, synthesis asks for [format %.0f $planned_area] um2"

# tracks
foreach {layer pitch} $track_pitch {
    lassign $pitch x_pitch y_pitch
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl
source flow/pdn.tcl

# utilization after the swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set channel [open $results/reports/floorplan.txt w]
puts $channel "core_area_um2 [format %.1f $core_area]"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "macro_area_um2 [format %.1f $macro_area]"
puts $channel "utilization [format %.4f $utilization]"
close $channel
puts "floorplan: utilization after the scan swap [format %.2f [expr {100 * $utilization}]] %"

save_stage 1_floorplan
