#!/bin/sh
# Four-state reset simulation of the RTL in Icarus
#
# usage: run.sh WORK [CASE]
# CASE is a copy of one RTL file that replaces the file of the same module.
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
if ! iverilog -g2012 -o "$work/xprop_tb.vvp" -s xprop_tb "$here/xprop_tb.sv" $sources $macros $kit \
    > "$work/compile_rtl.log" 2>&1; then
  grep -E ': (error|sorry):' "$work/compile_rtl.log" | grep -v -e 'ifnone with an edge-sensitive' \
    -e 'constant selects in always_' | sed "s|^$root/||; s|^|  |" || true
  echo "xprop FAIL: Icarus cannot compile the RTL"
  exit 1
fi
echo "xprop: Icarus reads the RTL directly"

status=0
vvp -n "$work/xprop_tb.vvp" > "$work/xprop.log" 2>&1 || status=$?
cat "$work/xprop.log"
grep -q '^xprop PASS' "$work/xprop.log" || status=1
exit $status
