# ---------------------------------------------------------------
# formal.mk    Proof of the recovered count unit
# ---------------------------------------------------------------

FORMAL_DIR   := build/eco/formal
FORMAL_UNIT   = $(ECO_SRC)/rtl/hru_recover_count.sv
FORMAL_FILES := tests/formal/hru_recover_count.sby tests/formal/hru_recover_count_props.sv

# ===============================================================
# Proof on the patched unit
# ===============================================================

# Both tasks must pass: the proof, and the covers that show the start
# and the frame ends on either side of saturation to be reachable.
eco-formal: eco-src
	@rm -rf $(FORMAL_DIR)/pass
	@mkdir -p $(FORMAL_DIR)/pass
	@cp $(FORMAL_FILES) $(FORMAL_UNIT) $(FORMAL_DIR)/pass/
	cd $(FORMAL_DIR)/pass && sby -f hru_recover_count.sby > sby.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' sby.log | tail -20; exit 1; }
	@grep -E 'DONE' $(FORMAL_DIR)/pass/sby.log

# ===============================================================
# Proof on a faulty copy
# ===============================================================

# The copy never sets the saturation flag. The proof must end with a
# counterexample (status 2), so an error, a time-out or an undecided
# proof fails this target as a pass would.
eco-formal-test: eco-src
	@rm -rf $(FORMAL_DIR)/fault
	@mkdir -p $(FORMAL_DIR)/fault
	@cp $(FORMAL_FILES) $(FORMAL_DIR)/fault/
	@sed "s/saturated <= 1'b1;/saturated <= 1'b0;/" $(FORMAL_UNIT) > $(FORMAL_DIR)/fault/hru_recover_count.sv
	@! cmp -s $(FORMAL_UNIT) $(FORMAL_DIR)/fault/hru_recover_count.sv \
	    || { echo "the fault did not apply to $(FORMAL_UNIT)"; exit 1; }
	@cd $(FORMAL_DIR)/fault || exit 1; status=0; sby -f hru_recover_count.sby prove > sby.log 2>&1 || status=$$?; \
	grep -E 'failed assertion|DONE' sby.log; \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL' sby.log; then echo "faulty copy refused"; \
	else echo "faulty copy not refused (status $$status)"; exit 1; fi

.PHONY: eco-formal eco-formal-test
