# Limonite build, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8

FLOW_WORK ?= build/flow
RESULTS = $(FLOW_WORK)/results/sky130hd/limonite/base
KLAYOUT_TECH = build/views/sky130hd.lyt
# The platform sets KLAYOUT_TECH_FILE after the design's settings, so the
# copy with the fill layers is named here.
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) KLAYOUT_TECH_FILE=$(CURDIR)/$(KLAYOUT_TECH)
OPENROAD = openroad -no_splash -exit -threads 12

.PHONY: views synth floorplan place cts grt route eco final handoff signoff ci ci-flow check-floorplan clean-flow

# run-time views of the SRAMs
VIEW_FILES = $(foreach macro,$(SRAM_MACROS),build/views/$(macro).lef build/views/$(macro)_TT_1p8V_25C.lib)

views: $(VIEW_FILES) $(KLAYOUT_TECH)

# Antenna gate area on every input pin, so that the router protects the nets
# that end on the macro.
build/views/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The 0.04 ns slew limit on the address and mask pins is dropped, and the SDC's
# limit holds those pins instead.
build/views/%.lib: $(SRAM_KIT)/lib/%.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The platform's layer map has no entry for metal fill, which then streams to
# the wrong layers. Fill goes to the kit's fill datatype (28) of each metal.
$(KLAYOUT_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed -e "s|layer_map('|layer_map('met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';'|" $< > $@

# stage inputs
# Each stage has a stamp with the checksums of the hooks and constraints that it
# reads and the config.mk lines that set it up. The stamp is rewritten only when
# that content changes, so a stage reruns on a real change and not on a touch.
STAMPS = $(FLOW_WORK)/stamps
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) $(wildcard constraints/*.sdc)
SYNTH_SETTINGS = VERILOG_FILES|SYNTH_[A-Z_]+|ABC_[A-Z_]+|ADDER_MAP_FILE|SDC_FILE
SCAN_HOOKS = $(addprefix flow/,$(shell grep -o 'scan_[a-z_]*\.tcl' flow/config.mk))
FLOORPLAN_INPUTS = flow/layout.tcl flow/floorplan.tcl flow/macro_place.tcl flow/fence.tcl flow/tapcell.tcl \
  flow/pdn.tcl $(SCAN_HOOKS)
FLOORPLAN_SETTINGS = [A-Z_]+_UM|TAP_DISTANCE|[A-Z_]*FLOORPLAN[A-Z_]*|[A-Z_]*MACRO_PLACE[A-Z_]*|TAPCELL_TCL|PDN_TCL|[A-Z_]*ROUTING_LAYER
PLACE_INPUTS = flow/pins.tcl flow/global_place.tcl flow/read_registers.tcl flow/scan_stitch.tcl flow/placed_checks.tcl
PLACE_SETTINGS = PLACE_DENSITY|GPL_[A-Z_]+|[A-Z_]*(IO_PLACEMENT|GLOBAL_PLACE)[A-Z_]*
DETAIL_PLACE_INPUTS = flow/resize.tcl flow/spares.tcl flow/eco_room.tcl flow/detail_place.tcl flow/macro_pins.tcl
DETAIL_PLACE_SETTINGS = [A-Z_]*(RESIZE|DETAIL_PLACE)[A-Z_]*|SLEW_MARGIN|CAP_MARGIN
CTS_INPUTS = flow/cts.tcl flow/clock_trunk.tcl flow/cts_repair.tcl flow/macro_pins.tcl
CTS_SETTINGS = [A-Z_]*CTS[A-Z_]*|[A-Z]+_SLACK_MARGIN
GRT_INPUTS = flow/route_layers.tcl flow/route_repair.tcl
GRT_SETTINGS = GRT_[A-Z_]+|[A-Z_]*GLOBAL_ROUTE[A-Z_]*|ROUTE_ADJUST_[A-Z0-9]+|MAX_REPAIR_ANTENNAS_ITER_GRT
ROUTE_INPUTS =
ECO_INPUTS = flow/rc_corner.tcl flow/extract.tcl flow/eco_common.tcl flow/eco.tcl
ECO_SETTINGS = ECO_[A-Z_]+|HOLD_SLACK_MARGIN
ECO_OUTPUT = 5_4_eco.odb
ROUTE_SETTINGS = [A-Z_]*DETAIL(ED)?_ROUTE[A-Z_]*|MAX_REPAIR_ANTENNAS_ITER_DRT|FILL_CELLS
FINAL_INPUTS = $(KLAYOUT_TECH)
FINAL_SETTINGS = USE_FILL|[A-Z_]*FINAL[A-Z_]*|[A-Z_]*DENSITY_FILL[A-Z_]*

# An input that does not exist stops the build: the final stage's stamp once
# hashed the KLayout technology file before it was written, and so changed on
# the next run and built the final stage again.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ for file in $($(call stamp_name,$*)_INPUTS); do sha1sum $$file || exit 1; done; \
	  grep -E '^export ($($(call stamp_name,$*)_SETTINGS))\b' flow/config.mk || true; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/final.sha: $(KLAYOUT_TECH)

stamp_name = $(shell echo $(1) | tr a-z A-Z)

.PHONY: FORCE
FORCE:

# flow stages, each keeping its database in $(RESULTS)
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha $(VIEW_FILES)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# global placement, where CI stops
place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# slew repair and legal placement, then the clock tree and its timing repair
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/detail_place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

# global routing with its repairs, detailed routing and fill cells
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell

# closure ECO on the routed design: extraction in a session of its own, then the
# repairs that extracted wires still ask for, and routing of the changed nets.
# Its result is the routed design that the final stage takes.
eco: $(RESULTS)/$(ECO_OUTPUT)

# Round n reads 5_4_eco_<n-1>.odb (the fill-cell database for the first), has
# both corners extracted, and writes 5_4_eco_<n>.odb. Rounds go on until one
# finds nothing to repair, at most ECO_ROUNDS of them; the last database is the
# ECO's result, and each round's figures are summed at the end.
ECO_ROUNDS = $(shell sed -n 's/^export ECO_ROUNDS *= *//p' flow/config.mk)
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/limonite/base

$(RESULTS)/$(ECO_OUTPUT): $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	rm -f $@ $(RESULTS)/5_4_eco_*.odb $(RESULTS)/5_4_eco_*.spef $(FLOW_LOGS)/5_4_eco_*.log
	set -e; input=5_3_fillcell.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$${round}_$$corner \
	      ECO_ROUND_INPUT=$$input ECO_RC_CORNER=$$corner ECO_ROUND_SPEF=5_4_eco_$${round}_$$corner.spef; \
	  done; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    ECO_ROUND_INPUT=$$input ECO_ROUND_STEM=5_4_eco_$$round ECO_ROUND_OUTPUT=5_4_eco_$$round.odb; \
	  test -f $(RESULTS)/5_4_eco_$$round.odb; \
	  input=5_4_eco_$$round.odb; \
	  if grep -q '^eco: nothing to repair' $(FLOW_LOGS)/5_4_eco_$$round.log; then break; fi; \
	done; \
	cat $(FLOW_LOGS)/5_4_eco_*.log | scripts/eco_rounds.py; \
	cp $(RESULTS)/$$input $@

$(RESULTS)/5_route.odb: $(RESULTS)/$(ECO_OUTPUT)
	cp $< $@
	$(ORFS) do-5_route.sdc

# second stepping sources: the base revision with the patches of eco/ applied, its
# cases from its own model, and its design.json, in build/eco/source. The copy is
# built afresh every time, and only files whose content changed get new dates.
.PHONY: eco-source
eco-source:
	scripts/eco_source.sh

# second stepping: the patched RTL synthesized alone, the netlist that equivalence
# compares the ECO database with, then the ECO script on the routed base and the
# final stage in a build folder of its own
ECO_SYNTH = build/eco/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH)/results/sky130hd/limonite/base/1_2_yosys.v
ECO_WORK = build/eco/flow
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/limonite/base
ECO_SOURCE = $(CURDIR)/build/eco/source
SECOND_STEPPING_INPUTS = flow/eco_common.tcl eco/second_stepping.tcl
SECOND_STEPPING_SETTINGS = ECO_[A-Z_]+

