# Functional constraints with scan_en timed as a data input, for make grade-study-unclassified-bad

source [file join [file dirname [file normalize [info script]]] ../../flow/sdc/func.sdc]

# No class names scan_en, so every endpoint whose worst path it starts is in no class.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_root -max 400 [get_ports scan_en]
