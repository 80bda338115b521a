# ---------------------------------------------------------------
# eco.mk    ECO 1 on the routed layout of release 1.0
# ---------------------------------------------------------------

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_CONFIG  := signoff/hru_eco.toml
ECO_DESIGN  := eco/design.json

# Patches in the order in which they apply to the copy
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/tests.patch)
ECO_BASE     = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc'))

# ===============================================================
# Patched copy of the sources
# ===============================================================

# The copy is made again only when a source or a patch changes.
$(ECO_BUILD)/src.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(ECO_BASE) $(ECO_PATCHES) > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi

$(ECO_SRC)/.done: $(ECO_BUILD)/src.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_BASE) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/gen_cases.log
	@touch $@

eco-src: $(ECO_SRC)/.done

# ===============================================================
# Synthesis of the patched RTL
# ===============================================================

eco-synth: eco-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN)

# ===============================================================
# Layout ECO
# ===============================================================

ECO_START      := $(BUILD)/final.odb
ECO_START_SPEF := $(BUILD)/5_route.spef
ECO_SDC   := constraints/hru_func.sdc constraints/hru_eco_clock.sdc
ECO_DEF   := $(ECO_BUILD)/final.def

# Cells and connections that the patch adds, from the patched netlist
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/synth.v $(BUILD)/final.v scripts/eco_patch.py eco/changed_registers.txt
	python3 scripts/eco_patch.py --netlist $(ECO_BUILD)/synth.v --start $(BUILD)/final.v \
	    --changed eco/changed_registers.txt --output $@

ECO_INPUTS := $(ECO_START) $(ECO_START_SPEF) $(ECO_BUILD)/patch.tcl flow/settings.tcl flow/eco.tcl flow/extract.tcl \
              flow/eco_clock.tcl $(ECO_SDC) /opt/signoff/sdc.tcl

$(ECO_BUILD)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

$(ECO_BUILD)/6_eco.odb $(ECO_BUILD)/6_eco.spef $(ECO_BUILD)/placed.def $(ECO_BUILD)/final.odb $(ECO_DEF) $(ECO_BUILD)/final.v &: $(ECO_BUILD)/eco.inputs
	@rm -f $(ECO_BUILD)/6_eco.odb
	ECO_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_SDC="$(ECO_SDC)" \
	    $(PNR) -exit flow/eco.tcl > $(ECO_BUILD)/6_eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/6_eco.log; rm -f $(ECO_BUILD)/6_eco.odb $(ECO_DEF); exit 1; }
	@grep -E '^eco: ' $(ECO_BUILD)/6_eco.log

$(ECO_BUILD)/final.gds: $(ECO_DEF) flow/gds.py
	@rm -f $@
	GDS_DEF=$(ECO_DEF) GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py > $(ECO_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/gds.log; rm -f $@; exit 1; }

$(ECO_BUILD)/hru_feeds.toml: $(ECO_DEF) scripts/feed_points.py
	python3 scripts/feed_points.py $(ECO_DEF) $@

# The frozen table of the ECO's sign-off follows its record; the committed
# copy in signoff/ must equal this one.
$(ECO_BUILD)/hru_eco_frozen.toml: $(ECO_DEF) scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --record $(ECO_BUILD)/eco_cells.txt --patch $(ECO_BUILD)/patch.tcl \
	    --start $(FINAL_DEF) --output $@

# The README's picture of release 1.1, drawn as release 1.0's
$(ECO_BUILD)/layout.png: $(ECO_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(ECO_DEF) $(PICTURE_LEFS) --png $@

eco-layout: $(ECO_DEF)
eco: eco-synth
	@$(MAKE) --no-print-directory $(ECO_BUILD)/final.gds $(ECO_BUILD)/hru_feeds.toml $(ECO_BUILD)/hru_eco_frozen.toml \
	    $(ECO_BUILD)/layout.png

# Hand-off views of release 1.1
-include flow/eco_views.mk

# ===============================================================
# Own checks on the ECO layout
# ===============================================================

# The project's checks of the release run on the ECO's layout, netlist and
# bench, with its constraints, and write under the ECO's build folder.
# The ECO's bench is passed by its files, never by DESIGN, which would give
# the release's synthesis the patched RTL.
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_BENCH_INC   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["inc"]))')

ECO_BENCH_DEFS  := $(shell python3 -c 'import json; print(" ".join("-D" + d.replace(chr(34), chr(92) + chr(34)) for d in json.load(open("$(ECO_DESIGN)"))["bench"].get("defines", [])))')

ECO_CHECK_VARS := BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_INC="$(ECO_BENCH_INC)" BENCH_DEFINES='$(ECO_BENCH_DEFS)' \
                  CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/6_eco.spef \
                  CHECK_DIR=$(ECO_BUILD)/checks STAGE_SLACK_TABLE=$(ECO_BUILD)/stage_slack.txt \
                  CLOCK_EXTRA_SDC=constraints/hru_eco_clock.sdc VT_DEF=$(ECO_DEF) POWER_DIR=$(ECO_BUILD)/power \
                  SCAN_SIM_DEF=$(ECO_DEF) SCAN_SIM_DIR=$(ECO_BUILD)/scan_sim \
                  RESET_SIM_NETLIST=$(ECO_BUILD)/synth.v RESET_SIM_DIR=$(ECO_BUILD)/reset_sim

ECO_OWN_CHECKS := eco-floorplan-check $(addprefix eco-,stage-slack fanout vt-share idle-power clock-report reset-sim scan-sim)

$(addprefix eco-,stage-slack stage-table fanout vt-share idle-power clock-report reset-sim scan-sim): eco-%:
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS) \
	    STAGE_LAYOUT="the ECO layout of commit $$(git rev-parse --short HEAD)"

# The ECO places and stitches into the routed layout, so its floorplan is
# checked on its layout before fill and its chains on the final one. The
# channel rule judges only the ECO's own cells there, since the release's
# were judged on its placed layout, before the tree and the ties.
eco-floorplan-check: $(ECO_DEF)
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/placed.def --chains-def $(ECO_DEF) --netlist $(ECO_BUILD)/synth.v \
	    --settings flow/settings.tcl --start-def $(FINAL_DEF)

# ===============================================================
# Checks of the patched sources
# ===============================================================

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/hru_eco.bench

eco-mutants: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/hru_eco.mutants

eco-coverage: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,coverage -j $(SIGNOFF_JOBS) --out build/signoff/hru_eco.coverage

.PHONY: eco-src eco-synth eco-layout eco eco-bench eco-mutants eco-coverage eco-floorplan-check
