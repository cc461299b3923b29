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
