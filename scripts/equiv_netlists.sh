#!/bin/bash
# Equivalence of two flat synthesized netlists, with flops cut and paired by name, SRAMs cut out and
# clock gates turned into flop enables.
#
#   scripts/equiv_netlists.sh OLD.v NEW.v NAMES OUTPUT_FOLDER
#
# NAMES renames flops of OLD.v to those of NEW.v ("old new" a line; /dev/null for none). The proof holds
# for every state, so equal netlists stay equal from any common start. The last line is
# "equiv_netlists: PASS" or "equiv_netlists: FAIL".
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR=/tmp

if [ $# -ne 4 ]; then
  echo "usage: scripts/equiv_netlists.sh OLD.v NEW.v NAMES OUTPUT_FOLDER"
  exit 2
fi
old=$(realpath "$1")
new=$(realpath "$2")
names=$(realpath "$3")
out=$4
fail() {
  echo "equiv_netlists: $1"
  echo "equiv_netlists: FAIL"
  exit 1
}
for file in "$old" "$new" "$names"; do
  [ -r "$file" ] || fail "cannot read $file"
done
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
start=$(date +%s)

# flops to ports
python3 "$root/scripts/equiv_cut.py" "$old" "$out/old_cut.v" --names "$names" || fail "cut of $old failed"
python3 "$root/scripts/equiv_cut.py" "$new" "$out/new_cut.v" || fail "cut of $new failed"

# Cells come in with their Liberty functions. A cell without one would leave its output undriven,
# which check -assert rejects.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
memories=""
for macro in $(grep -ohE '^  sky130_sram_\S+' "$old" "$new" | sort -u); do
  memories+="read_liberty -lib $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib"$'\n'
done
top=$(grep -m1 -oP '^module \K[^(]+' "$new")

for side in old new; do
  cat > "$out/$side.ys" <<EOF
read_liberty -ignore_miss_func $cells
$memories
read_verilog $out/${side}_cut.v
hierarchy -check -top $top
flatten
select -assert-none t:sky130_fd_sc_hd__*
expose -evert t:sky130_sram_*
select -assert-none t:sky130_sram_*
check -assert
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -map $out/$side.map $out/$side.aig
EOF
done

# both sides at once, about two minutes and 3 GB each
yosys -q -l "$out/old_yosys.log" "$out/old.ys" > "$out/old_yosys.out" 2>&1 &
old_job=$!
yosys -q -l "$out/new_yosys.log" "$out/new.ys" > "$out/new_yosys.out" 2>&1 &
new_job=$!
wait $old_job || fail "yosys failed on the old netlist, see $out/old_yosys.log"
wait $new_job || fail "yosys failed on the new netlist, see $out/new_yosys.log"
echo "equiv_netlists: AIGER written after $(( $(date +%s) - start )) s"

python3 "$root/scripts/equiv_ports.py" "$out/old.aig" "$out/old.map" "$out/new.aig" "$out/new.map" \
  || fail "the netlists do not pair by name"

# ABC prints the verdict and exits 0 either way, so its line is read.
yosys-abc -c "cec -v $out/new.aig $out/old.aig" > "$out/cec.log" 2>&1
grep -E "^(Networks|Verification)" "$out/cec.log" | cut -c1-200
echo "equiv_netlists: $(( $(date +%s) - start )) s in all"
if ! grep -q "^Networks are equivalent\." "$out/cec.log"; then
  for output in $(grep -m1 "^Verification failed" "$out/cec.log" | grep -oE '\bpo[0-9]+' | head -10); do
    awk -v index_="${output#po}" '$1 == "output" && $2 == index_ {print "  differs: " $4 "[" $3 "]"}' "$out/new.map"
  done
  fail "cec proved no equivalence, see $out/cec.log"
fi
echo "equiv_netlists: PASS"
