# FUNCTIONAL ECO OF THE TOP
# The released RTL and layout scripts stay as they are. The patches in eco/ are applied to a
# copy of the RTL, the testbench and design.json, the copy is synthesized, and the changed
# logic is moved into the released routed database of the top.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_FILES) $(BENCH_FILES) design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL.txffe))
ECO_SYNTH := $(ECO_DIR)/synth/txffe

.PHONY: eco-source synth-eco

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

# SYNTHESIS OF THE PATCHED RTL
$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL) $(CONSTRAINT_FILES) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_SETTINGS) $(SDC.txffe) $(BLACKBOXES.txffe))

$(ECO_SYNTH)/txffe.v: $(ECO_SYNTH)/inputs.sha256
	rm -rf $(@D)/stages
	$(call synthesize,txffe,$(@D),$(SDC.txffe),$(ECO_RTL),$(BLACKBOXES.txffe)) \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	$(call synthesis_summary,$(@D))

synth-eco: $(ECO_SYNTH)/txffe.v

# CONE PATCH
# The endpoints of the three changed modules whose logic differs from the routed netlist's,
# and the cells that rebuild them.
ECO_PATCH := $(ECO_DIR)/cone_patch.tcl
ECO_SCOPE := u_bridge_ring.* u_bridge_tx.* u_ring_node.*
ECO_LIBERTY := $(CELL_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/txffe_tile_slow.lib

$(ECO_PATCH): $(ECO_SYNTH)/txffe.v $(TOP_DIR)/final.sum eco/cone_patch.py
	python3 eco/cone_patch.py $(ECO_SYNTH)/txffe.v $(TOP_DIR)/final.v $@ $(addprefix --lib ,$(ECO_LIBERTY)) \
	  $(foreach scope,$(ECO_SCOPE),--scope '$(scope)') --report $(ECO_DIR)/cone_patch.csv

# LAYOUT
# The ECO starts from the released top's routed database and writes its own route, eco and
# final stages beside it. It runs again only when its inputs' content changes.
ECO_TOP_DIR := $(ECO_DIR)/txffe
ECO_INPUTS := $(TOP_LATE_INPUTS) $(CELL_CUTS) eco/functional_eco.tcl $(ECO_PATCH) $(TOP_DIR)/eco.sum

.PHONY: functional-eco-top gds-functional-eco-top
functional-eco-top: final-top $(ECO_PATCH) $(CELL_CUTS)
	@mkdir -p $(ECO_TOP_DIR)
	cp $(CELL_CUTS) $(ECO_DIR)/cell_cuts.tcl
	@sum=$$(cat $(ECO_INPUTS) | sha256sum | cut -d' ' -f1; echo '$(LAYOUT_VERSION)'); \
	if [ -f $(ECO_TOP_DIR)/final.odb ] && [ "$$sum" = "$$(cat $(ECO_TOP_DIR)/final.sum 2>/dev/null)" ]; then \
	  echo "txffe functional ECO: inputs unchanged, results kept"; \
	else \
	  rm -f $(ECO_TOP_DIR)/final.sum; \
	  echo "txffe functional ECO: running, log in $(ECO_TOP_DIR)/final.log"; \
	  FLOW_LEVEL=txffe FLOW_STAGE=patch FLOW_OUT=$(ECO_TOP_DIR) FLOW_NETLIST=$(ECO_SYNTH)/txffe.v FLOW_SDC=$(TOP_SDC) \
	    ECO_START=$(TOP_DIR)/eco.odb ECO_PATCH=$(ECO_PATCH) \
	    $(call place_and_route,eco/functional_eco.tcl,$(ECO_TOP_DIR)/final.log) > $(ECO_TOP_DIR)/final.out 2>&1 \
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

gds-functional-eco-top: functional-eco-top gds-tile
	$(MAKE) --no-print-directory $(ECO_TOP_DIR)/final.gds

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, with scan_en held low and without the scan
# outputs, guided by the patched synthesis.
ECO_EQUIVALENCE := $(ECO_DIR)/equivalence

.PHONY: equivalence-eco
equivalence-eco: $(ECO_EQUIVALENCE)/pass

$(ECO_EQUIVALENCE)/inputs.sha256: $(ECO_TOP_DIR)/final.sum $(ECO_SYNTH)/txffe.v FORCE
	$(call stamp,$(ECO_TOP_DIR)/final.v $(ECO_SYNTH)/txffe.v $(ECO_RTL) $(EQUIVALENCE_SCRIPTS) tools/tools.mk,$(EQUIVALENCE_SETTINGS) txffe $(CLOCKS.txffe) $(BLACKBOXES.txffe) $(SCAN_OUTPUTS))

$(ECO_EQUIVALENCE)/pass: $(ECO_EQUIVALENCE)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,txffe,$(@D),$(ECO_TOP_DIR)/final.v,$(ECO_RTL),$(BLACKBOXES.txffe),$(CLOCKS.txffe),$(ECO_SYNTH),1,$(SCAN_OUTPUTS))
	touch $@