.PHONY: second-stepping
second-stepping: eco-source
	$(MAKE) --no-print-directory $(ECO_SYNTH_NETLIST) $(ECO_RESULTS)/6_final.gds

$(ECO_SYNTH_NETLIST): $(wildcard build/eco/source/rtl/*.sv) $(VIEW_FILES)
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_SYNTH) \
	  VERILOG_FILES="$(ECO_SOURCE)/rtl/limonite_pkg.sv $$(ls $(ECO_SOURCE)/rtl/*.sv | grep -v limonite_pkg | tr "\n" " ")" \
	  do-yosys-canonicalize do-yosys

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(STAMPS)/second_stepping.sha
	mkdir -p $(ECO_RESULTS)
	rm -f $@
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_base.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_base.sdc
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) ECO_BASE_ODB=5_route_base.odb ECO_BASE_SDC=5_route_base.sdc \
	  run RUN_SCRIPT=$(CURDIR)/eco/second_stepping.tcl RUN_LOG_NAME_STEM=5_5_second_stepping
	test -f $@
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(KLAYOUT_TECH)
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# metal fill, the final database and report, and the GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(KLAYOUT_TECH)
	$(ORFS) do-gds

# hand-off views of both revisions, each in its own folder: GDS, abstract LEF,
# SPEF and Liberty at three corners, netlist, the SDC of each mode and the routed
# database
HANDOFF = build/handoff
handoff: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	for revision in base second_stepping; do \
	  results=$(RESULTS); \
	  [ $$revision = base ] || results=$(ECO_RESULTS); \
	  mkdir -p $(HANDOFF)/$$revision; \
	  for step in slow typical fast shift; do \
	    HANDOFF_STEP=$$step HANDOFF_RESULTS=$$results HANDOFF_OUT=$(HANDOFF)/$$revision $(OPENROAD) scripts/handoff.tcl || exit 1; \
	  done; \
	  cp $$results/6_final.gds $(HANDOFF)/$$revision/limonite.gds; \
	  cp $$results/6_final.odb $(HANDOFF)/$$revision/limonite.odb; \
	done

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# CI: synthesis to global placement, whose hook stops on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or a loose supply, then
# the floorplan targets and signoff's early checks on the placed database. Both
# checks always run, so that one failure does not hide the other.
ci-flow: place
	status=0; \
	$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	signoff run signoff/limonite.toml --early $(RESULTS)/3_3_place_gp.odb --out build/flow_signoff || status=1; \
	exit $$status

# CI: the function checks on the RTL, then the flow through global placement
ci:
	passed=0; failed=0; \
	if signoff run signoff/limonite.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory ci-flow; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both revisions, then sign-off and the project's own checks on each routed design.
# The base revision's sign-off starts once its GDS is written, while the second
# stepping is built beside it, and the second stepping's sign-off starts as soon
# as its GDS is written, beside the base's. Each sign-off takes seven of the 15
# cores; two side by side took 23 GB with their DRC and LVS (run P10), of the
# machine's 48. The floorplan check runs on the global placement and again on the
# routed base, whose spares must still be those placed and outside the second
# stepping's room. The run record's reports follow each sign-off: the worst path
# of each group and the power by part. Every check runs, and the target fails
# when any of them fails. SIGNOFF_FLAGS passes --record to both.
SIGNOFF_FLAGS ?=

signoff: final
	status=0; \
	mkdir -p build/signoff; \
	rm -f build/signoff/second_stepping.status build/signoff/eco.status; \
	( $(MAKE) --no-print-directory second-stepping > build/signoff/second_stepping.log 2>&1; \
	  built=$$?; echo $$built > build/signoff/second_stepping.status; \
	  if [ $$built = 0 ]; then \
	    signoff run signoff/limonite_eco.toml -j 7 $(SIGNOFF_FLAGS) --out build/signoff/eco > build/signoff/eco.log 2>&1; \
	    echo $$? > build/signoff/eco.status; \
	  fi ) & stepping=$$!; \
	signoff run signoff/limonite.toml -j 7 $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_ODB=$(RESULTS)/5_route.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(OPENROAD) scripts/clock_report.tcl || status=1; \
	scripts/four_state_sim.sh || status=1; \
	scripts/scan_shift_sim.sh || status=1; \
	PATH_GROUPS_ODB=$(RESULTS)/6_final.odb PATH_GROUPS_OUT=build/signoff/path_groups $(OPENROAD) scripts/path_groups.tcl || status=1; \
	POWER_OUT=build/signoff/full POWER_ODB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/power_parts.tcl || status=1; \
	wait $$stepping; \
	tail -n 20 build/signoff/second_stepping.log; \
	if [ "$$(cat build/signoff/second_stepping.status)" != 0 ]; then echo "signoff: the second stepping did not build"; exit 1; fi; \
	cat build/signoff/eco.log; \
	[ "$$(cat build/signoff/eco.status)" = 0 ] || status=1; \
	CLOCK_REPORT_ODB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/clock_report.tcl || status=1; \
	PATH_GROUPS_ODB=$(ECO_RESULTS)/6_final.odb PATH_GROUPS_OUT=build/signoff/path_groups_eco PATH_GROUPS_CONFIG=signoff/limonite_eco.toml \
	  $(OPENROAD) scripts/path_groups.tcl || status=1; \
	POWER_OUT=build/signoff/eco POWER_ODB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/power_parts.tcl || status=1; \
	DESIGN_JSON=build/eco/source/design.json FOUR_STATE_WORK=build/four_state_eco scripts/four_state_sim.sh || status=1; \
	SCAN_SIM_WORK=build/scan/sim_eco scripts/scan_shift_sim.sh $(ECO_RESULTS)/6_final.v || status=1; \
	exit $$status

# The release bars on both revisions, side by side, after a recording sign-off
# in the same checkout; nothing may be open.
.PHONY: release
release:
	status=0; \
	mkdir -p build/signoff; \
	signoff run signoff/limonite_eco.toml -j 7 --release --out build/signoff/eco_release > build/signoff/eco_release.log 2>&1 & eco=$$!; \
	signoff run signoff/limonite.toml -j 7 --release --out build/signoff/release || status=1; \
	wait $$eco || status=1; \
	cat build/signoff/eco_release.log; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_WORK) build/views build/flow_signoff
