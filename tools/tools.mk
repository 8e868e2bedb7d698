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

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# $(call run_equivalence,NETLIST,FOLDER)
define run_equivalence
python3 tools/equivalence.py $(1) $(2) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }
tail -2 $(2).log
endef
