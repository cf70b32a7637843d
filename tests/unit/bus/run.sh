#!/bin/sh
# Build and run the bus unit bench, with the wrapper synchronizers and with the
# bench model that misses late input changes, over a few seeds.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUS_BUILD:-$root/build/bus}
rtl=${BUS_RTL:-$root/rtl}
mkdir -p "$out"

python3 "$here/gen_vectors.py" "$out/vectors.txt"
cmp -s "$out/vectors.txt" "$here/vectors.txt" || { echo "vectors.txt is stale, rerun gen_vectors.py"; exit 1; }

build() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --assert -j 4 \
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
      echo "$variant seed $seed: $(grep -m1 "^PASS" "$log")"
    else
      echo "$variant seed $seed: FAIL, see $log"
      status=1
    fi
  done
done
exit $status
