# ---------------------------------------------------------------
# flow.mk    Layout stages of hru, from netlist to GDS
# ---------------------------------------------------------------

NUM_THREADS ?= 8
FLOW_SDC    ?= constraints/hru_func.sdc
PICTURE     ?= openroad

BUILD_DIR   := $(BUILD)

export NUM_THREADS FLOW_SDC BUILD_DIR

PLACED_DEF  := $(BUILD)/placed.def
FINAL_DEF   := $(BUILD)/final.def
FINAL_GDS   := $(BUILD)/final.gds

# The equivalence proof takes the flow's last netlist, which has the scan
# chains stitched.
EQUIV_NETLIST ?= $(BUILD)/final.v
EQUIV_SCAN    ?= 1

# ===============================================================
# Input stamps
# ===============================================================

# Each stamp holds the hashes of a stage's inputs and is rewritten only
# when one of them changes, so a stage runs again only when its own
# inputs or an earlier stage's database changed. The new stamp has a name
# of its own in each make process, since CI runs several side by side.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { $(PNR) -version; echo "threads $(NUM_THREADS)"; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

# Runs one stage script and leaves no database behind when it fails.
define stage
	@rm -f $(2)
	$(PNR) -exit $(1) > $(3) 2>&1 || { tail -20 $(3); rm -f $(2); exit 1; }
endef

FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/settings.tcl flow/floorplan.tcl flow/scan.tcl
PDN_INPUTS       := $(BUILD)/1_floorplan.odb flow/settings.tcl flow/pdn.tcl
PLACE_INPUTS     := $(BUILD)/2_pdn.odb flow/settings.tcl flow/place.tcl flow/scan.tcl \
                    $(FLOW_SDC) /opt/signoff/sdc.tcl

CTS_INPUTS       := $(BUILD)/3_place.odb flow/settings.tcl flow/cts.tcl flow/scan.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl
ROUTE_INPUTS     := $(BUILD)/4_cts.odb flow/settings.tcl flow/route.tcl flow/extract.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl
GDS_INPUTS       := $(FINAL_DEF) flow/gds.py

$(BUILD)/1_floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/2_pdn.inputs: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))

$(BUILD)/3_place.inputs: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(BUILD)/4_cts.inputs: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(BUILD)/5_route.inputs: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

# ===============================================================
# Stages
# ===============================================================

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.inputs
	$(call stage,flow/floorplan.tcl,$@,$(BUILD)/1_floorplan.log)

$(BUILD)/2_pdn.odb: $(BUILD)/2_pdn.inputs
	$(call stage,flow/pdn.tcl,$@,$(BUILD)/2_pdn.log)

$(BUILD)/3_place.odb $(PLACED_DEF) &: $(BUILD)/3_place.inputs
	$(call stage,flow/place.tcl,$(BUILD)/3_place.odb $(PLACED_DEF),$(BUILD)/3_place.log)
	@grep -E '^(wns|tns) ' $(BUILD)/3_place.log

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.inputs
	$(call stage,flow/cts.tcl,$@,$(BUILD)/4_cts.log)
	@grep -E "^(worst slack|tns) " $(BUILD)/4_cts.log

# The route stage ends the layout: fill, supply pins, final database,
# DEF and netlist.
$(BUILD)/5_route.odb $(BUILD)/final.odb $(FINAL_DEF) $(BUILD)/final.v &: $(BUILD)/5_route.inputs
	$(call stage,flow/route.tcl,$(BUILD)/5_route.odb $(BUILD)/final.odb $(FINAL_DEF) $(BUILD)/final.v,$(BUILD)/5_route.log)
	@grep -E '^(route:|worst slack|tns) ' $(BUILD)/5_route.log

# KLayout merges the kit's cell layouts with the routed DEF.
$(FINAL_GDS): $(GDS_INPUTS)
	@rm -f $@
	GDS_DEF=$(FINAL_DEF) GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py > $(BUILD)/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/gds.log; rm -f $@; exit 1; }

$(BUILD)/final.png: $(FINAL_DEF) flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) -exit flow/picture.tcl > $(BUILD)/final_picture.log 2>&1 || { tail -20 $(BUILD)/final_picture.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

# The README's picture: placed cells coloured by unit, macros, pins and
# the upper routing layers, without the power straps.
PICTURE_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef)

