#!/bin/sh
# ============================================================================
# simulate.sh  Runs a bench in the simulator
# ============================================================================

# Arguments: FILE_LIST TOP [PLUSARGS]. The run is four-state from an
# all-unknown start. Specify blocks are off, so kit cells switch with no delay.
#
# Exits with the simulator's status, and with 1 where the simulator exits 0
# but the bench printed a BENCH FAIL line: the cluster and tile benches
# report a failed test by that line alone, which poppy does not count as an
# error.
list=$1
top=$2
shift 2
out=$(mktemp) && err=$(mktemp) || exit 2
poppy sim -nospecify --threads "${THREADS:-4}" --seed 1 -f "$list" --top "$top" "$@" \
  > "$out" 2> "$err"
status=$?
cat "$out"
cat "$err" >&2
if [ "$status" -eq 0 ] && grep -q '^BENCH FAIL' "$out" "$err"; then
  echo "simulate.sh: the bench printed BENCH FAIL; exit 1" >&2
  status=1
fi
rm -f "$out" "$err"
exit "$status"
