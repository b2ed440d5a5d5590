#!/usr/bin/env bash
# make signoff: both levels to GDS, `signoff run` on each, our own checks and
# the hand-off views, in one run from the project's root.
#
# Every step runs even when an earlier one failed, so that one miss does not
# hide the verdicts of the rest; the run fails at the end if any step did.
# The slice's sign-off runs beside the top's build (the top uses the pinned 8
# threads), and our checks and the hand-off beside the top's sign-off. The
# top's sign-off starts only once the slice's has ended, since its levels
# check reads the slice's report.
#
# With SIGNOFF_RECORD=1 (make's default for this target) each sign-off runs
# with --record and writes its figures to runs/signoff.csv, to be committed
# after the run; SIGNOFF_RECORD=0 compares them with the committed file.
set -u -o pipefail
cd "$(dirname "$0")/.."

# make, not $(MAKE): the target line names no $(MAKE), so that make -n does
# not run it
make_cmd=make
out=build/signoff
record=()
if [ "${SIGNOFF_RECORD:-1}" = 1 ]; then
  record=(--record)
fi
mkdir -p "$out"
rm -f "$out/failed" "$out/times.txt"

log() {
  echo "make signoff: $(date -u +%Y-%m-%dT%H:%M:%SZ) $*" | tee -a "$out/times.txt"
}
fail() {
  log "FAIL $*"
  touch "$out/failed"
}
# signoff_level NAME: a whole sign-off run of one level, its verdict logged
signoff_level() {
  local name=$1
  log "$name sign-off started"
  signoff run "signoff/$name.toml" "${record[@]}" --out "$out/$name" > "$out/$name.log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$out/$name.log" | tail -1)
  log "$name sign-off ended: ${verdict:-no verdict}"
  if [[ "$verdict" != "SIGNOFF PASS"* ]]; then
    touch "$out/failed"
  fi
}

log "start at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"

# THE SLICE
if $make_cmd --no-print-directory views-slice; then
  log "views-slice done"
else
  fail "views-slice"
fi
slice_pid=
if [ -e build/asc_slice/stamps/views ] && [ -e build/asc_slice/stamps/gds ]; then
  signoff_level asc_slice &
  slice_pid=$!
else
  fail "asc_slice sign-off not run: the slice has no GDS or views"
fi

# THE TOP
top_built=0
if $make_cmd --no-print-directory gds-top; then
  log "gds-top done"
  top_built=1
else
  fail "gds-top"
fi
if [ -n "$slice_pid" ]; then
  wait "$slice_pid"
fi

# Only a top that this run built to its GDS is signed off: a failed stage
# leaves the stamps of an earlier build in place
if [ "$top_built" = 1 ]; then
  signoff_level asc_top &
  top_pid=$!
  ( if $make_cmd --no-print-directory checks > "$out/checks.log" 2>&1; then
      log "checks passed"
    else
      fail "checks (build/signoff/checks.log)"
    fi ) &
  checks_pid=$!
  ( if $make_cmd --no-print-directory handoff > "$out/handoff.log" 2>&1; then
      log "handoff done"
    else
      fail "handoff (build/signoff/handoff.log)"
    fi ) &
  handoff_pid=$!
  wait "$top_pid" "$checks_pid" "$handoff_pid"
else
  fail "asc_top sign-off, checks and hand-off not run: the top's build failed"
fi

if [ -e "$out/failed" ]; then
  log "end: not every step passed"
  exit 1
fi
log "end: every step passed"