$(BUILD)/layout.png: $(FINAL_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(FINAL_DEF) $(PICTURE_LEFS) --png $@

# Congestion of the last global route drawn over the placed design
$(BUILD)/congestion.png: $(FINAL_DEF) scripts/congestion_picture.py
	python3 scripts/congestion_picture.py --def $(PLACED_DEF) --report $(BUILD)/congestion.rpt --png $@

# OpenROAD draws the picture, from the DEF.
# Feed points for sign-off's drop analysis follow the routed straps; the
# committed copy in signoff/ must equal this one.
$(BUILD)/hru_feeds.toml: $(FINAL_DEF) scripts/feed_points.py
	python3 scripts/feed_points.py $(FINAL_DEF) $@

$(BUILD)/placed.png: $(PLACED_DEF) flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

floorplan: $(BUILD)/1_floorplan.odb
pdn:       $(BUILD)/2_pdn.odb
place:     $(BUILD)/3_place.odb $(BUILD)/placed.png
cts:       $(BUILD)/4_cts.odb
route:     $(FINAL_DEF)
gds:       $(FINAL_GDS) $(BUILD)/final.png $(BUILD)/layout.png $(BUILD)/hru_feeds.toml
congestion: $(BUILD)/congestion.png
flow:      gds

# ===============================================================
# Hand-off views
# ===============================================================

VIEWS_DIR       := $(BUILD)/views
VIEWS_MODEL_SDC := $(BUILD)/views_model.sdc
VIEWS_INPUTS    := $(BUILD)/final.odb flow/settings.tcl flow/views.tcl \
                   constraints/hru_func.sdc constraints/hru_shift.sdc /opt/signoff/sdc.tcl
VIEWS           := $(addprefix $(VIEWS_DIR)/,hru.gds hru.lef hru_ss.lib hru_ff.lib hru.v \
                     hru_ss.spef hru_ff.spef hru_func.sdc hru_shift.sdc)

$(BUILD)/views.inputs: $(VIEWS_INPUTS) FORCE
	$(call stamp,$(VIEWS_INPUTS))

# Runs one step of the views script in a session of its own.
define view
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(2)
	VIEWS_STEP=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) \
	    $(PNR) -exit flow/views.tcl > $(BUILD)/views_$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/views_$(1).log; rm -f $(2); exit 1; }
	@for file in $(2); do test -s $$file || { echo "views: $$file was not written"; exit 1; }; done
endef

$(VIEWS_DIR)/hru.lef $(VIEWS_DIR)/hru_ss.spef &: $(BUILD)/views.inputs
	$(call view,abstract,$(VIEWS_DIR)/hru.lef $(VIEWS_DIR)/hru_ss.spef)

$(VIEWS_DIR)/hru_ff.spef: $(VIEWS_DIR)/hru_ss.spef
	cp $< $@

# The timing models take the functional constraints without the input
# driving cell, which would otherwise be counted into every arc from the
# clock port.
$(VIEWS_MODEL_SDC): constraints/hru_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	@! grep -q 'set_driving_cell' $@ || { echo "views: $@ still sets a driving cell"; exit 1; }

$(VIEWS_DIR)/hru_ss.lib: $(BUILD)/views.inputs $(VIEWS_DIR)/hru_ss.spef $(VIEWS_MODEL_SDC)
	$(call view,slow,$@)

$(VIEWS_DIR)/hru_ff.lib: $(BUILD)/views.inputs $(VIEWS_DIR)/hru_ss.spef $(VIEWS_MODEL_SDC)
	$(call view,fast,$@)

$(VIEWS_DIR)/hru_func.sdc: $(BUILD)/views.inputs $(VIEWS_DIR)/hru_ss.spef
	$(call view,func,$@)

$(VIEWS_DIR)/hru_shift.sdc: $(BUILD)/views.inputs $(VIEWS_DIR)/hru_ss.spef
	$(call view,shift,$@)

$(VIEWS_DIR)/hru.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/hru.v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS)
	@ls -l $(VIEWS)

# ===============================================================
# Floorplan and scan check
# ===============================================================

# The clock tree stage stitches the chains again, so they are checked on
# the routed layout.
floorplan-check: $(PLACED_DEF) $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains-def $(FINAL_DEF) --netlist $(BUILD)/synth.v \
	    --settings flow/settings.tcl

# The check must fail on a layout with a pixel input moved to the east edge.
floorplan-check-test: $(PLACED_DEF)
	python3 tests/floorplan/bad_pin_side.py

.PHONY: floorplan pdn place cts route gds congestion flow views floorplan-check floorplan-check-test
