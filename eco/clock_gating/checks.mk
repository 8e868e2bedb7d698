# ----------------------------------------------------------------------
# checks.mk    Checks of the clock gates of release 1.4
# ----------------------------------------------------------------------

# Every target below writes under CLOCK_GATING_CHECKS. The RTL under test
# is release 1.4's copy (LOCKSTEP_RTL), the reference is release 1.1's.
CLOCK_GATING_CHECKS ?= $(CLOCK_GATING_DIR)/checks

# ----------------------------------------------------------------------
# Lockstep comparison and macro gates
# ----------------------------------------------------------------------

# The locked bench of release 1.1 drives the RTL under test, and
# tests/lockstep.sv, bound into it, runs release 1.1's RTL under
# prefixed names on the same inputs. Every register and macro read
# output is compared between the edges of its clock, and every macro
# clock pin is held to its enable. The register list comes from the
# reference RTL as Yosys reads it. Each run of release 1.1's design
# description is made twice: built with Verilator from a zero start, and
# in the simulator in four states, where a register that misses its
# reset differs as X. LOCKSTEP_GATES=0 leaves the gate checks out, for an
# RTL without macro gates. Another pair of releases names its reference
# copy (LOCKSTEP_REFERENCE), the design description whose runs are made
# (LOCKSTEP_DESIGN) and the cell models that the RTL under test needs
# (LOCKSTEP_CELLS).
LOCKSTEP_DIR       ?= $(CLOCK_GATING_CHECKS)/lockstep
LOCKSTEP_RTL       ?= $(CLOCK_GATING_SRC)/rtl
LOCKSTEP_GATES     ?= 1
LOCKSTEP_OPT       ?= -O1
LOCKSTEP_REFERENCE ?= $(GAIN_LIMIT_SRC)
LOCKSTEP_DESIGN    ?= $(GAIN_LIMIT_DESIGN)
LOCKSTEP_CELLS     ?= $(LOCKSTEP_REFERENCE)/tb/cells
LOCKSTEP_SHARED    ?= $(CLOCK_GATING_CHECKS)/lockstep_reference
LOCKSTEP_BENCH     := $(LOCKSTEP_DIR)/obj/Vduitama_agc_tb
LOCKSTEP_HEADER    := $(LOCKSTEP_SHARED)/lockstep_registers.svh
LOCKSTEP_RENAMED   := $(LOCKSTEP_SHARED)/renamed/files.f
LOCKSTEP_LIBS      := $(filter %_RVT_TT_nldm_220122.lib.gz %AO_RVT_TT_nldm_211120.lib.gz,$(SIM_CELL_LIBS))
LOCKSTEP_NO_GATES  := $(if $(filter 0,$(LOCKSTEP_GATES)),--no-gates)

