#!/usr/bin/env python3
"""Sign-off summary"""

import argparse
import json
import sys


def level_line(name, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        return False, f"signoff: {name} gave no verdict ({path}: {error})"
    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    line = f"signoff: {name} SIGNOFF {verdict}, {passed} checks passed"
    open_items = []
    not_applicable = []
    for check_name, check in checks.items():
        status = check.get("status")
        if status == "pass":
            continue
        if status == "n/a":
            not_applicable.append(check_name)
            continue
        items = []
        for item in check.get("items", []):
            if item.get("status") == "pass":
                continue
            items.append(item["name"] + (" pending" if item.get("pending") else ""))
        open_items.append(f"{check_name} {status} ({', '.join(items) or 'no item named'})")
    if not_applicable:
        line += f", {len(not_applicable)} with nothing to judge"
    if open_items:
        line += "; not passed: " + "; ".join(open_items)
    return verdict == "PASS", line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json")
    parser.add_argument("--passed", default="")
    parser.add_argument("--failed", default="")
    args = parser.parse_args()

    # Give each level's verdict as the command gave it
    signed = []
    readable = True
    for entry in args.report:
        name, path = entry.split("=", 1)
        ok, line = level_line(name, path)
        print(line)
        if ok:
            signed.append(name)
        elif "gave no verdict" in line:
            readable = False

    # Give the project's own steps
    passed = args.passed.split()
    failed = args.failed.split()
    print(f"signoff: {len(passed)} steps passed, {len(failed)} failed" + (": " + " ".join(failed) if failed else ""))
    unsigned = [entry.split("=", 1)[0] for entry in args.report if entry.split("=", 1)[0] not in signed]
    if unsigned:
        print(f"signoff: not signed off: {' '.join(unsigned)}")
    else:
        print("signoff: every level gave SIGNOFF PASS")
    return 1 if failed or not readable else 0


if __name__ == "__main__":
    sys.exit(main())
