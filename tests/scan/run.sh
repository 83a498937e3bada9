#!/bin/sh
# Scan shift simulation of a netlist (or a flow database) against a chain order file
#
# usage: run.sh NETLIST CHAINS WORK [--keep-going]
# SCAN_CONE=full simulates the whole netlist instead of the logic that acts in shift.
set -eu

netlist=$1
chains=$2
work=$3
keep_going=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan shift FAIL: $file not found"
    exit 1
  fi
done
mkdir -p "$work/cells"

# A database is written out as a netlist first
case $netlist in
  *.odb)
    if ! SCAN_ODB=$netlist SCAN_NETLIST=$work/netlist.v \
        openroad -exit -no_init -no_splash "$here/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
      tail -5 "$work/write_netlist.log"
      echo "scan shift FAIL: cannot write a netlist from $netlist"
      exit 1
    fi
    netlist=$work/netlist.v
    ;;
esac

# The kit has RVT models only. The LVT and SLVT cells share their function, so the models are
# copied under those names. The models have no delays, and a register whose clock passes more
# buffers than its neighbour's would take the neighbour's new output in the same edge. A 10 ps
# clock-to-output delay on every register output keeps the shift free of such races.
for vt in R L SL; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^\([[:space:]]*\)buf (\(QN\?, int_fwire_IQN\?\));/\1buf #0.01 (\2);/' \
      "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v > "$work/cells/${group}_$vt.v"
  done
done

# The chains and the scan enable are checked against the whole netlist
if ! python3 "$here/scan_chains.py" bench --chains "$chains" --netlist "$netlist" \
    --include "$work/scan_chains.svh" $keep_going; then
  echo "scan shift FAIL: chain description does not match the netlist"
  exit 1
fi
if ! python3 "$here/shift_cone.py" --netlist "$netlist" --out "$work/shift_cone.v" --port scan_out; then
  echo "scan shift FAIL: scan enable"
  exit 1
fi
simulated=$work/shift_cone.v
if [ "${SCAN_CONE:-shift}" = full ]; then
  simulated=$netlist
fi

# Icarus skips the models' specify blocks and reports each one it cannot use, so its messages go
# to a log and only a failed build shows them.
if ! iverilog -g2012 -o "$work/scan_tb.vvp" -I "$work" -s scan_tb "$here/scan_tb.sv" "$simulated" \
    "$work"/cells/*.v "$root"/rtl/macros/*.v > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -40
  echo "scan shift FAIL: netlist does not compile"
  exit 1
fi

vvp -n "$work/scan_tb.vvp" > "$work/scan.log" 2>&1 && status=0 || status=$?
cat "$work/scan.log"
grep -q '^scan shift PASS' "$work/scan.log" || status=1
exit $status
