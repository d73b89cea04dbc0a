#!/usr/bin/env python3
"""Planted faults against the tile testbench"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "faults"

VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
    "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
    "-O1", "--top-module", "dcp_tile_tb", "-o", "bench",
]


def read_case(path):
    case = {"name": path.stem, "title": "", "file": None, "from": None, "to": None, "runs": [], "expect": "fail"}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            case["title"] = case["title"] or line.lstrip("# ").strip()
            continue
        key, _, value = line.partition(" ")
        if key not in ("file", "from", "to", "run", "expect"):
            raise SystemExit(f"{path}:{number}: unknown key {key}")
        if key == "run":
            case["runs"].append(value.split())
        else:
            case[key] = value
    if not case["runs"]:
        raise SystemExit(f"{path}: no run")
    if case["expect"] not in ("fail", "pass"):
        raise SystemExit(f"{path}: expect must be fail or pass")
    if (case["from"] is None) != (case["to"] is None) or (case["from"] is not None and case["file"] is None):
        raise SystemExit(f"{path}: a fault needs file, from and to")
    if case["expect"] == "pass" and case["from"] is not None:
        raise SystemExit(f"{path}: a case with a fault must expect fail")
    return case


def plant(case, work):
    if work.exists():
        shutil.rmtree(work)
    for folder in ("rtl", "models", "tb"):
        shutil.copytree(ROOT / folder, work / folder)
    if case["from"] is None:
        return
    target = work / case["file"]
    text = target.read_text()
    count = text.count(case["from"])
    if count != 1:
        raise SystemExit(f"{case['name']}: the text to replace occurs {count} times in {case['file']}, not once")
    target.write_text(text.replace(case["from"], case["to"]))


def build(work, threads):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    sources = sorted(str(path) for path in (work / "models").glob("*.sv"))
    sources += [str(work / name) for name in design["files"]]
    sources += [str(work / name) for name in bench["files"]]
    command = ["verilator", *VERILATOR_OPTIONS, "-j", str(threads), "--Mdir", str(work / "obj"), *sources]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"build failed, see {work / 'build.log'}")


def run(work, plusargs, period_ns, seconds):
    name = "_".join(argument.lstrip("+").replace("=", "-") for argument in plusargs)
    log_path = work / f"run_{name}.log"
    command = [str(work / "obj" / "bench"), *plusargs, f"+period_ns={period_ns}"]
    # A run that hangs counts as failed, as in the mutant check
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = "run timed out\n"
        status = None
    log_path.write_text(output)
    lines = [line for line in output.splitlines() if line.startswith("BENCH ")]
    failures = [line for line in output.splitlines() if line.startswith("BENCH FAIL") or "%Error" in line]
    passed = status == 0 and lines and lines[-1] == "BENCH PASS" and not failures
    first = failures[0] if failures else ("timed out" if status is None else f"exit {status}, no BENCH PASS")
    return passed, first, log_path


def main():
    parser = argparse.ArgumentParser(description="Plant each fault in a copy of the RTL and run the bench on it.")
    parser.add_argument("cases", nargs="*", help="case names (default: every .case file)")
    parser.add_argument("--folder", default=str(CASES), help="folder of the case files")
    parser.add_argument("--work", default=str(ROOT / "build" / "tb" / "cases"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seconds", type=int, default=120, help="time-out of one run")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    paths = sorted(folder.glob("*.case"))
    if arguments.cases:
        paths = [folder / f"{name}.case" for name in arguments.cases]
    missing = [str(path) for path in paths if not path.exists()]
    if missing or not paths:
        raise SystemExit(f"no such case: {' '.join(missing) or 'none found'}")
    period_ns = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]

    wrong = []
    for path in paths:
        case = read_case(path)
        work = pathlib.Path(arguments.work).resolve() / case["name"]
        print(f"case {case['name']}: {case['title']}", flush=True)
        plant(case, work)
        start = time.time()
        build(work, arguments.threads)
        print(f"  built in {time.time() - start:.0f} s", flush=True)
        caught = []
        for plusargs in case["runs"]:
            passed, first, _ = run(work, plusargs, period_ns, arguments.seconds)
            print(f"  {' '.join(plusargs)}: {'pass' if passed else 'FAIL'}{'' if passed else ' | ' + first[:160]}",
                  flush=True)
            caught.append(not passed)
        seen = "fail" if any(caught) else "pass"
        verdict = "as expected" if seen == case["expect"] else f"expected {case['expect']}, seen {seen}"
        print(f"  {case['name']}: {verdict}", flush=True)
        if seen != case["expect"]:
            wrong.append(case["name"])

    print(f"plant: {len(paths) - len(wrong)} of {len(paths)} cases as expected")
    if wrong:
        print(f"plant: not as expected: {' '.join(wrong)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