# CI
# The ECO's function checks on the patched copy, beside those of the released design.
CI_TARGETS += signoff-function-eco
.PHONY: signoff-function-eco
signoff-function-eco: eco-source
	signoff run signoff/txffe_eco.toml --only lock,design,bench --out build/signoff/ci-function-txffe_eco

# VIEWS AND PARASITICS
# The ECO top's abstract and timing views, one session a corner as for the released top, and
# sign-off's extraction of its layout in a run of its own.
ECO_VIEW_DIR := $(ECO_TOP_DIR)/views
ECO_PARASITICS := build/signoff/txffe_eco-parasitics/parasitics

.PHONY: views-functional-eco-top handoff-functional-eco-top signoff-functional-eco-top
views-functional-eco-top: functional-eco-top
	@for role in slow typical fast; do \
	  sum=$$(cat $(ECO_TOP_DIR)/final.sum flow/txffe/views.tcl $(TOP_LATE_INPUTS) | sha256sum | cut -d' ' -f1); \
	  if [ -f $(ECO_VIEW_DIR)/txffe_$$role.lib ] && [ "$$sum" = "$$(cat $(ECO_TOP_DIR)/views_$$role.sum 2>/dev/null)" ]; then \
	    echo "txffe ECO views_$$role: inputs unchanged, results kept"; continue; fi; \
	  rm -f $(ECO_TOP_DIR)/views_$$role.sum; \
	  echo "txffe ECO views_$$role: running, log in $(ECO_TOP_DIR)/views_$$role.log"; \
	  FLOW_LEVEL=txffe FLOW_STAGE=views_$$role FLOW_OUT=$(ECO_TOP_DIR) FLOW_NETLIST=$(ECO_SYNTH)/txffe.v FLOW_SDC=$(TOP_SDC) \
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
SIGNOFF_TARGETS += signoff-functional-eco-top

signoff-functional-eco-top: gds-functional-eco-top signoff-tile handoff-tile
	signoff run signoff/txffe_eco.toml -j 4 --out build/signoff/txffe_eco $(SIGNOFF_RECORD)
	mkdir -p $(RELEASE_RUNS)
	ln -sfn ../txffe_tile $(RELEASE_RUNS)/txffe_tile
	ln -sfn ../txffe_eco $(RELEASE_RUNS)/txffe

RELEASE_SETTINGS := TOP_HANDOFF_LAYOUT=$(ECO_TOP_DIR) TOP_HANDOFF_VIEWS=$(ECO_VIEW_DIR) \
  TOP_HANDOFF_PARASITICS=$(ECO_PARASITICS) POWER_TOP=txffe_eco CHECK_SIGNOFF_DIR=$(RELEASE_RUNS) \
  CHECK_DEF.txffe=$(ECO_TOP_DIR)/final.def 'CHECK_RTL.txffe=$(ECO_RTL)'

handoff-functional-eco-top: gds-functional-eco-top views-functional-eco-top $(ECO_PARASITICS)/SS.spef
	$(MAKE) --no-print-directory handoff-top $(RELEASE_SETTINGS)

# A hand-off of the ECO's top needs its GDS and views first.
handoff-top: $(if $(filter $(ECO_TOP_DIR),$(TOP_HANDOFF_LAYOUT)),gds-functional-eco-top views-functional-eco-top)

# The project's checks and the power per corner of the levels that the release ships.
.PHONY: release-checks release-power
release-checks:
	$(MAKE) --no-print-directory project-checks $(RELEASE_SETTINGS)
release-power:
	$(MAKE) --no-print-directory power-corners $(RELEASE_SETTINGS)

# The README's picture of the routed top, drawn from the ECO's DEF.
.PHONY: picture-routed-eco-top
picture-routed-eco-top: functional-eco-top
	PICTURE_LEFS="$(VIEW_DIR)/txffe_tile.lef $(SRAM_LEFS)" PICTURE_DEF=$(ECO_TOP_DIR)/final.def \
	  PICTURE_PNG=doc/images/txffe_routed.png PICTURE_WIDTH=1200 PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl
