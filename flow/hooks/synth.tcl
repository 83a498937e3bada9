# Synthesis of sardoal_dpd, in place of the flow's stock script (SYNTH_SCRIPT)
#
# It follows the stock sequence (coarse synthesis, hierarchy kept above SYNTH_MINIMUM_KEEP_SIZE,
# fine synthesis, flip-flop mapping, ABC, ties) with three changes, so that every register of the
# netlist keeps the name that it has in the RTL:
# - arrays and case tables become registers and logic straight after elaboration, as the RTL reads,
#   so no register is merged into a memory read port and no array is widened into one word;
# - state machines keep their RTL encoding (no FSM extraction or recoding);
# - before the flip-flops are mapped, nets are split to single bits and each flip-flop is named
#   after the register bit that it drives.
# SARDOAL_SYNTH_HELD names registers (by their RTL names) that synthesis would otherwise merge
# with an equal register or replace by a constant. Their flip-flops are held under a type that the
# optimizers do not know from just after elaboration until every merging pass has run, and are then
# mapped like the rest. Left empty (the default), the script runs the stock sequence unchanged.
# SARDOAL_SYNTH_BOOTH names modules whose multipliers are built as radix-4 Booth multipliers, which
# take about a third less area than the default array; left empty, no multiplier changes.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

set synth_full_args [concat [env_var_or_empty SYNTH_ARGS] \
  "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"]

# Processes, then every array and case table to registers and logic
yosys proc
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean

# Held registers: each name must select at least one flip-flop, and only flip-flops with a plain
# clock (a $dff, which is what elaboration gives a register with a synchronous reset)
set held_registers [env_var_or_empty SARDOAL_SYNTH_HELD]
if { [llength $held_registers] > 0 } {
  set held_wires {}
  foreach register $held_registers {
    select -assert-min 1 w:$register %ci1:+\[Q\] t:\$dff %i
    select -assert-none w:$register %ci1:+\[Q\] t:\$*dff* %i t:\$dff %d
    lappend held_wires w:$register
  }
  select -set held_flops {*}$held_wires {*}[lrepeat [expr {[llength $held_wires] - 1}] %u] \
    %ci1:+\[Q\] t:\$dff %i
  tee -o $::env(REPORTS_DIR)/synth_held.txt select -list @held_flops
  chtype -set \$__sardoal_held_dff @held_flops
}

# Booth multipliers in the named modules, each of which must hold one. Widths are reduced first,
# since elaboration extends the operands to the width of the result.
foreach module [env_var_or_empty SARDOAL_SYNTH_BOOTH] {
  select -assert-min 1 "${module}\$*/t:\$mul"
  wreduce "${module}\$*"
  booth "${module}\$*/t:\$mul"
  select -assert-none "${module}\$*/t:\$mul"
}

# Coarse synthesis with the hierarchy, then keep every module above the minimum size
synth -run coarse:fine -nofsm
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine -nofsm {*}$synth_full_args

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: -nofsm {*}$synth_full_args

chformal -remove
delete t:\$print

# Register names: one net a bit, each flip-flop named after the bit it drives
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Held registers back to plain flip-flops, after the last pass that merges flip-flops
if { [llength $held_registers] > 0 } {
  select -set held_flops t:\$__sardoal_held_dff
  select -assert-min 1 @held_flops
  chtype -set \$dff @held_flops
  simplemap @held_flops
  splitnets
  yosys rename -wire t:\$_*DFF*
  select -assert-none t:\$__sardoal_held_dff
}

# Flip-flops, then the logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
