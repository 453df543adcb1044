#!/bin/sh
# ============================================================================
# reset_x.sh  Four-state reset check of one level's RTL
# ============================================================================

# Arguments: LEVEL DESIGN_JSON OUT_DIR [PATCH]. A patch is applied to a copy
# of rtl/ and macros/ in OUT_DIR, never to the sources. Environment:
# SIMULATE, CLOCK_GATE_MODEL (the kit's model of the clock gate cell). Exits
# 1 on a miss, and 2 where the check could not run.
set -u
level=$1
design=$2
out=$3
patch=${4:-}
python=${PYTHON:-python3}
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out"

# Sources, or a patched copy of them
root=.
if [ -n "$patch" ]; then
  root=$out/src
  mkdir -p "$root"
  cp -r rtl macros "$root"/
  patch -p1 -d "$root" < "$patch" > "$out/patch.log" 2>&1 || {
    cat "$out/patch.log"
    echo "RESET X FAIL $level: $patch does not apply"
    exit 2
  }
fi

# Kit clock gate model, macro models, the level's RTL, then the bench
{
  echo "$CLOCK_GATE_MODEL"
  if [ "$level" = gemm_cluster ]; then
    echo "$root/macros/fakeregfile_128x64.sv"
    echo "$root/macros/fakeram7_64x256.sv"
  fi
  $python -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    | sed "s|^|$root/|"
  echo checks/reset_x/reset_x_watch.sv
  if [ -n "${RESET_X_DEFINES:-}" ]; then
    echo "$RESET_X_DEFINES"
  fi
  echo "checks/reset_x/reset_x_${level#gemm_}_tb.sv"
} > "$out/files.f"

$SIMULATE "$out/files.f" "reset_x_${level#gemm_}_tb" > "$out/sim.log" 2>&1
simulated=$?

sed -n '/^RESET X /,$p' "$out/sim.log" | grep -v '^\$finish'
echo "run time $(( $(date +%s) - start )) s"
if ! grep -q '^RESET X ' "$out/sim.log"; then
  tail -20 "$out/sim.log"
  echo "RESET X FAIL $level: no summary, the simulator exited with $simulated"
  exit 2
fi
if [ $simulated -ne 0 ] || ! grep -q "^RESET X PASS $level\$" "$out/sim.log"; then
  echo "RESET X FAIL $level: see $out/sim.log"
  exit 1
fi
