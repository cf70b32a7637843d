#!/bin/bash
# Keeps the newest KEEP router snapshots (drt_iterN.odb) in FOLDER while the process PID runs, so that a
# detailed route of the whole schedule does not fill the disk (about 220 MB a snapshot on the base).
# Started by flow/route.tcl in the background; it ends when PID ends.
# Usage: prune_snapshots.sh PID FOLDER KEEP
set -u
pid=$1 folder=$2 keep=$3
if ! [[ $keep =~ ^[0-9]+$ ]] || (( keep < 2 )); then
    echo "prune_snapshots.sh: KEEP must be 2 or more (the newest snapshot may still be being written)" >&2
    exit 1
fi
while kill -0 "$pid" 2>/dev/null; do
    ls -1t "$folder"/drt_iter*.odb 2>/dev/null | tail -n +$((keep + 1)) | xargs -r rm -f
    sleep 30
done
