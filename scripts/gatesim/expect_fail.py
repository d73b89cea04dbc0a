#!/usr/bin/env python3
"""Expected failures of the self-test"""

import argparse
import pathlib
import re
import subprocess
import sys
import time


def run_case(args):
    log = pathlib.Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with log.open("w") as output:
        status = subprocess.run(["bash", "-c", args.command], stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    found = re.search(args.expect, text, re.MULTILINE)

    # A case passes only when the check failed and said why
    if status == 0:
        verdict, reason = "fail", "the check passed on a bad input"
    elif not found:
        verdict, reason = "fail", f"exit {status}, but no line matches '{args.expect}'"
    else:
        verdict, reason = "pass", f"exit {status}: {found.group(0).strip()}"
    print(f"selftest: {args.name}: {verdict}, {reason} ({time.time() - start:.1f} s, {log})", flush=True)
    with open(args.results, "a") as results:
        results.write(f"{verdict} {args.name}\n")
    return 0


def summary(args):
    path = pathlib.Path(args.results)
    rows = path.read_text().split() if path.is_file() else []
    verdicts = rows[0::2]
    passed = verdicts.count("pass")
    failed = len(verdicts) - passed + max(0, args.cases - len(verdicts))
    print(f"gatesim-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == args.cases else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--cases", type=int, default=0)
    parser.add_argument("--name")
    parser.add_argument("--expect")
    parser.add_argument("--log")
    parser.add_argument("--command")
    args = parser.parse_args()
    if args.summary:
        return summary(args)
    if not (args.name and args.expect and args.log and args.command):
        parser.error("a case needs --name, --expect, --log and --command")
    return run_case(args)


if __name__ == "__main__":
    sys.exit(main())
