# ---------------------------------------------------------------
# tools.mk    Tool commands and the rules that run them
# ---------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# ===============================================================
# Synthesis
# ===============================================================

SYNTH_SDC := constraints/hru_func.sdc

# The stamp holds the hashes of every input, and is rewritten only when one
# of them changes, so synthesis follows content and not file dates. Each
# make process writes its new stamp under a name of its own.
$(BUILD)/synth.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { $(SYNTH) --version; sha256sum $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@rm -f $@
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	$(SYNTH) tools/synth.tcl $(BUILD) $(BUILD)/rtl.f $(SYNTH_SDC) > $(BUILD)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E '\[(FLOW-040|PROOF-001)\]' $(BUILD)/synth.log
	@cat $(BUILD)/synth_counts.txt

# ===============================================================
# Equivalence of a netlist with the RTL
# ===============================================================

EQUIV_NETLIST ?= $(BUILD)/synth.v
EQUIV_STAGES  ?= $(BUILD)/synth_stages
EQUIV_SCAN    ?= 0
EQUIV_DIR     := $(BUILD)/equiv

# A netlist with stitched chains is compared in the functional mode, with
# scan_out taken off both designs, since the RTL ties it low.
ifeq ($(EQUIV_SCAN),1)
EQUIV_REF_FLAGS := --remove-port scan_out
EQUIV_JOB_LINES := "constants: {scan_en: 0, scan_mode: 0}"
STRIP_SCAN_OUT  := import re, sys; text = open(sys.argv[1]).read(); \
                   head, rest = text.split(");", 1); \
                   head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1); \
                   rest = re.sub(r"\boutput\s+(\[15:0\]\s*)?scan_out\s*;", "wire [15:0] scan_out;", rest, count=1); \
                   open(sys.argv[1], "w").write(head + ");" + rest)
endif

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down.
equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	$(if $(STRIP_SCAN_OUT),@python3 -c '$(STRIP_SCAN_OUT)' $(EQUIV_DIR)/in/netlist.v)
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@echo "$(SYNTH) ref --top hru -o $(EQUIV_DIR)/in/ref.v"
	@$(SYNTH) ref --top hru $(addprefix --lib ,$(shell cat $(BUILD)/synth_libs.txt)) $(EQUIV_REF_FLAGS) \
	    --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'hru'"; \
	   echo "verilog_design2_top: 'hru'"; \
	   echo "liberty_files: [$$(sed "s/.*/'&'/" $(BUILD)/synth_libs.txt | paste -sd, -)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'pclk']"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 1800"; \
	   $(if $(EQUIV_JOB_LINES),echo $(EQUIV_JOB_LINES);) \
	   echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	    || { tail -20 equiv.log; exit 1; }
	@grep -m1 'Verdict' $(EQUIV_DIR)/equiv.log

# ===============================================================
# Simulation of the testbench
# ===============================================================

SIM_SEED   ?= 1
SIM_MODELS ?=

# Runs each plusargs entry of the bench once, in four states. The kit's clock
# gate has no model here, so SIM_MODELS must name one.
sim:
	@test -n "$(BENCH_TOP)" || { echo "design.json has no bench"; exit 1; }
	@mkdir -p $(BUILD)/sim
	@index=0; status=0; while read -r arguments; do \
	    index=$$((index + 1)); \
	    if $(SIM) sim $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) $(addprefix -I ,$(BENCH_INC)) --top $(BENCH_TOP) --seed $(SIM_SEED) $$arguments \
	        > $(BUILD)/sim/run$$index.log 2>&1; then echo "PASS $$arguments"; \
	    else echo "FAIL $$arguments"; status=1; fi; \
	done < $(BUILD)/bench_plusargs.txt; exit $$status

# ===============================================================
# Netlist simulations
# ===============================================================

# The kit's behavioural models are read where they lie. Its RVT files hold
# every cell that the netlist copies name, the clock gate aside.
KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
NET_MODELS := $(KIT_MODELS) tests/unit/icg_cell.sv tb/fakeram7_256x256.sv
NET_SIM    := $(SIM) sim $(NET_MODELS) -nospecify --threads 4

# Both resets from an unknown start, in four states, on the synthesized
# netlist. RESET_SIM_ARGS passes plusargs, such as a shorter reset.
RESET_SIM_NETLIST ?= $(BUILD)/synth.v
RESET_SIM_DIR     ?= $(BUILD)/reset_sim
RESET_SIM_ARGS    ?=

reset-sim: $(RESET_SIM_NETLIST)
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog"; exit 1; }
	@rm -rf $(RESET_SIM_DIR)
	@mkdir -p $(RESET_SIM_DIR)
	python3 tests/sim_netlist.py $(RESET_SIM_NETLIST) $(RESET_SIM_DIR)/netlist.v
	$(NET_SIM) $(RESET_SIM_DIR)/netlist.v tests/reset_sim/hru_reset_tb.sv -I tb --top hru_reset_tb $(RESET_SIM_ARGS) \
	    > $(RESET_SIM_DIR)/sim.log 2>&1 || { tail -20 $(RESET_SIM_DIR)/sim.log; exit 1; }
	@grep -x 'RESET SIM PASS' $(RESET_SIM_DIR)/sim.log

# The check must fail when the core reset is shorter than its minimum.
reset-sim-test:
	@if $(MAKE) --no-print-directory reset-sim RESET_SIM_ARGS=+core_reset_clk=20 RESET_SIM_DIR=$(RESET_SIM_DIR)_test \
	    > /dev/null 2>&1; then echo "reset-sim passed with a 20-cycle core reset"; exit 1; fi
	@grep -m1 'unknown' $(RESET_SIM_DIR)_test/sim.log

