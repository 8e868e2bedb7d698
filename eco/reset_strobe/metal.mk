# ----------------------------------------------------------------------
# metal.mk    Release 1.5.2: revision 3 in metal on release 1.5.1
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# Sign-off proves the ECO's netlist equal to this one. It takes release
# 1.5's settings, the revision cells' keep among them.
RESET_STROBE_SYNTH   := $(RESET_STROBE_DIR)/synth
RESET_STROBE_NETLIST := $(RESET_STROBE_SYNTH)/$(DESIGN_TOP).v

$(RESET_STROBE_NETLIST): SYNTH_DIR := $(RESET_STROBE_SYNTH)
$(RESET_STROBE_NETLIST): RTL_FILES := $(RESET_STROBE_RTL)
$(RESET_STROBE_NETLIST): $(RESET_STROBE_DESIGN) $(RESET_STROBE_RTL) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(RESET_STROBE_SYNTH)
	rm -rf $(RESET_STROBE_SYNTH)/stages
	$(call run_synthesis,$(RESET_STROBE_SYNTH)/synth.log)

.PHONY: reset-strobe-synth
reset-strobe-synth: $(RESET_STROBE_NETLIST)

# ----------------------------------------------------------------------
# Layout: the ECO on release 1.5.1's routed layout
# ----------------------------------------------------------------------

# The ECO runs in release 1.5's build (GRADE=spare), from release 1.5.1's
# final layout, and only once the layers up to M1 of release 1.5.1's GDS
# equal its committed digests. A make of the views for the ECO's layout
# sets FLOW_DIR to its folder and takes no rule from here.
RESET_STROBE_START := $(GAIN_STROBE_FINAL)
RESET_STROBE_FLOW  := $(RESET_STROBE_DIR)/flow
RESET_STROBE_FINAL := $(RESET_STROBE_FLOW)/13_reset
RESET_STROBE_GDS   := $(RESET_STROBE_FLOW)/$(DESIGN_TOP).gds
RESET_STROBE_VIEWS := $(RESET_STROBE_DIR)/views

# Held layers and masks are those of release 1.5.1.
METAL_HELD         := $(GAIN_STROBE_HELD)
METAL_MASKS_HELD   := $(GAIN_STROBE_MASKS_HELD)
METAL_START_BASE   := views/gain_strobe/base_layers.txt
METAL_START_LAYERS := $(RESET_STROBE_FLOW)/start_layers.txt

# $(call metal_step,STEP,LOG)
metal_step = export ECO_START=$(RESET_STROBE_START) ECO_DIR=$(RESET_STROBE_FLOW) ECO_FINAL=$(RESET_STROBE_FINAL) ECO_STEP=$(1); \
             $(call run_layout,flow/eco_reset_strobe.tcl,$(2))

ifeq ($(GRADE),spare)
ifneq ($(FLOW_DIR),$(RESET_STROBE_FLOW))

# The digests are taken straight from release 1.5.1's GDS, under the
# committed file's own note, and must equal the committed ones.
$(RESET_STROBE_FLOW)/base.ok: $(RESET_STROBE_START).odb $(GAIN_STROBE_GDS) $(METAL_START_BASE) scripts/base_layer_digest.py
	mkdir -p $(@D)
	python3 scripts/base_layer_digest.py write $(GAIN_STROBE_GDS) $(METAL_START_LAYERS) --note "$$(sed -n '1s/^# //p' $(METAL_START_BASE))" \
	    > $(RESET_STROBE_FLOW)/start_layers.log 2>&1 || { tail -20 $(RESET_STROBE_FLOW)/start_layers.log; exit 1; }
	cmp $(METAL_START_BASE) $(METAL_START_LAYERS) \
	    || { echo "FAIL  reset_strobe: release 1.5.1's layout does not match its committed base-layer digests"; exit 1; }
	touch $@

