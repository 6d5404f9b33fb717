#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist in Icarus
# Usage: scripts/scan_shift_sim.sh [NETLIST.v or DATABASE.odb] [scan_chains.txt]
# The run must end in SCAN SHIFT PASS.
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/sky130hd/limonite/base
design="${1:-$results/6_final.v}"
chains="${2:-$(dirname "$design")/scan_chains.txt}"
work="${SCAN_SIM_WORK:-build/scan/sim}"
mkdir -p "$work"

fail() {
  echo "scan shift: FAIL $*"
  exit 1
}

[ -f "$design" ] || fail "netlist $design is missing"
[ -f "$chains" ] || fail "chain file $chains is missing"

# A placed database is written out as a netlist first.
netlist="$design"
if [[ "$design" == *.odb ]]; then
  netlist="$work/$(basename "$design" .odb).v"
  echo "read_db $design
write_verilog $netlist" > "$work/write_netlist.tcl"
  openroad -no_splash -exit -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "netlist not written from $design, see $work/write_netlist.log"
fi

# chain lengths, each chain numbered from position 0 without a gap
lengths=$(awk '
  /^#/ || NF == 0 { next }
  NF != 3 || $1 !~ /^[0-7]$/ { print "bad line " NR ": " $0; bad = 1; exit 1 }
  { count[$1]++; if ($2 + 1 > last[$1]) last[$1] = $2 + 1 }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 8; chain++) {
      if (!count[chain]) { print "chain " chain " is empty"; exit 1 }
      if (last[chain] != count[chain]) { print "chain " chain " positions have gaps or repeats"; exit 1 }
      plusargs = plusargs sprintf("+length%d=%d ", chain, count[chain])
    }
    print plusargs
  }' "$chains") || fail "$chains: $lengths"
echo "scan shift: $lengths"

# The flops get a unit delay on Q. Clock gates and tree buffers have none, so
# each adds a delta cycle, and a zero-delay Q would race the next flop's clock.
cell_models="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift_tb.vvp" \
  "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
  tb/models/*.v "$netlist" tb/scan_shift_tb.sv > "$work/compile.log" 2>&1 \
  || fail "compile, see $work/compile.log"

# shellcheck disable=SC2086
timeout 1200 vvp -n "$work/scan_shift_tb.vvp" $lengths > "$work/shift.log" 2>&1 \
  || fail "simulator failed or timed out, see $work/shift.log"
grep -E '^chain [0-7]:' "$work/shift.log" | head -20 || true
last=$(grep -v -e '^\s*$' -e '\$finish called' "$work/shift.log" | tail -n 1)
[ "$last" = "SCAN SHIFT PASS" ] || fail "$last"
echo "scan shift: pass"
