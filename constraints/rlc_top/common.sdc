# Lookup controller budgets of both modes

# Core clock
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# PHY clocks
set phy_clocks [get_clocks {phy_clk0 phy_clk1 phy_clk2 phy_clk3}]
set_clock_uncertainty -setup 56 $phy_clocks
set_clock_uncertainty -hold 8 $phy_clocks

# Clock domains
# The five clocks are asynchronous to each other. Every path between two of them lies inside
# a partition, whose own constraints bound it, and the partitions' timing views join no two
# clocks. This level therefore has no crossing to bound.

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the reorder SRAMs by 10%, because their Liberty view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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

# Request lanes
set lane_inputs [get_ports {req0_valid req0_data req1_valid req1_data}]
set lane_ready [get_ports {req0_ready req1_ready}]
set_input_delay {*}$core_outside -max 405 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 450 $lane_ready
set_output_delay {*}$core_outside -min 0 $lane_ready

# Result lanes
set result_outputs [get_ports {res0_valid res0_data res0_tag res0_status
                               res1_valid res1_data res1_tag res1_status}]
set result_ready [get_ports {res0_ready res1_ready}]
set_output_delay {*}$core_outside -max 450 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 405 $result_ready
set_input_delay {*}$core_outside -min 0 $result_ready

# PHY ports, each timed from its own phy_clkN pin edge
foreach channel {0 1 2 3} {
    set phy_inputs [get_ports "dfi${channel}_rddata_valid dfi${channel}_rddata"]
    set phy_outputs [get_ports "dfi${channel}_cmd0_valid dfi${channel}_cmd0_write dfi${channel}_cmd0_bank
                                dfi${channel}_cmd0_addr dfi${channel}_cmd1_valid dfi${channel}_cmd1_bank
                                dfi${channel}_wrdata"]
    set_input_delay -clock phy_clk$channel -max 750 $phy_inputs
    set_input_delay -clock phy_clk$channel -min 0 $phy_inputs
    set_output_delay -clock phy_clk$channel -max 660 $phy_outputs
    set_output_delay -clock phy_clk$channel -min 0 $phy_outputs
}

# Resets
# The raw resets go to the top's core reset synchronizer and to the partitions, which take
# them through synchronizers of their own and bound them again from their pins.
# The shift mode holds them high and skips both lines.
set raw_resets [get_ports {core_rst_n phy_rst_n0 phy_rst_n1 phy_rst_n2 phy_rst_n3}]
if {!$resets_held} {
    # Bound the raw resets to one core period, because they have no clock of their own
    set_max_delay -ignore_clock_latency 900 -from $raw_resets
    # Drop hold on the raw resets, since they change at any time and the synchronizers take them
    set_false_path -hold -from $raw_resets
}

# Scan ports
# Chains 0 to 3 are the top's own, on core_clk. Chains 4 + 8N to 11 + 8N are chains 0 to 7
# of partition N, whose last two run on phy_clkN.
set core_scan_inputs {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 12 13 14 15 16 17 20 21 22 23 24 25 28 29 30 31 32 33} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_input_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_output_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]

foreach channel {0 1 2 3} {
    set first [expr {10 + 8 * $channel}]
    set second [expr {11 + 8 * $channel}]
    set phy_scan_inputs [get_ports "scan_in\[$first\] scan_in\[$second\]"]
    set phy_scan_outputs [get_ports "scan_out\[$first\] scan_out\[$second\]"]
    set phy_outside [at_mean_arrival phy_clk$channel]
    set_input_delay {*}$phy_outside -max $scan_input_delay $phy_scan_inputs
    set_input_delay {*}$phy_outside -min 0 $phy_scan_inputs
    set_output_delay {*}$phy_outside -max $scan_output_delay $phy_scan_outputs
    set_output_delay {*}$phy_outside -min 0 $phy_scan_outputs
}
