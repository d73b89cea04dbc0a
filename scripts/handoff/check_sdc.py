#!/usr/bin/env python3
# Hand-off SDC check

import argparse
import csv
import os
import re
import shlex
import shutil
import subprocess
import sys

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_ports.tcl")
SOURCE = re.compile(r"(?:^|[;\[{\s])source\s+(.+?)\s*$")
MESSAGE = re.compile(r"^\s*(?:Warning|Error|\[WARNING|\[ERROR)", re.I)
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[0-9.eE+-]+)\s+(.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_\w+ \{([^}]+)\}\]")
PORTS = re.compile(r"\[get_ports \{([^}]+)\}\]")


def find_sdc(manifest, level, mode, corner):
    # The row for this mode and corner, or else one for the mode at every corner
    if not os.path.isfile(manifest):
        return None, f"the manifest {manifest} is missing"
    with open(manifest, newline="") as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t")
                if row.get("level") == level and row.get("kind") == "sdc"]
    for wanted in (f"{mode},{corner}", mode):
        for row in rows:
            if row.get("corner_or_mode") == wanted:
                return os.path.join(os.path.dirname(manifest), row["file"]), None
    return None, f"the manifest names no SDC for {mode} at {corner}"


def text_findings(path):
    # Every source command outside comments, and every port delay line without a reference pin
    found = []
    unreferenced = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.lstrip().startswith("#"):
                continue
            for match in SOURCE.finditer(line):
                found.append(f"line {number} sources {match.group(1)}")
            if DELAY.match(line.strip()) and not line.rstrip().endswith("\\") and not REFERENCE.search(line):
                unreferenced.append(number)
    if unreferenced:
        found.append(f"{len(unreferenced)} port delay lines name no reference pin, the first: line {unreferenced[0]}")
    return found


def session(arguments, name, sdc, libraries, fence):
    # Read the SDC in one timer session and write it back, giving the written file or a failure
    log = os.path.join(arguments.work, f"{name}.log")
    written = os.path.join(arguments.work, f"{name}.sdc")
    environment = dict(os.environ, SDC_PORTS_SDC=os.path.abspath(sdc), SDC_PORTS_OUT=os.path.abspath(written),
                       SDC_PORTS_LIBS=" ".join(os.path.abspath(library) for library in libraries),
                       SDC_PORTS_NETLIST=os.path.abspath(arguments.netlist), SDC_PORTS_TOP=arguments.level,
                       SDC_PORTS_FENCE=os.path.abspath(fence) if fence else "")
    command = shlex.split(arguments.timer) + [SESSION]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.limit).returncode
    except subprocess.TimeoutExpired:
        return None, f"the timer session timed out after {arguments.limit} s, see {log}"
    except OSError as error:
        return None, f"the timer did not start: {error}"
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    stopped = [line for line in lines if line.startswith("sdc_ports: read_sdc stopped")]
    if stopped:
        return None, f"{stopped[0][len('sdc_ports: '):]}, see {log}"
    if status != 0 or "sdc_ports: SDC read" not in lines or not os.path.isfile(written):
        return None, f"the timer session ended with exit {status} before the SDC was written, see {log}"
    start = lines.index("sdc_ports: reading the SDC")
    messages = [line.strip() for line in lines[start:lines.index("sdc_ports: SDC read")] if MESSAGE.match(line)]
    if fence and messages:
        return None, f"{len(messages)} messages while reading, the first: {messages[0]}, see {log}"
    return written, None


def port_delays(path):
    # {(command, port, clock, side, edge): (delay, reference pin)} of a written SDC, one entry per side and edge
    delays = {}
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = DELAY.match(line.strip())
        if not match:
            continue
        command, value, options = match.groups()
        reference = REFERENCE.search(options)
        options = REFERENCE.sub("", options)
        clock = CLOCK.search(options)
        clock = (clock.group(1) + (" fall" if "-clock_fall" in options else "")) if clock else "-"
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in options.split()] or ["rise", "fall"]
        pin = reference.group(1) if reference else None
        for names in PORTS.findall(options):
            for port in names.split():
                for side in sides:
                    for edge in edges:
                        delays[(command, port, clock, side, edge)] = (float(value), pin)
    return delays


