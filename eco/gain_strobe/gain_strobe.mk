# ----------------------------------------------------------------------
# gain_strobe.mk    Patched copy of release 1.5.1: strobe on GAIN writes
# ----------------------------------------------------------------------

# Release 1.5.1 changes release 1.5's layout in metal alone. Its function
# is release 1.5's patched copy with the patches of eco/gain_strobe applied
# on top: gain_strobe on every GAIN write, and revision 2 in ID.
GAIN_STROBE_DIR      := build/gain_strobe
GAIN_STROBE_SRC      := $(GAIN_STROBE_DIR)/src
GAIN_STROBE_FUNCTION := $(SPARE_CELLS_PATCHES) eco/gain_strobe/rtl.patch eco/gain_strobe/model.patch
GAIN_STROBE_PATCHES  := $(GAIN_STROBE_FUNCTION) eco/gain_strobe/bench.patch
GAIN_STROBE_DESIGN   := $(GAIN_STROBE_SRC)/design.json
GAIN_STROBE_RTL      := $(addprefix $(GAIN_STROBE_SRC)/,$(SOURCE_RTL))

# Of the expected files, the model patch changes those of the registers
# run alone, so only that run's are written again in the copy.
GAIN_STROBE_VECTORS := registers

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# $(call gain_strobe_copy,PATCHES,FOLDER): the sources with PATCHES
# applied, the model's self-test passed and the vectors of
# GAIN_STROBE_VECTORS written by the patched model. As in the copies of
# the earlier releases, only files whose content changed are written over.
define gain_strobe_copy
mkdir -p $(2)
staging=$$(mktemp -d $(GAIN_STROBE_DIR)/src.XXXXXX) && \
    cp -r rtl model tb tests $$staging/ && \
    for patch in $(1); do \
        patch -s -p1 --forward --no-backup-if-mismatch -r - -d $$staging < $$patch || { echo "$$patch does not apply"; rm -rf $$staging; exit 1; }; done && \
    ( cd $$staging/model && export PYTHONDONTWRITEBYTECODE=1 && \
      PYTHONPATH=$(CURDIR)/scripts python3 selftest.py && python3 gen_vectors.py $(GAIN_STROBE_VECTORS) ) > $(2).model.log 2>&1 \
        || { tail -20 $(2).model.log; echo "the patched model fails its self-test or its vectors"; rm -rf $$staging; exit 1; } && \
    rsync -rc --delete --exclude design.json $$staging/ $(2)/ && rm -rf $$staging
python3 scripts/eco_design.py design.json $(2) $(addprefix --bench-file ,$(SPARE_CELLS_MODELS)) > $(2)/design.json.new
cmp -s $(2)/design.json.new $(2)/design.json && rm $(2)/design.json.new || mv $(2)/design.json.new $(2)/design.json
endef

$(GAIN_STROBE_DESIGN): $(GAIN_STROBE_PATCHES) $(GAIN_LIMIT_SOURCES) scripts/eco_design.py scripts/gen_tables.py
	$(call gain_strobe_copy,$(GAIN_STROBE_PATCHES),$(GAIN_STROBE_SRC))

$(GAIN_STROBE_RTL): $(GAIN_STROBE_DESIGN)

.PHONY: gain-strobe-source
gain-strobe-source: $(GAIN_STROBE_DESIGN)

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------

# Every run of a copy's design description, built with Verilator as
# sign-off's bench check builds it. The kit cells of the reset
# synchronizers take the kit's models.
GAIN_STROBE_BENCH_DESIGN ?= $(GAIN_STROBE_DESIGN)
GAIN_STROBE_BENCH_DIR    ?= $(GAIN_STROBE_DIR)/bench

.PHONY: gain-strobe-bench gain-strobe-bench-case
gain-strobe-bench: $(GAIN_STROBE_BENCH_DESIGN) scripts/run_bench.py
	python3 scripts/run_bench.py $(GAIN_STROBE_BENCH_DESIGN) --out $(GAIN_STROBE_BENCH_DIR) --threads $(THREADS) \
	    $(addprefix --kit ,$(INVARIANT_KIT))

# The locked bench without the bench patch must fail on release 1.5.1's
# RTL and vectors, and only on the strobe of a GAIN write that moves no
# code and on the ID. Both reasons must be seen.
GAIN_STROBE_CASE_DIR    := $(GAIN_STROBE_DIR)/bench_case
GAIN_STROBE_CASE_STROBE := ^FAIL  registers: edge [0-9]+: gain_strobe 1 while gain_code went ([0-9a-f]{7}) -> \1$$
GAIN_STROBE_CASE_ID     := ^FAIL  (registers|ring_reset): edge [0-9]+: (read 000 = 44414702, expected 44414701 |request after a ring reset with scan_mode high: response 4 data 44414702$$)

gain-strobe-bench-case: $(GAIN_STROBE_FUNCTION) $(GAIN_LIMIT_SOURCES) scripts/eco_design.py scripts/run_bench.py
	rm -rf $(GAIN_STROBE_CASE_DIR)
	$(call gain_strobe_copy,$(GAIN_STROBE_FUNCTION),$(GAIN_STROBE_CASE_DIR)/src)
	$(call expect_failure,$(MAKE) --no-print-directory gain-strobe-bench GAIN_STROBE_BENCH_DESIGN=$(GAIN_STROBE_CASE_DIR)/src/design.json GAIN_STROBE_BENCH_DIR=$(GAIN_STROBE_CASE_DIR)/bench,$(GAIN_STROBE_CASE_DIR)/check.log,$(GAIN_STROBE_CASE_STROBE)|$(GAIN_STROBE_CASE_ID),2)
	grep -qE '$(GAIN_STROBE_CASE_STROBE)' $(GAIN_STROBE_CASE_DIR)/check.log && grep -qE '$(GAIN_STROBE_CASE_ID)' $(GAIN_STROBE_CASE_DIR)/check.log \
	    || { echo "$@: the locked bench did not fail on both the strobe and the ID"; exit 1; }

.PHONY: gain-strobe-checks
gain-strobe-checks: gain-strobe-bench gain-strobe-bench-case
