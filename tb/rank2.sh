#!/bin/bash
# ============================================================================
# rank2.sh
# Testbench runs on the RTL elaborated at RANK 2
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
OUT=${RANK2_OUT:-build/bench/rank2}
RTL_DIR=${RANK2_RTL_DIR:-rtl}
JOBS=${RANK2_JOBS:-4}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$OUT/logs"

RUNS=(
  "+rank=2 +case=rank2_track +proj_reads"
  "+rank=2 +case=rank2_rules +proj_reads"
  "+rank=2 +case=rank2_track +ready=random +seed=3 +fabric_ns=15.011 +proj_reads"
  "+rank=2 +test=host_race +case=rank2_track +proj_reads"
)

# ----------------------------------------------------------------------------
# Top level at RANK 2
# ----------------------------------------------------------------------------

# RANK is a localparam of the frozen top level, so no tool can override it.
# The top is copied into the build folder with that one line changed, and
# the run stops if the line is not found exactly once.
sed 's/^  localparam int RANK = 1;$/  localparam int RANK = 2;/' \
  "$RTL_DIR/goshenite.sv" > "$OUT/goshenite.sv"
if [ "$(grep -c '^  localparam int RANK = 1;$' "$RTL_DIR/goshenite.sv")" != 1 ] ||
   [ "$(grep -c '^  localparam int RANK = 2;$' "$OUT/goshenite.sv")" != 1 ]; then
  echo "RANK2 FAIL $RTL_DIR/goshenite.sv has no single 'localparam int RANK = 1;'"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# RTL and bench files in the order of design.json, with the read probe
mapfile -t FILES < <(python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    if name == "rtl/goshenite.sv":
        print(sys.argv[2] + "/goshenite.sv")
    else:
        print(name.replace("rtl/", sys.argv[1].rstrip("/") + "/", 1))
for name in design["bench"]["files"]:
    if name == "tb/goshenite_tb.sv":
        print("tb/proj_ram_probe.sv")
    print(name)
' "$RTL_DIR" "$OUT")

SRAM=$KIT/sg13g2_sram/verilog
MODELS=(
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  tb/sg13g2_slgcp_1.sv
)

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j "$JOBS" \
     --top-module goshenite_tb --Mdir "$OUT/obj" -o bench \
     "${MODELS[@]}" "${FILES[@]}" > "$OUT/build.log" 2>&1; then
  grep -m 20 "%Error" "$OUT/build.log" || true
  echo "RANK2 FAIL Verilator could not build the bench (log in $OUT/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$OUT/logs/$name.log"
  status=0
  # shellcheck disable=SC2086
  timeout 120 "$OUT/obj/bench" $plusargs +period_ns=7.5 > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, log in $log)"
    grep -m 5 -e "BENCH FAIL" -e "%Error" "$log" || true
  fi
  grep -m 1 "^checked:" "$log" || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
