# Maps the ECO's gate-level difference (eco/swap_irq/patch.sv) to the kit's LVT cells, with the
# flow's dont-use list, and writes it as JSON for the ECO stage.
set libraries [split $::env(PATCH_LIBERTY)]
foreach library $libraries {
  yosys read_liberty -lib $library
}
yosys read_verilog -sv $::env(PATCH_SOURCE)
yosys synth -top swap_irq_patch -flatten

# The kit's flops have no reset, so the reset becomes logic, and each flop takes the name of its
# register.
yosys dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire {t:$_DFF_P_}
yosys dfflibmap -dont_use DFFHQx4* -liberty $::env(PATCH_SEQ_LIBERTY)

set dont_use {}
foreach pattern [split $::env(PATCH_DONT_USE)] {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
yosys abc {*}$liberty_args {*}$dont_use
yosys opt_clean -purge
yosys stat {*}$liberty_args
yosys check -assert
yosys write_json $::env(PATCH_JSON)
yosys write_verilog -noattr $::env(PATCH_VERILOG)
