# ---------------------------------------------------------------
# Makefile    Build, check and sign-off of hru
# ---------------------------------------------------------------

BUILD  := build/hru
CONFIG := signoff/hru.toml
DESIGN := design.json

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); b = d["bench"] or {}; print(" ".join($(1)))')

RTL_FILES   := $(call design,d["files"])
BENCH_TOP   := $(call design,[b["top"]] if b else [])
BENCH_FILES := $(call design,b.get("files") or [])
BENCH_INC   := $(call design,b.get("inc") or [])

all: synth

# The flow comes first, so that it can name the placed DEF and the last
# netlist of the layout before the rules below read them. Until it does,
# the early check and the equivalence proof take the synthesized netlist.
-include flow/flow.mk
include tools/tools.mk
include flow/eco.mk
include flow/eco2.mk
include flow/grade.mk
include tests/formal/formal.mk

PLACED_DEF  ?=
EARLY_INPUT := $(if $(PLACED_DEF),$(PLACED_DEF),$(BUILD)/synth.v)

# Without the layout include its steps fail, so that CI never counts them
# as passed.
ifeq ($(wildcard flow/flow.mk),)
flow floorplan-check:
	@echo "flow/flow.mk is missing, so the layout cannot run"
	@exit 1
endif

# ===============================================================
# Stages
# ===============================================================

synth: $(BUILD)/synth.v

$(BUILD)/bench_plusargs.txt: $(DESIGN)
	@mkdir -p $(@D)
	@python3 -c 'import json; b = json.load(open("$(DESIGN)"))["bench"] or {}; print("\n".join(b.get("plusargs", [])))' > $@

sim: $(BUILD)/bench_plusargs.txt

# ===============================================================
# Checks
# ===============================================================

SIGNOFF_JOBS ?= 4

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/hru.bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/hru.mutants

coverage:
	signoff run $(CONFIG) --only lock,design,coverage -j $(SIGNOFF_JOBS) --out build/signoff/hru.coverage

# The lock check of the 1.5 GHz grade's configuration: its locked limits
# and every other locked file as they were handed over
grade-lock:
	signoff run $(GRADE_CONFIG) --only lock --out build/signoff/hru_1500.lock

# The sign-off command's layout checks on the flow's routed layout: no
# unconstrained endpoint or unmatched constraint, legal macros, a connected
# grid, every net routed without violation, and no slack or electrical miss
# that signoff/pending does not list.
# It runs last in CI, mostly alone, so it takes more jobs.
LAYOUT_CHECK_JOBS ?= 8

layout-check: $(FINAL_DEF)
	signoff run $(CONFIG) --only placement,macros,grid,routing,sdc,constrained,exceptions,slack,electrical \
	    -j $(LAYOUT_CHECK_JOBS) --out build/signoff/hru.layout

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT)

OWN_CHECKS := floorplan-check reset-sim scan-sim
-include scripts/checks.mk

CI_STEPS := mutants coverage synth flow equiv early layout-check floorplan-check reset-sim reset-sim-test scan-sim scan-sim-test \
            eco-src eco-bench eco-formal eco-formal-test grade-lock
CI_DIR   := build/ci
CI_JOBS  ?= 4

# Steps run side by side where they are independent. A step whose inputs
# come from a step that failed is not run, and counts as failed.
CI_NEEDS_flow := synth
$(foreach step,equiv early layout-check floorplan-check reset-sim reset-sim-test scan-sim scan-sim-test, \
  $(eval CI_NEEDS_$(step) := flow))
$(foreach step,eco-bench eco-formal eco-formal-test,$(eval CI_NEEDS_$(step) := eco-src))

# Each step writes its own log and result, so that the console shows each
# log whole once the step ends, and the last line counts them.
ci check:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS))
	@passed=$$(grep -lx PASS $(CI_DIR)/*.result 2> /dev/null | wc -l); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	for step in $(CI_STEPS); do grep -qx PASS $(CI_DIR)/$$step.result 2> /dev/null || echo "FAIL $$step"; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-step-%: FORCE
	@start=$$(date +%s); blocked=""; \
	for need in $(CI_NEEDS_$*); do grep -qx PASS $(CI_DIR)/$$need.result 2> /dev/null || blocked="$$blocked $$need"; done; \
	if [ -n "$$blocked" ]; then echo "not run, since it needs:$$blocked" > $(CI_DIR)/$*.log; echo FAIL > $(CI_DIR)/$*.result; \
	elif $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; then echo PASS > $(CI_DIR)/$*.result; \
	else echo FAIL > $(CI_DIR)/$*.result; fi; \
	echo "=== $* ($$(( $$(date +%s) - start )) s)"; cat $(CI_DIR)/$*.log; echo "$$(cat $(CI_DIR)/$*.result) $*"

$(foreach step,$(CI_STEPS),$(if $(CI_NEEDS_$(step)),$(eval ci-step-$(step): $(addprefix ci-step-,$(CI_NEEDS_$(step))))))

# The whole sign-off of the three layouts. Release 1.0: the layout from
# the netlist to GDS, the command, then the project's own checks. ECO 1
# (release 1.1): the patched copy, its synthesis, the ECO stage on release
# 1.0's routed layout, its views, the command on its own configuration and
# the same checks on its layout. ECO 2: the sizing stage on release 1.1's
# routed layout, then the same steps. The 1.5 GHz grade (release 1.3): the
# Vt stage on release 1.1's routed layout at 666 ps, its views, the command
# on its own configuration and the same checks at its period. An own check
# that fails is open only while signoff/pending lists its name; otherwise
# the target fails.
# SIGNOFF_FLAGS=--release gives the release runs.
SIGNOFF_RUN_JOBS ?= 8
SIGNOFF_FLAGS    ?=
# Flags for the grade's run alone, such as --release for the grade in a
# run whose other configurations are not released. The command takes
# --record and --release only in runs of their own.
GRADE_SIGNOFF_FLAGS ?=

# Runs the command on a configuration, then each own check.
define signoff_run
	@status=0; \
	signoff run $(1) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) $(3) || status=1; \
	for check in $(2); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS $$check"; \
	    elif grep -q "^$$check " signoff/pending; then echo "OPEN $$check (signoff/pending)"; \
	    else echo "FAIL $$check"; status=1; fi; \
	done; \
	exit $$status
endef

signoff-release: synth flow views
	$(call signoff_run,$(CONFIG),$(OWN_CHECKS))

signoff-eco: eco eco-views
	$(call signoff_run,$(ECO_CONFIG),$(ECO_OWN_CHECKS))

signoff-eco2: eco2 eco2-views
	$(call signoff_run,$(ECO2_CONFIG),$(ECO2_OWN_CHECKS))

signoff-grade: grade grade-views
	$(call signoff_run,$(GRADE_CONFIG),$(GRADE_OWN_CHECKS),$(GRADE_SIGNOFF_FLAGS))

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff

FORCE:

.PHONY: all synth sim bench mutants coverage grade-lock layout-check early ci check signoff signoff-release signoff-eco signoff-eco2 signoff-grade clean flow floorplan-check FORCE
