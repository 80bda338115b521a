# ---------------------------------------------------------------
# eco_views.mk    Hand-off views of release 1.1
# ---------------------------------------------------------------

# Included from flow/eco.mk.

ECO_BUILD ?= build/eco

ECO_VIEWS_DIR       := $(ECO_BUILD)/views
ECO_VIEWS_EXTRA_SDC := constraints/hru_eco_clock.sdc
ECO_VIEWS_MODEL_SDC := $(ECO_BUILD)/views_model.sdc
ECO_VIEWS_INPUTS    := $(ECO_BUILD)/final.odb flow/settings.tcl flow/views.tcl constraints/hru_func.sdc \
                       constraints/hru_shift.sdc $(ECO_VIEWS_EXTRA_SDC) /opt/signoff/sdc.tcl
ECO_VIEWS           := $(addprefix $(ECO_VIEWS_DIR)/,hru.gds hru.lef hru_ss.lib hru_ff.lib hru.v \
                         hru_ss.spef hru_ff.spef hru_func.sdc hru_shift.sdc)

$(ECO_BUILD)/views.inputs: $(ECO_VIEWS_INPUTS) FORCE
	$(call stamp,$(ECO_VIEWS_INPUTS))

# Runs one step of the views script on the ECO layout in a session of its
# own. The ECO's extraction is the hand-off SPEF, so the abstract step
# extracts nothing.
define eco_view
	@mkdir -p $(ECO_VIEWS_DIR)
	@rm -f $(2)
	BUILD_DIR=$(ECO_BUILD) VIEWS_STEP=$(1) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_MODEL_SDC=$(ECO_VIEWS_MODEL_SDC) \
	    VIEWS_EXTRA_SDC="$(ECO_VIEWS_EXTRA_SDC)" VIEWS_EXTRACT=0 \
	    $(PNR) -exit flow/views.tcl > $(ECO_BUILD)/views_$(1).log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/views_$(1).log; rm -f $(2); exit 1; }
	@for file in $(2); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done
endef

# ===============================================================
# Abstract and parasitics
# ===============================================================

$(ECO_VIEWS_DIR)/hru.lef: $(ECO_BUILD)/views.inputs
	$(call eco_view,abstract,$@)

# The layout tool's extractor read about 17% more capacitance on the median
# net than sign-off on release 1.0, so the views take the ECO's own
# extraction, which is made as sign-off extracts.
$(ECO_VIEWS_DIR)/hru_ss.spef: $(ECO_BUILD)/6_eco.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/hru_ff.spef: $(ECO_VIEWS_DIR)/hru_ss.spef
	cp $< $@

# ===============================================================
# Timing models and constraints
# ===============================================================

# The models take the functional constraints and the clock path limit,
# without the input driving cell, as the release's views do.
$(ECO_VIEWS_MODEL_SDC): constraints/hru_func.sdc $(ECO_VIEWS_EXTRA_SDC)
	@mkdir -p $(@D)
	cat $^ | grep -v '^set_driving_cell ' > $@
	@! grep -q 'set_driving_cell' $@ || { echo "views: $@ still sets a driving cell"; exit 1; }

$(ECO_VIEWS_DIR)/hru_ss.lib: $(ECO_BUILD)/views.inputs $(ECO_VIEWS_DIR)/hru_ss.spef $(ECO_VIEWS_MODEL_SDC)
	$(call eco_view,slow,$@)

$(ECO_VIEWS_DIR)/hru_ff.lib: $(ECO_BUILD)/views.inputs $(ECO_VIEWS_DIR)/hru_ss.spef $(ECO_VIEWS_MODEL_SDC)
	$(call eco_view,fast,$@)

$(ECO_VIEWS_DIR)/hru_func.sdc: $(ECO_BUILD)/views.inputs $(ECO_VIEWS_DIR)/hru_ss.spef
	$(call eco_view,func,$@)

$(ECO_VIEWS_DIR)/hru_shift.sdc: $(ECO_BUILD)/views.inputs $(ECO_VIEWS_DIR)/hru_ss.spef
	$(call eco_view,shift,$@)

# ===============================================================
# Layout and netlist
# ===============================================================

$(ECO_VIEWS_DIR)/hru.gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/hru.v: $(ECO_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

eco-views: $(ECO_VIEWS)
	@ls -l $(ECO_VIEWS)

.PHONY: eco-views
