# ----------------------------------------------------------------------
# spare_cells.mk    Patched copy of release 1.5: revision cells
# ----------------------------------------------------------------------

# Release 1.5 is release 1.4's patched copy with the revision cells of
# eco/spare_cells/rtl.patch applied on top. It is built from synthesis
# with the settings of grades/spare.mk (make GRADE=spare TARGET).
SPARE_CELLS_DIR     := build/spare_cells
SPARE_CELLS_SRC     := $(SPARE_CELLS_DIR)/src
SPARE_CELLS_PATCHES := $(CLOCK_GATING_PATCHES) eco/spare_cells/rtl.patch
SPARE_CELLS_DESIGN  := $(SPARE_CELLS_SRC)/design.json
SPARE_CELLS_RTL     := $(addprefix $(SPARE_CELLS_SRC)/,$(SOURCE_RTL))

# Models of the tie cells for the bench, which the patch adds to the copy.
# Synthesis takes the cells from Liberty and never reads them.
SPARE_CELLS_MODELS  := tb/cells/TIEHIx1_ASAP7_75t_L.sv tb/cells/TIELOx1_ASAP7_75t_L.sv

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# Made as the copies of releases 1.1 and 1.4 are, so that only files whose
# content changed are written over.
$(SPARE_CELLS_DESIGN): $(SPARE_CELLS_PATCHES) $(GAIN_LIMIT_SOURCES) scripts/eco_design.py
	mkdir -p $(SPARE_CELLS_DIR)
	staging=$$(mktemp -d $(SPARE_CELLS_DIR)/src.XXXXXX) && \
	    cp -r rtl model tb tests $$staging/ && \
	    for patch in $(SPARE_CELLS_PATCHES); do \
	        patch -s -p1 --forward --no-backup-if-mismatch -r - -d $$staging < $$patch || { echo "$$patch does not apply"; rm -rf $$staging; exit 1; }; done && \
	    mkdir -p $(SPARE_CELLS_SRC) && rsync -rc --delete --exclude design.json $$staging/ $(SPARE_CELLS_SRC)/ && rm -rf $$staging
	python3 scripts/eco_design.py design.json $(SPARE_CELLS_SRC) $(addprefix --bench-file ,$(SPARE_CELLS_MODELS)) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SPARE_CELLS_RTL): $(SPARE_CELLS_DESIGN)

.PHONY: spare-cells-source
spare-cells-source: $(SPARE_CELLS_DESIGN)

# ----------------------------------------------------------------------
# Revision trial
# ----------------------------------------------------------------------

# The tie pairs are found in the netlist, each bit driven by the cell that
# release 1.5's revision selects, and the netlist reads ID over the ring
# from X in the simulator. The trial edit then moves bit 0 to its TIELO,
# and the edited netlist must read the ID with bit 0 clear. It runs with
# the settings of release 1.5 (make GRADE=spare revision-trial), on the
# final netlist unless REVISION_NETLIST names another. The netlist is not
# a prerequisite, so that the check never starts a layout.
REVISION_NETLIST ?= $(FINAL).v
REVISION_DIR     ?= $(CHECK_DIR)/revision
REVISION         ?= 0x1
REVISION_ID      ?= 44414701
REVISION_ID_EDIT ?= 44414700

# $(call revision_read,NETLIST,NAME,ID): the ID read of a netlist, with its
# figure
define revision_read
printf '%s\n' $(SIM_CELL_MODELS) $(REVISION_DIR)/physical_cells.v $(RTL_MODELS) $(1) tests/revision_tb.sv > $(REVISION_DIR)/$(2).f; \
    $(call run_simulation,$(REVISION_DIR)/$(2).f,revision_tb,$(REVISION_DIR)/$(2).log,-nospecify +expected_id=$(3) +label=$(2))
endef

