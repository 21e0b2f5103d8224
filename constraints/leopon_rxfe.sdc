# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the functional clocks with scan_en and test_mode free, so that hold on
# shift paths is repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set axi_period 40.0
} else {
    set core_period 8.474
    set axi_period 16.948
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
# axi_clk is core_clk divided by two outside the block, with rising edges on
# every other core edge, so both clocks start at 0 and are timed together.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "func"} {
    # functional mode holds scan shift and the reset bypass off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # shift mode holds the scan muxes in shift and takes resets from the ports
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

proc budget {outside inputs outputs delay} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# shift mode gives every port half of its clock period, and func the scan ports
set core_share [expr {$core_period / 2}]
set axi_share [expr {$axi_period / 2}]

# dfe, west edge
set dfe_inputs [get_ports {dfe_valid dfe_i[*] dfe_q[*]}]
set dfe_outputs [get_ports {dfe_gain[*]}]
budget $core_outside $dfe_inputs $dfe_outputs [expr {$mode eq "shift" ? $core_share : 5.5}]

# fft stream, east edge
set fft_inputs [get_ports {fft_ready fft_gi_valid fft_gi_short fft_gi_symbol[*] fft_end}]
set fft_outputs [get_ports {fft_valid fft_data[*] fft_sos fft_sop fft_abort}]
budget $core_outside $fft_inputs $fft_outputs [expr {$mode eq "shift" ? $core_share : 3.8}]

# mac aid and context, north edge
set mac_inputs [get_ports {mac_aid[*] mac_aid_valid mac_accept mac_accept_aid[*]}]
set mac_outputs [get_ports {mac_detect mac_ctx_valid mac_hit mac_freq[*] mac_timing[*] mac_rssi[*]}]
budget $core_outside $mac_inputs $mac_outputs [expr {$mode eq "shift" ? $core_share : 3.4}]

# axi4-lite, north edge
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
budget $axi_outside $axi_inputs $axi_outputs [expr {$mode eq "shift" ? $axi_share : 8.0}]

# scan and test, south edge
# Chain 7 is stitched through axi_clk registers and the other seven through
# core_clk registers, so each scan port is timed against its own chain's clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
budget $core_outside $core_scan_inputs $core_scan_outputs $core_share
budget $axi_outside [get_ports {scan_in[7]}] [get_ports {scan_out[7]}] $axi_share

# test_mode is static in both modes. The flow, where it is free, times it
# from the clock edge so that the reset bypass is held to one period rather
# than to half of one.
if {$mode eq "flow"} {
    budget $core_outside [get_ports test_mode] {} 0.0
} else {
    budget $core_outside [get_ports test_mode] {} $core_share
}

# resets
# Each reset port reaches only the first stage of its synchronizer and the
# test-mode bypass. It is bounded from the pin by one core period and has no
# hold requirement of its own.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside 0.0 [get_ports axi_rst_n]
set reset_ports [get_ports {core_rst_n axi_rst_n}]
set_max_delay 8.474 -ignore_clock_latency -from $reset_ports
# the synchronizer, not the port timing, keeps the first stage safe on hold
set_false_path -hold -from $reset_ports
