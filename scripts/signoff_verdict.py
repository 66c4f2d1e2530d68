#!/usr/bin/env python3
"""Verdict of make signoff"""

import argparse
import sys


def fail(message):
    print(f"make_signoff: FAIL: {message}")
    sys.exit(1)


def read_results(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    results = {}
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("flow", "signoff", "check") or not fields[2].lstrip("-").isdigit():
            fail(f"{path}:{number}: unreadable result '{line}'")
        name, kind, status, verdict, minutes = fields
        if name in results:
            fail(f"{path}:{number}: {name} has two results")
        results[name] = (kind, int(status), verdict, minutes)
    if not results:
        fail(f"{path} holds no result")
    return results


def read_pending(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = {}
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        rows[key] = line
    return rows


def main():
    parser = argparse.ArgumentParser(description="PASS, OPEN or FAIL for each stage of make signoff, and the run's verdict")
    parser.add_argument("results", help="results of the stages: name, kind, exit status, sign-off verdict, minutes")
    parser.add_argument("--pending", default="signoff/pending", help="the open items")
    parser.add_argument("--expect", nargs="*", default=[], help="stages that must have a result")
    args = parser.parse_args()

    results = read_results(args.results)
    pending = read_pending(args.pending)
    failed = []
    opened = []

    # Classify each stage
    for name in args.expect:
        if name not in results:
            print(f"{name:<28} FAIL (no result: the stage did not run)")
            failed.append(name)
    for name, (kind, status, verdict, minutes) in results.items():
        row = pending.get(name)
        if kind == "signoff":
            outcome = {"SIGNOFF PASS": "PASS", "SIGNOFF OPEN": "OPEN"}.get(verdict, "FAIL")
            detail = verdict or f"no verdict (exit {status})"
        elif status == 0:
            outcome = "PASS"
            detail = ""
        else:
            outcome = "OPEN" if kind == "check" and row else "FAIL"
            detail = f"exit {status}"
        print(f"{name:<28} {outcome:<5} {minutes:>4} min  {detail}")
        if outcome == "OPEN" and row:
            print(f"    pending: {row}")
        if outcome == "FAIL":
            failed.append(name)
        elif outcome == "OPEN":
            opened.append(name)

    # Every row must stand under an own check that failed
    for key, row in pending.items():
        if ":" in key:
            continue
        if key not in results:
            print(f"make_signoff: pending row '{key}' names no stage of this run")
            failed.append(key)
        elif results[key][0] == "check" and results[key][1] == 0:
            print(f"make_signoff: pending row '{key}' stands under a check that passed, so it must be removed")
            failed.append(key)

    if failed:
        print(f"make_signoff: FAIL ({' '.join(failed)})")
        sys.exit(1)
    if opened:
        print(f"make_signoff: OPEN ({' '.join(opened)})")
        return
    print("make_signoff: PASS")


if __name__ == "__main__":
    main()
