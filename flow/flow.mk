# ----------------------------------------------------------------------------
# flow.mk  --  Kit, synthesis, floorplan and placement stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Locations and tools
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
KIT_SOURCE    ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR       ?= $(BUILD)/kit
FLOW_OUT      ?= $(BUILD)/flow
FLOW_REPORTS  := $(FLOW_OUT)/reports
FLOW_LOGS     := $(FLOW_OUT)/logs
FLOW_STAMPS   := $(FLOW_OUT)/stamps

YOSYS         ?= yosys
OPENROAD      ?= openroad -no_init -no_splash -exit
OPENROAD_PY   ?= openroad -no_splash -python -exit
PYTHON        ?= python3

DESIGN_TOP    ?= l2c_bank
RTL_FILES     ?= rtl/l2c_pkg.sv $(filter-out rtl/l2c_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC      ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc
MACROS        := fakeram_256x128 fakeram7_64x256

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------

SYNTH_VT      := LVT
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ABC's delay target in ps, 60% of the 937 ps period. Its gate delays have no
# wire or fanout load, so the rest of the period is kept for placed wires.
SYNTH_DELAY   := 560

# ----------------------------------------------------------------------------
# Floorplan settings
# ----------------------------------------------------------------------------

# Flavours that OpenROAD reads. Synthesis maps to LVT alone and timing repair
# may swap critical cells to SLVT (the specification allows 25% of cells).
FLOW_VT               := LVT SLVT

# Core of the outline fixed at RTL freeze (run r08), width and height in um.
# Utilization and aspect are the targets that the floorplan check holds it to.
CORE_SIZE             := 189.162 236.520
CORE_UTILIZATION      := 0.56
CORE_ASPECT           := 1.25
UTILIZATION_TOLERANCE := 0.005
MACRO_HALO            := 2.0
SOUTH_PIN_PITCH       := 0.288
HOLD_BUFFERS_PER_PIN  := 5
HOLD_BUFFER_DENSITY   := 0.5
CHANNEL_ROUTE_SHARE   := 0.5
WEST_REGION_SHARE     := 0.5
DATA_MACRO_NAME       := g_group[G].g_slice[S]
TAG_MACRO_NAME        := g_macro[H]
SIGNAL_LAYERS         := M1 M7
SUPPLY_TOP_LAYERS     := M8 M9
TAP_DISTANCE          := 25

# ----------------------------------------------------------------------------
# Placement settings
# ----------------------------------------------------------------------------

PLACE_DENSITY         := 0.60
PORT_BUFFER           := BUFx2_ASAP7_75t_L

export KIT_DIR FLOW_OUT FLOW_REPORTS THREADS DESIGN_TOP RTL_FILES FUNC_SDC SHIFT_SDC MACROS
export SYNTH_VT DONT_USE SYNTH_DELAY
export FLOW_VT CORE_SIZE CORE_UTILIZATION CORE_ASPECT UTILIZATION_TOLERANCE MACRO_HALO HOLD_BUFFERS_PER_PIN
export SOUTH_PIN_PITCH HOLD_BUFFER_DENSITY CHANNEL_ROUTE_SHARE WEST_REGION_SHARE DATA_MACRO_NAME TAG_MACRO_NAME
export SIGNAL_LAYERS SUPPLY_TOP_LAYERS TAP_DISTANCE PLACE_DENSITY PORT_BUFFER

SYNTH_SETTINGS     = $(DESIGN_TOP) $(SYNTH_VT) $(DONT_USE) $(SYNTH_DELAY) $(MACROS)
FLOORPLAN_SETTINGS = $(SYNTH_SETTINGS) $(FLOW_VT) $(CORE_SIZE) $(CORE_UTILIZATION) $(CORE_ASPECT) $(MACRO_HALO) $(SOUTH_PIN_PITCH) \
                     $(HOLD_BUFFERS_PER_PIN) $(HOLD_BUFFER_DENSITY) $(CHANNEL_ROUTE_SHARE) \
                     $(WEST_REGION_SHARE) $(DATA_MACRO_NAME) $(TAG_MACRO_NAME) $(SIGNAL_LAYERS) \
                     $(SUPPLY_TOP_LAYERS) $(TAP_DISTANCE) $(THREADS)
PLACE_SETTINGS     = $(FLOORPLAN_SETTINGS) $(PLACE_DENSITY) $(PORT_BUFFER)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's settings and input files, and is
# rewritten only when that hash changes. Stages depend on stamps, never on the
# dates of their sources, so a fresh checkout redoes nothing.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; sha256sum $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: flow_always
flow_always:

$(KIT_DIR).sha256: flow_always
	$(call write_stamp,$@,$(KIT_SOURCE),flow/kit.sh $$(find $(KIT_SOURCE) -type f | sort))

$(FLOW_STAMPS)/synth.sha256: $(KIT_DIR)/MANIFEST flow_always
	$(call write_stamp,$@,$(SYNTH_SETTINGS),$(KIT_DIR)/MANIFEST flow/synth.tcl flow/dff_map.v flow/cell_count.py $(RTL_FILES))

FLOORPLAN_SCRIPTS := flow/common.tcl flow/link.tcl flow/scan_swap.py flow/floorplan.tcl \
                     flow/macro_place.py flow/pin_place.py flow/power_grid.tcl flow/picture.tcl

$(FLOW_STAMPS)/floorplan.sha256: $(FLOW_OUT)/1_synth.v flow_always
	$(call write_stamp,$@,$(FLOORPLAN_SETTINGS),$(FLOW_OUT)/1_synth.v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS))

