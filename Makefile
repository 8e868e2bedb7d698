# ----------------------------------------------------------------------
# Makefile    Build, layout and sign-off of duitama_agc
# ----------------------------------------------------------------------

DESIGN_TOP := duitama_agc
THREADS    := 4

.DEFAULT_GOAL := ci

include tools/tools.mk
include model/model.mk

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# Behavioral macro models serve simulation only; synthesis takes the macros
# from their Liberty views.
RTL_MODELS := $(wildcard rtl/models/*)
SOURCE_RTL := $(filter-out $(RTL_MODELS),$(wildcard rtl/*.sv rtl/*/*.sv))

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# Each speed grade keeps its settings in one file: the RTL it builds, its
# constraints, flavor policy, clock cells, build folders, sign-off
# configuration and figure bands. 1125 builds releases 1.0 and 1.1, 1250
# the 1.25 GHz grade of release 1.2 (make GRADE=1250 TARGET).
GRADE ?= 1125
include grades/$(GRADE).mk

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

# The kit's platform, where the environment does not name it
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# The grade's flavors (VT_FLAVORS), the first of them for the flops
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
# scan flops come in by the swap after the floorplan. The grade adds the
# cells that its flavor policy keeps out.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* $(GRADE_DONT_USE_SYNTH)
DONT_USE_PNR   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* $(GRADE_DONT_USE_PNR)
export DONT_USE_EARLY EARLY_UNTIL

# Fillers of every flavor, since each flavor's implant needs its own
export FILL_CELLS := $(foreach vt,$(VT_FLAVORS),FILLER_ASAP7_75t_$(VT_TAG_$(vt)) FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)))

export DESIGN_TOP THREADS RTL_FILES SDC_FUNC SDC_SHIFT PLATFORM_DIR GRADE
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

export SYNTH_DIR FLOW_DIR
NETLIST          := $(SYNTH_DIR)/$(DESIGN_TOP).v
export NETLIST

$(SYNTH_DIR) $(FLOW_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl grades/$(GRADE).mk | $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call run_synthesis,$(SYNTH_DIR)/synth.log)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The outline, macro places, pin edges and edge bands of a build stand in
# its plan (FLOORPLAN_PLAN): the 1.5:1 core of releases 1.0 to 1.5.1
# unless the grade names another.
FLOORPLAN_PLAN ?= flow/plan_wide.tcl
export FLOORPLAN_PLAN

# Each stage reads the database of the stage before it, so make restarts
# from the first stage whose script or input changed.
LAYOUT_COMMON := flow/setup.tcl flow/checks.tcl $(SDC_FUNC) grades/$(GRADE).mk $(LAYOUT_TIMER) $(GRADE_LAYOUT_INPUTS) \
                 $(FLOORPLAN_PLAN)

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl $(NETLIST) $(LAYOUT_COMMON) $(PIN_POSITIONS) | $(FLOW_DIR)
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

$(FLOW_DIR)/7_cts.odb: flow/cts.tcl $(FLOW_DIR)/6_detail.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/cts.tcl,$(FLOW_DIR)/7_cts.log)

$(FLOW_DIR)/8_global_route.odb: flow/global_route.tcl $(FLOW_DIR)/7_cts.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/global_route.tcl,$(FLOW_DIR)/8_global_route.log)

$(FLOW_DIR)/9_final.odb: flow/detail_route.tcl $(FLOW_DIR)/8_global_route.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/detail_route.tcl,$(FLOW_DIR)/9_final.log)

$(FLOW_DIR)/9_final.def $(FLOW_DIR)/9_final.v: $(FLOW_DIR)/9_final.odb

.PHONY: floorplan power place cts route
floorplan: $(FLOW_DIR)/1_floorplan.odb
power:     $(FLOW_DIR)/2_power.odb
place:     $(FLOW_DIR)/6_detail.odb
cts:       $(FLOW_DIR)/7_cts.odb
route:     $(FLOW_DIR)/9_final.odb

# ----------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------

# Setup slack at SS by path class of one stage, as the specification's
# 1.25 GHz grade sorts it: make path-classes CLASSES_STAGE=6_detail, with
# CLASSES_PROPAGATED=1 after the tree, CLASSES_WIRES=global_routing after
# global routing and CLASSES_WIRES=extracted on the final stage. The
# report reads the stage as it stands and never starts the flow.
CLASSES_STAGE ?= 6_detail

.PHONY: path-classes
path-classes: | $(FLOW_DIR)/$(CLASSES_STAGE).odb
	export CLASSES_STAGE=$(CLASSES_STAGE); \
	    $(call run_layout,scripts/path_classes.tcl,$(FLOW_DIR)/classes_$(CLASSES_STAGE).log)
	sed -n '/^CLASSES/,$$p' $(FLOW_DIR)/classes_$(CLASSES_STAGE).log

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Repair of the routed layout in place, in at most ECO_ROUNDS rounds (3)
# that stop once nothing is left to fix. For a trial on a clean layout,
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) count the endpoints under them
# as violations.
$(FLOW_DIR)/10_eco.odb: flow/eco.tcl $(FLOW_DIR)/9_final.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/eco.tcl,$(FLOW_DIR)/10_eco.log)

$(FLOW_DIR)/10_eco.def $(FLOW_DIR)/10_eco.v: $(FLOW_DIR)/10_eco.odb

.PHONY: eco
eco: $(FLOW_DIR)/10_eco.odb

# ----------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------

# Flavor, size and buffer recovery on the routed layout after the ECO
# stage, for a build whose settings name it as the final stage.
$(FLOW_DIR)/11_recover.odb: flow/recover_power.tcl $(FLOW_DIR)/10_eco.odb $(LAYOUT_COMMON)
	$(call run_layout,flow/recover_power.tcl,$(FLOW_DIR)/11_recover.log)

$(FLOW_DIR)/11_recover.def $(FLOW_DIR)/11_recover.v: $(FLOW_DIR)/11_recover.odb

.PHONY: recover
recover: $(FLOW_DIR)/11_recover.odb

# The last stage of the build (FINAL_STAGE of its settings, else the ECO
# stage) gives the final layout, for the GDS, the pictures, the views and
# sign-off.
FINAL_STAGE ?= 10_eco
FINAL := $(FLOW_DIR)/$(FINAL_STAGE)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The layout viewer finds the LEFs of the kit's technology file relative
# to the DEF, so the stream takes a copy that names them in full. The
# fake SRAMs have no layout and stay empty cells.
GDS       := $(FLOW_DIR)/$(DESIGN_TOP).gds
CELL_GDS  := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
LAYOUT_TECH := $(FLOW_DIR)/asap7.lyt

