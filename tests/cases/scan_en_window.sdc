# Four shift phases for the scan_en window bad input

create_clock -name test_phase0 -period 10000 [get_ports phase0]
create_clock -name test_phase1 -period 10000 -waveform {2500 7500} [get_ports phase1]
create_clock -name test_phase2 -period 10000 -waveform {5000 10000} [get_ports phase2]
create_clock -name test_phase3 -period 10000 -waveform {7500 12500} [get_ports phase3]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mean-arrival references, as the top's test constraints use them
source /opt/signoff/sdc.tcl
