#!/usr/bin/env python3
# Signal pins on their edges

import argparse
import re
import sys

from layout_files import Verdicts

# Edge of each port prefix
RULES = (
    ("key_", "north"),
    ("code_", "north"),
    ("pt_in_", "west"),
    ("pt_out_", "east"),
    ("ahb_", "south"),
    ("core_clk", "south"),
    ("fabric_clk", "south"),
    ("core_rst_n", "south"),
    ("fabric_rst_n", "south"),
    ("scan_", "south"),
)
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# Fields of a pin that do not move it
IGNORED = ("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")

# Turn a point of a pin shape by its port's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class Port:
    def __init__(self):
        self.shapes = []
        self.location = None
        self.orient = None

    def rectangles(self):
        turn = ORIENTATIONS[self.orient]
        for x0, y0, x1, y1 in self.shapes:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            yield (self.location[0] + min(ax, bx), self.location[1] + min(ay, by),
                   self.location[0] + max(ax, bx), self.location[1] + max(ay, by))


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.ports = []


class PinLayout:
    def __init__(self):
        self.units = None
        self.die = None
        self.declared = None
        self.pins = []


def points(words, where):
    text = " ".join(words)
    found = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if text.count("(") != len(found):
        raise ValueError(f"{where}: cannot read the points of '{text}'")
    return [(int(x), int(y)) for x, y in found]


def parse_pin(statement, where):
    words = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    if len(words) < 2 or words[0] != "-" or (len(words) > 2 and words[2] != "+"):
        raise ValueError(f"{where}: cannot read pin '{statement.strip()}'")
    pin = Pin(words[1])

    # Split the statement at each +
    groups = []
    for word in words[2:]:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)

    for group in groups:
        if not group:
            raise ValueError(f"{where}: {pin.name} has an empty + field")
        keyword, arguments = group[0], group[1:]
        if keyword == "PORT" or (keyword in ("LAYER", "POLYGON") + PLACEMENTS and not pin.ports):
            pin.ports.append(Port())
        if keyword == "USE":
            if len(arguments) != 1:
                raise ValueError(f"{where}: cannot read the USE of {pin.name}")
            pin.use = arguments[0]
        elif keyword == "LAYER":
            corners = points(arguments, where)
            if len(corners) != 2:
                raise ValueError(f"{where}: LAYER of {pin.name} is not a rectangle")
            (x0, y0), (x1, y1) = corners
            pin.ports[-1].shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword == "POLYGON":
            # A polygon reaches a side of the die exactly when its bounding box does
            corners = points(arguments, where)
            if len(corners) < 3:
                raise ValueError(f"{where}: POLYGON of {pin.name} has fewer than 3 points")
            xs, ys = [x for x, _ in corners], [y for _, y in corners]
            pin.ports[-1].shapes.append((min(xs), min(ys), max(xs), max(ys)))
        elif keyword in PLACEMENTS:
            corners = points(arguments, where)
            orient = arguments[-1] if arguments else None
            if len(corners) != 1 or orient not in ORIENTATIONS:
                raise ValueError(f"{where}: cannot read the {keyword} of {pin.name}")
            pin.ports[-1].location = corners[0]
            pin.ports[-1].orient = orient
        # Refuse what is not read, such as VIA shapes
        elif keyword not in IGNORED and keyword != "PORT" and not keyword.startswith("ANTENNA"):
            raise ValueError(f"{where}: {pin.name} has '+ {keyword}', which this check does not read")
    return pin


