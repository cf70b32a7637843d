#!/bin/bash
# Checkpoints of a layout in progress, so that a checkout on another machine goes on from the stage that
# the layout had reached instead of from synthesis.
#
#   scripts/checkpoint.sh save ARCHIVE TREE [KEPT...]
#   scripts/checkpoint.sh restore ARCHIVE...
#
# save archives build/TREE (flow for the base revision, final for the final revision) into ARCHIVE
# (tar, xz). Every file keeps its date, so that make's stamps (Makefile) find the kept stages up to date.
# Databases, parasitics and layouts (*.odb, *.spef, *.gds, *.def) are archived as empty files of the same
# name and date unless they are named in KEPT (paths under build/), and a route stage's snapshot folder
# keeps only the snapshots named in KEPT. CHECKPOINT.txt in the archive names the kept files and the
# emptied ones. A stage whose input was emptied cannot run again from the archive: when a changed script
# or setting reruns it, reading the empty database fails, and the layout is then built again from an empty
# build.
#
# restore unpacks each ARCHIVE into build/, which must not hold its tree yet, and prints its
# CHECKPOINT.txt.
set -euo pipefail

usage() {
    sed -n '5,6p' "$0" >&2
    exit 2
}
[ $# -ge 1 ] || usage
mode=$1
shift

case $mode in
save)
    [ $# -ge 2 ] || usage
    archive=$1 tree=$2
    shift 2
    root=$(readlink -f build)
    [ -d "$root/$tree" ] || { echo "checkpoint: build/$tree is missing" >&2; exit 1; }
    declare -A kept=()
    for path in "$@"; do
        [ -f "build/$path" ] || { echo "checkpoint: build/$path is missing" >&2; exit 1; }
        kept[$path]=1
    done
    stage=$(mktemp -d "$root/../checkpoint.XXXXXX")
    trap 'rm -rf "$stage"' EXIT
    mkdir -p "$stage/$(dirname "$tree")"
    cp -al "$root/$tree" "$stage/$tree"
    emptied=()
    while IFS= read -r -d '' file; do
        path=${file#"$stage"/}
        [ -n "${kept[$path]:-}" ] && continue
        case $path in
        */10_route.snapshots/run-*/*.odb | */10_eco.snapshots/run-*/*.odb | */10_eco.round-*.snapshots/run-*/*.odb)
            rm "$file"
            continue ;;
        esac
        rm "$file"
        : > "$file"
        touch -r "$root/$path" "$file"
        emptied+=("$path")
    done < <(find "$stage/$tree" -type f \( -name '*.odb' -o -name '*.spef' -o -name '*.gds' -o -name '*.def' \
        -o -name '*.odb.new' \) -print0)
    {
        echo "Checkpoint of build/$tree, written by scripts/checkpoint.sh on $(date -u '+%Y-%m-%d %H:%M UTC')"
        echo "at commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- Makefile design.json rtl constraints flow \
            scripts eco || echo ', with changes to its flow or sources')."
        echo "Kept whole:"
        for path in "$@"; do echo "  $path"; done
        echo "Archived empty (a stage that reads one of these cannot run from this checkpoint):"
        for path in "${emptied[@]}"; do echo "  $path"; done
    } > "$stage/$tree/CHECKPOINT.txt"
    mkdir -p "$(dirname "$archive")"
    tar -C "$stage" -cf - "$tree" | xz -9 -T4 > "$archive.new"
    mv "$archive.new" "$archive"
    ls -l "$archive"
    ;;
restore)
    [ $# -ge 1 ] || usage
    mkdir -p build/
    for archive in "$@"; do
        tree=$(tar -tJf "$archive" | awk -F/ 'NR == 1 {print $1}')
        [ -n "$tree" ] || { echo "checkpoint: $archive is empty" >&2; exit 1; }
        if [ -e "build/$tree" ]; then
            echo "checkpoint: build/$tree exists; restore into an empty build" >&2
            exit 1
        fi
        tar -C build/ -xpJf "$archive"
        cat "build/$tree/CHECKPOINT.txt"
    done
    ;;
*)
    usage ;;
esac
