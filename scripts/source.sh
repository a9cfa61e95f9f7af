#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# source.sh  Release sources from the frozen tree and its patches
# -----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${1:-build/source}
PATCHES=(patches/rtl.patch patches/bench.patch)

for patch in "${PATCHES[@]}"; do
  if [ ! -f "$patch" ]; then
    echo "source: $patch not found" >&2
    exit 2
  fi
done

# =============================================================================
# Copy of the frozen tree
# =============================================================================

rm -rf "$OUT"
mkdir -p "$OUT"
tar cf - rtl tb | tar xf - -C "$OUT"

# =============================================================================
# Patches
# =============================================================================

# A hunk that does not apply exactly stops the build; nothing is fuzzed.
for patch in "${PATCHES[@]}"; do
  if ! patch -p1 -s -F 0 -N -d "$OUT" < "$patch" > "$OUT/patch.log" 2>&1; then
    cat "$OUT/patch.log" >&2
    echo "source: $patch does not apply to the frozen tree" >&2
    exit 1
  fi
done
if find "$OUT" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "source: rejected or shifted hunks in $OUT" >&2
  exit 1
fi
rm -f "$OUT/patch.log"

touch "$OUT/source.done"
echo "source: $OUT from the frozen tree and ${#PATCHES[@]} patches"
