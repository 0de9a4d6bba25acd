# Top-level capture mode constraints

source [file join [file dirname [info script]] ure_top_test.sdc]

# Hold the scan enable low so the flops capture
set_case_analysis 0 [get_ports scan_en]
