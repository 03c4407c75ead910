ifndef place_and_route
include tools/tools.mk
endif
OPENROAD ?= openroad
PNR_DIR := build/pnr

# The layout scripts and the check find the kit's platform through the environment.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TILE_NETLIST ?= build/synth/txffe_tile/txffe_tile.v
TILE_SDC ?= constraints/txffe_tile.func.sdc
TOP_NETLIST ?= build/synth/txffe/txffe.v
TOP_SDC ?= constraints/txffe.func.sdc
TILE_LEF := $(PNR_DIR)/txffe_tile/txffe_tile.lef
TILE_LIB := $(addprefix $(PNR_DIR)/txffe_tile/txffe_tile_,slow.lib typical.lib fast.lib)
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PNR_DIR)/txffe/abstracts/fakeregfile_128x64.lef

# The stages after placement have their own inputs, so that a change to them leaves the
# floorplan and placement as they are.
TILE_LATE_SCRIPTS := $(addprefix flow/txffe_tile/,clock.tcl route.tcl eco.tcl final.tcl)
LATE_LIBS := $(addprefix flow/lib/,clock.tcl route.tcl extract.tcl)
FLOW_COMMON := $(filter-out $(LATE_LIBS),$(sort $(wildcard flow/lib/*.tcl))) $(wildcard tools/layout_hooks.tcl)
TILE_SCRIPTS := $(filter-out $(TILE_LATE_SCRIPTS),$(sort $(wildcard flow/txffe_tile/*.tcl)))
TOP_LATE_SCRIPTS := $(addprefix flow/txffe/,corners.tcl clock.tcl route.tcl eco.tcl final.tcl flat_reference.tcl)
TOP_SCRIPTS := $(filter-out $(TOP_LATE_SCRIPTS) flow/txffe/views.tcl,$(sort $(wildcard flow/txffe/*.tcl)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# STAGE RUNNER
# A stage runs again only when the content of its inputs, or of an earlier stage's inputs,
# has changed. Its sum covers its own inputs, the router's version and the sum of the stage
# before it.
# $(call run_stage,LEVEL,STAGE,EARLIER,INPUTS,NETLIST,SDC[,PRODUCT[,SCRIPT]])
define run_stage
	@mkdir -p $(PNR_DIR)/$(1)
	@sum=$$({ cat $(4) $(if $(3),$(PNR_DIR)/$(1)/$(3).sum); echo '$(LAYOUT_VERSION)'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(PNR_DIR)/$(1)/$(or $(7),$(2).odb) ] && [ "$$sum" = "$$(cat $(PNR_DIR)/$(1)/$(2).sum 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged, results kept"; \
	else \
	  rm -f $(PNR_DIR)/$(1)/$(2).sum; \
	  echo "$(1) $(2): running, log in $(PNR_DIR)/$(1)/$(2).log"; \
	  FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_OUT=$(PNR_DIR)/$(1) FLOW_NETLIST=$(5) FLOW_SDC=$(6) \
	    FLOW_TIMING_SESSION='$(timing_session)' \
	    $(call place_and_route,flow/$(1)/$(or $(8),$(2)).tcl,$(PNR_DIR)/$(1)/$(2).log) > $(PNR_DIR)/$(1)/$(2).out 2>&1 \
	    || { tail -40 $(PNR_DIR)/$(1)/$(2).out; exit 1; }; \
	  grep '^figure ' $(PNR_DIR)/$(1)/$(2).log || true; \
	  echo $$sum > $(PNR_DIR)/$(1)/$(2).sum; \
	fi
endef

LAYOUT_TARGETS += place-tile place-top
CI_TARGETS += place-tile check-floorplan-tile

.PHONY: floorplan-tile place-tile views-tile check-floorplan-tile picture-tile
.PHONY: floorplan-top place-top check-floorplan-top picture-top

# TILE
floorplan-tile: $(TILE_NETLIST) $(TILE_SDC)
	$(call run_stage,txffe_tile,floorplan,,$(FLOW_COMMON) $(TILE_SCRIPTS) $(TILE_NETLIST) $(CONSTRAINTS),$(TILE_NETLIST),$(TILE_SDC))

place-tile: floorplan-tile
	$(call run_stage,txffe_tile,place,floorplan,$(FLOW_COMMON) $(TILE_SCRIPTS) $(CONSTRAINTS),$(TILE_NETLIST),$(TILE_SDC))

# One session for each corner's timing view.
VIEW_INPUTS := $(FLOW_COMMON) $(TILE_SCRIPTS) $(CONSTRAINTS)

views-tile: place-tile
	$(call run_stage,txffe_tile,views_slow,place,$(VIEW_INPUTS),$(TILE_NETLIST),$(TILE_SDC),txffe_tile_slow.lib,views)
	$(call run_stage,txffe_tile,views_typical,place,$(VIEW_INPUTS),$(TILE_NETLIST),$(TILE_SDC),txffe_tile_typical.lib,views)
	$(call run_stage,txffe_tile,views_fast,place,$(VIEW_INPUTS),$(TILE_NETLIST),$(TILE_SDC),txffe_tile_fast.lib,views)

check-floorplan-tile: place-tile
	CHECK_LEVEL=txffe_tile CHECK_STAGE=place CHECK_DEF=$(PNR_DIR)/txffe_tile/place.def CHECK_LEFS= \
	  $(OPENROAD) -no_init -exit checks/floorplan_check.tcl

picture-tile: place-tile
	PICTURE_LEFS= PICTURE_DEF=$(PNR_DIR)/txffe_tile/place.def PICTURE_PNG=doc/images/txffe_tile_placed.png \
	  PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl

# TOP
# The register file's abstract is read from a copy whose M4 rails start at the edge of its M4
# obstruction, 52 nm further in, because the kit's rails end 24 nm from the pin column and no
# wire reaches those pins without breaking the rails' end-of-line rule.
REGFILE_LEF := $(PNR_DIR)/txffe/abstracts/fakeregfile_128x64.lef

$(REGFILE_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	mkdir -p $(@D)
	sed 's/^\( *RECT \)0\.048 \([0-9.]*\) 8\.312 /\10.100 \2 8.312 /' $< > $@
	! grep -q 'RECT 0\.048 ' $@

floorplan-top: $(TOP_NETLIST) $(TOP_SDC) views-tile $(REGFILE_LEF)
	$(call run_stage,txffe,floorplan,,$(FLOW_COMMON) $(TOP_SCRIPTS) $(TOP_NETLIST) $(CONSTRAINTS) $(TILE_LEF) $(TILE_LIB) $(REGFILE_LEF),$(TOP_NETLIST),$(TOP_SDC))

place-top: floorplan-top
	$(call run_stage,txffe,place,floorplan,$(FLOW_COMMON) $(TOP_SCRIPTS) $(CONSTRAINTS),$(TOP_NETLIST),$(TOP_SDC))

check-floorplan-top: place-top
	CHECK_LEVEL=txffe CHECK_STAGE=place CHECK_DEF=$(PNR_DIR)/txffe/place.def CHECK_LEFS=$(TILE_LEF) \
	  $(OPENROAD) -no_init -exit checks/floorplan_check.tcl

picture-top: place-top
	PICTURE_LEFS="$(TILE_LEF) $(SRAM_LEFS)" PICTURE_DEF=$(PNR_DIR)/txffe/place.def PICTURE_PNG=doc/images/txffe_placed.png \
	  PICTURE_WIDTH=1400 PICTURE_DENSITY=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl

# TILE, CLOCK TREE TO GDS
LATE_INPUTS := $(FLOW_COMMON) $(LATE_LIBS) $(TILE_SCRIPTS) $(CONSTRAINTS)
TILE_DIR := $(PNR_DIR)/txffe_tile
VIEW_DIR := $(TILE_DIR)/views
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

LAYOUT_TARGETS += gds-tile
SIGNOFF_TARGETS += signoff-tile

.PHONY: cts-tile route-tile eco-tile final-tile gds-tile views-final-tile signoff-tile picture-routed-tile

cts-tile: place-tile
	$(call run_stage,txffe_tile,clock,place,$(LATE_INPUTS) flow/txffe_tile/clock.tcl,$(TILE_NETLIST),$(TILE_SDC))

route-tile: cts-tile
	$(call run_stage,txffe_tile,route,clock,$(LATE_INPUTS) flow/txffe_tile/route.tcl,$(TILE_NETLIST),$(TILE_SDC))

eco-tile: route-tile
	$(call run_stage,txffe_tile,eco,route,$(LATE_INPUTS) flow/txffe_tile/eco.tcl,$(TILE_NETLIST),$(TILE_SDC))

# The V1 cuts that the kit's cells draw beside their rails, which the final stage keeps the
# grid's own rail cuts clear of.
CELL_CUTS := $(PNR_DIR)/cell_cuts.tcl
$(CELL_CUTS): flow/lib/cell_cuts.py
	@mkdir -p $(@D)
	$(GDS_PYTHON) flow/lib/cell_cuts.py --out $@ \
	  $(foreach vt,R L SL,--gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final-tile: eco-tile $(CELL_CUTS)
	$(call run_stage,txffe_tile,final,eco,$(LATE_INPUTS) flow/txffe_tile/final.tcl $(CELL_CUTS),$(TILE_NETLIST),$(TILE_SDC))

# The cells' own layouts replace their abstracts, and each pin shape is copied onto its drawn
# layer, because the KLayout deck reads drawn metal alone.
$(TILE_DIR)/final.gds: $(TILE_DIR)/final.sum flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $(TILE_DIR)/final.def --top txffe_tile --out $@ \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	    --gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) > $(TILE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/gds.log; exit 1; }
	tail -3 $(TILE_DIR)/gds.log

# The stage runner rewrites final.sum only when the final stage ran again.
gds-tile: final-tile
	$(MAKE) --no-print-directory $(TILE_DIR)/final.gds

# The tile's views from the final database, one session a corner, which the top's late
# stages read.
views-final-tile: final-tile
	$(call run_stage,txffe_tile,final_views_slow,final,$(VIEW_INPUTS),$(TILE_NETLIST),$(TILE_SDC),views/txffe_tile_slow.lib,views)
	$(call run_stage,txffe_tile,final_views_typical,final,$(VIEW_INPUTS),$(TILE_NETLIST),$(TILE_SDC),views/txffe_tile_typical.lib,views)
	$(call run_stage,txffe_tile,final_views_fast,final,$(VIEW_INPUTS),$(TILE_NETLIST),$(TILE_SDC),views/txffe_tile_fast.lib,views)

# SIGNOFF_RECORD=--record writes a run's figures to runs/signoff.csv, once a change to the
# design has moved them.
SIGNOFF_RECORD ?=

signoff-tile: gds-tile
	signoff run signoff/txffe_tile.toml -j 4 --out build/signoff/txffe_tile $(SIGNOFF_RECORD)

picture-routed-tile: final-tile
	PICTURE_LEFS= PICTURE_DEF=$(TILE_DIR)/final.def PICTURE_PNG=doc/images/txffe_tile_routed.png \
	  PICTURE_WIDTH=900 PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl

# TOP, CLOCK TREE TO GDS
# The top's late stages read the tile's final views, whose timing carries the routed tile's
# clock insertion, and its final GDS.
TOP_DIR := $(PNR_DIR)/txffe
TILE_FINAL_VIEWS := $(VIEW_DIR)/txffe_tile.lef $(addprefix $(VIEW_DIR)/txffe_tile_,slow.lib typical.lib fast.lib)
TOP_LATE_INPUTS := $(FLOW_COMMON) $(LATE_LIBS) $(TOP_SCRIPTS) $(TOP_LATE_SCRIPTS) $(CONSTRAINTS) $(TILE_FINAL_VIEWS)

LAYOUT_TARGETS += gds-top
SIGNOFF_TARGETS += signoff-top

.PHONY: cts-top route-top eco-top final-top gds-top views-final-top signoff-top picture-routed-top pin-order spare-table

cts-top: place-top views-final-tile
	$(call run_stage,txffe,clock,place,$(TOP_LATE_INPUTS),$(TOP_NETLIST),$(TOP_SDC))

route-top: cts-top
	$(call run_stage,txffe,route,clock,$(TOP_LATE_INPUTS),$(TOP_NETLIST),$(TOP_SDC))

# The ECO stage also times the routed top flat with the tile's final netlist and parasitics.
eco-top: route-top
	$(call run_stage,txffe,eco,route,$(TOP_LATE_INPUTS) $(TILE_DIR)/final.v $(TILE_DIR)/final.spef,$(TOP_NETLIST),$(TOP_SDC))

final-top: eco-top $(CELL_CUTS)
	$(call run_stage,txffe,final,eco,$(TOP_LATE_INPUTS) $(CELL_CUTS),$(TOP_NETLIST),$(TOP_SDC))

# The tiles come in as their own final GDS. The kit ships no layout for its SRAM views, so
# those cells stand empty in the GDS, as the kit's own flow allows for them. The LEF paths are
# given whole, because the reader counts relative ones from the DEF's folder.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.sum $(TILE_DIR)/final.gds flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $(TOP_DIR)/final.def --top txffe --out $@ \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	    --gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(abspath $(VIEW_DIR)/txffe_tile.lef) --block txffe_tile=$(TILE_DIR)/final.gds \
	  $(addprefix --lef ,$(abspath $(SRAM_LEFS))) --allow-empty 'fake*' > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	tail -3 $(TOP_DIR)/gds.log

gds-top: final-top gds-tile
	$(MAKE) --no-print-directory $(TOP_DIR)/final.gds

# The top's own abstract and timing views for the chip, one session a corner.
views-final-top: final-top
	$(call run_stage,txffe,views_slow,final,$(TOP_LATE_INPUTS) flow/txffe/views.tcl,$(TOP_NETLIST),$(TOP_SDC),views/txffe_slow.lib,views)
	$(call run_stage,txffe,views_typical,final,$(TOP_LATE_INPUTS) flow/txffe/views.tcl,$(TOP_NETLIST),$(TOP_SDC),views/txffe_typical.lib,views)
	$(call run_stage,txffe,views_fast,final,$(TOP_LATE_INPUTS) flow/txffe/views.tcl,$(TOP_NETLIST),$(TOP_SDC),views/txffe_fast.lib,views)

# The serializer's pin order, read from the final DEF as it stands. The target depends on the
# file and not on final-top, so that regenerating the order never starts a layout run.
pin-order: $(TOP_DIR)/final.def flow/lib/pin_order.py flow/lib/tables.py
	python3 flow/lib/pin_order.py $(TOP_DIR)/final.def doc/dac_pin_order.csv

# The spare clusters of both levels, read from their final DEFs in the same way.
spare-table: $(TILE_DIR)/final.def $(TOP_DIR)/final.def flow/lib/spare_table.py flow/lib/tables.py
	python3 flow/lib/spare_table.py --def txffe_tile=$(TILE_DIR)/final.def --def txffe=$(TOP_DIR)/final.def \
	  $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) doc/spare_cells.csv

# The top's own run reads the tile's passed run and its hand-off views, so the tile signs off
# and hands off first.
signoff-top: gds-top signoff-tile handoff-tile
	signoff run signoff/txffe.toml -j 4 --out build/signoff/txffe $(SIGNOFF_RECORD)

picture-routed-top: final-top
	PICTURE_LEFS="$(VIEW_DIR)/txffe_tile.lef $(SRAM_LEFS)" PICTURE_DEF=$(TOP_DIR)/final.def \
	  PICTURE_PNG=doc/images/txffe_routed.png PICTURE_WIDTH=1200 PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl

# HAND-OFF
# What the chip receives, one folder a level: the GDS, the abstract and the final DEF, the
# logical and the physical netlist, sign-off's parasitics, the timing views with a guard band,
# and the constraints of each mode and corner with every port budget resolved to plain SDC.
# Everything in it is built here, so that make handoff runs from a clean checkout.
HANDOFF_ROOT := build/handoff
TILE_HANDOFF := $(HANDOFF_ROOT)/txffe_tile
TOP_HANDOFF := $(HANDOFF_ROOT)/txffe
HANDOFF_PYTHON ?= python3

# Every view arc moves this far towards pessimism, which covers the largest difference
# between the views and flat routed timing that the view check has seen.
VIEW_GUARD_PS := 1.0

HANDOFF_TARGETS += handoff-tile handoff-top
.PHONY: handoff-tile handoff-top

# The kit's clock gates condition their clock arc on the enables, so a gate whose test enable
# is held at 1 passes no edge. The constraints are resolved with a copy of the flop libraries
# without that condition, as sign-off reads them.
CLOCK_GATE_LIBS := $(HANDOFF_ROOT)/kit
CLOCK_GATE_COPIES := $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,\
  $(CLOCK_GATE_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CLOCK_GATE_LIBS)/%.lib: $(LIB_DIR)/%.lib flow/handoff/clock_gate_liberty.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/handoff/clock_gate_liberty.py $< $@

# Sign-off's own extraction, in a run of its own. The final stage's sum changes only when the
# layout does.
TILE_PARASITICS := build/signoff/txffe_tile-parasitics/parasitics
TOP_PARASITICS := build/signoff/txffe-parasitics/parasitics

$(TILE_PARASITICS)/SS.spef: $(TILE_DIR)/final.sum signoff/txffe_tile.toml
	signoff run signoff/txffe_tile.toml --only parasitics -j 4 --out $(patsubst %/,%,$(dir $(TILE_PARASITICS)))

# The top's configuration reads the tile's hand-off abstract and views.
$(TOP_PARASITICS)/SS.spef: $(TOP_DIR)/final.sum signoff/txffe.toml | handoff-tile
	signoff run signoff/txffe.toml --only parasitics -j 4 --out $(patsubst %/,%,$(dir $(TOP_PARASITICS)))

# $(call handoff_constraints,LEVEL,FOLDER,DEF,LEFS,MACRO LIBS,BLOCK VIEWS) resolves the level's
# constraints in one session for each mode and corner. The timer is the one sign-off times
# with, reading the layout from its DEF as sign-off does, because the helper picks the
# register nearest the mean clock arrival among what the session sees as registers, and the
# other timers counted the tiles' clock pins or lost the registers behind the clock gates.
handoff_constraints = $(foreach mode,func shift,$(foreach corner,SS TT FF,\
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_SDC_IN=constraints/$(1).$(mode).sdc \
  HANDOFF_SDC_OUT=$(2)/$(1).$(mode).$(corner).sdc HANDOFF_DEF=$(3) HANDOFF_LEFS='$(4)' HANDOFF_MACRO_LIBS='$(5)' \
  HANDOFF_BLOCK_VIEWS='$(6)' HANDOFF_SPEF=$(2)/$(1)_CORNER.spef HANDOFF_CLOCK_GATE_LIBS=$(CLOCK_GATE_LIBS) \
  HANDOFF_TARGET=handoff-$(if $(filter txffe,$(1)),top,tile) $(OPENROAD) -no_init -no_splash -exit -threads 4 \
  flow/handoff/constraints.tcl > $(2)/$(1).$(mode).$(corner).sdc.log 2>&1 \
  || { tail -n 5 $(2)/$(1).$(mode).$(corner).sdc.log; exit 1; };))

# $(call handoff_netlists,LEVEL,FOLDER,DEF,LEFS) writes both netlists from the final DEF: the
# physical one with every cell and its supply pins for LVS, and the logical one without the
# physical-only cells for timing and simulation.
handoff_netlists = HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(3) HANDOFF_LEFS='$(4)' HANDOFF_PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
  HANDOFF_NETLIST=$(2)/$(1).v HANDOFF_PG_NETLIST=$(2)/$(1).pg.v $(OPENROAD) -no_init -no_splash -exit -threads 4 \
  flow/handoff/netlists.tcl > $(2)/$(1).netlists.log 2>&1 || { tail -n 5 $(2)/$(1).netlists.log; exit 1; }; \
  grep '^netlists of ' $(2)/$(1).netlists.log

# $(call handoff_files,LEVEL,FOLDER,LAYOUT FOLDER,NETLIST FOLDER,VIEW FOLDER,PARASITICS,LEFS)
define handoff_files
	@mkdir -p $(2)
	cp $(3)/final.gds $(2)/$(1).gds
	cp $(3)/final.def $(2)/$(1).def
	@$(call handoff_netlists,$(1),$(2),$(4)/final.def,$(7))
	cp $(5)/$(1).lef $(2)/$(1).lef
	$(foreach corner,SS TT FF,cp $(6)/$(corner).spef $(2)/$(1)_$(corner).spef;)
	$(foreach role,slow typical fast,$(HANDOFF_PYTHON) flow/handoff/view_guard.py --guard-ps $(VIEW_GUARD_PS) \
	  $(5)/$(1)_$(role).lib $(2)/$(1)_$(role).lib;)
endef

# $(call handoff_close,LEVEL,FOLDER) compares the abstract's pins with the layout's and lists
# the folder with sizes.
define handoff_close
	$(HANDOFF_PYTHON) checks/pin_agreement.py $(2)/$(1).lef $(2)/$(1).def --report $(2)/$(1).pins.csv
	cd $(2) && ls -l --time-style=+ | awk 'NR > 1 && !/\.log$$/ && $$NF != "files.txt" { print $$5, $$NF }' > files.txt
	cat $(2)/files.txt
endef

# Each level is handed off from the folders below, the frozen layout's by default. A
# database from a functional ECO in another folder is handed off by naming its folders here:
# the layout (final GDS and DEF), the DEF that the netlists are written from, the views and
# sign-off's parasitics.
TILE_HANDOFF_LAYOUT ?= $(TILE_DIR)
TILE_HANDOFF_NETLIST ?= $(TILE_HANDOFF_LAYOUT)
TILE_HANDOFF_VIEWS ?= $(VIEW_DIR)
TILE_HANDOFF_PARASITICS ?= $(TILE_PARASITICS)

# A level's hand-off is written again only when the content of what it is made from has
# changed, so that the top's sign-off, which reads the tile's hand-off, leaves it as it is.
HANDOFF_SCRIPTS := $(sort $(wildcard flow/handoff/*)) flow/lib/platform.tcl checks/pin_agreement.py
handoff_inputs = $(1)/final.gds $(1)/final.def $(2)/final.def $(3)/$(4).lef $(addprefix $(3)/$(4)_,slow.lib typical.lib fast.lib) \
  $(addprefix $(5)/,SS.spef TT.spef FF.spef) $(wildcard constraints/$(4).*.sdc) constraints/common.sdc $(HANDOFF_SCRIPTS) \
  $(CLOCK_GATE_COPIES) $(SIGNOFF_DIR)/sdc.tcl

handoff-tile: $(TILE_HANDOFF)/files.txt

$(TILE_HANDOFF)/inputs.sha256: gds-tile views-final-tile $(TILE_HANDOFF_PARASITICS)/SS.spef $(CLOCK_GATE_COPIES) FORCE
	$(call stamp,$(call handoff_inputs,$(TILE_HANDOFF_LAYOUT),$(TILE_HANDOFF_NETLIST),$(TILE_HANDOFF_VIEWS),txffe_tile,$(TILE_HANDOFF_PARASITICS)),$(VIEW_GUARD_PS) $(PHYSICAL_CELLS))

$(TILE_HANDOFF)/files.txt: $(TILE_HANDOFF)/inputs.sha256
	$(call handoff_files,txffe_tile,$(TILE_HANDOFF),$(TILE_HANDOFF_LAYOUT),$(TILE_HANDOFF_NETLIST),$(TILE_HANDOFF_VIEWS),$(TILE_HANDOFF_PARASITICS),)
	@$(call handoff_constraints,txffe_tile,$(TILE_HANDOFF),$(TILE_HANDOFF_LAYOUT)/final.def,,,)
	$(call handoff_close,txffe_tile,$(TILE_HANDOFF))

TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_MACRO_LEFS := $(SRAM_LEFS) $(TILE_HANDOFF)/txffe_tile.lef

TOP_HANDOFF_LAYOUT ?= $(TOP_DIR)
TOP_HANDOFF_NETLIST ?= $(TOP_HANDOFF_LAYOUT)
TOP_HANDOFF_VIEWS ?= $(TOP_VIEW_DIR)
TOP_HANDOFF_PARASITICS ?= $(TOP_PARASITICS)

handoff-top: $(TOP_HANDOFF)/files.txt

$(TOP_HANDOFF)/inputs.sha256: gds-top views-final-top handoff-tile $(TOP_HANDOFF_PARASITICS)/SS.spef $(CLOCK_GATE_COPIES) FORCE
	$(call stamp,$(call handoff_inputs,$(TOP_HANDOFF_LAYOUT),$(TOP_HANDOFF_NETLIST),$(TOP_HANDOFF_VIEWS),txffe,$(TOP_HANDOFF_PARASITICS)) \
	  $(TILE_HANDOFF)/files.txt $(TOP_MACRO_LEFS),$(VIEW_GUARD_PS) $(PHYSICAL_CELLS) $(MACRO_LIBS))

$(TOP_HANDOFF)/files.txt: $(TOP_HANDOFF)/inputs.sha256
	$(call handoff_files,txffe,$(TOP_HANDOFF),$(TOP_HANDOFF_LAYOUT),$(TOP_HANDOFF_NETLIST),$(TOP_HANDOFF_VIEWS),$(TOP_HANDOFF_PARASITICS),$(TOP_MACRO_LEFS))
	@$(call handoff_constraints,txffe,$(TOP_HANDOFF),$(TOP_HANDOFF_LAYOUT)/final.def,$(TOP_MACRO_LEFS),$(MACRO_LIBS),$(TILE_HANDOFF)/txffe_tile)
	$(call handoff_close,txffe,$(TOP_HANDOFF))

# POWER PER CORNER
# Sign-off counts each tile at its own run's power, which it takes at TT. The project's own
# figure puts every tile at the corner of the top's run.
POWER_CORNERS := build/signoff/power_corners.csv
POWER_TOP ?= txffe
.PHONY: power-corners

# The four runs go side by side, each with its log beside its folder.
power-corners:
	@mkdir -p build/signoff; failed=0; pids=; \
	for level in txffe_tile $(POWER_TOP); do for corner in SS FF; do \
	  signoff run signoff/$$level.power_$$corner.toml --only power -j 2 --out build/signoff/$$level-power-$$corner \
	    > build/signoff/$$level-power-$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	tail -n 1 build/signoff/*-power-[SF][SF].log; \
	test $$failed -eq 0
	$(HANDOFF_PYTHON) flow/lib/power_corners.py --csv $(POWER_CORNERS) \
	  --top SS=build/signoff/$(POWER_TOP)-power-SS --top TT=build/signoff/$(POWER_TOP) \
	  --top FF=build/signoff/$(POWER_TOP)-power-FF \
	  --tile SS=build/signoff/txffe_tile-power-SS --tile TT=build/signoff/txffe_tile --tile FF=build/signoff/txffe_tile-power-FF

# POWER BREAKDOWN
# Each level's power by group and class, from the instance tables that the sign-off power
# runs above leave in POWER_BUILD/signoff, with the flattened logic given to the groups that
# it feeds in the netlists of POWER_BUILD/handoff. The target only reads them, so it runs as
# well on a kept build of an earlier run, with POWER_RUN naming that run in the file's first line.
POWER_BUILD ?= build
POWER_RUN ?= the working build
POWER_BREAKDOWN ?= build/signoff/power_breakdown.rst
.PHONY: power-breakdown

power-breakdown:
	python3 flow/lib/power_breakdown.py --build $(POWER_BUILD) --limits signoff/txffe.limits.toml \
	  --run '$(POWER_RUN)' --output $(POWER_BREAKDOWN)
