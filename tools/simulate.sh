#!/bin/sh
# ============================================================================
# simulate.sh  Runs a bench in the simulator
# ============================================================================

# Arguments: FILE_LIST TOP [PLUSARGS]. The run is four-state from an
# all-unknown start. Specify blocks are off, so kit cells switch with no delay.
list=$1
top=$2
shift 2
exec poppy sim -nospecify --threads "${THREADS:-4}" --seed 1 -f "$list" --top "$top" "$@"
