# Top-level test clocking and ports, shared by shift and capture

# Test clock
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Shift phases
# The two-flop Johnson counter on test_clk makes four 10 ns phases, each
# rising 2.5 ns after the one before. Each clock sits on the kit cell behind
# the counter, because the tree builder fails on a clock defined at a
# divider flop's own output.
# Phase 0 follows the first counter flop
create_generated_clock -name test_phase0 -source [get_ports test_clk] -edges {1 5 9} \
  [get_pins u_test_clocks.u_phase0_buffer/Y]
# Phase 1 follows the second counter flop
create_generated_clock -name test_phase1 -source [get_ports test_clk] -edges {3 7 11} \
  [get_pins u_test_clocks.u_phase1_buffer/Y]
# Phase 2 is the first counter flop inverted
create_generated_clock -name test_phase2 -source [get_ports test_clk] -edges {5 9 13} \
  [get_pins u_test_clocks.u_phase2_inverter/Y]
# Phase 3 is the second counter flop inverted
create_generated_clock -name test_phase3 -source [get_ports test_clk] -edges {7 11 15} \
  [get_pins u_test_clocks.u_phase3_inverter/Y]

# Phase 0 forwarded to the tester
create_generated_clock -name test_phase0_out -source [get_pins u_test_clocks.u_phase0_buffer/Y] -divide_by 1 \
  [get_ports test_phase0_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode on, so each clock mux passes its phase
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# Scan data against its own phase
# Bits 8k+7 to 8k serve partition k on phase k, bits 39 to 32 the top on
# phase 0.
foreach phase {0 1 2 3 0} first {0 8 16 24 32} {
  set reference [at_mean_arrival test_phase$phase]
  set inputs {}
  set outputs {}
  for {set bit $first} {$bit < $first + 8} {incr bit} {
    lappend inputs [get_ports "scan_in\[$bit\]"]
    lappend outputs [get_ports "scan_out\[$bit\]"]
  }
  set_input_delay {*}$reference -max 5000 $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max 5000 $outputs
  set_output_delay {*}$reference -min 0 $outputs
}

# Functional ports against phase 0
# The tester drives and strobes the other data pins at the same points as
# the scan data.
set reference [at_mean_arrival test_phase0]
set data_inputs [get_ports {desc*_valid desc*_data* verdict*_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite
  ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n}]
set data_outputs [get_ports {desc*_ready verdict*_valid verdict*_data* ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$reference -max 5000 $data_inputs
set_input_delay {*}$reference -min 0 $data_inputs
set_output_delay {*}$reference -max 5000 $data_outputs
set_output_delay {*}$reference -min 0 $data_outputs

# Core reset
# core_rst_n is asserted without a clock and released through the core
# domain's synchronizers, so it is bounded to one phase period.
set reset_input [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from $reset_input
# The synchronizers take any hold miss of the core reset pin
set_false_path -hold -from $reset_input