# Shift through every chain of the routed netlist. The netlist is written
# from the DEF, and the chains' order and polarity are traced from it.
# SCAN_SIM_CUT names a chain to cut in a copy, to see the check fail.
SCAN_SIM_DEF ?= $(FINAL_DEF)
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
SCAN_SIM_CUT ?=

scan-sim: $(SCAN_SIM_DEF)
	@test -n "$(SCAN_SIM_DEF)" || { echo "the layout gives no routed DEF"; exit 1; }
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog"; exit 1; }
	@rm -rf $(SCAN_SIM_DIR)
	@mkdir -p $(SCAN_SIM_DIR)
	SCAN_SIM_DEF=$(SCAN_SIM_DEF) SCAN_SIM_NETLIST=$(SCAN_SIM_DIR)/scan.v \
	    $(PNR) -exit tests/scan_sim/write_netlist.tcl > $(SCAN_SIM_DIR)/write.log 2>&1 \
	    || { tail -20 $(SCAN_SIM_DIR)/write.log; exit 1; }
	python3 tests/sim_netlist.py $(SCAN_SIM_DIR)/scan.v $(SCAN_SIM_DIR)/netlist.v
	python3 tests/scan_sim/trace_chains.py $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/chains.svh \
	    $(if $(SCAN_SIM_CUT),--cut $(SCAN_SIM_CUT) --cut-netlist $(SCAN_SIM_DIR)/cut.v) > $(SCAN_SIM_DIR)/chains.txt \
	    || { cat $(SCAN_SIM_DIR)/chains.txt; exit 1; }
	$(NET_SIM) $(SCAN_SIM_DIR)/$(if $(SCAN_SIM_CUT),cut,netlist).v tests/scan_sim/hru_scan_tb.sv -I $(SCAN_SIM_DIR) --top hru_scan_tb \
	    > $(SCAN_SIM_DIR)/sim.log 2>&1 || { tail -20 $(SCAN_SIM_DIR)/sim.log; exit 1; }
	@grep '^SCAN SIM PASS' $(SCAN_SIM_DIR)/sim.log

# The check must fail on a copy with chain 7 cut in its middle.
scan-sim-test:
	@if $(MAKE) --no-print-directory scan-sim SCAN_SIM_CUT=7 SCAN_SIM_DIR=$(SCAN_SIM_DIR)_test \
	    > /dev/null 2>&1; then echo "scan-sim passed with chain 7 cut"; exit 1; fi
	@grep -m1 '^chain 7:' $(SCAN_SIM_DIR)_test/sim.log

.PHONY: equiv sim reset-sim reset-sim-test scan-sim scan-sim-test

# ===============================================================
# Workload activity on a layout netlist, for the idle power check
# ===============================================================

POWER_DIR   ?= $(BUILD)/power
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                 asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
BENCH_DEFINES ?=
# Plusargs of the workload run, such as the 1.5 GHz grade's clock period
POWER_PLUSARGS ?=
POWER_SIM    = $(SIM) sim $(POWER_DIR)/netlist_sim.v $(CELL_MODELS) tb/fakeram7_256x256.sv tests/unit/icg_cell.sv \
               $(BENCH_FILES) $(addprefix -I ,$(BENCH_INC)) $(BENCH_DEFINES) --top $(BENCH_TOP) --seed 1 -nospecify \
               --threads 4 +test=workload $(POWER_PLUSARGS)

# The kit models its RVT cells only, and LVT and SLVT twins share their
# function, so the copy names the RVT cell. The clock gate keeps its LVT
# name, which the project's own model gives.
$(POWER_DIR)/netlist_sim.v: $(POWER_DIR)/netlist.v
	sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g; s/\bICGx2_ASAP7_75t_R\b/ICGx2_ASAP7_75t_L/g' $< > $@

# The plusargs are kept in a file of their own, renewed only when they
# change, so that a run at another clock period is simulated again.
$(POWER_DIR)/plusargs.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(POWER_PLUSARGS)' | cmp -s - $@ || echo '$(POWER_PLUSARGS)' > $@

$(POWER_DIR)/workload.log: $(POWER_DIR)/netlist_sim.v $(BENCH_FILES) tests/cases/workload.in.hex $(POWER_DIR)/plusargs.txt
	@rm -f $@
	$(POWER_SIM) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	@grep -q '^BENCH PASS' $@.run || { tail -20 $@.run; echo "the workload run on the netlist did not pass"; exit 1; }
	@mv $@.run $@
	@grep '^FIGURE' $@

# Each window is a run of its own that writes activity from the window's
# start and is stopped by the time-out at its end. Only a stop at exactly
# that time passes.
$(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif: $(POWER_DIR)/%.saif: $(POWER_DIR)/workload.log
	@rm -f $@ $@.status
	@start=$$(awk '$$2 == "$*_start_ns" { printf "%d", $$3 * 1000 + 0.5 }' $<); \
	 end=$$(awk '$$2 == "$*_end_ns" { printf "%d", $$3 * 1000 + 0.5 }' $<); \
	 test -n "$$start" -a -n "$$end" || { echo "$< gives no $* window"; exit 1; }; \
	 echo "$* window $$start to $$end ps"; \
	 $(POWER_SIM) --activity $@.run --activity-scope $(BENCH_TOP).dut --activity-from $$start -timeout $$end \
	     --status $@.status --status-ended > $(POWER_DIR)/$*.log 2>&1; \
	 grep -qx "timeout $$end" $@.status || { tail -20 $(POWER_DIR)/$*.log; cat $@.status; echo "the $* run did not stop at $$end ps"; exit 1; }
	@mv $@.run $@
