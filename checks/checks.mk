include tools/checks.mk

# PROJECT CHECKS
# Timing checks read each level's final netlist and SPEF from its own sign-off run, layout
# checks read the layout flow's final DEF, and the simulations read the final netlists or
# the RTL. A missing input fails the check.
CHECK_DIR := build/checks
CHECK_SIGNOFF_DIR ?= build/signoff
CHECK_CONSTRAINTS ?= constraints
CHECK_DEF.txffe_tile ?= build/pnr/txffe_tile/final.def
CHECK_DEF.txffe ?= build/pnr/txffe/final.def
CHECK_LEFS.txffe_tile :=
CHECK_LEFS.txffe := $(or $(TILE_LEF),build/pnr/txffe_tile/txffe_tile.lef)
CHECK_NETLIST.txffe_tile ?= $(CHECK_SIGNOFF_DIR)/txffe_tile/layout/final.v
CHECK_NETLIST.txffe ?= $(CHECK_SIGNOFF_DIR)/txffe/layout/final.v
CHECK_RTL.txffe ?= $(RTL.txffe)

TIMING_MODES := func shift
TIMING_CORNERS := SS FF
SLEW_CORNERS := SS TT FF

PROJECT_CHECKS := check-flat-timing-tile check-flat-timing-top check-clock-tree-tile check-clock-tree-top \
  check-dac-spread-tile check-dac-spread-top check-slices-tile check-utilization-tile check-utilization-top \
  check-cell-mix-tile check-cell-mix-top check-clock-slew-tile check-clock-slew-top check-scan-tile \
  check-scan-top check-xprop check-handoff-tile check-handoff-top check-views-tile check-views-top \
  check-pins-tile check-pins-top

.PHONY: project-checks $(PROJECT_CHECKS)

# $(call run_check,LEVEL,SCRIPT,NAME) runs one session, shows its verdict lines and keeps
# its whole output in NAME.out. CHECK_MODE and CHECK_CORNER come from the caller.
run_check = out=$(CHECK_DIR)/$(1)/$(3).out; mkdir -p $(CHECK_DIR)/$(1); \
  if CHECK_LEVEL=$(1) CHECK_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) CHECK_OUT=$(CHECK_DIR)/$(1) \
    CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS) CHECK_DEF=$(CHECK_DEF.$(1)) CHECK_LEFS='$(CHECK_LEFS.$(1))' \
    $(call check_session,checks/$(2).tcl,$(CHECK_DIR)/$(1)/$(3).log) > $$out 2>&1; \
  then grep -E '^(PASS|FAIL) |failed$$' $$out; \
  else grep -E '^(PASS|FAIL) |failed$$|missing input$$' $$out || tail -n 5 $$out; false; fi

# $(call each_timing,LEVEL,SCRIPT,MODES,CORNERS) runs the script once for every mode and corner.
each_timing = failed=0; \
  for mode in $(3); do for corner in $(4); do \
    export CHECK_MODE=$$mode CHECK_CORNER=$$corner; \
    $(call run_check,$(1),$(2),$(2).$$mode.$$corner) || failed=1; \
  done; done; \
  test $$failed -eq 0

# FLAT TIMING
check-flat-timing-tile:
	@$(call each_timing,txffe_tile,flat_timing,$(TIMING_MODES),$(TIMING_CORNERS))
check-flat-timing-top:
	@$(call each_timing,txffe,flat_timing,$(TIMING_MODES),$(TIMING_CORNERS))

# CLOCK TREE AND DAC PINS
check-clock-tree-tile:
	@$(call each_timing,txffe_tile,clock_tree,func,$(TIMING_CORNERS))
check-clock-tree-top:
	@$(call each_timing,txffe,clock_tree,func,$(TIMING_CORNERS))

check-dac-spread-tile:
	@$(call each_timing,txffe_tile,dac_spread,func,$(TIMING_CORNERS))
check-dac-spread-top:
	@$(call each_timing,txffe,dac_spread,func,$(TIMING_CORNERS))

check-clock-slew-tile:
	@$(call each_timing,txffe_tile,clock_slew,$(TIMING_MODES),$(SLEW_CORNERS))
check-clock-slew-top:
	@$(call each_timing,txffe,clock_slew,$(TIMING_MODES),$(SLEW_CORNERS))

