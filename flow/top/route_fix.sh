#!/bin/sh
# The route_fix stage: flow/top/eco_route.tcl in one OpenROAD session (the command given as
# arguments), and, where the router stops on DRT-1231, again from the database written before
# detailed routing with that pin's net routed afresh, at most six sessions in all, as many as
# release 1.0's recipe allowed. The list of such pins is begun anew here, so nothing is carried
# from one invocation to the next.
set -u
out=$BUILD_DIR
rm -f "$out/route_fix_access.txt" "$out/route_fix_pre.odb"
try=1
while :; do
  log="$out/route_fix_try$try.log"
  if ROUTE_FIX_TRY=$try "$@" flow/top/eco_route.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  cat "$log"
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ] || [ ! -f "$out/route_fix_pre.odb" ]; then
    echo "route_fix: session $try failed other than on DRT-1231"
    exit 1
  fi
  if [ -f "$out/route_fix_access.txt" ] && grep -qxF "$pin" "$out/route_fix_access.txt"; then
    echo "route_fix: DRT-1231 again at $pin after its net was routed afresh"
    exit 1
  fi
  if [ "$try" -ge 6 ]; then
    echo "route_fix: DRT-1231 in each of $try sessions"
    exit 1
  fi
  echo "$pin" >> "$out/route_fix_access.txt"
  try=$((try + 1))
done
