# Limonite build, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8

FLOW_WORK = build/flow
RESULTS = $(FLOW_WORK)/results/sky130hd/limonite/base
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK)
OPENROAD = openroad -no_splash -exit -threads 8

.PHONY: views synth floorplan place ci ci-flow check-floorplan clean-flow

# run-time views of the SRAMs
VIEW_FILES = $(foreach macro,$(SRAM_MACROS),build/views/$(macro).lef build/views/$(macro)_TT_1p8V_25C.lib)

views: $(VIEW_FILES)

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

# flow stages, each keeping its database in $(RESULTS)
synth: views
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) 3_3_place_gp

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
	status=0; \
	signoff run signoff/limonite.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function || status=1; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_WORK) build/views build/flow_signoff