# LAYOUT
check-slices-tile:
	@$(call run_check,txffe_tile,slices,slices)

check-utilization-tile:
	@$(call run_check,txffe_tile,utilization,utilization)
check-utilization-top:
	@$(call run_check,txffe,utilization,utilization)

# Delay cells count as hold cells by the pattern that synthesis reports them with.
check-cell-mix-tile check-cell-mix-top: export CHECK_DELAY_CELLS = $(DELAY_CELLS)
check-cell-mix-tile:
	@$(call run_check,txffe_tile,cell_mix,cell_mix)
check-cell-mix-top:
	@$(call run_check,txffe,cell_mix,cell_mix)

# SCAN SHIFT
# Cell models come from the kit's Liberty, which gives every Vt. The clock gate's latch is
# a state table there, which the reader leaves out, so it has a model of its own.
CELL_MODELS := $(CHECK_DIR)/cells/cells.v

$(CELL_MODELS): $(CELL_LIBS)
	@mkdir -p $(@D)
	@echo "cell models from Liberty: $@"
	@yosys -q -l $(@D)/yosys.log -p '$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# $(call run_simulation,NAME,COMMAND) keeps the output in NAME.out and shows its verdicts.
run_simulation = out=$(CHECK_DIR)/$(1).out; mkdir -p $(dir $(CHECK_DIR)/$(1)); \
  if $(2) > $$out 2>&1; \
  then grep -E '^(PASS|FAIL) |failed' $$out; \
  else grep -E '^(PASS|FAIL) |failed|missing input' $$out || tail -n 5 $$out; false; fi

# $(call require,FILES)
require = for file in $(1); do test -f $$file || { echo "FAIL inputs: missing input $$file"; exit 1; }; done

count_scan_flops = $$(grep -cE '^\s*$(SCAN_FLOP_PATTERN)' $(1))

check-scan-tile: $(CELL_MODELS)
	@$(call require,$(CHECK_NETLIST.txffe_tile))
	@$(call run_simulation,txffe_tile/scan_flush,$(call simulate_netlist,scan_flush_tb,$(CELL_MODELS) \
	  checks/clock_gate_model.sv $(CHECK_NETLIST.txffe_tile) checks/scan_flush_tb.sv,\
	  +tile_flops=$(call count_scan_flops,$(CHECK_NETLIST.txffe_tile)) +top_flops=0,))

check-scan-top: $(CELL_MODELS)
	@$(call require,$(CHECK_NETLIST.txffe_tile) $(CHECK_NETLIST.txffe))
	@$(call run_simulation,txffe/scan_flush,$(call simulate_netlist,scan_flush_tb,$(CELL_MODELS) \
	  checks/clock_gate_model.sv $(MODEL_FILES) $(CHECK_NETLIST.txffe_tile) $(CHECK_NETLIST.txffe) checks/scan_flush_tb.sv,\
	  +tile_flops=$(call count_scan_flops,$(CHECK_NETLIST.txffe_tile)) \
	  +top_flops=$(call count_scan_flops,$(CHECK_NETLIST.txffe)),SCAN_TOP))

# FOUR-STATE START-UP
# The kit's cells come from the same models as in the scan check, for the REVISION tie cells.
check-xprop: $(CELL_MODELS)
	@$(call run_simulation,txffe/xprop,$(call simulate_rtl,xprop_tb,$(CELL_MODELS) checks/clock_gate_model.sv \
	  $(MODEL_FILES) $(CHECK_RTL.txffe) checks/xprop_tb.sv,))

# ALL CHECKS
# Every check runs, so that one failure hides no other, and the closing line counts them.
project-checks:
	@passed=0; failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$check: FAIL"; fi; \
	done; \
	echo "project checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0


# HAND-OFF
# The generated constraints, read with the hand-off's logical netlist, parasitics and views
# and the kit's Liberty alone, must give sign-off's worst setup and hold in every mode and
# corner, with every cell linked. They run in the timer that sign-off times with. The physical
# netlist must connect every supply pin, and both netlists must hold the same instances
# besides the physical-only cells. The timing views must be at least as pessimistic as flat
# routed timing at every port, at SS and FF.
HANDOFF_CORNERS := SS TT FF
CHECK_HANDOFF_ROOT ?= build/handoff

