# ----------------------------------------------------------------------
# gain_limit.mk    ECO of release 1.1: GAIN writes held to LIMIT
# ----------------------------------------------------------------------

# The ECO edits the routed layout of release 1.0. Its RTL, model, vector
# and bench changes are patches that make applies to a copy in the build
# folder, never to the checkout.
GAIN_LIMIT_START   := build/flow/10_eco
GAIN_LIMIT_DIR     := build/gain_limit
GAIN_LIMIT_SRC     := $(GAIN_LIMIT_DIR)/src
GAIN_LIMIT_PATCHES := $(addprefix eco/gain_limit/,rtl.patch model.patch bench.patch)
GAIN_LIMIT_DESIGN  := $(GAIN_LIMIT_SRC)/design.json
GAIN_LIMIT_RTL     := $(addprefix $(GAIN_LIMIT_SRC)/,$(SOURCE_RTL))
GAIN_LIMIT_SYNTH   := $(GAIN_LIMIT_DIR)/synth
GAIN_LIMIT_NETLIST := $(GAIN_LIMIT_SYNTH)/$(DESIGN_TOP).v
GAIN_LIMIT_FLOW    := $(GAIN_LIMIT_DIR)/flow
GAIN_LIMIT_FINAL   := $(GAIN_LIMIT_FLOW)/10_eco
GAIN_LIMIT_GDS     := $(GAIN_LIMIT_FLOW)/$(DESIGN_TOP).gds
GAIN_LIMIT_VIEWS   := $(GAIN_LIMIT_DIR)/views
GAIN_LIMIT_CONFIG  := signoff/duitama_agc_gain_limit.toml

