#!/usr/bin/env bash
# Bad inputs of scripts/derate_check.tcl: copies of constraints/func.sdc with the SRAMs' check derate
# eased in one way each. The check must fail on every one of them.
# Usage: run.sh NETLIST VIEWS
set -euo pipefail
netlist=$1
views=$2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cases=(
    "hold_eased|s/-early 0.90 -cell_check/-early 1.10 -cell_check/"
    "hold_five_percent|s/-early 0.90 -cell_check/-early 0.95 -cell_check/"
    "setup_missing|/-late 1.10 -cell_check/d"
)
for entry in "${cases[@]}"; do
    name=${entry%%|*}
    expression=${entry#*|}
    sed -e "$expression" constraints/func.sdc > "$scratch/$name.sdc"
    if cmp -s constraints/func.sdc "$scratch/$name.sdc"; then
        echo "derate_check_test: $name changed nothing in constraints/func.sdc"
        exit 1
    fi
    if DERATE_SDC="$scratch/$name.sdc" DERATE_NETLIST="$netlist" DERATE_VIEWS="$views" \
        sta -no_init -exit scripts/derate_check.tcl > "$scratch/$name.log" 2>&1; then
        echo "derate_check_test: $name passed"
        exit 1
    fi
    grep -q "derate check FAILED" "$scratch/$name.log" || {
        echo "derate_check_test: $name stopped without its verdict"
        tail -n 5 "$scratch/$name.log"
        exit 1
    }
    echo "derate_check_test: $name fails, $(grep -c '^FAIL' "$scratch/$name.log") misses"
done
echo "derate_check_test: pass"
