# ==============================================================================
# eco.mk    Tool commands of the functional ECO
# ==============================================================================

# Two netlists compared with registers paired by name, in the mode given by
# -mode: points lists the compare points left open, witness proves the pairing
# or adds a pattern for each difference to the -out file (exit code 3).
ECO_COMPARE = tclsh tools/equiv/compare.tcl -libs "$(EQUIV_LIBS)" -threads $(THREADS) -budget $(EQUIV_BUDGET)
