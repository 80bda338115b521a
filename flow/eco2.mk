# ---------------------------------------------------------------
# eco2.mk    ECO 2 on the routed layout of release 1.1
# ---------------------------------------------------------------

ECO2_BUILD  := build/eco2
ECO2_CONFIG := signoff/hru_eco2.toml
ECO2_SDC    := constraints/hru_func.sdc constraints/hru_eco_clock.sdc
ECO2_DEF    := $(ECO2_BUILD)/final.def

# ===============================================================
# Sizing on the routed layout
# ===============================================================

ECO2_INPUTS := $(ECO_BUILD)/final.odb $(ECO_BUILD)/6_eco.spef flow/settings.tcl flow/eco2.tcl flow/extract.tcl \
               $(ECO2_SDC) /opt/signoff/sdc.tcl

$(ECO2_BUILD)/eco2.inputs: $(ECO2_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO2_INPUTS))

$(ECO2_BUILD)/7_eco2.odb $(ECO2_BUILD)/7_eco2.spef $(ECO2_BUILD)/final.odb $(ECO2_DEF) $(ECO2_BUILD)/final.v &: $(ECO2_BUILD)/eco2.inputs
	@rm -f $(ECO2_BUILD)/7_eco2.odb
	ECO2_DIR=$(ECO2_BUILD) ECO2_START=$(ECO_BUILD)/final.odb ECO2_START_SPEF=$(ECO_BUILD)/6_eco.spef ECO2_SDC="$(ECO2_SDC)" \
	    $(PNR) -exit flow/eco2.tcl > $(ECO2_BUILD)/7_eco2.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/7_eco2.log; rm -f $(ECO2_BUILD)/7_eco2.odb $(ECO2_DEF); exit 1; }
	@grep -E '^eco2: ' $(ECO2_BUILD)/7_eco2.log

$(ECO2_BUILD)/final.gds: $(ECO2_DEF) flow/gds.py
	@rm -f $@
	GDS_DEF=$(ECO2_DEF) GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py > $(ECO2_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/gds.log; rm -f $@; exit 1; }

$(ECO2_BUILD)/hru_feeds.toml: $(ECO2_DEF) scripts/feed_points.py
	python3 scripts/feed_points.py $(ECO2_DEF) $@

$(ECO2_BUILD)/layout.png: $(ECO2_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(ECO2_DEF) $(PICTURE_LEFS) --png $@

eco2-layout: $(ECO2_DEF)

# ECO 2 starts from release 1.1, so ECO 1 is built first.
eco2: eco
	@$(MAKE) --no-print-directory $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/hru_feeds.toml $(ECO2_BUILD)/layout.png

# ===============================================================
# Hand-off views of release 1.2
# ===============================================================

ECO2_VIEWS_DIR       := $(ECO2_BUILD)/views
ECO2_VIEWS_MODEL_SDC := $(ECO2_BUILD)/views_model.sdc
ECO2_VIEWS_INPUTS    := $(ECO2_BUILD)/final.odb flow/settings.tcl flow/views.tcl constraints/hru_func.sdc \
                        constraints/hru_shift.sdc constraints/hru_eco_clock.sdc /opt/signoff/sdc.tcl
ECO2_VIEWS           := $(addprefix $(ECO2_VIEWS_DIR)/,hru.gds hru.lef hru_ss.lib hru_ff.lib hru.v \
                          hru_ss.spef hru_ff.spef hru_func.sdc hru_shift.sdc)

$(ECO2_BUILD)/views.inputs: $(ECO2_VIEWS_INPUTS) FORCE
	$(call stamp,$(ECO2_VIEWS_INPUTS))

# One step of the views script on the ECO 2 layout, in a session of its
# own, with the stage's extraction as the hand-off SPEF
define eco2_view
	@mkdir -p $(ECO2_VIEWS_DIR)
	@rm -f $(2)
	BUILD_DIR=$(ECO2_BUILD) VIEWS_STEP=$(1) VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEWS_MODEL_SDC=$(ECO2_VIEWS_MODEL_SDC) \
	    VIEWS_EXTRA_SDC=constraints/hru_eco_clock.sdc VIEWS_EXTRACT=0 \
	    $(PNR) -exit flow/views.tcl > $(ECO2_BUILD)/views_$(1).log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/views_$(1).log; rm -f $(2); exit 1; }
	@for file in $(2); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done
