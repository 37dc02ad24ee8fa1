#!/usr/bin/env bash
# four-state netlist simulation: no control output is unknown after reset
# usage: run.sh NETLIST [+bad]
set -euo pipefail
netlist="$1"
shift
work="build/xcheck"
mkdir -p "$work"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

# the kit ships RVT models only, and the other flavours share their functions
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"

iverilog -g2012 -o "$work/xcheck.vvp" -s toe_xcheck_tb \
  tests/xcheck/toe_xcheck_tb.sv "$work/netlist.v" sim/*.sv "$kit"/asap7sc7p5t_*.v
vvp -n "$work/xcheck.vvp" "$@" | tee "$work/xcheck.log"
grep -v '^$finish' "$work/xcheck.log" | tail -n 1 | grep -q '^XCHECK PASS$'
