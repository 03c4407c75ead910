SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDEXPANSION:

.PHONY: all ci layout signoff handoff lint synth-tile synth-top synth-tile-trial equivalence equivalence-tile equivalence-top FORCE

# Layout, sign-off and hand-off come from the layout fragment, which adds its own targets to
# these lists.
LAYOUT_TARGETS :=
SIGNOFF_TARGETS :=
HANDOFF_TARGETS :=
CI_TARGETS :=

all: lint synth-tile synth-top equivalence-tile equivalence-top layout

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_DIR := /opt/signoff

# SLVT is offered beside LVT and RVT. Its leakage price keeps it to the few late paths (a few
# percent of cells against the limit of 35%), and the layout adds none of its own.
VT_FLAVOURS := LVT RVT SLVT
CELL_GROUPS := SIMPLE_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz AO_%_SS_nldm_211120.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS))))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_WIRE_RC := $(PLATFORM_DIR)/setRC.tcl
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# Every flop must have a mux-D scan twin (SDFHx1 to SDFHx3 for DFFHQNx1 to DFFHQNx3), so the
# flops without one are barred: DFFHQx4, the falling-edge flops and the latches. The scan flops
# themselves are barred too, because the layout swaps them in. The flop with asynchronous set
# and reset has no twin either, but the reset synchronizers need it. They stay off the chains,
# and synthesis stops if that flop lands anywhere else.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* \
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
ASYNC_FLOP_CELLS := DFFASRHQNx1_ASAP7_75t_*
ASYNC_FLOP_SCOPE := *reset_sync.*
SCAN_FLOP_PATTERN := SDF[HL]x[0-9]_ASAP7_75t_
DELAY_CELLS := HB*_ASAP7_75t_*
SLVT_CELLS := *_ASAP7_75t_SL
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

include tools/tools.mk
include tools/sim.mk

