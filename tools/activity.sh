#!/bin/sh
# ============================================================================
# activity.sh  Switching activity of one bench run in a window
# ============================================================================

# Arguments: FILE_LIST TOP SAIF SCOPE FROM_PS TO_PS [PLUSARGS]. TO_PS "end"
# takes the activity up to the bench's own finish, which must then pass. A
# run that is cut at TO_PS passes when the simulator reports that it stopped
# there, since the bench has not reached its verdict yet.
list=$1
top=$2
saif=$3
scope=$4
from=$5
to=$6
shift 6
status=$saif.status
rm -f "$saif" "$status"

if [ "$to" = end ]; then
  poppy sim -nospecify --threads "${THREADS:-4}" --seed 1 -f "$list" --top "$top" \
    --activity "$saif" --activity-scope "$scope" --activity-from "$from" "$@" || exit 1
else
  # The run stops at the last event before the given tick, so one tick is
  # added to keep the clock edge at TO_PS inside the window.
  poppy sim -nospecify --threads "${THREADS:-4}" --seed 1 -f "$list" --top "$top" \
    --activity "$saif" --activity-scope "$scope" --activity-from "$from" \
    -timeout $((to + 1)) --status "$status" --status-ended "$@"
  read -r state code < "$status" || exit 2
  ended=$(sed -n 2p "$status")
  echo "simulator: $state $code, $ended"
  case "$ended" in
    timeout*) ;;
    *) exit 1 ;;
  esac
fi
[ -s "$saif" ] || { echo "no activity written to $saif"; exit 2; }
