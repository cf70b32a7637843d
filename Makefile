# Golconda-DEMOD: synthesis, the flow to GDS, the hand-off views and sign-off.
#
# A stage reruns when the content of its inputs changes. Each stage has a stamp holding the hashes of
# its inputs, which is rewritten only when a hash differs, and the stage's own output depends on the
# stamp alone.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp

B := build/flow
THREADS := 8
OPENROAD := openroad -threads $(THREADS) -exit -no_init
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON := flow/settings.tcl flow/common.tcl constraints/func.sdc
VIEWS := $(B)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(B)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	$(B)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(B)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all views synth floorplan scan tap pdn gplace stitch place cts groute route eco finish gds corners handoff \
	check early clock_report signoff clean FORCE
all: handoff

# SRAM views, run-time copies of the kit's
views: $(VIEWS)
$(B)/views/inputs.sha: flow/views.tcl FORCE
	$(stamp)
$(VIEWS) &: $(B)/views/inputs.sha
	tclsh flow/views.tcl $(B)/views

# synthesis
synth: $(B)/synth/demod.v
$(B)/synth/inputs.sha: $(RTL) flow/synth.tcl flow/unit_report.py flow/settings.tcl $(VIEWS) FORCE
	$(stamp)
$(B)/synth/demod.v: $(B)/synth/inputs.sha
	yosys -q -l $(B)/synth/synth.log -c flow/synth.tcl
	python3 flow/unit_report.py $(B)/synth/stat.json > $(B)/synth/units.txt
	cat $(B)/synth/units.txt

# floorplan: outline, macros, keep-out, pins
floorplan: $(B)/1_floorplan.odb
$(B)/1_floorplan.sha: $(B)/synth/demod.v flow/floorplan.tcl $(COMMON) FORCE
	$(stamp)
$(B)/1_floorplan.odb: $(B)/1_floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/1_floorplan.log

# scan flops
scan: $(B)/2_scan.odb
$(B)/2_scan.sha: $(B)/1_floorplan.odb flow/scan.tcl $(COMMON) FORCE
	$(stamp)
$(B)/2_scan.odb: $(B)/2_scan.sha
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(B)/2_scan.log

# tap cells
tap: $(B)/3_tap.odb
$(B)/3_tap.sha: $(B)/2_scan.odb flow/tap.tcl $(COMMON) FORCE
	$(stamp)
$(B)/3_tap.odb: $(B)/3_tap.sha
	$(OPENROAD) flow/tap.tcl 2>&1 | tee $(B)/3_tap.log

# power grid
pdn: $(B)/4_pdn.odb
$(B)/4_pdn.sha: $(B)/3_tap.odb flow/pdn.tcl $(COMMON) FORCE
	$(stamp)
$(B)/4_pdn.odb: $(B)/4_pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/4_pdn.log

# global placement
gplace: $(B)/5_gplace.odb
$(B)/5_gplace.sha: $(B)/4_pdn.odb flow/gplace.tcl $(COMMON) FORCE
	$(stamp)
$(B)/5_gplace.odb: $(B)/5_gplace.sha
	$(OPENROAD) flow/gplace.tcl 2>&1 | tee $(B)/5_gplace.log

# scan chains
stitch: $(B)/6_stitch.odb
$(B)/6_stitch.sha: $(B)/5_gplace.odb flow/stitch.tcl $(COMMON) FORCE
	$(stamp)
$(B)/6_stitch.odb: $(B)/6_stitch.sha
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(B)/6_stitch.log

# port buffers, repair and detailed placement
place: $(B)/7_place.odb
$(B)/7_place.sha: $(B)/6_stitch.odb flow/place.tcl $(COMMON) FORCE
	$(stamp)
$(B)/7_place.odb: $(B)/7_place.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/7_place.log

# clock trees and repair against them
cts: $(B)/8_cts.odb
$(B)/8_cts.sha: $(B)/7_place.odb flow/cts.tcl scripts/clock_report.tcl $(COMMON) FORCE
	$(stamp)
$(B)/8_cts.odb: $(B)/8_cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/8_cts.log

# global routing, repair on its parasitics, antennas
groute: $(B)/9_groute.odb
$(B)/9_groute.sha: $(B)/8_cts.odb flow/groute.tcl $(COMMON) FORCE
	$(stamp)
$(B)/9_groute.odb: $(B)/9_groute.sha
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(B)/9_groute.log

# detailed routing
route: $(B)/10_route.odb
$(B)/10_route.sha: $(B)/9_groute.odb flow/route.tcl flow/route_common.tcl $(COMMON) FORCE
	$(stamp)
$(B)/10_route.odb: $(B)/10_route.sha
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/10_route.log

# timing ECO on extracted parasitics: repair, legalization of the changed cells, routing of their nets
eco: $(B)/10_eco.odb
$(B)/10_eco.sha: $(B)/10_route.odb flow/eco.tcl flow/extract.tcl flow/route_common.tcl $(COMMON) FORCE
	$(stamp)
$(B)/10_eco.odb: $(B)/10_eco.sha
	CORNER=slow STAGE=10_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/10_eco_slow.log
	CORNER=fast STAGE=10_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/10_eco_fast.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/10_eco.log