.PHONY: revision-trial revision-trial-case
revision-trial: $(CHECK_DIR)/cells/cells.v
	test -f $(REVISION_NETLIST) || { echo "FAIL  revision: no netlist $(REVISION_NETLIST)"; exit 1; }
	rm -rf $(REVISION_DIR)
	mkdir -p $(REVISION_DIR)
	$(call physical_cells,$(REVISION_NETLIST),$(REVISION_DIR)/physical_cells.v)
	python3 scripts/revision_cells.py $(REVISION_NETLIST) --revision $(REVISION); cells=$$?; \
	    $(call revision_read,$(REVISION_NETLIST),revision_id,$(REVISION_ID)); unedited=$$?; \
	    grep -h '^FIGURE ' $(REVISION_DIR)/revision_id.log; \
	    if python3 tests/cases/revision_bit0_low.py $(REVISION_NETLIST) $(REVISION_DIR)/bit0_low.v > $(REVISION_DIR)/edit.log; then \
	        $(call revision_read,$(REVISION_DIR)/bit0_low.v,revision_id_bit0_low,$(REVISION_ID_EDIT)); edited=$$?; \
	        grep -h '^FIGURE ' $(REVISION_DIR)/revision_id_bit0_low.log; \
	    else sed 's/^revision_bit0_low: /FAIL  revision_id_bit0_low: /' $(REVISION_DIR)/edit.log; edited=1; fi; \
	    [ $$cells -eq 0 ] && [ $$unedited -eq 0 ] && [ $$edited -eq 0 ]

# The check must fail on the netlist with the loads of bit 0 tied to the
# constant and both cells in place, where the trial edit changes nothing.
REVISION_CASE_DIR := $(REVISION_DIR)_case

revision-trial-case: $(CHECK_DIR)/cells/cells.v
	test -f $(REVISION_NETLIST) || { echo "FAIL  revision: no netlist $(REVISION_NETLIST)"; exit 1; }
	mkdir -p $(REVISION_CASE_DIR)
	python3 tests/cases/revision_bit0_constant.py $(REVISION_NETLIST) $(REVISION_CASE_DIR)/constant.v
	$(call expect_failure,$(MAKE) --no-print-directory revision-trial REVISION_NETLIST=$(REVISION_CASE_DIR)/constant.v REVISION_DIR=$(REVISION_CASE_DIR)/check,$(REVISION_CASE_DIR)/check.log,^FAIL  revision(_id_bit0_low| bit 0):,2)

# ----------------------------------------------------------------------
# Lockstep comparison with release 1.4
# ----------------------------------------------------------------------

# The comparison of eco/clock_gating/checks.mk between releases 1.4 and
# 1.5: release 1.4's copy is the reference and gives the runs, and
# release 1.5's RTL is under test with the tie cell models of its copy.
# Both copies are made first, and the comparison runs in a sub-make that
# names them, as the comparison of release 1.4 does.
SPARE_CELLS_CHECKS := $(SPARE_CELLS_DIR)/checks
SPARE_LOCKSTEP     := $(MAKE) --no-print-directory CLOCK_GATING_SRC=$(CLOCK_GATING_DIR)/src \
                      CLOCK_GATING_CHECKS=$(SPARE_CELLS_CHECKS) LOCKSTEP_REFERENCE=$(CLOCK_GATING_DIR)/src \
                      LOCKSTEP_DESIGN=$(CLOCK_GATING_DIR)/src/design.json LOCKSTEP_RTL=$(SPARE_CELLS_SRC)/rtl \
                      LOCKSTEP_CELLS=$(SPARE_CELLS_SRC)/tb/cells

define spare_lockstep_sources
$(MAKE) --no-print-directory CLOCK_GATING_SRC=$(CLOCK_GATING_DIR)/src clock-gating-source spare-cells-source
endef

.PHONY: spare-lockstep spare-lockstep-case spare-lockstep-bad-copies
spare-lockstep:
	$(spare_lockstep_sources)
	$(SPARE_LOCKSTEP) lockstep-check

# Two bad copies of release 1.5 must fail: one whose ID reads revision 2,
# which only the read data registers show, and sign-off's surviving
# mutant 103 of release 1.4 (an FFT delay register that loads its
# neighbour during a reset), which no port shows.
spare-lockstep-case:
	$(spare_lockstep_sources)
	$(SPARE_LOCKSTEP) spare-lockstep-bad-copies

spare-lockstep-bad-copies:
	$(call lockstep_case,spare_lockstep_revision,^FAIL  [a-z_]+: clk_core edge [0-9]+: u_regs\.core_rdata)
	$(call lockstep_case,mutants/fft_shift_in_reset,^FAIL  [a-z_]+: clk_core edge [0-9]+: u_fft[0-3]\.delay1_re)
