#!/usr/bin/env bash
# shift-mode flush of every scan chain
# usage: run.sh NETLIST [CHAIN_REPORT]
set -euo pipefail
netlist="$1"
report="${2:-$(dirname "$netlist")/scan_chains.txt}"
work="${SCAN_WORK:-build/scan}"
mkdir -p "$work"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

# the kit ships RVT models only, and the other flavours share their functions
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"

# give every flop output 10 ps, because the models have no delay and a flop
# deep in a buffered clock tree would otherwise take its neighbour's new value
sed -E 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/sequential.v"
models=("$work/sequential.v" "$kit/empty.v")
for file in "$kit"/asap7sc7p5t_*.v; do
  [[ "$file" == *_SEQ_* ]] || models+=("$file")
done

# chain lengths as the stitch reported them
lengths=$(awk '{ for (i = 1; i <= NF; i++) if ($i == "lengths") for (j = i + 1; j <= NF; j++) printf "+length%d=%s ", j - i - 1, $j }' "$report")
if [[ -z "$lengths" ]]; then
  echo "no chain lengths in $report"
  echo "SCAN FAIL"
  exit 1
fi

iverilog -g2012 -o "$work/scan.vvp" -s toe_scan_tb \
  tests/scan/toe_scan_tb.sv "$work/netlist.v" sim/*.sv "${models[@]}"
vvp -n "$work/scan.vvp" $lengths | tee "$work/scan.log"
tail -n 1 "$work/scan.log" | grep -q '^SCAN PASS$'
