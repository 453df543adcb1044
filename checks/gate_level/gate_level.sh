#!/bin/sh
# ============================================================================
# gate_level.sh  Cluster bench test on a final netlist
# ============================================================================

# Arguments: DESIGN NETLIST OUT_DIR TEST SEED. DESIGN is the design file
# whose bench, model and tile RTL are used; the top is NETLIST, with the
# kit's cell models (CELL_LIST), so the run is four-state from an
# all-unknown start at gate level. Exits 1 on a failed test and 2 where the
# run could not start.
set -u
design=$1
netlist=$2
out=$3
test=$4
seed=$5
python=${PYTHON:-python3}
mkdir -p "$out"
log="$out/${test}_${seed}.log"
rm -f "$log"

[ -f "$netlist" ] || { echo "GATE LEVEL FAIL: no netlist $netlist"; exit 2; }
$python - "$design" > "$out/design_files.f" <<'PYTHON' || exit 2
import json, sys
design = json.load(open(sys.argv[1]))
tile = [name for name in design["files"] if "/tile_" in name or name.endswith(("gemm_tile.sv",
        "clock_gate.sv", "synchronizer.sv"))]
print("\n".join(tile + design["bench"]["files"]))
PYTHON
{
  cat "$CELL_LIST"
  echo macros/fakeregfile_128x64.sv
  echo macros/fakeram7_64x256.sv
  echo "$netlist"
  cat "$out/design_files.f"
} > "$out/files.f"
top=$($python -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") || exit 2

$SIMULATE "$out/files.f" "$top" "+test=$test" "+seed=$seed" > "$log" 2>&1
status=$?
tail -3 "$log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
  echo "GATE LEVEL FAIL: $test seed $seed on $netlist (exit $status), log $log"
  [ $status -eq 1 ] && exit 1
  exit 2
fi
echo "GATE LEVEL PASS: $test seed $seed on $netlist"
