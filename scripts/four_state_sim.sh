#!/usr/bin/env bash
# Four-state RTL simulation in Icarus: the bench fails if res_valid or reg_ack
# is unknown after reset, and the run must end in BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."

runs="${*:-single core_reset reg_reset}"
design="${DESIGN_JSON:-design.json}"
work="${FOUR_STATE_WORK:-build/four_state}"
mkdir -p "$work"

cell_models="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
cases=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' "$design")

# The kit's cell library is read for the clock-gate cell only.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s limonite_tb -o "$work/limonite_tb.vvp" \
  "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
  tb/models/*.v $rtl_files $bench_files

status=0
for run in $runs; do
  log="$work/$run.log"
  if ! timeout 600 vvp -n "$work/limonite_tb.vvp" "+test=$run" "+cases=$cases" > "$log" 2>&1; then
    echo "four-state $run: simulator failed or timed out"
    status=1
    continue
  fi
  last=$(grep -v -e '^\s*$' -e '$finish called' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "four-state $run: pass"
  else
    echo "four-state $run: $last"
    status=1
  fi
done
exit $status
