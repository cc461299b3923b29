# Flow of both levels, by stage

all: pattern_finder-views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all FORCE

export TMPDIR := /tmp
PDK_ROOT ?= /opt/pdk
YOSYS := yosys
# OpenROAD runs with address randomization off where the host allows it. The top's clock tree stage
# gave two results from one placed database, differing from its last mirroring pass on (run record
# Top-level flow repeatability); both of its runs with fixed addresses gave the majority result.
FIXED_ADDRESSES := $(shell setarch $$(uname -m) -R true 2>/dev/null && echo setarch $$(uname -m) -R)
ifeq ($(FIXED_ADDRESSES),)
$(warning setarch -R is refused on this host: OpenROAD runs with address randomization, and the top's clock tree stage may not repeat)
endif
OPENROAD = env PDK_ROOT=$(CURDIR)/$(FLOW_KIT) $(FIXED_ADDRESSES) openroad -no_init -no_splash -exit
export STAMP_TOOLS := $(shell yosys -V; openroad -version)

# SRAM view without the address and mask slew limit, for the top level
SRAM_LIB := build/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
$(SRAM_LIB): scripts/sram_lib.sh
	scripts/sram_lib.sh $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(notdir $@) $@
SRAM_LEF := build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
$(SRAM_LEF): scripts/sram_lef.sh
	scripts/sram_lef.sh $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(notdir $@) $@

.PHONY: sram-views
sram-views: $(SRAM_LIB) $(SRAM_LEF)

# The flow's OpenROAD sessions read the kit through a run-time view of it whose cell LEF gives the
# antenna diode no gate area (scripts/cell_lef.sh); every other file is the kit's own.
FLOW_KIT := build/kit
CELL_LEF := $(FLOW_KIT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
$(CELL_LEF): scripts/cell_lef.sh
	scripts/cell_lef.sh $(PDK_ROOT) $(FLOW_KIT)

# pattern_finder
PF := build/pattern_finder
PF_SETTINGS := flow/common/settings.tcl flow/pattern_finder/settings.tcl
PF_OPENROAD := $(PF_SETTINGS) flow/common/open.tcl flow/common/rc.tcl \
	constraints/pattern_finder.flow.sdc constraints/pattern_finder.func.sdc $(CELL_LEF)
PF_RTL := $(shell cat flow/pattern_finder/rtl.f)

$(PF):
	mkdir -p $@

$(PF)/1_synth.inputs: FORCE | $(PF)
	@scripts/stamp.sh $@ flow/pattern_finder/synth.tcl flow/pattern_finder/rtl.f $(PF_RTL) $(PF_SETTINGS)
$(PF)/1_synth.v: $(PF)/1_synth.inputs
	$(YOSYS) -q -l $(PF)/1_synth.log -c flow/pattern_finder/synth.tcl

$(PF)/2_floorplan.inputs: $(PF)/1_synth.v $(CELL_LEF) FORCE
	@scripts/stamp.sh $@ $< flow/pattern_finder/floorplan.tcl $(PF_OPENROAD)
$(PF)/2_floorplan.odb: $(PF)/2_floorplan.inputs
	$(OPENROAD) flow/pattern_finder/floorplan.tcl 2>&1 | tee $(PF)/2_floorplan.log

$(PF)/3_scan.inputs: $(PF)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/pattern_finder/scan.tcl flow/common/scan.tcl $(PF_OPENROAD)
$(PF)/3_scan.odb: $(PF)/3_scan.inputs
	$(OPENROAD) flow/pattern_finder/scan.tcl 2>&1 | tee $(PF)/3_scan.log

$(PF)/4_pdn.inputs: $(PF)/3_scan.odb FORCE
	@scripts/stamp.sh $@ $< flow/pattern_finder/pdn.tcl $(PF_OPENROAD)
$(PF)/4_pdn.odb: $(PF)/4_pdn.inputs
	$(OPENROAD) flow/pattern_finder/pdn.tcl 2>&1 | tee $(PF)/4_pdn.log

$(PF)/5_place.inputs: $(PF)/4_pdn.odb FORCE
	@scripts/stamp.sh $@ $< flow/pattern_finder/place.tcl flow/common/scan.tcl flow/common/checks.tcl flow/common/fanout_tree.tcl $(PF_OPENROAD)
$(PF)/5_place.odb: $(PF)/5_place.inputs
	$(OPENROAD) flow/pattern_finder/place.tcl 2>&1 | tee $(PF)/5_place.log

$(PF)/6_views.inputs: $(PF)/5_place.odb FORCE
	@scripts/stamp.sh $@ $< flow/pattern_finder/views.tcl $(PF_OPENROAD)
$(PF)/pattern_finder_ss.lib $(PF)/pattern_finder.lef &: $(PF)/6_views.inputs
	VIEW_CORNER=ss $(OPENROAD) flow/pattern_finder/views.tcl 2>&1 | tee $(PF)/6_views_ss.log
$(PF)/pattern_finder_tt.lib: $(PF)/6_views.inputs
	VIEW_CORNER=tt $(OPENROAD) flow/pattern_finder/views.tcl 2>&1 | tee $(PF)/6_views_tt.log
$(PF)/pattern_finder_ff.lib: $(PF)/6_views.inputs
	VIEW_CORNER=ff $(OPENROAD) flow/pattern_finder/views.tcl 2>&1 | tee $(PF)/6_views_ff.log

# clock tree to GDS, and the views of the routed partition in $(PF)/final
PF_BACKEND := flow/common/backend.tcl flow/pattern_finder/backend.tcl flow/common/slack.tcl flow/common/checks.tcl $(PF_OPENROAD)
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

$(PF)/6_cts.inputs: $(PF)/5_place.odb FORCE
	@scripts/stamp.sh $@ $< flow/pattern_finder/cts.tcl $(PF_BACKEND)
$(PF)/6_cts.odb: $(PF)/6_cts.inputs
	$(OPENROAD) flow/pattern_finder/cts.tcl 2>&1 | tee $(PF)/6_cts.log

$(PF)/7_grt.inputs: $(PF)/6_cts.odb FORCE
	@scripts/stamp.sh $@ $< flow/pattern_finder/grt.tcl $(PF_BACKEND)
$(PF)/7_grt.odb: $(PF)/7_grt.inputs
	$(OPENROAD) flow/pattern_finder/grt.tcl 2>&1 | tee $(PF)/7_grt.log

$(PF)/8_route.inputs: $(PF)/7_grt.odb FORCE
	@scripts/stamp.sh $@ $< flow/pattern_finder/route.tcl $(PF_BACKEND)
$(PF)/8_route.odb: $(PF)/8_route.inputs
	$(OPENROAD) flow/pattern_finder/route.tcl 2>&1 | tee $(PF)/8_route.log

$(PF)/9_final.inputs: $(PF)/8_route.odb FORCE
	@scripts/stamp.sh $@ $< flow/pattern_finder/finish.tcl $(PF_BACKEND)
$(PF)/9_final.odb $(PF)/9_final.def $(PF)/9_final.v &: $(PF)/9_final.inputs
	$(OPENROAD) flow/pattern_finder/finish.tcl 2>&1 | tee $(PF)/9_final.log
$(PF)/9_final.gds: $(PF)/9_final.def flow/common/stream.py flow/common/sky130hd.map
	klayout -b -r flow/common/stream.py -rd design_def=$< -rd gds=$@ -rd map=flow/common/sky130hd.map \
		-rd lefs="$(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_DIR)/lef/sky130_fd_sc_hd.lef" \
		-rd cell_gds=$(CELL_DIR)/gds/sky130_fd_sc_hd.gds 2>&1 | tee $(PF)/9_gds.log

$(PF)/final/views.inputs: $(PF)/9_final.odb FORCE
	@mkdir -p $(dir $@)/ideal
	@scripts/stamp.sh $@ $< flow/pattern_finder/views_final.tcl flow/pattern_finder/clock_pin.tcl $(PF_BACKEND)
$(PF)/final/pattern_finder_ss.lib $(PF)/final/pattern_finder.lef &: $(PF)/final/views.inputs
	VIEW_EDGE=pin VIEW_CORNER=ss $(OPENROAD) flow/pattern_finder/views_final.tcl 2>&1 | tee $(PF)/final/views_ss.log
$(PF)/final/pattern_finder_tt.lib: $(PF)/final/views.inputs
	VIEW_EDGE=pin VIEW_CORNER=tt $(OPENROAD) flow/pattern_finder/views_final.tcl 2>&1 | tee $(PF)/final/views_tt.log
$(PF)/final/pattern_finder_ff.lib: $(PF)/final/views.inputs
	VIEW_EDGE=pin VIEW_CORNER=ff $(OPENROAD) flow/pattern_finder/views_final.tcl 2>&1 | tee $(PF)/final/views_ff.log
# the same views with an ideal edge at the clock pin, for the top's stages up to its clock trees
$(PF)/final/ideal/pattern_finder_ss.lib: $(PF)/final/views.inputs
	VIEW_EDGE=ideal VIEW_CORNER=ss $(OPENROAD) flow/pattern_finder/views_final.tcl 2>&1 | tee $(PF)/final/ideal/views_ss.log
$(PF)/final/ideal/pattern_finder_ff.lib: $(PF)/final/views.inputs
	VIEW_EDGE=ideal VIEW_CORNER=ff $(OPENROAD) flow/pattern_finder/views_final.tcl 2>&1 | tee $(PF)/final/ideal/views_ff.log

.PHONY: pattern_finder-synth pattern_finder-floorplan pattern_finder-scan pattern_finder-pdn pattern_finder-place pattern_finder-views
.PHONY: pattern_finder-cts pattern_finder-grt pattern_finder-route pattern_finder-finish pattern_finder-views-final
pattern_finder-synth: $(PF)/1_synth.v
pattern_finder-floorplan: $(PF)/2_floorplan.odb
pattern_finder-scan: $(PF)/3_scan.odb
pattern_finder-pdn: $(PF)/4_pdn.odb
pattern_finder-place: $(PF)/5_place.odb
pattern_finder-views: $(PF)/pattern_finder_ss.lib $(PF)/pattern_finder_tt.lib $(PF)/pattern_finder_ff.lib $(PF)/pattern_finder.lef
pattern_finder-cts: $(PF)/6_cts.odb
pattern_finder-grt: $(PF)/7_grt.odb
pattern_finder-route: $(PF)/8_route.odb
pattern_finder-finish: $(PF)/9_final.odb $(PF)/9_final.gds
pattern_finder-views-final: $(PF)/final/pattern_finder_ss.lib $(PF)/final/pattern_finder_tt.lib $(PF)/final/pattern_finder_ff.lib \
	$(PF)/final/pattern_finder.lef $(PF)/final/ideal/pattern_finder_ss.lib $(PF)/final/ideal/pattern_finder_ff.lib

# correlator
include flow/correlator/rules.mk

# the project's own checks on the built levels
include flow/checks.mk
include tests/rules.mk


# layout picture of the routed top level, committed as doc/layout.png
.PHONY: layout-picture
layout-picture: build/correlator/9_final.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_ODB=$< PICTURE_BOXES=build/correlator/layout_boxes.txt $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py build/correlator/layout_boxes.txt doc/layout.png 900

# checks run on every landing
.PHONY: ci
ci:
	scripts/ci.sh

# both levels rebuilt to GDS, then the sign-off runs and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

all: pattern_finder-finish pattern_finder-views-final
include flow/handoff.mk
