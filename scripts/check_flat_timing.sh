#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=${FLAT_LOGS:-build/checks/flat_timing}
mkdir -p "$logs"
status=0

# The nets across each slice's edge, both halves joined, for every session
export FLAT_BOUNDARY_SPEF=$logs/boundary.spef
rm -f "$FLAT_BOUNDARY_SPEF"
if ! python3 scripts/stitch_spef.py "${FLAT_TOP_SPEF:-build/asc_top/final.spef}" \
     "${FLAT_SLICE_SPEF:-build/asc_slice/final.spef}" u_slice0 u_slice1 u_slice2 u_slice3 -o "$FLAT_BOUNDARY_SPEF"; then
  echo "FAIL  boundary nets not joined (scripts/stitch_spef.py)"
  rm -f "$FLAT_BOUNDARY_SPEF"
  status=1
fi

for mode in func scan; do
  for corner in SS FF; do
    log=$logs/${mode}_${corner}.log
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout "${FLAT_TIMEOUT:-3600}" \
      sta -no_init -no_splash -exit -threads 4 scripts/check_flat_timing.tcl > "$log" 2>&1
    code=$?
    grep -E '^(PASS|FAIL|INFO) ' "$log"
    grep -qE '^FAIL ' "$log" && status=1

    # A constraint whose object is not found is dropped, and sta goes on
    if grep -E '^Warning.*\.sdc.* not found' "$log" | head -5 | grep .; then
      echo "FAIL  $mode $corner sdc        objects not found, see $log"
      status=1
    fi
    # A session stops on purpose only after a FAIL line, with exit 1 and no error
    if ! grep -q '^flat timing session done$' "$log" \
       && { [ "$code" -ne 1 ] || grep -q '^Error' "$log" || ! grep -qE '^FAIL ' "$log"; }; then
      reason=$(grep -m1 -E '^Error' "$log")
      [ "$code" -eq 124 ] && reason="timed out"
      echo "FAIL  $mode $corner session    stopped early (exit $code) ${reason}, see $log"
      status=1
    fi
  done
done
exit $status
