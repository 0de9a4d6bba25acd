# Partition constraints for placement and repair

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 10 [all_outputs]

# Every input is launched by a top register and crosses up to 450 um of
# repeated wire, about 250 ps with the clock-to-output, so 300 ps is given to
# the top. Outputs leave a register here and need about 150 ps, so the top gets
# the rest where its side is long: 640 ps for the wire and round-robin grant of
# the crossbar, 550 ps for the wire and skid buffer of the south pin registers,
# 400 ps for a bare wire to the west column.
set outside [at_mean_arrival clk]

# Descriptor link
set_input_delay {*}$outside -max 300 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 15 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Verdict link
set_input_delay {*}$outside -max 300 [get_ports verdict_ready]
set_input_delay {*}$outside -min 15 [get_ports verdict_ready]
set_output_delay {*}$outside -max 550 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {verdict_valid verdict_data[*]}]

# Slice requests and responses
set_input_delay {*}$outside -max 300 [get_ports {slreq_credit slrsp_*}]
set_input_delay {*}$outside -min 15 [get_ports {slreq_credit slrsp_*}]
set_output_delay {*}$outside -max 640 [get_ports {slreq_valid slreq_slice[*] slreq_length[*] slreq_slot[*]}]
set_output_delay {*}$outside -min 0 [get_ports {slreq_valid slreq_slice[*] slreq_length[*] slreq_slot[*]}]

# Maintenance
set_input_delay {*}$outside -max 300 [get_ports {mnt_valid mnt_op[*] mnt_level[*] mnt_index[*] mnt_threshold[*] mnt_filter_hold}]
set_input_delay {*}$outside -min 15 [get_ports {mnt_valid mnt_op[*] mnt_level[*] mnt_index[*] mnt_threshold[*] mnt_filter_hold}]
set_output_delay {*}$outside -max 400 [get_ports {mnt_rvalid mnt_rdata[*] mnt_done mnt_init_done}]
set_output_delay {*}$outside -min 0 [get_ports {mnt_rvalid mnt_rdata[*] mnt_done mnt_init_done}]

# Reset
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 15 [get_ports rst_n]

# Scan enable is left free here, unlike in every sign-off mode, so that
# repair sees the shift paths for hold and buffers the enable as a data net.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan ports, with the least hold figure of shift
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
