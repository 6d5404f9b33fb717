# Limonite second stepping, the functional ECO on the routed base revision

include = "signoff/limonite_eco.limits.toml"
design = "build/eco/source/design.json"

# the second stepping's layout, on the routed base revision; -D results=... and
# -D base=... name other builds
[vars]
results = "build/eco/flow/results/sky130hd/limonite/base"
base = "build/flow/results/sky130hd/limonite/base"

# synth is the patched RTL synthesized alone, the netlist that equivalence compares
# the ECO database with
[files]
synth = "build/eco/synth/results/sky130hd/limonite/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Macros, pins and the clock tree are frozen, and no base cell moves. The ECO adds
# combinational gates only, so no flop joins a leaf or a chain.
[frozen]
start = "$base/5_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "second stepping as a functional ECO: only the write gate, the skip flag's gates and a buffer for the held bit's long net are added"

# the specification's ECO limit
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the antenna gate area that the flow's LEF copies add to each input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_sram/addr0", "*u_sram/addr1", "*u_sram/wmask0"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, which no sky130hd cell drives; the SDC's max transition holds them instead"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its two-flop reset synchronizer (u_core_reset, u_port_reset)"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets released through shift"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the core's reset clears the register side's synchronizer of the core's has-a-set level at once, so no access is acknowledged on an answer from before the reset; the release comes while that level is low, since the core holds no set until a resend has crossed after it"

# settings and counter crossing between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.request", "u_register_file.acknowledge", "u_register_file.core_has_settings"]
reason = "request and acknowledge of the four-phase handshake, and the core's has-a-set level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.payload_*", "u_register_file.counter_select", "u_register_file.returned_data"]
reason = "payload registers hold still while a transfer is open and are taken on the synchronized request or acknowledge"

# scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis, and the RTL drives scan_out low until then"
