#!/bin/sh
# Four-state reset simulation of the RTL in Icarus
#
# usage: run.sh WORK [CASE]
# CASE is a copy of one RTL file that replaces the file of the same module.
# XPROP_FRONTEND=icarus stops when Icarus rejects the RTL instead of reading it through yosys.
set -eu

work=$1
case_file=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$platform/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$platform/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
mkdir -p "$work"

# Sources
sources=$(ls "$root"/rtl/*.sv)
if [ -n "$case_file" ]; then
  if [ ! -f "$case_file" ]; then
    echo "xprop FAIL: $case_file not found"
    exit 1
  fi
  module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$case_file" | head -1)
  sources=$(echo "$sources" | grep -v "/rtl/$module.sv\$")
  sources="$sources
$case_file"
  echo "xprop: $module from $case_file"
fi
macros=$(ls "$root"/rtl/macros/*.v)

# Icarus on the RTL itself
# The kit models give one 'sorry' for each ifnone path, which only concerns their timing.
status=0
iverilog -g2012 -o "$work/xprop_tb.vvp" -s xprop_tb "$here/xprop_tb.sv" $sources $macros $kit \
  > "$work/compile_rtl.log" 2>&1 || status=$?
if [ $status -eq 0 ]; then
  echo "xprop: Icarus reads the RTL directly"
else
  echo "xprop: Icarus cannot compile these RTL constructs:"
  grep -E ': (error|sorry):' "$work/compile_rtl.log" | grep -v -e 'ifnone with an edge-sensitive' \
    -e 'constant selects in always_' | sed "s|^$root/||; s|^|  |" || true
  if [ "${XPROP_FRONTEND:-yosys}" = icarus ]; then
    echo "xprop FAIL: RTL does not compile in Icarus"
    exit 1
  fi

  # Fallback: yosys (read_slang) elaborates the same sources into a flat Verilog netlist with
  # processes as multiplexers, which Icarus simulates in four states. The multiplexers pass an
  # unknown select on as unknown, as gates would, where an RTL if would take the else branch.
  echo "xprop: the RTL is read through yosys read_slang instead"
  {
    echo "read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    echo "read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
    echo "read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"
    echo "read_verilog -lib" $macros
    echo "read_slang --threads 3 --top sardoal_dpd" $sources
    echo "hierarchy -top sardoal_dpd"
    echo "proc"
    echo "bwmuxmap"
    echo "opt_clean"
    echo "write_verilog $work/sardoal_dpd_elab.v"
  } > "$work/elaborate.ys"
  if ! yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1; then
    grep -i -E 'error' "$work/elaborate.log" | head -20
    echo "xprop FAIL: yosys cannot elaborate the RTL"
    exit 1
  fi
  if ! iverilog -g2012 -o "$work/xprop_tb.vvp" -s xprop_tb "$here/xprop_tb.sv" "$work/sardoal_dpd_elab.v" \
      $macros $kit > "$work/compile_elab.log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive' "$work/compile_elab.log" | head -40
    echo "xprop FAIL: elaborated netlist does not compile"
    exit 1
  fi
fi

status=0
vvp -n "$work/xprop_tb.vvp" > "$work/xprop.log" 2>&1 || status=$?
cat "$work/xprop.log"
grep -q '^xprop PASS' "$work/xprop.log" || status=1
exit $status
