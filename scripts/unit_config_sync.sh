#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# unit_config_sync.sh  Unit bench of the configuration sync
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# Another copy of the module may be given, which the bench then checks.
RELEASE=build/source
make --no-print-directory -s source > /dev/null || { echo "unit_config_sync: no release sources" >&2; exit 2; }
SOURCE=${1:-$RELEASE/rtl/top/meq_config_sync.sv}
THREADS=${THREADS:-4}
OUT=${UNIT_CONFIG_SYNC_DIR:-build/unit_config_sync}

if [ ! -f "$SOURCE" ]; then
  echo "unit_config_sync: $SOURCE not found" >&2
  exit 2
fi

rm -rf "$OUT"
mkdir -p "$OUT"

# =============================================================================
# Build
# =============================================================================

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j "$THREADS" --top-module meq_config_sync_tb --Mdir "$OUT/obj" \
    "$RELEASE/rtl/common/meq_pkg.sv" "$RELEASE/rtl/common/meq_sync.sv" "$SOURCE" tb/unit/meq_config_sync_tb.sv \
    > "$OUT/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$OUT/obj/Vmeq_config_sync_tb" ]; then
  grep -m 5 '%Error' "$OUT/build.log"
  echo "unit_config_sync: the bench did not build, see $OUT/build.log"
  exit 1
fi

# =============================================================================
# Run
# =============================================================================

"$OUT/obj/Vmeq_config_sync_tb" > "$OUT/sim.log" 2>&1
status=$?
grep -E ' ERROR ' "$OUT/sim.log" | head -12
last=$(grep -v -E '^- ' "$OUT/sim.log" | grep -v '^[[:space:]]*$' | tail -1)
grep -E '^load |reads met by rst_n|back-to-back reads' "$OUT/sim.log"
if [ $status -eq 0 ] && [ "$last" = "PASS" ]; then
  echo "unit_config_sync: PASS ($SOURCE)"
  exit 0
fi
echo "unit_config_sync: FAIL ($SOURCE), see $OUT/sim.log"
exit 1
