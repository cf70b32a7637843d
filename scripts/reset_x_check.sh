#!/bin/sh
# Four-state reset check of demod in Icarus Verilog. Options --replace FILE=COPY
# build with COPY in place of the design file FILE.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/xcheck
mkdir -p "$build"
cd "$root"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "reset_x_check: cannot read the file list of design.json"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --replace)
      original=${2%%=*}
      copy=${2#*=}
      files=$(echo " $files " | sed "s# $original # $copy #")
      shift 2
      ;;
    *)
      echo "reset_x_check: unknown option $1"
      exit 2
      ;;
  esac
done

iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb tb/xcheck/xcheck_tb.sv $files tb/models/*.v \
  > "$build/iverilog.log" 2>&1
if [ $? -ne 0 ]; then
  echo "reset_x_check: Icarus cannot build the design, see $build/iverilog.log:"
  grep -i "error" "$build/iverilog.log" | head -20
  exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/vvp.log" 2>&1
grep "X CHECK" "$build/vvp.log"
if grep -q "X CHECK PASS" "$build/vvp.log"; then
  exit 0
fi
if ! grep -q "X CHECK FAIL" "$build/vvp.log"; then
  echo "reset_x_check: simulation ended without a verdict, see $build/vvp.log"
  tail -5 "$build/vvp.log"
fi
exit 1
