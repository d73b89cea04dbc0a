#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import pathlib
import re
import sys
import time

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\S",
    re.DOTALL,
)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends early")
        if expected is not None and token != expected:
            raise TraceError(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if kind != "wire":
                module.direction[name] = kind
            if bounds:
                module.ranges[name] = bounds
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_group()
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def skip_group(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def expression(self, module):
        """Bits of a net expression, most significant first"""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return [f"const:{token}"] * constant_width(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return [f"{token}[{index}]" for index in span(msb, lsb)]
        if token in module.ranges:
            return [f"{token}[{index}]" for index in span(*module.ranges[token])]
        return [token]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_width(token):
    width = token.split("'")[0]
    return int(width) if width else 1


def port_bits(module, name):
    if name in module.ranges:
        return [f"{name}[{index}]" for index in span(*module.ranges[name])]
    return [name]


def read_cell_outputs(paths):
    """Output pins of every cell model, by cell name"""
    outputs = {}
    module_text = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
    output_list = re.compile(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=[;)]|\binput\b|\boutput\b)")
    for path in paths:
        text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
        for match in module_text.finditer(text):
            names = set()
            for group in output_list.findall(match.group(2)):
                names.update(word for word in re.split(r"[\s,]+", group) if word and word not in ("logic", "reg", "wire"))
            outputs[match.group(1)] = names
    return outputs


class Netlist:
    def __init__(self, module, cell_outputs, chains_below):
        self.module = module
        self.chains_below = chains_below
        self.inputs = set()
        for name, kind in module.direction.items():
            if kind == "input":
                self.inputs.update(port_bits(module, name))
        self.driver = {}
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        for instance in module.instances:
            if instance.cell in chains_below:
                below = chains_below[instance.cell]
                outputs = below["outputs"]
                widths = below["widths"]
            elif instance.cell in cell_outputs:
                outputs = cell_outputs[instance.cell]
                widths = {}
            else:
                raise TraceError(f"{module.name}: no model for cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in outputs:
                    continue
                width = widths.get(pin)
                for offset, bit in enumerate(bits):
                    index = None if width is None else width[offset]
                    if bit in self.driver:
                        raise TraceError(f"{module.name}: net {bit} has two drivers")
                    self.driver[bit] = (instance, pin, index)

    def pin_bit(self, instance, pin, index=None):
        bits = instance.pins.get(pin)
        if not bits:
            raise TraceError(f"{instance.cell} {instance.name} has pin {pin} open")
        if index is None:
            return bits[0]
        width = self.chains_below[instance.cell]["widths"][pin]
        return bits[width.index(index)]

    def source(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def through_buffers(self, bit, stop):
        """Follow a net back through buffers and inverters; return the net, its driver and the inversion"""
        invert = 0
        seen = set()
        while True:
            bit = self.source(bit)
            if bit in seen:
                raise TraceError(f"loop through buffers at {bit}")
            seen.add(bit)
            if bit in self.inputs:
                return bit, None, invert
            if bit.startswith("const:"):
                raise TraceError(f"reaches constant {bit[6:]}")
            if bit not in self.driver:
                raise TraceError(f"net {bit} has no driver")
            instance, pin, index = self.driver[bit]
            if BUFFER.match(instance.cell):
                bit = self.pin_bit(instance, "A")
            elif INVERTER.match(instance.cell):
                invert ^= 1
                bit = self.pin_bit(instance, "A")
            elif stop(instance):
                return bit, (instance, pin, index), invert
            else:
                raise TraceError(f"stops at {instance.cell} {instance.name} pin {pin}")

    def clock_root(self, bit):
        """Input port that clocks a pin, through buffers, inverters and clock gates"""
        for _ in range(64):
            bit, driver, _ = self.through_buffers(bit, lambda instance: CLOCK_GATE.match(instance.cell))
            if driver is None:
                return bit
            bit = self.pin_bit(driver[0], "CLK")
        raise TraceError(f"clock of {bit} does not reach a port")

    def enable_root(self, bit):
        root, _, invert = self.through_buffers(bit, lambda instance: False)
        return root, invert

    def trace(self, out_bit):
        """Elements of the chain that ends at out_bit, from scan_out back to scan_in"""
        elements = []
        invert = 0
        seen = set()
        bit = out_bit
        is_element = lambda instance: SCAN_FLOP.match(instance.cell) or instance.cell in self.chains_below
        while True:
            bit, driver, flip = self.through_buffers(bit, is_element)
            invert ^= flip
            if driver is None:
                return bit, elements, invert
            instance, pin, index = driver
            if instance.name in seen:
                raise TraceError(f"loop at {instance.name}")
            if SCAN_FLOP.match(instance.cell):
                if pin != "QN":
                    raise TraceError(f"enters {instance.cell} {instance.name} at pin {pin}")
                seen.add(instance.name)
                elements.append({"flop": instance.name, "clock": self.clock_root(self.pin_bit(instance, "CLK"))})
                invert ^= 1
                bit = self.pin_bit(instance, "SI")
                continue
            below = self.chains_below[instance.cell]
            if pin != "scan_out":
                raise TraceError(f"enters {instance.name} at {pin}[{index}], not at scan_out")
            chain = below["chains"][index]
            seen.add(f"{instance.name}/{index}")
            elements.append({
                "block": instance.name,
                "chain": index,
                "length": chain["length"],
                "clock": self.clock_root(self.pin_bit(instance, chain["clock"])),
            })
            invert ^= chain["invert"]
            bit = self.pin_bit(instance, "scan_in", chain["source"])


def trace_module(module, cell_outputs, chains_below, scan_in, scan_out, scan_en):
    netlist = Netlist(module, cell_outputs, chains_below)
    faults = []
    chains = []
    owner = {}

    # Follow every chain from its output back to its input
    for out_bit in port_bits(module, scan_out):
        index = int(out_bit.split("[")[1].rstrip("]")) if "[" in out_bit else 0
        try:
            source, elements, invert = netlist.trace(out_bit)
        except TraceError as error:
            faults.append(f"chain {index}: {error}")
            continue
        if source != f"{scan_in}[{index}]":
            faults.append(f"chain {index}: {out_bit} is fed from {source}, not from {scan_in}[{index}]")
            continue
        elements.reverse()
        length = sum(element.get("length", 1) for element in elements)
        if length == 0:
            faults.append(f"chain {index}: {scan_in}[{index}] reaches {out_bit} through no flop")
            continue
        clocks = sorted({element["clock"] for element in elements})
        if len(clocks) != 1:
            faults.append(f"chain {index}: flops of {len(clocks)} clocks ({', '.join(clocks)})")
        for element in elements:
            key = element.get("flop") or f"{element['block']}/{element['chain']}"
            if key in owner:
                faults.append(f"chain {index}: {key} is also on chain {owner[key]}")
            owner[key] = index
        chains.append({
            "index": index,
            "length": length,
            "invert": invert,
            "clock": clocks[0],
            "first": element_name(elements[0]),
            "last": element_name(elements[-1]),
            "elements": [element_name(element) for element in elements],
        })

    # Every flop on a chain, every scan enable on scan_en
    stateful = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell) or OTHER_STATE.match(instance.cell)]
    off_chain = [instance.name for instance in stateful if instance.name not in owner]
    if off_chain:
        faults.append(f"{len(off_chain)} flops on no chain, first {', '.join(off_chain[:3])}")
    enables = 0
    for instance in module.instances:
        if SCAN_FLOP.match(instance.cell) or CLOCK_GATE.match(instance.cell) or instance.cell in chains_below:
            pin = "scan_en" if instance.cell in chains_below else "SE"
            try:
                root, invert = netlist.enable_root(netlist.pin_bit(instance, pin))
            except TraceError as error:
                faults.append(f"{instance.name} {pin}: {error}")
                continue
            if root != scan_en or invert:
                faults.append(f"{instance.name} {pin} is driven from {'inverted ' if invert else ''}{root}, not {scan_en}")
            enables += 1
    for instance in module.instances:
        if instance.cell in chains_below:
            for index in range(len(chains_below[instance.cell]["chains"])):
                if f"{instance.name}/{index}" not in owner:
                    faults.append(f"chain {index} of {instance.name} is on no chain of {module.name}")

    widths = {name: span(*module.ranges[name]) for name in module.ranges}
    outputs = {name for name, kind in module.direction.items() if kind == "output"}
    return {
        "module": module.name,
        "chains": sorted(chains, key=lambda chain: chain["index"]),
        "flops": len(stateful),
        "enables": enables,
        "faults": faults,
        "outputs": sorted(outputs),
        "widths": widths,
    }


def element_name(element):
    return element.get("flop") or f"{element['block']}/chain{element['chain']}"


def write_include(result, path):
    chains = result["chains"]
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(f"1'b{chain['invert']}" for chain in chains)
    path.write_text(
        f"// Generated by scripts/gatesim/trace_chains.py from the netlist of {result['module']}\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERT [CHAINS] = '{{{inverts}}};\n"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="NAME=FILE, blocks first")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-en", default="scan_en")
    args = parser.parse_args()

    cell_outputs = read_cell_outputs(args.cells)
    chains_below = {}
    result = None

    # Trace each module, its blocks first
    for item in args.netlist:
        name, _, path = item.partition("=")
        start = time.time()
        if not pathlib.Path(path).is_file():
            sys.exit(f"trace: netlist {path} is missing")
        modules = Parser(pathlib.Path(path).read_text()).modules()
        if name not in modules:
            sys.exit(f"trace: {path} holds no module {name}")
        try:
            result = trace_module(modules[name], cell_outputs, chains_below, args.scan_in, args.scan_out, args.scan_en)
        except TraceError as error:
            sys.exit(f"trace: {name}: {error}")
        print(f"trace: {name} from {path}: {len(result['chains'])} chains, {result['flops']} flops, "
              f"{result['enables']} scan enables, {time.time() - start:.1f} s")
        for chain in result["chains"]:
            print(f"trace: {name} chain {chain['index']}: {chain['length']} flops, "
                  f"{'inverting' if chain['invert'] else 'not inverting'}, {chain['clock']}, "
                  f"{chain['first']} to {chain['last']}")
        for fault in result["faults"]:
            print(f"trace: {name} FAIL {fault}")
        if result["faults"]:
            sys.exit(f"trace: {name}: {len(result['faults'])} faults")
        if name != args.top:
            chains_below[name] = {
                "chains": {
                    chain["index"]: {
                        "length": chain["length"],
                        "invert": chain["invert"],
                        "source": chain["index"],
                        "clock": chain["clock"],
                    }
                    for chain in result["chains"]
                },
                "outputs": set(result["outputs"]),
                "widths": result["widths"],
            }

    if result is None or result["module"] != args.top:
        sys.exit(f"trace: the last netlist must be the top {args.top}")
    pathlib.Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    write_include(result, pathlib.Path(args.include))
    lengths = [chain["length"] for chain in result["chains"]]
    print(f"trace: {args.top} passed, {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
