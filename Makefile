TOP := ncp_rx
THREADS := 8
FLOW_BUILD := $(CURDIR)/build/flow
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
SETTINGS := $(FLOW_BUILD)/settings
RESULTS := $(FLOW_BUILD)/orfs/results/asap7/$(TOP)/base
FINAL := $(FLOW_BUILD)/final
REPORTS := $(FLOW_BUILD)/orfs/reports/asap7/$(TOP)/base
NETLIST := $(FLOW_BUILD)/synth/$(TOP).v

RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDE := rtl
RTL_HEADERS := $(wildcard $(RTL_INCLUDE)/*.svh)
SDC := constraints/flow.sdc
SDC_FILES := $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc)) $(wildcard /opt/signoff/sdc.tcl)
PARAMETERS := $(if $(LANES),LANES=$(LANES))

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,RVT LVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib
SYNTH_LIBS_LIST := $(foreach lib,$(SYNTH_LIBS),--lib $(lib))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin, and SLVT waits for timing repair
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_SL

.PHONY: all synth floorplan place check-placed check-placed-test lanes clean-flow
all: place

# a stage reruns when the content of its inputs changes, not their dates
unchanged = test -f $@ && sha256sum $(filter-out $(SETTINGS)/%,$^) $(filter $(SETTINGS)/%,$^) | cmp -s - $@.inputs
remember = sha256sum $(filter-out $(SETTINGS)/%,$^) $(filter $(SETTINGS)/%,$^) > $@.inputs
settings = $(shell mkdir -p $(SETTINGS) && printf '%s\n' $(2) > $(SETTINGS)/$(1).new && \
  (cmp -s $(SETTINGS)/$(1).new $(SETTINGS)/$(1) || mv $(SETTINGS)/$(1).new $(SETTINGS)/$(1)); \
  rm -f $(SETTINGS)/$(1).new)
$(call settings,synth.txt,"$(THREADS)" "$(DONT_USE)" "$(PARAMETERS)" "$(SYNTH_LIBS)")
$(call settings,flow.txt,"$(THREADS)" "$(DONT_USE)" "$(SDC)" "$(FLOW_HOME)")
# CLOCK_CLUSTER=1 builds the clock structure of runs/33 in place of the release's tree
CLOCK_CLUSTER := 0
$(call settings,clock.txt,"$(CLOCK_CLUSTER)")

include tools/flow.mk

synth: $(NETLIST)

lanes: $(FLOW_BUILD)/lanes.txt
$(FLOW_BUILD)/lanes.txt: $(foreach lanes,1 2 3,$(FLOW_BUILD)/lanes/$(lanes)/counts.txt)
	python3 flow/lanes.py $^ > $@
	cat $@

# floorplan sizes from the netlist
$(FLOORPLAN_DIR)/floorplan.mk $(FLOORPLAN_DIR)/pins.tcl $(FLOORPLAN_DIR)/macros.tcl &: $(NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $(NETLIST) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --out $(FLOORPLAN_DIR)

# stock flow steps, each from the database of the one before
define step
$(RESULTS)/$(1).odb: $(2) flow/config.mk $(SETTINGS)/flow.txt
	@if $$(unchanged); then echo "$(1): inputs unchanged"; touch $$@; else \
	  $$(ORFS) $(foreach target,$(1) $(3),do-$(target)) > /dev/null && $$(remember); fi
endef

# the constraints source files from their own folder
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC_FILES)
	@mkdir -p $(@D)
	cp $(NETLIST) $@
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc)) $(RESULTS)/

$(eval $(call step,1_synth,$(RESULTS)/1_2_yosys.v $(SDC_FILES)))
$(eval $(call step,2_1_floorplan,$(RESULTS)/1_synth.odb $(FLOORPLAN_DIR)/floorplan.mk $(FLOORPLAN_DIR)/pins.tcl flow/scan_swap.tcl))
$(eval $(call step,2_2_floorplan_macro,$(RESULTS)/2_1_floorplan.odb $(FLOORPLAN_DIR)/macros.tcl))
$(eval $(call step,2_3_floorplan_tapcell,$(RESULTS)/2_2_floorplan_macro.odb))
$(eval $(call step,2_4_floorplan_pdn,$(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/power_sources.tcl,2_floorplan 2_floorplan.sdc))
$(eval $(call step,3_1_place_gp_skip_io,$(RESULTS)/2_4_floorplan_pdn.odb flow/scan_place.tcl flow/scan_stitch.tcl))
$(eval $(call step,3_2_place_iop,$(RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call step,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb flow/report_place.tcl))
$(eval $(call step,3_4_place_resized,$(RESULTS)/3_3_place_gp.odb))
$(eval $(call step,3_5_place_dp,$(RESULTS)/3_4_place_resized.odb,3_place 3_place.sdc))
$(eval $(call step,4_1_cts,$(RESULTS)/3_5_place_dp.odb flow/clock_tree_pre.tcl flow/clock_tree_post.tcl \
  flow/sram_clocks.tcl flow/clock_rc.tcl flow/always_on_clocks.tcl flow/gate_branches.tcl flow/port_clocks.tcl \
  flow/gate_chains.tcl \
  $(SDC_FILES) $(SETTINGS)/clock.txt,4_cts))
$(eval $(call step,5_1_grt,$(RESULTS)/4_1_cts.odb))

floorplan: $(FLOW_BUILD)/floorplan.def
place: $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.png

$(FLOW_BUILD)/floorplan.def: $(RESULTS)/2_4_floorplan_pdn.odb
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

$(FLOW_BUILD)/placed.def: $(RESULTS)/3_5_place_dp.odb
	$(call write_def,$(RESULTS)/3_place.odb,$@)
	cat $(REPORTS)/3_3_place_gp_timing.rpt | head -4

# a picture that cannot be drawn is only a warning there, so its file is tested
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def flow/picture.tcl
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(CELL_LEFS)" \
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui -exit flow/picture.tcl > $@.log 2>&1
	test -s $@

CHECK_PLACED := python3 flow/check_placed.py --floorplan $(FLOW_BUILD)/floorplan.def \
  --placed $(FLOW_BUILD)/placed.def --config flow/config.mk \
  --config $(FLOORPLAN_DIR)/floorplan.mk $(foreach lef,$(CELL_LEFS),--lef $(lef))

check-placed: $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/placed.def
	$(CHECK_PLACED)

# each deliberate fault must fail its own item
check-placed-test: $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/placed.def
	$(CHECK_PLACED) --self-test

clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/synth $(FLOORPLAN_DIR) $(SETTINGS)

# gate of the flow: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies on the placed database
CHECK_DESIGN = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LIBS="$(SYNTH_LIBS)" CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(SDC) \
  $(layout_script) flow/check_design.tcl

.PHONY: check-design check-design-test
check-design: $(RESULTS)/3_5_place_dp.odb
	$(CHECK_DESIGN) > $(FLOW_BUILD)/check_design.log 2>&1 || { grep -E "^(FAIL|Error)" $(FLOW_BUILD)/check_design.log | head -20; exit 1; }
	grep -E "^(placed setup|design check|check_setup|macros checked|unconnected)" $(FLOW_BUILD)/check_design.log

# each deliberate fault must fail the gate
check-design-test: $(RESULTS)/3_5_place_dp.odb
	@for fault in sdc unconstrained macro supply; do \
	  if CHECK_BREAK=$$fault $(CHECK_DESIGN) > $(FLOW_BUILD)/check_design_$$fault.log 2>&1; then \
	    echo "check-design passed with the fault $$fault"; exit 1; \
	  else echo "check-design fails on the fault $$fault, as it must"; fi; \
	done

# sign-off command: function checks on the sources, and the early checks of the placed layout
SIGNOFF_CONFIG := signoff/ncp_rx.toml
SIGNOFF_JOBS := 8

.PHONY: model-test function early ci
model-test:
	python3 -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# the test command of continuous integration; the routed layout and its checks are make signoff's
ci: model-test function place check-design check-design-test check-placed check-placed-test check-equivalence check-equivalence-test \
  check-mux check-mux-test check-xreset check-xreset-test check-intent check-intent-test check-scan check-scan-test \
  check-slvt check-slvt-test check-wake check-plc-density check-plc-density-test check-pointer-cycles \
  check-pointer-cycles-test check-pointer-skip check-pointer-skip-test early

# the small picture of the README, from the placed layout, or the routed one with LAYOUT=final
PICTURE_FROM := $(if $(filter final,$(LAYOUT)),$(FLOW_BUILD)/final/$(TOP).def,$(FLOW_BUILD)/placed.def)

.PHONY: picture
picture: $(PICTURE_FROM) flow/picture.tcl
	@mkdir -p doc/images
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(CELL_LEFS)" \
	PICTURE_DEF=$< PICTURE=doc/images/layout.png PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	$(if $(filter final,$(LAYOUT)),PICTURE_WIRES=1) \
	openroad -no_splash -gui -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	test -s doc/images/layout.png

# the README's floorplan: SRAM roles, cells by unit, clock trunk and ports, from the
# final layout, or from an earlier one with LAYOUT=grt or LAYOUT=place
FLOORPLAN_STAGE := $(or $(LAYOUT),final)
floorplan_def_final := $(FLOW_BUILD)/final/$(TOP).def
floorplan_def_grt := $(FLOW_BUILD)/grt.def
floorplan_def_place := $(FLOW_BUILD)/placed.def

.PHONY: floorplan-picture
floorplan-picture: $(floorplan_def_$(FLOORPLAN_STAGE)) flow/floorplan_picture.py flow/floorplan.py
	@test -n "$(floorplan_def_$(FLOORPLAN_STAGE))" || { echo "LAYOUT is final, grt or place"; exit 1; }
	@mkdir -p doc/images
	$(or $(PYTHON_EXE),python3) flow/floorplan_picture.py --def $< --stage $(FLOORPLAN_STAGE) \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --out doc/images/floorplan.png

# own checks of what sign-off does not measure; each -test target plants a fault that must fail its check
CHECKS := build/checks
# the gate-level checks read the placed netlist, or the routed one with CHECK_FROM=final
CHECK_NETLIST = $(if $(filter final,$(CHECK_FROM)),$(FINAL)/$(TOP).v,$(CHECKS)/placed.v)
BENCH_MODELS := tb/models/asap7_cells.v tb/models/fakeram_256x128.v

$(CHECKS)/placed.v: private THREADS := 4
$(CHECKS)/placed.v: $(RESULTS)/3_5_place_dp.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_FROM=$(RESULTS)/3_place.odb NETLIST_TO=$@ $(layout_script) flow/write_netlist.tcl > $@.log 2>&1

$(CHECKS)/models.v: tests/gate/kit_models.py
	@mkdir -p $(@D)
	python3 tests/gate/kit_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# a bench passes on a clean exit with its own PASS line; its table is printed either way
bench_result = status=$$?; sed -n '/$(2)/,$$p' $(1) | grep -v "warning:"; test $$status = 0 && grep -q ": PASS$$" $(1)

.PHONY: check-mux check-mux-test
check-mux: $(CHECK_NETLIST) $(CHECKS)/models.v
	@mkdir -p $(CHECKS)/mux
	@printf '%s\n' +incdir+$(RTL_INCLUDE) $(RTL_FILES) $(BENCH_MODELS) tests/clock/tb_mux.sv > $(CHECKS)/mux/rtl.f
	@printf '%s\n' +define+NETLIST $(CHECK_NETLIST) $(CHECKS)/models.v tb/models/fakeram_256x128.v \
	  tests/clock/tb_mux.sv > $(CHECKS)/mux/placed.f
	@echo "clock switch on the RTL"
	@$(call simulate_4state,$(CHECKS)/mux/rtl.f,tb_mux,1) > $(CHECKS)/mux/rtl.log 2>&1; \
	  $(call bench_result,$(CHECKS)/mux/rtl.log,^switch )
	@echo "clock switch on the netlist $(CHECK_NETLIST)"
	@$(call simulate_netlist,$(CHECKS)/mux/placed.f,tb_mux,1) > $(CHECKS)/mux/placed.log 2>&1; \
	  $(call bench_result,$(CHECKS)/mux/placed.log,^switch )
	@printf '%s\n' +incdir+$(RTL_INCLUDE) $(RTL_FILES) $(BENCH_MODELS) tests/clock/tb_switch_request.sv \
	  > $(CHECKS)/mux/request_rtl.f
	@printf '%s\n' +define+NETLIST $(CHECK_NETLIST) $(CHECKS)/models.v tb/models/fakeram_256x128.v \
	  tests/clock/tb_switch_request.sv > $(CHECKS)/mux/request_placed.f
	@echo "clock switch requests during a switch and after reset, on the RTL"
	@$(call simulate_4state,$(CHECKS)/mux/request_rtl.f,tb_switch_request,1) > $(CHECKS)/mux/request_rtl.log 2>&1; \
	  $(call bench_result,$(CHECKS)/mux/request_rtl.log,^case a:)
	@echo "clock switch requests during a switch and after reset, on the netlist $(CHECK_NETLIST)"
	@$(call simulate_netlist,$(CHECKS)/mux/request_placed.f,tb_switch_request,1) > $(CHECKS)/mux/request_placed.log 2>&1; \
	  $(call bench_result,$(CHECKS)/mux/request_placed.log,^case a:)

# the second side opens as soon as clk_sel selects it, without waiting for the token, and then
# each side holds its clock for sixteen edges before it takes a request, like a minimum on-time
check-mux-test:
	@rm -rf $(CHECKS)/mux_fault && mkdir -p $(CHECKS)/mux_fault
	@cp $(RTL_FILES) $(RTL_HEADERS) $(CHECKS)/mux_fault/
	@sed -i 's/assign open = (~enable & token) | claim;/assign open = ~enable \& want_sync;/' $(CHECKS)/mux_fault/clock_switch_side.sv
	@grep -q "assign open = ~enable & want_sync;" $(CHECKS)/mux_fault/clock_switch_side.sv || { echo "fault not planted"; exit 1; }
	@printf '%s\n' +incdir+$(CHECKS)/mux_fault $(addprefix $(CHECKS)/mux_fault/,$(notdir $(RTL_FILES))) \
	  $(BENCH_MODELS) tests/clock/tb_mux.sv > $(CHECKS)/mux_fault/files.f
	@if $(call simulate_4state,$(CHECKS)/mux_fault/files.f,tb_mux,1) > $(CHECKS)/mux_fault/run.log 2>&1; then \
	  echo "check-mux passed with overlapping source gates"; exit 1; fi
	@grep "^minimum clk_rx pulse\|^FAIL" $(CHECKS)/mux_fault/run.log
	@grep -q "^FAIL: clk_rx pulse narrower" $(CHECKS)/mux_fault/run.log
	@echo "check-mux fails on a design that overlaps the sources, as it must"
	@rm -rf $(CHECKS)/mux_request_fault && mkdir -p $(CHECKS)/mux_request_fault
	@cp $(RTL_FILES) $(RTL_HEADERS) $(CHECKS)/mux_request_fault/
	@sed -i -e "s/logic \[1:0\] count;/logic [3:0] count;/" -e "s/logic \[1:0\] count_next;/logic [3:0] count_next;/" \
	  -e "s/(count == 2'd3);/(count >= 4'd3);/" \
	  -e "s/assign leave = counted & ~want_sync;/assign leave = counted \& ~want_sync \& (count == 4'd15);/" \
	  -e "s/2'd0 : (count == 2'd3 ? count : count + 2'd1)/4'd0 : (count == 4'd15 ? count : count + 4'd1)/" \
	  -e "s/for (genvar i = 0; i < 2; i++) begin : u_count/for (genvar i = 0; i < 4; i++) begin : u_count/" \
	  $(CHECKS)/mux_request_fault/clock_switch_side.sv
	@test "$$(diff rtl/clock_switch_side.sv $(CHECKS)/mux_request_fault/clock_switch_side.sv | grep -c '^>')" = 6 \
	  || { echo "fault not planted"; exit 1; }
	@printf '%s\n' +incdir+$(CHECKS)/mux_request_fault $(addprefix $(CHECKS)/mux_request_fault/,$(notdir $(RTL_FILES))) \
	  $(BENCH_MODELS) tests/clock/tb_switch_request.sv > $(CHECKS)/mux_request_fault/files.f
	@if $(call simulate_4state,$(CHECKS)/mux_request_fault/files.f,tb_switch_request,1) > $(CHECKS)/mux_request_fault/run.log 2>&1; then \
	  echo "check-mux passed with a side that holds its clock for sixteen edges"; exit 1; fi
	@grep "^FAIL" $(CHECKS)/mux_request_fault/run.log
	@grep -q "^FAIL: case a, [0-9]* runs failed, [1-9][0-9]* of them slow" $(CHECKS)/mux_request_fault/run.log
	@echo "check-mux fails on a design that holds the old source before a pending request, as it must"

.PHONY: check-xreset check-xreset-test
check-xreset:
	@mkdir -p $(CHECKS)/xreset
	@printf '%s\n' +incdir+$(RTL_INCLUDE) $(RTL_FILES) $(BENCH_MODELS) tests/reset/tb_xreset.sv > $(CHECKS)/xreset/files.f
	@$(call simulate_4state,$(CHECKS)/xreset/files.f,tb_xreset,1) > $(CHECKS)/xreset/run.log 2>&1; \
	  $(call bench_result,$(CHECKS)/xreset/run.log,before reset)

# the output port register is left out of the reset
check-xreset-test:
	@rm -rf $(CHECKS)/xreset_fault && mkdir -p $(CHECKS)/xreset_fault
	@cp $(RTL_FILES) $(RTL_HEADERS) $(CHECKS)/xreset_fault/
	@sed -i "0,/      port_valid <= 1'b0;/s//      port_valid <= port_valid;/" $(CHECKS)/xreset_fault/output_merge.sv
	@! cmp -s rtl/output_merge.sv $(CHECKS)/xreset_fault/output_merge.sv || { echo "fault not planted"; exit 1; }
	@printf '%s\n' +incdir+$(CHECKS)/xreset_fault $(addprefix $(CHECKS)/xreset_fault/,$(notdir $(RTL_FILES))) \
	  $(BENCH_MODELS) tests/reset/tb_xreset.sv > $(CHECKS)/xreset_fault/files.f
	@if $(call simulate_4state,$(CHECKS)/xreset_fault/files.f,tb_xreset,1) > $(CHECKS)/xreset_fault/run.log 2>&1; then \
	  echo "check-xreset passed with an output register out of reset"; exit 1; fi
	@grep "unknown control output" $(CHECKS)/xreset_fault/run.log
	@echo "check-xreset fails on an output register out of reset, as it must"

# the top-level bench inside tests/intent/tb_intent.sv, every run of design.json, in Verilator as sign-off
# builds it and in the four-state simulator: checks of registers whose wrong load no port shows, and of the internal
# conditions that the directed parts of the cases are there to reach (runs/21); sign-off's bench may not
# reach inside the design, so these stand beside it
INTENT := $(CHECKS)/intent
INTENT_BENCH := tb/ncp_rx_port_check.sv tb/ncp_rx_tb.sv tests/intent/tb_intent.sv
# the bench's runs, and cross_16qam's copy that still reaches a refused extractor read
INTENT_RUNS = { python3 -c "import json; [print(run) for run in json.load(open('design.json'))['bench']['plusargs']]" && \
  echo "+test=cross_16qam +cases=tests/intent/cases +case=cross_16qam_refused"; }
intent_files = printf '%s\n' +incdir+$(1) +incdir+tb $(BENCH_MODELS) $(addprefix $(1)/,$(notdir $(RTL_FILES))) $(INTENT_BENCH)
# a run passes with the bench's own verdict and no intent failure
intent_result = grep -q "^BENCH PASS" $(1) && grep -q "^intent: 0 failures" $(1) && ! grep -q "INTENT FAIL" $(1)

.PHONY: check-intent check-intent-test
check-intent:
	@rm -rf $(INTENT) && mkdir -p $(INTENT)
	@$(call intent_files,rtl) > $(INTENT)/files.f
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique -j $(THREADS) --build-jobs $(THREADS) --top-module tb_intent \
	  -Mdir $(INTENT)/obj -o intent -f $(INTENT)/files.f > $(INTENT)/build.log 2>&1 || { tail -20 $(INTENT)/build.log; exit 1; }
	@$(INTENT_RUNS) > $(INTENT)/runs.txt
	@failed=; n=0; while read -r run; do n=$$((n + 1)); \
	  $(INTENT)/obj/intent +verilator+seed+1 $$run +period_ns=0.8138 > $(INTENT)/verilator$$n.log 2>&1; \
	  $(call simulate_4state,$(INTENT)/files.f,tb_intent,1) $$run +period_ns=0.8138 > $(INTENT)/fourstate$$n.log 2>&1; \
	  for sim in verilator fourstate; do log=$(INTENT)/$$sim$$n.log; \
	    if $(call intent_result,$$log); then result=pass; else result=FAIL; failed=1; fi; \
	    printf '%-8s %-28s %s  %s\n' $$result "$$run" $$sim "$$(grep -h '^intent:' $$log | cut -c9-)"; \
	    grep -h "INTENT FAIL\|BENCH FAIL" $$log | head -3; \
	  done; \
	done < $(INTENT)/runs.txt; test -z "$$failed"

# each fault is a mutant of the mutant check that the ports cannot show, planted in a copy of the RTL as
# the check draws it, and must fail its intent check in the run that reaches it (runs/21, runs/34, and
# run 35's survivor 25 for sync). The reader's drawn mutant, its set-up's idle match stuck at 1 in the
# load of bits, equals the RTL, which tests/intent/reader_bits_proof.sh proves, so the reader's fault
# loads bits in every idle cycle instead
# The gather's drawn mutant, its gate held open, differs from the RTL only in hold after a restart that
# comes while a PLC subcarrier is in the demapper, which tests/intent/gather_busy_proof.sh shows, and which a
# configuration word cannot cause, since the writer takes one only once every subcarrier before it is released
INTENT_FAULTS := engine control reader packer queue sync
intent_fault_engine = sed -i '0,/if (rst || stop) begin/s//if (rst) begin/' $(1)/ncp_engine.sv
intent_fault_control = perl -0pi -e 's/(            sym_base <= job_base;\n)            sym_mask <= job_mask;\n/$$1/; \
  s/\n(      case \(state\)\n)/\n      if (job_valid) begin\n        sym_mask <= job_mask;\n      end\n$$1/' $(1)/ncp_control.sv
intent_fault_reader = sed -i "0,/^        2'd0: begin$$/s//        2'd0: begin\n          bits <= (sym_bits == 2'd0) ? 2'd1 : sym_bits;/" $(1)/ncp_reader.sv
intent_fault_queue = sed -i "s/assign full = (count + 5'(stage_valid) >= 5'd16);/assign full = (count + 5'd1 >= 5'd16);/" $(1)/ncp_ptr_queue.sv
intent_fault_packer = perl -0pi -e 's/        symbol <= g_symbol;\n      end\n    end\n/      end\n    end\n    if (g_valid && g_start)\n      symbol <= g_symbol;\n/' $(1)/extract_pack.sv
intent_fault_sync = sed -i 's/cell_sync_flop u_started_meta (.clk(clk),/cell_sync_flop u_started_meta (.clk(~clk),/' $(1)/clock_switch_side.sv
intent_run_engine := +test=workload
intent_run_control := +test=resets
intent_run_reader := +test=cross_16qam
intent_run_packer := +test=backpressure +seed=3
intent_run_queue := +test=fft4k
intent_run_sync := +test=clock_switch
intent_says_engine := engine: a_valid or a_load set after a stop
intent_says_control := control: sym_base or sym_mask changed without a symbol start
intent_says_reader := reader: bits changed without a symbol start
intent_says_packer := packer: profile or symbol changed while the pipeline stood
intent_says_queue := pointer queue: full with fewer than 16 entries
intent_says_sync := clock switch: u_pll_side.u_second.u_started_meta changed away from a rising edge of its clock

check-intent-test:
	@for fault in $(INTENT_FAULTS); do \
	  dir=$(CHECKS)/intent_fault/$$fault; rm -rf $$dir && mkdir -p $$dir; \
	  cp $(RTL_FILES) $(RTL_HEADERS) $$dir/; \
	  case $$fault in \
	    engine) $(call intent_fault_engine,$$dir); run="$(intent_run_engine)"; says="$(intent_says_engine)";; \
	    control) $(call intent_fault_control,$$dir); run="$(intent_run_control)"; says="$(intent_says_control)";; \
	    reader) $(call intent_fault_reader,$$dir); run="$(intent_run_reader)"; says="$(intent_says_reader)";; \
	    packer) $(call intent_fault_packer,$$dir); run="$(intent_run_packer)"; says="$(intent_says_packer)";; \
	    queue) $(call intent_fault_queue,$$dir); run="$(intent_run_queue)"; says="$(intent_says_queue)";; \
	    sync) $(call intent_fault_sync,$$dir); run="$(intent_run_sync)"; says="$(intent_says_sync)";; \
	  esac; \
	  if diff -q rtl $$dir > /dev/null; then echo "fault $$fault not planted"; exit 1; fi; \
	  $(call intent_files,$$dir) > $$dir/files.f; \
	  if $(call simulate_4state,$$dir/files.f,tb_intent,1) $$run +period_ns=0.8138 > $$dir/run.log 2>&1 \
	     && $(call intent_result,$$dir/run.log); then \
	    echo "check-intent passed with the $$fault fault"; exit 1; fi; \
	  grep -q "INTENT FAIL $$says" $$dir/run.log || { echo "the $$fault fault failed, but not its intent check"; exit 1; }; \
	  grep -q "^BENCH PASS" $$dir/run.log || { echo "the $$fault fault failed the bench too"; exit 1; }; \
	  echo "check-intent fails on the $$fault fault ($$run), as it must: $$says"; \
	done
	@tests/intent/reader_bits_proof.sh $(CHECKS)/reader_bits
	@tests/intent/gather_busy_proof.sh $(CHECKS)/gather_busy

# clock tree with the repair after it, and global route
LOGS := $(FLOW_BUILD)/orfs/logs/asap7/$(TOP)/base

.PHONY: cts grt check-clock check-clock-test check-clock-final results
cts: $(RESULTS)/4_1_cts.odb
	@grep -E "^(SRAM gate hung|SRAM gate nets|port clocks|clock trunk nets|worst slack|tns)" $(LOGS)/4_1_cts.log

grt: $(RESULTS)/5_1_grt.odb
	@sed -n "/Final congestion report/,/^Total/p" $(LOGS)/5_1_grt.log

# detailed route, fill cells, the threshold stage and the final report, each from the database before
$(eval $(call step,5_2_route,$(RESULTS)/5_1_grt.odb flow/port_shapes.tcl))
$(eval $(call step,5_3_fillcell,$(RESULTS)/5_2_route.odb,5_route.sdc))
$(eval $(call step,6_1_fill,$(RESULTS)/5_route.odb flow/layer_rc.tcl,6_1_fill.sdc 6_final.sdc 6_report))

# the final report times the SRAM flavour's cells
$(RESULTS)/6_1_fill.odb: private ORFS += FLOW_STORAGE_VT=1

# threshold stage: storage flip-flops to the SRAM flavour and repair cells back to RVT, in place of
# the stock copy of 5_3_fillcell.odb to 5_route.odb; the full-rate session chooses and extracts, and
# sessions in the other modes and a last one in full rate only take back swaps that miss there
THRESHOLD_STEPS := full economy shift full
THRESHOLD = THRESHOLD_CORNERS="SS FF" THRESHOLD_LIBS_SS="$(call CORNER_LIBS,SS)" \
  THRESHOLD_LIBS_FF="$(call CORNER_LIBS,FF)" THRESHOLD_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
  THRESHOLD_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(layout_script) flow/threshold_swap.tcl

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb flow/threshold_swap.tcl $(SDC_FILES)
	@if $(unchanged); then echo "threshold: inputs unchanged"; touch $@; else \
	  from=$<; step=0; for mode in $(THRESHOLD_STEPS); do \
	    step=$$((step + 1)); out=$(RESULTS)/5_4_threshold_$$step.odb; log=$(LOGS)/5_4_threshold_$$step.log; \
	    if test $$step = 1; then choice="THRESHOLD_SWAP=1 THRESHOLD_RAISE=1 THRESHOLD_HIGHEST=1"; \
	    else choice=THRESHOLD_SPEF=$(RESULTS)/5_4_threshold_1.spef; fi; \
	    env $$choice THRESHOLD_DB=$$from THRESHOLD_OUT=$$out THRESHOLD_SDC=constraints/$$mode.sdc \
	      $(THRESHOLD) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep -E "^(threshold|slack)" $$log; from=$$out; \
	  done; cp $$from $@ && $(remember); fi

.PHONY: route final
route: $(RESULTS)/5_3_fillcell.odb
	@grep -E "DRT-0199|DRT-0267" $(LOGS)/5_2_route.log | tail -3

# the layout for sign-off: DEF, GDS and netlist of the final database
final: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef

# each output is made again only when the final database's content changes,
# since the merge writes its date into the GDS
$(FINAL)/$(TOP).def: $(RESULTS)/6_1_fill.odb
	@mkdir -p $(@D)
	@if $(unchanged); then echo "final DEF: inputs unchanged"; touch $@; else \
	  $(call write_def,$(RESULTS)/6_final.odb,$@) && $(remember); fi

$(FINAL)/$(TOP).v: $(RESULTS)/6_1_fill.odb
	@mkdir -p $(@D)
	@if $(unchanged); then echo "final netlist: inputs unchanged"; touch $@; else \
	  cp $(RESULTS)/6_final.v $@ && $(remember); fi

# parasitics that the final report extracted with the platform's rules
$(FINAL)/$(TOP).spef: $(RESULTS)/6_1_fill.odb
	@mkdir -p $(@D)
	@if $(unchanged); then echo "final SPEF: inputs unchanged"; touch $@; else \
	  cp $(RESULTS)/6_final.spef $@ && $(remember); fi

# congestion picture of the global route: guide demand per gcell and the
# gcells that the router reported over capacity
.PHONY: congestion
$(FLOW_BUILD)/grt.def: $(RESULTS)/5_1_grt.odb
	$(call write_def,$<,$@)

congestion: $(FLOW_BUILD)/grt.def flow/congestion_map.py
	python3 flow/congestion_map.py --guides $(RESULTS)/route.guide --def $< \
	  --report $(REPORTS)/congestion.rpt --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --out doc/images/congestion.png

# the stock merge streams from the final DEF beside its own layer map
$(FINAL)/$(TOP).gds: $(RESULTS)/6_1_fill.odb
	@mkdir -p $(@D)
	@if $(unchanged); then echo "final GDS: inputs unchanged"; touch $@; else \
	  $(ORFS) do-gds > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }; \
	  cp $(RESULTS)/6_final.gds $@ && $(remember); fi

# insertion and skew from the source gates in both functional modes
# CLOCK_FROM=final reads the routed database with its extracted parasitics
CLOCK_FROM := cts
CHECK_CLOCK_DB = $(if $(filter final,$(CLOCK_FROM)),$(RESULTS)/6_final.odb,$(RESULTS)/4_cts.odb)
CHECK_CLOCK = CHECK_LIBS="$(call CORNER_LIBS,SS)" CHECK_DB=$(CHECK_CLOCK_DB) CHECK_PARASITICS=placement \
  $(if $(filter final,$(CLOCK_FROM)),CHECK_SPEF=$(FINAL)/$(TOP).spef) \
  $(layout_script) flow/check_clock.tcl

check-clock: $(RESULTS)/4_1_cts.odb $(if $(filter final,$(CLOCK_FROM)),$(FINAL)/$(TOP).spef)
	@failed=; for mode in full economy; do \
	  log=$(FLOW_BUILD)/check_clock_$$mode.log; \
	  CHECK_MODE=$$mode CHECK_REPORT=$(FLOW_BUILD)/check_clock_$$mode.txt $(CHECK_CLOCK) > $$log 2>&1 || failed=1; \
	  grep -E "^(mode|gate depth|insertion|skew|SRAM|port|gate enables|FAIL|Error|clock check)" $$log; \
	  grep -q "^clock check $$mode: clean" $$log || failed=1; \
	done; test -z "$$failed"

check-clock-final: $(FINAL)/$(TOP).spef
	@$(MAKE) --no-print-directory check-clock CLOCK_FROM=final

# every result from the committed files: the routed layout, its views, the
# clock check on it, the congestion picture and the idle-power checks
results: final views check-clock-final congestion idle-power idle-power-economy

# four buffers ahead of one register must fail the skew limit; a third gate ahead of a
# register, an OR under another name and a tree without gates must fail the gate depth
check-clock-test: $(RESULTS)/4_1_cts.odb
	@log=$(FLOW_BUILD)/check_clock_fault.log; \
	if CHECK_MODE=full CHECK_FAULT=leaf_delay $(CHECK_CLOCK) > $$log 2>&1; then \
	  echo "check-clock passed with a delayed leaf"; exit 1; fi; \
	grep -E "^(self-test|skew|FAIL)" $$log; \
	grep -q "^FAIL skew" $$log || { echo "check-clock failed, but not on skew"; exit 1; }; \
	echo "check-clock fails on a delayed leaf, as it must"; \
	for fault in gate_depth no_or no_gates; do \
	  log=$(FLOW_BUILD)/check_clock_$$fault.log; \
	  case $$fault in \
	    gate_depth) says="gate depth 3 over 2";; \
	    no_or) says="no clock OR";; \
	    no_gates) says="no clock gates";; \
	  esac; \
	  if CHECK_MODE=full CHECK_FAULT=$$fault $(CHECK_CLOCK) > $$log 2>&1; then \
	    echo "check-clock passed with the $$fault fault"; exit 1; fi; \
	  grep -E "^(self-test|gate depth|FAIL)" $$log; \
	  grep -q "^FAIL $$says" $$log || { echo "check-clock failed on the $$fault fault, but not on its gate depth"; exit 1; }; \
	  echo "check-clock fails on the $$fault fault, as it must"; \
	done

# the placed netlist against the RTL, by way of the synthesized netlist
.PHONY: check-equivalence check-equivalence-test
check-equivalence: equivalence-synth equivalence-placed

# a copy of the placed netlist with one gate changed must fail
check-equivalence-test: equivalence-fault

.PHONY: check-slvt check-slvt-test
check-slvt: $(CHECK_NETLIST)
	@python3 tests/gate/slvt_share.py --netlist $<

# every other cell of a netlist copy becomes SLVT
check-slvt-test: $(CHECKS)/placed.v
	@mkdir -p $(CHECKS)/slvt_fault
	@awk '/^ [A-Za-z0-9]+_ASAP7_75t_(R|L) / && ++cells % 2 == 0 { sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ") } 1' \
	  $< > $(CHECKS)/slvt_fault/placed.v
	@if python3 tests/gate/slvt_share.py --netlist $(CHECKS)/slvt_fault/placed.v; then \
	  echo "check-slvt passed with half the cells SLVT"; exit 1; fi
	@echo "check-slvt fails on a netlist with half its cells SLVT, as it must"

# scan shift on the placed netlist in four states
scan_check = python3 tests/scan/scan_chains.py --netlist $(2) --out $(1)/chains.txt && \
  printf '%s\n' $(2) $(CHECKS)/models.v tb/models/fakeram_256x128.v tests/scan/tb_scan.sv > $(1)/files.f && \
  start=$$(date +%s) && \
  $(call simulate_netlist,$(1)/files.f,tb_scan,1) +trace=$(1)/trace.txt \
    +cycles=$$(awk '$$2 > longest { longest = $$2 } END { print longest + 200 }' $(1)/chains.txt) > $(1)/run.log 2>&1 && \
  echo "shift $$(( $$(date +%s) - start )) s" && \
  python3 tests/scan/check_scan.py --chains $(1)/chains.txt --trace $(1)/trace.txt

.PHONY: check-scan check-scan-test
check-scan: $(CHECK_NETLIST) $(CHECKS)/models.v
	@mkdir -p $(CHECKS)/scan
	@$(call scan_check,$(CHECKS)/scan,$(CHECK_NETLIST))

# one scan flip-flop of a netlist copy loses its scan enable, so the chains stay whole in the connections
check-scan-test: $(CHECKS)/placed.v $(CHECKS)/models.v
	@mkdir -p $(CHECKS)/scan_fault
	@awk '/^ SDFH/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { done = 1 } 1' \
	  $< > $(CHECKS)/scan_fault/placed.v
	@! cmp -s $< $(CHECKS)/scan_fault/placed.v || { echo "fault not planted"; exit 1; }
	@if { $(call scan_check,$(CHECKS)/scan_fault,$(CHECKS)/scan_fault/placed.v); } > $(CHECKS)/scan_fault/check.log 2>&1; then \
	  echo "check-scan passed with a flip-flop out of shift"; exit 1; fi
	@grep -E "FAIL|shift" $(CHECKS)/scan_fault/check.log
	@grep -q "FAIL pattern lost" $(CHECKS)/scan_fault/check.log
	@echo "check-scan fails on a flip-flop out of shift, as it must"

# standard-cell idle power against full load, from the workload and idle runs
# of the top-level bench on the final netlist, at SS (judged) and TT
POWER := build/power
empty :=
space := $(empty) $(empty)
comma := ,
# Verilator builds the final netlist on cell models written from Liberty (two-state);
# tools/README.rst says why these runs use Verilator
SIMULATOR_BUILD = verilator --binary --timing --trace-saif --trace-underscore --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --build-jobs $(THREADS) \
  --timescale 1ps/1fs -MAKEFLAGS "OPT_SLOW=-O0" -o power_sim
# standard cells of every flavour at one corner, and the SRAM macro's only view
CORNER_LIBS = $(foreach vt,RVT LVT SLVT SRAM,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib
POWER_BENCH := tb/ncp_rx_port_check.sv tb/ncp_rx_tb.sv tests/power/power_top.sv
POWER_SIM := $(POWER)/sim/obj_dir/power_sim
POWER_RUN = $(CURDIR)/$(3) $(1) +period_ns=0.8138 +saif=$(2) +verilator+seed+1 +verilator+rand+reset+2
POWER_CASES := tests/power/cases
# economy runs use their own wrapper, which stops clk_pll once the switch to clk_cnv is
# acknowledged, because the chip powers the core PLL down in economy
ECONOMY_BENCH := tb/ncp_rx_port_check.sv tb/ncp_rx_tb.sv tests/power/economy_top.sv
ECONOMY_SIM := $(POWER)/economy_sim/obj_dir/power_sim
ECONOMY_SCOPE := economy_top/u_tb/dut
economy_stopped = grep -q "^economy_top: clk_pll stopped at" $(1) && ! grep -q "^economy_top: FAIL" $(1)

.PHONY: idle-power idle-power-test idle-power-rows-test idle-power-economy idle-power-economy-test idle-power-economy-stop-test
$(POWER)/cells.v: $(FINAL)/$(TOP).v tests/gate/liberty_models.py
	@mkdir -p $(@D)
	python3 tests/gate/liberty_models.py --netlist $< $(foreach lib,$(call CORNER_LIBS,SS),--lib $(lib)) \
	  --skip fakeram_256x128 --out $@

# $(1) is the top module, built in the folder above obj_dir
define power_build
mkdir -p $(@D)/..; \
if $(unchanged); then echo "power simulation build of $(1): inputs unchanged"; touch $@; else \
  printf '%s\n' $(abspath $(filter %.v %.sv,$^)) > $(@D)/../files.f && \
  cd $(@D)/.. && $(SIMULATOR_BUILD) --top-module $(1) -I$(CURDIR)/$(RTL_INCLUDE) -I$(CURDIR)/tb -f files.f \
    > build.log 2>&1 || { tail -20 build.log; exit 1; }; \
  cd $(CURDIR) && $(remember); fi
endef

$(POWER_SIM): $(FINAL)/$(TOP).v $(POWER)/cells.v tb/models/fakeram_256x128.v $(POWER_BENCH) $(RTL_HEADERS)
	@$(call power_build,power_top)

$(ECONOMY_SIM): $(FINAL)/$(TOP).v $(POWER)/cells.v tb/models/fakeram_256x128.v $(ECONOMY_BENCH) $(RTL_HEADERS)
	@$(call power_build,economy_top)

# a run keeps its activity file only with the bench's own verdict, and an economy run
# only if clk_pll stopped as well ($(3))
define power_saif
if $(unchanged); then echo "$(1): inputs unchanged"; touch $@; else \
  $(call POWER_RUN,$(2),$@,$<) > $(POWER)/$(1).log 2>&1; status=$$?; \
  grep -E "BENCH|FIGURE cycles|^economy_top: [a-zA-Z]" $(POWER)/$(1).log; \
  test $$status = 0 && grep -q "BENCH PASS" $(POWER)/$(1).log $(if $(3),&& $(3)) || \
    { echo "$(1) run failed"; rm -f $@; exit 1; }; \
  $(remember); fi
endef

$(POWER)/%.saif: $(POWER_SIM) tests/cases/%/stim.hex
	@$(call power_saif,$*,+test=$*)

# economy at full load and at idle, the idle one on the same input with no profile subscribed
$(POWER)/economy.saif: $(ECONOMY_SIM) tests/cases/economy/stim.hex
	@$(call power_saif,economy,+test=economy,$(call economy_stopped,$(POWER)/economy.log))

$(POWER)/economy_idle.saif: $(ECONOMY_SIM) $(POWER_CASES)/economy_idle/stim.hex
	@$(call power_saif,economy_idle,+test=economy +cases=$(POWER_CASES) +case=economy_idle,$(call economy_stopped,$(POWER)/economy_idle.log))

POWER_CHECK = python3 tests/power/idle_power.py --netlist $(FINAL)/$(TOP).v --spef $(FINAL)/$(TOP).spef --jobs $(THREADS) \
  --corner SS=$(subst $(space),$(comma),$(strip $(call CORNER_LIBS,SS))) \
  --corner TT=$(subst $(space),$(comma),$(strip $(call CORNER_LIBS,TT)))
IDLE_POWER = $(POWER_CHECK) --scope power_top/u_tb/dut --sdc constraints/full.sdc --idle-log $(POWER)/idle.log
# the bench prints no engine cycles in its economy test, so they come from the idle case's
# status beats, which the run matched to pass
ECONOMY_POWER = $(POWER_CHECK) --scope $(ECONOMY_SCOPE) --sdc constraints/economy.sdc --names economy,economy_idle \
  --status-beats $(POWER_CASES)/economy_idle/expect.hex --symbol-cycles 16768

idle-power: $(POWER)/workload.saif $(POWER)/idle.saif $(FINAL)/$(TOP).spef
	@$(IDLE_POWER) --workload $(POWER)/workload.saif --idle $(POWER)/idle.saif --out $(POWER)/report

# the workload's activity given as the idle run's must fail the limit
idle-power-test: $(POWER)/workload.saif $(FINAL)/$(TOP).spef
	@if $(IDLE_POWER) --workload $(POWER)/workload.saif --idle $(POWER)/workload.saif \
	  --out $(POWER)/fault > $(POWER)/fault.log 2>&1; then \
	  echo "idle-power passed with full load as idle"; exit 1; fi
	@grep -E "^idle over|^FAIL" $(POWER)/fault.log
	@grep -q "^FAIL SS: idle is 100.0% of full load" $(POWER)/fault.log
	@echo "idle-power fails with full load as idle, as it must"

# the budget rows must add up to the standard cells: the reports that idle-power left, replayed
# with every tenth line of each per-instance list dropped, must fail on the rows' sum
ROWS_REPORT ?= $(POWER)/report
idle-power-rows-test: $(POWER)/workload.saif $(POWER)/idle.saif $(FINAL)/$(TOP).spef
	@if REPLAY_FROM=$(abspath $(ROWS_REPORT)) REPLAY_DROP=10 $(IDLE_POWER) --sta tests/power/replay_reports.py \
	  --workload $(POWER)/workload.saif --idle $(POWER)/idle.saif --out $(POWER)/rows_fault > $(POWER)/rows_fault.log 2>&1; then \
	  echo "idle-power passed with a tenth of the cells left out"; exit 1; fi
	@grep -E "^FAIL .*budget rows" $(POWER)/rows_fault.log
	@grep -q "^FAIL SS idle: budget rows add up to" $(POWER)/rows_fault.log
	@echo "idle-power fails when the budget rows miss part of the standard cells, as it must"

# the same in economy: the economy case at full load, economy_idle at idle
idle-power-economy: $(POWER)/economy.saif $(POWER)/economy_idle.saif $(FINAL)/$(TOP).spef
	@$(ECONOMY_POWER) --workload $(POWER)/economy.saif --idle $(POWER)/economy_idle.saif --out $(POWER)/economy_report

# the economy case's activity given as idle must fail the limit, and input words given as
# the expected beats must fail for want of status beats
idle-power-economy-test: $(POWER)/economy.saif $(FINAL)/$(TOP).spef
	@if $(ECONOMY_POWER) --workload $(POWER)/economy.saif --idle $(POWER)/economy.saif \
	  --out $(POWER)/economy_fault > $(POWER)/economy_fault.log 2>&1; then \
	  echo "idle-power-economy passed with full load as idle"; exit 1; fi
	@grep -E "^idle over|^FAIL" $(POWER)/economy_fault.log
	@grep -q "^FAIL SS: idle is 100.0% of full load" $(POWER)/economy_fault.log
	@echo "idle-power-economy fails with full load as idle, as it must"
	@if $(ECONOMY_POWER) --status-beats $(POWER_CASES)/economy_idle/stim.hex --workload $(POWER)/economy.saif \
	  --idle $(POWER)/economy.saif --out $(POWER)/economy_fault > $(POWER)/economy_fault.log 2>&1; then \
	  echo "idle-power-economy passed without status beats"; exit 1; fi
	@grep -q "^idle_power: FAIL no status beats in" $(POWER)/economy_fault.log
	@echo "idle-power-economy fails without status beats, as it must"

# a full-rate run under the economy wrapper never switches to clk_cnv, so clk_pll never
# stops and the stop check must fail, whatever the bench's own verdict
idle-power-economy-stop-test: $(ECONOMY_SIM) tests/cases/throughput/stim.hex
	@$(call POWER_RUN,+test=throughput,$(POWER)/stop_fault.saif,$(ECONOMY_SIM)) > $(POWER)/stop_fault.log 2>&1; \
	  grep -E "BENCH|^economy_top: [a-zA-Z]" $(POWER)/stop_fault.log; rm -f $(POWER)/stop_fault.saif; \
	  if $(call economy_stopped,$(POWER)/stop_fault.log); then \
	    echo "the stop check passed a run without a switch to clk_cnv"; exit 1; fi
	@grep -q "^economy_top: FAIL clk_pll never stopped" $(POWER)/stop_fault.log
	@echo "the economy stop check fails on a full-rate run, as it must"

# what draws power at idle, net by net, and the free clock buffer by buffer, from the idle
# run and the reports that idle-power leaves
ACTIVITY := build/power/activity
ACTIVITY_NETS = ACTIVITY_LIBS="$(call CORNER_LIBS,SS)" ACTIVITY_DB=$(RESULTS)/6_final.odb \
  ACTIVITY_SPEF=$(FINAL)/$(TOP).spef ACTIVITY_SDC=constraints/full.sdc
IDLE_ACTIVITY = python3 tests/power/idle_activity.py --saif $(POWER)/idle.saif --scope power_top/u_tb/dut \
  --netlist $(FINAL)/$(TOP).v $(foreach lib,$(call CORNER_LIBS,SS),--lib $(lib))

.PHONY: idle-activity idle-activity-test
idle-activity:
	@mkdir -p $(ACTIVITY)
	@$(ACTIVITY_NETS) ACTIVITY_OUT=$(ACTIVITY) $(layout_script) tests/power/idle_nets.tcl \
	  > $(ACTIVITY)/nets.log 2>&1 || { grep -E "ERROR|Error" $(ACTIVITY)/nets.log | tail -5; exit 1; }
	@$(IDLE_ACTIVITY) --layout $(ACTIVITY) --report $(POWER)/report --out $(ACTIVITY) > $(ACTIVITY)/activity.log
	@grep -E "^(idle run|buffers|free clock:)" $(ACTIVITY)/activity.txt
	@echo "idle activity written to $(ACTIVITY)/activity.txt"

# both steps must stop on a missing input: a database that is not there, and a report
# folder without the SS reports
idle-activity-test:
	@mkdir -p $(ACTIVITY)/fault/report
	@if $(ACTIVITY_NETS) ACTIVITY_DB=$(ACTIVITY)/fault/missing.odb ACTIVITY_OUT=$(ACTIVITY)/fault \
	  $(layout_script) tests/power/idle_nets.tcl > $(ACTIVITY)/fault/nets.log 2>&1; then \
	  echo "idle_nets.tcl passed without a database"; exit 1; fi
	@grep -q "ERROR: missing or empty input" $(ACTIVITY)/fault/nets.log
	@if $(IDLE_ACTIVITY) --layout $(ACTIVITY) --report $(ACTIVITY)/fault/report --out $(ACTIVITY)/fault \
	  > $(ACTIVITY)/fault/activity.log 2>&1; then \
	  echo "idle_activity.py passed without power reports"; exit 1; fi
	@grep "FAIL missing" $(ACTIVITY)/fault/activity.log
	@echo "idle-activity fails on a missing input, as it must"

# codewords that continue across a configuration packet that clears the subscription mask, on the
# RTL or, with MASK_FROM=final, on the routed netlist
MASK := $(CHECKS)/mask
MASK_FROM ?= $(CHECK_FROM)
MASK_CASES := tests/mask/cases
MASK_NAMES = $(notdir $(wildcard $(MASK_CASES)/*))
MASK_NETLIST := $(FINAL)/$(TOP).v $(POWER)/cells.v tb/models/fakeram_256x128.v
mask_sources = $(if $(filter final,$(MASK_FROM)),$(MASK_NETLIST),$(addprefix $(1)/,$(notdir $(RTL_FILES))) $(BENCH_MODELS))
mask_build = printf '%s\n' +incdir+$(RTL_INCLUDE) +incdir+tb $(call mask_sources,$(2)) tb/ncp_rx_port_check.sv tb/ncp_rx_tb.sv \
  > $(1)/files.f && verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  -j $(THREADS) --build-jobs $(THREADS) $(if $(filter final,$(MASK_FROM)),-MAKEFLAGS "OPT_SLOW=-O0") --top-module ncp_rx_tb \
  -Mdir $(1)/obj -o bench -f $(1)/files.f > $(1)/build.log 2>&1
mask_run = $(1)/obj/bench +test=workload +cases=$(MASK_CASES) +case=$(2) +period_ns=0.8138 +verilator+seed+1 +verilator+rand+reset+2

.PHONY: check-mask check-mask-test
check-mask: $(if $(filter final,$(MASK_FROM)),$(MASK_NETLIST))
	@rm -rf $(MASK) && mkdir -p $(MASK)
	@test -n "$(MASK_NAMES)" || { echo "no case in $(MASK_CASES)"; exit 1; }
	@$(call mask_build,$(MASK),rtl) || { tail -20 $(MASK)/build.log; exit 1; }
	@failed=; for name in $(MASK_NAMES); do \
	  $(call mask_run,$(MASK),$$name) > $(MASK)/$$name.log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && grep -q "^BENCH PASS" $(MASK)/$$name.log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-6s %-20s %s\n' $$result $$name "$$(grep -h '^BENCH' $(MASK)/$$name.log | tail -1)"; \
	done; test -z "$$failed"

# the fault holds the extractor's branch off while the subscription mask register is empty, as a
# gate keyed on the live mask would, and must fail every case
mask_fault = sed -i "s/^  assign ext_req = ncp_pq_valid | ext_busy;/  assign ext_req = (ncp_pq_valid | ext_busy) \& (cfg_sub_mask != 4'd0);/" $(1)/ncp_rx.sv

check-mask-test:
	@dir=$(CHECKS)/mask_fault; rm -rf $$dir && mkdir -p $$dir/rtl; \
	  cp $(RTL_FILES) $(RTL_HEADERS) $$dir/rtl/ && $(call mask_fault,$$dir/rtl); \
	  if diff -q rtl $$dir/rtl > /dev/null; then echo "mask fault not planted"; exit 1; fi; \
	  $(call mask_build,$$dir,$$dir/rtl) || { tail -20 $$dir/build.log; exit 1; }; \
	  for name in $(MASK_NAMES); do \
	    if $(call mask_run,$$dir,$$name) > $$dir/$$name.log 2>&1 && grep -q "^BENCH PASS" $$dir/$$name.log; then \
	      echo "check-mask passed $$name with the live-mask fault"; exit 1; fi; \
	    echo "check-mask fails $$name with the live-mask fault, as it must: $$(grep -h '^BENCH' $$dir/$$name.log | tail -1)"; \
	  done

# words in the first cycle after rst_n, after a soft reset and after an idle gap, a clock switch while
# the writer is idle, and the first write into each gated group after its root has been off, on the
# RTL or, with WAKE_FROM=final, on the routed netlist; each case's plusargs are line 2 of its run.txt
WAKE := $(CHECKS)/wake
WAKE_FROM ?= $(CHECK_FROM)
WAKE_THREADS := 4
WAKE_CASES := tests/wake/cases
WAKE_NAMES = $(notdir $(wildcard $(WAKE_CASES)/*))
WAKE_NETLIST := $(FINAL)/$(TOP).v $(POWER)/cells.v tb/models/fakeram_256x128.v
wake_sources = $(if $(filter final,$(WAKE_FROM)),+define+NETLIST $(WAKE_NETLIST),$(addprefix $(1)/,$(notdir $(RTL_FILES))) $(BENCH_MODELS))
wake_build = printf '%s\n' +incdir+$(RTL_INCLUDE) +incdir+tb $(call wake_sources,$(2)) tb/ncp_rx_port_check.sv tb/ncp_rx_tb.sv \
  tests/wake/wake_top.sv > $(1)/files.f && verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique -j $(WAKE_THREADS) --build-jobs $(WAKE_THREADS) $(if $(filter final,$(WAKE_FROM)),-MAKEFLAGS "OPT_SLOW=-O0") \
  --top-module wake_top -Mdir $(1)/obj -o bench -f $(1)/files.f > $(1)/build.log 2>&1
wake_run = $(1)/obj/bench $$(sed -n 2p $(2)/$(3)/run.txt) +cases=$(2) +case=$(3) +period_ns=0.8138 \
  +verilator+seed+1 +verilator+rand+reset+2

.PHONY: check-wake check-wake-test
check-wake: $(if $(filter final,$(WAKE_FROM)),$(WAKE_NETLIST))
	@rm -rf $(WAKE) && mkdir -p $(WAKE)
	@test -n "$(WAKE_NAMES)" || { echo "no case in $(WAKE_CASES)"; exit 1; }
	@$(call wake_build,$(WAKE),rtl) || { tail -20 $(WAKE)/build.log; exit 1; }
	@failed=; for name in $(WAKE_NAMES); do \
	  start=$$(date +%s); log=$(WAKE)/$$name.log; \
	  if test -s $(WAKE_CASES)/$$name/run.txt; then $(call wake_run,$(WAKE),$(WAKE_CASES),$$name) > $$log 2>&1; status=$$?; \
	  else echo "BENCH FAIL no run.txt in $(WAKE_CASES)/$$name" > $$log; status=1; fi; \
	  if [ $$status = 0 ] && grep -q "^BENCH PASS" $$log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-6s %-16s %3d s  %s\n' $$result $$name $$(( $$(date +%s) - start )) "$$(grep -h '^BENCH' $$log | tail -1)"; \
	  grep -h "^wake" $$log | sed 's/^/         /'; \
	done; test -z "$$failed"

# each fault, planted in a copy of the RTL, must fail the cases listed for it. port takes the input
# register's gate enable from the registered in_symbol in place of in_valid (Q1), and switch drops in_ready
# through a register on the port's gated clock, which stands still while the writer is idle. plc and tab
# move the PLC gather and the table write assembly onto their roots' gated clocks, and ext and out take
# their first entry or beat without the root's enable, so that the first write after the root has been
# off comes on an edge that the group does not get (Q2). wake_gap with gaps of 50 cycles must miss its
# wake-up points.
WAKE_FAULTS := port switch plc ext out tab
wake_fault_port = sed -i 's/(cfg_rst | in_valid | pop | (port_ready == skid_valid))/(cfg_rst | in_symbol | pop | (port_ready == skid_valid))/' \
  $(1)/symbol_writer.sv
wake_fault_switch = perl -0pi -e 's/  assign in_ready = port_ready & rst_rx_n & ~port_block & ~dp_rst;/  logic block_seen;\n\n  assign in_ready = port_ready & rst_rx_n & ~block_seen & ~dp_rst;/; \
  s/(    \.gclk       \(port_clk\)\n  \);\n)/$$1\n  always_ff \@(posedge port_clk)\n    block_seen <= port_block;\n/' $(1)/symbol_writer.sv
wake_fault_plc = perl -0pi -e 's/(ncp_plc_gather u_plc \(\n    \.clk           \()clk_rx/$$1gclk_ncp/' $(1)/ncp_decoder.sv
wake_fault_ext = sed -i 's/assign pq_pop = room & on;/assign pq_pop = room;/' $(1)/extract_front.sv
wake_fault_out = sed -i 's/_ready = on_out & fifo_space/_ready = fifo_space/' $(1)/output_merge.sv
wake_fault_tab = perl -0pi -e 's/(u_assembly_gate \(\n    \.clk        \()clk_rx/$$1gclk_tab/' $(1)/bitload_tables.sv
wake_fails_port := wake_rst_n wake_soft_reset wake_gap
wake_fails_switch := wake_switch
wake_fails_plc := wake_plc
wake_fails_ext := wake_extract
wake_fails_out := wake_output
wake_fails_tab := wake_table

check-wake-test: private WAKE_FROM :=
check-wake-test:
	@for fault in $(WAKE_FAULTS); do \
	  dir=$(CHECKS)/wake_fault/$$fault; rm -rf $$dir && mkdir -p $$dir/rtl; \
	  cp $(RTL_FILES) $(RTL_HEADERS) $$dir/rtl/; \
	  case $$fault in \
	    port) $(call wake_fault_port,$$dir/rtl); names="$(wake_fails_port)";; \
	    switch) $(call wake_fault_switch,$$dir/rtl); names="$(wake_fails_switch)";; \
	    plc) $(call wake_fault_plc,$$dir/rtl); names="$(wake_fails_plc)";; \
	    ext) $(call wake_fault_ext,$$dir/rtl); names="$(wake_fails_ext)";; \
	    out) $(call wake_fault_out,$$dir/rtl); names="$(wake_fails_out)";; \
	    tab) $(call wake_fault_tab,$$dir/rtl); names="$(wake_fails_tab)";; \
	  esac; \
	  if diff -q rtl $$dir/rtl > /dev/null; then echo "wake fault $$fault not planted"; exit 1; fi; \
	  $(call wake_build,$$dir,$$dir/rtl) || { tail -20 $$dir/build.log; exit 1; }; \
	  for name in $$names; do \
	    $(call wake_run,$$dir,$(WAKE_CASES),$$name) > $$dir/$$name.log 2>&1; \
	    if grep -q "^BENCH PASS" $$dir/$$name.log || ! grep -q "^BENCH FAIL" $$dir/$$name.log; then \
	      echo "check-wake passed $$name with the $$fault fault"; exit 1; fi; \
	    echo "check-wake fails $$name with the $$fault fault, as it must: $$(grep -h '^BENCH' $$dir/$$name.log | tail -1)"; \
	  done; \
	done
	@grep -q "^BENCH FAIL switch 1: in_ready high at a clk_pll edge that clk_rx does not carry" \
	  $(CHECKS)/wake_fault/switch/wake_switch.log || { echo "the switch fault failed, but not on in_ready"; exit 1; }
	@dir=$(CHECKS)/wake_fault/short; rm -rf $$dir && mkdir -p $$dir; \
	  python3 model/make_wake_cases.py wake_gap --gap 50 --out $$dir/cases > $$dir/cases.log || exit 1; \
	  $(call wake_build,$$dir,rtl) || { tail -20 $$dir/build.log; exit 1; }; \
	  $(call wake_run,$$dir,$$dir/cases,wake_gap) > $$dir/wake_gap.log 2>&1; \
	  if ! grep -q "^BENCH FAIL wake-up points not reached: gap" $$dir/wake_gap.log; then \
	    echo "check-wake passed wake_gap with gaps of 50 cycles"; exit 1; fi; \
	  echo "check-wake fails wake_gap with gaps of 50 cycles, as it must: $$(grep -h '^BENCH' $$dir/wake_gap.log | tail -1)"

# PLC codewords at the channel's PLC density and the pointer cycles of the symbol status, from the ports:
# the top-level bench inside tests/ports/ports_top.sv on the cases of tests/ports/cases, each with the
# plusargs of line 2 of its run.txt, on the RTL
PORTS := $(CHECKS)/ports
PORTS_THREADS := 4
PORTS_CASES := tests/ports/cases
PLC_DENSITY_NAMES := plc_density plc_density_limit8 plc_density_limit15
POINTER_NAMES := pointer_queued pointer_late_eos pointer_budget pointer_worst
ports_build = printf '%s\n' +incdir+$(2) +incdir+tb $(addprefix $(2)/,$(notdir $(RTL_FILES))) $(BENCH_MODELS) \
  tb/ncp_rx_port_check.sv tb/ncp_rx_tb.sv tests/ports/ports_top.sv $(3) > $(1)/files.f && verilator --binary --timing \
  --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style --x-initial unique -j $(PORTS_THREADS) --build-jobs $(PORTS_THREADS) \
  --top-module $(or $(4),ports_top) -Mdir $(1)/obj -o bench -f $(1)/files.f > $(1)/build.log 2>&1
# a plusarg is read from its first occurrence, so that extra arguments come ahead of the case's own
ports_run = $(1)/obj/bench $(3) $$(sed -n 2p $(or $(4),$(PORTS_CASES))/$(2)/run.txt) +cases=$(or $(4),$(PORTS_CASES)) +case=$(2) \
  +period_ns=0.8138 +verilator+seed+1 +verilator+rand+reset+2
# a run passes with the bench's own verdict, which the wrapper's checks come ahead of
ports_cases = failed=; for name in $(2); do \
	  start=$$(date +%s); log=$(1)/$$name.log; \
	  if test -s $(or $(3),$(PORTS_CASES))/$$name/run.txt; then $(call ports_run,$(1),$$name,,$(3)) > $$log 2>&1; status=$$?; \
	  else echo "BENCH FAIL no run.txt in $(or $(3),$(PORTS_CASES))/$$name" > $$log; status=1; fi; \
	  if [ $$status = 0 ] && grep -q "^BENCH PASS" $$log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-6s %-20s %3d s  %s\n' $$result $$name $$(( $$(date +%s) - start )) "$$(grep -h '^BENCH' $$log | tail -1)"; \
	  grep -h "^FIGURE\|^pointer\|^plc\|^PLC\|^rate" $$log | sed 's/^/         /'; \
	done; test -z "$$failed"

.PHONY: check-plc-density check-plc-density-test check-pointer-cycles check-pointer-cycles-test
check-plc-density:
	@rm -rf $(PORTS)/plc && mkdir -p $(PORTS)/plc
	@$(call ports_build,$(PORTS)/plc,rtl) || { tail -20 $(PORTS)/plc/build.log; exit 1; }
	@$(call ports_cases,$(PORTS)/plc,$(PLC_DENSITY_NAMES))

check-pointer-cycles:
	@rm -rf $(PORTS)/pointer && mkdir -p $(PORTS)/pointer
	@$(call ports_build,$(PORTS)/pointer,rtl) || { tail -20 $(PORTS)/pointer/build.log; exit 1; }
	@$(call ports_cases,$(PORTS)/pointer,$(POINTER_NAMES))

# each fault is planted in a copy of the RTL and must fail its case on the line given. hold takes away the
# writer's PLC hold, so that the gather drops codewords again. skip and last drop both beats of PLC message 5 or 19 at the merge, which the
# wrapper sees as a skipped number or as a codeword without a message; either line is taken for both, so that
# they also fail on an RTL that drops a PLC codeword of its own before theirs. plus and minus move the pointer field of
# every status beat by one cycle more than the window, and budget runs the worst field under a budget of
# 1,000 cycles
ports_drop = sed -i "s/^  assign push = on_out \& fifo_space \& (grant != 3'b000);/  assign push = on_out \& fifo_space \& (grant != 3'b000) \& \
  ~(grant[1] \& ncp_pkt_tag[15:14] == 2'd1 \& ncp_pkt_tag[10:0] == 11'd$(2));/" $(1)/output_merge.sv
ports_shift = sed -i "s/^      grant\[1\]: push_beat = {ncp_pkt_tag, ncp_pkt_data};/      grant[1]: push_beat = {ncp_pkt_tag, \
  ncp_pkt_data[199:51], ncp_pkt_data[50:35] $(2) ((ncp_pkt_tag[15:14] == 2'd2) ? 16'd9 : 16'd0), ncp_pkt_data[34:0]};/" \
  $(1)/output_merge.sv
ports_plant_skip = $(call ports_drop,$(1),5)
ports_plant_last = $(call ports_drop,$(1),19)
ports_plant_plus = $(call ports_shift,$(1),+)
ports_plant_minus = $(call ports_shift,$(1),-)
ports_plant_hold = sed -i "s/^  assign plc_wait = .*;/  assign plc_wait = 1'b0;/" $(1)/symbol_writer.sv
# lagwait, lagstuck and laggate are the mutant check's survivors in the lag counters, planted as it draws
# them: the queue's hold condition of a waiting job's lag inverted, or stuck so that a waiting job's lag
# stops, and the enable of the writer's low lag gate inverted
ports_plant_lagwait = sed -i "s/^        if (!(accept \&\& count\[0\] == 1'(i)))$$/        if (accept \&\& count[0] == 1'(i))/" \
  $(1)/ncp_job_queue.sv
ports_plant_lagstuck = sed -i "s/^        if (!(accept \&\& count\[0\] == 1'(i)))$$/        if (!(1'b1))/" $(1)/ncp_job_queue.sv
ports_plant_laggate = sed -i "s/^\(    .enable     (\)\(dp_rst | (lag_restart \& (lag_low != 3'd0)) | (~lag_restart \& lag_count)\)),$$/\1~(\2)),/" \
  $(1)/symbol_writer.sv
ports_case_skip := plc_density
ports_case_last := plc_density
ports_case_plus := pointer_late_eos
ports_case_minus := pointer_late_eos
ports_case_budget := pointer_budget
ports_case_hold := plc_density_limit8
ports_case_lagwait := pointer_queued
ports_case_lagstuck := pointer_queued
ports_case_laggate := pointer_queued
ports_line_lagwait := ^BENCH FAIL ports: pointer window
ports_line_lagstuck := ^BENCH FAIL ports: pointer window
ports_line_laggate := ^BENCH FAIL ports: pointer window
ports_line_skip := ^BENCH FAIL PLC
ports_line_last := ^BENCH FAIL PLC
ports_line_hold := ^BENCH FAIL PLC
ports_line_plus := ^BENCH FAIL ports: pointer window
ports_line_minus := ^BENCH FAIL ports: pointer window
ports_line_budget := ^BENCH FAIL ports:.* pointer budget
ports_args_budget := +pointer_budget=1000

ports_fault = dir=$(PORTS)/fault/$(1); rm -rf $$dir && mkdir -p $$dir || exit 1; \
  $(if $(ports_plant_$(1)),mkdir -p $$dir/rtl && cp $(RTL_FILES) $(RTL_HEADERS) $$dir/rtl/ && $(call ports_plant_$(1),$$dir/rtl); \
  if diff -q rtl $$dir/rtl > /dev/null; then echo "ports fault $(1) not planted"; exit 1; fi;) \
  $(call ports_build,$$dir,$(if $(ports_plant_$(1)),$$dir/rtl,rtl)) || { tail -20 $$dir/build.log; exit 1; }; \
  $(call ports_run,$$dir,$(ports_case_$(1)),$(ports_args_$(1))) > $$dir/run.log 2>&1; \
  if ! grep -q "$(ports_line_$(1))" $$dir/run.log; then \
    echo "$(2) passed $(ports_case_$(1)) with the $(1) fault: $$(grep -h '^BENCH' $$dir/run.log | tail -1)"; exit 1; fi; \
  echo "$(2) fails $(ports_case_$(1)) with the $(1) fault, as it must: $$(grep -h '^BENCH' $$dir/run.log | tail -1)"

check-plc-density-test:
	@$(call ports_fault,skip,check-plc-density)
	@$(call ports_fault,last,check-plc-density)
	@$(call ports_fault,hold,check-plc-density)

check-pointer-cycles-test:
	@$(call ports_fault,plus,check-pointer-cycles)
	@$(call ports_fault,minus,check-pointer-cycles)
	@$(call ports_fault,budget,check-pointer-cycles)
	@$(call ports_fault,lagwait,check-pointer-cycles)
	@$(call ports_fault,lagstuck,check-pointer-cycles)
	@$(call ports_fault,laggate,check-pointer-cycles)

# pointer cycles with pilots, excluded and PLC subcarriers in the NCP field's span, held and at the real rate
# of either mode. SKIP_RTL and SKIP_RUN run the cases on another copy of the RTL, into another folder
SKIP := $(CHECKS)/skip
SKIP_CASES := tests/skip/cases
SKIP_NAMES := pointer_skip_held pointer_skip_runs pointer_skip_full pointer_skip_economy
SKIP_RTL ?= rtl
SKIP_RUN ?= $(SKIP)/run
skip_build = $(call ports_build,$(1),$(2),tests/skip/skip_top.sv,skip_top)

.PHONY: check-pointer-skip check-pointer-skip-test
check-pointer-skip:
	@rm -rf $(SKIP_RUN) && mkdir -p $(SKIP_RUN)
	@$(call skip_build,$(SKIP_RUN),$(SKIP_RTL)) || { tail -20 $(SKIP_RUN)/build.log; exit 1; }
	@$(call ports_cases,$(SKIP_RUN),$(SKIP_NAMES),$(SKIP_CASES))

# each fault runs a case on the RTL under other arguments and must fail it on the line given. budget runs the
# held sweep under 4,000 cycles, below the 4,825 that a held field without other subcarriers takes, so that
# every reader fails it. ready runs the economy case under the bench's random out_ready, on clk_pll, whose
# long low spells stop the extraction until the buffer is full and the input stops
skip_args_budget := +pointer_budget=4000
skip_case_budget := pointer_skip_held
skip_line_budget := ^BENCH FAIL ports:.* pointer budget
skip_args_ready := +test=backpressure
skip_case_ready := pointer_skip_economy
skip_line_ready := ^rate FAIL
skip_fault = log=$(SKIP)/fault/$(1).log; $(call ports_run,$(SKIP)/fault,$(skip_case_$(1)),$(skip_args_$(1)),$(SKIP_CASES)) \
  > $$log 2>&1; if ! grep -q "$(skip_line_$(1))" $$log; then \
    echo "check-pointer-skip passed $(skip_case_$(1)) with the $(1) fault: $$(grep -h '^BENCH' $$log | tail -1)"; exit 1; fi; \
  echo "check-pointer-skip fails $(skip_case_$(1)) with the $(1) fault, as it must: $$(grep -h '^BENCH' $$log | tail -1)"

# noredirect plants a reader that never turns its reads to a word's exit place, which still walks correctly,
# one word of a run at a time, and must miss the held sweep's bound
skip_plant_noredirect = sed -i "s/^  assign redirect = .*;/  assign redirect = 1'b0;/" $(1)/ncp_reader.sv

check-pointer-skip-test:
	@rm -rf $(SKIP)/fault && mkdir -p $(SKIP)/fault/noredirect/rtl
	@$(call skip_build,$(SKIP)/fault,rtl) || { tail -20 $(SKIP)/fault/build.log; exit 1; }
	@$(call skip_fault,budget)
	@$(call skip_fault,ready)
	@dir=$(SKIP)/fault/noredirect; cp $(RTL_FILES) $(RTL_HEADERS) $$dir/rtl/ && $(call skip_plant_noredirect,$$dir/rtl); \
	  if diff -q rtl $$dir/rtl > /dev/null; then echo "skip fault noredirect not planted"; exit 1; fi; \
	  $(call skip_build,$$dir,$$dir/rtl) || { tail -20 $$dir/build.log; exit 1; }; \
	  $(call ports_run,$$dir,pointer_skip_held,,$(SKIP_CASES)) > $$dir/run.log 2>&1; \
	  if ! grep -q "^BENCH FAIL ports:.* pointer budget" $$dir/run.log; then \
	    echo "check-pointer-skip passed pointer_skip_held with the noredirect fault: $$(grep -h '^BENCH' $$dir/run.log | tail -1)"; exit 1; fi; \
	  echo "check-pointer-skip fails pointer_skip_held with the noredirect fault, as it must: $$(grep -h '^BENCH' $$dir/run.log | tail -1)"

# a field whose every buffer word holds one field subcarrier, which misses the pointer budget on this
# RTL (a listed miss in the README), so it stays out of ci
.PHONY: check-pointer-sparse
check-pointer-sparse:
	@$(MAKE) --no-print-directory check-pointer-skip SKIP_NAMES=pointer_skip_sparse SKIP_RUN=$(SKIP)/sparse

# the decoder's cells, flip-flops and power by sub-block, from the routed netlist and the
# reports that idle-power leaves; BREAKDOWN_NETLIST and BREAKDOWN_REPORT take another layout's
BREAKDOWN_NETLIST ?= $(FINAL)/$(TOP).v
BREAKDOWN_REPORT ?= $(POWER)/report
DECODER_BREAKDOWN = cd tests/power && python3 decoder_breakdown.py $(foreach lib,$(call CORNER_LIBS,SS),--lib $(lib))

.PHONY: decoder-breakdown decoder-breakdown-test
decoder-breakdown:
	@$(DECODER_BREAKDOWN) --netlist $(abspath $(BREAKDOWN_NETLIST)) \
	  $(if $(BREAKDOWN_REPORT),--report $(abspath $(BREAKDOWN_REPORT))) --out $(CURDIR)/$(POWER)/decoder_breakdown.txt

# a report folder without the idle report must stop it, and so must a limit of zero on the
# share that no sub-block takes
decoder-breakdown-test:
	@mkdir -p $(POWER)/breakdown_fault/report
	@cp $(BREAKDOWN_REPORT)/SS_workload.rpt.instances $(POWER)/breakdown_fault/report/
	@if $(DECODER_BREAKDOWN) --netlist $(abspath $(BREAKDOWN_NETLIST)) --report $(CURDIR)/$(POWER)/breakdown_fault/report \
	  --out $(CURDIR)/$(POWER)/breakdown_fault/missing.txt > $(CURDIR)/$(POWER)/breakdown_fault/missing.log 2>&1; then \
	  echo "decoder_breakdown.py passed without the idle report"; exit 1; fi
	@grep "FAIL missing" $(POWER)/breakdown_fault/missing.log
	@if $(DECODER_BREAKDOWN) --netlist $(abspath $(BREAKDOWN_NETLIST)) --report $(abspath $(BREAKDOWN_REPORT)) \
	  --unattributed 0 --out $(CURDIR)/$(POWER)/breakdown_fault/zero.txt > $(CURDIR)/$(POWER)/breakdown_fault/zero.log 2>&1; then \
	  echo "decoder_breakdown.py passed with no share allowed unattributed"; exit 1; fi
	@grep "FAIL" $(POWER)/breakdown_fault/zero.log
	@echo "decoder-breakdown fails on a missing report and on an unattributed share over its limit, as it must"

# hand-off views: LEF abstract, a timing model for each functional mode and
# corner, the constraints of each mode as the timer resolved them, and the
# final GDS, netlist and SPEF
VIEWS := build/views
VIEW_MODES := full economy
VIEW_CORNERS := SS TT FF
VIEW_SCRIPT = VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(FINAL)/$(TOP).spef $(layout_script) flow/write_views.tcl
VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef \
  $(foreach mode,$(VIEW_MODES) shift,$(VIEWS)/$(TOP)_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))

.PHONY: views
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS)/$(TOP).lef: $(RESULTS)/6_1_fill.odb flow/write_views.tcl
	@mkdir -p $(@D)
	VIEW_KIND=lef VIEW_OUT=$@ $(VIEW_SCRIPT) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(VIEWS)/$(TOP).%: $(FINAL)/$(TOP).%
	@mkdir -p $(@D)
	cp $< $@

# a model is written from constraints without set_driving_cell, because the
# model would otherwise carry the port driver's delay into every arc
.PRECIOUS: $(VIEWS)/sdc/%.sdc
$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# the hand-off constraints keep the ports' driving cells
$(VIEWS)/$(TOP)_%.sdc: constraints/%.sdc constraints/common.sdc $(RESULTS)/6_1_fill.odb flow/write_views.tcl
	@mkdir -p $(@D)
	VIEW_KIND=sdc VIEW_LIBS="$(call CORNER_LIBS,SS)" VIEW_SDC=$< VIEW_OUT=$@ $(VIEW_SCRIPT) > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

# one session for each corner, since with several corners loaded a model
# takes the slow corner's clock-to-output
define view_model
$(VIEWS)/$(TOP)_$(1)_$(2).lib: $(VIEWS)/sdc/$(1).sdc $(VIEWS)/sdc/common.sdc $(RESULTS)/6_1_fill.odb $(FINAL)/$(TOP).spef flow/write_views.tcl
	VIEW_KIND=model VIEW_NAME=$(TOP)_$(1)_$(2) VIEW_LIBS="$$(call CORNER_LIBS,$(2))" VIEW_SDC=$$< VIEW_OUT=$$@ \
	  $$(VIEW_SCRIPT) > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	@grep -q 'cell *( *"*$(TOP)"* *)' $$@ || { echo "no cell $(TOP) in $$@"; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# the views against each other, and each timing view against the timing of the hand-off netlist
# in its mode and corner, one session each; VIEW_TIMER=opensta times them in OpenSTA instead
VIEW_TIMER := router
VIEW_TIMERS := router opensta
view_timer = $(if $(filter opensta,$(1)),sta -no_splash -exit -threads 4,$(layout_script))
view_reports = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/check_$(1)/$(mode)_$(corner).txt))
VIEW_CHECKS = $(VIEWS)/check_$(VIEW_TIMER)
VIEW_REPORTS = $(call view_reports,$(VIEW_TIMER))
# the sign-off times the chip in OpenSTA, so against OpenSTA a view may be pessimistic but
# never optimistic; the router wrote the views and must agree with them both ways
check_views = python3 flow/check_views.py --top $(TOP) --lef $(1)/$(TOP).lef --def $(FINAL)/$(TOP).def \
  --netlist $(VIEWS)/$(TOP).v $(if $(filter opensta,$(2)),--one-sided) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  --view $(mode) $(corner) $(1)/$(TOP)_$(mode)_$(corner).lib $(VIEWS)/check_$(2)/$(mode)_$(corner).txt))

$(foreach timer,$(VIEW_TIMERS),$(VIEWS)/check_$(timer)/%.txt): private THREADS := 4
define view_report
$(VIEWS)/check_$(3)/$(1)_$(2).txt: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/sdc/$(1).sdc $(VIEWS)/sdc/common.sdc flow/check_views.tcl
	@mkdir -p $$(@D)
	@echo "timing of the hand-off netlist, $(1) at $(2), $(3) timer"
	@CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$$(call CORNER_LIBS,$(2))" CHECK_TOP=$(TOP) CHECK_NETLIST=$(VIEWS)/$(TOP).v \
	  CHECK_SPEF=$(VIEWS)/$(TOP).spef CHECK_SDC=$(VIEWS)/sdc/$(1).sdc CHECK_REPORT=$$@.new \
	  $$(call view_timer,$(3)) flow/check_views.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach timer,$(VIEW_TIMERS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_report,$(mode),$(corner),$(timer))))))

# the pin map and the supply straps of the integration manual, from the LEF abstract
.PHONY: pin-map
pin-map: $(VIEWS)/$(TOP).lef flow/pin_map.py
	@python3 flow/pin_map.py --lef $< --top $(TOP) --doc doc/integration.rst

.PHONY: check-views check-views-test check-views-signoff-timer check-views-signoff-timer-test
check-views: $(VIEW_FILES) $(FINAL)/$(TOP).def $(VIEW_REPORTS) flow/check_views.py
	@$(call check_views,$(VIEWS),$(VIEW_TIMER))

check-views-signoff-timer: $(VIEW_FILES) $(FINAL)/$(TOP).def $(call view_reports,opensta) flow/check_views.py
	@$(call check_views,$(VIEWS),opensta)

# a LEF without the pin in_valid, and a full-rate SS view with its first setup figure 5 ps later, must each fail
check-views-test: $(VIEW_FILES) $(FINAL)/$(TOP).def $(VIEW_REPORTS) flow/check_views.py
	@for fault in lef liberty; do \
	  rm -rf $(VIEW_CHECKS)/$$fault && mkdir -p $(VIEW_CHECKS)/$$fault && \
	  cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_*.lib $(VIEW_CHECKS)/$$fault/ || exit 1; \
	done
	@sed -i '/^  PIN in_valid$$/,/^  END in_valid$$/d' $(VIEW_CHECKS)/lef/$(TOP).lef
	@awk '/timing_type : setup_rising/ && !done { armed = 1 } \
	  armed && match($$0, /values\("-?[0-9.]+/) { value = substr($$0, RSTART + 8, RLENGTH - 8); \
	    sub(/values\("-?[0-9.]+/, "values(\"" value + 5); armed = 0; done = 1 } 1' \
	  $(VIEWS)/$(TOP)_full_SS.lib > $(VIEW_CHECKS)/liberty/$(TOP)_full_SS.lib
	@for fault in lef liberty; do \
	  cmp -s $(VIEWS)/$(TOP).lef $(VIEW_CHECKS)/$$fault/$(TOP).lef && cmp -s $(VIEWS)/$(TOP)_full_SS.lib \
	    $(VIEW_CHECKS)/$$fault/$(TOP)_full_SS.lib && { echo "fault $$fault not planted"; exit 1; }; \
	  if $(call check_views,$(VIEW_CHECKS)/$$fault,$(VIEW_TIMER)) > $(VIEW_CHECKS)/$$fault/check.log 2>&1; then \
	    echo "check-views passed with the $$fault fault"; exit 1; fi; \
	  grep -B1 "^FAIL" $(VIEW_CHECKS)/$$fault/check.log | grep -v "^--"; \
	done
	@grep -q "^FAIL  LEF pins" $(VIEW_CHECKS)/lef/check.log
	@grep -q "^FAIL  full SS input setup" $(VIEW_CHECKS)/liberty/check.log
	@echo "check-views fails on a LEF pin removed and on a setup figure moved, as it must"

# against OpenSTA a full-rate SS view with its first setup figure 5 ps earlier must fail,
# and the same figure 5 ps later must not
plant_setup = awk -v shift=$(1) '/timing_type : setup_rising/ && !done { armed = 1 } \
  armed && match($$0, /values\("-?[0-9.]+/) { value = substr($$0, RSTART + 8, RLENGTH - 8); \
    sub(/values\("-?[0-9.]+/, "values(\"" value + shift); armed = 0; done = 1 } 1' \
  $(VIEWS)/$(TOP)_full_SS.lib > $(VIEWS)/check_opensta/$(2)/$(TOP)_full_SS.lib

check-views-signoff-timer-test: $(VIEW_FILES) $(FINAL)/$(TOP).def $(call view_reports,opensta) flow/check_views.py
	@for fault in earlier later; do \
	  rm -rf $(VIEWS)/check_opensta/$$fault && mkdir -p $(VIEWS)/check_opensta/$$fault && \
	  cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_*.lib $(VIEWS)/check_opensta/$$fault/ || exit 1; \
	done
	@$(call plant_setup,-5,earlier)
	@$(call plant_setup,5,later)
	@for fault in earlier later; do \
	  cmp -s $(VIEWS)/$(TOP)_full_SS.lib $(VIEWS)/check_opensta/$$fault/$(TOP)_full_SS.lib && \
	    { echo "fault $$fault not planted"; exit 1; }; \
	  $(call check_views,$(VIEWS)/check_opensta/$$fault,opensta) > $(VIEWS)/check_opensta/$$fault/check.log 2>&1; \
	  echo $$? > $(VIEWS)/check_opensta/$$fault/status; \
	done
	@grep -B1 "^FAIL" $(VIEWS)/check_opensta/earlier/check.log | grep -v "^--"
	@test "$$(cat $(VIEWS)/check_opensta/earlier/status)" != 0 || { echo "passed with a setup figure 5 ps earlier"; exit 1; }
	@grep -q "^FAIL  full SS input setup" $(VIEWS)/check_opensta/earlier/check.log
	@grep -q "^pass  full SS input setup" $(VIEWS)/check_opensta/later/check.log \
	  || { echo "a setup figure 5 ps later failed the one-sided rule"; exit 1; }
	@echo "check-views-signoff-timer fails on a setup figure 5 ps earlier and not on one 5 ps later, as it must"
# the release: the routed layout and its views, the whole sign-off command with its record,
# and every project check on that layout beside it; each step's verdict and figures are
# printed, and any failed step fails the target
SIGNOFF_RUN_JOBS := 6
SIGNOFF_CHECKS := check-views check-views-signoff-timer check-scan check-xreset check-mux check-clock-final check-slvt check-placed check-design \
  check-mask check-wake idle-power idle-power-economy
SIGNOFF_FIGURES := ^(SIGNOFF|pass |insertion|skew|SRAM insertion|port registers|idle over|SS |TT |shift|chains?|minimum|worst|switch|min |SLVT|placed|design check|PASS|FAIL|clock check|view|LEF|Liberty|netlist)
STEPS := build/signoff/steps

.PHONY: signoff signoff-run
signoff-run: final
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_RUN_JOBS) --out build/signoff/whole

signoff: final views
	@rm -rf $(STEPS) && mkdir -p $(STEPS)
	@start=$$(date +%s); \
	{ $(MAKE) --no-print-directory signoff-run > $(STEPS)/signoff-run.log 2>&1; echo $$? > $(STEPS)/signoff-run.status; } & \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step CHECK_FROM=final > $(STEPS)/$$step.log 2>&1; echo $$? > $(STEPS)/$$step.status; \
	done; \
	wait; failed=; \
	for step in signoff-run $(SIGNOFF_CHECKS); do \
	  if [ "$$(cat $(STEPS)/$$step.status)" = 0 ]; then verdict=PASS; else verdict=FAIL; failed="$$failed $$step"; fi; \
	  echo "== $$step: $$verdict"; grep -E "$(SIGNOFF_FIGURES)" $(STEPS)/$$step.log | grep -v "^make" | head -12; \
	done; \
	echo "make signoff took $$(( $$(date +%s) - start )) s after the layout and views"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL ($$failed )"; exit 1; fi; \
	echo "make signoff: PASS"
