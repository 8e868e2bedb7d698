# ----------------------------------------------------------------------
# reset_strobe.mk    Patched copy of revision 3: strobe after core reset
# ----------------------------------------------------------------------

# Revision 3 is release 1.5.1's function with the patches of
# eco/reset_strobe applied on top: gain_strobe also rises at the first
# edge after a core reset, and ID reads revision 3.
RESET_STROBE_DIR      := build/reset_strobe
RESET_STROBE_SRC      := $(RESET_STROBE_DIR)/src
RESET_STROBE_FUNCTION := $(GAIN_STROBE_PATCHES) eco/reset_strobe/rtl.patch eco/reset_strobe/model.patch
RESET_STROBE_PATCHES  := $(RESET_STROBE_FUNCTION) eco/reset_strobe/bench.patch
RESET_STROBE_DESIGN   := $(RESET_STROBE_SRC)/design.json
RESET_STROBE_RTL      := $(addprefix $(RESET_STROBE_SRC)/,$(SOURCE_RTL))

# Every run starts from a core reset, so the model patch changes the
# expected strobes of every run, and all vectors are written again.
RESET_STROBE_VECTORS :=

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# $(call reset_strobe_copy,PATCHES,FOLDER[,VECTORS]): as gain_strobe_copy,
# with every vector file written by the patched model, or taken from the
# copy VECTORS when it was written by the same model (the settle run alone
# takes over four minutes). The design description is touched, so that
# the copy is not made again at the next make, while the sources, which
# synthesis reads, keep their dates.
define reset_strobe_copy
mkdir -p $(2) $(RESET_STROBE_DIR)
staging=$$(mktemp -d $(RESET_STROBE_DIR)/src.XXXXXX) && \
    cp -r rtl model tb tests $$staging/ && \
    for patch in $(1); do \
        patch -s -p1 --forward --no-backup-if-mismatch -r - -d $$staging < $$patch || { echo "$$patch does not apply"; rm -rf $$staging; exit 1; }; done && \
    ( cd $$staging/model && export PYTHONDONTWRITEBYTECODE=1 && \
      PYTHONPATH=$(CURDIR)/scripts python3 selftest.py && $(if $(3),true,python3 gen_vectors.py $(RESET_STROBE_VECTORS)) ) > $(2).model.log 2>&1 \
        || { tail -20 $(2).model.log; echo "the patched model fails its self-test or its vectors"; rm -rf $$staging; exit 1; } && \
    $(if $(3),cmp -s $(3)/model/agc_model.py $$staging/model/agc_model.py && cmp -s $(3)/model/gen_vectors.py $$staging/model/gen_vectors.py \
        || { echo "$(3) was written by another model"; rm -rf $$staging; exit 1; } && cp $(3)/tests/cases/*.hex $$staging/tests/cases/ &&) \
    rsync -rc --delete --exclude design.json $$staging/ $(2)/ && rm -rf $$staging
python3 scripts/eco_design.py design.json $(2) $(addprefix --bench-file ,$(SPARE_CELLS_MODELS)) > $(2)/design.json.new
cmp -s $(2)/design.json.new $(2)/design.json && rm $(2)/design.json.new || mv $(2)/design.json.new $(2)/design.json
touch $(2)/design.json
endef

$(RESET_STROBE_DESIGN): $(RESET_STROBE_PATCHES) $(GAIN_LIMIT_SOURCES) scripts/eco_design.py scripts/gen_tables.py
	$(call reset_strobe_copy,$(RESET_STROBE_PATCHES),$(RESET_STROBE_SRC))

$(RESET_STROBE_RTL): $(RESET_STROBE_DESIGN)

.PHONY: reset-strobe-source
reset-strobe-source: $(RESET_STROBE_DESIGN)

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------

RESET_STROBE_BENCH_DESIGN ?= $(RESET_STROBE_DESIGN)
RESET_STROBE_BENCH_DIR    ?= $(RESET_STROBE_DIR)/bench

.PHONY: reset-strobe-bench reset-strobe-bench-case reset-strobe-checks
reset-strobe-bench: $(RESET_STROBE_BENCH_DESIGN) scripts/run_bench.py
	python3 scripts/run_bench.py $(RESET_STROBE_BENCH_DESIGN) --out $(RESET_STROBE_BENCH_DIR) --threads $(THREADS) \
	    $(addprefix --kit ,$(INVARIANT_KIT))

# The patched bench and vectors on release 1.5.1's RTL must fail, and only
# on the missing strobe after a core reset and on the ID. Both reasons must
# be seen. A missing strobe shows as the bench's own check at the first
# edge out of a reset, as a strobe of the expected file that never came,
# or as a move from a code that the RF controller never took.
RESET_STROBE_CASE_DIR     := $(RESET_STROBE_DIR)/bench_case
RESET_STROBE_CASE_PATCHES := $(filter-out eco/reset_strobe/rtl.patch,$(RESET_STROBE_PATCHES))
RESET_STROBE_CASE_STROBE  := ^FAIL  [a-z_]+: edge -?[0-9]+: (gain_strobe 0 at the first edge out of a core reset, expected 1|gain change to 8102040 expected by edge -?[0-9]+ did not happen|chain [0-3] moved from [0-9]+ to [0-9]+ (while the RF controller held [0-9]+|before the RF controller took any code))$$
RESET_STROBE_CASE_ID      := ^FAIL  (registers|ring_reset): edge [0-9]+: (read 000 (from edge [0-9]+ )?= 44414702, expected 44414703 \(mask ffffffff\)|request after a ring reset with scan_mode high: response 4 data 44414702)$$

reset-strobe-bench-case: $(RESET_STROBE_DESIGN) $(RESET_STROBE_CASE_PATCHES) $(GAIN_LIMIT_SOURCES) scripts/eco_design.py scripts/run_bench.py
	rm -rf $(RESET_STROBE_CASE_DIR)
	$(call reset_strobe_copy,$(RESET_STROBE_CASE_PATCHES),$(RESET_STROBE_CASE_DIR)/src,$(RESET_STROBE_SRC))
	$(call expect_failure,$(MAKE) --no-print-directory reset-strobe-bench RESET_STROBE_BENCH_DESIGN=$(RESET_STROBE_CASE_DIR)/src/design.json RESET_STROBE_BENCH_DIR=$(RESET_STROBE_CASE_DIR)/bench,$(RESET_STROBE_CASE_DIR)/check.log,$(RESET_STROBE_CASE_STROBE)|$(RESET_STROBE_CASE_ID),2)
	grep -qE '$(RESET_STROBE_CASE_STROBE)' $(RESET_STROBE_CASE_DIR)/check.log && grep -qE '$(RESET_STROBE_CASE_ID)' $(RESET_STROBE_CASE_DIR)/check.log \
	    || { echo "$@: the bench did not fail on both the strobe after a core reset and the ID"; exit 1; }

reset-strobe-checks: reset-strobe-bench reset-strobe-bench-case