$(RESET_STROBE_FLOW)/1_edit.def: flow/eco_reset_strobe.tcl $(RESET_STROBE_START).odb $(RESET_STROBE_FLOW)/base.ok $(LAYOUT_COMMON)
	$(call metal_step,edit,$(RESET_STROBE_FLOW)/1_edit.log)

$(RESET_STROBE_FLOW)/2_held.def: $(RESET_STROBE_FLOW)/1_edit.def scripts/eco_splice.py
	python3 scripts/eco_splice.py hold $< $(RESET_STROBE_FLOW)/changed_nets.txt $(TECH_LEF) $@ > $(RESET_STROBE_FLOW)/2_held.log \
	    || { cat $(RESET_STROBE_FLOW)/2_held.log; rm -f $@; exit 1; }

$(RESET_STROBE_FLOW)/3_routed.def: $(RESET_STROBE_FLOW)/2_held.def
	$(call metal_step,route,$(RESET_STROBE_FLOW)/3_route.log)

$(RESET_STROBE_FLOW)/4_spliced.def: $(RESET_STROBE_FLOW)/3_routed.def $(RESET_STROBE_FLOW)/1_edit.def $(RESET_STROBE_START).def
	python3 scripts/eco_splice.py splice $(RESET_STROBE_FLOW)/1_edit.def $< $(RESET_STROBE_FLOW)/changed_nets.txt $@.new \
	    --wires $(RESET_STROBE_FLOW)/4_wires.def > $(RESET_STROBE_FLOW)/4_splice.log || { cat $(RESET_STROBE_FLOW)/4_splice.log; exit 1; }
	python3 scripts/eco_splice.py compare $(RESET_STROBE_START).def $@.new $(RESET_STROBE_FLOW)/changed_nets.txt \
	    --held $(METAL_HELD) > $(RESET_STROBE_FLOW)/4_compare.log; status=$$?; cat $(RESET_STROBE_FLOW)/4_compare.log; exit $$status
	mv $@.new $@

# The database with the wires carried in must write the spliced DEF
# again, net for net.
$(RESET_STROBE_FINAL).odb: $(RESET_STROBE_FLOW)/4_spliced.def
	$(call metal_step,finish,$(RESET_STROBE_FLOW)/13_reset.log)
	python3 scripts/eco_splice.py compare $(RESET_STROBE_FLOW)/4_spliced.def $(RESET_STROBE_FINAL).def /dev/null \
	    > $(RESET_STROBE_FLOW)/13_compare.log || { cat $(RESET_STROBE_FLOW)/13_compare.log; rm -f $@; exit 1; }
	grep '^eco_reset_strobe: \(spare\|bits\|revision\|after\|before\)' $(RESET_STROBE_FLOW)/1_edit.log $(RESET_STROBE_FLOW)/13_reset.log | cut -d: -f2-

$(RESET_STROBE_FINAL).def $(RESET_STROBE_FINAL).v $(RESET_STROBE_FINAL).spef: $(RESET_STROBE_FINAL).odb

$(RESET_STROBE_GDS): $(RESET_STROBE_FINAL).def $(LAYOUT_TECH)
	$(call stream_gds,$(RESET_STROBE_FINAL).def,$@,$(RESET_STROBE_FLOW)/gds.log)

# Setup and hold through every changed net at SS, TT and FF, in each
# mode, on release 1.5.1's layout and on the ECO's
METAL_PATHS := $(foreach layout,start final,$(foreach mode,func shift,$(RESET_STROBE_FLOW)/paths_$(layout)_$(mode).log))

$(RESET_STROBE_FLOW)/paths_start_%.log: $(RESET_STROBE_FINAL).odb
	export ECO_PATHS_LAYOUT=$(RESET_STROBE_START) ECO_PATHS_SDC=constraints/$*.sdc; $(call metal_step,paths,$@)

$(RESET_STROBE_FLOW)/paths_final_%.log: $(RESET_STROBE_FINAL).odb
	export ECO_PATHS_LAYOUT=$(RESET_STROBE_FINAL) ECO_PATHS_SDC=constraints/$*.sdc; $(call metal_step,paths,$@)

