#!/bin/sh
# Build and run the bus unit bench, with the wrapper synchronizers and with the
# bench model that misses late input changes, over a few seeds.
#
#   run.sh [--revision final] [--corrupt] [PLUSARGS...]
#
# The base program runs on rtl/, the final revision's on the patched copy that
# 'make final_src' writes (BUS_RTL overrides either). --corrupt spoils the
# expected value of the first ID read, so that every run must fail.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
revision=base
corrupt=""
while [ $# -gt 0 ]; do
  case "$1" in
    --revision) revision=$2; shift 2 ;;
    --corrupt) corrupt=1; shift ;;
    *) break ;;
  esac
done
case "$revision" in
  base)
    out=${BUS_BUILD:-$root/build/bus}
    rtl=${BUS_RTL:-$root/rtl}
    vectors=$here/vectors.txt
    define=""
    block_id=444d0001
    ;;
  final)
    out=${BUS_BUILD:-$root/build/final/bus}
    rtl=${BUS_RTL:-$root/build/final/src/rtl}
    vectors=$here/vectors_final.txt
    define="+define+FINAL_REVISION"
    block_id=444d0002
    ;;
  *)
    echo "run.sh: unknown revision $revision"
    exit 2
    ;;
esac
[ -f "$rtl/regs.sv" ] || { echo "run.sh: no RTL in $rtl"; exit 2; }
mkdir -p "$out"

python3 "$here/gen_vectors.py" --revision "$revision" "$out/vectors.txt"
cmp -s "$out/vectors.txt" "$vectors" || { echo "$(basename "$vectors") is stale, rerun gen_vectors.py"; exit 1; }
if [ -n "$corrupt" ]; then
  sed -i "0,/ O $block_id $block_id /s// O 00000000 00000000 /" "$out/vectors.txt"
  cmp -s "$out/vectors.txt" "$vectors" && { echo "run.sh: nothing to corrupt"; exit 2; }
fi

build() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --assert -j 2 $define \
    --x-assign unique --x-initial unique --timescale 1ps/1ps \
    --top-module bus_tb -Mdir "$out/$name" -o bus_tb \
    "$here/bus_tb.sv" "$here/fw_memory.sv" \
    "$rtl/crg.sv" "$rtl/ahb.sv" "$rtl/regs.sv" "$@" > "$out/$name.build.log" 2>&1 || { tail -30 "$out/$name.build.log"; exit 1; }
}

build plain "$rtl/sync_bit.sv" "$rtl/sync_reset.sv"
build miss "$here/models/sync_bit.sv" "$here/models/sync_reset.sv"

cd "$out"
status=0
for seed in 1 2 3 4 5; do
  for variant in plain miss; do
    flag=""
    [ "$variant" = miss ] && flag="+miss"
    log="$out/run_${variant}_$seed.log"
    if "$out/$variant/bus_tb" +verilator+rand+reset+2 +verilator+seed+$seed $flag "$@" > "$log" 2>&1; then
      echo "$revision $variant seed $seed: $(grep -m1 "^PASS" "$log")"
    else
      echo "$revision $variant seed $seed: FAIL, see $log"
      status=1
    fi
  done
done
exit $status
