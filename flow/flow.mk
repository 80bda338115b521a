# ---------------------------------------------------------------
# flow.mk    Layout stages of hru, from netlist to placement
# ---------------------------------------------------------------

NUM_THREADS ?= 6
FLOW_SDC    ?= constraints/hru_func.sdc
PICTURE     ?= openroad

export NUM_THREADS FLOW_SDC

PLACED_DEF  := $(BUILD)/placed.def

# ===============================================================
# Input stamps
# ===============================================================

# Each stamp holds the hashes of a stage's inputs and is rewritten only
# when one of them changes, so a stage runs again only when its own
# inputs or an earlier stage's database changed.
define stamp
	@mkdir -p $(@D)
	@{ $(PNR) -version; echo "threads $(NUM_THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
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

$(BUILD)/1_floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/2_pdn.inputs: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))

$(BUILD)/3_place.inputs: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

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

# OpenROAD draws the picture, from the DEF.
$(BUILD)/placed.png: $(PLACED_DEF) flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

floorplan: $(BUILD)/1_floorplan.odb
pdn:       $(BUILD)/2_pdn.odb
place:     $(BUILD)/3_place.odb $(BUILD)/placed.png
flow:      place

# ===============================================================
# Floorplan and scan check
# ===============================================================

floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(BUILD)/synth.v \
	    --settings flow/settings.tcl

# The check must fail on a layout with a pixel input moved to the east edge.
floorplan-check-test: $(PLACED_DEF)
	python3 tests/floorplan/bad_pin_side.py

.PHONY: floorplan pdn place flow floorplan-check floorplan-check-test