endif
endif

.PHONY: eco-reset-strobe reset-strobe-paths
eco-reset-strobe: $(RESET_STROBE_FINAL).odb $(RESET_STROBE_GDS)

reset-strobe-paths: $(METAL_PATHS)
	for log in $^; do echo "$$log"; grep '^paths: ' $$log; grep '^slack: ' $$log; done

# ----------------------------------------------------------------------
# Hand-off views and project checks
# ----------------------------------------------------------------------

# The rules of release 1.5.1 on the ECO's layout and revision 3's RTL.
# The revision trial expects revision 3, and its edit of bit 0 gives
# revision 2. The spare check holds every spare but those that releases
# 1.5.1 and 1.5.2 connected as release 1.5 left them. No spare flop joins
# a chain, so the scan check takes the chain lengths of release 1.5's
# stitch, and the insertion check's bad input is release 1.5's layout
# before its clock tree.
METAL_USED   := $(GAIN_STROBE_FLOW)/spares_used.txt $(RESET_STROBE_FLOW)/spares_used.txt
METAL_NOTE   := Generated by make GRADE=spare reset-strobe-views from the routed layout of release 1.5.2 and copied to views/reset_strobe/ by make GRADE=spare reset-strobe-abstracts. Do not edit.
METAL_LAYOUT := VIEWS_DIR=$(RESET_STROBE_VIEWS) FLOW_DIR=$(RESET_STROBE_FLOW) FINAL=$(RESET_STROBE_FINAL) \
                VIEWS_NOTE="$(METAL_NOTE)" BASE_LAYERS_NOTE="Digests of the layers up to M1 of release 1.5.2, generated by make GRADE=spare reset-strobe-views. Do not edit." \
                BASE_LAYERS_REFERENCE=views/spare/base_layers.txt
METAL_CHECKS := FLOW_DIR=$(RESET_STROBE_FLOW) FINAL=$(RESET_STROBE_FINAL) CHECK_DIR=$(RESET_STROBE_DIR)/checks RESET_RTL=$(RESET_STROBE_SRC)/rtl \
                STITCH_LOG=$(dir $(GAIN_STROBE_START))4_global.log INSERTION_CASE_DB=$(dir $(GAIN_STROBE_START))6_detail.odb \
                SCAN_NETLIST=$(RESET_STROBE_FINAL).v RESET_NETLIST=$(RESET_STROBE_FINAL).v CLOCK_GATING_NETLIST=$(RESET_STROBE_FINAL).v \
                FIGURE_DEF=$(RESET_STROBE_FINAL).def FIGURE_DB=$(RESET_STROBE_FINAL).odb FIGURE_SPEF=$(RESET_STROBE_FINAL).spef \
                GRADE_CHECKS="clock-gating-scan gate-figures revision-trial check-spares" \
                GRADE_CHECKS_CASES="clock-gating-scan-case gate-figures-case revision-trial-case check-spares-case" \
                REVISION=0x3 REVISION_ID=44414703 REVISION_ID_EDIT=44414702 \
                SPARE_USED="$$(cat $(METAL_USED) | cut -d ' ' -f 1 | tr '\n' ' ')"

.PHONY: reset-strobe-views reset-strobe-views-checks reset-strobe-abstracts reset-strobe-layout-checks \
        reset-strobe-base-layers reset-strobe-base-layers-case reset-strobe-spares-case
reset-strobe-views: $(RESET_STROBE_FINAL).odb $(RESET_STROBE_GDS)
	$(MAKE) --no-print-directory views $(RESET_STROBE_VIEWS)/base_layers.txt $(METAL_LAYOUT)

reset-strobe-views-checks: reset-strobe-views
	$(MAKE) --no-print-directory views-checks $(METAL_LAYOUT)

reset-strobe-abstracts: reset-strobe-views
	$(MAKE) --no-print-directory views-abstracts ABSTRACTS_DIR=views/reset_strobe $(METAL_LAYOUT)

