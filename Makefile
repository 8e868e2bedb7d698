# ----------------------------------------------------------------------
# Makefile    Build, layout and sign-off of duitama_agc
# ----------------------------------------------------------------------

DESIGN_TOP := duitama_agc
THREADS    := 4

include tools/tools.mk

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# Behavioral macro models serve simulation only; synthesis takes the macros
# from their Liberty views.
RTL_MODELS := $(wildcard rtl/models/*)
RTL_FILES  ?= $(filter-out $(RTL_MODELS),$(wildcard rtl/*.sv rtl/*/*.sv))

SDC_FUNC   := constraints/func.sdc
SDC_SHIFT  := constraints/shift.sdc

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

# The kit's platform, where the environment does not name it
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# RVT first and LVT where timing needs it; SLVT stays out until a run
# shows a path that LVT cannot close.
VT_FLAVORS := RVT LVT
VT_TAG_RVT := R
VT_TAG_LVT := L
VT_TAG_SLVT := SL

# $(call kit_libs,CORNER): SS, TT or FF
kit_libs = $(foreach vt,$(VT_FLAVORS), \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

MACROS     := fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)

# Small cells of the kit crowd pin access, DFFHQx4 has no scan twin, and
# scan flops come in by the swap after the floorplan.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*
DONT_USE_PNR   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*

export DESIGN_TOP THREADS RTL_FILES SDC_FUNC SDC_SHIFT PLATFORM_DIR
export MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS DONT_USE_SYNTH DONT_USE_PNR
export LIB_SLOW := $(call kit_libs,SS)
export LIB_FAST := $(call kit_libs,FF)
export LIB_TYPICAL := $(call kit_libs,TT)

# ----------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------

# Trial synthesis at another tap count: make synth TAPS=4 SYNTH_DIR=build/synth/taps4
TAPS ?=
export TAPS

export SYNTH_DIR := build/synth
export FLOW_DIR  := build/flow
NETLIST          := $(SYNTH_DIR)/$(DESIGN_TOP).v
export NETLIST

$(SYNTH_DIR) $(FLOW_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl | $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call run_synthesis,$(SYNTH_DIR)/synth.log)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Each stage reads the database of the stage before it, so make restarts
# from the first stage whose script or input changed.
LAYOUT_COMMON := flow/setup.tcl $(SDC_FUNC)

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl $(NETLIST) $(LAYOUT_COMMON) | $(FLOW_DIR)
	$(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_power.odb: flow/power.tcl $(FLOW_DIR)/1_floorplan.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/power.tcl,$(FLOW_DIR)/2_power.log)

$(FLOW_DIR)/3_scan.odb: flow/scan.tcl $(FLOW_DIR)/2_power.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/scan.tcl,$(FLOW_DIR)/3_scan.log)

$(FLOW_DIR)/4_global.odb: flow/global_place.tcl $(FLOW_DIR)/3_scan.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/global_place.tcl,$(FLOW_DIR)/4_global.log)

$(FLOW_DIR)/5_repair.odb: flow/repair.tcl $(FLOW_DIR)/4_global.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/repair.tcl,$(FLOW_DIR)/5_repair.log)

$(FLOW_DIR)/6_detail.odb: flow/detail_place.tcl $(FLOW_DIR)/5_repair.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/detail_place.tcl,$(FLOW_DIR)/6_detail.log)

.PHONY: floorplan power place
floorplan: $(FLOW_DIR)/1_floorplan.odb
power:     $(FLOW_DIR)/2_power.odb
place:     $(FLOW_DIR)/6_detail.odb

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# The open layout viewer draws the placed DEF, since the layout tool draws
# no pictures and its database is its own. Cells are drawn only at 0.25 um
# a pixel or finer, so the picture is cut to eight colors to stay small.
doc/layout.png: flow/picture.tcl $(FLOW_DIR)/6_detail.odb
	PICTURE_DEF=$(FLOW_DIR)/6_detail.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	convert $@ -dither None -colors 8 $@

.PHONY: picture
picture: doc/layout.png

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------

# CI holds the global placement to the plan; after detailed placement the
# same check takes PLACED_DEF=$(FLOW_DIR)/6_detail.def.
PLACED_DEF ?= $(FLOW_DIR)/4_global.def

.PHONY: check-floorplan check-floorplan-case
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|      )|passed, " $(FLOW_DIR)/check_floorplan.log; exit $$status

# The check must fail on a layout with a turned macro and a pin on the
# wrong edge.
check-floorplan-case: $(PLACED_DEF)
	BAD_DEF_IN=$(PLACED_DEF) BAD_DEF_OUT=$(FLOW_DIR)/case_bad.def \
	    openroad -exit -no_init tests/cases/floorplan_bad.tcl > $(FLOW_DIR)/case_bad.log 2>&1 || { tail -20 $(FLOW_DIR)/case_bad.log; exit 1; }
	CHECK_DEF=$(FLOW_DIR)/case_bad.def openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/check_case_bad.log 2>&1; \
	    status=$$?; grep -E "^FAIL|passed, " $(FLOW_DIR)/check_case_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan-case: the check passed a bad layout"; exit 1; fi; \
	    grep -q "^FAIL  macro/.*side" $(FLOW_DIR)/check_case_bad.log && grep -q "^FAIL  pin/.*edge" $(FLOW_DIR)/check_case_bad.log && \
	    echo "check-floorplan-case: the bad layout failed as it should"

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The last netlist of the CI flow against the RTL, in the functional mode
.PHONY: equiv
equiv: $(FLOW_DIR)/4_global.odb
	$(call run_equivalence,$(FLOW_DIR)/4_global.v,build/equiv)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/duitama_agc.toml

.PHONY: early signoff
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff: place picture
	signoff run $(SIGNOFF_CONFIG)

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------

.PHONY: ci ci-signoff ci-flow
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_ci

# The flow through global placement stops on an untimed endpoint, a
# constraint that matches nothing, an illegal macro or an open supply.
ci-flow: $(FLOW_DIR)/4_global.odb

ci: ci-signoff ci-flow equiv early check-floorplan check-floorplan-case
$(FLOW_DIR)/4_global.def: $(FLOW_DIR)/4_global.odb
$(FLOW_DIR)/6_detail.def: $(FLOW_DIR)/6_detail.odb

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------

IR_STAGE ?= 6_detail
export IR_STAGE

.PHONY: ir-drop
ir-drop: $(FLOW_DIR)/$(IR_STAGE).odb flow/ir_drop.tcl
	$(call run_layout,flow/ir_drop.tcl,$(FLOW_DIR)/ir_drop.log)
	grep -E "Worst|Average|Percentage|IR drop" $(FLOW_DIR)/ir_drop.log