# RTL
RTL_PACKAGE := rtl/txffe_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MODEL_FILES := $(sort $(wildcard models/*.sv))

RTL.txffe_tile := $(RTL_PACKAGE) rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/txffe_tile.sv
RTL.txffe := $(RTL_FILES)
BLACKBOXES.txffe_tile :=
BLACKBOXES.txffe := txffe_tile
CLOCKS.txffe_tile := tx_clk
CLOCKS.txffe := tx_clk ring_clk
SCAN_OUTPUTS := scan_out

SDC.txffe_tile := constraints/txffe_tile.func.sdc
SDC.txffe := constraints/txffe.func.sdc
CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc)) $(SIGNOFF_DIR)/sdc.tcl

# STAGE HASHES
# $(call stamp,FILES,SETTINGS) writes the hash of the files and settings to the target, and
# touches it only when they change, so a stage is redone on new content and not on new dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && printf '%s\n' '$(strip $(2))'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# LINT
LINT_TOPS := $(basename $(notdir $(wildcard rtl/txffe_tile.sv rtl/txffe.sv)))

lint:
	@mkdir -p build/lint
	@{ echo '`verilator_config'; for model in $(KIT_CELL_MODELS); do \
	  printf 'lint_off -file "%s"\nlint_off -rule SPECIFYIGN -file "%s"\n' $$model $$model; done; } > build/lint/kit.vlt
	@test -n '$(LINT_TOPS)'
	for top in $(LINT_TOPS); do \
	  verilator --lint-only -Wall --timescale 1ps/1ps --top-module $$top build/lint/kit.vlt \
	    $(addprefix -v ,$(KIT_CELL_MODELS) $(MODEL_FILES)) $(RTL_FILES); \
	done

# SYNTHESIS
synth-tile: build/synth/txffe_tile/txffe_tile.v
synth-top: build/synth/txffe/txffe.v

build/synth/%/inputs.sha256: FORCE
	$(call stamp,$(RTL.$*) $(CONSTRAINT_FILES) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_SETTINGS) $(SDC.$*) $(BLACKBOXES.$*))

build/synth/txffe_tile/txffe_tile.v: level := txffe_tile
build/synth/txffe/txffe.v: level := txffe

build/synth/txffe_tile/txffe_tile.v build/synth/txffe/txffe.v: $$(@D)/inputs.sha256
	rm -rf $(@D)/stages
	$(call synthesize,$(level),$(@D),$(SDC.$(level)),$(RTL.$(level)),$(BLACKBOXES.$(level))) \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	$(call synthesis_summary,$(@D))

# Size trial of the tile at another table size, from a patched copy of the package.
TRIAL_DIR := build/synth/txffe_tile-corr$(CORR_ENTRIES)

synth-tile-trial:
	@test -n '$(CORR_ENTRIES)' || { echo 'synth-tile-trial: give CORR_ENTRIES=4, 16 or 32' >&2; exit 1; }
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	$(call sized_package,$(CORR_ENTRIES),$(TRIAL_DIR)/txffe_pkg.sv)
	$(call synthesize,txffe_tile,$(TRIAL_DIR),$(SDC.txffe_tile),$(TRIAL_DIR)/txffe_pkg.sv $(filter-out $(RTL_PACKAGE),$(RTL.txffe_tile)),) \
	  || { tail -n 20 $(TRIAL_DIR)/synth.log; exit 1; }
	$(call synthesis_summary,$(TRIAL_DIR))

# EQUIVALENCE
# make equivalence LEVEL=txffe_tile NETLIST=FILE checks any netlist of a level against its RTL, and
# the synthesized netlist is the default.
LEVEL ?= txffe_tile
NETLIST ?= build/synth/$(LEVEL)/$(LEVEL).v
SYNTH_NETLIST := build/synth/$(LEVEL)/$(LEVEL).v
EQUIVALENCE_DIR := build/equivalence/$(LEVEL)/$(if $(filter $(SYNTH_NETLIST),$(NETLIST)),synth,$(subst /,-,$(patsubst build/%,%,$(basename $(NETLIST)))))

equivalence-tile: synth-tile
	$(MAKE) equivalence LEVEL=txffe_tile
equivalence-top: synth-top
	$(MAKE) equivalence LEVEL=txffe

equivalence: $(EQUIVALENCE_DIR)/pass

$(EQUIVALENCE_DIR)/inputs.sha256: $(NETLIST) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SYNTH_NETLIST) $(RTL.$(LEVEL)) $(EQUIVALENCE_SCRIPTS) tools/tools.mk,$(EQUIVALENCE_SETTINGS) $(LEVEL) $(CLOCKS.$(LEVEL)) $(BLACKBOXES.$(LEVEL)) $(SCAN_FLOP_PATTERN) $(SCAN_OUTPUTS))

$(EQUIVALENCE_DIR)/pass: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	if grep -Eq '$(SCAN_FLOP_PATTERN)' $(NETLIST); then \
	  echo 'equivalence: scan flops found, comparing with scan_en at 0 and without $(SCAN_OUTPUTS)'; \
	  $(call prove_equivalence,$(LEVEL),$(@D),$(NETLIST),$(RTL.$(LEVEL)),$(BLACKBOXES.$(LEVEL)),$(CLOCKS.$(LEVEL)),build/synth/$(LEVEL),1,$(SCAN_OUTPUTS)); \
	else \
	  $(call prove_equivalence,$(LEVEL),$(@D),$(NETLIST),$(RTL.$(LEVEL)),$(BLACKBOXES.$(LEVEL)),$(CLOCKS.$(LEVEL)),build/synth/$(LEVEL),0,); \
	fi
	touch $@

# LAYOUT, SIGN-OFF AND HAND-OFF
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

layout: $(LAYOUT_TARGETS)
	@test -n '$(LAYOUT_TARGETS)' || { echo 'layout: no layout fragment (flow/flow.mk) in this checkout' >&2; exit 1; }
# The hand-off, the power per corner and the project's checks run after the sign-off runs even
# when a verdict is FAIL, because they read what those runs wrote, and make still fails at the
# end if anything failed.
signoff:
	@test -n '$(SIGNOFF_TARGETS)' || { echo 'signoff: no layout fragment (flow/flow.mk) in this checkout' >&2; exit 1; }
	$(MAKE) --no-print-directory -k $(SIGNOFF_TARGETS) handoff power-corners project-checks
handoff: $(HANDOFF_TARGETS)
	@test -n '$(HANDOFF_TARGETS)' || { echo 'handoff: no layout fragment (flow/flow.mk) in this checkout' >&2; exit 1; }
# SIGN-OFF GROUPS FOR CI
# Each run gets its own folder, because a run empties the folder that it writes to.
# Coverage joins the checks from RTL freeze on.
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_EARLY_TILE := build/pnr/txffe_tile/place.def
SIGNOFF_EARLY_TOP := build/synth/txffe/txffe.v

.PHONY: model-tests signoff-function-tile signoff-function-top signoff-early-tile signoff-early-top equivalence-placed-tile

model-tests:
	python3 -m unittest discover -s tests -p 'test_*.py'

signoff-function-top:
	signoff run signoff/txffe.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci-function-txffe

signoff-function-tile:
	signoff run signoff/txffe_tile.toml --only lock,design,bench --out build/signoff/ci-function-txffe_tile

signoff-early-tile: place-tile
	signoff run signoff/txffe_tile.toml --early $(SIGNOFF_EARLY_TILE) --out build/signoff/ci-early-txffe_tile

signoff-early-top: synth-top
	signoff run signoff/txffe.toml --early $(SIGNOFF_EARLY_TOP) --out build/signoff/ci-early-txffe

equivalence-placed-tile: place-tile
	$(MAKE) equivalence LEVEL=txffe_tile NETLIST=build/pnr/txffe_tile/place.v

# PROOF
# The accumulator pipeline at 4 entries, then at the built size (about 80 minutes at 32 entries), outside CI.
.PHONY: formal
formal:
	sby -f -d build/formal/prove formal/adapt_engine.sby prove
	sby -f -d build/formal/prove_built formal/adapt_engine.sby prove_built
	sby -f -d build/formal/cover formal/adapt_engine.sby cover

# The ring bridge for either resolution of every synchronizer, each property set on its own
# (up to 20 minutes each), outside CI. The clocks keep fixed frequencies, and
# BRIDGE_CLOCKS=free also lets them stop or change frequency.
BRIDGE_CLOCKS ?= steady
BRIDGE_PROPERTIES := applied owner withdrawn capture replay ghost
BRIDGE_TASKS := $(addsuffix $(if $(filter free,$(BRIDGE_CLOCKS)),,_steady),$(BRIDGE_PROPERTIES)) cover

# Every property under the integration rules for ring reset spacing, power-up order and clock
# changes, up to an hour each.
BRIDGE_RULE_TASKS := rules_steady rules_slow5 rules_slow7 rules_slow9 rules_slow11 rules_slow13 rules_free

# Every property of the RTL, the flush length, the capture taken again after a tx reset with the
# bound on its landing, and the order of an access held behind that retake, at fixed ratios of
# either clock to the other and at any steady ratio, up to 40 minutes each. Run at most three at
# once (make -j3). BRIDGE_TIME_LIMIT=SECONDS on the command line lowers every bridge task's limit.
BRIDGE_FIX_CHECKS := retake applied owner withdrawn capture replay ghost flush landing order
BRIDGE_FIX_CLOCKS := slow1 slow5 slow7 slow9 slow11 slow13 steady fast9 fast10
BRIDGE_FIX_TASKS := $(foreach check,$(BRIDGE_FIX_CHECKS),$(addprefix fix_$(check)_,$(BRIDGE_FIX_CLOCKS)))
BRIDGE_RETAKE_TASKS := $(addprefix fix_retake_,$(BRIDGE_FIX_CLOCKS)) $(addprefix fix_landing_,$(BRIDGE_FIX_CLOCKS))
BRIDGE_ORDER_TASKS := $(addprefix fix_order_,$(BRIDGE_FIX_CLOCKS))

# A bounded search of the retake property to 48 steps with 1 to 2 ring_clk cycles a tx_clk cycle,
# five past revision 2.1's counterexample. PDR was slow to find that one, and the search proves
# nothing beyond its depth.
BRIDGE_RETAKE_SEARCH_TASKS := search_retake_slow1

# The flush bounds one cycle short of those proved, each expected to fail within a minute, the bound
# at 10 tx_clk cycles a ring_clk cycle, and revision 2.0's flush length under the same count.
BRIDGE_FLUSH_BOUND_TASKS := fix_flush_steady_17_10 fix_flush_steady_18_9 fix_flush_fast10_13_0 fix_flush_fast10_12_0 \
  release_flush_steady_10_8 release_flush_fast10_5_0 release_flush_fast10_4_0

# The two faults of revision 2.0's flush at fixed slow ratios, each expected to fail in a few
# minutes, and the capture of revision 2.1, which keeps a value read before a tx reset.
BRIDGE_FAULT_TASKS := owner_slow ghost_slow
BRIDGE_RETAKE_FAULT_TASKS := capture21_retake_slow1 capture21_retake_slow1_written

# The order and landing properties on a copy of revision 2.3 that loads an access accepted in a
# CAPTURE's window at once, over the capture that a tx reset will call for again. Both are
# expected to fail.
BRIDGE_WINDOW_FAULT_TASKS := nowait_order_slow1 nowait_landing_slow1

# Bounded searches of rtl/ for the retake, landing and order properties, at 1 to 2 and 7 to 8
# ring_clk cycles a tx_clk cycle, with tx_clk 10 times faster, and at any steady ratio. Each stops
# at 400 steps or after 18 minutes, and proves nothing beyond the depth that it reached. The
# retake search at any steady ratio fails at step 51, where two tx resets follow each other closely.
BRIDGE_DEEP_CLOCKS := slow1 slow7 fast10 steady
BRIDGE_DEEP_TASKS := $(addprefix deep_retake_,$(BRIDGE_DEEP_CLOCKS)) $(addprefix deep_landing_,$(BRIDGE_DEEP_CLOCKS)) \
  $(addprefix deep_order_,$(BRIDGE_DEEP_CLOCKS))
BRIDGE_ALL_TASKS := $(BRIDGE_TASKS) $(BRIDGE_RULE_TASKS) $(BRIDGE_FIX_TASKS) $(BRIDGE_RETAKE_SEARCH_TASKS) \
  $(BRIDGE_FLUSH_BOUND_TASKS) $(BRIDGE_FAULT_TASKS) $(BRIDGE_RETAKE_FAULT_TASKS) $(BRIDGE_WINDOW_FAULT_TASKS) \
  $(BRIDGE_DEEP_TASKS)

.PHONY: formal-bridge formal-bridge-rules formal-bridge-fix formal-bridge-retake formal-bridge-order formal-bridge-retake-search \
  formal-bridge-flush-bounds \
  formal-bridge-faults formal-bridge-retake-fault formal-bridge-window-fault formal-bridge-deep \
  $(addprefix formal-bridge-,$(BRIDGE_ALL_TASKS))
formal-bridge: $(addprefix formal-bridge-,$(BRIDGE_TASKS))
formal-bridge-faults: $(addprefix formal-bridge-,$(BRIDGE_FAULT_TASKS))
formal-bridge-retake-fault: $(addprefix formal-bridge-,$(BRIDGE_RETAKE_FAULT_TASKS))
formal-bridge-window-fault: $(addprefix formal-bridge-,$(BRIDGE_WINDOW_FAULT_TASKS))
formal-bridge-deep: $(addprefix formal-bridge-,$(BRIDGE_DEEP_TASKS))
formal-bridge-rules: $(addprefix formal-bridge-,$(BRIDGE_RULE_TASKS))
formal-bridge-fix: $(addprefix formal-bridge-,$(BRIDGE_FIX_TASKS))
formal-bridge-retake: $(addprefix formal-bridge-,$(BRIDGE_RETAKE_TASKS))
formal-bridge-order: $(addprefix formal-bridge-,$(BRIDGE_ORDER_TASKS))
formal-bridge-retake-search: $(addprefix formal-bridge-,$(BRIDGE_RETAKE_SEARCH_TASKS))
formal-bridge-flush-bounds: $(addprefix formal-bridge-,$(BRIDGE_FLUSH_BOUND_TASKS))

# REVERTED COPIES
# The fault demonstrations read a copy of bridge_ring.sv taken back by a patch of formal/.
BRIDGE_REVERTS := revision_2_0_flush revision_2_1_capture revision_2_3_no_wait

$(addprefix formal-bridge-,$(BRIDGE_FAULT_TASKS) $(filter release_%,$(BRIDGE_FLUSH_BOUND_TASKS))): \
  build/formal/revision_2_0_flush/bridge_ring.sv
$(addprefix formal-bridge-,$(BRIDGE_RETAKE_FAULT_TASKS)): build/formal/revision_2_1_capture/bridge_ring.sv
$(addprefix formal-bridge-,$(BRIDGE_WINDOW_FAULT_TASKS)): build/formal/revision_2_3_no_wait/bridge_ring.sv

$(foreach revert,$(BRIDGE_REVERTS),build/formal/$(revert)/bridge_ring.sv): build/formal/%/bridge_ring.sv: \
  rtl/bridge_ring.sv formal/%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/bridge_ring.sv $@
	patch --no-backup-if-mismatch $@ < formal/$*.patch

$(addprefix formal-bridge-,$(BRIDGE_ALL_TASKS)): formal-bridge-%:
	sby -f -d build/formal/bridge_$* formal/bridge.sby $*

# Every step runs, so one failure does not hide the others, and the closing line counts them.
# bench-late runs the main runs with late synchronizer resolution, which sign-off's bench cannot
# carry because it takes no bind in the bench's files, and bench-capture the CAPTURE swept against
# tx resets, beyond sign-off's twelve main runs, and bench-sizes the bound of the table at 4, 16 and
# 32 entries.
CI_STEPS := model-tests lint signoff-function-top signoff-function-tile bench-late bench-capture bench-sizes synth-tile synth-top equivalence-tile equivalence-top \
  $(CI_TARGETS) equivalence-placed-tile signoff-early-tile signoff-early-top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: pass"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

# PROJECT CHECKS
ifneq ($(wildcard checks/checks.mk),)
include checks/checks.mk
endif
