# correlator: top-level stages, included by the Makefile

CR := build/correlator
# The routed partition's views and database; the placed ones can be given for a quick trial.
export PARTITION_VIEWS ?= $(PF)/final
# the same views with an ideal edge at the partition's clock pin, which the stages up to the clock
# trees read (flow/correlator/settings.tcl)
export PARTITION_IDEAL_VIEWS ?= $(PARTITION_VIEWS)/ideal
PARTITION_ODB ?= $(PF)/9_final.odb
CR_SETTINGS := flow/common/settings.tcl flow/correlator/settings.tcl
CR_OPENROAD := $(CR_SETTINGS) flow/common/open.tcl flow/common/rc.tcl flow/correlator/libraries.tcl \
	constraints/correlator.flow.sdc constraints/correlator.func.sdc $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF) \
	$(PARTITION_VIEWS)/pattern_finder.lef $(PARTITION_VIEWS)/pattern_finder_ss.lib $(PARTITION_VIEWS)/pattern_finder_ff.lib \
	$(PARTITION_IDEAL_VIEWS)/pattern_finder_ss.lib $(PARTITION_IDEAL_VIEWS)/pattern_finder_ff.lib
CR_RTL := $(sort $(wildcard rtl/*.sv))

$(CR):
	mkdir -p $@

$(CR)/1_synth.inputs: FORCE | $(CR)
	@scripts/stamp.sh $@ flow/correlator/synth.tcl $(CR_RTL) $(CR_SETTINGS)
$(CR)/1_synth.v: $(CR)/1_synth.inputs
	$(YOSYS) -q -l $(CR)/1_synth.log -c flow/correlator/synth.tcl

$(CR)/2_floorplan.inputs: $(CR)/1_synth.v $(CR_OPENROAD) FORCE
	@scripts/stamp.sh $@ $< flow/correlator/floorplan.tcl flow/common/scan.tcl $(CR_OPENROAD)
$(CR)/2_floorplan.odb: $(CR)/2_floorplan.inputs
	$(OPENROAD) flow/correlator/floorplan.tcl 2>&1 | tee $(CR)/2_floorplan.log

$(CR)/3_pdn.inputs: $(CR)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/correlator/pdn.tcl $(CR_SETTINGS)
$(CR)/3_pdn.odb: $(CR)/3_pdn.inputs
	$(OPENROAD) flow/correlator/pdn.tcl 2>&1 | tee $(CR)/3_pdn.log

$(CR)/4_place.inputs: $(CR)/3_pdn.odb FORCE
	@scripts/stamp.sh $@ $< flow/correlator/place.tcl flow/correlator/scan_stitch.tcl flow/correlator/spares.tcl flow/correlator/figures.tcl \
		flow/common/scan.tcl flow/common/checks.tcl $(CR_OPENROAD)
$(CR)/4_place.odb: $(CR)/4_place.inputs
	$(OPENROAD) flow/correlator/place.tcl 2>&1 | tee $(CR)/4_place.log

# partition register count and mean latency behind its clock pin, which the port reference counts
# from the clock trees on (flow/correlator/backend.tcl)
PARTITION_LATENCY := $(PF)/final/register_latency.tcl
$(PF)/final/latency.inputs: $(PF)/9_final.odb FORCE
	@mkdir -p $(dir $@)
	@scripts/stamp.sh $@ $(PF)/9_final.v $(PF)/8_route_ss.spef $(PF)/8_route_ff.spef scripts/partition_latency.tcl \
		flow/pattern_finder/clock_pin.tcl flow/common/settings.tcl
$(PARTITION_LATENCY): $(PF)/final/latency.inputs
	{ echo "# written by scripts/partition_latency.tcl from the routed partition"; \
	  echo "set partition_register_latency [dict create \\"; \
	  for corner in ss ff; do \
	    LATENCY_CORNER=$$corner PARTITION_NETLIST=$(PF)/9_final.v PARTITION_SPEF=$(PF)/8_route_$$corner.spef \
	      sta -no_init -no_splash -exit scripts/partition_latency.tcl 2>&1 | tail -n 1 | grep -E '^(ss|ff) \{[0-9]+ [0-9.]+\}$$' \
	      | sed 's/$$/ \\/' || exit 1; \
	  done; echo "]"; } > $@.partial
	mv $@.partial $@

# clock trees to GDS; the stage numbers follow the partition's
CR_BACKEND := flow/common/backend.tcl flow/correlator/backend.tcl flow/common/slack.tcl flow/common/checks.tcl \
	$(PARTITION_LATENCY) $(CR_OPENROAD)
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
PARTITION_GDS ?= $(PF)/9_final.gds

$(CR)/5_tree.inputs: $(CR)/4_place.odb $(PARTITION_LATENCY) FORCE
	@scripts/stamp.sh $@ $< flow/correlator/tree.tcl $(CR_BACKEND)
$(CR)/5_tree.odb: $(CR)/5_tree.inputs
	$(OPENROAD) flow/correlator/tree.tcl 2>&1 | tee $(CR)/5_tree.log

$(CR)/6_cts.inputs: $(CR)/5_tree.odb FORCE
	@scripts/stamp.sh $@ $< flow/correlator/cts.tcl $(CR_BACKEND)
$(CR)/6_cts.odb: $(CR)/6_cts.inputs
	$(OPENROAD) flow/correlator/cts.tcl 2>&1 | tee $(CR)/6_cts.log

$(CR)/7_grt.inputs: $(CR)/6_cts.odb FORCE
	@scripts/stamp.sh $@ $< flow/correlator/grt.tcl flow/correlator/steer.tcl flow/correlator/antenna.tcl flow/common/fanout_tree.tcl $(CR_BACKEND)
$(CR)/7_grt.odb: $(CR)/7_grt.inputs
	$(OPENROAD) flow/correlator/grt.tcl 2>&1 | tee $(CR)/7_grt.log

# The detailed route (route.tcl), then, if it left routing violations, their mending on its database
# (route_fix.tcl) in sessions of their own, four at most. A route that failed keeps its database as
# 8_route_failed.odb with its input stamp beside it, so that a change to the mending alone starts
# from that database and not from a new route of some hours.
$(CR)/8_route.inputs: $(CR)/7_grt.odb FORCE
	@scripts/stamp.sh $@ $< flow/correlator/route.tcl $(CR_BACKEND)
$(CR)/8_route_fix.inputs: $(CR)/8_route.inputs FORCE
	@scripts/stamp.sh $@ $< flow/correlator/route_fix.tcl
$(CR)/8_route.odb: $(CR)/8_route.inputs $(CR)/8_route_fix.inputs
	rm -f $(CR)/8_route_fix.odb $(CR)/reports/8_route_fix.drc.rpt $(CR)/8_route_fix.log
	if [ -f $(CR)/8_route_failed.odb ] && cmp -s $(CR)/8_route.inputs $(CR)/8_route_failed.inputs; then \
	  echo "$(CR)/8_route_failed.odb is the detailed route of these inputs; its violations are mended"; \
	else \
	  rm -f $(CR)/8_route_failed.odb $(CR)/8_route_failed.inputs; \
	  $(OPENROAD) flow/correlator/route.tcl 2>&1 | tee $(CR)/8_route.log && exit 0; \
	  [ -f $(CR)/8_route_failed.odb ] || exit 1; \
	  cp $(CR)/8_route.inputs $(CR)/8_route_failed.inputs; \
	fi; \
	for session in 1 2 3 4; do \
	  status=0; \
	  $(OPENROAD) flow/correlator/route_fix.tcl 2>&1 | tee -a $(CR)/8_route_fix.log || status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; \
	echo "8_route: routing violations left after four sessions of mending" >&2; exit 1

# ECO rounds on the extracted wires of the routed top (flow/correlator/eco.tcl): diodes, slew and hold
# repair, each closed by an incremental detailed route. A round with nothing left writes its input
# unchanged, so the last round's database is the one that the finish reads. The detailed route runs in
# a session of its own after the repair session; one that meets a pin without an access point takes
# out the wires around it and ends with exit code 3, and a new session routes again, four at most. A
# route that leaves routing violations writes ROUND_failed.odb, which keeps its input stamp beside it,
# and the violations are mended as the detailed route's are (route_fix.tcl), in up to four sessions.
define eco_round
$$(CR)/$(2).inputs: $$(CR)/$(1).odb FORCE
	@scripts/stamp.sh $$@ $$< $$(CR)/$(1)_ss.spef $$(CR)/$(1)_ff.spef flow/correlator/eco.tcl flow/correlator/antenna.tcl $$(CR_BACKEND)
$$(CR)/$(2)_fix.inputs: $$(CR)/$(2).inputs FORCE
	@scripts/stamp.sh $$@ $$< flow/correlator/route_fix.tcl
$$(CR)/$(2).odb: $$(CR)/$(2).inputs $$(CR)/$(2)_fix.inputs
	rm -f $$(CR)/$(2)_fix.odb $$(CR)/reports/$(2)_fix.drc.rpt
	if [ -f $$(CR)/$(2)_failed.odb ] && cmp -s $$(CR)/$(2).inputs $$(CR)/$(2)_failed.inputs; then \
	  echo "$$(CR)/$(2)_failed.odb is the ECO round of these inputs; its violations are mended"; \
	else \
	  rm -f $$(CR)/$(2)_failed.odb $$(CR)/$(2)_failed.inputs; \
	  ECO_IN=$(1) ECO_OUT=$(2) $$(OPENROAD) flow/correlator/eco.tcl 2>&1 | tee $$(CR)/$(2).log || exit 1; \
	  [ -f $$(CR)/$(2)_repaired.odb ] || exit 0; \
	  for session in 1 2 3 4 5; do \
	    [ $$$$session -le 4 ] || { echo "$(2): pins without access points in four route sessions" >&2; exit 1; }; \
	    status=0; \
	    ECO_PHASE=route ECO_IN=$(1) ECO_OUT=$(2) $$(OPENROAD) flow/correlator/eco.tcl 2>&1 | tee -a $$(CR)/$(2).log || status=$$$$?; \
	    [ $$$$status -eq 0 ] && exit 0; \
	    [ $$$$status -eq 3 ] || break; \
	  done; \
	  [ -f $$(CR)/$(2)_failed.odb ] || exit 1; \
	  cp $$(CR)/$(2).inputs $$(CR)/$(2)_failed.inputs; \
	fi; \
	for session in 1 2 3 4; do \
	  status=0; \
	  ROUTE_FIX_STAGE=$(2) $$(OPENROAD) flow/correlator/route_fix.tcl 2>&1 | tee -a $$(CR)/$(2)_fix.log || status=$$$$?; \
	  [ $$$$status -eq 3 ] || exit $$$$status; \
	done; \
	echo "$(2): routing violations left after four sessions of mending" >&2; exit 1
endef
$(eval $(call eco_round,8_route,8_eco1))
$(eval $(call eco_round,8_eco1,8_eco2))
$(eval $(call eco_round,8_eco2,8_eco3))
$(eval $(call eco_round,8_eco3,8_eco4))
$(eval $(call eco_round,8_eco4,8_eco))

$(CR)/9_final.inputs: $(CR)/8_eco.odb FORCE
	@scripts/stamp.sh $@ $< flow/correlator/finish.tcl $(CR_BACKEND)
$(CR)/9_final.odb $(CR)/9_final.def $(CR)/9_final.v &: $(CR)/9_final.inputs
	$(OPENROAD) flow/correlator/finish.tcl 2>&1 | tee $(CR)/9_final.log
$(CR)/9_final.gds: $(CR)/9_final.def $(PARTITION_GDS) $(SRAM_LEF) flow/common/stream.py flow/common/sky130hd.map
	klayout -b -r flow/common/stream.py -rd design_def=$< -rd gds=$@ -rd map=flow/common/sky130hd.map \
		-rd lefs="$(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_DIR)/lef/sky130_fd_sc_hd.lef $(SRAM_LEF) $(PARTITION_VIEWS)/pattern_finder.lef" \
		-rd cell_gds="$(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS) $(PARTITION_GDS)" 2>&1 | tee $(CR)/9_gds.log

# hand-off views of the routed top
$(CR)/final/views.inputs: $(CR)/9_final.odb FORCE
	@mkdir -p $(dir $@)
	@scripts/stamp.sh $@ $< flow/correlator/views_final.tcl flow/pattern_finder/clock_pin.tcl $(CR_BACKEND)
$(CR)/final/correlator_ss.lib $(CR)/final/correlator.lef &: $(CR)/final/views.inputs
	VIEW_CORNER=ss $(OPENROAD) flow/correlator/views_final.tcl 2>&1 | tee $(CR)/final/views_ss.log
$(CR)/final/correlator_tt.lib: $(CR)/final/views.inputs
	VIEW_CORNER=tt $(OPENROAD) flow/correlator/views_final.tcl 2>&1 | tee $(CR)/final/views_tt.log
$(CR)/final/correlator_ff.lib: $(CR)/final/views.inputs
	VIEW_CORNER=ff $(OPENROAD) flow/correlator/views_final.tcl 2>&1 | tee $(CR)/final/views_ff.log

.PHONY: correlator-tree correlator-cts correlator-grt correlator-route correlator-eco correlator-finish correlator-views-final
correlator-tree: $(CR)/5_tree.odb
correlator-cts: $(CR)/6_cts.odb
correlator-grt: $(CR)/7_grt.odb
correlator-route: $(CR)/8_route.odb
correlator-eco: $(CR)/8_eco.odb
correlator-finish: $(CR)/9_final.odb $(CR)/9_final.gds
correlator-views-final: $(CR)/final/correlator_ss.lib $(CR)/final/correlator_tt.lib $(CR)/final/correlator_ff.lib $(CR)/final/correlator.lef

# floorplan and scan targets of both placed levels, and the check seen to fail on a flipped partition
$(CR)/check_floorplan.txt: scripts/check_floorplan.tcl flow/correlator/figures.tcl $(CR)/4_place.odb $(PARTITION_ODB) $(CR_SETTINGS) flow/pattern_finder/settings.tcl
	TOP_ODB=$(CR)/4_place.odb PARTITION_ODB=$(PARTITION_ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@
$(CR)/check_floorplan_negative.txt: tests/cases/flip_partition.tcl scripts/check_floorplan.tcl $(CR)/4_place.odb $(PARTITION_ODB)
	SOURCE_ODB=$(CR)/4_place.odb COPY_ODB=$(CR)/flipped.odb $(OPENROAD) tests/cases/flip_partition.tcl 2>&1 | tee $@.log
	if TOP_ODB=$(CR)/flipped.odb PARTITION_ODB=$(PARTITION_ODB) $(OPENROAD) scripts/check_floorplan.tcl >> $@.log 2>&1; then \
		echo "the check passed a flipped partition" | tee -a $@.log; exit 1; fi
	grep 'FAIL  partitions R0' $@.log
	mv $@.log $@

.PHONY: correlator-synth correlator-floorplan correlator-pdn correlator-place correlator-check correlator-check-negative
correlator-synth: $(CR)/1_synth.v
correlator-floorplan: $(CR)/2_floorplan.odb
correlator-pdn: $(CR)/3_pdn.odb
correlator-place: $(CR)/4_place.odb
correlator-check: $(CR)/check_floorplan.txt
correlator-check-negative: $(CR)/check_floorplan_negative.txt

all: correlator-finish correlator-views-final correlator-check correlator-check-negative

# the tree stage's port-register bound, seen to fail on trees with one hit register clocked late
$(CR)/tree_check_negative.txt: tests/cases/late_port_register.tcl $(CR)/5_tree.odb
	if TREE_ODB=$(CR)/5_tree.odb $(OPENROAD) tests/cases/late_port_register.tcl > $@.log 2>&1; then \
		echo "the port-register bound passed a late hit register"; exit 1; fi
	grep -E '^FAIL port register u_hit_input/\S+ is \+[0-9.]+ ns from the mean of clk at ss' $@.log
	mv $@.log $@
.PHONY: tree-check-negative
tree-check-negative: $(CR)/tree_check_negative.txt