LOCKSTEP_SOURCES   = $(filter %_pkg.sv,$(wildcard $(1)/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
LOCKSTEP_FILES     = $(call LOCKSTEP_SOURCES,$(LOCKSTEP_RTL)) $(wildcard $(LOCKSTEP_RTL)/models/*.v) \
                     $(wildcard $(LOCKSTEP_CELLS)/*.sv) $(INVARIANT_KIT) $(LOCKSTEP_REFERENCE)/tb/duitama_agc_tb.sv

# The copies are made and the bench is run in sub-makes that name the
# default copy of release 1.4, because a CLOCK_GATING_SRC set to release
# 1.1's copy on the command line gives that copy the rule of release
# 1.4's, which applies release 1.4's patch to it.
LOCKSTEP_MAKE := $(MAKE) --no-print-directory CLOCK_GATING_SRC=$(CLOCK_GATING_DIR)/src LOCKSTEP_RTL=$(LOCKSTEP_RTL)

define lockstep_sources
$(LOCKSTEP_MAKE) gain-limit-source
$(if $(filter $(CLOCK_GATING_SRC),$(GAIN_LIMIT_SRC)),,$(LOCKSTEP_MAKE) clock-gating-source)
endef

$(LOCKSTEP_RENAMED): scripts/rename_rtl.py $(call LOCKSTEP_SOURCES,$(LOCKSTEP_REFERENCE)/rtl)
	rm -rf $(@D)
	python3 scripts/rename_rtl.py $(LOCKSTEP_REFERENCE)/rtl $(@D)

$(LOCKSTEP_HEADER): scripts/lockstep_registers.py $(call LOCKSTEP_SOURCES,$(LOCKSTEP_REFERENCE)/rtl)
	mkdir -p $(@D)
	yosys -q -l $(@D)/registers.log -p "read_verilog -lib $(wildcard $(LOCKSTEP_REFERENCE)/rtl/models/*.v); \
	    read_liberty -lib $(LOCKSTEP_LIBS); read_verilog -sv -lib $(wildcard $(LOCKSTEP_REFERENCE)/tb/cells/*.sv); \
	    read_slang $(call LOCKSTEP_SOURCES,$(LOCKSTEP_REFERENCE)/rtl) --top $(DESIGN_TOP); \
	    hierarchy -top $(DESIGN_TOP); proc; flatten; write_json $(@D)/registers.json" > /dev/null \
	    || { tail -20 $(@D)/registers.log; echo "FAIL  lockstep: no register list"; exit 1; }
	python3 scripts/lockstep_registers.py $(@D)/registers.json --out $@

$(LOCKSTEP_BENCH): $(LOCKSTEP_FILES) tests/lockstep.sv $(LOCKSTEP_RENAMED) $(LOCKSTEP_HEADER)
	mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -j $(THREADS) -CFLAGS $(LOCKSTEP_OPT) --top-module duitama_agc_tb \
	    -Mdir $(@D) +incdir+$(LOCKSTEP_SHARED) $(LOCKSTEP_FILES) $$(cat $(LOCKSTEP_RENAMED)) tests/lockstep.sv \
	    > $(LOCKSTEP_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(LOCKSTEP_DIR)/build.log; echo "FAIL  lockstep: the bench does not build"; exit 1; }

.PHONY: clock-gating-lockstep clock-gating-lockstep-case lockstep-check lockstep-runs lockstep-four-state
clock-gating-lockstep:
	$(lockstep_sources)
	$(LOCKSTEP_MAKE) lockstep-check

lockstep-check: lockstep-runs lockstep-four-state

lockstep-runs: $(LOCKSTEP_BENCH) scripts/run_lockstep.py
	python3 scripts/run_lockstep.py $(LOCKSTEP_DESIGN) --bench $(LOCKSTEP_BENCH) --out $(LOCKSTEP_DIR)/runs \
	    --jobs $(THREADS) $(LOCKSTEP_NO_GATES)

# One simulator run at a time, each judged by its exit and closing line
lockstep-four-state: $(LOCKSTEP_FILES) tests/lockstep.sv $(LOCKSTEP_RENAMED) $(LOCKSTEP_HEADER) scripts/run_lockstep.py
	rm -rf $(LOCKSTEP_DIR)/four_state
	mkdir -p $(LOCKSTEP_DIR)/four_state
	printf '%s\n' $(LOCKSTEP_FILES) $$(cat $(LOCKSTEP_RENAMED)) tests/lockstep.sv > $(LOCKSTEP_DIR)/four_state/files.f
	python3 scripts/run_lockstep.py $(LOCKSTEP_DESIGN) --list | while read -r plusargs; do \
	    name=$${plusargs#+test=}; name=$${name%% *}; \
	    { $(call run_simulation,$(LOCKSTEP_DIR)/four_state/files.f,duitama_agc_tb,$(LOCKSTEP_DIR)/four_state/$$name.log,-nospecify +incdir+$(LOCKSTEP_SHARED) $$plusargs +period_ns=0.889 $(if $(LOCKSTEP_NO_GATES),+lockstep_no_gates)); } \
	        > /dev/null; echo $$? > $(LOCKSTEP_DIR)/four_state/$$name.status; done
	python3 scripts/run_lockstep.py $(LOCKSTEP_DESIGN) --logs $(LOCKSTEP_DIR)/four_state --figures none $(LOCKSTEP_NO_GATES)

# Two bad copies of the RTL under test, each of which must fail: a
# delay-line write gate enabled by the chain pair's sample valid, which
# only the gate checks see, and one register clock gate on a wrong
# enable, which only the comparison sees. A case builds without
# optimization, since its runs are short.
LOCKSTEP_CASE_DIR := $(CLOCK_GATING_CHECKS)/lockstep_cases

# $(call lockstep_case,NAME,PATTERN)
define lockstep_case
rm -rf $(LOCKSTEP_CASE_DIR)/$(1) && mkdir -p $(LOCKSTEP_CASE_DIR)/$(1) && cp -r $(LOCKSTEP_RTL) $(LOCKSTEP_CASE_DIR)/$(1)/rtl
patch -s -p1 -d $(LOCKSTEP_CASE_DIR)/$(1) < tests/cases/$(1).patch || { echo "FAIL  $(1): the patch does not apply"; exit 1; }
$(call expect_failure,$(LOCKSTEP_MAKE) lockstep-runs $(call lockstep_case_options,$(1)),$(LOCKSTEP_CASE_DIR)/$(1)/runs.log,$(2),1)
$(call expect_failure,$(LOCKSTEP_MAKE) lockstep-four-state $(call lockstep_case_options,$(1)),$(LOCKSTEP_CASE_DIR)/$(1)/four_state.log,$(2),1)
endef

lockstep_case_options = LOCKSTEP_RTL=$(LOCKSTEP_CASE_DIR)/$(1)/rtl LOCKSTEP_DIR=$(LOCKSTEP_CASE_DIR)/$(1) LOCKSTEP_OPT=-O0

clock-gating-lockstep-case:
	$(lockstep_sources)
	$(call lockstep_case,clock_gating_write_gate_valid,^FAIL  [a-z_]+: u_buf_[eo][01]\.wclk: )
	$(call lockstep_case,clock_gating_register_enable,^FAIL  [a-z_]+: clk_core edge [0-9]+: u_dec\.)

# ----------------------------------------------------------------------
# Gated clocks in the shift and capture cycles
# ----------------------------------------------------------------------

# On a netlist with its scan chains stitched, every clock gate found in
# it must pass the clock in every shift cycle, for as many cycles as the
# longest chain takes and more. Each load ends in a capture cycle with
# scan_en low and scan_mode high, where a gate must pass the clock exactly
# when its enable is high, and every gate must be seen closed there at
# least once. The netlist is the grade's final one (release 1.4 with
# GRADE=gated, release 1.5 with GRADE=spare), and the work files go to the
# grade's check folder, so that two grades can run side by side. The
# netlist is not a prerequisite, so that a check never starts a layout.
CLOCK_GATING_NETLIST ?= $(FINAL).v
SCAN_GATES_DIR       ?= $(CHECK_DIR)/scan_gates

.PHONY: clock-gating-scan clock-gating-scan-case
clock-gating-scan: $(CHECK_DIR)/cells/cells.v
	test -f $(CLOCK_GATING_NETLIST) || { echo "FAIL  clock gates: no netlist $(CLOCK_GATING_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_GATES_DIR)
	rm -f $(SCAN_GATES_DIR)/gates.svh
	$(call physical_cells,$(CLOCK_GATING_NETLIST),$(SCAN_GATES_DIR)/physical_cells.v)
	printf '%s\n' $(SIM_CELL_MODELS) $(SCAN_GATES_DIR)/physical_cells.v $(RTL_MODELS) $(CLOCK_GATING_NETLIST) tests/scan_gates_tb.sv > $(SCAN_GATES_DIR)/files.f
	python3 scripts/scan_gates.py $(CLOCK_GATING_NETLIST) --out $(SCAN_GATES_DIR)
	$(call run_simulation,$(SCAN_GATES_DIR)/files.f,scan_gates_tb,$(SCAN_GATES_DIR)/shift.log,-nospecify +incdir+$(SCAN_GATES_DIR)); \
	    status=$$?; grep -h '^FIGURE ' $(SCAN_GATES_DIR)/shift.log; exit $$status

# The check must fail on two netlists: one with the test enable of one
# clock gate tied low, which stops its clock in shift, and one with that
# test enable on scan_mode, which opens the gate in capture. The stopped
# registers break their chain, so the capture cycles that follow can also
# leave other gates never closed (seen on release 2.0's chains); those
# lines may stand beside the tied gate's own, which must be there.
SCAN_GATES_CASE_GATE := u_buf_e0.u_cg_data.u_icg
SCAN_GATES_CASE_DIR  := $(CHECK_DIR)/scan_gates_case

clock-gating-scan-case: $(CHECK_DIR)/cells/cells.v
	test -f $(CLOCK_GATING_NETLIST) || { echo "FAIL  clock gates: no netlist $(CLOCK_GATING_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_GATES_CASE_DIR)/tied $(SCAN_GATES_CASE_DIR)/mode
	python3 tests/cases/clock_gating_scan_tie_se.py $(CLOCK_GATING_NETLIST) $(SCAN_GATES_CASE_DIR)/tied.v --gate $(SCAN_GATES_CASE_GATE)
	$(call expect_failure,$(MAKE) --no-print-directory clock-gating-scan CLOCK_GATING_NETLIST=$(SCAN_GATES_CASE_DIR)/tied.v SCAN_GATES_DIR=$(SCAN_GATES_CASE_DIR)/tied,$(SCAN_GATES_CASE_DIR)/tied/check.log,^FAIL  ($(subst .,\.,$(SCAN_GATES_CASE_GATE)): not high |[^ ]+: enable never low in [0-9]+ capture cycles),1)
	grep -q '^FAIL  $(subst .,\.,$(SCAN_GATES_CASE_GATE)): not high ' $(SCAN_GATES_CASE_DIR)/tied/check.log || \
	    { echo "$@: the tied gate itself did not fail"; exit 1; }
	python3 tests/cases/clock_gating_scan_tie_se.py $(CLOCK_GATING_NETLIST) $(SCAN_GATES_CASE_DIR)/mode.v --gate $(SCAN_GATES_CASE_GATE) --net scan_mode
	$(call expect_failure,$(MAKE) --no-print-directory clock-gating-scan CLOCK_GATING_NETLIST=$(SCAN_GATES_CASE_DIR)/mode.v SCAN_GATES_DIR=$(SCAN_GATES_CASE_DIR)/mode,$(SCAN_GATES_CASE_DIR)/mode/check.log,^FAIL  $(subst .,\.,$(SCAN_GATES_CASE_GATE)): passed the clock ,1)

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# CI runs the RTL checks, the netlist checks need a stitched netlist.
.PHONY: clock-gating-checks clock-gating-netlist-checks
clock-gating-checks: clock-gating-lockstep clock-gating-lockstep-case
clock-gating-netlist-checks: clock-gating-scan clock-gating-scan-case
