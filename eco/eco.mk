# METAL-ONLY ECO OF THE TOP (REVISION 2.1)
# The released RTL and layout scripts stay as they are, so that make rebuilds release 2.0's
# databases. The patches in eco/ are applied to a copy of the RTL, the testbench and
# design.json; the copy is synthesized for the equivalence proof and for sign-off's equiv
# check, and the routed top of release 2.0 is changed in metal alone: the fix is wired from
# spare cells and the revision bit's tie cell is swapped for the opposite one beside it.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_FILES) $(BENCH_FILES) design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL.txffe))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_SYNTH := $(ECO_DIR)/synth/txffe

.PHONY: eco-source synth-eco bench-eco bench-late-eco bench-long-eco

# PATCHED COPY
# design.json's paths to the RTL and the testbench are moved into the copy before the patches
# are applied, so that the ECO's sign-off reads the patched files.
$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk eco/design_copy.py,$(ECO_SRC))

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(RTL_FILES) $(ECO_SRC)/rtl/
	cp $(BENCH_FILES) $(ECO_SRC)/tb/
	python3 eco/design_copy.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json
	$(foreach patch,$(ECO_PATCHES),(cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$(patch));)

eco-source: $(ECO_SRC)/design.json

# BENCH OF THE PATCHED COPY
# The bench's own targets, run on the copy's RTL, testbench and run list in a folder of their own.
ECO_BENCH := $(MAKE) --no-print-directory -f tools/sim.mk RTL_FILES='$(ECO_RTL)' BENCH_FILES='$(ECO_BENCH_FILES)' \
  BENCH_DIR=$(ECO_DIR)/bench \
  BENCH_RUNS='python3 -c '\''import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))'\'''

bench-eco: eco-source
	$(ECO_BENCH) bench
bench-late-eco: eco-source
	$(ECO_BENCH) bench-late
bench-long-eco: eco-source
	$(ECO_BENCH) bench-long

# SYNTHESIS OF THE PATCHED RTL
# For the equivalence proof's guidance and sign-off's equiv check only: the layout keeps the
# released cells and takes no cell from this netlist.
$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL) $(CONSTRAINT_FILES) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_SETTINGS) $(SDC.txffe) $(BLACKBOXES.txffe))

$(ECO_SYNTH)/txffe.v: $(ECO_SYNTH)/inputs.sha256
	rm -rf $(@D)/stages
	$(call synthesize,txffe,$(@D),$(SDC.txffe),$(ECO_RTL),$(BLACKBOXES.txffe)) \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	$(call synthesis_summary,$(@D))

synth-eco: $(ECO_SYNTH)/txffe.v
