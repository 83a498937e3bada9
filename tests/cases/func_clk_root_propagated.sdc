# Functional constraints that propagate clk_root before the tree, for make grade-study-ideal-bad

source [file join [file dirname [file normalize [info script]]] ../../flow/sdc/func.sdc]

set_propagated_clock [get_clocks clk_root]
