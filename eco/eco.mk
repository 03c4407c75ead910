# METAL-ONLY ECO OF THE TOP (REVISION 2.1)
# Revision 2.2 carries this fix in the RTL and is laid out anew, so nothing includes this file
# any more. It runs at commit 4c55672 (v2.1), where the Makefile includes it and its sign-off
# configurations and fault patch stand at signoff/txffe_eco*.toml and tests/faults/.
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

# The three close ring resets of design review H6 alone, which the fault of the ECO's sign-off
# runs on a copy of the patched bridge taken back to release 2.0's flush.
.PHONY: bench-triple-eco
bench-triple-eco: eco-source
	$(ECO_BENCH) bench-long BENCH_LONG_RUNS="'+test=reset_withdraw +seed=1 +triple_reset'"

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

# LAYOUT
# The ECO starts from the released top's final database and writes its own final stage beside
# it. It runs again only when its inputs' content changes.
ECO_TOP_DIR := $(ECO_DIR)/txffe
ECO_INPUTS := $(TOP_LATE_INPUTS) eco/metal_eco.tcl $(TOP_DIR)/final.sum

.PHONY: metal-eco-top gds-metal-eco-top
metal-eco-top: final-top
	@mkdir -p $(ECO_TOP_DIR)
	@sum=$$(cat $(ECO_INPUTS) | sha256sum | cut -d' ' -f1; echo '$(LAYOUT_VERSION)'); \
	if [ -f $(ECO_TOP_DIR)/final.odb ] && [ "$$sum" = "$$(cat $(ECO_TOP_DIR)/final.sum 2>/dev/null)" ]; then \
	  echo "txffe metal ECO: inputs unchanged, results kept"; \
	else \
	  rm -f $(ECO_TOP_DIR)/final.sum; \
	  echo "txffe metal ECO: running, log in $(ECO_TOP_DIR)/final.log"; \
	  FLOW_LEVEL=txffe FLOW_STAGE=final FLOW_OUT=$(ECO_TOP_DIR) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
	    ECO_START=$(TOP_DIR)/final.odb ECO_SPARES=$(TOP_DIR)/place.spares.tsv \
	    $(call place_and_route,eco/metal_eco.tcl,$(ECO_TOP_DIR)/final.log) > $(ECO_TOP_DIR)/final.out 2>&1 \
	    || { tail -40 $(ECO_TOP_DIR)/final.out; exit 1; }; \
	  grep '^figure \|^eco: ' $(ECO_TOP_DIR)/final.log || true; \
	  echo $$sum > $(ECO_TOP_DIR)/final.sum; \
	fi

# The GDS as the released top's, with the tiles' own GDS.
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.sum $(TILE_DIR)/final.gds flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $(ECO_TOP_DIR)/final.def --top txffe --out $@ \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	    --gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(abspath $(VIEW_DIR)/txffe_tile.lef) --block txffe_tile=$(TILE_DIR)/final.gds \
	  $(addprefix --lef ,$(abspath $(SRAM_LEFS))) --allow-empty 'fake*' > $(ECO_TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/gds.log; exit 1; }
	tail -3 $(ECO_TOP_DIR)/gds.log

gds-metal-eco-top: metal-eco-top gds-tile
	$(MAKE) --no-print-directory $(ECO_TOP_DIR)/final.gds

# The spare table of revision 2.1: release 2.0's clusters less the cells that the ECO used.
.PHONY: spare-table-eco
spare-table-eco: $(TILE_DIR)/final.def $(ECO_TOP_DIR)/final.sum flow/lib/spare_table.py flow/lib/tables.py
	python3 flow/lib/spare_table.py --def txffe_tile=$(TILE_DIR)/final.def --def txffe=$(ECO_TOP_DIR)/final.def \
	  --used $(ECO_TOP_DIR)/final.spares_used.txt \
	  $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) doc/spare_cells_2_1.csv

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, with scan_en held low and without the scan
# outputs, guided by the patched synthesis. The proof pairs registers by name first, and a
# spare flop keeps its spare's name in the layout, so the proof reads a copy of the netlist in
# which each used spare flop bears the name of the register that it holds. Without that the
# search ended undecided.
ECO_EQUIVALENCE := $(ECO_DIR)/equivalence
ECO_NAMED_NETLIST := $(ECO_EQUIVALENCE)/named/txffe.v

.PHONY: equivalence-eco
equivalence-eco: $(ECO_EQUIVALENCE)/pass

$(ECO_NAMED_NETLIST): $(ECO_TOP_DIR)/final.sum eco/register_names.txt eco/name_registers.py
	@mkdir -p $(@D)
	python3 eco/name_registers.py $(ECO_TOP_DIR)/final.v eco/register_names.txt $@

$(ECO_EQUIVALENCE)/inputs.sha256: $(ECO_NAMED_NETLIST) $(ECO_SYNTH)/txffe.v FORCE
	$(call stamp,$(ECO_NAMED_NETLIST) $(ECO_SYNTH)/txffe.v $(ECO_RTL) $(EQUIVALENCE_SCRIPTS) tools/tools.mk,$(EQUIVALENCE_SETTINGS) txffe $(CLOCKS.txffe) $(BLACKBOXES.txffe) $(SCAN_OUTPUTS))

