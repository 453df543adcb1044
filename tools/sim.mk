# ============================================================================
# sim.mk  Simulator of the own checks
# ============================================================================

# SIMULATE FILE_LIST TOP [PLUSARGS] runs a bench, and exits 1 on an error
# that the bench reports.
SIMULATE    := tools/simulate.sh