$(LAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt | $(FLOW_DIR)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|' $< > $@

# $(call stream_gds,DEF,GDS,LOG)
define stream_gds
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(1) \
    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(LAYOUT_TECH) -rd out_file=$(2) \
    -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 || { tail -20 $(3); rm -f $(2); exit 1; }
! grep -q "ERROR" $(3) || { grep ERROR $(3) | head; rm -f $(2); exit 1; }
endef

$(GDS): $(FINAL).def $(LAYOUT_TECH)
	$(call stream_gds,$(FINAL).def,$@,$(FLOW_DIR)/gds.log)

.PHONY: gds
gds: $(GDS)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# Both pictures are drawn from the routed DEF, since the layout tool draws
# no pictures and its database is its own. The floorplan script writes a
# raster of the cells colored by unit and an ImageMagick drawing of the
# outlines, names and legend over it.

# $(call draw_floorplan,DEF,PNG,FOLDER)
define draw_floorplan
mkdir -p $(3)
python3 flow/picture_floorplan.py --def $(1) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
    --raster $(abspath $(3))/cells.ppm --draw $(3)/floorplan.mvg \
    > $(3)/floorplan.log 2>&1 || { tail -20 $(3)/floorplan.log; exit 1; }
convert mvg:$(3)/floorplan.mvg +dither -colors 64 PNG8:$(2)
endef

$(PICTURE_FLOORPLAN): flow/picture_floorplan.py $(FINAL).def
	$(call draw_floorplan,$(FINAL).def,$@,$(PICTURE_DIR))

# The open layout viewer draws cells only at 0.25 um a pixel or finer, so
# the routed view is cut to eight colors to stay small.
# $(call draw_routed,DEF,PNG,FOLDER)
define draw_routed
mkdir -p $(3)
PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init flow/picture_routed.tcl > $(3)/routed.log 2>&1 || { tail -20 $(3)/routed.log; exit 1; }
convert $(2) -dither None -colors 8 $(2)
endef

$(PICTURE_ROUTED): flow/picture_routed.tcl $(FINAL).def
	$(call draw_routed,$(FINAL).def,$@,$(PICTURE_DIR))

.PHONY: picture
picture: $(PICTURE_FLOORPLAN) $(PICTURE_ROUTED)

# A floorplan trial of the grade: the layout to global routing in a
# folder of its own, with the trial's settings on the command line, and
# the picture of its placement: make GRADE=square floorplan-trial
# TRIAL=north_east SQUARE_LOG=north_east writes doc/layout_square_trial_north_east.png.
TRIAL     ?=
TRIAL_DIR := build/$(GRADE)_trial_$(TRIAL)

.PHONY: floorplan-trial
floorplan-trial:
	test -n "$(TRIAL)" || { echo "floorplan-trial: name the trial (TRIAL)"; exit 1; }
	$(MAKE) --no-print-directory FLOW_DIR=$(TRIAL_DIR)/flow -o $(NETLIST) $(TRIAL_DIR)/flow/8_global_route.odb
	$(call draw_floorplan,$(TRIAL_DIR)/flow/7_cts.def,doc/layout_$(GRADE)_trial_$(TRIAL).png,$(TRIAL_DIR)/picture)
	grep -E "GRT-9010|^slack|insertion: clk_core" $(TRIAL_DIR)/flow/8_global_route.log
	grep -c "violation type" $(TRIAL_DIR)/flow/8_congestion.rpt

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------

# CI checks the global placement against the floorplan. After detailed
# placement the same check takes PLACED_DEF=$(FLOW_DIR)/6_detail.def.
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

# Each mutant of tests/cases/mutants against the original RTL, module by
# module after the same reset, then behind the reset synchronizer, and the
# whole design where neither proves it. An undecided proof is recorded as
# such and does not fail the target. A proof that cannot run fails it, and
# so does a control mutant that is not found to differ. Ten cases took 49
# minutes, most of them in whole-design proofs of up to 10 minutes each,
# so CI leaves it out. MUTANT_ARGS passes options, such as --only
# with a few patch names (the control among them) or --no-design.
MUTANT_DIR        := build/mutant_proofs
MUTANT_CONTROL    := round_tie_up
MUTANT_RESET_SYNC := agc_reset_sync
MUTANT_ARGS       ?=

.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(MUTANT_DIR)
	python3 tools/mutant_proofs.py tests/cases/mutants $(MUTANT_DIR) --control $(MUTANT_CONTROL) \
	    --reset-sync $(MUTANT_RESET_SYNC) $(MUTANT_ARGS)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# A whole run takes tens of minutes and up to 36 GB; SIGNOFF_OUT names
# its folder where another run's must stay.
SIGNOFF_OUT ?=

.PHONY: early signoff signoff-base
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The views are built first, so that sign-off holds the committed
# abstracts to them. The project's own checks, those of the views among
# them, run on the routed layout after the sign-off command, whatever its
# verdict, and the target fails if either fails.
# SIGNOFF_ARGS passes options of the command, such as --record or
# --release.
FINAL_CHECKS := SCAN_NETLIST=$(FINAL).v RESET_NETLIST=$(FINAL).v \
                FIGURE_DEF=$(FINAL).def FIGURE_DB=$(FINAL).odb FIGURE_SPEF=$(FINAL).spef \
                CLOCK_GATING_NETLIST=$(FINAL).v

signoff-base: $(GRADE_DESIGN) $(NETLIST) $(FINAL).def $(GDS) picture views
	$(SIGNOFF_SERIAL) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)); verdict=$$?; \
	    $(MAKE) --no-print-directory checks checks-cases views-checks $(FINAL_CHECKS); checks=$$?; \
	    [ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# Release 1.0 with its ECO, the 1.25 GHz grade, the low-power build,
# release 1.4, release 1.5 with its two metal ECOs, and release 2.0 go side by
# side in six jobs, each building its layouts at THREADS and then signing them off.
# Within a job the targets run in turn (-j1),
# because the views take the layout as it stands and do not start it. The
# sign-off command runs one at a time, since each run takes most of the
# memory (SIGNOFF_SERIAL holds a lock), while the other jobs go on
# building or checking. The patched copies that the builds read, and
# release 1.1's netlist that the gate figures read, are made first, so
# that no two jobs write one at once. Every
# configuration is signed off whatever the verdict of another.
SIGNOFF_LOCK   := build/signoff.lock
SIGNOFF_SERIAL  = mkdir -p build && flock $(SIGNOFF_LOCK)
SIDE_BY_SIDE    = --no-print-directory -j1 -o $(GAIN_LIMIT_DESIGN) -o $(CLOCK_GATING_DESIGN) -o $(SPARE_CELLS_DESIGN) \
                  -o $(GAIN_STROBE_DESIGN) -o $(RESET_STROBE_DESIGN) -o $(GAIN_LIMIT_NETLIST)

.PHONY: signoff signoff-1125 signoff-1250 signoff-lp signoff-gated signoff-spare signoff-square
signoff:
	$(MAKE) --no-print-directory gain-limit-source clock-gating-source spare-cells-source gain-strobe-source reset-strobe-source \
	    $(GAIN_LIMIT_NETLIST)
	$(MAKE) --no-print-directory -j6 -k -Orecurse signoff-1125 signoff-1250 signoff-lp signoff-gated signoff-spare signoff-square

signoff-1125:
	$(MAKE) $(SIDE_BY_SIDE) signoff-base; base=$$?; \
	    $(MAKE) $(SIDE_BY_SIDE) signoff-gain-limit; gain_limit=$$?; \
	    [ $$base -eq 0 ] && [ $$gain_limit -eq 0 ]

signoff-1250:
	$(MAKE) $(SIDE_BY_SIDE) GRADE=1250 signoff-base

signoff-lp:
	$(MAKE) $(SIDE_BY_SIDE) GRADE=lp signoff-base

signoff-gated:
	$(MAKE) $(SIDE_BY_SIDE) GRADE=gated signoff-base

signoff-spare:
	$(MAKE) $(SIDE_BY_SIDE) GRADE=spare signoff-base; base=$$?; \
	    $(MAKE) $(SIDE_BY_SIDE) GRADE=spare signoff-gain-strobe; gain_strobe=$$?; \
	    $(MAKE) $(SIDE_BY_SIDE) GRADE=spare signoff-reset-strobe; reset_strobe=$$?; \
	    [ $$base -eq 0 ] && [ $$gain_strobe -eq 0 ] && [ $$reset_strobe -eq 0 ]

signoff-square:
	$(MAKE) $(SIDE_BY_SIDE) GRADE=square signoff-base

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------

.PHONY: ci ci-signoff ci-flow ci-signoff-grade
ci-signoff: ci-signoff-gain-limit
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_ci
	$(MAKE) --no-print-directory GRADE=1250 ci-signoff-grade
	$(MAKE) --no-print-directory GRADE=lp ci-signoff-grade
	$(MAKE) --no-print-directory GRADE=gated ci-signoff-gated
	$(MAKE) --no-print-directory GRADE=spare ci-signoff-gated

# A build of release 1.1's function differs from it at most in its design
# description.
ci-signoff-grade: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff_ci_$(GRADE)

# Releases 1.4 and 1.5 have RTL of their own: the bench and coverage run
# on it too.
.PHONY: ci-signoff-gated
ci-signoff-gated: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff_ci_$(GRADE)

# The flow through global placement stops on an untimed endpoint, a
# constraint that matches nothing, an illegal macro or an open supply.
ci-flow: $(FLOW_DIR)/4_global.odb

# Revision 3's copy writes every vector file again (about five minutes),
# so it is made beside the other checks, which run in turn and never
# touch it, and its checks follow.
.PHONY: ci-main ci-main-in-turn ci-revision3
ci:
	$(MAKE) --no-print-directory -j2 ci-main-in-turn reset-strobe-source
	$(MAKE) --no-print-directory ci-revision3

ci-main-in-turn:
	$(MAKE) --no-print-directory -j1 ci-main

ci-main: ci-signoff ci-invariants ci-flow equiv early check-floorplan check-floorplan-case ci-checks clock-gating-checks \
    gain-strobe-checks

ci-revision3: reset-strobe-checks
	$(MAKE) --no-print-directory GRADE=square ci-signoff-grade
	$(MAKE) --no-print-directory GRADE=spare ci-signoff-reset-strobe

# The invariants on the RTL of releases 1.0, 1.1 and 1.4, and their bad
# cases on that of release 1.0
.PHONY: ci-invariants
ci-invariants: invariants invariants-cases gain-limit-invariants clock-gating-invariants

# The scan shift on the placed netlist and the four-state reset of the RTL,
# each with its bad case; the layout figures wait for the clock tree.
.PHONY: ci-checks
ci-checks: ci-flow
	$(MAKE) --no-print-directory check-scan check-scan-case check-reset-rtl check-reset-case SCAN_NETLIST=$(FLOW_DIR)/4_global.v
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

# The drop script also writes the feed points under the bump pads for
# sign-off's [power] table. A grade on an outline of its own commits them
# (FEED_POINTS), from the analysis of its floorplan: make GRADE=NAME
# ir-drop IR_STAGE=2_power feed-points.
FEED_POINTS ?=

.PHONY: feed-points
feed-points: $(FLOW_DIR)/power_sources.toml
	test -n "$(FEED_POINTS)" || { echo "feed-points: the grade names no FEED_POINTS file"; exit 1; }
	grep -q '^sources.VSS' $< && grep -q '^sources.VDD' $< || { echo "feed-points: $< lacks a rail"; exit 1; }
	{ printf '%s\n' '# ----------------------------------------------------------------------' \
	      '# $(notdir $(FEED_POINTS))    Supply feed points of the $(GRADE) die' \
	      '# ----------------------------------------------------------------------' '' \
	      '# Generated by make GRADE=$(GRADE) ir-drop IR_STAGE=2_power feed-points from' \
	      '# the feed points that flow/ir_drop.tcl finds under the bump pads. Do not edit.' '[power]'; \
	  cat $<; } > $(FEED_POINTS)

# ----------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------

# Scan shift, four-state reset and the figures that sign-off does not
# measure. Each check has a -case target that runs it on a bad input and
# passes only when the check fails there as it should.
# CHECK_DIR and the utilization band are the grade's.

# Limits of the specification, in percent and ps
SLVT_LIMIT        := 25
INSERTION_LIMIT   := 350

# Kit cells for gate-level simulation, every flavor
SIM_CELL_LIBS   := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*)
SIM_CELL_MODELS := $(CHECK_DIR)/cells/cells.v $(CHECK_DIR)/cells/icg.v $(wildcard tb/cells/*.sv)

# Repair resizes the clock gates, so every size and flavor gets the latch
# model of tb/cells under its own name.
$(CHECK_DIR)/cells/cells.v: $(CHECK_DIR)/cells/icg.v
	mkdir -p $(@D)
	$(call cell_models,$(SIM_CELL_LIBS),$@)

$(CHECK_DIR)/cells/icg.v: scripts/icg_models.py tb/cells/ICGx2_ASAP7_75t_L.sv
	mkdir -p $(@D)
	python3 scripts/icg_models.py $@ $(filter %SEQ_LVT_TT_nldm_220123.lib %SEQ_RVT_TT_nldm_220123.lib %SEQ_SLVT_TT_nldm_220123.lib,$(SIM_CELL_LIBS))

# $(call physical_cells,NETLIST,FILE): empty modules for the cells that a
# netlist places without connections (taps, fillers, decaps), which no
# Liberty view describes
physical_cells = awk '$$NF == "();" { print "module " $$1 "; endmodule" }' $(1) | sort -u > $(2)

# $(call expect_failure,COMMAND,LOG,PATTERN,COUNT): a check on a bad input
# must fail with COUNT or more FAIL lines, each matching the pattern.
define expect_failure
$(1) > $(2) 2>&1; status=$$?; grep -E '^(FIGURE|FAIL) ' $(2); \
    failures=$$(grep -c '^FAIL ' $(2)); strays=$$(grep '^FAIL ' $(2) | grep -cvE '$(3)'); \
    if [ $$status -eq 0 ] || [ $$failures -lt $(4) ] || [ $$strays -ne 0 ]; then \
        echo "$@: the check did not fail as it should on its bad input"; exit 1; fi; \
    echo "$@: the bad input failed as it should"
endef

# A grade that holds its clock flavor also counts its clock cells.
.PHONY: checks checks-cases
checks:       check-scan check-reset check-figures $(if $(CLOCK_VT_KEEP),check-clock-flavour) $(GRADE_CHECKS)
checks-cases: check-scan-case check-reset-case check-figures-case $(if $(CLOCK_VT_KEEP),check-clock-flavour-case) $(GRADE_CHECKS_CASES)

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# The chains are traced through the netlist, and a pattern is shifted
# through all nine at once. The lengths are those that the stitch printed.
# SCAN_NETLIST takes the routed netlist once it exists.
SCAN_NETLIST ?= $(FLOW_DIR)/6_detail.v
SCAN_DIR     ?= $(CHECK_DIR)/scan
STITCH_LOG   ?= $(FLOW_DIR)/4_global.log

.PHONY: check-scan check-scan-case
check-scan: $(SCAN_NETLIST) $(CHECK_DIR)/cells/cells.v
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.svh
	$(call physical_cells,$(SCAN_NETLIST),$(SCAN_DIR)/physical_cells.v)
	printf '%s\n' $(SIM_CELL_MODELS) $(SCAN_DIR)/physical_cells.v $(RTL_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --stitch-log $(STITCH_LOG) --out $(SCAN_DIR); traced=$$?; \
	    $(call run_simulation,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/shift.log,-nospecify +incdir+$(SCAN_DIR)); \
	    shifted=$$?; [ $$traced -eq 0 ] && [ $$shifted -eq 0 ]

# The check must fail on a netlist whose chain 3 is cut in the middle.
check-scan-case: $(SCAN_NETLIST) $(CHECK_DIR)/cells/cells.v
	mkdir -p $(CHECK_DIR)/scan_case
	python3 tests/cases/scan_cut_link.py $(SCAN_NETLIST) $(CHECK_DIR)/scan_case/cut.v
	$(call expect_failure,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(CHECK_DIR)/scan_case/cut.v SCAN_DIR=$(CHECK_DIR)/scan_case,$(CHECK_DIR)/scan_case/check.log,^FAIL  chain 3:,2)

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

# The RTL, and the placed netlist from X with the kit's cell models.
# RESET_RTL names the folder of the RTL under test.
RESET_RTL     ?= rtl
RESET_DIR     ?= $(CHECK_DIR)/reset
RESET_NETLIST ?= $(FLOW_DIR)/6_detail.v
RESET_SOURCES  = $(filter %_pkg.sv,$(wildcard $(RESET_RTL)/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(RESET_RTL)/*.sv))

.PHONY: check-reset check-reset-rtl check-reset-netlist check-reset-case
check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(CHECK_DIR)/cells/cells.v
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(RESET_SOURCES) $(RTL_MODELS) $(SIM_CELL_MODELS) tests/reset_x_tb.sv > $(RESET_DIR)/rtl.f
	$(call run_simulation,$(RESET_DIR)/rtl.f,reset_x_tb,$(RESET_DIR)/rtl.log)

check-reset-netlist: $(RESET_NETLIST) $(CHECK_DIR)/cells/cells.v
	mkdir -p $(RESET_DIR)
	$(call physical_cells,$(RESET_NETLIST),$(RESET_DIR)/physical_cells.v)
	printf '%s\n' $(SIM_CELL_MODELS) $(RESET_DIR)/physical_cells.v $(RTL_MODELS) $(RESET_NETLIST) tests/reset_x_tb.sv > $(RESET_DIR)/netlist.f
	$(call run_simulation,$(RESET_DIR)/netlist.f,reset_x_tb,$(RESET_DIR)/netlist.log,-nospecify)

# The check must fail on the RTL under test once its gain code registers
# lose their reset. A build whose RTL moves those lines names its own
# patch (RESET_CASE_PATCH).
RESET_CASE_PATCH ?= tests/cases/reset_lost_gain_code.patch

check-reset-case:
	rm -rf $(CHECK_DIR)/reset_case
	mkdir -p $(CHECK_DIR)/reset_case
	cp -r $(RESET_RTL) $(CHECK_DIR)/reset_case/rtl
	patch -s -p1 -d $(CHECK_DIR)/reset_case < $(RESET_CASE_PATCH)
	$(call expect_failure,$(MAKE) --no-print-directory check-reset-rtl RESET_RTL=$(CHECK_DIR)/reset_case/rtl RESET_DIR=$(CHECK_DIR)/reset_case,$(CHECK_DIR)/reset_case/check.log,^FAIL  gain_,1)

# ----------------------------------------------------------------------
# Invariants
# ----------------------------------------------------------------------

# The testbench, unchanged, with the white-box assertions of
# tests/invariants.sv bound into the RTL, on every run of the design
# description. INVARIANT_SRC is the tree that gives the bench, the
# vectors and the run list (build/gain_limit/src for release 1.1), and
# INVARIANT_RTL the RTL under test. The bench is built once for all runs.
INVARIANT_SRC   ?= .
INVARIANT_RTL   ?= $(INVARIANT_SRC)/rtl
INVARIANT_DIR   ?= build/invariants
INVARIANT_ARGS  ?=
INVARIANT_OPT   ?= -O1
INVARIANT_BENCH := $(INVARIANT_DIR)/obj/Vduitama_agc_tb
INVARIANT_KIT   := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
INVARIANT_FILES  = $(filter %_pkg.sv,$(wildcard $(INVARIANT_RTL)/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(INVARIANT_RTL)/*.sv)) \
                   $(wildcard $(INVARIANT_RTL)/models/*.v) $(wildcard $(INVARIANT_SRC)/tb/cells/*.sv) $(INVARIANT_KIT) \
                   $(INVARIANT_SRC)/tb/duitama_agc_tb.sv tests/invariants.sv

$(INVARIANT_BENCH): $(INVARIANT_FILES)
	mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -j $(THREADS) -CFLAGS $(INVARIANT_OPT) --top-module duitama_agc_tb -Mdir $(@D) $^ \
	    > $(INVARIANT_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(INVARIANT_DIR)/build.log; exit 1; }

.PHONY: invariants invariants-cases invariants-kept gain-limit-invariants clock-gating-invariants
invariants: $(INVARIANT_BENCH) scripts/run_invariants.py
	python3 scripts/run_invariants.py $(INVARIANT_BENCH) $(INVARIANT_SRC)/design.json --out $(INVARIANT_DIR) $(INVARIANT_ARGS)

gain-limit-invariants:
	$(MAKE) --no-print-directory gain-limit-source
	$(MAKE) --no-print-directory invariants INVARIANT_SRC=$(GAIN_LIMIT_SRC) INVARIANT_DIR=$(GAIN_LIMIT_DIR)/invariants

# The sign-off survivors of release 1.4 rest on the same invariants as
# those of release 1.0, so the invariants run on its RTL too.
clock-gating-invariants:
	$(MAKE) --no-print-directory clock-gating-source
	$(MAKE) --no-print-directory invariants INVARIANT_SRC=$(CLOCK_GATING_SRC) INVARIANT_DIR=$(CLOCK_GATING_DIR)/invariants

# Each patch of tests/cases/mutants, applied to a copy of the RTL, must
# make a run fail, which ends the case. The mutants in INVARIANT_KEPT are
# those that keep every invariant, because the invariants are what leaves
# their change without effect, and the check passes on them. A case
# builds without optimization, since most end in the first run.
INVARIANT_KEPT     := acc_square_bit1 acc_sweep_write_enable acc_write_enable_pin acc1_window_first_every_cycle \
                      decide_first_frame_load dl_data_gate_open fft_shift_in_reset gain_trailed_stuck_chain1 \
                      gain_holdoff_limit_minus_one rot_out_clock_inverted rssi_gate_power
INVARIANT_CASES    := $(filter-out $(INVARIANT_KEPT),$(basename $(notdir $(wildcard tests/cases/mutants/*.patch))))
INVARIANT_CASE_DIR := $(INVARIANT_DIR)/cases

# $(call mutant_rtl,NAME,FOLDER): FOLDER/rtl, a copy of the RTL with the
# patch NAME applied
mutant_rtl = rm -rf $(2) && mkdir -p $(2) && cp -r $(INVARIANT_RTL) $(2)/rtl && \
             patch -s -p1 -d $(2) < tests/cases/mutants/$(1).patch || { echo "FAIL  $(1): the patch does not apply"; exit 1; }

invariants-cases:
	status=0; for name in $(INVARIANT_CASES); do dir=$(INVARIANT_CASE_DIR)/$$name; \
	    $(call mutant_rtl,$$name,$$dir); \
	    $(MAKE) --no-print-directory invariants INVARIANT_RTL=$$dir/rtl INVARIANT_DIR=$$dir INVARIANT_OPT=-O0 INVARIANT_ARGS=--first-failure > $$dir/check.log 2>&1; \
	    verdict=$$?; failure=$$(grep -m 1 '^FAIL  ' $$dir/check.log); \
	    if [ $$verdict -eq 0 ]; then echo "FAIL  $$name: the invariants passed"; status=1; \
	    elif [ -z "$$failure" ]; then echo "FAIL  $$name: no run completed"; tail -5 $$dir/check.log; status=1; \
	    else echo "PASS  $$name: $${failure#FAIL  }"; fi; done; exit $$status

# The kept mutants on all runs, each of which must pass
invariants-kept:
	status=0; for name in $(INVARIANT_KEPT); do dir=$(INVARIANT_CASE_DIR)/$$name; \
	    $(call mutant_rtl,$$name,$$dir); \
	    $(MAKE) --no-print-directory invariants INVARIANT_RTL=$$dir/rtl INVARIANT_DIR=$$dir > $$dir/check.log 2>&1 \
	        && echo "PASS  $$name: $$(tail -1 $$dir/check.log)" \
	        || { echo "FAIL  $$name: $$(grep -m 1 '^FAIL  ' $$dir/check.log || tail -1 $$dir/check.log)"; status=1; }; done; exit $$status

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# Utilization and the SLVT share come from the routed DEF, the insertion
# delay from the database after the clock tree or a later one.
FIGURE_DEF ?= $(FINAL).def
FIGURE_DB  ?= $(FLOW_DIR)/7_cts.odb
FIGURE_DIR ?= $(CHECK_DIR)/figures

.PHONY: check-figures check-utilization check-slvt check-insertion check-figures-case
check-figures: check-utilization check-slvt check-insertion

check-utilization: $(FIGURE_DEF)
	mkdir -p $(FIGURE_DIR)
	export FIGURE_DEF=$(FIGURE_DEF) FIGURE_MIN=$(UTILIZATION_MIN) FIGURE_MAX=$(UTILIZATION_MAX); \
	    $(call run_figure,scripts/figure_utilization.tcl,$(FIGURE_DIR)/utilization.log)

check-slvt: $(FIGURE_DEF)
	python3 scripts/figure_slvt.py $(FIGURE_DEF) --limit $(SLVT_LIMIT)

check-insertion: $(FIGURE_DB)
	mkdir -p $(FIGURE_DIR)
	export FIGURE_DB=$(FIGURE_DB) FIGURE_LIMIT=$(INSERTION_LIMIT); \
	    $(call run_figure,scripts/figure_insertion.tcl,$(FIGURE_DIR)/insertion.log)

FIGURE_CASE_DIR := $(CHECK_DIR)/figures_case

# Clock figures of a build with gated macro clock pins: the insertion,
# slew and FF hold of the gated pins, the insertion of the registers
# behind gates that release 1.1 does not have (its netlist gives its
# gates), and the SS setup of the read data and of the gate enables
GATES_REFERENCE ?= $(GAIN_LIMIT_NETLIST)

.PHONY: gate-figures gate-figures-case
gate-figures: $(FIGURE_DB) $(GATES_REFERENCE)
	mkdir -p $(FIGURE_DIR)
	export FIGURE_DB=$(FIGURE_DB) FIGURE_LIMIT=$(INSERTION_LIMIT) FIGURE_REFERENCE=$(GATES_REFERENCE) FIGURE_SPEF=$(FIGURE_SPEF); \
	    $(call run_figure,scripts/figure_gates.tcl,$(FIGURE_DIR)/gates.log)

# The figures must fail on a layout whose log RAM clock pin is taken off
# its gate.
gate-figures-case: $(FIGURE_DB) $(GATES_REFERENCE)
	mkdir -p $(FIGURE_CASE_DIR)
	BAD_DB_IN=$(FIGURE_DB) BAD_DB_OUT=$(FIGURE_CASE_DIR)/log_ungated.odb \
	    $(LAYOUT) -exit -no_init tests/cases/gates_log_ungated.tcl > $(FIGURE_CASE_DIR)/log_ungated.log 2>&1 || { tail -20 $(FIGURE_CASE_DIR)/log_ungated.log; exit 1; }
	$(call expect_failure,$(MAKE) --no-print-directory gate-figures FIGURE_DB=$(FIGURE_CASE_DIR)/log_ungated.odb FIGURE_SPEF= FIGURE_DIR=$(FIGURE_CASE_DIR),$(FIGURE_CASE_DIR)/gates_check.log,^FAIL  gates: u_sts\.u_log\.u_macro/clk is not behind a clock gate,1)

# Each figure must fail on its bad input: the layout on a core 12% too
# short and on one 12% too tall, the same layout with a third of its cells
# in SLVT, and the database from before the clock tree.
resized_core = BAD_DEF_IN=$(FIGURE_DEF) BAD_DEF_OUT=$(FIGURE_CASE_DIR)/$(1)_core.def BAD_CORE_SCALE=$(2) \
    openroad -exit -no_init tests/cases/utilization_core_resized.tcl > $(FIGURE_CASE_DIR)/$(1)_core.log 2>&1 || { tail -20 $(FIGURE_CASE_DIR)/$(1)_core.log; exit 1; }

# The insertion check's bad input is the layout before the clock tree.
INSERTION_CASE_DB ?= $(FLOW_DIR)/6_detail.odb

check-figures-case: $(FIGURE_DEF) $(INSERTION_CASE_DB)
	mkdir -p $(FIGURE_CASE_DIR)
	$(call resized_core,small,0.88)
	$(call resized_core,large,1.12)
	python3 tests/cases/slvt_swap.py $(FIGURE_DEF) $(FIGURE_CASE_DIR)/slvt.def
	$(call expect_failure,$(MAKE) --no-print-directory check-utilization FIGURE_DEF=$(FIGURE_CASE_DIR)/small_core.def FIGURE_DIR=$(FIGURE_CASE_DIR),$(FIGURE_CASE_DIR)/utilization_small.log,^FAIL  utilization: .* above the band,1)
	$(call expect_failure,$(MAKE) --no-print-directory check-utilization FIGURE_DEF=$(FIGURE_CASE_DIR)/large_core.def FIGURE_DIR=$(FIGURE_CASE_DIR),$(FIGURE_CASE_DIR)/utilization_large.log,^FAIL  utilization: .* below the band,1)
	$(call expect_failure,$(MAKE) --no-print-directory check-slvt FIGURE_DEF=$(FIGURE_CASE_DIR)/slvt.def,$(FIGURE_CASE_DIR)/slvt_check.log,^FAIL  slvt: .* above the limit,1)
	$(call expect_failure,$(MAKE) --no-print-directory check-insertion FIGURE_DB=$(INSERTION_CASE_DB) FIGURE_DIR=$(FIGURE_CASE_DIR),$(FIGURE_CASE_DIR)/insertion_check.log,^FAIL  insertion_delay: .* above the limit,1)

# ----------------------------------------------------------------------
# Clock flavor
# ----------------------------------------------------------------------

# Every clock gate and tree cell of the layout must be of the grade's
# clock flavor (CLOCK_VT). The bad case is the same layout with one clock
# gate and the root buffer of clk_core swapped to RVT.
CLOCK_CASE_DIR := $(CHECK_DIR)/clock_flavour_case

.PHONY: check-clock-flavour check-clock-flavour-case
check-clock-flavour: $(FIGURE_DB)
	mkdir -p $(FIGURE_DIR)
	export FIGURE_DB=$(FIGURE_DB) CLOCK_VT=$(CLOCK_VT); \
	    $(call run_figure,scripts/check_clock_flavour.tcl,$(FIGURE_DIR)/clock_flavour.log)

check-clock-flavour-case: $(FIGURE_DB)
	mkdir -p $(CLOCK_CASE_DIR)
	BAD_DB_IN=$(FIGURE_DB) BAD_DB_OUT=$(CLOCK_CASE_DIR)/swapped.odb \
	    $(LAYOUT) -exit -no_init tests/cases/clock_flavour_swap.tcl > $(CLOCK_CASE_DIR)/swap.log 2>&1 || { tail -20 $(CLOCK_CASE_DIR)/swap.log; exit 1; }
	$(call expect_failure,$(MAKE) --no-print-directory check-clock-flavour FIGURE_DB=$(CLOCK_CASE_DIR)/swapped.odb FIGURE_DIR=$(CLOCK_CASE_DIR),$(CLOCK_CASE_DIR)/check.log,^FAIL  clock_flavour: ,2)

# In a grade that holds its clock flavor, the flow stops ahead of the GDS
# on a final layout with any other clock cell.
ifneq ($(CLOCK_VT_KEEP),)
$(FLOW_DIR)/clock_flavour.ok: $(FINAL).odb scripts/check_clock_flavour.tcl
	export FIGURE_DB=$(FINAL).odb CLOCK_VT=$(CLOCK_VT); \
	    $(call run_figure,scripts/check_clock_flavour.tcl,$(FLOW_DIR)/clock_flavour.log)
	touch $@

$(GDS): $(FLOW_DIR)/clock_flavour.ok
endif

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Views of another layout: make views VIEWS_DIR=DIR FLOW_DIR=DIR FINAL=DIR/NAME
VIEWS_INPUT   := $(VIEWS_DIR)/input
VIEW_CORNERS  := SS TT FF
VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/$(DESIGN_TOP)_$(corner).lib)
VIEW_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/$(DESIGN_TOP)_$(corner).spef)
VIEW_ABSTRACT := $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v
VIEW_SDCS     := $(VIEWS_DIR)/sdc/func.sdc $(VIEWS_DIR)/sdc/shift.sdc
VIEWS         := $(VIEW_ABSTRACT) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEWS_DIR)/$(DESIGN_TOP).gds
ROUTED_FILES  := $(FINAL).odb $(FINAL).def $(FINAL).v $(GDS)
VIEWS_LAYOUT  := $(VIEWS_INPUT)/$(notdir $(FINAL))

# Committed abstracts carry the grade's note (VIEWS_NOTE) in place of the
# writer's stamp.
export VIEWS_NOTE

# The views start no layout stage. They take a copy of the routed layout
# as it stands, renewed only where a file has changed, so that a layout
# run cannot change the inputs under a view in progress. A GDS older than
# its DEF was streamed from another layout.
.PHONY: routed-layout
$(VIEWS_INPUT)/copied: routed-layout
	mkdir -p $(@D)
	for file in $(ROUTED_FILES); do [ -s $$file ] || { echo "$$file is missing: the views need the routed layout and its GDS"; exit 1; }; done
	[ ! $(GDS) -ot $(FINAL).def ] || { echo "$(GDS) is older than $(FINAL).def: stream it again (make gds)"; exit 1; }
	changed=0; \
	    for file in $(ROUTED_FILES); do cmp -s $$file $(@D)/$$(basename $$file) || { cp -p $$file $(@D)/ && changed=1; } || exit 1; done; \
	    [ $$changed -eq 0 ] && [ -e $@ ] || touch $@

# The timing models take the functional constraints without their input
# drivers, because a driver's delay would be counted into every arc and
# again by the driver at the top.
$(VIEWS_DIR)/model.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# One session for each corner
$(VIEWS_DIR)/lib/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/spef/$(DESIGN_TOP)_%.spef: flow/views.tcl $(VIEWS_TIMER) $(VIEWS_DIR)/model.sdc $(VIEWS_INPUT)/copied $(LAYOUT_COMMON)
	mkdir -p $(VIEWS_DIR)/lib $(VIEWS_DIR)/spef
	export FLOW_DIR=$(VIEWS_INPUT) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_DIR)/model.sdc; \
	    $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

$(VIEW_ABSTRACT) &: flow/views.tcl $(VIEWS_INPUT)/copied $(LAYOUT_COMMON)
	export FLOW_DIR=$(VIEWS_INPUT) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR); \
	    $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_abstract.log)

# One session for each mode, on the slow corner's wires
$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc flow/views.tcl $(VIEWS_DIR)/spef/$(DESIGN_TOP)_SS.spef $(VIEWS_INPUT)/copied $(LAYOUT_COMMON)
	mkdir -p $(@D)
	export FLOW_DIR=$(VIEWS_INPUT) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$*; \
	    $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_INPUT)/copied
	cp $(VIEWS_INPUT)/$(notdir $(GDS)) $@

.PHONY: views
views: $(VIEWS)

# ----------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------

# $(call check_views,LEF,LIBS,SDC): every view against the routed
# layout and the constraints it came from. The timer holds one mode's
# constraints at a time, so each mode is checked in a session of its own.
# A session that hangs fails.
VIEWS_TIMEOUT := 900
check_views = VIEWS_LEF=$(1) VIEWS_LIBS="$(2)" VIEWS_SDC=$(3) VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v \
              VIEWS_DEF=$(VIEWS_LAYOUT).def timeout $(VIEWS_TIMEOUT) openroad -exit -no_init scripts/check_views.tcl

.PHONY: check-views check-views-case
check-views: $(VIEWS)
	status=0; for sdc in $(VIEW_SDCS); do log=$(VIEWS_DIR)/check_$$(basename $$sdc .sdc).log; \
	    { $(call check_views,$(VIEWS_DIR)/$(DESIGN_TOP).lef,$(VIEW_LIBS),$$sdc) > $$log 2>&1 && grep -q '^[0-9]* passed, 0 failed$$' $$log; } || status=1; \
	    grep -E '^FAIL|passed, ' $$log || tail -20 $$log; done; exit $$status

# The check must fail on an abstract that lacks the sts_ready pin, on a
# fast model that carries the slow delays, and on a slow model without
# the setup arc of sts_ready.
VIEWS_CASE_DIR := $(VIEWS_DIR)/case
VIEW_LIB_SS    := $(VIEWS_DIR)/lib/$(DESIGN_TOP)_SS.lib
VIEW_LIB_TT    := $(VIEWS_DIR)/lib/$(DESIGN_TOP)_TT.lib
VIEW_LIB_FF    := $(VIEWS_DIR)/lib/$(DESIGN_TOP)_FF.lib
VIEW_SDC_FUNC  := $(VIEWS_DIR)/sdc/func.sdc

check-views-case: $(VIEWS)
	mkdir -p $(VIEWS_CASE_DIR)/slow_delays $(VIEWS_CASE_DIR)/no_setup
	python3 tests/cases/lef_pin_removed.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_CASE_DIR)/pin_removed.lef
	$(call expect_failure,$(call check_views,$(VIEWS_CASE_DIR)/pin_removed.lef,$(VIEW_LIBS),$(VIEW_SDC_FUNC)),$(VIEWS_CASE_DIR)/pin_removed.log,^FAIL  lef/pin/sts_ready: no such pin,1)
	python3 tests/cases/lib_slow_delays.py $(VIEW_LIB_FF) $(VIEW_LIB_SS) $(VIEWS_CASE_DIR)/slow_delays/$(DESIGN_TOP)_FF.lib
	$(call expect_failure,$(call check_views,$(VIEWS_DIR)/$(DESIGN_TOP).lef,$(VIEW_LIB_SS) $(VIEW_LIB_TT) $(VIEWS_CASE_DIR)/slow_delays/$(DESIGN_TOP)_FF.lib,$(VIEW_SDC_FUNC)),$(VIEWS_CASE_DIR)/slow_delays.log,^FAIL  lib/$(DESIGN_TOP)_FF/order: ,1)
	python3 tests/cases/lib_arc_removed.py $(VIEW_LIB_SS) $(VIEWS_CASE_DIR)/no_setup/$(DESIGN_TOP)_SS.lib
	$(call expect_failure,$(call check_views,$(VIEWS_DIR)/$(DESIGN_TOP).lef,$(VIEWS_CASE_DIR)/no_setup/$(DESIGN_TOP)_SS.lib $(VIEW_LIB_TT) $(VIEW_LIB_FF),$(VIEW_SDC_FUNC)),$(VIEWS_CASE_DIR)/no_setup.log,^FAIL  lib/$(DESIGN_TOP)_SS/arcs/status: sts_ready lacks setup clk_core,1)

# ----------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------

# The abstract and the three timing models are committed for the chip's
# integration, and sign-off holds them equal to the views just built
# ([[rebuilt]]). Only checked views are copied.
.PHONY: views-abstracts
views-abstracts: check-views
	mkdir -p $(ABSTRACTS_DIR)
	cp $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_LIBS) $(ABSTRACTS_DIR)/

# ----------------------------------------------------------------------
# Timing models against the layout
# ----------------------------------------------------------------------

# Setup, hold and clock-to-output of a few ports of each interface, from
# each model alone and from the routed layout with its SPEF, corner by
# corner. Both sides take the constraints that the models were written
# from, in their handed-off form, which sources no other script.
COMPARE_DIR := $(VIEWS_DIR)/compare

$(COMPARE_DIR)/model.sdc: $(VIEW_SDC_FUNC)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# $(call compare_side,SIDE,CORNER,MODEL,FOLDER): one session
compare_side = VIEWS_COMPARE=$(1) VIEWS_CORNER=$(2) VIEWS_MODEL=$(3) VIEWS_SPEF=$(VIEWS_DIR)/spef/$(DESIGN_TOP)_$(2).spef \
               VIEWS_SDC=$(COMPARE_DIR)/model.sdc VIEWS_DEF=$(VIEWS_LAYOUT).def VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef \
               VIEWS_OUT=$(4)/$(1)_$(2).txt \
               timeout $(VIEWS_TIMEOUT) openroad -exit -no_init scripts/compare_views.tcl > $(4)/$(1)_$(2).log 2>&1 \
               || { tail -20 $(4)/$(1)_$(2).log; exit 1; }

# $(call compare_table,CORNERS,FOLDER): the figures side by side
compare_table = VIEWS_COMPARE=table VIEWS_CORNERS="$(1)" VIEWS_DIR=$(2) timeout 60 tclsh scripts/compare_views.tcl

$(COMPARE_DIR)/layout_%.txt: $(VIEWS_INPUT)/copied $(VIEWS_DIR)/spef/$(DESIGN_TOP)_%.spef $(COMPARE_DIR)/model.sdc scripts/compare_views.tcl
	$(call compare_side,layout,$*,,$(@D))

$(COMPARE_DIR)/model_%.txt: $(VIEWS_DIR)/lib/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP).lef $(COMPARE_DIR)/model.sdc scripts/compare_views.tcl
	$(call compare_side,model,$*,$<,$(@D))

# Every check of the views and its bad cases
.PHONY: views-checks
views-checks: check-views check-views-case compare-views compare-views-case

.PHONY: compare-views compare-views-case
compare-views: $(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/layout_$(corner).txt $(COMPARE_DIR)/model_$(corner).txt)
	{ $(call compare_table,$(VIEW_CORNERS),$(COMPARE_DIR)) > $(COMPARE_DIR)/table.log 2>&1 && grep -q '^[0-9]* passed, 0 failed$$' $(COMPARE_DIR)/table.log; }; \
	    status=$$?; cat $(COMPARE_DIR)/table.log; exit $$status

# The comparison must fail on a fast model that carries the slow delays.
compare-views-case: $(COMPARE_DIR)/layout_FF.txt $(VIEW_LIB_FF) $(VIEW_LIB_SS)
	mkdir -p $(VIEWS_CASE_DIR)/compare
	python3 tests/cases/lib_slow_delays.py $(VIEW_LIB_FF) $(VIEW_LIB_SS) $(VIEWS_CASE_DIR)/compare/$(DESIGN_TOP)_FF.lib
	cp $(COMPARE_DIR)/layout_FF.txt $(VIEWS_CASE_DIR)/compare/
	$(call compare_side,model,FF,$(VIEWS_CASE_DIR)/compare/$(DESIGN_TOP)_FF.lib,$(VIEWS_CASE_DIR)/compare)
	$(call expect_failure,$(call compare_table,FF,$(VIEWS_CASE_DIR)/compare),$(VIEWS_CASE_DIR)/compare/table.log,^FAIL  FF/,1)

# ----------------------------------------------------------------------
# ECOs
# ----------------------------------------------------------------------

include eco/gain_limit/gain_limit.mk
include eco/clock_gating/clock_gating.mk
include eco/clock_gating/checks.mk
include eco/spare_cells/spare_cells.mk
include eco/spare_cells/checks.mk
include eco/gain_strobe/gain_strobe.mk
include eco/gain_strobe/picture.mk
include eco/gain_strobe/masks.mk
include eco/reset_strobe/reset_strobe.mk
include eco/reset_strobe/metal.mk

# The gate figures compare with release 1.1's netlist, whose name the
# includes above give.
gate-figures gate-figures-case: $(GATES_REFERENCE)

# Releases 1.5 and 2.0 also hand off the digests of their base layers.
ifneq ($(filter spare square,$(GRADE)),)
views: $(BASE_LAYERS)
views-abstracts: base-layers-view
endif

# ----------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------

# A grade that builds the function of another design description takes
# a copy of it with its own period and constraints.
ifneq ($(GRADE_FUNCTION),)
$(GRADE_DESIGN): $(GRADE_FUNCTION) $(SDC_FUNC) scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $(GRADE_FUNCTION) --clock clk_core=$(GRADE_PERIOD_NS) --sdc $(SDC_FUNC) > $@.new
	mv $@.new $@
endif

.PHONY: grade-design
grade-design: $(GRADE_DESIGN)

# ----------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------

# The power of a sign-off run by class, by unit and by clock gate, from
# the run's table of instances and workload activity and the netlist of
# the layout it signed off. POWER_RUN is the run's folder (power/,
# activity/, report.json). A stage's own table and activity (power-stage
# below) can stand in with POWER_TABLE, POWER_ACTIVITY and POWER_REPORT=.
POWER_RUN      ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_NETLIST  ?= $(FINAL).v
POWER_TABLE    ?= $(POWER_RUN)/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_REPORT   ?= $(POWER_RUN)/report.json
POWER_DIR      ?= $(CHECK_DIR)/power
POWER_CASES    := tests/cases/power_breakdown

# $(call power_breakdown,TABLE,OPTIONS)
power_breakdown = python3 scripts/power_breakdown.py $(1) $(POWER_ACTIVITY) $(POWER_NETLIST) \
                  --liberty $(LIB_TYPICAL) $(MACRO_LIBS) $(2)

.PHONY: power-breakdown power-breakdown-case power-stage power-stage-case
power-breakdown:
	mkdir -p $(POWER_DIR)
	$(call power_breakdown,$(POWER_TABLE),--name $(notdir $(POWER_RUN)) --csv $(POWER_DIR)/breakdown.csv $(if $(POWER_REPORT),--report $(POWER_REPORT))) \
	    > $(POWER_DIR)/breakdown.txt; status=$$?; grep -E '^(FIGURE|PASS|FAIL) ' $(POWER_DIR)/breakdown.txt; exit $$status

# The breakdown must fail on a table that lacks a column and on one that
# lists no instance, with the run's own activity and netlist.
power-breakdown-case:
	mkdir -p $(POWER_DIR)/case
	$(call expect_failure,$(call power_breakdown,$(POWER_CASES)/missing_column.tsv),$(POWER_DIR)/case/missing_column.log,^FAIL  power_breakdown: .* lacks the column leakage_w$$,1)
	$(call expect_failure,$(call power_breakdown,$(POWER_CASES)/empty.tsv),$(POWER_DIR)/case/empty.log,^FAIL  power_breakdown: .* is empty: it lists no instances$$,1)

# Workload power of one stage at TT: make power-stage POWER_STAGE=NAME
# writes $(FLOW_DIR)/power_NAME.txt and .tsv. POWER_NAMED_ONLY=1 applies
# only the activity of the ports and of the cells that keep their RTL
# names, as a new build's stage can take it from release 1.1's run. The
# report reads the stage as it stands and never starts the flow.
POWER_STAGE      ?= 10_eco
POWER_NAMED_ONLY ?=

power-stage:
	export POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_NAMED_ONLY=$(POWER_NAMED_ONLY); \
	    $(call run_figure,scripts/power_stage.tcl,$(FLOW_DIR)/power_$(POWER_STAGE)$(if $(POWER_NAMED_ONLY),_named).log)

# The stage report must fail on an activity file that is missing and on
# one that names none of the stage's pins.
power-stage-case:
	mkdir -p $(FLOW_DIR)/power_case
	$(call expect_failure,POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(FLOW_DIR)/power_case/absent.tcl $(LAYOUT) -exit -no_init scripts/power_stage.tcl,$(FLOW_DIR)/power_case/absent.log,^FAIL  power_stage: the activity file .* is missing$$,1)
	$(call expect_failure,POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=tests/cases/power_stage/foreign_activity.tcl $(LAYOUT) -exit -no_init scripts/power_stage.tcl,$(FLOW_DIR)/power_case/foreign.log,^FAIL  power_stage: .* gives no pin or port of $(POWER_STAGE)$$,1)

# ----------------------------------------------------------------------
# Power proposals
# ----------------------------------------------------------------------

# The power of a sign-off run that only RTL changes could recover: macro
# clock edges without an access, register clock edges without a change
# and logic toggles that no register captures. It reads the same run as
# the power breakdown.
PROPOSALS_CASES := tests/cases/power_proposals

# $(call power_proposals,TABLE,ACTIVITY,OPTIONS)
power_proposals = python3 scripts/power_proposals.py $(1) $(2) $(POWER_NETLIST) \
                  --liberty $(LIB_TYPICAL) $(MACRO_LIBS) $(3)

.PHONY: power-proposals power-proposals-case
power-proposals:
	mkdir -p $(POWER_DIR)
	$(call power_proposals,$(POWER_TABLE),$(POWER_ACTIVITY),--name $(notdir $(POWER_RUN)) --csv $(POWER_DIR)/proposals.csv) \
	    > $(POWER_DIR)/proposals.txt; status=$$?; grep -E '^(FIGURE|PASS|FAIL) ' $(POWER_DIR)/proposals.txt; exit $$status

# The proposals must fail on a table that lacks a column and on an
# activity line that lacks its probability.
power-proposals-case:
	mkdir -p $(POWER_DIR)/case
	$(call expect_failure,$(call power_proposals,$(POWER_CASES)/missing_column.tsv,$(POWER_ACTIVITY)),$(POWER_DIR)/case/proposals_missing_column.log,^FAIL  power_proposals: .* lacks the column leakage_w$$,1)
	$(call expect_failure,$(call power_proposals,$(POWER_TABLE),$(PROPOSALS_CASES)/truncated_activity.tcl),$(POWER_DIR)/case/proposals_truncated_activity.log,^FAIL  power_proposals: .* line 3: cannot read .*ren_in.*$$,1)
