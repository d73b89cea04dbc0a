#!/usr/bin/env python3
"""Proofs of the mutants that no output shows"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = "tests/formal"

COMMON = [
    "rtl/common/dcp_hash_pkg.sv", "rtl/common/dcp_pkg.sv", "rtl/common/dcp_clock_gate.sv",
    "rtl/common/dcp_sram_sp.sv", "rtl/common/dcp_sram_rf.sv", "models/ICGx1_ASAP7_75t_L.sv",
    f"{FORMAL}/macros.sv",
]
SLICE_LISTS = ["rtl/slice/cuckoo_sources.f", "rtl/slice/slice_sources.f"]
SCOPE = ["rtl/tile/dcp_tile_request_fifo.sv", "rtl/tile/dcp_tile_slice_port.sv", f"{FORMAL}/request_credit_scope.sv"]

# Signals of the slice that the cuckoo mutant may change while no output does. They are left out of the
# pairing, so the proof must show that their differences never reach a paired signal.
SLICE_UNPAIRED = [
    "u_cuckoo.search_valid", "u_cuckoo.search_slot_valid", "u_cuckoo.way_match", "u_cuckoo.lookup_hit",
    "u_cuckoo.lookup_code", "lookup_hit", "lookup_code", "i3_lookup_hit", "i3_lookup_code", "found",
    "found_code", "result_kind", "result_code", "u_output_fifo.result_entry", "u_output_fifo.send_entry",
    "u_output_fifo.result_kind", "u_output_fifo.result_code",
]

# name: (kind, mutation filter, expected verdict, title)
PROOFS = {
    "request_fifo_outstanding": (
        "credit", "-mode const0 -wire u_shadow_fifo.outstanding -wirebit 4 -port Q", "PASS",
        "rtl/tile/dcp_tile_request_fifo.sv:84, outstanding[4] stuck at 0"),
    "cuckoo_search_reset": (
        "slice", "-mode const0 -port A -src rtl/slice/dcp_cuckoo.sv:172.9-172.23", "PASS",
        "rtl/slice/dcp_cuckoo.sv:172, reset dropped from 'reset || clear'"),
    "bad_request_fifo_outstanding_bit0": (
        "credit", "-mode const0 -wire u_shadow_fifo.outstanding -wirebit 0 -port Q", "FAIL",
        "bad input: outstanding[0] stuck at 0"),
    "bad_cuckoo_table_full_stuck": (
        "slice", "-mode const1 -wire u_cuckoo.u_engine.table_full -port Q", "FAIL",
        "bad input: the cuckoo table's full flag stuck at 1"),
}


def slice_sources():
    names = []
    for listing in SLICE_LISTS:
        for line in (ROOT / listing).read_text().splitlines():
            line = re.sub(r"(//|#).*", "", line).strip()
            if line:
                names.append(line)
    return names


def read_command(top, files):
    return (f"read_slang --top {top} --single-unit --ignore-timing -DSYNTHESIS -Irtl/common "
            + " ".join(files))


# The memory macros go first, so that their clock gates go with them, clock gates become enables, and every
# remaining check is the proof's own
def prepare(top, files):
    return [
        read_command(top, files),
        f"hierarchy -top {top}",
        "proc",
        "delete t:fakeram7_128x64 t:fakeregfile_128x64",
        "opt_clean",
        "formalff -declockgate",
        "opt_clean",
        "select -assert-none t:$dlatch",
        "select -assert-none w:*.gated_clock %co1:+[CLK] t:$*ff* %i",
        "chformal -remove a:src=rtl/*",
    ]


def run_yosys(work, name, lines):
    script = work / f"{name}.ys"
    script.write_text("\n".join(lines) + "\n")
    with open(work / f"{name}.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"yosys stopped in {script}, see {work / (name + '.log')}")


def list_mutation(work, top, files, mutation):
    listing = work / "mutation.ys"
    listing.unlink(missing_ok=True)
    run_yosys(work, "list", prepare(top, files) + [f"mutate -list 4 -module {top} {mutation} -o {listing}"])
    lines = [line for line in listing.read_text().splitlines() if line.strip()] if listing.exists() else []
    if len(lines) != 1:
        raise RuntimeError(f"the mutation '{mutation}' matches {len(lines)} places, not one")
    return lines[0]


# The request FIFO beside a mutated copy, with the slice port and the slice
def build_credit(work, mutation):
    files = COMMON + slice_sources() + SCOPE
    top = "request_credit_scope"
    mutant = list_mutation(work, top, files, mutation)
    run_yosys(work, "model", prepare(top, files) + [
        mutant,
        "select -assert-none w:shadow_space w:shadow_send %u w:shadow_send_data %u %ci* "
        "w:u_shadow_fifo.outstanding %i",
        "cutpoint w:u_slice.queue_room w:u_slice.running",
        "setundef -undriven -anyseq",
        "async2sync",
        "chformal -lower",
        "opt_clean",
        f"write_rtlil {work / 'model.il'}",
    ])
    return mutant, top, ["smtbmc yices"], "depth 12"


# The slice against its mutated copy, signal for signal, from a start of zeros
def build_slice(work, mutation):
    files = COMMON + slice_sources()
    mutant = list_mutation(work, "dcp_slice", files, mutation)
    unpaired = work / "unpaired.txt"
    unpaired.write_text("\n".join(SLICE_UNPAIRED) + "\n")
    run_yosys(work, "model", prepare("dcp_slice", files) + [
        "delete -input dcp_slice/scan_en",
        "connect -set scan_en 1'0 dcp_slice",
        "setundef -undriven -expose",
        "setundef -zero -init",
        "design -save original",
        mutant,
        "rename dcp_slice gate",
        "design -stash mutated",
        "design -load original",
        "rename dcp_slice gold",
        "design -copy-from mutated -as gate gate",
        f"equiv_make -blacklist {unpaired} gold gate equiv",
        "hierarchy -top equiv",
        "equiv_miter -trigger -assert miter equiv",
        "hierarchy -top miter",
        "equiv_remove -gold",
        "setundef -zero -init",
        f"write_rtlil {work / 'model.il'}",
    ])
    return mutant, "miter", ["smtbmc yices"], "depth 6"


def run_sby(work, top, engines, option, seconds):
    config = work / "proof.sby"
    config.write_text("\n".join([
        "[options]", "mode prove", f"timeout {seconds}", option, "",
        "[engines]", *engines, "",
        "[script]", "read_rtlil model.il", f"prep -top {top}", "",
        "[files]", "model.il", "",
    ]))
    with open(work / "sby.log", "w") as log:
        subprocess.run(["sby", "-j", "1", "-f", str(config)], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    text = (work / "sby.log").read_text(errors="replace")
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    failed = re.findall(r"failed assertion .*", text)
    return (done[-1] if done else "ERROR"), (failed[0] if failed else "")


def main():
    parser = argparse.ArgumentParser(description="Prove the surviving mutants equivalent, and fail their bad inputs.")
    parser.add_argument("proofs", nargs="*", help="proof names (default: every one)")
    parser.add_argument("--work", default=str(ROOT / "build" / "tests_extra" / "formal"))
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of one proof")
    arguments = parser.parse_args()

    names = arguments.proofs or list(PROOFS)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        raise SystemExit(f"no such proof: {' '.join(unknown)}")

    wrong = []
    for name in names:
        kind, mutation, expected, title = PROOFS[name]
        work = pathlib.Path(arguments.work).resolve() / name
        work.mkdir(parents=True, exist_ok=True)
        print(f"proof {name}: {title}", flush=True)
        start = time.time()
        try:
            build = build_credit if kind == "credit" else build_slice
            mutant, top, engines, option = build(work, mutation)
            print(f"  {mutant}", flush=True)
            verdict, failure = run_sby(work, top, engines, option, arguments.seconds)
        except RuntimeError as error:
            verdict, failure = "ERROR", str(error)
        seconds = time.time() - start
        shown = verdict + (f" | {failure[:140]}" if failure else "")
        outcome = "as expected" if verdict == expected else f"expected {expected}"
        print(f"  {name}: {shown} in {seconds:.0f} s, {outcome} ({work / 'sby.log'})", flush=True)
        if verdict != expected:
            wrong.append(name)

    print(f"prove-mutants: {len(names) - len(wrong)} passed, {len(wrong)} failed")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