$(FLOW_STAMPS)/global.sha256: $(FLOW_OUT)/2_floorplan.odb flow_always
	$(call write_stamp,$@,$(PLACE_SETTINGS),$(FLOW_OUT)/2_floorplan.odb $(FUNC_SDC) flow/common.tcl flow/global_place.tcl)

PLACE_SCRIPTS := flow/common.tcl flow/place.tcl flow/timing_report.tcl flow/picture.tcl \
                 flow/cell_count.py flow/check_floorplan.py

$(FLOW_STAMPS)/place.sha256: $(FLOW_OUT)/3_1_global.odb flow_always
	$(call write_stamp,$@,$(PLACE_SETTINGS),$(FLOW_OUT)/3_1_global.odb $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_SCRIPTS))

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

.PHONY: kit
kit: $(KIT_DIR)/MANIFEST

$(KIT_DIR)/MANIFEST: $(KIT_DIR).sha256
	bash flow/kit.sh $(KIT_SOURCE) $(KIT_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(FLOW_OUT)/1_synth.v

$(FLOW_OUT)/1_synth.v: $(FLOW_STAMPS)/synth.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	$(YOSYS) -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/cell_count.py $(FLOW_OUT)/1_synth.tmp.v "Synthesized netlist" > $(FLOW_REPORTS)/synth_stat.txt
	cat $(FLOW_REPORTS)/synth_stat_yosys.txt >> $(FLOW_REPORTS)/synth_stat.txt
	mv $(FLOW_OUT)/1_synth.tmp.v $@

# Cells by unit from a synthesis that keeps the hierarchy, with the same
# libraries, flip-flop map and ABC script. It also compares its total with the
# flat netlist of the same sources, so it runs after that synthesis.
.PHONY: unit-size
unit-size: $(FLOW_OUT)/1_synth.v
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	$(YOSYS) -q -l $(FLOW_LOGS)/1_unit_size.log -c flow/unit_size.tcl
	@cat $(FLOW_REPORTS)/synth_units.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(FLOW_OUT)/2_floorplan.odb

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	NETLIST=$(FLOW_OUT)/1_synth.v OUTPUT_DB=$(FLOW_OUT)/2_1_link.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/2_1_link.log flow/link.tcl
	INPUT_DB=$(FLOW_OUT)/2_1_link.odb OUTPUT_DB=$(FLOW_OUT)/2_2_scan.odb \
	    bash flow/logged.sh $(FLOW_LOGS)/2_2_scan_swap.log $(OPENROAD_PY) flow/scan_swap.py
	INPUT_DB=$(FLOW_OUT)/2_2_scan.odb OUTPUT_DB=$(FLOW_OUT)/2_3_core.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/2_3_floorplan.log flow/floorplan.tcl
	INPUT_DB=$(FLOW_OUT)/2_3_core.odb OUTPUT_DB=$(FLOW_OUT)/2_4_macros.odb \
	    bash flow/logged.sh $(FLOW_LOGS)/2_4_macro_place.log $(OPENROAD_PY) flow/macro_place.py
	INPUT_DB=$(FLOW_OUT)/2_4_macros.odb OUTPUT_DB=$(FLOW_OUT)/2_5_pins.odb \
	    bash flow/logged.sh $(FLOW_LOGS)/2_5_pin_place.log $(OPENROAD_PY) flow/pin_place.py
	INPUT_DB=$(FLOW_OUT)/2_5_pins.odb OUTPUT_DB=$(FLOW_OUT)/2_floorplan.tmp.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/2_6_power_grid.log flow/power_grid.tcl
	INPUT_DB=$(FLOW_OUT)/2_floorplan.tmp.odb IMAGE=$(FLOW_REPORTS)/floorplan.png VIEW=floorplan \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_LOGS)/2_7_picture.log flow/picture.tcl
	mv $(FLOW_OUT)/2_floorplan.tmp.odb $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

