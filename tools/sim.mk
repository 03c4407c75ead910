SHELL := /bin/bash

.PHONY: bench bench-late bench-long bench-triple bench-capture bench-sizes bench-size-built bench-4state

# KIT AND RTL
FLOW_HOME ?= /opt/orfs/flow
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
RTL_PACKAGE ?= rtl/txffe_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MODEL_FILES ?= $(sort $(wildcard models/*.sv))

# $(call sized_package,ENTRIES,FILE): a copy of the RTL package with CORR_ENTRIES set to ENTRIES,
# removed again when the change did not take.
define sized_package
	sed 's/\(parameter int CORR_ENTRIES = \)[0-9]*;/\1$(1);/' $(RTL_PACKAGE) > $(2)
	grep -q 'parameter int CORR_ENTRIES = $(1);' $(2) || { rm -f $(2); exit 1; }
endef

# TESTBENCH
# The runs are the bench's plusargs in design.json, each with the tx_clk period appended last.
BENCH_TOP := txffe_tb
BENCH_FILES := tb/txffe_tb_pkg.sv tb/txffe_tb.sv tb/late_resolution.sv
BENCH_DIR := build/bench
BENCH_PERIOD_NS := 1
BENCH_THREADS := 4
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# The main runs again with late synchronizer resolution. Sign-off's bench takes no bind, so these
# runs stand outside it, and the faults of signoff/txffe.toml run them.
LATE_SYNC_SEED := 1
BENCH_LATE_RUNS = $(BENCH_RUNS) | sed 's/$$/ +late_sync +late_sync_seed=$(LATE_SYNC_SEED)/'

# The three close ring resets of design review H6, in bench-long and alone in bench-triple.
BENCH_TRIPLE_RUN := '+test=reset_withdraw +seed=1 +triple_reset'

# Runs too long for the sign-off bench's time limit, each in quotes: the full sweeps, then more
# late seeds, tx_clk periods and power-up orders.
BENCH_LONG_RUNS := '+test=busy_saturate +seed=1' '+test=reset_handshake +seed=1' '+test=reset_withdraw +seed=1' \
  '+test=reset_handshake +seed=1 +late_sync +late_sync_seed=2' \
  '+test=reset_withdraw +seed=1 +all_periods +ring_stride=2 +tx_stride=2 +late_sync +late_sync_seed=3' \
  '+test=reset_withdraw +seed=1 +tx_period_ns=1 +tx_stride=5 +single_only +late_sync +late_sync_seed=4' \
  $(BENCH_TRIPLE_RUN) \
  '+test=reset_tx +seed=2 +verilator+rand+reset+2 +verilator+seed+13 +tx_period_ns=10 +late_sync +late_sync_seed=7' \
  '+test=reset_tx +seed=3 +verilator+rand+reset+1 +tx_period_ns=100 +late_sync +late_sync_seed=9' \
  '+test=reset_sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+5 +late_sync +late_sync_seed=2' \
  '+test=reset_sweep +seed=2 +verilator+rand+reset+1 +tx_period_ns=13.7 +late_sync +late_sync_seed=8' \
  '+test=reset_ring +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +late_sync +late_sync_seed=5' \
  '+test=reset_ring +seed=2 +verilator+rand+reset+2 +verilator+seed+9 +tx_period_ns=10 +late_sync +late_sync_seed=3' \
  '+test=reset_ring +seed=3 +verilator+rand+reset+1 +tx_period_ns=37.3 +late_sync +late_sync_seed=4' \
  '+test=reset_both +seed=1 +verilator+rand+reset+1 +late_sync +late_sync_seed=2' \
  '+test=reset_both +seed=2 +verilator+rand+reset+1 +power_tx_first +power_period_ns=1' \
  '+test=reset_both +seed=2 +verilator+rand+reset+2 +verilator+seed+11 +power_tx_first +power_period_ns=1 +late_sync +late_sync_seed=5' \
  '+test=reset_both +seed=2 +verilator+rand+reset+1 +power_tx_first +power_period_ns=1 +power_ring_lead=0 +late_sync +late_sync_seed=6' \
  '+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+12 +power_tx_first +power_period_ns=100' \
  '+test=reset_both +seed=3 +verilator+rand+reset+1 +power_tx_first +power_period_ns=100 +late_sync +late_sync_seed=7' \
  '+test=reset_both +seed=3 +verilator+rand+reset+1 +power_tx_first +power_period_ns=10 +late_sync +late_sync_seed=6' \
  '+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+14 +power_tx_first +power_period_ns=37.3 +power_ring_lead=0' \
  '+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+14 +power_tx_first +power_period_ns=13.7 +late_sync +late_sync_seed=8' \
  '+test=reset_capture +seed=2 +every_kind' \
  '+test=reset_capture +seed=3 +tx_periods=4,10,13.7,37.3,100 +phases=2' \
  '+test=reset_capture +seed=4 +fall_stride=2 +second_stride=8 +late_sync +late_sync_seed=2' \
  '+test=reset_capture +seed=5 +tx_periods=4,13.7,37.3,100 +phases=2 +late_sync +late_sync_seed=3' \
  '+test=reset_capture +seed=6 +tx_periods=10,37.3 +phases=1 +fall_stride=3 +second_stride=4' \
  '+test=capture_follow +seed=2' \
  '+test=capture_follow +seed=3 +tx_periods=4,13.7,37.3,100 +phases=2 +follow_steps=1,4' \
  '+test=capture_follow +seed=4 +follow_steps=1,4 +late_sync +late_sync_seed=2' \
  '+test=capture_follow +seed=5 +tx_periods=4,13.7,37.3,100 +follow_steps=1,4 +late_sync +late_sync_seed=3'

# BUILD IN VERILATOR, AS SIGN-OFF DOES
# Unique initial values let a run choose its start state with +verilator+rand+reset, as the
# gate-level runs do.
$(BENCH_DIR)/kit.vlt: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	{ echo '`verilator_config'; for model in $(KIT_CELL_MODELS); do \
	  printf 'lint_off -file "%s"\nlint_off -rule SPECIFYIGN -file "%s"\n' $$model $$model; done; } > $@

# $(call verilate,BUILD FOLDER,RTL FILES,BENCH FILES)
# Verilator leaves the binary's date alone when the C++ it writes is unchanged, so the binary is
# touched after a build to stand newer than its sources.
define verilate
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	  --x-initial unique --x-assign unique \
	  -Mdir $(1)/obj -j $(BENCH_THREADS) $(BENCH_DIR)/kit.vlt $(addprefix -v ,$(KIT_CELL_MODELS)) \
	  $(addprefix -v ,$(MODEL_FILES)) $(2) $(3) > $(1)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
	touch $(1)/obj/V$(BENCH_TOP)
endef

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_DIR)/kit.vlt $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	$(call verilate,$(BENCH_DIR),$(RTL_FILES),$(BENCH_FILES))

# OTHER TABLE SIZES
# The design is built at 32 entries, where every value of the 5-bit entry field names an entry.
# The package allows 4 and 16 entries too, where the field also names entries past the table. The
# bench at those sizes builds from copies of the RTL package and the bench package with the size
# changed, and entry_bound runs at each size and at the built one.
BENCH_SIZES := 4 16
BENCH_SIZE_RUNS := '+test=entry_bound +seed=1' '+test=entry_bound +seed=2'
BENCH_SIZE_DIR = build/bench-corr$(1)
BENCH_PACKAGE := tb/txffe_tb_pkg.sv
BENCH_SIZE_FILES = $(call BENCH_SIZE_DIR,$(1))/txffe_pkg.sv $(call BENCH_SIZE_DIR,$(1))/txffe_tb_pkg.sv \
  $(call BENCH_SIZE_DIR,$(1))/obj/V$(BENCH_TOP)
.SECONDARY: $(foreach size,$(BENCH_SIZES),$(call BENCH_SIZE_FILES,$(size)))

$(call BENCH_SIZE_DIR,%)/txffe_pkg.sv: $(RTL_PACKAGE)
	@mkdir -p $(@D)
	$(call sized_package,$*,$@)

$(call BENCH_SIZE_DIR,%)/txffe_tb_pkg.sv: $(BENCH_PACKAGE)
	@mkdir -p $(@D)
	sed 's/\(localparam int ENTRIES = \)[0-9]*;/\1$*;/' $< > $@
	grep -q 'localparam int ENTRIES = $*;' $@ || { rm -f $@; exit 1; }

$(call BENCH_SIZE_DIR,%)/obj/V$(BENCH_TOP): $(BENCH_DIR)/kit.vlt $(call BENCH_SIZE_DIR,%)/txffe_pkg.sv \
  $(call BENCH_SIZE_DIR,%)/txffe_tb_pkg.sv $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	$(call verilate,$(call BENCH_SIZE_DIR,$*),$(call BENCH_SIZE_DIR,$*)/txffe_pkg.sv $(filter-out $(RTL_PACKAGE),$(RTL_FILES)),\
	  $(call BENCH_SIZE_DIR,$*)/txffe_tb_pkg.sv $(filter-out $(BENCH_PACKAGE),$(BENCH_FILES)))

# RUNS
# A run passes when its last line of its own is BENCH PASS and nothing failed on the way.
# $(call bench_runs,LOG PREFIX,COMMAND[,RUN LIST COMMAND])
define bench_runs
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; runs=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/logs/$(1)-$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- \|^poppy: ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-5s %6.2f s  %s\n' $$verdict $$seconds "$$args"; runs=$$((runs + 1)); \
	done < <($(or $(3),$(BENCH_RUNS)) || echo '+test=no_run_list'); \
	printf 'total %.2f s, %d runs, %d failed\n' $$total $$runs $$failed; test $$failed -eq 0 -a $$runs -gt 0
endef

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	$(call bench_runs,verilator,$(BENCH_DIR)/obj/V$(BENCH_TOP))

bench-late: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	$(call bench_runs,late,$(BENCH_DIR)/obj/V$(BENCH_TOP),$(BENCH_LATE_RUNS))

bench-long: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	$(call bench_runs,verilator,$(BENCH_DIR)/obj/V$(BENCH_TOP),printf '%s\n' $(BENCH_LONG_RUNS))

# For the fault that takes the flush back to revision 2.0's.
bench-triple: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	$(call bench_runs,verilator,$(BENCH_DIR)/obj/V$(BENCH_TOP),printf '%s\n' $(BENCH_TRIPLE_RUN))

# The CAPTURE swept against tx resets, and the access that follows a CAPTURE, with and without late
# resolution. Sign-off's bench takes at most twelve main runs, so CI and the faults of the capture retake
# run these.
BENCH_CAPTURE_RUNS := '+test=reset_capture +seed=1 +fall_stride=6' \
  '+test=reset_capture +seed=1 +fall_stride=6 +late_sync +late_sync_seed=1' \
  '+test=capture_follow +seed=1 +fall_stride=5 +follow_steps=1,4' \
  '+test=capture_follow +seed=1 +fall_stride=5 +follow_steps=1,4 +late_sync +late_sync_seed=1'

bench-capture: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	$(call bench_runs,verilator,$(BENCH_DIR)/obj/V$(BENCH_TOP),printf '%s\n' $(BENCH_CAPTURE_RUNS))

# Each size's runs, then the built size's. The builds run side by side first; every size then runs,
# so one failure does not hide another, and a size whose build failed fails in its own step.
bench-sizes:
	$(MAKE) --no-print-directory -k -j$(words $(BENCH_SIZES) built) $(BENCH_DIR)/obj/V$(BENCH_TOP) \
	  $(foreach size,$(BENCH_SIZES),$(call BENCH_SIZE_DIR,$(size))/obj/V$(BENCH_TOP)) || echo 'bench-sizes: a build failed'
	@failed=0; for size in $(BENCH_SIZES) built; do \
	  $(MAKE) --no-print-directory bench-size-$$size || failed=$$((failed + 1)); done; \
	echo "bench-sizes: $$failed of $(words $(BENCH_SIZES) built) sizes failed"; test $$failed -eq 0

bench-size-built: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	$(call bench_runs,entry_bound,$(BENCH_DIR)/obj/V$(BENCH_TOP),printf '%s\n' $(BENCH_SIZE_RUNS))

bench-size-%: $(call BENCH_SIZE_DIR,%)/obj/V$(BENCH_TOP)
	$(call bench_runs,corr$*,$(call BENCH_SIZE_DIR,$*)/obj/V$(BENCH_TOP),printf '%s\n' $(BENCH_SIZE_RUNS))

# FOUR-STATE RUNS IN POPPY
$(BENCH_DIR)/files.f: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' '--timescale 1ns/1ps' $(addprefix '-v ',$(KIT_CELL_MODELS) $(MODEL_FILES)) $(RTL_FILES) $(BENCH_FILES) > $@

bench-4state: $(BENCH_DIR)/files.f
	$(call bench_runs,poppy,poppy sim --threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed 1)
