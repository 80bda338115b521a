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
# of them changes, so synthesis follows content and not file dates.
$(BUILD)/synth.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; sha256sum $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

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

.PHONY: equiv sim
