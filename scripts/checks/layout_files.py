# DEF and LEF readers for the layout checks

import os
import re
import sys

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
SIDEWAYS = ("E", "W", "FE", "FW")


class Verdicts:
    def __init__(self, check):
        self.check = check
        self.failures = 0

    def judge(self, ok, text):
        print(f"{self.check}: {'PASS' if ok else 'FAIL'}  {text}", flush=True)
        if not ok:
            self.failures += 1

    def note(self, text):
        print(f"{self.check}: note: {text}", flush=True)

    def stop(self, text):
        print(f"{self.check}: FAIL  {text}", flush=True)
        sys.exit(1)

    def finish(self):
        if self.failures:
            print(f"{self.check}: FAIL, {self.failures} findings")
            return 1
        print(f"{self.check}: PASS")
        return 0

    def need(self, path):
        if not os.path.isfile(path):
            self.stop(f"{path} is missing")
        return path

    def present(self, path):
        if not os.path.isfile(path):
            self.judge(False, f"{path} is missing")
            return False
        return True


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Row:
    def __init__(self, site, x, y, count_x, count_y, step_x, step_y):
        self.site = site
        self.x = x
        self.y = y
        self.count_x = count_x
        self.count_y = count_y
        self.step_x = step_x
        self.step_y = step_y

    def box(self, masters, units):
        width, height = masters[self.site].width * units, masters[self.site].height * units
        right = self.x + (self.count_x - 1) * self.step_x + width
        top = self.y + (self.count_y - 1) * self.step_y + height
        return self.x, self.y, right, top


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = []


def read_def(path):
    layout = Layout()
    section = None
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += " " + text
                if ";" not in text:
                    continue
                layout.components.append(parse_component(statement, path, number))
                statement = ""
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}:{number}: DIEAREA is not a rectangle")
                layout.die = numbers
            elif text.startswith("ROW "):
                words = text.split()
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                layout.rows.append(Row(words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
    if layout.units is None or layout.die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return layout


def parse_component(statement, path, number):
    words = statement.replace("(", " ").replace(")", " ").split()
    if len(words) < 3 or words[0] != "-":
        raise ValueError(f"{path}:{number}: cannot read component '{statement.strip()}'")
    name, master = words[1], words[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            return Component(name, master, status, int(words[at + 1]), int(words[at + 2]), words[at + 3])
    return Component(name, master, "UNPLACED", None, None, None)


class Master:
    def __init__(self):
        self.width = None
        self.height = None
        self.kind = None


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                # A SITE line inside a MACRO names the macro's site and opens nothing
                if len(words) == 2 and (words[0] == "MACRO" or words[0] == "SITE" and name is None):
                    name = words[1]
                    masters[name] = Master()
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    masters[name].kind = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    masters[name].width = float(words[1])
                    masters[name].height = float(words[3])
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    if masters[name].width is None:
                        raise ValueError(f"{path}: {name} has no SIZE")
                    name = None
    return masters


def footprint(component, masters, units):
    master = masters[component.master]
    width, height = master.width * units, master.height * units
    if component.orient in SIDEWAYS:
        width, height = height, width
    return width, height
