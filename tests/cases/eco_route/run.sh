#!/bin/bash
# The route and ECO stages' detailed route wrapper (eco_route, flow/eco_common.tcl) on a routed snapshot that
# tests/cases/route_snapshots/run.sh leaves in build/route_snapshots (make route_snapshots_test). Every
# case of check.tcl must print ok. Run from the project's root; under a minute.
set -euo pipefail
export WORK=build/eco_route
fail() { echo "eco_route: FAIL: $*"; exit 1; }
routed=$(ls -t build/route_snapshots/snapshots/run-*/drt_iter*.odb 2>/dev/null | head -1 || true)
[ -n "$routed" ] || fail "no routed snapshot in build/route_snapshots (make route_snapshots_test)"
rm -rf "$WORK"; mkdir -p "$WORK"
ROUTED_DB=$routed openroad -threads 1 -exit -no_init tests/cases/eco_route/check.tcl > "$WORK/check.log" 2>&1 \
    || fail "openroad, see $WORK/check.log"
grep '^CASE ' "$WORK/check.log"
cases=$(grep -c '^CASE .* ok' "$WORK/check.log" || true)
[ "$cases" = 9 ] || fail "$cases of 9 cases ok, see $WORK/check.log"
! grep -q '^CASE .* FAIL' "$WORK/check.log" || fail "a case failed, see $WORK/check.log"
echo "eco_route: pass"
