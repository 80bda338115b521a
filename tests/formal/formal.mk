# ---------------------------------------------------------------
# formal.mk    Proofs of the recovered count and its register
# ---------------------------------------------------------------

FORMAL_DIR    := build/eco/formal
FORMAL_PROOFS := hru_recover_count hru_apb_regs

# RTL of the patched copy that each proof reads
FORMAL_RTL_hru_recover_count := hru_recover_count.sv
FORMAL_RTL_hru_apb_regs      := hru_pkg.sv hru_apb_regs.sv

# Fault of each faulty copy: the saturation flag never set, and bit 23
# of RECOVERED lost from the read data.
FORMAL_FAULT_FILE_hru_recover_count := hru_recover_count.sv
FORMAL_FAULT_hru_recover_count      := s/saturated <= 1'b1;/saturated <= 1'b0;/
FORMAL_FAULT_FILE_hru_apb_regs      := hru_apb_regs.sv
FORMAL_FAULT_hru_apb_regs           := s/read_value\[23:0\] = recovered;/read_value[22:0] = recovered[22:0];/

# ===============================================================
# Proofs on the patched RTL
# ===============================================================

# Every task of a proof must pass: the proof, and the covers that show
# its cases reachable. A time-out or an undecided proof fails.
formal-pass-%: eco-src FORCE
	@rm -rf $(FORMAL_DIR)/pass/$*
	@mkdir -p $(FORMAL_DIR)/pass/$*
	@cp tests/formal/$*.sby tests/formal/$*_props.sv $(addprefix $(ECO_SRC)/rtl/,$(FORMAL_RTL_$*)) $(FORMAL_DIR)/pass/$*/
	cd $(FORMAL_DIR)/pass/$* && sby -f $*.sby > sby.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' sby.log | tail -20; exit 1; }
	@grep -E 'DONE' $(FORMAL_DIR)/pass/$*/sby.log

eco-formal: $(addprefix formal-pass-,$(FORMAL_PROOFS))

# ===============================================================
# Proofs on faulty copies
# ===============================================================

# Each proof must end with a counterexample (status 2) on its faulty
# copy. A pass, an error, a time-out or an undecided proof fails here.
formal-fault-%: eco-src FORCE
	@rm -rf $(FORMAL_DIR)/fault/$*
	@mkdir -p $(FORMAL_DIR)/fault/$*
	@cp tests/formal/$*.sby tests/formal/$*_props.sv $(addprefix $(ECO_SRC)/rtl/,$(FORMAL_RTL_$*)) $(FORMAL_DIR)/fault/$*/
	@sed -e "$(FORMAL_FAULT_$*)" $(ECO_SRC)/rtl/$(FORMAL_FAULT_FILE_$*) > $(FORMAL_DIR)/fault/$*/$(FORMAL_FAULT_FILE_$*)
	@! cmp -s $(ECO_SRC)/rtl/$(FORMAL_FAULT_FILE_$*) $(FORMAL_DIR)/fault/$*/$(FORMAL_FAULT_FILE_$*) \
	    || { echo "$*: the fault did not apply"; exit 1; }
	@cd $(FORMAL_DIR)/fault/$* || exit 1; status=0; sby -f $*.sby prove > sby.log 2>&1 || status=$$?; \
	grep -E 'failed assertion|DONE' sby.log; \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL' sby.log; then echo "$*: faulty copy refused"; \
	else echo "$*: faulty copy not refused (status $$status)"; exit 1; fi

eco-formal-test: $(addprefix formal-fault-,$(FORMAL_PROOFS))

.PHONY: eco-formal eco-formal-test
