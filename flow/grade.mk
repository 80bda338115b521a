# ---------------------------------------------------------------
# grade.mk    1.5 GHz grade on the routed layout of release 1.1
# ---------------------------------------------------------------

GRADE_BUILD  := build/grade
GRADE_CONFIG := signoff/hru_1500.toml
GRADE_SDC    := constraints/hru_1500_func.sdc constraints/hru_eco_clock.sdc
GRADE_DEF    := $(GRADE_BUILD)/final.def

# ===============================================================
# Vt change on the routed layout
# ===============================================================

GRADE_INPUTS := $(ECO_BUILD)/final.odb $(ECO_BUILD)/6_eco.spef flow/settings.tcl flow/grade.tcl flow/extract.tcl \
                tools/check_timer.tcl $(GRADE_SDC) /opt/signoff/sdc.tcl

$(GRADE_BUILD)/grade.inputs: $(GRADE_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call stamp,$(GRADE_INPUTS))

$(GRADE_BUILD)/7_grade.odb $(GRADE_BUILD)/7_grade.spef $(GRADE_BUILD)/final.odb $(GRADE_DEF) $(GRADE_BUILD)/final.v &: $(GRADE_BUILD)/grade.inputs
	@rm -f $(GRADE_BUILD)/7_grade.odb
	GRADE_DIR=$(GRADE_BUILD) GRADE_START=$(ECO_BUILD)/final.odb GRADE_START_SPEF=$(ECO_BUILD)/6_eco.spef GRADE_SDC="$(GRADE_SDC)" \
	    $(PNR) -exit flow/grade.tcl > $(GRADE_BUILD)/7_grade.log 2>&1 \
	    || { tail -20 $(GRADE_BUILD)/7_grade.log; rm -f $(GRADE_BUILD)/7_grade.odb $(GRADE_DEF); exit 1; }
	@grep -E '^grade: ' $(GRADE_BUILD)/7_grade.log

$(GRADE_BUILD)/final.gds: $(GRADE_DEF) flow/gds.py
	@rm -f $@
	GDS_DEF=$(GRADE_DEF) GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py > $(GRADE_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(GRADE_BUILD)/gds.log; rm -f $@; exit 1; }

$(GRADE_BUILD)/hru_feeds.toml: $(GRADE_DEF) scripts/feed_points.py
	python3 scripts/feed_points.py $(GRADE_DEF) $@

$(GRADE_BUILD)/layout.png: $(GRADE_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(GRADE_DEF) $(PICTURE_LEFS) --png $@

grade-layout: $(GRADE_DEF)

# The grade starts from release 1.1, so ECO 1 is built first.
grade: eco
	@$(MAKE) --no-print-directory $(GRADE_BUILD)/final.gds $(GRADE_BUILD)/hru_feeds.toml $(GRADE_BUILD)/layout.png

# ===============================================================
# Hand-off views of release 1.3
# ===============================================================

GRADE_VIEWS_DIR       := $(GRADE_BUILD)/views
GRADE_VIEWS_MODEL_SDC := $(GRADE_BUILD)/views_model.sdc
GRADE_VIEWS_INPUTS    := $(GRADE_BUILD)/final.odb flow/settings.tcl flow/views.tcl constraints/hru_1500_func.sdc \
                         constraints/hru_shift.sdc constraints/hru_eco_clock.sdc /opt/signoff/sdc.tcl
GRADE_VIEWS           := $(addprefix $(GRADE_VIEWS_DIR)/,hru.gds hru.lef hru_ss.lib hru_ff.lib hru.v \
                           hru_ss.spef hru_ff.spef hru_func.sdc hru_shift.sdc)

$(GRADE_BUILD)/views.inputs: $(GRADE_VIEWS_INPUTS) FORCE
	$(call stamp,$(GRADE_VIEWS_INPUTS))

# One step of the views script on the grade's layout, in a session of its
# own (one corner a session), with the stage's extraction as the hand-off
# SPEF and the grade's functional constraints
define grade_view
	@mkdir -p $(GRADE_VIEWS_DIR)
	@rm -f $(2)
	BUILD_DIR=$(GRADE_BUILD) VIEWS_STEP=$(1) VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_MODEL_SDC=$(GRADE_VIEWS_MODEL_SDC) \
	    VIEWS_FUNC_SDC=constraints/hru_1500_func.sdc VIEWS_EXTRA_SDC=constraints/hru_eco_clock.sdc VIEWS_EXTRACT=0 \
	    $(PNR) -exit flow/views.tcl > $(GRADE_BUILD)/views_$(1).log 2>&1 \
	    || { tail -20 $(GRADE_BUILD)/views_$(1).log; rm -f $(2); exit 1; }
	@for file in $(2); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done
endef

$(GRADE_VIEWS_DIR)/hru.lef: $(GRADE_BUILD)/views.inputs
	$(call grade_view,abstract,$@)

$(GRADE_VIEWS_DIR)/hru_ss.spef: $(GRADE_BUILD)/7_grade.spef
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_VIEWS_DIR)/hru_ff.spef: $(GRADE_VIEWS_DIR)/hru_ss.spef
	cp $< $@

