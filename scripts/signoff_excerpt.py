#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py  Excerpt of a release run's sign-off verdicts for runs/
# ============================================================================
#
# Reads the logs of make signoff (build/signoff_140.log and build/signoff_160.log of a
# release checkout) and writes the check verdicts of each grade, with the lines of a
# failed check, the figures and the final verdict. The reason of a pending row that a
# failed line repeats is left out, and every line is cut at 150 characters.
#
#   python3 scripts/signoff_excerpt.py --run 63 --commit 1cdfdb9 --release 2.4 \
#       --log 140=PATH --log 160=PATH > runs/signoff_excerpt.rst

import argparse
import re
import sys

GRADES = {"140": "td_rake, 140 MHz", "160": "td_rake_160, 160 MHz"}
VERDICT = re.compile(r"^(PASS|FAIL|N/A|ERROR|OPEN) ")


def excerpt(path):
    lines = open(path).read().split("\n")
    starts = [k for k, line in enumerate(lines) if line.startswith("signoff ") and " logs in " in line]
    if not starts:
        sys.exit("signoff_excerpt: %s holds no sign-off run" % path)
    first = starts[-1]
    ends = [k for k in range(first, len(lines)) if lines[k].startswith("SIGNOFF ")]
    if not ends:
        sys.exit("signoff_excerpt: %s holds no verdict line" % path)
    kept = []
    failed = False
    for line in lines[first + 1:ends[0] + 1]:
        if VERDICT.match(line):
            failed = line.startswith(("FAIL", "ERROR"))
            kept.append(line)
        elif line.startswith("        ") and failed:
            kept.append(re.sub(r" \[open: .*\]$", "", line))
        elif line.startswith(("figures:", "SIGNOFF ")):
            kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--log", action="append", required=True, help="GRADE=PATH")
    args = parser.parse_args()
    logs = dict(item.split("=", 1) for item in args.log)
    if set(logs) != set(GRADES):
        sys.exit("signoff_excerpt: give --log 140=PATH and --log 160=PATH")
    excerpts = {grade: excerpt(logs[grade]) for grade in GRADES}

    print(".. " + "=" * 76)
    print(".. signoff_excerpt.rst  Excerpt of the latest whole sign-off run")
    print(".. " + "=" * 76)
    print()
    print("#" * 27)
    print("Latest sign-off run excerpt")
    print("#" * 27)
    print()
    print(f"""The lines below are the check verdicts of run {args.run}, the release run of release {args.release}
(``make signoff`` on a clean checkout of commit {args.commit}, with the sign-off of
``signoff/td_rake.toml`` and ``signoff/td_rake_160.toml`` at their release bars), as the
sign-off command printed them. Notes other than those of the failed check are left out,
as is the reason of the pending row that a failed line repeats, and lines are cut at 150
characters. ``scripts/signoff_excerpt.py`` wrote this file from the run's logs.""")
    for grade, name in GRADES.items():
        print()
        print(f"{name}:")
        print()
        print(".. code-block:: text")
        print()
        for line in excerpts[grade]:
            print("   " + line[:150])


if __name__ == "__main__":
    main()
