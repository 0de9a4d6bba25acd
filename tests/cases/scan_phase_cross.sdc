# Two shift phases for the phase-crossing bad input

create_clock -name test_phase0 -period 10000 [get_ports phase0]
create_clock -name test_phase1 -period 10000 -waveform {2500 7500} [get_ports phase1]

# Capture mode
set_case_analysis 0 [get_ports scan_en]
