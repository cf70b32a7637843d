# Golconda-DEMOD: synthesis, the flow to GDS, the hand-off views and sign-off.
#
# A stage reruns when the content of its own scripts and settings changes, or when the stage before it
# has run again. Its stamp holds the hashes of the scripts and settings files that it reads and is
# rewritten only when a hash differs, so a new date alone reruns nothing. The stamps are taken under
# make -n too (the + in their recipe), which therefore names exactly the stages that would run.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp

B := build/flow
THREADS := 8
OPENROAD := openroad -threads $(THREADS) -exit -no_init
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc

define stamp
+@mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Settings files of each stage. A stage reads only these (FLOW_SETTINGS, see flow/settings.tcl) and its
# stamp hashes them. Every OpenROAD stage reads the kit and the layers through flow/common.tcl, which
# sets the routing layers and the wire models of the parasitic estimates, so a layer change reruns
# everything from the floorplan. The stages that call check_stage read the power grid's file for the
# names of the supply nets. Otherwise a stage reads its own file and:
#   pdn       the floorplan's macro halo
#   place     synthesis's buffer cell for the port buffers, its own buffers file, the repair margins, and
#             global placement's density for its re-spread
#   cts       the repair margins, shared with the global-route and ECO stages
#   groute    the repair margins
#   eco       the diode, the antenna rounds of detailed routing, and extraction for its parasitics
#   corners   extraction, and the typical corner of the views file
S := flow/settings
OPENROAD_SETTINGS := $(S)/kit.tcl $(S)/layers.tcl
SYNTH_SETTINGS := $(S)/kit.tcl $(S)/synth.tcl
FLOORPLAN_SETTINGS := $(OPENROAD_SETTINGS) $(S)/floorplan.tcl
SCAN_SETTINGS := $(OPENROAD_SETTINGS)
TAP_SETTINGS := $(OPENROAD_SETTINGS) $(S)/tap.tcl
PDN_SETTINGS := $(OPENROAD_SETTINGS) $(S)/floorplan.tcl $(S)/pdn.tcl
GPLACE_SETTINGS := $(OPENROAD_SETTINGS) $(S)/place.tcl
STITCH_SETTINGS := $(OPENROAD_SETTINGS) $(S)/pdn.tcl $(S)/scan.tcl
PLACE_SETTINGS := $(OPENROAD_SETTINGS) $(S)/pdn.tcl $(S)/synth.tcl $(S)/buffers.tcl $(S)/repair.tcl $(S)/place.tcl \
	$(S)/spread.tcl
CTS_SETTINGS := $(OPENROAD_SETTINGS) $(S)/pdn.tcl $(S)/cts.tcl $(S)/repair.tcl
GROUTE_SETTINGS := $(OPENROAD_SETTINGS) $(S)/pdn.tcl $(S)/groute.tcl $(S)/repair.tcl
ROUTE_SETTINGS := $(OPENROAD_SETTINGS) $(S)/route.tcl $(S)/route_schedule.tcl
ECO_SETTINGS := $(OPENROAD_SETTINGS) $(S)/pdn.tcl $(S)/groute.tcl $(S)/route.tcl $(S)/route_schedule.tcl $(S)/repair.tcl $(S)/eco.tcl \
	$(S)/extraction.tcl
FINISH_SETTINGS := $(OPENROAD_SETTINGS) $(S)/pdn.tcl $(S)/finish.tcl
GDS_SETTINGS := $(S)/kit.tcl
CORNER_SETTINGS := $(OPENROAD_SETTINGS) $(S)/extraction.tcl $(S)/views.tcl

.PHONY: all views synth floorplan scan tap pdn gplace stitch place cts groute route eco finish gds corners handoff \
	check early clock_report signoff clean FORCE
all: handoff

# A stage that writes several files is known to make by the first of them, since make -n (GNU make 4.4)
# does not follow a grouped target on to the stages after it.

# SRAM views, run-time copies of the kit's LEF and Liberty files
VIEWS := $(B)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
views: $(VIEWS)
$(B)/views/inputs.sha: flow/views.tcl FORCE
	$(stamp)
$(VIEWS): $(B)/views/inputs.sha
	tclsh flow/views.tcl $(B)/views

