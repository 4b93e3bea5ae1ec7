# Channel partition budgets of both modes

# Core clock
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# PHY clock
set_clock_uncertainty -setup 56 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drive and load every port
# The step that writes the timing views sets WRITING_VIEWS to 1 and so leaves the drivers out,
# because write_timing_model adds the clock port's driver to every arc of the view.
set writing_views [expr {[info exists ::env(WRITING_VIEWS)] && $::env(WRITING_VIEWS) eq "1"}]
if {!$writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Find the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set phy_outside [at_mean_arrival phy_clk]

# Request port
# The top's port flops sit in its band, 60 to 130 um north of this edge. Their clock-to-output
# of about 70 ps at SS, 130 um of buffered wire (about 50 ps) and up to 120 ps of skew between
# the levels come to about 240 ps, so the rq_ inputs get 360 ps with 120 ps to spare.
# rq_ready steers the top's lane choice and its 256-bit data select ahead of those flops,
# so it gets 450 ps.
set request_inputs [get_ports {rq_valid rq_lane rq_op rq_tag rq_slot rq_index rq_reg rq_data}]
set_input_delay {*}$core_outside -max 360 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 450 [get_ports rq_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rq_ready]

# Result ports
# The top grants each lane's oldest result from rs0_valid and rs0_slot (rs1_ alike) of all four
# partitions, at the lane's reorder buffer up to 550 um away. That wire (about 215 ps), the slot
# compare and the grant (about 150 ps) and a setup time make about 390 ps, so the rs0_ and rs1_
# outputs get 500 ps. The partition's own share, from its result flops to this edge, is under 150 ps.
# rs0_ready and rs1_ready come from the grant flops and pass through the queues' 256-bit loads
# here, so they get the 450 ps of a ready signal.
set result_outputs [get_ports {rs0_valid rs0_data rs0_tag rs0_slot rs0_status rs0_credit
                               rs1_valid rs1_data rs1_tag rs1_slot rs1_status rs1_credit}]
set result_ready [get_ports {rs0_ready rs1_ready}]
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 450 $result_ready
set_input_delay {*}$core_outside -min 0 $result_ready

# PHY port
# At the top a strip port buffer stands between each dfi_ pin and this edge, about 32 ps on an
# input and 46 ps on an output into its 5 fF load, and phy_clk reaches this edge about 25 ps after
# the block pin. Inputs get 750 + 40 = 790 ps, and the later capture that the clock gives stays
# unclaimed as margin. Outputs start later and pass one buffer more, so they get 660 + 85 = 745 ps.
# The functional mode times the port from the phy_clk pin edge, and shift from the mean arrival.
set phy_inputs [get_ports {dfi_rddata_valid dfi_rddata}]
set phy_outputs [get_ports {dfi_cmd0_valid dfi_cmd0_write dfi_cmd0_bank dfi_cmd0_addr
                            dfi_cmd1_valid dfi_cmd1_bank dfi_wrdata}]
if {$phy_from_pin} {
    set phy_edge [list -clock phy_clk]
} else {
    set phy_edge $phy_outside
}
set_input_delay {*}$phy_edge -max 790 $phy_inputs
set_input_delay {*}$phy_edge -min 0 $phy_inputs
set_output_delay {*}$phy_edge -max 745 $phy_outputs
set_output_delay {*}$phy_edge -min 0 $phy_outputs

# Resets
# Each raw reset must reach the synchronizers of both domains within about 3.4 ns of each other,
# so that a crossing's far side has stopped before the near side clears its pointer.
# That is the 9 ns from a raw reset to the core side's clear, less the 5.6 ns that the phy_clk
# side may take to see it. One core period covers it with room.
# The shift mode holds them high and skips both lines.
if {!$resets_held} {
    # Bound the raw resets to one core period, because they have no clock of their own
    set_max_delay -ignore_clock_latency 900 -from [get_ports {core_rst_n phy_rst_n}]
    # Drop hold on the raw resets, since they change at any time and the synchronizers take them
    set_false_path -hold -from [get_ports {core_rst_n phy_rst_n}]
}

# Crossings between core_clk and phy_clk
# Only Gray pointers and FIFO words cross. A core_clk pointer can step every 900 ps, so each value
# must settle within one core period, less the 60 ps of skew inside the partition and the capture
# window. A phy_clk pointer steps every 1,876 ps, and its FIFO word is read two core periods
# after the pointer reaches the synchronizer, so that side needs under 1,800 ps and takes the
# 900 ps limit on any bound.
# Bound pointers and words from core_clk to 800 ps, so that two pointer values never meet
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks phy_clk]
# Drop hold from core_clk to phy_clk, since the two clocks keep no phase
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
# Bound pointers and words from phy_clk to one core period, the longest bound allowed
set_max_delay -ignore_clock_latency 900 -from [get_clocks phy_clk] -to [get_clocks core_clk]
# Drop hold from phy_clk to core_clk, since the two clocks keep no phase
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]

# Scan ports
# Chains 0 to 5 run on core_clk and chains 6 and 7 on phy_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set phy_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set phy_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_input_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$phy_outside -max $scan_input_delay $phy_scan_inputs
set_input_delay {*}$phy_outside -min 0 $phy_scan_inputs
set_output_delay {*}$phy_outside -max $scan_output_delay $phy_scan_outputs
set_output_delay {*}$phy_outside -min 0 $phy_scan_outputs
