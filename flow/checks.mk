# Own checks of the routed design: flat timing, IR drop, utilization and channels; included by the Makefile

PF ?= build/pattern_finder
CR ?= build/correlator
FLAT := build/flat
CHECKS := build/checks
STA := sta -no_init -no_splash -threads 2 -exit

# Routed results of both levels. Other builds can be named on the command line.
TOP_FINAL_ODB ?= $(CR)/9_final.odb
TOP_FINAL_NETLIST ?= $(CR)/9_final.v
# The top's SPEF is the hand-off's, extracted from the final database, whose nets the finish stage
# may rename (finish.tcl).
TOP_SPEF_SS ?= $(CR)/final/correlator_ss.spef
TOP_SPEF_FF ?= $(CR)/final/correlator_ff.spef
PARTITION_FINAL_ODB ?= $(PF)/9_final.odb
PARTITION_FINAL_NETLIST ?= $(PF)/9_final.v
PARTITION_SPEF_SS ?= $(PF)/8_route_ss.spef
PARTITION_SPEF_FF ?= $(PF)/8_route_ff.spef
IR_CORNER ?= ss
IR_TOP_SPEF ?= $(CR)/final/correlator_$(IR_CORNER).spef
IR_PARTITION_SPEF ?= $(PF)/8_route_$(IR_CORNER).spef
PARTITION_LIB ?= $(PARTITION_VIEWS)/pattern_finder_$(IR_CORNER).lib

# The databases are read, never made, from here: the flow's own rules build them, so these
# targets run every time and each script fails on a file that it cannot read.
.PHONY: flat-timing flat-timing-negative ir-drop ir-drop-negative routed-check routed-check-negative channel-report