# $(call netlist_check,LEVEL,LEFS)
netlist_check = out=$(CHECK_DIR)/$(1)/netlist_agreement.out; mkdir -p $(CHECK_DIR)/$(1); \
  if python3 checks/netlist_agreement.py $(CHECK_HANDOFF_ROOT)/$(1)/$(1).v $(CHECK_HANDOFF_ROOT)/$(1)/$(1).pg.v \
    --physical-cells '$(PHYSICAL_CELLS)' $(addprefix --lef ,$(KIT_LEFS) $(2)) > $$out 2>&1; \
  then grep -E '^(PASS|FAIL) |failed$$' $$out; \
  else grep -E '^(PASS|FAIL) |^  |failed$$|missing input$$' $$out || tail -n 5 $$out; false; fi

# $(call timer_session,SCRIPT,LOG)
timer_session = sta -no_init -no_splash -exit $(1) > $(2) 2>&1

# $(call run_handoff_check,LEVEL,MODE,CORNER)
run_handoff_check = out=$(CHECK_DIR)/$(1)/handoff_timing.$(2).$(3).out; mkdir -p $(CHECK_DIR)/$(1); \
  if CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) \
    CHECK_OUT=$(CHECK_DIR)/$(1) CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS) CHECK_HANDOFF_DIR=$(CHECK_HANDOFF_ROOT)/$(1) \
    CHECK_TILE_HANDOFF_DIR=$(CHECK_HANDOFF_ROOT)/txffe_tile CHECK_CLOCK_GATE_LIBS=$(CHECK_HANDOFF_ROOT)/kit \
    $(call timer_session,checks/handoff_timing.tcl,$$out); \
  then grep -E '^(PASS|FAIL) |failed$$' $$out; \
  else grep -E '^(PASS|FAIL) |failed$$|missing input$$' $$out || tail -n 5 $$out; false; fi

# $(call each_handoff,LEVEL,LEFS)
each_handoff = failed=0; \
  $(call netlist_check,$(1),$(2)) || failed=1; \
  for mode in $(TIMING_MODES); do for corner in $(HANDOFF_CORNERS); do \
    $(call run_handoff_check,$(1),$$mode,$$corner) || failed=1; \
  done; done; \
  test $$failed -eq 0

.PHONY: check-handoff-tile check-handoff-top check-views-tile check-views-top

check-handoff-tile:
	@$(call each_handoff,txffe_tile,)
check-handoff-top:
	@$(call each_handoff,txffe,$(CHECK_HANDOFF_ROOT)/txffe_tile/txffe_tile.lef)

# $(call each_view,LEVEL) times both sides at each corner, then compares them port group by
# port group.
each_view = failed=0; \
  for corner in $(TIMING_CORNERS); do \
    for side in flat view; do \
      export CHECK_CORNER=$$corner CHECK_SIDE=$$side CHECK_VIEW_DIR=$(CHECK_HANDOFF_ROOT)/$(1); \
      $(call run_check,$(1),view_timing,view_timing.$$side.$$corner) || failed=1; \
    done; \
    python3 checks/view_agreement.py --level $(1) --corner $$corner \
      --flat $(CHECK_DIR)/$(1)/view_timing.flat.$$corner.csv --view $(CHECK_DIR)/$(1)/view_timing.view.$$corner.csv \
      --report $(CHECK_DIR)/$(1)/view_agreement.$$corner.csv || failed=1; \
  done; \
  test $$failed -eq 0

check-views-tile:
	@$(call each_view,txffe_tile)
check-views-top:
	@$(call each_view,txffe)

# DROP-IN PINS
# Each level's hand-off abstract must keep the outline and every pin shape of release 1.2,
# the abstract that the chip was built for, as tabled in checks/release_1_2.
.PHONY: check-pins-tile check-pins-top
check-pins-tile:
	@python3 checks/lef_pins.py $(CHECK_HANDOFF_ROOT)/txffe_tile/txffe_tile.lef --compare checks/release_1_2/txffe_tile.lef_pins.csv
check-pins-top:
	@python3 checks/lef_pins.py $(CHECK_HANDOFF_ROOT)/txffe/txffe.lef --compare checks/release_1_2/txffe.lef_pins.csv
