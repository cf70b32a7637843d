#!/bin/bash
# Unit benches of the final revision's new logic, bit-exact against the reference model.
#
#   eco/unit/run.sh [--rtl DIR] [--corrupt] [--only NAME]
#
# The RTL is the patched copy that 'make final_src' writes (build/final/src/rtl), or DIR. The vectors are
# written into the build folder by each bench's gen_vectors.py, and --corrupt spoils one expected value
# of each, so that every bench is seen to fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=$root/build/final/src/rtl
corrupt=""
only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      rtl=$(realpath "$2")
      shift 2
      ;;
    --corrupt)
      corrupt="--corrupt"
      shift
      ;;
    --only)
      only=$2
      shift 2
      ;;
    *)
      echo "run.sh: unknown option $1"
      exit 2
      ;;
  esac
done
build=$root/build/final/unit${corrupt:+_corrupt}
models=$root/tb/models
failed=0

# build NAME TOP FILES...: one Verilator binary
build() {
  local name=$1 top=$2
  shift 2
  mkdir -p "$build/$name"
  verilator --binary --timing -Wno-fatal -O2 --assert --timescale 1ns/1ps -j 2 "${extra[@]}" \
    --top-module "$top" -Mdir "$build/$name/obj" -o bench "$@" > "$build/$name/build.log" 2>&1 || {
    echo "FAIL $name: the bench does not build, see $build/$name/build.log"
    failed=1
    return 1
  }
}

# run NAME ARGS...: one run, which passes on its PASS line
run() {
  local name=$1
  shift
  "$build/$name/obj/bench" "$@" > "$build/$name/run.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS" "$build/$name/run.log"; then
    grep "^PASS" "$build/$name/run.log"
  else
    grep -m 5 "ERROR" "$build/$name/run.log"
    echo "FAIL $name, see $build/$name/run.log"
    failed=1
  fi
}

wanted() {
  [ -z "$only" ] || [ "$only" = "$1" ]
}

if wanted angle; then
  mkdir -p "$build/angle"
  python3 eco/unit/angle/gen_vectors.py $corrupt --out "$build/angle/vectors.hex" > /dev/null || exit 2
  extra=()
  build angle tb_angle eco/unit/angle/tb_angle.sv "$rtl/est_angle.sv" "$rtl/est_cordic.sv" \
    "$rtl/est_cordic_add.sv" "$rtl/clock_gate.sv" "$models/sky130_fd_sc_hd__sdlclkp_1.v" \
    && run angle +vectors="$build/angle/vectors.hex"
fi

if wanted nco; then
  mkdir -p "$build/nco"
  python3 eco/unit/nco/gen_vectors.py $corrupt --out "$build/nco/vectors.hex" > /dev/null || exit 2
  extra=()
  build nco tb_nco eco/unit/nco/tb_nco.sv "$rtl/nco.sv" "$rtl/nco_table.sv" "$rtl/nco_rotate.sv" \
    && run nco +vectors="$build/nco/vectors.hex"
fi

if wanted pbuf; then
  mkdir -p "$build/pbuf"
  python3 eco/unit/pbuf/gen_vectors.py $corrupt --out "$build/pbuf/vectors.hex" > /dev/null || exit 2
  extra=()
  build pbuf tb_pbuf eco/unit/pbuf/tb_pbuf.sv "$rtl/pbuf.sv" "$rtl/seq.sv" "$rtl/nco.sv" "$rtl/nco_table.sv" \
    "$rtl/nco_rotate.sv" "$rtl/sram_512x32.sv" "$rtl/clock_gate.sv" \
    "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$models/sky130_fd_sc_hd__sdlclkp_1.v" \
    && run pbuf +vectors="$build/pbuf/vectors.hex"
fi

if wanted est; then
  mkdir -p "$build/est"
  python3 eco/unit/est/gen_vectors.py $corrupt --out "$build/est" > /dev/null || exit 2
  for taps in 12 16 24; do
    extra=(-GEQ_TAPS=$taps)
    build est_$taps tb_est eco/unit/est/tb_est.sv "$rtl/est.sv" "$rtl/est_angle.sv" "$rtl/est_cordic.sv" \
      "$rtl/est_cordic_add.sv" "$rtl/est_lane.sv" "$rtl/est_divider.sv" "$rtl/est_resolve.sv" \
      "$rtl/sram_512x32.sv" "$rtl/clock_gate.sv" "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
      "$models/sky130_fd_sc_hd__sdlclkp_1.v" \
      && run est_$taps +vectors="$build/est/vectors_$taps.hex"
  done
fi

# The bus unit bench's own script runs the final program on ahb, regs and crg over ten runs.
if wanted bus; then
  mkdir -p "$build/bus"
  if BUS_RTL=$rtl BUS_BUILD=$build/bus sh tests/unit/bus/run.sh --revision final $corrupt > "$build/bus/run.log" 2>&1; then
    echo "PASS bus: $(grep -c "seed .*: PASS" "$build/bus/run.log") runs of the final program"
  else
    grep -m 5 "FAIL\|stale\|Error" "$build/bus/run.log"
    echo "FAIL bus, see $build/bus/run.log"
    failed=1
  fi
fi

if [ $failed -ne 0 ]; then
  echo "eco/unit: FAIL"
  exit 1
fi
echo "eco/unit: PASS"
