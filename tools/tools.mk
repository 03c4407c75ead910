# VERSIONS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# THREADS
SYNTHESIS_THREADS := 8
LAYOUT_THREADS := 8
SIMULATOR_THREADS := 8
EQUIVALENCE_THREADS := 8

# SYNTHESIS
SYNTHESIS_EFFORT := high

# $(call synthesize,TOP,FOLDER,SDC,RTL FILES,BLACK BOXES)
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' SYNTH_BLACKBOXES='$(5)' \
  SYNTH_CELL_LIBS='$(CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
  SYNTH_DELAY_CELLS='$(DELAY_CELLS)' SYNTH_SLVT_CELLS='$(SLVT_CELLS)' \
  SYNTH_ASYNC_FLOPS='$(ASYNC_FLOP_CELLS)' SYNTH_ASYNC_SCOPE='$(ASYNC_FLOP_SCOPE)' \
  SYNTH_LEFS='$(KIT_LEFS)' SYNTH_WIRE_RC='$(KIT_WIRE_RC)' SYNTH_SDC_DIR='$(SIGNOFF_DIR)' \
  SYNTH_EFFORT=$(SYNTHESIS_EFFORT) SYNTH_THREADS=$(SYNTHESIS_THREADS) gatesyn tools/synth.tcl > $(2)/synth.log 2>&1

# Inputs of a synthesis run that are no files, for the stage's hash.
SYNTHESIS_SETTINGS = $(SYNTHESIS_VERSION) $(SYNTHESIS_EFFORT) $(SYNTHESIS_THREADS) $(CELL_LIBS) $(MACRO_LIBS) \
  $(DONT_USE_CELLS) $(DELAY_CELLS) $(SLVT_CELLS) $(ASYNC_FLOP_CELLS) $(ASYNC_FLOP_SCOPE) $(KIT_LEFS) $(KIT_WIRE_RC)

# PLACE AND ROUTE
# A timing session that a layout stage starts, with the script's path appended.
timing_session = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(timing_session) -log $(2) $(1)

# SIMULATION
# $(call simulate,ARGUMENTS)
simulate = poppy sim --threads $(SIMULATOR_THREADS) $(1)

# EQUIVALENCE
EQUIVALENCE_SCRIPTS := $(wildcard tools/eqcheck/*.tcl)
EQUIVALENCE_BUDGET_S := 3600

# $(call write_reference,TOP,FILE,RTL FILES,BLACK BOXES,PORTS TO DROP)
write_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
  $(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(5)) --threads $(EQUIVALENCE_THREADS) \
  --findings $(2).findings -o $(2) $(3)

# $(call drop_ports,NETLIST,COPY,TOP,PORTS)
drop_ports = tclsh tools/eqcheck/drop_ports.tcl $(1) $(2) $(3) $(4)

# $(call write_equivalence_job,TOP,CLOCKS,SCAN 0 OR 1,FINDINGS,JOB FILE)
write_equivalence_job = tclsh tools/eqcheck/job.tcl top '$(1)' clocks '$(2)' scan $(3) findings '$(4)' \
  libs '$(CELL_LIBS) $(MACRO_LIBS)' ignored '$(PHYSICAL_CELLS)' \
  threads $(EQUIVALENCE_THREADS) budget $(EQUIVALENCE_BUDGET_S) > $(5)

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real folder with its inputs in in/. Only exit 0 is a pass.
# $(call check_equivalence,FOLDER)
check_equivalence = (cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.out 2>&1) \
  || { tail -n 8 $(1)/eqcheck.out; exit 1; }; grep -h 'Verdict' $(1)/eqcheck.out

# A netlist with scan flops is compared with scan_en held low and without its scan outputs.
# The stages of the level's synthesis guide the search.
# $(call prove_equivalence,TOP,FOLDER,NETLIST,RTL FILES,BLACK BOXES,CLOCKS,SYNTHESIS FOLDER,SCAN 0 OR 1,SCAN PORTS)
prove_equivalence = rm -rf $(2)/in && mkdir -p $(2)/in && cp -r $(7)/stages $(2)/in/stages && \
  $(call write_reference,$(1),$(2)/in/reference.v,$(4),$(5),$(if $(filter 1,$(8)),$(9))) && \
  $(if $(filter 1,$(8)),$(call drop_ports,$(3),$(2)/in/netlist.v,$(1),$(9)),cp $(3) $(2)/in/netlist.v) && \
  $(call write_equivalence_job,$(1),$(6),$(8),$(2)/in/reference.v.findings,$(2)/job.yaml) && \
  $(call check_equivalence,$(2))

EQUIVALENCE_SETTINGS = $(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION) $(EQUIVALENCE_THREADS) $(EQUIVALENCE_BUDGET_S) \
  $(PHYSICAL_CELLS) $(CELL_LIBS) $(MACRO_LIBS)

# $(call synthesis_summary,FOLDER)
synthesis_summary = grep -h 'FLOW-040' $(1)/synth.log; cat $(1)/summary.txt