def ports(delays, command):
    return len({key[1] for key in delays if key[0] == command})


def compare(project, handoff):
    # Each port delay of the project's SDC, with its value, on a reference pin
    failures = []
    lost = sorted(set(project) - set(handoff))
    added = sorted(set(handoff) - set(project))
    moved = sorted(key for key in set(project) & set(handoff) if abs(handoff[key][0] - project[key][0]) > 0.0005)
    ideal = sorted(key for key in handoff if not handoff[key][1])
    if lost:
        failures.append(f"{ports(handoff, 'set_input_delay')} of {ports(project, 'set_input_delay')} inputs and "
                        f"{ports(handoff, 'set_output_delay')} of {ports(project, 'set_output_delay')} outputs "
                        f"delayed, {len(lost)} port delays of the project's SDC missing, "
                        f"the first: {' '.join(lost[0])}")
    if added:
        failures.append(f"{len(added)} port delays are not in the project's SDC, the first: {' '.join(added[0])}")
    if moved:
        failures.append(f"{len(moved)} port delays differ from the project's, the first: {' '.join(moved[0])} "
                        f"{handoff[moved[0]][0]:.4f} against {project[moved[0]][0]:.4f}")
    if ideal:
        failures.append(f"{len(ideal)} port delays count from the ideal edge, with no reference pin, "
                        f"the first: {' '.join(ideal[0])}")
    return failures, sorted({value[1] for value in handoff.values() if value[1]})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--project-sdc", required=True, help="the project's SDC of this level and mode")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar=("CORNER", "LIBERTY"),
                        help="a corner and its libraries; once a corner")
    parser.add_argument("--timer", required=True, help="the command that runs a Tcl script in OpenSTA")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=600, help="seconds a session")
    arguments = parser.parse_args()

    level, mode = arguments.level, arguments.mode
    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    fence = os.path.dirname(os.path.abspath(arguments.manifest))
    failed = 0

    # Check that every input is there
    corners = {entry[0]: entry[1:] for entry in arguments.libs}
    absent = [path for path in [arguments.project_sdc, arguments.netlist] + sum(corners.values(), [])
              if not os.path.isfile(path)]
    if absent:
        for corner in corners:
            print(f"handoff-sdc: FAIL {level} {mode} {corner}: {absent[0]} is missing", flush=True)
        return 1

    # Read the project's SDC once, for the port delays that it sets
    first = next(iter(corners))
    print(f"handoff-sdc: reading the project's {arguments.project_sdc} on {arguments.netlist}", flush=True)
    written, failure = session(arguments, f"project_{level}_{mode}", arguments.project_sdc, corners[first], None)
    project = port_delays(written) if written else {}
    if failure or not project:
        for corner in corners:
            print(f"handoff-sdc: FAIL {level} {mode} {corner}: the project's SDC gives no port delays: "
                  f"{failure or 'none written'}", flush=True)
        return 1

    # Check each corner's hand-off SDC
    for corner, libraries in corners.items():
        sdc, failure = find_sdc(arguments.manifest, level, mode, corner)
        if sdc and not os.path.isfile(sdc):
            sdc, failure = None, f"{sdc} is missing"
        if failure:
            print(f"handoff-sdc: FAIL {level} {mode} {corner}: {failure}", flush=True)
            failed += 1
            continue
        reasons = text_findings(sdc)
        written, failure = session(arguments, f"handoff_{level}_{mode}_{corner}", sdc, libraries, fence)
        if failure:
            reasons.append(failure)
        else:
            handoff = port_delays(written)
            problems, references = compare(project, handoff)
            reasons += problems
        name = os.path.relpath(sdc, fence)
        if reasons:
            print(f"handoff-sdc: FAIL {level} {mode} {corner} {name}: {'; '.join(reasons)}", flush=True)
            failed += 1
            continue
        pins = f"{len(references)} reference pin" + ("" if len(references) == 1 else "s")
        print(f"handoff-sdc: PASS {level} {mode} {corner} {name}: {ports(handoff, 'set_input_delay')} inputs and "
              f"{ports(handoff, 'set_output_delay')} outputs delayed as in the project's SDC, on {pins}, "
              f"read without a message", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
