# Functional constraints without clk_div4, for make crossings-bad

source [file join [file dirname [file normalize [info script]]] ../../flow/sdc/func.sdc]

delete_clock [get_clocks clk_div4]