GAIN_LIMIT_SOURCES := design.json $(SOURCE_RTL) $(RTL_MODELS) $(wildcard tb/* tb/cells/* tests/cases/* model/*)

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The copy is made in a folder of its own and then only files whose
# content changed are written over, so that a new test case or script
# elsewhere in the sources leaves the copy's RTL, and every build from
# it, as they are.
$(GAIN_LIMIT_DESIGN): $(GAIN_LIMIT_PATCHES) $(GAIN_LIMIT_SOURCES) scripts/eco_design.py
	mkdir -p $(GAIN_LIMIT_DIR)
	staging=$$(mktemp -d $(GAIN_LIMIT_DIR)/src.XXXXXX) && \
	    cp -r rtl model tb tests $$staging/ && \
	    for patch in $(GAIN_LIMIT_PATCHES); do \
	        patch -s -p1 --forward --no-backup-if-mismatch -r - -d $$staging < $$patch || { echo "$$patch does not apply"; rm -rf $$staging; exit 1; }; done && \
	    mkdir -p $(GAIN_LIMIT_SRC) && rsync -rc --delete --exclude design.json $$staging/ $(GAIN_LIMIT_SRC)/ && rm -rf $$staging
	python3 scripts/eco_design.py design.json $(GAIN_LIMIT_SRC) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(GAIN_LIMIT_RTL): $(GAIN_LIMIT_DESIGN)

.PHONY: gain-limit-source
gain-limit-source: $(GAIN_LIMIT_DESIGN)

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The equivalence checks of sign-off hold the ECO's netlist to this one.
$(GAIN_LIMIT_NETLIST): SYNTH_DIR := $(GAIN_LIMIT_SYNTH)
$(GAIN_LIMIT_NETLIST): RTL_FILES := $(GAIN_LIMIT_RTL)
$(GAIN_LIMIT_NETLIST): $(GAIN_LIMIT_DESIGN) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(GAIN_LIMIT_SYNTH)
	rm -rf $(GAIN_LIMIT_SYNTH)/stages
	$(call run_synthesis,$(GAIN_LIMIT_SYNTH)/synth.log)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The edit of the routed layout, then the repair stage of the flow on it,
# which changes nothing where no endpoint misses and no limit is broken.
# The repair stage reads its input as 9_final. A make of the views for
# this layout sets FLOW_DIR to its folder and takes no rule from here.
ifneq ($(FLOW_DIR),$(GAIN_LIMIT_FLOW))
$(GAIN_LIMIT_FLOW)/11_gain_limit.odb: flow/eco_gain_limit.tcl $(GAIN_LIMIT_START).odb $(LAYOUT_COMMON)
	mkdir -p $(GAIN_LIMIT_FLOW)
	export ECO_START=$(GAIN_LIMIT_START) ECO_DIR=$(GAIN_LIMIT_FLOW); \
	    $(call run_layout,flow/eco_gain_limit.tcl,$(GAIN_LIMIT_FLOW)/11_gain_limit.log)

$(GAIN_LIMIT_FLOW)/9_final.odb: $(GAIN_LIMIT_FLOW)/11_gain_limit.odb
	ln -sf 11_gain_limit.odb $@

$(GAIN_LIMIT_FINAL).odb: flow/eco.tcl $(GAIN_LIMIT_FLOW)/9_final.odb $(LAYOUT_COMMON)
	export FLOW_DIR=$(GAIN_LIMIT_FLOW); \
	    $(call run_layout,flow/eco.tcl,$(GAIN_LIMIT_FLOW)/10_eco.log)

$(GAIN_LIMIT_FINAL).def $(GAIN_LIMIT_FINAL).v: $(GAIN_LIMIT_FINAL).odb

$(GAIN_LIMIT_GDS): $(GAIN_LIMIT_FINAL).def $(LAYOUT_TECH)
	$(call stream_gds,$(GAIN_LIMIT_FINAL).def,$@,$(GAIN_LIMIT_FLOW)/gds.log)
endif

doc/layout_gain_limit.png: flow/picture_floorplan.py $(GAIN_LIMIT_FINAL).def
	$(call draw_floorplan,$(GAIN_LIMIT_FINAL).def,$@,$(GAIN_LIMIT_DIR)/picture)

doc/layout_gain_limit_routed.png: flow/picture_routed.tcl $(GAIN_LIMIT_FINAL).def
	$(call draw_routed,$(GAIN_LIMIT_FINAL).def,$@,$(GAIN_LIMIT_DIR)/picture)

.PHONY: eco-gain-limit gain-limit-picture
eco-gain-limit: $(GAIN_LIMIT_FINAL).odb $(GAIN_LIMIT_GDS)
gain-limit-picture: doc/layout_gain_limit.png doc/layout_gain_limit_routed.png

# ----------------------------------------------------------------------
# Hand-off views and project checks
# ----------------------------------------------------------------------

# The rules of release 1.0, on the ECO's layout and patched RTL
GAIN_LIMIT_LAYOUT := VIEWS_DIR=$(GAIN_LIMIT_VIEWS) FLOW_DIR=$(GAIN_LIMIT_FLOW) FINAL=$(GAIN_LIMIT_FINAL) \
                     VIEWS_NOTE="Generated by make gain-limit-views from the routed layout of the GAIN limit ECO and copied to views/gain_limit/ by make gain-limit-abstracts. Do not edit."
GAIN_LIMIT_CHECKS := CHECK_DIR=$(GAIN_LIMIT_DIR)/checks RESET_RTL=$(GAIN_LIMIT_SRC)/rtl \
                     SCAN_NETLIST=$(GAIN_LIMIT_FINAL).v RESET_NETLIST=$(GAIN_LIMIT_FINAL).v \
                     FIGURE_DEF=$(GAIN_LIMIT_FINAL).def FIGURE_DB=$(GAIN_LIMIT_FINAL).odb

.PHONY: gain-limit-views gain-limit-views-checks gain-limit-abstracts gain-limit-checks
gain-limit-views: $(GAIN_LIMIT_FINAL).odb $(GAIN_LIMIT_GDS)
	$(MAKE) --no-print-directory views $(GAIN_LIMIT_LAYOUT)

gain-limit-views-checks: gain-limit-views
	$(MAKE) --no-print-directory views-checks $(GAIN_LIMIT_LAYOUT)

gain-limit-abstracts: gain-limit-views
	$(MAKE) --no-print-directory views-abstracts ABSTRACTS_DIR=views/gain_limit $(GAIN_LIMIT_LAYOUT)

gain-limit-checks: $(GAIN_LIMIT_FINAL).odb $(GAIN_LIMIT_DESIGN)
	$(MAKE) --no-print-directory checks checks-cases $(GAIN_LIMIT_CHECKS)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

GAIN_LIMIT_SIGNOFF_OUT ?=

.PHONY: signoff-gain-limit ci-signoff-gain-limit
signoff-gain-limit: $(GAIN_LIMIT_NETLIST) $(GAIN_LIMIT_FINAL).def $(GAIN_LIMIT_GDS) gain-limit-picture gain-limit-views
	$(SIGNOFF_SERIAL) signoff run $(GAIN_LIMIT_CONFIG) $(SIGNOFF_ARGS) $(if $(GAIN_LIMIT_SIGNOFF_OUT),--out $(GAIN_LIMIT_SIGNOFF_OUT)); verdict=$$?; \
	    $(MAKE) --no-print-directory gain-limit-checks gain-limit-views-checks; checks=$$?; \
	    [ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

ci-signoff-gain-limit: $(GAIN_LIMIT_DESIGN)
	signoff run $(GAIN_LIMIT_CONFIG) --only lock,design,bench --out build/signoff_ci_gain_limit