reset-strobe-layout-checks: $(RESET_STROBE_FINAL).odb $(RESET_STROBE_DESIGN)
	$(MAKE) --no-print-directory checks checks-cases $(METAL_CHECKS)

# The ECO's GDS keeps every layer below M1 of release 1.5, as release
# 1.5.1 does. The check must fail on the digests of release 1.5 with one
# cell moved by a site (the bad input of base-layers-case, made in this
# release's own folder).
METAL_DIGESTS   ?= $(RESET_STROBE_VIEWS)/base_layers.txt
METAL_MOVED_DIR := $(RESET_STROBE_DIR)/checks/digest_case

reset-strobe-base-layers: reset-strobe-views
	grep -v '^#' views/spare/base_layers.txt | grep -v '^M1 ' > $(RESET_STROBE_VIEWS)/base_layers.spare
	grep -v '^#' $(METAL_DIGESTS) | grep -v '^M1 ' > $(RESET_STROBE_VIEWS)/base_layers.eco
	[ -s $(RESET_STROBE_VIEWS)/base_layers.eco ] || { echo "FAIL  base_layers: no digests in $(METAL_DIGESTS)"; exit 1; }
	if diff $(RESET_STROBE_VIEWS)/base_layers.spare $(RESET_STROBE_VIEWS)/base_layers.eco; then \
	    echo "PASS  base_layers: $(METAL_DIGESTS) keeps the $$(wc -l < $(RESET_STROBE_VIEWS)/base_layers.eco) layers below M1 of release 1.5"; \
	else echo "FAIL  base_layers: $(METAL_DIGESTS) changes a layer below M1 of release 1.5"; exit 1; fi
	grep -h '^M1 ' views/spare/base_layers.txt views/gain_strobe/base_layers.txt $(METAL_DIGESTS) | awk '{ print "FIGURE m1_shapes", $$3 }'

reset-strobe-base-layers-case: reset-strobe-views
	[ -s $(METAL_MOVED_DIR)/base_layers.txt ] || $(MAKE) --no-print-directory base-layers-case BASE_LAYERS_CASE_DIR=$(METAL_MOVED_DIR)
	$(call expect_failure,$(MAKE) --no-print-directory reset-strobe-base-layers METAL_DIGESTS=$(METAL_MOVED_DIR)/base_layers.txt,$(RESET_STROBE_VIEWS)/base_layers_case.log,^FAIL  base_layers: .* changes a layer below M1,1)

# With the used spares of release 1.5.1 alone the spare check must fail
# on the ECO's layout, on the eight inputs and four outputs of the
# spares that release 1.5.2 connected.
METAL_SPARES_CASE := ^FAIL  spares: spare_[0-9]+_[0-9]+_(nor2_[01]|nand2_[01]|oai21|inv_0)/[A-Z0-9]+ is (on [A-Za-z0-9_]+, not on a tie net of spare_[0-9_]+|not open: .*)$$

reset-strobe-spares-case: $(RESET_STROBE_FINAL).def
	mkdir -p $(RESET_STROBE_DIR)/checks/spares_case
	$(call expect_failure,$(call check_spares,$(RESET_STROBE_FINAL).def) --used $$(cut -d ' ' -f 1 $(GAIN_STROBE_FLOW)/spares_used.txt | tr '\n' ' '),$(RESET_STROBE_DIR)/checks/spares_case/check.log,$(METAL_SPARES_CASE),12)

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The floorplan of release 1.5.2 with the spares of the change and its
# rerouted wires over it in a dashed box, and a zoom onto that box
METAL_PICTURE_DIR := $(RESET_STROBE_DIR)/picture
METAL_PICTURE     := doc/layout_reset_strobe.png
METAL_ZOOM        := doc/layout_reset_strobe_eco.png
METAL_MARKS       := $(RESET_STROBE_FLOW)/spares_used.txt $(RESET_STROBE_FLOW)/changed_nets.txt