$(ECO_EQUIVALENCE)/pass: $(ECO_EQUIVALENCE)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,txffe,$(@D),$(ECO_NAMED_NETLIST),$(ECO_RTL),$(BLACKBOXES.txffe),$(CLOCKS.txffe),$(ECO_SYNTH),1,$(SCAN_OUTPUTS))
	touch $@

# CI
# The ECO's function checks on the patched copy, beside those of the released design, and its
# main runs with late synchronizer resolution.
CI_TARGETS += signoff-function-eco bench-late-eco
.PHONY: signoff-function-eco
signoff-function-eco: eco-source
	signoff run signoff/txffe_eco.toml --only lock,design,bench --out build/signoff/ci-function-txffe_eco

# VIEWS AND PARASITICS
# The ECO top's abstract and timing views, one session a corner as for the released top, and
# sign-off's extraction of its layout in a run of its own.
ECO_VIEW_DIR := $(ECO_TOP_DIR)/views
ECO_PARASITICS := build/signoff/txffe_eco-parasitics/parasitics

.PHONY: views-metal-eco-top handoff-metal-eco-top signoff-metal-eco-top
views-metal-eco-top: metal-eco-top
	@for role in slow typical fast; do \
	  sum=$$(cat $(ECO_TOP_DIR)/final.sum flow/txffe/views.tcl $(TOP_LATE_INPUTS) | sha256sum | cut -d' ' -f1); \
	  if [ -f $(ECO_VIEW_DIR)/txffe_$$role.lib ] && [ "$$sum" = "$$(cat $(ECO_TOP_DIR)/views_$$role.sum 2>/dev/null)" ]; then \
	    echo "txffe ECO views_$$role: inputs unchanged, results kept"; continue; fi; \
	  rm -f $(ECO_TOP_DIR)/views_$$role.sum; \
	  echo "txffe ECO views_$$role: running, log in $(ECO_TOP_DIR)/views_$$role.log"; \
	  FLOW_LEVEL=txffe FLOW_STAGE=views_$$role FLOW_OUT=$(ECO_TOP_DIR) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
	    $(call place_and_route,flow/txffe/views.tcl,$(ECO_TOP_DIR)/views_$$role.log) > $(ECO_TOP_DIR)/views_$$role.out 2>&1 \
	    || { tail -40 $(ECO_TOP_DIR)/views_$$role.out; exit 1; }; \
	  echo $$sum > $(ECO_TOP_DIR)/views_$$role.sum; \
	done

$(ECO_PARASITICS)/SS.spef: $(ECO_TOP_DIR)/final.sum signoff/txffe_eco.toml | handoff-tile
	signoff run signoff/txffe_eco.toml --only parasitics -j 4 --out $(patsubst %/,%,$(dir $(ECO_PARASITICS)))

# SIGN-OFF AND RELEASE
# The release ships the ECO's top. Its sign-off run stands beside the tile's under one folder
# of links, from which the project's checks read both levels.
RELEASE_RUNS := build/signoff/release
SIGNOFF_TARGETS += signoff-metal-eco-top

signoff-metal-eco-top: gds-metal-eco-top signoff-tile handoff-tile synth-eco
	signoff run signoff/txffe_eco.toml -j 4 --out build/signoff/txffe_eco $(SIGNOFF_RECORD)
	mkdir -p $(RELEASE_RUNS)
	ln -sfn ../txffe_tile $(RELEASE_RUNS)/txffe_tile
	ln -sfn ../txffe_eco $(RELEASE_RUNS)/txffe

RELEASE_SETTINGS := TOP_HANDOFF_LAYOUT=$(ECO_TOP_DIR) TOP_HANDOFF_VIEWS=$(ECO_VIEW_DIR) \
  TOP_HANDOFF_PARASITICS=$(ECO_PARASITICS) POWER_TOP=txffe_eco CHECK_SIGNOFF_DIR=$(RELEASE_RUNS) \
  CHECK_DEF.txffe=$(ECO_TOP_DIR)/final.def 'CHECK_RTL.txffe=$(ECO_RTL)'

handoff-metal-eco-top: gds-metal-eco-top views-metal-eco-top $(ECO_PARASITICS)/SS.spef
	$(MAKE) --no-print-directory handoff-top $(RELEASE_SETTINGS)

# A hand-off of the ECO's top needs its GDS and views before its inputs are summed.
$(TOP_HANDOFF)/inputs.sha256: $(if $(filter $(ECO_TOP_DIR),$(TOP_HANDOFF_LAYOUT)),gds-metal-eco-top views-metal-eco-top)

# The project's checks and the power per corner of the levels that the release ships.
.PHONY: release-checks release-power
release-checks:
	$(MAKE) --no-print-directory project-checks $(RELEASE_SETTINGS)
release-power:
	$(MAKE) --no-print-directory power-corners $(RELEASE_SETTINGS)

# The README's picture of the routed top, drawn from the ECO's DEF.
.PHONY: picture-routed-eco-top
picture-routed-eco-top: metal-eco-top
	PICTURE_LEFS="$(VIEW_DIR)/txffe_tile.lef $(SRAM_LEFS)" PICTURE_DEF=$(ECO_TOP_DIR)/final.def \
	  PICTURE_PNG=doc/images/txffe_routed.png PICTURE_WIDTH=1200 PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl
