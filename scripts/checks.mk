# ---------------------------------------------------------------
# checks.mk    Project checks of targets outside the sign-off command
# ---------------------------------------------------------------

CHECK_THREADS ?= 4
CHECK_DIR     ?= $(BUILD)/checks

# The routed database wins once it exists.
CHECK_DB      ?= $(if $(wildcard $(BUILD)/final.odb),$(BUILD)/final.odb,$(BUILD)/3_place.odb)
# The routed database is read with the flow's own extraction, which is made
# as sign-off makes its own. Other databases get placement estimates.
CHECK_SPEF    ?= $(if $(filter $(BUILD)/final.odb,$(CHECK_DB)),$(BUILD)/5_route.spef)
CLOCK_MODES   ?= func shift
CLOCK_CORNERS ?= SS TT FF

# CHECK_SPEF is handed to each run and never exported. Exported by a make
# that starts before the layout exists, as make signoff does, it went down
# empty to the make that runs the checks, which kept it.
export CHECK_THREADS

OWN_CHECKS += stage-slack fanout vt-share idle-power clock-report

# Runs one check script in the layout tool. The log keeps everything, and
# the console gets the tables, figures and verdict. A run that ends without
# its PASS line fails, whatever its exit code.
define run_check
	@mkdir -p $(CHECK_DIR)
	@status=0; CHECK_SPEF=$(CHECK_SPEF) $(2) $(PNR) -exit $(1) > $(CHECK_DIR)/$(3).log 2>&1 || status=$$?; \
	grep -vE '^(read |\[INFO|\[WARNING|generated-by|wrote )' $(CHECK_DIR)/$(3).log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(CHECK_DIR)/$(3).log; then \
	    grep -q '^FAIL ' $(CHECK_DIR)/$(3).log || echo "FAIL $(3): the run ended without a verdict (exit $$status), see $(CHECK_DIR)/$(3).log"; \
	    exit 1; \
	fi
endef

# ===============================================================
# Stage balance, fanout and Vt share
# ===============================================================

STAGE_SLACK_TABLE ?= $(BUILD)/stage_slack.txt

stage-slack:
	$(call run_check,scripts/stage_slack.tcl,CHECK_DB=$(CHECK_DB) STAGE_TABLE=$(STAGE_SLACK_TABLE),stage-slack)

# The stage table of the documents: setup at SS and hold at FF, each corner
# in a session of its own, from the layout that CHECK_DB names.
STAGE_LAYOUT ?= the routed layout of commit $(shell git rev-parse --short HEAD)
STAGE_DOC    ?= doc/stage_table.rst
STAGE_TITLE  ?= Leopon-HRU Per-Stage Slack Table
STAGE_PERIOD ?= 709
export STAGE_PERIOD

stage-table:
	$(call run_check,scripts/stage_slack.tcl,CHECK_DB=$(CHECK_DB) CHECK_CORNERS=SS STAGE_CHECK=setup STAGE_TABLE=$(CHECK_DIR)/stage_setup.txt STAGE_LIST=$(CHECK_DIR)/stage_setup.tsv,stage-table-setup)
	$(call run_check,scripts/stage_slack.tcl,CHECK_DB=$(CHECK_DB) CHECK_CORNERS=FF STAGE_CHECK=hold STAGE_TABLE=$(CHECK_DIR)/stage_hold.txt STAGE_LIST=$(CHECK_DIR)/stage_hold.tsv,stage-table-hold)
	python3 scripts/stage_table.py --setup $(CHECK_DIR)/stage_setup.tsv --hold $(CHECK_DIR)/stage_hold.tsv \
	    --layout "$(STAGE_LAYOUT)" --output $(STAGE_DOC) --title "$(STAGE_TITLE)" --period $(STAGE_PERIOD)

fanout:
	$(call run_check,scripts/fanout.tcl,CHECK_DB=$(CHECK_DB),fanout)

VT_DEF ?= $(if $(wildcard $(BUILD)/final.def),$(BUILD)/final.def,$(BUILD)/placed.def)

vt-share:
	python3 scripts/vt_share.py --def $(VT_DEF)

# ===============================================================
# Idle power
# ===============================================================

# The database is copied first, so the netlist, its simulation and the
# power all come from one layout even if the flow runs again meanwhile.
# The copy is renewed only when the database differs, and the layout is
# never rebuilt from here.
$(POWER_DIR)/layout.odb: FORCE
	@test -f $(CHECK_DB) || { echo "FAIL idle-power: $(CHECK_DB) is missing"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(CHECK_DB) $@ || cp $(CHECK_DB) $@

$(POWER_DIR)/netlist.v: $(POWER_DIR)/layout.odb scripts/write_netlist.tcl
	CHECK_DB=$< NETLIST=$@ $(PNR) -exit scripts/write_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

$(POWER_DIR)/%_pins.saif: $(POWER_DIR)/%.saif $(POWER_DIR)/netlist.v scripts/saif_pins.py
	python3 scripts/saif_pins.py --netlist $(POWER_DIR)/netlist.v --saif $< --scope $(BENCH_TOP)/dut --output $@

# Power is judged at the typical corner (specification, section 8.2).
# POWER_CORNER=SS gives the slow corner's figures as well.
POWER_CORNER ?= TT

POWER_ENV := CHECK_DB=$(POWER_DIR)/layout.odb CHECK_CORNERS=$(POWER_CORNER) FULL_SAIF=$(POWER_DIR)/full_pins.saif \
             IDLE_SAIF=$(POWER_DIR)/idle_pins.saif WORKLOAD_LOG=$(POWER_DIR)/workload.log

idle-power: $(POWER_DIR)/full_pins.saif $(POWER_DIR)/idle_pins.saif
	$(call run_check,scripts/idle_power.tcl,$(POWER_ENV),idle-power)

# ===============================================================
# Clock tree
# ===============================================================

CLOCK_RUNS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),clock-report-$(mode)-$(corner)))

# Constraint files read after each mode's own, such as those of an ECO
CLOCK_EXTRA_SDC ?=

# The mode's own constraints, unless CLOCK_SDC_<mode> names others, such
# as the 1.5 GHz grade's
clock_env = CHECK_DB=$(CHECK_DB) CHECK_SDC="$(or $(CLOCK_SDC_$(1)),constraints/hru_$(1).sdc) $(CLOCK_EXTRA_SDC)" CHECK_MODE=$(1) CHECK_CORNERS=$(2)

clock-report-%:
	$(call run_check,scripts/clock_report.tcl,$(call clock_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))),clock-report-$*)

# Every mode and corner runs, and the target fails if one of them does.
clock-report:
	@failed=0; for run in $(CLOCK_RUNS); do \
	    $(MAKE) --no-print-directory $$run || failed=$$((failed + 1)); \
	done; \
	echo "clock-report: $$failed of $(words $(CLOCK_RUNS)) corner and mode runs failed"; \
	test $$failed -eq 0

# ===============================================================
# Tests of the checks
# ===============================================================

# Each case must make its check fail in the way that its header names.
checks-test:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	for case in $(filter-out tests/checks/common.sh,$(wildcard tests/checks/*.sh)); do \
	    if PNR=$(PNR) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) POWER_DIR=$(POWER_DIR) bash $$case > $(CHECK_DIR)/$$(basename $$case .sh).test.log 2>&1; then \
	        echo "PASS $$case"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$case, see $(CHECK_DIR)/$$(basename $$case .sh).test.log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: stage-slack stage-table fanout vt-share idle-power clock-report checks-test
