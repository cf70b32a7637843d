#!/bin/bash
# Four-state reset check in Icarus: no control output of demod is X or Z from reset on, both clocks running.
#
#   scripts/reset_x_check.sh [--build DIR] [--replace FILE=COPY] [--patch PATCH]
#
# --replace builds with COPY in place of the design file FILE, and --patch applies PATCH (paths a/rtl/...)
# to the copies. tests/cases/reset_x/ holds a bad input that must fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$root/build/xcheck
replacements=()
patches=()

while [ $# -gt 0 ]; do
  case "$1" in
    --build)
      build=$(realpath -m "$2")
      shift 2
      ;;
    --replace)
      replacements+=("$2")
      shift 2
      ;;
    --patch)
      patches+=("$(realpath "$2")")
      shift 2
      ;;
    *)
      echo "reset_x_check: unknown option $1"
      exit 2
      ;;
  esac
done

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "reset_x_check: cannot read the file list of design.json"
  exit 2
}

# design sources, with replacements and patches
rm -rf "$build/source" "$build/icarus"
mkdir -p "$build/source"
for file in $files; do
  origin=$file
  for replacement in "${replacements[@]}"; do
    if [ "${replacement%%=*}" = "$file" ]; then
      origin=${replacement#*=}
    fi
  done
  mkdir -p "$build/source/$(dirname "$file")"
  cp "$origin" "$build/source/$file" || exit 2
done
for patch_file in "${patches[@]}"; do
  echo "reset_x_check: applying $patch_file"
  patch -s -d "$build/source" -p1 --no-backup-if-mismatch < "$patch_file" || {
    echo "reset_x_check: $patch_file does not apply"
    exit 2
  }
done

# Icarus 13 cannot parse concurrent assertions, which drive no logic, so they are blanked in the copies.
(cd "$build/source" && python3 "$root/tb/xcheck/strip_assertions.py" --out "$build/icarus" $files) || {
  echo "reset_x_check: the assertion filter stopped"
  exit 1
}

# build
icarus_files=$(for file in $files; do echo "$build/icarus/$file"; done)
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb tb/xcheck/xcheck_tb.sv $icarus_files tb/models/*.v \
  > "$build/iverilog.log" 2>&1
if [ $? -ne 0 ]; then
  echo "reset_x_check: Icarus cannot build the design, see $build/iverilog.log:"
  grep -i "error" "$build/iverilog.log" | head -20
  exit 1
fi

# run
timeout 300 vvp -n "$build/xcheck.vvp" > "$build/vvp.log" 2>&1
status=$?
grep "X CHECK" "$build/vvp.log"
if [ $status -eq 0 ] && grep -q "^X CHECK PASS" "$build/vvp.log" && ! grep -q "^X CHECK FAIL" "$build/vvp.log"; then
  exit 0
fi
if ! grep -q "^X CHECK FAIL" "$build/vvp.log"; then
  echo "reset_x_check: simulation ended without a verdict (exit $status), see $build/vvp.log"
  tail -5 "$build/vvp.log"
fi
exit 1
