GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr

# synthesis
$(NETLIST): $(RTL_FILES) $(RTL_HEADERS) $(SDC_FILES) tools/synth.tcl $(SETTINGS)/synth.txt
	@mkdir -p $(@D)
	@if $(unchanged); then echo "synthesis: inputs unchanged"; touch $@; else \
	  SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_THREADS=$(THREADS) \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_INCLUDE_DIRS="$(RTL_INCLUDE)" \
	  SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) \
	  $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	  if grep -E "SDC-002" $(@D)/synth.log; then echo "synthesis: constraint lines failed"; exit 1; fi; \
	  grep -E "FLOW-04[0-2]" $(@D)/synth.log; \
	  $(GATESYN) counts $(SYNTH_LIBS_LIST) --top $(TOP) -o $(@D)/counts.txt $@ > /dev/null; \
	  $(remember); fi

# cell counts of one LANES value, for lanes.txt
$(FLOW_BUILD)/lanes/%/counts.txt: $(RTL_FILES) $(RTL_HEADERS) $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(@D)/$(TOP).v SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_INCLUDE_DIRS="$(RTL_INCLUDE)" \
	SYNTH_PARAMETERS="LANES=$*" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1
	! grep -E "SDC-002" $(@D)/synth.log
	$(GATESYN) counts $(SYNTH_LIBS_LIST) --top $(TOP) -o $@ $(@D)/$(TOP).v > /dev/null

# the layout steps run in the stock flow on the router's engine
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
  OPENROAD_EXE=$(LAYPNR) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(CURDIR)/$(SDC) \
  FLOW_BUILD=$(FLOW_BUILD) FLOORPLAN_DIR=$(FLOORPLAN_DIR) FLOW_THREADS=$(THREADS) FLOW_CLOCK_CLUSTER=$(CLOCK_CLUSTER) \
  DONT_USE_CELLS="$(DONT_USE)"

# the router's databases open only in its own engine, so DEFs are written there
write_def = DEF_FROM=$(1) DEF_TO=$(2) $(LAYPNR) -no_splash -exit flow/write_def.tcl > $(2).log 2>&1

# a Tcl script in the router's engine on a database of the flow
layout_script = $(LAYPNR) -no_splash -exit -threads $(THREADS)

# the simulator in four states; a netlist runs on the kit's cell models without their timing
simulate_4state = poppy sim --threads 4 --timescale 1ps/1fs -f $(1) --top $(2) --seed $(3)
simulate_netlist = $(call simulate_4state,$(1),$(2),$(3)) -nospecify

# equivalence of the netlists with the RTL
include tools/eqcheck.mk
