# correlator: top-level stages, included by the Makefile

CR := build/correlator
# The partition's views and placed database; another set can be given for a trial.
export PARTITION_VIEWS ?= $(PF)
PARTITION_ODB ?= $(PF)/5_place.odb
CR_SETTINGS := flow/common/settings.tcl flow/correlator/settings.tcl
CR_OPENROAD := $(CR_SETTINGS) flow/common/open.tcl flow/common/rc.tcl flow/correlator/libraries.tcl \
	constraints/correlator.flow.sdc constraints/correlator.func.sdc $(SRAM_LIB) \
	$(PARTITION_VIEWS)/pattern_finder.lef $(PARTITION_VIEWS)/pattern_finder_ss.lib $(PARTITION_VIEWS)/pattern_finder_ff.lib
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
	@scripts/stamp.sh $@ $< flow/correlator/place.tcl flow/correlator/scan_stitch.tcl flow/correlator/figures.tcl \
		flow/common/scan.tcl flow/common/checks.tcl $(CR_OPENROAD)
$(CR)/4_place.odb: $(CR)/4_place.inputs
	$(OPENROAD) flow/correlator/place.tcl 2>&1 | tee $(CR)/4_place.log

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

all: correlator-check correlator-check-negative