def read_pins(path):
    layout = PinLayout()
    in_pins = False
    closed = False
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = re.sub(r"(^|\s)#.*", "", line).strip()
            where = f"{path}:{number}"
            if not text:
                continue

            # Gather each pin up to its semicolon
            if in_pins:
                if text.startswith("END PINS"):
                    if statement:
                        raise ValueError(f"{where}: END PINS inside a pin statement")
                    closed = True
                    break
                statement += " " + text
                if text.endswith(";"):
                    layout.pins.append(parse_pin(statement, where))
                    statement = ""
                continue

            words = text.split()
            if words[0] == "PINS":
                if len(words) < 2 or not words[1].isdigit():
                    raise ValueError(f"{where}: cannot read '{text}'")
                layout.declared = int(words[1])
                in_pins = True
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    raise ValueError(f"{where}: cannot read '{text}'")
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = points(words[1:], where)
                if len(corners) != 2:
                    raise ValueError(f"{where}: DIEAREA is not a rectangle")
                (x0, y0), (x1, y1) = corners
                layout.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if in_pins and not closed:
        raise ValueError(f"{path}: the PINS section has no END PINS")
    return layout


def edges_touched(pin, die):
    touched = set()
    for port in pin.ports:
        for left, bottom, right, top in port.rectangles():
            if left <= die[0]:
                touched.add("west")
            if right >= die[2]:
                touched.add("east")
            if bottom <= die[1]:
                touched.add("south")
            if top >= die[3]:
                touched.add("north")
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="DEF of the tile")
    arguments = parser.parse_args()
    verdicts = Verdicts("pin_sides")

    # Read the die and the pins
    path = verdicts.need(arguments.def_file)
    print(f"pin_sides: reading {path}", flush=True)
    try:
        layout = read_pins(path)
    except (ValueError, UnicodeDecodeError) as error:
        verdicts.stop(str(error))
    if layout.units is None:
        verdicts.stop(f"{path} has no UNITS DISTANCE MICRONS")
    if layout.die is None:
        verdicts.stop(f"{path} has no DIEAREA")
    if layout.declared is None:
        verdicts.stop(f"{path} has no PINS section")
    if layout.declared != len(layout.pins):
        verdicts.stop(f"PINS declares {layout.declared} pins and holds {len(layout.pins)}")
    signals = [pin for pin in layout.pins if pin.use not in SUPPLY_USES]
    if not signals:
        verdicts.stop(f"{path} has no signal pin")
    verdicts.note("a pin is on an edge when one of its shapes reaches that side of DIEAREA, and on no other side")

    # Sort the pins by rule and find those off their edge
    members = {prefix: [] for prefix, _ in RULES}
    strays = {prefix: 0 for prefix, _ in RULES}
    findings = []
    for pin in signals:
        matches = [(prefix, edge) for prefix, edge in RULES if pin.name.startswith(prefix)]
        if len(matches) != 1:
            names = " and ".join(prefix for prefix, _ in matches) or "no rule"
            findings.append(f"{pin.name} matches {names}")
            continue
        prefix, edge = matches[0]
        members[prefix].append(pin)
        if not pin.ports or any(port.location is None for port in pin.ports):
            problem = "is not placed"
        elif not all(port.shapes for port in pin.ports):
            problem = "has a port without a shape"
        else:
            touched = edges_touched(pin, layout.die)
            problem = None if touched == {edge} else "touches " + (" and ".join(sorted(touched)) or "no edge")
        if problem:
            strays[prefix] += 1
            findings.append(f"{pin.name} ({prefix} {edge}) {problem}")

    # Report each rule with its extent from the die's lower-left corner
    empty = 0
    for prefix, edge in RULES:
        axis = 0 if edge in ("north", "south") else 1
        spots = [(port.location[axis] - layout.die[axis]) / layout.units
                 for pin in members[prefix] for port in pin.ports if port.location is not None]
        extent = f", {'xy'[axis]} {min(spots):.2f} to {max(spots):.2f} um" if spots else ""
        off = f", {strays[prefix]} off the edge" if strays[prefix] else ""
        empty += not members[prefix]
        verdicts.judge(members[prefix] and not strays[prefix],
                       f"{prefix} {edge}: {len(members[prefix])} pins{extent}{off}")
    for finding in findings:
        verdicts.judge(False, finding)

    if findings or empty:
        print(f"pin_sides: FAIL  {len(findings)} of {len(signals)} pins off their edges or unmatched, "
              f"{empty} rules without pins")
        return 1
    print(f"pin_sides: PASS  {len(signals)} pins on their edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
