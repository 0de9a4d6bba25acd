# Top-level shift mode constraints

source [file join [file dirname [info script]] ure_top_test.sdc]

# Hold the scan enable high so the chains shift
set_case_analysis 1 [get_ports scan_en]
