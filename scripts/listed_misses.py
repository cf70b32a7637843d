"""Holds the misses of an own check to the pending list, as sign-off does with its own.

    python3 scripts/listed_misses.py LOG CHECK signoff/pending

Every 'FAIL ITEM ...' line of the check's log must have a row CHECK:ITEM in the pending list, and is then
printed as open. The script fails on an unlisted miss, and on a log whose closing 'N checks failed' line
is missing or counts other than its FAIL lines, since a check that stopped early has judged nothing.
"""
import re
import sys


def main():
    log, check, pending = sys.argv[1:4]
    rows = {line.split()[0] for line in open(pending) if line.strip()}
    text = open(log).read()
    results = [line.split() for line in text.splitlines() if line.startswith(("ok ", "FAIL "))]
    summary = re.findall(r"^(\d+) checks? failed$", text, re.M)
    failed = sum(1 for fields in results if fields[0] == "FAIL")
    if len(summary) != 1 or int(summary[0]) != failed or failed == 0:
        sys.exit(f"listed_misses: {log} does not close with a count of its {failed} failed checks")
    unlisted = 0
    for fields in results:
        if fields[0] != "FAIL":
            continue
        key = f"{check}:{fields[1]}"
        if key in rows:
            print(f"open ({key}): {' '.join(fields[1:])}")
        else:
            print(f"unlisted: {' '.join(fields[1:])}")
            unlisted += 1
    if unlisted:
        sys.exit(f"listed_misses: {unlisted} misses of {check} are not in {pending}")


if __name__ == "__main__":
    main()
