#!/bin/bash
# Prints the detailed router's schedule of this OpenROAD as Tcl (flow/settings/route_schedule.tcl): one
# entry per iteration, in the order of the arguments of drt::step_dr (clip size, offset, maze iterations,
# DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode, follow guides). OpenROAD builds it in
# drt::strategy(shape cost, marker cost), which this script calls in a live OpenROAD process under gdb.
# The costs are the router's own, read at the call in a detailed route (SHAPE_COST, MARKER_COST).
# Usage: scripts/router_schedule.sh > flow/settings/route_schedule.tcl
set -euo pipefail
shape=${SHAPE_COST:-8}
marker=${MARKER_COST:-32}
binary=$(sed -n 's/.*exec \([^ ]*openroad[^ ]*\) .*/\1/p' "$(command -v openroad)")
binary=${binary:-$(command -v openroad)}
script=$(mktemp)
trap 'rm -f "$script"' EXIT
cat > "$script" <<GDB
set pagination off
catch syscall exit_group
run
set \$buf = (long*)malloc(64)
call ((void(*)(long*,unsigned int,unsigned int))'drt::strategy(unsigned int, unsigned int)')(\$buf, $shape, $marker)
set \$b = (char*)\$buf[0]
set \$n = ((long)\$buf[1] - (long)\$buf[0]) / 36
printf "ENTRIES %d\n", \$n
set \$i = 0
while (\$i < \$n)
  set \$p = (int*)(\$b + 36*\$i)
  printf "ENTRY %d %d %d %u %u %u %.3f %d %d\n", \$p[0], \$p[1], \$p[2], \$p[3], \$p[4], \$p[5], *(float*)&\$p[6], \$p[7], *(unsigned char*)&\$p[8]
  set \$i = \$i + 1
end
kill
quit
GDB
output=$(gdb -q -batch -x "$script" --args "$binary" -no_init -exit /dev/null 2>&1 || true)
count=$(sed -n 's/^ENTRIES \([0-9]*\)$/\1/p' <<<"$output" || true)
entries=$(grep '^ENTRY ' <<<"$output" | cut -d' ' -f2- || true)
if [[ -z $count || $count -eq 0 || $(wc -l <<<"$entries") -ne $count ]]; then
    echo "router_schedule.sh: could not read the schedule from $binary" >&2
    echo "$output" >&2
    exit 1
fi
version=$("$binary" -version 2>/dev/null | head -1)
echo "# The detailed router's schedule of OpenROAD ${version% }, one entry per iteration in the order of"
echo "# drt::step_dr's arguments: clip size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost,"
echo "# marker decay, rip-up mode (0 DRC, 1 all, 2 near DRC), follow guides. Written by"
echo "# scripts/router_schedule.sh (shape cost $shape, marker cost $marker); do not edit by hand."
echo "set route_schedule {"
while read -r line; do
    echo "    {$line}"
done <<<"$entries"
echo "}"
