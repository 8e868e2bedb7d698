# ----------------------------------------------------------------------
# tools.mk    Tool commands of the build
# ----------------------------------------------------------------------
# The Makefile names steps, these rules name the programs that run them.

SYNTHESIS  := gatesyn
LAYOUT     := laypnr
EQUIVALENT := eqcheck
SIMULATOR  := poppy

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(call run_synthesis,LOG)
define run_synthesis
$(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(call run_layout,SCRIPT,LOG): one stage of flow/, from the project's root.
# The timer only warns where a constraint matches no object, so the log is
# searched for those warnings and the stage fails on any.
define run_layout
$(LAYOUT) -exit -no_init $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $(2) || { echo "$(2): a constraint matches nothing"; exit 1; }
endef

# The timing-view sessions (flow/views.tcl) source this setting of the
# layout tool's timer.
export VIEWS_TIMER := tools/views_timer.tcl

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# $(call run_equivalence,NETLIST,FOLDER)
define run_equivalence
python3 tools/equivalence.py $(1) $(2) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }
tail -2 $(2).log
endef

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

SIM_TIMEOUT := 600

# $(call cell_models,LIBS,FILE): a Verilog model of every kit cell, from
# the function in its Liberty view. Liberty gives the clock gate no
# function, so its model stands in tb/cells.
define cell_models
yosys -q -l $(2).log -p "$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)" > /dev/null || { tail -20 $(2).log; exit 1; }
endef

# $(call run_simulation,FILES,TOP,LOG,OPTIONS): a bench in four states,
# from X. It passes only on exit 0 and its closing line of no failures, so
# a bench that does not build, hangs or stops early fails.
define run_simulation
{ timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) $(4) > $(3) 2>&1 && grep -q '^[0-9]* passed, 0 failed$$' $(3); }; \
    status=$$?; grep -E '^(PASS|FAIL)  |^[0-9]+ passed, ' $(3) || tail -20 $(3) | cut -c 1-200; (exit $$status)
endef

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# $(call run_figure,SCRIPT,LOG): a measuring script on a layout database.
# Its figure and verdict lines are shown, and only a PASS line passes.
define run_figure
{ $(LAYOUT) -exit -no_init $(1) > $(2) 2>&1 && grep -q '^PASS ' $(2); }; \
    status=$$?; grep -E '^(FIGURE|PASS|FAIL) ' $(2) || tail -20 $(2) | cut -c 1-200; (exit $$status)
endef
