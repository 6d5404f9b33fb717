# Limonite

Limonite is the random-access collision-resolution engine of an MF-TDMA gateway return-link
demodulator, in SystemVerilog for sky130hd at 82 MHz. Each 1,024-cycle frame it takes one slot
of samples, finds up to two colliding bursts, decodes the strong one with a 32-unit Viterbi
decoder, regenerates and subtracts it, and decodes the weak one from the residual. Every
slot's 23-word record leaves exactly 4,518 cycles after the slot's first sample. The block is
implemented with OpenROAD-flow-scripts and the project's own Tcl hooks, with eight SRAM
macros.

![Placement of Limonite: eight SRAMs in two rows, the detector (cyan) at the west end, the
ACS array (orange) in its region between the survivor memories](runs/limonite_placed.png)

**The design is not signed off.** The trial netlist is placed; scan stitching, the clock
tree, routing and the sign-off run follow.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C | 12.195 ns (82 MHz) | WNS +0.34 ns at global placement, ideal clocks, no scan yet | P3 |
| hold at ff | no negative slack | +0.08 ns at global placement, ideal clocks | P3 |
| register-port clock | 40 ns (25 MHz), asynchronous | minimum period 20.4 ns at placement | P3 |
| slot period | 1,024 cycles | 1,024 (sustained workload run) | bench |
| fixed latency | at most 4,600 cycles, one value | 4,518 for every record of every run | bench |
| outline | about 1.6:1 at 46% utilization | 3,056 x 1,912 um core (1.60:1); 44.6% placed, 46.4% expected routed | P1, P3 |
| cells | about 38,000 planned | 63,580 with 8 macros (0.425 mm2 of cells) | P1 |
| layers | signals met1 to met4, met5 power only | set in the flow; not yet checked on a routed design | |
| static IR drop | 3% per rail | not yet measured | |
| full scan, clock gating | 8 chains | clock gates in place; chains not yet stitched | |

Runs P1 to P3 are recorded in [runs/](runs/runs.rst). The bench figures come from
`signoff run signoff/limonite.toml --only bench`. Figures that rest on the SRAMs' typical-only
Liberty are estimates.

## Status

Closed: the specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)),
the reference model, the full RTL, the testbench (ten runs, every record checked word by word
and at its exact cycle), coverage and mutants at their bars, the constraints for both modes,
and the flow through global placement with setup met at the slow corner.

Open: scan stitching, the clock tree, routing, GDS and the full sign-off run. The open items
are listed in [signoff/pending](signoff/pending). The design is one flat level, so flat timing
across a hierarchy does not apply.

## Building

Required tools, all on the project's machine image: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the sky130A PDK with
sky130_sram_macros (`$PDK_ROOT`, default /opt/pdk).

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), then the flow through global placement with its checks and signoff's early checks |
| `make synth`, `make floorplan`, `make place` | flow stages; each keeps its database under build/flow |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/make_cases.py` | regenerates the bench's case files in tests/cases |
| `scripts/four_state_sim.sh` | four-state Icarus run: no control output unknown after reset |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench and the SRAM simulation models |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated bench inputs and expected records |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | ORFS configuration and the project's hooks |
| scripts/ | the project's own checks and pictures |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
