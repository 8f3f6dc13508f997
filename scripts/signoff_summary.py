#!/usr/bin/env python3
"""Summary of the sign-off command and the project's own checks"""

import argparse
import os
import re
import sys


def read(path, default=None):
    try:
        return open(path).read()
    except OSError:
        return default


def main():
    parser = argparse.ArgumentParser(description="Judge a make signoff run from its logs")
    parser.add_argument("--logs", required=True, help="folder with signoff.log, and TARGET.log, .status and .seconds of each check")
    parser.add_argument("--targets", nargs="+", required=True)
    arguments = parser.parse_args()

    rows = []

    # Only SIGNOFF PASS is signed off; OPEN exits 0 but leaves items open
    log = read(os.path.join(arguments.logs, "signoff.log"), "")
    verdicts = [line.strip() for line in log.splitlines() if re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", line.strip())]
    status = (read(os.path.join(arguments.logs, "signoff.status"), "") or "").strip()
    verdict = verdicts[-1] if verdicts else "no verdict line"
    word = verdict.split()[1] if verdicts else "none"
    passed = word == "PASS" and status == "0"
    rows.append(("signoff run", "pass" if passed else word.lower(), status or "-", "-", verdict))

    # Each of the project's own checks
    for target in arguments.targets:
        base = os.path.join(arguments.logs, target)
        code = (read(base + ".status", "") or "").strip()
        seconds = (read(base + ".seconds", "") or "").strip() or "-"
        text = read(base + ".log", "") or ""
        if re.search(r"No rule to make target '%s'" % re.escape(target), text):
            state, note = "missing", "no such make target"
        elif code == "0":
            state, note = "pass", ""
        elif code == "":
            state, note = "not run", "no exit status recorded"
        else:
            state = "fail"
            lines = [line for line in text.splitlines() if re.search(r"FAIL|MISS", line)]
            lines = lines or [line for line in text.splitlines() if re.search(r"[Ee]rror", line) and not line.startswith("make")]
            note = lines[-1].strip()[:90] if lines else "exit %s" % code
        rows.append((target, state, code or "-", seconds, note))

    print("")
    print("%-18s %-8s %5s %8s  %s" % ("check", "result", "exit", "seconds", "note"))
    for row in rows:
        print("%-18s %-8s %5s %8s  %s" % row)
    failed = [row[0] for row in rows if row[1] != "pass"]
    print("")
    if failed:
        print("make signoff: FAIL, not signed off: %s" % ", ".join(failed))
        return 1
    print("make signoff: PASS, signed off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
