# Limonite

Limonite is the random-access collision-resolution engine of an MF-TDMA gateway return-link
demodulator, in SystemVerilog for sky130hd at 82 MHz. Each 1,024-cycle frame it takes one slot
of samples, finds up to two colliding bursts, decodes the strong one with a 32-unit Viterbi
decoder, regenerates and subtracts it, and decodes the weak one from the residual. Every
slot's 23-word record leaves exactly 4,518 cycles after the slot's first sample. The block is
implemented with OpenROAD-flow-scripts and the project's own Tcl hooks, with eight SRAM
macros, full scan in eight chains and clock gating. It is delivered in two revisions: the
base revision, and the second stepping, a functional ECO on the base's routed database that
subtracts the strong burst only when its CRC passed and flags the skipped subtraction in the
record.

![Routed Limonite (run P19): eight SRAMs in two rows, met3 (magenta) and met4 (green) signal routing
concentrated in the spine between them, met5 power straps (orange)](runs/p19_routed.png)

**Main builds release 1.1, which is in progress and not signed off.** Release 1.1 recovers
power: the locked limits now ask for at most 110 mW on the workload at tt (release 1.0 drew
126.2 mW), and sign-off fails until the base and the second stepping are built and signed
off again. The last signed-off release is 1.0, whose figures follow.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | a1f7cde (tag `v1.0`); its sign-off ran at 5a93cd8 on a base built to the fill cells at 4326069 | P10 | both revisions signed off at 82 MHz |
| 1.1 | not yet released | | clock gates on every SRAM port and on the banks that hold (53 gates), a clock tree designed for its load, spare gates, `scan_enable` timed in shift mode, worst path of each group in the records |

A release's commit stays buildable with `make signoff` from an empty build folder. The tag
`v1.0` is made in this repository but may not travel with a copy of it, so the table names
the commits.

## Targets and results

Figures from run P10: a clean clone at commit 4326069 built the base revision to its
fill-cell database (15:14 to 17:44), then took main at 5a93cd8, whose changes touch only the
closure ECO and later stages, and ran `make signoff SIGNOFF_FLAGS=--record` (see the run
record for the order of events). Wall clock from the empty build folder: 5 h 19 min to the base revision's
verdict and 6 h 21 min to the second stepping's, on 8 threads. Every path through an SRAM rests on the macros'
typical-only Liberty, so those timing figures, and the SRAM share of power and IR drop, are
estimates.

| target | specification | base revision (P10) | second stepping (P10) |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C | 12.195 ns (82 MHz) | WNS +0.008 ns at sign-off (`scan_in[0]` into a scan flop), extracted, 5% OCV and 0.37 ns uncertainty; register to register on `clk` +2.634 ns | WNS +0.009 ns |
| hold at every corner | no negative slack | worst +0.084 ns (ff), met in both modes | worst +0.084 ns (ff) |
| register-port clock | 40 ns (25 MHz), asynchronous | met, every crossing bounded | met |
| scan shift | 20 MHz on every clock | met in shift mode; 8 chains shift clean in simulation | same |
| slot period | 1,024 cycles | 1,024 (sustained workload) | 1,024 |
| fixed latency | at most 4,600 cycles, one value | 4,518 in every record, spread 0 | 4,518, spread 0 |
| outline | about 1.6:1 at 46% utilization, die at most 5,950,000 um2 | 3,076 x 1,934 um (1.59:1, 5,948,777 um2), 46.1% | same outline |
| cells | about 64,000 (corrected from 38,000, see the plan) | 63,709 in synthesis with 8 macros; 72,277 placed | 72,298 placed |
| layers | signals met1 to met4, met5 power only | held by sign-off's routing check | held |
| static IR drop | 3% per rail (1% for the block) | 0.048% worst rail (estimate: SRAM power is assumed) | 0.048% (estimate) |
| slew, capacitance | Liberty and 0.75 ns | 0 pins over at every corner, in both modes | 0 pins over |
| antennas | none | clean | clean |
| clock tree | aims in the plan | clk 3.16 to 3.90 ns at ss (spread 0.74), reg_clk spread 0.13 ns; SRAM pins -0.41 to +0.38 ns from the mean | unchanged |
| DRC, LVS | clean | both clean, SRAMs as the kit's black boxes; metal density not checked by sign-off | both clean; equivalence with the patched RTL proved |
| power | none set in 1.0; at most 110 mW from 1.1 | 126.2 mW in the sustained workload at tt (estimate) | 126.2 mW (estimate) |
| ECO size | at most 300 cells added or moved | | 13 added and 0 moved by sign-off's count (21 with the 8 antenna diodes, by the script's); 23 nets rerouted; ports, pins, outline, clock tree and placement unchanged |
| closure ECO | nets rerouted under 1% | 38 cells added, 30 moved, 57 resized; 240 of 69,147 nets (0.35%) | |

