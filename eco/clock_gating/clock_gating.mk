# ----------------------------------------------------------------------
# clock_gating.mk    Patched copy of release 1.4: clock gates in the RTL
# ----------------------------------------------------------------------

# Release 1.4 is release 1.1's patched copy with the clock gates of
# eco/clock_gating/rtl.patch applied on top. It is built from synthesis
# with the settings of grades/gated.mk (make GRADE=gated TARGET).
CLOCK_GATING_DIR     := build/clock_gating
CLOCK_GATING_SRC     := $(CLOCK_GATING_DIR)/src
CLOCK_GATING_PATCHES := $(GAIN_LIMIT_PATCHES) eco/clock_gating/rtl.patch
CLOCK_GATING_DESIGN  := $(CLOCK_GATING_SRC)/design.json
CLOCK_GATING_RTL     := $(addprefix $(CLOCK_GATING_SRC)/,$(SOURCE_RTL))

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# Made as the copy of release 1.1 is, so that only files whose content
# changed are written over.
$(CLOCK_GATING_DESIGN): $(CLOCK_GATING_PATCHES) $(GAIN_LIMIT_SOURCES) scripts/eco_design.py
	mkdir -p $(CLOCK_GATING_DIR)
	staging=$$(mktemp -d $(CLOCK_GATING_DIR)/src.XXXXXX) && \
	    cp -r rtl model tb tests $$staging/ && \
	    for patch in $(CLOCK_GATING_PATCHES); do \
	        patch -s -p1 --forward --no-backup-if-mismatch -r - -d $$staging < $$patch || { echo "$$patch does not apply"; rm -rf $$staging; exit 1; }; done && \
	    mkdir -p $(CLOCK_GATING_SRC) && rsync -rc --delete --exclude design.json $$staging/ $(CLOCK_GATING_SRC)/ && rm -rf $$staging
	python3 scripts/eco_design.py design.json $(CLOCK_GATING_SRC) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(CLOCK_GATING_RTL): $(CLOCK_GATING_DESIGN)

.PHONY: clock-gating-source
clock-gating-source: $(CLOCK_GATING_DESIGN)