# synthesis
# Synthesis reads only the file list of design.json, so its stamp hashes that list and not the bench's
# runs that design.json also holds.
synth: $(B)/synth/demod.v
$(B)/synth/files.txt: design.json FORCE
	+@mkdir -p $(@D); printf '%s\n' $(RTL) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(B)/synth/inputs.sha: $(B)/synth/files.txt $(RTL) flow/synth.tcl flow/unit_report.py flow/settings.tcl $(SYNTH_SETTINGS) FORCE
	$(stamp)
$(B)/synth/demod.v: $(B)/synth/inputs.sha $(VIEWS)
	FLOW_SETTINGS="$(SYNTH_SETTINGS)" yosys -q -l $(B)/synth/synth.log -c flow/synth.tcl
	python3 flow/unit_report.py $(B)/synth/stat.json > $(B)/synth/units.txt
	cat $(B)/synth/units.txt

# floorplan: outline, macros, keep-out, pins
floorplan: $(B)/1_floorplan.odb
$(B)/1_floorplan.sha: flow/floorplan.tcl $(COMMON) $(FLOORPLAN_SETTINGS) FORCE
	$(stamp)
$(B)/1_floorplan.odb: $(B)/1_floorplan.sha $(B)/synth/demod.v
	FLOW_SETTINGS="$(FLOORPLAN_SETTINGS)" $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/1_floorplan.log

# scan flops
scan: $(B)/2_scan.odb
$(B)/2_scan.sha: flow/scan.tcl $(COMMON) $(SCAN_SETTINGS) FORCE
	$(stamp)
$(B)/2_scan.odb: $(B)/2_scan.sha $(B)/1_floorplan.odb
	FLOW_SETTINGS="$(SCAN_SETTINGS)" $(OPENROAD) flow/scan.tcl 2>&1 | tee $(B)/2_scan.log

# tap cells
tap: $(B)/3_tap.odb
$(B)/3_tap.sha: flow/tap.tcl $(COMMON) $(TAP_SETTINGS) FORCE
	$(stamp)
$(B)/3_tap.odb: $(B)/3_tap.sha $(B)/2_scan.odb
	FLOW_SETTINGS="$(TAP_SETTINGS)" $(OPENROAD) flow/tap.tcl 2>&1 | tee $(B)/3_tap.log

# power grid
pdn: $(B)/4_pdn.odb
$(B)/4_pdn.sha: flow/pdn.tcl $(COMMON) $(PDN_SETTINGS) FORCE
	$(stamp)
$(B)/4_pdn.odb: $(B)/4_pdn.sha $(B)/3_tap.odb
	FLOW_SETTINGS="$(PDN_SETTINGS)" $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/4_pdn.log

# global placement
gplace: $(B)/5_gplace.odb
$(B)/5_gplace.sha: flow/gplace.tcl $(COMMON) $(GPLACE_SETTINGS) FORCE
	$(stamp)
$(B)/5_gplace.odb: $(B)/5_gplace.sha $(B)/4_pdn.odb
	FLOW_SETTINGS="$(GPLACE_SETTINGS)" $(OPENROAD) flow/gplace.tcl 2>&1 | tee $(B)/5_gplace.log

# scan chains
stitch: $(B)/6_stitch.odb
$(B)/6_stitch.sha: flow/stitch.tcl $(COMMON) $(STITCH_SETTINGS) FORCE
	$(stamp)
$(B)/6_stitch.odb: $(B)/6_stitch.sha $(B)/5_gplace.odb
	FLOW_SETTINGS="$(STITCH_SETTINGS)" $(OPENROAD) flow/stitch.tcl 2>&1 | tee $(B)/6_stitch.log

# port buffers, repair and detailed placement
place: $(B)/7_place.odb
$(B)/7_place.sha: flow/place.tcl $(COMMON) $(PLACE_SETTINGS) FORCE
	$(stamp)
