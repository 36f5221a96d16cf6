#!/usr/bin/env bash
set -u
out=$1
rtl=${2:-rtl}
design=designs/mielec_rop.json
mkdir -p "$out"

# BUILD
files=$(python3 -c "import json, sys; d = json.load(open('$design')); \
print(' '.join([f.replace('rtl/', sys.argv[1] + '/', 1) for f in d['files']] + d['bench']['files']))" "$rtl")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module mielec_rop_tb -j "${PROBE_JOBS:-2}" \
  --Mdir "$out/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$rtl/macros/fakeregfile_128x64.sv" "$rtl/macros/fakeregfile_64x64.sv" $files tests/probes/mielec_rop_probes.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# RUNS
# The design's runs and the scan run. A probe's $error stops its run, and one from a final
# block follows the verdict, so a run passes only with BENCH PASS and no error line.
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
failed=0
while read -r arguments; do
  log=$out/$(echo "$arguments" | tr -c 'a-zA-Z0-9\n' '_').log
  timeout 120 "$out/obj/bench" $arguments +period_ns="$period" > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  error=$(grep -m 1 -E '%Error|^ERROR' "$log")
  if [ "$verdict" = "BENCH PASS" ] && [ -z "$error" ]; then
    echo "$arguments: PASS, $(grep '^PROBE' "$log")"
  else
    echo "$arguments: FAIL ($log)"
    echo "  ${error:-${verdict:-no verdict}}"
    failed=1
  fi
done < <(python3 -c "import json; [print(p) for p in json.load(open('$design'))['bench']['plusargs']]"; echo "+test=scan")
exit $failed
