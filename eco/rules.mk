# Board mask ECO on the routed top of release 8.0; included by the Makefile.
# The RTL, reference model and bench of release 8.0 stay as they are; eco/*.patch changes copies of
# them in $(ECO)/src, which the ECO's synthesis, sign-off and tests read.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_BASE := $(sort $(wildcard rtl/*.sv)) model/correlator_model.sv tb/correlator_tb.sv

$(ECO):
	mkdir -p $@

# patched copies of the RTL, the model and the bench
$(ECO)/src.inputs: FORCE | $(ECO)
	@scripts/stamp.sh $@ $(ECO_PATCHES) $(ECO_BASE)
$(ECO_SRC)/done: $(ECO)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for p in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$p || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/done

# the patched RTL, synthesized as the top is
# The copies are made in this run of make, so their content is stamped through the patches and bases.
$(ECO)/1_synth.inputs: $(ECO_SRC)/done FORCE
	@scripts/stamp.sh $@ flow/eco/synth.tcl $(ECO)/src.inputs $(CR_SETTINGS)
$(ECO)/1_synth.v: $(ECO)/1_synth.inputs
	$(YOSYS) -q -l $(ECO)/1_synth.log -c flow/eco/synth.tcl

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

# The edit, on release 8.0's final database and its extracted wires
$(ECO)/8_eco.inputs: $(CR)/9_final.odb $(CR)/final/correlator_ss.lib $(CR)/final/correlator_ff.lib FORCE | $(ECO)
	@scripts/stamp.sh $@ $(CR)/9_final.odb $(CR)/final/correlator_ss.spef $(CR)/final/correlator_ff.spef \
		$(CR)/9_final.def flow/eco/eco.tcl flow/eco/rerouted.py $(CR_BACKEND)
$(ECO)/8_eco.odb: $(ECO)/8_eco.inputs
	$(OPENROAD) flow/eco/eco.tcl 2>&1 | tee $(ECO)/8_eco.log

# Fill, the final database and the hand-off views come from the top's own scripts, run in a folder
# where build/correlator is the ECO's build, so that they stay as release 8.0 has them.
ECO_ROOT := $(ECO)/root
$(ECO_ROOT)/build:
	mkdir -p $@
	ln -sfn $(CURDIR)/flow $(ECO_ROOT)/flow
	ln -sfn $(CURDIR)/constraints $(ECO_ROOT)/constraints
	ln -sfn $(CURDIR)/rtl $(ECO_ROOT)/rtl
	ln -sfn $(CURDIR)/$(ECO) $@/correlator
	ln -sfn $(CURDIR)/$(PF) $@/pattern_finder
	ln -sfn $(CURDIR)/build/sram $@/sram

$(ECO)/9_final.inputs: $(ECO)/8_eco.odb FORCE | $(ECO_ROOT)/build
	@scripts/stamp.sh $@ $< flow/correlator/finish.tcl $(CR_BACKEND)
$(ECO)/9_final.odb $(ECO)/9_final.def $(ECO)/9_final.v &: $(ECO)/9_final.inputs
	cd $(ECO_ROOT) && $(OPENROAD) flow/correlator/finish.tcl 2>&1 | tee $(CURDIR)/$(ECO)/9_final.log
$(ECO)/9_final.gds: $(ECO)/9_final.def $(PARTITION_GDS) $(SRAM_LEF) flow/common/stream.py flow/common/sky130hd.map
	klayout -b -r flow/common/stream.py -rd design_def=$< -rd gds=$@ -rd map=flow/common/sky130hd.map \
		-rd lefs="$(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_DIR)/lef/sky130_fd_sc_hd.lef $(SRAM_LEF) $(PARTITION_VIEWS)/pattern_finder.lef" \
		-rd cell_gds="$(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS) $(PARTITION_GDS)" 2>&1 | tee $(ECO)/9_gds.log

$(ECO)/final/views.inputs: $(ECO)/9_final.odb FORCE
	@mkdir -p $(dir $@)
	@scripts/stamp.sh $@ $< flow/correlator/views_final.tcl flow/pattern_finder/clock_pin.tcl $(CR_BACKEND)
$(ECO)/final/correlator_ss.lib $(ECO)/final/correlator.lef &: $(ECO)/final/views.inputs
	cd $(ECO_ROOT) && VIEW_CORNER=ss $(OPENROAD) flow/correlator/views_final.tcl 2>&1 | tee $(CURDIR)/$(ECO)/final/views_ss.log
$(ECO)/final/correlator_tt.lib: $(ECO)/final/views.inputs
	cd $(ECO_ROOT) && VIEW_CORNER=tt $(OPENROAD) flow/correlator/views_final.tcl 2>&1 | tee $(CURDIR)/$(ECO)/final/views_tt.log
$(ECO)/final/correlator_ff.lib: $(ECO)/final/views.inputs
	cd $(ECO_ROOT) && VIEW_CORNER=ff $(OPENROAD) flow/correlator/views_final.tcl 2>&1 | tee $(CURDIR)/$(ECO)/final/views_ff.log

.PHONY: eco-edit eco-finish eco-views-final
eco-edit: $(ECO)/8_eco.odb
eco-finish: $(ECO)/9_final.odb $(ECO)/9_final.gds
eco-views-final: $(ECO)/final/correlator_ss.lib $(ECO)/final/correlator_tt.lib $(ECO)/final/correlator_ff.lib $(ECO)/final/correlator.lef

# the own checks on the ECO's database, each in a folder of its own
ECO_CHECKS := TESTS=$(ECO)/tests FLAT=$(ECO)/flat CHECKS=$(ECO)/checks CR_NETLIST=$(ECO)/9_final.v \
	TOP_FINAL_ODB=$(ECO)/9_final.odb TOP_FINAL_NETLIST=$(ECO)/9_final.v \
	TOP_SPEF_SS=$(ECO)/final/correlator_ss.spef TOP_SPEF_FF=$(ECO)/final/correlator_ff.spef \
	IR_TOP_SPEF=$(ECO)/final/correlator_ss.spef
.PHONY: eco-scan-shift eco-four-state eco-flat-timing eco-ir-drop eco-routed-check
eco-scan-shift eco-four-state eco-flat-timing eco-ir-drop eco-routed-check:
	$(MAKE) $(patsubst eco-%,%,$@) $(ECO_CHECKS)

all: eco-finish eco-views-final
