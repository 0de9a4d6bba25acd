# Top-level functional constraints

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode off, so each clock mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable low so every flop takes D
set_case_analysis 0 [get_ports scan_en]
# The tester stops the test clock outside test mode
set_case_analysis 0 [get_ports test_clk]
# The divider is cleared outside test mode, so phase 0 and its forwarded copy are constant
set_case_analysis 0 [get_pins u_test_clocks.u_phase0_buffer/Y]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {desc*_ready verdict*_valid verdict*_data*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# Descriptor and verdict links
set core_reference [at_mean_arrival core_clk]
set link_inputs [get_ports {desc*_valid desc*_data* verdict*_ready}]
set link_outputs [get_ports {desc*_ready verdict*_valid verdict*_data*}]
set_input_delay {*}$core_reference -max 380 $link_inputs
set_input_delay {*}$core_reference -min 0 $link_inputs
set_output_delay {*}$core_reference -max 380 $link_outputs
set_output_delay {*}$core_reference -min 0 $link_outputs

# Idle scan ports
# The tester uses the scan pins only in shift and capture, where they have
# 5 ns. Here they are bounded with 100 ps outside, since the chains of
# u_part3 end 450 um from their pins on the west edge.
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core_reference -max 100 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max 100 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
# Each partition scan input reaches only the SI pin of a scan flop whose SE
# follows scan_en, so with scan_en held low no partition register takes it.
# scripts/check_scan_inputs.py proves this on the netlists: CI runs it on the
# placed partition and the synthesized top (make scan-inputs), and make checks
# on the routed ones.
# The partitions' timing views keep those setup arcs, which the case
# analysis can't reach inside them, while the top's own scan flops lose
# theirs to it. Setup alone is taken off, and each port keeps its hold check.
# Sign-off reads each partition as a block, whose scan inputs are endpoints.
# Flat timing reads the partitions' netlists, where the same pins are
# hierarchical and the paths run on to the SI pins inside: there the
# exception names them as a point that the paths pass through.
set_false_path -setup -from $scan_inputs -to [get_pins u_part*/scan_in*]
set_false_path -setup -from $scan_inputs -through [get_pins u_part*/scan_in*]

# AHB-Lite
# The bus reset fabric_rst_n is released just after a fabric_clk edge within
# the bus budget. Its release reaches the slave's reset flag on D and its
# ready and response registers on their set and clear pins, so it is timed
# as a bus input into all three, setup and recovery late, hold and removal
# early.
set fabric_reference [at_mean_arrival fabric_clk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_reference -max 1000 $bus_inputs
set_input_delay {*}$fabric_reference -min 0 $bus_inputs
set_output_delay {*}$fabric_reference -max 1000 $bus_outputs
set_output_delay {*}$fabric_reference -min 0 $bus_outputs

# Core and fabric crossings
# The maintenance request, busy and the data held beside them cross through
# two-stage synchronizers. Each path must settle within one period of the
# capturing clock, before the synchronized control can use it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning between the unrelated clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Busy, the result and the core reset state settle within a fabric period
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold has no meaning between the unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Core reset
# core_rst_n is asserted without a clock and released through the core
# domain's two-stage synchronizers, so it is bounded to a core period.
set reset_input [get_ports core_rst_n]
set_max_delay 943 -ignore_clock_latency -from $reset_input
# The synchronizers take any hold miss of the core reset pin
set_false_path -hold -from $reset_input