The register-to-register figure comes from `scripts/path_groups.tcl` on release 1.0's
database rebuilt at its release commit, which gave the same sign-off figures as P10 (setup
+0.008 ns, hold +0.084 ns, 126.2 mW). Bench figures come from the bench check of the same
sign-off run. Runs P1 to P19 are recorded in
[runs/](runs/runs.rst).

## Status

Release 1.1 so far, on main:

- Run P19 (the newest layout, at a2255d8 from an empty build folder, sign-off at e79ea0b,
  which changes no flow input) laid out the base with the two port mends below and ran the
  second stepping's unchanged script on it. `make signoff` gave 27 passed checks on the
  base and 28 on the second stepping, electrical, drc, lvs and equivalence among them, with
  setup +0.224 ns at ss and 83.3 mW (estimate). Both revisions are not signed off: slack
  fails on hold from `scan_in[0]` into a chain head (-0.311 ns at ss, 4 to 7 `scan_in`
  endpoints), record fails because the figures moved on purpose, and the clock report's
  SRAM pin check fails (soft buffer port 1 +0.818 ns from the mean at ss). These stand in
  signoff/pending. The second stepping added 15 cells and moved none by sign-off's count.
  Flow 3 h 36 min, sign-off of both revisions 1 h 28 min, on 12 threads.

- RTL: the freeze of release 1.0 (commit 5f99636) was opened twice: for clock gating, on the
  reason of the power report, and for two defects at the ports, in both revisions. A pass
  whose LLRs were all zero decoded to the all-zero word, which CRC-16/XMODEM accepts, so a
  record could show a passed CRC for a burst that was not there; a CRC now counts as passed
  only when the decoded bits hold a 1 (plan, Viterbi decoder). A counter read or commit
  could be acknowledged while the core was in reset, with its answer from before the
  reset; the register side's synchronizer of the core's has-a-set level is now reset with
  the core. The bench has a test for each, which fails on the RTL before the mend. The
  bench, coverage, mutants (the same five survivors as 1.0) and the four-state runs pass on
  the mended RTL, and the second stepping's patches apply unchanged and its bench passes.
- Power: sign-off's power check reads 83.8 mW on run P16's base (the first full run on the
  frozen outline) and 81.7 mW on P14's, against the goal of 110 mW (release 1.0: 126.2 mW);
  P14 by part: macros 71.6 to 48.1 mW, clock 21.6 to 10.6, sequential 21.0 to 11.2,
  combinational 11.9 to 11.8. These are estimates, since the SRAMs' share rests on their
  typical-only views, and neither run is signed off.
- Clock tree: each gate gets a copy at each group of its registers, and every subtree is fed
  by arrival (plan, Clock trees). Run P14 failed three checks, all from the tree. Run P16
  sized every clock driver by its
  net's slew at ss, cut the builder's heaviest nets, gave early gated port registers delay
  buffers and far free registers leaves of their own: the clock pins over the 0.75 ns slew
  limit at ss went from 142 to 20, all on one reach line's net that the router loaded with
  18 antenna diodes, and sign-off's clocks check (clock-pin slew at tt, port registers)
  passed. `make signoff` on P16 (without `--record`) gave 27 passed checks on the base, drc
  and lvs among them, and failed slack, electrical and record (the figures moved on
  purpose); the second stepping failed the same two timing checks. P16 still misses setup
  on three `scan_in` paths into chain heads (worst -0.107 ns at ss, `scan_in[6]`), whose
  registers came out up to 0.7 ns before the reference register on the routed database,
  and its SRAM pins came out up to +0.9 ns from the mean at the tree stage.
  Two later changes, tried on P16's placement to global route (trials T5, T6 and run P17),
  feed each SRAM pin again by its measured arrival and score the feed lines at their
  measured delay: every SRAM pin within -0.24 to +0.31 ns of the mean and the subtrees
  within -0.08 to +0.34 ns of the target at the tree stage; P17's global route has no
  overflow, setup -0.23 ns (`scan_in` into a chain head) and hold -0.09 ns before the
  closure ECO. Chain ends may now sit on the SRAM read registers again (plan, Scan), which
  brings four chains' heads from 560 to 970 um to under 100 um of their pins; P19 (first
  item) is the first run through sign-off with that change and the tree's later steps.
- Outline: the floorplan holds release 1.0's core; P16 ran on it (die 3,076.02 x 1,933.92 um,
  45% used after placement); P14 and P15 ran on a die 0.6% smaller, taken from the gated
  netlist's estimate.
- Spare gates: 74 clusters (814 gates) placed after the repair sweep; the floorplan check
  passed on P14's placed and routed base, none in the second stepping's room.
- `scan_enable` is now timed in shift mode: on release 1.0's database shift setup from it is
  +31.956 ns and hold +0.541 ns (`signoff run --only timing`).
