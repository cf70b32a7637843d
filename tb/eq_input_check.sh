#!/bin/bash
# Final revision's case runs with the equalizer input monitor.
#
#   tb/eq_input_check.sh [--rtl DIR] [--cases DIR] [RUN ...]
#
# The RTL is the patched copy that 'make final_src' writes, or the files of the same names in DIR. A RUN is
# one line of plusargs; by default the runs are those of build/final/design.json whose test starts with cfo_.
# A run passes when the bench ends in BENCH PASS and the monitor in EQ INPUT PASS.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=build/final/design.json
rtl=""
cases=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      rtl=$(realpath "$2")
      shift 2
      ;;
    --cases)
      cases=$2
      shift 2
      ;;
    *)
      break
      ;;
  esac
done
[ -f "$design" ] || { echo "eq_input_check: $design is missing (make final_src)"; exit 2; }

# design files, from the copy or from DIR
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
build=build/final/eq_input
if [ -n "$rtl" ]; then
  build=build/final/eq_input_other
  for index in "${!files[@]}"; do
    files[$index]=$rtl/$(basename "${files[$index]}")
  done
fi

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if "+test=cfo_" in run:
        print(run)' "$design")
fi
[ ${#runs[@]} -gt 0 ] || { echo "eq_input_check: no runs"; exit 2; }

mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -j 2 --top-module demod_tb --Mdir "$build/obj" -o demod_tb \
  tb/demod_tb.sv tb/eq_input_monitor.sv "${files[@]}" tb/models/*.v > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "eq_input_check: FAIL, the bench does not build"
  exit 1
}

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -s ' ' '\n' | grep -E '^\+(test|then)=' | cut -d= -f2 | paste -sd+)
  log=$build/$name.log
  # shellcheck disable=SC2086
  "$build/obj/demod_tb" $run ${cases:++cases=$cases} +period_ns=12.0 > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  words=$(grep -E "^EQ INPUT (PASS|FAIL)" "$log" | head -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [[ "$words" == "EQ INPUT PASS"* ]] \
     && ! grep -q "^EQ INPUT FAIL" "$log"; then
    echo "$name: $words"
  else
    echo "$name: FAIL (exit $status; ${verdict:-no bench verdict}; ${words:-no monitor verdict}), see $log"
    grep -m 3 "^BENCH FAIL\|^EQ INPUT FAIL\|%Error" "$log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "eq_input_check: FAIL"
  exit 1
fi
echo "eq_input_check: PASS"
