#!/bin/sh
# ============================================================================
# scan_shift.sh  Scan shift check of one placed netlist
# ============================================================================

# Arguments: LEVEL NETLIST OUT_DIR [options of scan_chains.py trace].
# Environment: SIMULATE, CELL_MODELS (the kit's model folder), CELL_LIST (a
# file list of every cell model) and MORE_FILES (macro models, block netlist).
# Exits 1 on a miss, and 2 where the check could not run.
set -u
level=$1
netlist=$2
out=$3
shift 3
python=${PYTHON:-python3}
start=$(date +%s)
mkdir -p "$out"
rm -f "$out/chains.json" "$out/sim.log"

# Chains and flops from the netlist
$python checks/scan_shift/scan_chains.py trace "$netlist" --top "$level" \
  --models "$CELL_MODELS" "$@" -o "$out/chains.json" || exit 2
cycles=$($python -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' "$out/chains.json") || exit 2

# Shift through every chain
{
  cat "$CELL_LIST"
  for file in ${MORE_FILES:-} "$netlist" checks/scan_shift/scan_shift_driver.sv \
      "checks/scan_shift/scan_shift_${level#gemm_}_tb.sv"; do
    echo "$file"
  done
} > "$out/files.f"
$SIMULATE "$out/files.f" "scan_shift_${level#gemm_}_tb" "+cycles=$cycles" > "$out/sim.log" 2>&1
simulated=$?

# Measured against the netlist
$python checks/scan_shift/scan_chains.py compare "$out/chains.json" "$out/sim.log" --level "$level"
compared=$?
echo "run time $(( $(date +%s) - start )) s"
if [ $simulated -ne 0 ]; then
  tail -20 "$out/sim.log"
  echo "SCAN SHIFT FAIL $level: the simulator exited with $simulated"
  exit 2
fi
[ $compared -eq 0 ] || exit 1