$(GRADE_VIEWS_MODEL_SDC): constraints/hru_1500_func.sdc constraints/hru_eco_clock.sdc
	@mkdir -p $(@D)
	cat $^ | grep -v '^set_driving_cell ' > $@
	@! grep -q 'set_driving_cell' $@ || { echo "views: $@ still sets a driving cell"; exit 1; }

$(GRADE_VIEWS_DIR)/hru_ss.lib: $(GRADE_BUILD)/views.inputs $(GRADE_VIEWS_DIR)/hru_ss.spef $(GRADE_VIEWS_MODEL_SDC)
	$(call grade_view,slow,$@)

$(GRADE_VIEWS_DIR)/hru_ff.lib: $(GRADE_BUILD)/views.inputs $(GRADE_VIEWS_DIR)/hru_ss.spef $(GRADE_VIEWS_MODEL_SDC)
	$(call grade_view,fast,$@)

$(GRADE_VIEWS_DIR)/hru_func.sdc: $(GRADE_BUILD)/views.inputs $(GRADE_VIEWS_DIR)/hru_ss.spef
	$(call grade_view,func,$@)

$(GRADE_VIEWS_DIR)/hru_shift.sdc: $(GRADE_BUILD)/views.inputs $(GRADE_VIEWS_DIR)/hru_ss.spef
	$(call grade_view,shift,$@)

$(GRADE_VIEWS_DIR)/hru.gds: $(GRADE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_VIEWS_DIR)/hru.v: $(GRADE_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

grade-views: $(GRADE_VIEWS)
	@ls -l $(GRADE_VIEWS)

# ===============================================================
# Own checks on the grade's layout
# ===============================================================

# The checks of release 1.1 on the grade's layout, with release 1.1's bench
# and netlist, since the logic is unchanged, and the grade's constraints
# and period: the workload of the idle power check runs at 666 ps, so
# its power is that at 1.5 GHz.
GRADE_CHECK_VARS := BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_INC="$(ECO_BENCH_INC)" BENCH_DEFINES='$(ECO_BENCH_DEFS)' \
                    CHECK_DB=$(GRADE_BUILD)/final.odb CHECK_SPEF=$(GRADE_BUILD)/7_grade.spef \
                    CHECK_SDC="$(GRADE_SDC)" CLOCK_SDC_func=constraints/hru_1500_func.sdc \
                    CHECK_DIR=$(GRADE_BUILD)/checks STAGE_SLACK_TABLE=$(GRADE_BUILD)/stage_slack.txt STAGE_PERIOD=666 \
                    STAGE_DOC=doc/stage_table_1500.rst STAGE_TITLE="Leopon-HRU Per-Stage Slack Table, 1.5 GHz Grade" \
                    CLOCK_EXTRA_SDC=constraints/hru_eco_clock.sdc VT_DEF=$(GRADE_DEF) POWER_DIR=$(GRADE_BUILD)/power \
                    POWER_PLUSARGS=+period_ns=0.666 \
                    SCAN_SIM_DEF=$(GRADE_DEF) SCAN_SIM_DIR=$(GRADE_BUILD)/scan_sim \
                    RESET_SIM_NETLIST=$(ECO_BUILD)/synth.v RESET_SIM_DIR=$(GRADE_BUILD)/reset_sim

GRADE_OWN_CHECKS := grade-floorplan-check $(addprefix grade-,stage-slack fanout vt-share idle-power clock-report reset-sim scan-sim)

$(addprefix grade-,stage-slack stage-table fanout vt-share idle-power clock-report reset-sim scan-sim): grade-%:
	@$(MAKE) --no-print-directory $* $(GRADE_CHECK_VARS) \
	    STAGE_LAYOUT="the 1.5 GHz grade's layout of commit $$(git rev-parse --short HEAD)"

# The grade changes Vt only and moves no cell, so the floorplan and chains
# are checked on the final layout, with the channel rule on none of the
# cells, all of which the earlier layouts placed and their checks judged.
grade-floorplan-check: $(GRADE_DEF)
	python3 scripts/check_floorplan.py --def $(GRADE_DEF) --chains-def $(GRADE_DEF) --netlist $(ECO_BUILD)/synth.v \
	    --settings flow/settings.tcl --start-def $(GRADE_DEF)

.PHONY: grade-layout grade grade-views grade-floorplan-check
