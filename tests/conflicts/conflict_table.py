# ============================================================================
# conflict_table.py : conflict and reset counts of every bench run
# ============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys

# Counters that no run may raise, because the interface says they cannot occur
NEVER = ("column_buffer", "sticky_set_clear", "reset_taken_inside", "reset_partition_issue")


def run_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",")


def main():
    parser = argparse.ArgumentParser(description="run the conflict count build over the bench runs")
    parser.add_argument("--program", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--runs", nargs="*", help="plusargs entries; default: those of design.json")
    arguments = parser.parse_args()

    runs = arguments.runs or json.load(open("design.json"))["bench"]["plusargs"]
    arguments.logs.mkdir(parents=True, exist_ok=True)
    counts = {}
    failed = False
    for plusargs in runs:
        name = run_name(plusargs)
        log = arguments.logs / f"{name}.log"
        with open(log, "w") as handle:
            subprocess.run([arguments.program, *plusargs.split(), f"+period_ns={arguments.period}"],
                           stdin=subprocess.DEVNULL, stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text()
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            print(f"run {name} did not pass, see {log}")
            failed = True
        counts[name] = {match[0]: int(match[1]) for match in re.findall(r"^CONFLICT (\w+) (\d+)$", text, re.M)}
        if not counts[name]:
            print(f"run {name} printed no counts, see {log}")
            failed = True

    # One line per counter, with the runs that raised it
    names = list(dict.fromkeys(counter for run in counts.values() for counter in run))
    for counter in names:
        hits = [(run, counts[run].get(counter, 0)) for run in counts if counts[run].get(counter, 0) > 0]
        listed = ", ".join(f"{run} {count}" for run, count in hits) or "none"
        if counter in NEVER:
            verdict = "never  FAIL" if hits else "never  ok"
            failed |= bool(hits)
        else:
            verdict = "hit    ok" if hits else "hit    MISS"
            failed |= not hits
        print(f"{counter:34s} {verdict:12s} {listed}")
    print("CONFLICTS FAIL" if failed else "CONFLICTS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