# Cells named in the zoom besides the used spares
METAL_LABELS := --label 'u_gain\.gain_strobe\$$.*' 'gain_strobe flop' \
                --label 'u_regs\.reset_hold\[[0-4]\]\$$.*' 'reset_hold flops' \
                --label 'spare_11_4_(nand2_0|inv_1)' 'spares of release 1.5.1' \
                --label 'u_regs\.g_revision\[0\]\..*' 'revision bit 0'

# $(call draw_reset_strobe,PNG,NAME,OPTIONS): as in release 1.5.1, with
# the date chunks left out of the PNG
define draw_reset_strobe
mkdir -p $(METAL_PICTURE_DIR)
python3 flow/picture_floorplan.py --def $(RESET_STROBE_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
    --used $(RESET_STROBE_FLOW)/spares_used.txt --nets $(RESET_STROBE_FLOW)/changed_nets.txt $(3) \
    --draw $(METAL_PICTURE_DIR)/$(2).mvg > $(METAL_PICTURE_DIR)/$(2).log 2>&1 \
    || { tail -20 $(METAL_PICTURE_DIR)/$(2).log; exit 1; }
convert mvg:$(METAL_PICTURE_DIR)/$(2).mvg +dither -colors 64 -define png:exclude-chunks=date,time PNG8:$(1)
endef

$(METAL_PICTURE): flow/picture_floorplan.py $(RESET_STROBE_FINAL).def $(METAL_MARKS)
	$(call draw_reset_strobe,$@,floorplan,--raster $(abspath $(METAL_PICTURE_DIR))/cells.ppm)

$(METAL_ZOOM): flow/picture_floorplan.py $(RESET_STROBE_FINAL).def $(METAL_MARKS)
	$(call draw_reset_strobe,$@,zoom,--zoom $(METAL_LABELS))

.PHONY: reset-strobe-picture
reset-strobe-picture: $(METAL_PICTURE) $(METAL_ZOOM)

# ----------------------------------------------------------------------
# Mask comparison
# ----------------------------------------------------------------------

# The comparison of masks.mk from release 1.5.1's GDS to release
# 1.5.2's, with the same held layers and bad case
METAL_MASKS := GDS_MASKS_BEFORE=$(GAIN_STROBE_GDS) GDS_MASKS_AFTER=$(RESET_STROBE_GDS) GDS_MASKS_HELD="$(METAL_MASKS_HELD)" \
               GDS_MASKS_DIR=$(RESET_STROBE_DIR)/masks GDS_MASKS_LABELS="1.5.1 1.5.2"

.PHONY: reset-strobe-masks reset-strobe-masks-case
reset-strobe-masks: $(RESET_STROBE_GDS)
	$(MAKE) --no-print-directory gds-masks $(METAL_MASKS)

reset-strobe-masks-case:
	$(MAKE) --no-print-directory gds-masks-case $(METAL_MASKS)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

RESET_STROBE_CONFIG      := signoff/duitama_agc_reset_strobe.toml
RESET_STROBE_SIGNOFF_OUT ?=

.PHONY: signoff-reset-strobe ci-signoff-reset-strobe
signoff-reset-strobe: $(RESET_STROBE_NETLIST) $(RESET_STROBE_FINAL).def $(RESET_STROBE_GDS) reset-strobe-picture reset-strobe-views
	$(SIGNOFF_SERIAL) signoff run $(RESET_STROBE_CONFIG) $(SIGNOFF_ARGS) $(if $(RESET_STROBE_SIGNOFF_OUT),--out $(RESET_STROBE_SIGNOFF_OUT)); verdict=$$?; \
	    $(MAKE) --no-print-directory reset-strobe-layout-checks reset-strobe-spares-case reset-strobe-views-checks \
	        reset-strobe-base-layers reset-strobe-base-layers-case reset-strobe-paths reset-strobe-masks reset-strobe-masks-case; \
	    checks=$$?; [ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

ci-signoff-reset-strobe: $(RESET_STROBE_DESIGN)
	signoff run $(RESET_STROBE_CONFIG) --only lock,design --out build/signoff_ci_reset_strobe
