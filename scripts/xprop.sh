#!/bin/bash
# ============================================================================
# xprop.sh
# Four-state simulation of control outputs after reset
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
OUT=${XPROP_OUT:-build/bench/xprop}
CONFIG=${XPROP_CONFIG:-signoff/goshenite.toml}
RTL_DIR=${XPROP_RTL_DIR:-rtl}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$OUT"

# Top level, then its RTL in the order of the level's design file,
# optionally from another folder
mapfile -t FILES < <(python3 -c '
import json, sys, tomllib
design = json.load(open(tomllib.load(open(sys.argv[1], "rb"))["design"]))
print(design["top"])
for name in design["files"]:
    print(name.replace("rtl/", sys.argv[2].rstrip("/") + "/", 1))
' "$CONFIG" "$RTL_DIR")
if [ "${#FILES[@]}" -lt 2 ]; then
  echo "XPROP FAIL no top level or RTL read through $CONFIG"
  exit 1
fi
TOP=${FILES[0]}
FILES=("${FILES[@]:1}")

SRAM=$KIT/sg13g2_sram/verilog
MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)

# Concurrent assertions are left to Verilator, which reads them
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DDESIGN_TOP="$TOP" -s xprop_tb -o "$OUT/xprop.vvp" \
     "${MODELS[@]}" "${FILES[@]}" tb/xprop_tb.sv > "$OUT/build.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$OUT/build.log" | head -n 20 || true
  echo "XPROP FAIL iverilog could not build the design (log in $OUT/build.log)"
  exit 1
fi

vvp -n "$OUT/xprop.vvp" > "$OUT/run.log" 2>&1 || true
cat "$OUT/run.log"
if ! grep -qx "XPROP PASS" "$OUT/run.log" || grep -q "XPROP FAIL" "$OUT/run.log"; then
  exit 1
fi