- Second stepping: the unchanged ECO script on P16's routed base added 19 cells, moved none
  and rerouted 21 nets; its equivalence with the patched RTL, sign-off's frozen check and lvs
  passed, and it fails the same two timing checks as the base.
- Closure ECO: two faults of the timer stopped P16's ECO (a freed path end, then a crash
  while seeding arrivals on 12 threads); the script now reads its hold ends out first and
  times on one thread. P16 took its second round's result by hand (run record).
- Run on 1.1 netlists: the scan shift simulation of P14's and P16's final netlists passes,
  all eight chains. The four-state runs take the RTL of each revision, not a netlist.
- Release run: not yet made. The latest sign-off of main's code is P19's (first item), which
  fails on the misses listed in signoff/pending. Release 1.1 is made by one
  `make signoff SIGNOFF_FLAGS=--record` at one commit from an empty build folder, then
  `make release` (`signoff run --release` on both revisions) in the same checkout, and a
  commit that adds only the records, figures, pictures and this README. P19's stage times
  put the recording run at about 5 h 5 min, and the `--release` pass after it at about
  1 h 30 min more.

Known from release 1.0 and still open: the closure ECO reads the `scan_in` paths about
0.12 ns worse than sign-off, because with both corners loaded it picks another reference
register for the port budgets, and the last of its rounds is not extracted again before
sign-off; equivalent mutants are argued in the design review without a proof.

CI runs `make ci` from `.ci/run`: the lock, design, bench, coverage and mutant checks on the
RTL, then the flow through global placement with the floorplan check and sign-off's early
checks. Its last landing took 2,570 s (43 minutes) in all, global placement most of it. The
project aims at 20 minutes and does not reach it.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Own checks

These cover what `signoff` does not measure. Each has been seen to fail on a bad input.

| script | what it holds | last result (P10) |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, macro orientation and keep-outs, ECO room at the slot buffers, spare gates (count against the placement's record, none in the ECO room), pin sides, routing layers, the eight chains traced from `scan_out` to `scan_in`; on the placed and on the routed base | pass (P10); on 1.1 (P12's tree database) pass |
| `scripts/clock_report.tcl` | tree structure, insertion delay and spread of both clocks at both corners, SRAM clock pins against their registers, chain ends, utilization, on the routed database | pass on both revisions; base: clk 3.16 to 3.90 ns at ss, 1.27 to 1.59 ns at ff; reg_clk 1.38 to 1.51 ns at ss; chain ends within 0.32 ns of the mean |
| `scripts/scan_shift_sim.sh` | a pseudo-random pattern shifted through every chain of the final netlist in Icarus with the kit's cell models | pass on both revisions, all eight chains |
| `scripts/four_state_sim.sh` | no control output unknown after reset, in a four-state Icarus run of each revision's RTL, not of a netlist | pass on both revisions' RTL (single, core_reset, reg_reset runs) |

Reports for the run records, written by `make signoff` beside the checks:
`scripts/path_groups.tcl` (worst setup at ss and hold at ff of each path group in each mode,
one corner a session) and `scripts/power_parts.tcl` (sign-off's power by part, the clock
network split into its cells, wires and pins). `scripts/register_activity.sh` measures each
register bank's and SRAM port's activity in the workload on the RTL, and
`scripts/clock_tree_picture.tcl` with its `.py` draws the tree over the floorplan.

## Building

Required tools, all on the project's machine image: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the sky130A PDK with
sky130_sram_macros (`$PDK_ROOT`, default /opt/pdk).

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), then the flow through global placement with its checks and signoff's early checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | base revision flow stages on 12 threads, each rerun only when its inputs' content changes; `route` ends with the closure ECO on the routed design (`make eco`) |
| `make eco-source` | the second stepping's sources: the patches of eco/ applied to a copy under build/eco/source, with its cases from its own model |
| `make second-stepping` | the second stepping: its RTL synthesized for equivalence, and `eco/second_stepping.tcl` on the base's routed database, to GDS |
| `make signoff` | both revisions, then `signoff run` on each (signoff/limonite.toml, signoff/limonite_eco.toml), the second stepping's beside the base's, and the own checks on each routed design; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make release` | `signoff run --release` on both revisions side by side, after a recording `make signoff` in the same checkout |
| `make handoff` | hand-off views of both revisions: GDS, LEF, SPEF and Liberty at three corners, netlist, SDC per mode, routed database |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `python3 model/make_cases.py` | regenerates the bench's case files in tests/cases |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench, the scan shift bench and the SRAM simulation models |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated bench inputs and expected records |
| constraints/ | SDC for the functional and scan-shift modes, and the flow's view of them |
| flow/ | ORFS configuration and the project's hooks, closure ECO included |
| eco/ | the second stepping: RTL, model, case and bench patches, and the ECO script |
| scripts/ | the project's own checks, pictures and hand-off views |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and sign-off figures |
