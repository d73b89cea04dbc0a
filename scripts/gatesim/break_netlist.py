#!/usr/bin/env python3
"""Netlist faults for the scan self-test"""

import argparse
import json
import pathlib
import re
import sys


def instance_span(text, name):
    """Start and end of the connection list of one instance"""
    escaped = re.escape(name)
    header = re.compile(rf"^\s*\w+\s+\\?{escaped}\s+\(", re.MULTILINE)
    match = header.search(text)
    if not match:
        sys.exit(f"break: no instance {name}")
    end = text.index(");", match.end())
    return match.end(), end


def pin_of(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"break: {name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"break: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def middle_flops(chains, index):
    flops = [element for element in chains[index]["elements"] if "/chain" not in element]
    if len(flops) < 4:
        sys.exit(f"break: chain {index} has too few flops of its own")
    middle = len(flops) // 2
    return flops[middle], flops[middle + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="trace of the good netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["cut", "skip", "gate", "swap"])
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--block", default="u_slice0", help="block instance for the swap")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    chains = {chain["index"]: chain for chain in json.loads(pathlib.Path(args.chains).read_text())["chains"]}

    # Tie a scan input in the middle of the chain to 0
    if args.fault == "cut":
        flop, _ = middle_flops(chains, args.chain)
        text = set_pin(text, flop, "SI", "1'b0")
        change = f"{flop} SI tied to 0"

    # Feed a flop from the scan input of the flop before it, which leaves that flop out
    elif args.fault == "skip":
        skipped, flop = middle_flops(chains, args.chain)
        net = pin_of(text, skipped, "SI")
        text = set_pin(text, flop, "SI", net)
        change = f"{flop} SI moved to {net}, which leaves {skipped} out of chain {args.chain}"

    # Take one clock gate's test enable off scan_en
    elif args.fault == "gate":
        match = re.search(r"^\s*ICG\w+\s+\\?(\S+)\s+\(", text, re.MULTILINE)
        if not match:
            sys.exit("break: no clock gate")
        text = set_pin(text, match.group(1), "SE", "1'b0")
        change = f"{match.group(1)} SE tied to 0"

    # Cross two scan inputs of one block
    else:
        start, end = instance_span(text, args.block)
        body = text[start:end]
        match = re.search(r"\.scan_in\(\{([^{}]*)\}\)", body)
        if not match:
            sys.exit(f"break: {args.block} has no scan_in list")
        nets = [net.strip() for net in match.group(1).split(",")]
        nets[-1], nets[-2] = nets[-2], nets[-1]
        body = body[:match.start()] + ".scan_in({" + ",\n    ".join(nets) + "})" + body[match.end():]
        text = text[:start] + body + text[end:]
        change = f"{args.block} scan_in[0] and scan_in[1] crossed"

    pathlib.Path(args.out).write_text(text)
    print(f"break: {args.fault}: {change}, in {args.out}")


if __name__ == "__main__":
    main()