# flat timing, both modes at both corners, one session at a time on two threads
flat-timing: $(SRAM_LIB)
	mkdir -p $(FLAT)
	for session in func_ss func_ff shift_ss shift_ff; do \
		corner=$${session#*_}; \
		if [ $$corner = ss ]; then top_spef=$(TOP_SPEF_SS); partition_spef=$(PARTITION_SPEF_SS); \
		else top_spef=$(TOP_SPEF_FF); partition_spef=$(PARTITION_SPEF_FF); fi; \
		mkdir -p $(FLAT)/$$session; \
		FLAT_MODE=$${session%_*} FLAT_CORNER=$$corner FLAT_DIR=$(FLAT) SRAM_LIB=$(SRAM_LIB) \
		TOP_NETLIST=$(TOP_FINAL_NETLIST) PARTITION_NETLIST=$(PARTITION_FINAL_NETLIST) \
		TOP_SPEF=$$top_spef PARTITION_SPEF=$$partition_spef \
		$(STA) scripts/flat_timing.tcl > $(FLAT)/$$session/sta.log 2>&1 \
		|| { tail -n 20 $(FLAT)/$$session/sta.log; exit 1; }; \
		tail -n 1 $(FLAT)/$$session/sta.log; \
	done
	FLAT_SUMMARY=1 FLAT_DIR=$(FLAT) $(STA) scripts/flat_timing.tcl

# The session must stop when the partition netlist is missing and the slices link as black boxes, and
# the summary must fail on a session that misses setup, or has under 0.03 ns of hold at ff, when no
# pending row covers it, and on a functional session whose control reset clears were not timed or miss.
flat-timing-negative: $(SRAM_LIB)
	mkdir -p $(FLAT)/negative
	if FLAT_MODE=func FLAT_CORNER=ss FLAT_DIR=$(FLAT)/negative SRAM_LIB=$(SRAM_LIB) \
		TOP_NETLIST=$(TOP_FINAL_NETLIST) PARTITION_NETLIST=$(TOP_FINAL_NETLIST) \
		TOP_SPEF=$(TOP_SPEF_SS) PARTITION_SPEF=$(PARTITION_SPEF_SS) \
		$(STA) scripts/flat_timing.tcl > $(FLAT)/negative/sta.log 2>&1; then \
		echo "flat timing ran without the partition netlist"; exit 1; fi
	grep 'u_slice0 is not a linked partition netlist' $(FLAT)/negative/sta.log
	rm -rf $(FLAT)/negative/summary && mkdir -p $(FLAT)/negative/summary
	for session in func_ss func_ff shift_ss shift_ff; do cp -r $(FLAT)/$$session $(FLAT)/negative/summary/; done
	sed -i 's/^setup_wns .*/setup_wns -0.500/' $(FLAT)/negative/summary/func_ss/timing.txt
	if FLAT_SUMMARY=1 FLAT_DIR=$(FLAT)/negative/summary FLAT_PENDING=/dev/null $(STA) scripts/flat_timing.tcl \
		> $(FLAT)/negative/summary.log 2>&1; then echo "flat timing passed a session that misses setup"; exit 1; fi
	grep 'FAIL  flat timing: func_ss setup WNS -0.500 ns' $(FLAT)/negative/summary.log
	rm -rf $(FLAT)/negative/summary && mkdir -p $(FLAT)/negative/summary
	for session in func_ss func_ff shift_ss shift_ff; do cp -r $(FLAT)/$$session $(FLAT)/negative/summary/; done
	sed -i 's/^hold_wns .*/hold_wns 0.020/' $(FLAT)/negative/summary/func_ff/timing.txt
	if FLAT_SUMMARY=1 FLAT_DIR=$(FLAT)/negative/summary FLAT_PENDING=/dev/null $(STA) scripts/flat_timing.tcl \
		> $(FLAT)/negative/hold.log 2>&1; then echo "flat timing passed 0.020 ns of hold at ff"; exit 1; fi
	grep 'FAIL  flat timing: func_ff hold WNS 0.020 ns, under 0.030' $(FLAT)/negative/hold.log
	rm -rf $(FLAT)/negative/summary && mkdir -p $(FLAT)/negative/summary
	for session in func_ss func_ff shift_ss shift_ff; do cp -r $(FLAT)/$$session $(FLAT)/negative/summary/; done
	sed -i 's/^control_reset_setup .*/control_reset_setup 0 none/' $(FLAT)/negative/summary/func_ss/timing.txt
	sed -i 's/^control_reset_hold .*/control_reset_hold 12 -0.100/' $(FLAT)/negative/summary/func_ff/timing.txt
	if FLAT_SUMMARY=1 FLAT_DIR=$(FLAT)/negative/summary FLAT_PENDING=/dev/null $(STA) scripts/flat_timing.tcl \
		> $(FLAT)/negative/control_reset.log 2>&1; then echo "flat timing passed untimed control reset clears"; exit 1; fi
	grep 'FAIL  flat timing: func_ss control reset: no clear path timed for setup' $(FLAT)/negative/control_reset.log
	grep 'FAIL  flat timing: func_ff control reset hold WNS -0.100 ns, under 0.030' $(FLAT)/negative/control_reset.log

# IR drop, partition first, since the top takes the partition's power from its run
ir-drop: $(SRAM_LIB)
	mkdir -p $(CHECKS)/ir
	IR_LEVEL=pattern_finder IR_ODB=$(PARTITION_FINAL_ODB) IR_SPEF=$(IR_PARTITION_SPEF) \
		IR_CORNER=$(IR_CORNER) IR_DIR=$(CHECKS)/ir \
		$(OPENROAD) scripts/ir_drop.tcl > $(CHECKS)/ir/pattern_finder.log 2>&1 \
		|| { tail -n 20 $(CHECKS)/ir/pattern_finder.log; exit 1; }
	IR_LEVEL=correlator IR_ODB=$(TOP_FINAL_ODB) IR_SPEF=$(IR_TOP_SPEF) \
		IR_CORNER=$(IR_CORNER) IR_DIR=$(CHECKS)/ir SRAM_LIB=$(SRAM_LIB) PARTITION_LIB=$(PARTITION_LIB) \
		PARTITION_POWER=$(CHECKS)/ir/pattern_finder_power.txt \
		$(OPENROAD) scripts/ir_drop.tcl > $(CHECKS)/ir/correlator.log 2>&1 \
		|| { tail -n 20 $(CHECKS)/ir/correlator.log; exit 1; }
	cat $(CHECKS)/ir/pattern_finder.txt $(CHECKS)/ir/correlator.txt

# A partition fed from one small pin at the south end of a single strap must fail its 1% limit.
ir-drop-negative:
	mkdir -p $(CHECKS)/ir_negative
	SOURCE_ODB=$(PARTITION_FINAL_ODB) COPY_ODB=$(CHECKS)/ir_negative/starved.odb \
		$(OPENROAD) tests/cases/starved_partition.tcl > $(CHECKS)/ir_negative/case.log 2>&1
	if IR_LEVEL=pattern_finder IR_ODB=$(CHECKS)/ir_negative/starved.odb IR_SPEF=$(IR_PARTITION_SPEF) \
		IR_CORNER=$(IR_CORNER) IR_DIR=$(CHECKS)/ir_negative \
		$(OPENROAD) scripts/ir_drop.tcl > $(CHECKS)/ir_negative/ir.log 2>&1; then \
		echo "the IR check passed a starved partition"; exit 1; fi
	grep '^FAIL  VPWR' $(CHECKS)/ir_negative/ir.log

# utilization, channels, pin sides, outline and spare groups of both routed levels
routed-check:
	mkdir -p $(CHECKS)
	CHECK_STAGE=routed TOP_ODB=$(TOP_FINAL_ODB) PARTITION_ODB=$(PARTITION_FINAL_ODB) \
		$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/routed_check.log

# Which nets cross each partition channel and which unit drives them: a report for the run records,
# not a check (scripts/channel_nets.tcl)
channel-report:
	mkdir -p $(CHECKS)
	TOP_ODB=$(TOP_FINAL_ODB) REPORT=$(CHECKS)/channel_nets.txt $(OPENROAD) scripts/channel_nets.tcl

# Copies of the routed top with more signal wires through one partition channel than it may hold,
# and without the spare group that some register depends on most
routed-check-negative:
	mkdir -p $(CHECKS)/routed_negative
	SOURCE_ODB=$(TOP_FINAL_ODB) COPY_ODB=$(CHECKS)/routed_negative/crowded.odb \
		$(OPENROAD) tests/cases/crowded_channel.tcl > $(CHECKS)/routed_negative/case.log 2>&1
	if CHECK_STAGE=routed TOP_ODB=$(CHECKS)/routed_negative/crowded.odb PARTITION_ODB=$(PARTITION_FINAL_ODB) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/routed_negative/check.log 2>&1; then \
		echo "the routed check passed a crowded channel"; exit 1; fi
	grep 'FAIL  channel partitions 0-1' $(CHECKS)/routed_negative/check.log
	SOURCE_ODB=$(TOP_FINAL_ODB) COPY_ODB=$(CHECKS)/routed_negative/lost_spare.odb \
		$(OPENROAD) tests/cases/lost_spare_group.tcl > $(CHECKS)/routed_negative/spare_case.log 2>&1 \
		|| { cat $(CHECKS)/routed_negative/spare_case.log; exit 1; }
	if CHECK_STAGE=routed TOP_ODB=$(CHECKS)/routed_negative/lost_spare.odb PARTITION_ODB=$(PARTITION_FINAL_ODB) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/routed_negative/spare_check.log 2>&1; then \
		echo "the routed check passed a lost spare group"; exit 1; fi
	grep 'FAIL  spare distance ' $(CHECKS)/routed_negative/spare_check.log

# Driver, distance, transition and arrival at each partition clock pin of the routed top, at each
# corner from the hand-off parasitics: a report for the run records (scripts/clock_pins.tcl)
.PHONY: clock-pins
clock-pins:
	mkdir -p $(CHECKS)
	for corner in ss tt ff; do \
		PINS_ODB=$(TOP_FINAL_ODB) PINS_SPEF=$(CR)/final/correlator_$$corner.spef PINS_CORNER=$$corner \
		$(OPENROAD) scripts/clock_pins.tcl > $(CHECKS)/clock_pins_$$corner.log 2>&1 \
		|| { tail -n 20 $(CHECKS)/clock_pins_$$corner.log; exit 1; }; \
		grep '^clock_pin ' $(CHECKS)/clock_pins_$$corner.log || exit 1; \
	done | tee $(CHECKS)/clock_pins.txt