# fill, final database, DEF, netlists, SDC and LEF abstract
F := $(B)/final
FINAL := $(F)/demod.odb $(F)/demod.def $(F)/demod.v $(F)/demod.pg.v $(F)/demod.sdc $(F)/demod.lef
finish: $(FINAL)
$(F)/inputs.sha: $(B)/10_eco.odb flow/finish.tcl $(COMMON) FORCE
	$(stamp)
$(FINAL) &: $(F)/inputs.sha
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/11_finish.log

# GDS from the DEF with the cells' and the SRAMs' layouts
gds: $(F)/demod.gds
$(F)/gds.sha: $(F)/demod.def flow/gds.tcl flow/stream.py flow/settings.tcl $(VIEWS) FORCE
	$(stamp)
$(F)/demod.gds: $(F)/gds.sha
	tclsh flow/gds.tcl 2>&1 | tee $(B)/12_gds.log

# SPEF and Liberty timing model, one session per corner
CORNER_VIEWS := $(F)/demod_ss_100C_1v60.spef $(F)/demod_ss_100C_1v60.lib $(F)/demod_ff_n40C_1v95.spef $(F)/demod_ff_n40C_1v95.lib
corners: $(CORNER_VIEWS)
$(F)/corners.sha: $(F)/demod.odb flow/corner.tcl $(COMMON) FORCE
	$(stamp)
$(CORNER_VIEWS) &: $(F)/corners.sha
	CORNER=slow $(OPENROAD) flow/corner.tcl 2>&1 | tee $(B)/13_slow.log
	CORNER=fast $(OPENROAD) flow/corner.tcl 2>&1 | tee $(B)/13_fast.log

handoff: finish gds corners

# clock skew and insertion delay of the final layout, on its extracted parasitics
clock_report: $(CORNER_VIEWS)
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(B)/clock_report.log

# floorplan and scan targets of the design with its clock tree
check: $(B)/8_cts.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log

# constraints and taps of the placed design at sign-off
early: $(B)/7_place.odb
	signoff run signoff/demod.toml --early $(B)/7_place.odb

# Everything from the sources to the hand-off views, then sign-off and the project's own checks. Every
# check runs even after another has failed, and the log is kept in build/signoff/make_signoff.log.
signoff:
	@mkdir -p build/signoff
	{ status=0; \
	  $(MAKE) --no-print-directory handoff || exit 1; \
	  signoff run signoff/demod.toml || status=1; \
	  $(MAKE) --no-print-directory -k xcheck scancheck check clock_report || status=1; \
	  echo "make signoff: exit $$status"; exit $$status; } 2>&1 | tee build/signoff/make_signoff.log

clean:
	rm -rf $(B)

# four-state reset check of the RTL, and scan shift through the stitched database
.PHONY: xcheck scancheck
xcheck:
	scripts/reset_x_check.sh

scancheck:
	scripts/scan_shift_check.sh

# Final revision, an ECO on the base: the base sources are copied to build/final/src and eco/final.patch
# is applied to the copy, so the targets above still rebuild the base. The patch must apply exactly, with
# no fuzz and no offset. build/final/design.json names the patched RTL for sign-off, and synthesis runs
# flow/synth.tcl inside the copy, into build/final/src/build/flow/synth.
FINAL := build/final
FINAL_SRC := $(FINAL)/src
FINAL_SYNTH := $(FINAL_SRC)/build/flow/synth

.PHONY: final_src final_synth final_unit
final_src: $(FINAL)/design.json
$(FINAL)/inputs.sha: $(RTL) design.json $(wildcard flow/*) $(wildcard constraints/*) eco/final.patch \
	eco/final_design.py FORCE
	$(stamp)
$(FINAL)/design.json: $(FINAL)/inputs.sha
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl flow constraints design.json $(FINAL_SRC)/
	patch -d $(FINAL_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/final.patch \
		| tee $(FINAL)/patch.log
	! grep -E "offset|fuzz|FAILED|reject" $(FINAL)/patch.log
	python3 eco/final_design.py $(FINAL_SRC) > $@

# synthesis of the final revision, with the base's SRAM views
final_synth: $(FINAL_SYNTH)/demod.v
$(FINAL_SYNTH)/demod.v: $(FINAL)/design.json $(VIEWS)
	mkdir -p $(FINAL_SYNTH)
	ln -sfn ../../../../flow/views $(FINAL_SRC)/build/flow/views
	cd $(FINAL_SRC) && yosys -q -l build/flow/synth/synth.log -c flow/synth.tcl
	cd $(FINAL_SRC) && python3 flow/unit_report.py build/flow/synth/stat.json > build/flow/synth/units.txt
	cat $(FINAL_SYNTH)/units.txt

# unit benches of the final revision's new logic against the reference model
final_unit: $(FINAL)/design.json
	eco/unit/run.sh

# The synthesized netlist against that of the frozen RTL (69b3a9b), built from its own archive. The
# name map pairs the u_trl arrays that 990ba86 split by write clock.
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
