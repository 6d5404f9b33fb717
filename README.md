# Limonite

Limonite is the random-access collision-resolution engine of an MF-TDMA gateway return-link
demodulator, in SystemVerilog for sky130hd at 82 MHz. Each 1,024-cycle frame it takes one slot
of samples, finds up to two colliding bursts, decodes the strong one with a 32-unit Viterbi
decoder, regenerates and subtracts it, and decodes the weak one from the residual. Every
slot's 23-word record leaves exactly 4,518 cycles after the slot's first sample. The block is
implemented with OpenROAD-flow-scripts and the project's own Tcl hooks, with eight SRAM
macros, full scan in eight chains and clock gating.

![Routed Limonite: eight SRAMs in two rows, met3 (magenta) and met4 (green) signal routing
concentrated in the spine between them, met5 power straps (orange)](runs/limonite_routed.png)

**The design is not signed off.** It is routed to GDS and `signoff run` has run in full. The
checks that still fail are listed in [signoff/pending](signoff/pending) with their figures.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C | 12.195 ns (82 MHz) | WNS +0.239 ns at sign-off, extracted, 5% OCV and 0.37 ns uncertainty | P6 |
| hold at every corner | no negative slack | -0.553 ns at ss, 3 scan_in endpoints (open); functional paths meet hold | P6 |
| register-port clock | 40 ns (25 MHz), asynchronous | met, with every crossing bounded | P6 |
| scan shift | 20 MHz on every clock | setup met in shift mode; hold as above | P6 |
| slot period | 1,024 cycles | 1,024 (sustained workload run) | bench |
| fixed latency | at most 4,600 cycles, one value | 4,518 for every record of every run, spread 0 | bench |
| outline | about 1.6:1 at 46% utilization | 3,076 x 1,934 um die (1.59:1); 46.2% of the core used when routed | P6 |
| cells | about 38,000 planned | 63,580 with 8 macros at the first synthesis (0.425 mm2 of cells), 63,709 in the final synthesis; the ceiling is 76,000 | P1, P6 |
| layers | signals met1 to met4, met5 power only | held by sign-off's routing check | P6 |
| static IR drop | 3% per rail | 0.05% on VDD, 0.04% on VSS, fed over the met5 pins (estimate: SRAM power is assumed) | P6 |
| full scan, clock gating | 8 chains | 8 chains of 828 to 374 flops, shifted clean in simulation of the final netlist; 4 clock gates | P6 |
| DRC, LVS | clean | both clean, with the SRAMs as black boxes; metal density not checked by sign-off | P6 |
| power | none set | 126 mW in the sustained workload at tt (estimate: SRAM power is assumed) | P6 |
| placed timing (first trial netlist) | within 5% of the period | WNS +0.34 ns at global placement | P3 |

Runs P1 to P7 are recorded in [runs/](runs/runs.rst). Bench figures come from
`signoff run signoff/limonite.toml --only bench`. Every path through an SRAM rests on the
macros' typical-only Liberty, so those timing figures, and the SRAM share of power and IR
drop, are estimates.

## Status

RTL freeze: commit 5f99636. The RTL has not changed since. A later change needs a reason
from a report, a review or a failing test. Line and branch coverage are 100% and 99.5%,
and coverage runs in CI.

Closed: the specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)),
the design review ([doc/design_review.rst](doc/design_review.rst)), the reference model, the
full RTL, the testbench (ten runs, every record checked word by word and at its exact cycle),
coverage and mutants at their bars, constraints for both modes, scan stitching, the clock
trees, routing on met1 to met4, the GDS, and the full sign-off run.

Open, each in [signoff/pending](signoff/pending) with its figure:

- hold from three `scan_in` ports into chains that start on an SRAM read register, whose
  clock arrives up to 0.8 ns after the mean arrival that the port budget counts from;
- slew over 0.75 ns at ss on 472 pins with extracted wires, most behind antenna diodes that
  global-route repair added after the last slew repair, worst 1.075 ns on an SRAM data pin;
- the seven `scan_in` ports without a port buffer, two antenna nets into SRAM data pins,
  and one register clock pin at 169 ps of slew at tt against 150 ps;
- one SRAM clock pin 0.505 ns after its registers' mean at ss, against the own clock
  report's 0.5 ns.

An ECO stage on the routed design (`make eco`, [flow/eco.tcl](flow/eco.tcl)) answers the
first three, and its trial run P7 brought hold to -0.053 ns at ss and removed the port-buffer
miss. It also rerouted 35,671 nets to keep the router's pin access, which cost setup on
three `scan_in` paths (-0.34 ns), 14 antenna nets and slew on SRAM address pins (3.2 ns at
ss), so the final stage does not take its database yet. Equivalent mutants that no test can
kill are argued in the design review.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Own checks

These cover what `signoff` does not measure. Each has been seen to fail on a bad input.

| script | what it holds | last result |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, macro orientation and keep-outs, ECO room at the slot buffers, pin sides, routing layers, the eight chains traced from `scan_out` to `scan_in` | pass on P6's placement |
| `scripts/clock_report.tcl` | tree structure, insertion delay and skew of `clk` and `reg_clk` at both corners, SRAM clock pins against their registers, utilization, from the routed database | P6: clk 3.00 to 4.00 ns at ss (skew 1.00 ns), 1.22 to 1.64 ns at ff; reg_clk skew 0.18 ns; one SRAM clock pin 0.505 ns late (open) |
| `scripts/scan_shift_sim.sh` | a pseudo-random pattern shifted through every chain of the final netlist in Icarus with the kit's cell models | pass on P6 and P7, all eight chains |
| `scripts/four_state_sim.sh` | no control output unknown after reset, in a four-state Icarus run of the RTL | pass (single, core_reset, reg_reset runs) |

## Building

Required tools, all on the project's machine image: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the sky130A PDK with
sky130_sram_macros (`$PDK_ROOT`, default /opt/pdk).

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), then the flow through global placement with its checks and signoff's early checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, each rerun only when its inputs' content changes; `route` ends with the ECO stage on the routed design |
| `make signoff` | the whole flow, then `signoff run` and the own checks on the routed design |
| `make handoff` | hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode |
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
| flow/ | ORFS configuration and the project's hooks, ECO stage included |
| scripts/ | the project's own checks, pictures and hand-off views |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and sign-off figures |
