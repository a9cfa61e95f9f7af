#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench_lanes.sh  Top-level bench runs at 16 lanes
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "usage: scripts/bench_lanes.sh TEST[,TEST...]..." >&2
  exit 2
fi

LANES=16
THREADS=${THREADS:-4}
OUT=${BENCH_LANES_DIR:-build/bench_lanes}
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# =============================================================================
# RTL copy at 16 lanes
# =============================================================================

SOURCE=build/source
make --no-print-directory -s source > /dev/null || { echo "bench_lanes: no release sources" >&2; exit 2; }

rm -rf "$OUT"
mkdir -p "$OUT"
cp -r "$SOURCE/rtl" "$OUT/rtl"
sed -i -E "s/^(\s*localparam int LANES\s*=\s*)[0-9]+;/\1$LANES;/" "$OUT/rtl/common/meq_pkg.sv"
if ! grep -qE "^\s*localparam int LANES\s*=\s*$LANES;" "$OUT/rtl/common/meq_pkg.sv"; then
  echo "bench_lanes: LANES not found in the package copy" >&2
  exit 2
fi

# Design files from design.json, taken from the copy
python3 - "$OUT" "$SOURCE" > "$OUT/files.f" <<'EOF'
import json, sys
design = json.load(open("design.json"))
rtl = sys.argv[2] + "/rtl/"
for name in design["files"]:
    print(f"{sys.argv[1]}/rtl/{name[len(rtl):]}" if name.startswith(rtl) else name)
for name in design["bench"]["files"]:
    print(name)
EOF

# =============================================================================
# Build
# =============================================================================

# The kit's clock gate and the macros take the project's own models.
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j "$THREADS" --top-module meq_tb --Mdir "$OUT/obj" \
    "$SOURCE/tb/meq_clock_gate_cell.sv" "$OUT"/rtl/models/*.sv -f "$OUT/files.f" \
    > "$OUT/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$OUT/obj/Vmeq_tb" ]; then
  grep -m 5 '%Error' "$OUT/build.log"
  echo "bench_lanes: the bench did not build at $LANES lanes, see $OUT/build.log"
  exit 1
fi
echo "bench_lanes: built at $LANES lanes in $((SECONDS - start)) s"

# =============================================================================
# Runs
# =============================================================================

failed=0
for run in "$@"; do
  log=$OUT/$run.log
  start=$SECONDS
  "$OUT/obj/Vmeq_tb" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS  $run  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  ($((SECONDS - start)) s), from $log:"
    grep -E ' ERROR |BENCH FAIL' "$log" | head -12 | sed 's/^/        /'
  fi
done

echo "bench_lanes: $(( $# - failed )) passed, $failed failed at $LANES lanes"
[ $failed -eq 0 ]