$(B)/7_place.odb: $(B)/7_place.sha $(B)/6_stitch.odb
	FLOW_SETTINGS="$(PLACE_SETTINGS)" $(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/7_place.log

# clock trees and repair against them
cts: $(B)/8_cts.odb
$(B)/8_cts.sha: flow/cts.tcl scripts/clock_report.tcl $(COMMON) $(CTS_SETTINGS) FORCE
	$(stamp)
$(B)/8_cts.odb: $(B)/8_cts.sha $(B)/7_place.odb
	FLOW_SETTINGS="$(CTS_SETTINGS)" $(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/8_cts.log

# global routing, repair on its parasitics, antennas
groute: $(B)/9_groute.odb
$(B)/9_groute.sha: flow/groute.tcl flow/route_common.tcl $(COMMON) $(GROUTE_SETTINGS) FORCE
	$(stamp)
$(B)/9_groute.odb: $(B)/9_groute.sha $(B)/8_cts.odb
	GROUTE_PART=route FLOW_SETTINGS="$(GROUTE_SETTINGS)" $(OPENROAD) flow/groute.tcl 2>&1 | tee $(B)/9_groute.log
	GROUTE_PART=repair FLOW_SETTINGS="$(GROUTE_SETTINGS)" $(OPENROAD) flow/groute.tcl 2>&1 | tee -a $(B)/9_groute.log

# detailed routing
route: $(B)/10_route.odb
# A run that continues from a snapshot ends after a few iterations with 10_route.continue, and the stage
# runs again (flow/snapshots.tcl).
$(B)/10_route.sha: flow/route.tcl flow/route_common.tcl flow/snapshots.tcl flow/eco_common.tcl scripts/prune_snapshots.sh $(COMMON) \
	$(ROUTE_SETTINGS) FORCE
	$(stamp)
$(B)/10_route.odb: $(B)/10_route.sha $(B)/9_groute.odb
	rm -f $(B)/10_route.continue; : > $(B)/10_route.log; \
	while :; do \
	  FLOW_SETTINGS="$(ROUTE_SETTINGS)" $(OPENROAD) flow/route.tcl 2>&1 | tee -a $(B)/10_route.log || exit 1; \
	  [ -f $(B)/10_route.continue ] || break; rm $(B)/10_route.continue; \
	done; test -f $@

# timing ECO on extracted parasitics: repair, legalization of the changed cells, routing of their nets
eco: $(B)/10_eco.odb
$(B)/10_eco.sha: flow/eco.tcl flow/eco_common.tcl flow/extract.tcl flow/route_common.tcl flow/snapshots.tcl scripts/prune_snapshots.sh \
	$(COMMON) $(ECO_SETTINGS) FORCE
	$(stamp)
$(B)/10_eco.odb: $(B)/10_eco.sha $(B)/10_route.odb
	CORNER=slow STAGE=10_route FLOW_SETTINGS="$(ECO_SETTINGS)" $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/10_eco_slow.log
	CORNER=fast STAGE=10_route FLOW_SETTINGS="$(ECO_SETTINGS)" $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/10_eco_fast.log
	rm -f $(B)/10_eco.continue; : > $(B)/10_eco.log; \
	while :; do \
	  FLOW_SETTINGS="$(ECO_SETTINGS)" $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(B)/10_eco.log || exit 1; \
	  [ -f $(B)/10_eco.continue ] || break; rm $(B)/10_eco.continue; \
	done; test -f $@

# fill, final database, DEF, netlists, SDC and LEF abstract
F := $(B)/final
finish: $(F)/demod.odb
$(F)/inputs.sha: flow/finish.tcl $(COMMON) $(FINISH_SETTINGS) FORCE
	$(stamp)
$(F)/demod.odb: $(F)/inputs.sha $(B)/10_eco.odb
	FLOW_SETTINGS="$(FINISH_SETTINGS)" $(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/11_finish.log

# GDS from the DEF with the cells' and the SRAMs' layouts
gds: $(F)/demod.gds
$(F)/gds.sha: flow/gds.tcl flow/stream.py flow/settings.tcl $(GDS_SETTINGS) FORCE
	$(stamp)
$(F)/demod.gds: $(F)/gds.sha $(F)/demod.odb $(VIEWS)
	FLOW_SETTINGS="$(GDS_SETTINGS)" tclsh flow/gds.tcl 2>&1 | tee $(B)/12_gds.log

# SPEF and Liberty timing model, one session per corner, and the constraints of each mode
corners: $(F)/demod_ss_100C_1v60.spef
$(F)/corners.sha: flow/corner.tcl $(COMMON) constraints/shift.sdc $(CORNER_SETTINGS) FORCE
	$(stamp)
$(F)/demod_ss_100C_1v60.spef: $(F)/corners.sha $(F)/demod.odb
	CORNER=slow FLOW_SETTINGS="$(CORNER_SETTINGS)" $(OPENROAD) flow/corner.tcl 2>&1 | tee $(B)/13_slow.log
	CORNER=typical FLOW_SETTINGS="$(CORNER_SETTINGS)" $(OPENROAD) flow/corner.tcl 2>&1 | tee $(B)/13_typical.log
	CORNER=fast FLOW_SETTINGS="$(CORNER_SETTINGS)" $(OPENROAD) flow/corner.tcl 2>&1 | tee $(B)/13_fast.log
	cp constraints/func.sdc $(F)/demod_func.sdc
	cp constraints/shift.sdc $(F)/demod_shift.sdc

handoff: finish gds corners

# Per-layer wire resistance and capacitance fitted to the extraction of the routed database, in the form
# of flow/settings/layers.tcl's layer_rc block, to compare with the figures that the estimates use.
.PHONY: rc_fit
rc_fit: $(B)/10_route.odb $(B)/10_eco.odb
	$(OPENROAD) -python scripts/wire_lengths.py $(B)/10_route.odb $(B)/10_route.lengths.txt
	python3 scripts/rc_fit.py $(B)/10_route.lengths.txt $(B)/10_route.slow.spef $(B)/10_route.fast.spef \
		| tee $(B)/rc_fit.tcl

# Clock skew and insertion delay of the final layout on its extracted parasitics. The report builds
# nothing: it reads the database and the SPEF that make handoff left, and stops when a SPEF is missing
# or older than the database.
CLOCK_SPEF := $(F)/demod_ss_100C_1v60.spef $(F)/demod_ff_n40C_1v95.spef
clock_report:
	@for spef in $(CLOCK_SPEF); do \
	    [ -f $(F)/demod.odb ] && [ $$spef -nt $(F)/demod.odb ] || \
	    { echo "clock_report: $$spef is missing or older than $(F)/demod.odb (make corners)"; exit 1; }; \
	done
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(B)/clock_report.log

# Floorplan and scan targets, of the database with its clock tree unless another stage is named
# (CI: CHECK_STAGE=6_stitch)
CHECK_STAGE := 8_cts
check: $(B)/$(CHECK_STAGE).odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.$(CHECK_STAGE).log

# constraints and taps of the placed and stitched design at sign-off
early: $(B)/6_stitch.odb
	signoff run signoff/demod.toml --early $<

# Both revisions from the sources to their hand-off views, side by side, then sign-off of each and the
# project's own checks of each. Every check runs even after another has failed, and the log is kept in
# build/signoff/make_signoff.log. SIGNOFF_FLAGS=--record appends the verdicts to runs/signoff.csv.
SIGNOFF_FLAGS :=
signoff:
	@mkdir -p build/signoff
	{ status=0; \
	  $(MAKE) --no-print-directory -k -j2 handoff final_flow || status=1; \
	  signoff run $(SIGNOFF_FLAGS) signoff/demod.toml || status=1; \
	  signoff run $(SIGNOFF_FLAGS) signoff/demod_final.toml || status=1; \
	  $(MAKE) --no-print-directory -k xcheck scancheck check clock_report || status=1; \
	  $(MAKE) --no-print-directory -k final_check final_outline final_eq_check || status=1; \
	  echo "make signoff: exit $$status"; exit $$status; } 2>&1 | tee build/signoff/make_signoff.log

clean:
	rm -rf $(B)

# four-state reset check of the RTL, and scan shift through the stitched database
.PHONY: xcheck scancheck
xcheck:
	scripts/reset_x_check.sh

scancheck:
	scripts/scan_shift_check.sh

# Final revision, an ECO on the base: the base sources, the flow, the scripts, the benches of the reset and
# scan checks and this Makefile are copied to build/final/src and eco/final.patch is applied to the
# copy, so the targets above still rebuild the base. The patch must apply exactly, with no fuzz and no
# offset. build/final/design.json names the patched RTL for sign-off. The copy's build/ is a link to
# build/final/build, which outlives a new copy, so the final revision's stages are redone by the same
# content stamps as the base's. It shares the base's SRAM views.
FINAL := build/final
FINAL_SRC := $(FINAL)/src
FINAL_BUILD := $(FINAL)/build
FINAL_SYNTH := $(FINAL_BUILD)/flow/synth

.PHONY: final_src final_synth final_unit final_flow final_check final_eq_check
final_src: $(FINAL)/design.json
$(FINAL)/inputs.sha: $(RTL) design.json Makefile $(wildcard flow/*.tcl flow/*.py flow/settings/*.tcl) \
	$(wildcard constraints/*) $(wildcard scripts/*) $(wildcard tb/models/* tb/scan/* tb/xcheck/*) eco/final.patch \
	eco/final_design.py FORCE
	$(stamp)
$(FINAL)/design.json: $(FINAL)/inputs.sha
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC) $(FINAL_BUILD)/flow
	cp -r rtl flow constraints scripts design.json Makefile $(FINAL_SRC)/
	mkdir -p $(FINAL_SRC)/tb
	cp -r tb/models tb/scan tb/xcheck $(FINAL_SRC)/tb/
	patch -d $(FINAL_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/final.patch \
		| tee $(FINAL)/patch.log
	! grep -E "offset|fuzz|FAILED|reject" $(FINAL)/patch.log
	ln -sfn ../build $(FINAL_SRC)/build
	ln -sfn ../../../flow/views $(FINAL_BUILD)/flow/views
	python3 eco/final_design.py $(FINAL_SRC) > $@

# synthesis of the final revision
final_synth: $(FINAL)/design.json $(VIEWS)
	$(MAKE) --no-print-directory -C $(FINAL_SRC) synth

# layout and hand-off views of the final revision, in the base's outline, macro places and pins
final_flow: $(FINAL)/design.json $(VIEWS)
	$(MAKE) --no-print-directory -C $(FINAL_SRC) THREADS=$(THREADS) handoff

# The final revision's floorplan, scan and clock targets. Its planned utilization is the 45.9% that the
# first synthesis of the final RTL gave at the base's growth (runs/final-1-synthesis.rst); both
# revisions are held within 48%.
final_check: $(FINAL)/design.json
	PLANNED_UTILIZATION=0.46 $(MAKE) --no-print-directory -C $(FINAL_SRC) THREADS=$(THREADS) -k \
		xcheck scancheck check clock_report

# The final revision's outline, rows, keep-out, macros and pins against the base's, both from their
# final databases; the report is build/final/compare_outline.rst.
.PHONY: final_outline compare_outline_test
final_outline:
	@for odb in $(F)/demod.odb $(FINAL_BUILD)/flow/final/demod.odb; do \
	    [ -f $$odb ] || { echo "final_outline: no database $$odb (make handoff final_flow)"; exit 1; }; \
	done
	DUMP_ODB=$(F)/demod.odb DUMP_OUT=$(FINAL)/outline.base.txt $(OPENROAD) scripts/outline_dump.tcl
	DUMP_ODB=$(FINAL_BUILD)/flow/final/demod.odb DUMP_OUT=$(FINAL)/outline.final.txt \
		$(OPENROAD) scripts/outline_dump.tcl
	python3 scripts/compare_outline.py $(FINAL)/outline.base.txt $(FINAL)/outline.final.txt \
		$(FINAL)/compare_outline.rst

# The route and ECO stages' snapshots on a small test block (tests/cases/route_snapshots/run.sh): a run
# from a snapshot goes on with the router's schedule and converges, a truncated snapshot and a new key are
# not continued from.
.PHONY: route_snapshots_test
route_snapshots_test:
	THREADS=$(THREADS) tests/cases/route_snapshots/run.sh

# The ECO stage's detailed route after a pin without an access point (DRT-1231): on a routed snapshot of
# route_snapshots_test, with the router replaced by a stand-in that stops as it does
# (tests/cases/eco_route/run.sh).
.PHONY: eco_route_test
eco_route_test:
	tests/cases/eco_route/run.sh

# The ECO stage's antenna rounds that go on after a stop, on a routed snapshot of route_snapshots_test, with
# stand-ins for the antenna check, the diodes, the global route and the router (tests/cases/eco_rounds/run.sh).
.PHONY: eco_rounds_test
eco_rounds_test:
	tests/cases/eco_rounds/run.sh

# The comparison must pass on equal dumps and fail on each planted difference (tests/cases/compare_outline).
compare_outline_test:
	python3 scripts/compare_outline.py tests/cases/compare_outline/base.txt tests/cases/compare_outline/base.txt >/dev/null
	for case in moved_pin taller_die; do \
	    python3 scripts/compare_outline.py tests/cases/compare_outline/base.txt tests/cases/compare_outline/$$case.txt \
	        >/dev/null; status=$$?; \
	    [ $$status -eq 1 ] || { echo "compare_outline: $$case gave status $$status, not 1"; exit 1; }; \
	done
	python3 scripts/compare_outline.py tests/cases/compare_outline/base.txt tests/cases/compare_outline/unknown_line.txt \
		>/dev/null 2>&1; status=$$?; [ $$status -eq 2 ] || { echo "compare_outline: unknown_line gave $$status"; exit 1; }
	@echo "compare_outline_test: pass"

# The pending-list filter of own checks must pass a listed miss and fail an unlisted one and a log that
# stops before its count (tests/cases/listed_misses).
.PHONY: listed_misses_test
listed_misses_test:
	python3 scripts/listed_misses.py tests/cases/listed_misses/listed.log check_floorplan tests/cases/listed_misses/pending >/dev/null
	for case in unlisted stopped; do \
	    if python3 scripts/listed_misses.py tests/cases/listed_misses/$$case.log check_floorplan tests/cases/listed_misses/pending \
	        >/dev/null 2>&1; then echo "listed_misses: $$case passed"; exit 1; fi; \
	done
	@echo "listed_misses_test: pass"

# The SRAMs' check derate in both modes' SDC on the synthesized netlist (scripts/derate_check.tcl), the
# stand-in for sign-off's sdc derate items while they are open (signoff/pending), and its bad inputs
# (tests/cases/derate_check), each of which must fail.
.PHONY: derate_check derate_check_test
derate_check: $(B)/synth/demod.v $(VIEWS)
	for mode in func shift; do \
	    DERATE_SDC=constraints/$$mode.sdc DERATE_NETLIST=$(B)/synth/demod.v DERATE_VIEWS=$(B)/views \
	        sta -no_init -exit scripts/derate_check.tcl 2>&1 | grep -v "^Warning" | tee $(B)/derate_check.$$mode.log; \
	    grep -q "^derate check passed" $(B)/derate_check.$$mode.log || exit 1; \
	done
derate_check_test: $(B)/synth/demod.v $(VIEWS)
	tests/cases/derate_check/run.sh $(B)/synth/demod.v $(B)/views

# unit benches of the final revision's new logic against the reference model
final_unit: $(FINAL)/design.json
	eco/unit/run.sh

# the final revision's cfo_ runs with the equalizer's input words checked against the model's
final_eq_check: $(FINAL)/design.json
	tb/eq_input_check.sh

# The synthesized netlist against that of the frozen RTL (69b3a9b), built from its own archive. The
# name map (scripts/frozen_names.py) pairs the frozen flow's flattened array bits with the element
# and bit names of flow/synth.tcl, and the u_trl arrays that 990ba86 split by write clock.
FROZEN := 69b3a9b
FROZEN_DIR := build/frozen-$(FROZEN)
.PHONY: equiv_frozen
$(FROZEN_DIR)/build/flow/synth/demod.v:
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)
	git archive $(FROZEN) | tar -x -C $(FROZEN_DIR)
	$(MAKE) -C $(FROZEN_DIR) synth

equiv_frozen: $(FROZEN_DIR)/build/flow/synth/demod.v $(B)/synth/demod.v
	scripts/equiv_netlists.sh $(FROZEN_DIR)/build/flow/synth/demod.v $(B)/synth/demod.v \
		tests/cases/equiv_frozen/names.txt build/equiv_frozen 2>&1 | tee build/equiv_frozen.log
