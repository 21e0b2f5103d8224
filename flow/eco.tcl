source flow/common.tcl

load_corners
read_db $results/7_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_max_transition $max_slew_ns [current_design]
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# what is left on the routed database
load_extraction 8_eco_start
report_stage 8_eco_start extracted
sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set setup [corner_slack slow max]
set hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
set limit_violations [regexp -all -line {VIOLATED} $limits]
puts "eco: setup $setup ns, hold $hold ns, $limit_violations limit violations on the routed database"

# Extraction after the route took up to 0.08 ns of the hold margin at the
# SRAM inputs, so the margin is restored here too.
if {$setup < 0 || $hold < $hold_margin_ns || $limit_violations > 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # repair within an incremental global route
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin $hold_margin_ns {*}$hold_repair_options
    detailed_placement

    # Nets of new, resized or moved cells lose their wires, so that the
    # router takes them up again from new guides.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental

    filler_placement [concat $decap_cells $fill_cells]
    report_fill eco
    check_placement -verbose -report_file_name $results/reports/eco_placement.rpt
    global_connect
    check_supplies
    set violations_report $results/reports/eco_drc.rpt
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -droute_end_iter $droute_end_iteration \
        -output_drc $violations_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    check_antennas -report_file $results/reports/antenna_eco.rpt
    set count 0
    if {[file exists $violations_report]} {
        set channel [open $violations_report]
        set count [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "eco: $count router violations"
    load_extraction 8_eco
}

save_stage 8_eco
write_verilog $results/8_eco.v
report_stage 8_eco extracted