.PHONY: global place
global: $(FLOW_OUT)/3_1_global.odb
place: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/3_1_global.odb: $(FLOW_STAMPS)/global.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FLOW_OUT)/2_floorplan.odb OUTPUT_DB=$(FLOW_OUT)/3_1_global.tmp.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/3_1_global_place.log flow/global_place.tcl
	mv $(FLOW_OUT)/3_1_global.tmp.odb $@

$(FLOW_OUT)/3_place.odb: $(FLOW_STAMPS)/place.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FLOW_OUT)/3_1_global.odb OUTPUT_DB=$(FLOW_OUT)/3_place.tmp.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/3_2_place.log flow/place.tcl
	INPUT_DB=$(FLOW_OUT)/3_place.tmp.odb MODE=func SDC=$(FUNC_SDC) \
	    $(OPENROAD) -log $(FLOW_LOGS)/3_3_timing_func.log flow/timing_report.tcl
	INPUT_DB=$(FLOW_OUT)/3_place.tmp.odb MODE=shift SDC=$(SHIFT_SDC) \
	    $(OPENROAD) -log $(FLOW_LOGS)/3_4_timing_shift.log flow/timing_report.tcl
	$(OPENROAD_PY) flow/cell_count.py $(FLOW_OUT)/3_place.tmp.odb "Placed database" \
	    > $(FLOW_REPORTS)/place_cells.txt
	INPUT_DB=$(FLOW_OUT)/3_place.tmp.odb IMAGE=$(FLOW_REPORTS)/place.png VIEW=place \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_LOGS)/3_5_picture.log flow/picture.tcl
	INPUT_DB=$(FLOW_OUT)/3_place.tmp.odb \
	    bash flow/logged.sh $(FLOW_REPORTS)/check_floorplan.txt $(OPENROAD_PY) flow/check_floorplan.py
	mv $(FLOW_OUT)/3_place.tmp.odb $@

# ----------------------------------------------------------------------------
# Floorplan check on a bad input
# ----------------------------------------------------------------------------

# A copy of the placed database with one data macro turned and one west pin
# moved to the east edge. The check must reject it.
.PHONY: check_floorplan_bad
check_floorplan_bad: $(FLOW_OUT)/3_place.odb
	INPUT_DB=$< OUTPUT_DB=$(FLOW_OUT)/bad_floorplan.odb $(OPENROAD_PY) flow/break_floorplan.py
	@if INPUT_DB=$(FLOW_OUT)/bad_floorplan.odb $(OPENROAD_PY) flow/check_floorplan.py \
	        > $(FLOW_REPORTS)/check_floorplan_bad.txt 2>&1; then \
	    cat $(FLOW_REPORTS)/check_floorplan_bad.txt; \
	    echo "check_floorplan_bad: the check passed a bad floorplan"; exit 1; \
	else \
	    cat $(FLOW_REPORTS)/check_floorplan_bad.txt; \
	    echo "check_floorplan_bad: the check failed as expected"; \
	fi

# ----------------------------------------------------------------------------
# Constraint and floorplan checks (continuous integration: floorplan)
# ----------------------------------------------------------------------------

# Both modes read their SDC with unmatched names as errors and stop on any
# unconstrained endpoint; the floorplan check holds the outline, keep-outs,
# pin sides, macro orientation and layers to their targets. Continuous
# integration runs them on the floorplan, where the constraints, macros, pins
# and taps are final, because global placement alone takes about 14 minutes;
# their timing figures there are without placement and only the constraint
# checks count. global_checks runs the same on the globally placed database.
.PHONY: floorplan_checks global_checks
define stage_checks
	@mkdir -p $(FLOW_OUT)/reports/$(2)
	INPUT_DB=$(1) MODE=func SDC=$(FUNC_SDC) FLOW_REPORTS=$(FLOW_OUT)/reports/$(2) \
	    $(OPENROAD) -log $(FLOW_LOGS)/$(2)_timing_func.log flow/timing_report.tcl
	INPUT_DB=$(1) MODE=shift SDC=$(SHIFT_SDC) FLOW_REPORTS=$(FLOW_OUT)/reports/$(2) \
	    $(OPENROAD) -log $(FLOW_LOGS)/$(2)_timing_shift.log flow/timing_report.tcl
	INPUT_DB=$(1) bash flow/logged.sh $(FLOW_REPORTS)/check_floorplan_$(2).txt $(OPENROAD_PY) flow/check_floorplan.py
endef

floorplan_checks: $(FLOW_OUT)/2_floorplan.odb
	$(call stage_checks,$<,floorplan)

global_checks: $(FLOW_OUT)/3_1_global.odb
	$(call stage_checks,$<,global)