endef

$(ECO2_VIEWS_DIR)/hru.lef: $(ECO2_BUILD)/views.inputs
	$(call eco2_view,abstract,$@)

$(ECO2_VIEWS_DIR)/hru_ss.spef: $(ECO2_BUILD)/7_eco2.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS_DIR)/hru_ff.spef: $(ECO2_VIEWS_DIR)/hru_ss.spef
	cp $< $@

$(ECO2_VIEWS_MODEL_SDC): constraints/hru_func.sdc constraints/hru_eco_clock.sdc
	@mkdir -p $(@D)
	cat $^ | grep -v '^set_driving_cell ' > $@
	@! grep -q 'set_driving_cell' $@ || { echo "views: $@ still sets a driving cell"; exit 1; }

$(ECO2_VIEWS_DIR)/hru_ss.lib: $(ECO2_BUILD)/views.inputs $(ECO2_VIEWS_DIR)/hru_ss.spef $(ECO2_VIEWS_MODEL_SDC)
	$(call eco2_view,slow,$@)

$(ECO2_VIEWS_DIR)/hru_ff.lib: $(ECO2_BUILD)/views.inputs $(ECO2_VIEWS_DIR)/hru_ss.spef $(ECO2_VIEWS_MODEL_SDC)
	$(call eco2_view,fast,$@)

$(ECO2_VIEWS_DIR)/hru_func.sdc: $(ECO2_BUILD)/views.inputs $(ECO2_VIEWS_DIR)/hru_ss.spef
	$(call eco2_view,func,$@)

$(ECO2_VIEWS_DIR)/hru_shift.sdc: $(ECO2_BUILD)/views.inputs $(ECO2_VIEWS_DIR)/hru_ss.spef
	$(call eco2_view,shift,$@)

$(ECO2_VIEWS_DIR)/hru.gds: $(ECO2_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS_DIR)/hru.v: $(ECO2_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

eco2-views: $(ECO2_VIEWS)
	@ls -l $(ECO2_VIEWS)

# ===============================================================
# Own checks on the ECO 2 layout
# ===============================================================

# The checks of release 1.1 on the ECO 2 layout, with release 1.1's bench
# and netlist, since the logic is unchanged
ECO2_CHECK_VARS := BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_INC="$(ECO_BENCH_INC)" BENCH_DEFINES='$(ECO_BENCH_DEFS)' \
                   CHECK_DB=$(ECO2_BUILD)/final.odb CHECK_SPEF=$(ECO2_BUILD)/7_eco2.spef \
                   CHECK_DIR=$(ECO2_BUILD)/checks STAGE_SLACK_TABLE=$(ECO2_BUILD)/stage_slack.txt \
                   CLOCK_EXTRA_SDC=constraints/hru_eco_clock.sdc VT_DEF=$(ECO2_DEF) POWER_DIR=$(ECO2_BUILD)/power \
                   SCAN_SIM_DEF=$(ECO2_DEF) SCAN_SIM_DIR=$(ECO2_BUILD)/scan_sim \
                   RESET_SIM_NETLIST=$(ECO_BUILD)/synth.v RESET_SIM_DIR=$(ECO2_BUILD)/reset_sim

ECO2_OWN_CHECKS := eco2-floorplan-check $(addprefix eco2-,stage-slack fanout vt-share idle-power clock-report reset-sim scan-sim)

$(addprefix eco2-,stage-slack stage-table fanout vt-share idle-power clock-report reset-sim scan-sim): eco2-%:
	@$(MAKE) --no-print-directory $* $(ECO2_CHECK_VARS) \
	    STAGE_LAYOUT="the ECO 2 layout of commit $$(git rev-parse --short HEAD)"

# Sizing moves no cell, so the floorplan and chains are checked on the
# final layout, with the channel rule on none of the cells, all of which
# the earlier layouts placed and their checks judged.
eco2-floorplan-check: $(ECO2_DEF)
	python3 scripts/check_floorplan.py --def $(ECO2_DEF) --chains-def $(ECO2_DEF) --netlist $(ECO_BUILD)/synth.v \
	    --settings flow/settings.tcl --start-def $(ECO2_DEF)

.PHONY: eco2-layout eco2 eco2-views eco2-floorplan-check
