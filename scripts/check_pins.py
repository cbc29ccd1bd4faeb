#!/usr/bin/env python3
# Pin check against the pin plan

import argparse
import csv
import re
import sys
from decimal import Decimal
from fractions import Fraction
from pathlib import Path

PLAN_HEADER = ["port", "group", "edge", "layer", "x", "y"]
PLAN_EDGES = ("west", "east")
COORDINATE = re.compile(r"^-?\d+\.\d{3}$")
SUPPLY_USES = ("POWER", "GROUND")
USES = ("SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET")
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
STATUSES = ("PLACED", "FIXED")
NUMBER = re.compile(r"^-?\d+$")

# DEF orientations as maps of a shape point around the pin's own point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def microns(value, units):
    return f"{float(value / units):.3f}"


class Plan:
    def __init__(self, path):
        self.path = path
        self.rows = {}
        self.faults = []
        self.read()

    def fault(self, text):
        self.faults.append(f"FAIL {self.path}: {text}")

    def read(self):
        path = Path(self.path)
        if not path.is_file():
            self.fault("the plan is missing")
            return
        lines = path.read_text().splitlines()
        header_seen = False
        for number, line in enumerate(lines, 1):
            if line.startswith("#") and not header_seen:
                continue
            fields = next(csv.reader([line]), [])
            if not header_seen:
                if fields != PLAN_HEADER:
                    self.fault(f"line {number} is not the header {','.join(PLAN_HEADER)}")
                    return
                header_seen = True
                continue
            self.read_row(number, fields)
        if not header_seen:
            self.fault("the plan has no header")
        elif not self.rows and not self.faults:
            self.fault("the plan lists no pins")

    def read_row(self, number, fields):
        if len(fields) != len(PLAN_HEADER) or not all(fields):
            self.fault(f"cannot read line {number}: {','.join(fields)}")
            return
        row = dict(zip(PLAN_HEADER, fields))
        port = row["port"]
        if row["edge"] not in PLAN_EDGES:
            self.fault(f"{port} has edge {row['edge']}, which is neither west nor east (line {number})")
        elif not (COORDINATE.match(row["x"]) and COORDINATE.match(row["y"])):
            self.fault(f"{port} has x {row['x']} and y {row['y']}, not microns with three decimals (line {number})")
        elif port in self.rows:
            self.fault(f"{port} is listed twice (line {number})")
        else:
            row["x"] = Decimal(row["x"])
            row["y"] = Decimal(row["y"])
            self.rows[port] = row


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = "SIGNAL"
        self.ports = []
        self.port_keywords = 0

    def port(self):
        if not self.ports:
            self.ports.append({"shapes": [], "status": None})
        return self.ports[-1]


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}
        self.unreadable = set()
        self.statements = 0
        self.sections = 0
        self.faults = []
        self.read()

    def fault(self, text):
        self.faults.append(f"FAIL {self.path}: {text}")

    def read(self):
        path = Path(self.path)
        if not path.is_file():
            self.fault("the layout is missing")
            return
        declared = None
        section = None
        with path.open() as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if section is not None:
                    if words[:2] == ["END", "PINS"]:
                        self.read_pins(section)
                        section = None
                    else:
                        section.extend((word, number) for word in words)
                elif words[:1] == ["UNITS"]:
                    self.read_units(words, number)
                elif words[:1] == ["DIEAREA"]:
                    self.read_die(words, number)
                elif words[:1] == ["PINS"]:
                    self.sections += 1
                    if len(words) == 3 and NUMBER.match(words[1]) and words[2] == ";":
                        declared = int(words[1])
                    else:
                        self.fault(f"cannot read line {number}: {line.strip()}")
                    section = []

        # Check what the layout declares
        if section is not None:
            self.fault("the PINS section has no END PINS")
        if self.sections == 0:
            self.fault("the layout has no PINS section")
        elif self.sections > 1:
            self.fault(f"the layout has {self.sections} PINS sections")
        if self.units is None:
            self.fault("the layout has no UNITS DISTANCE MICRONS")
        if self.die is None:
            self.fault("the layout has no DIEAREA")
        if declared is not None and declared != self.statements:
            self.fault(f"PINS {declared} declares {declared} pins, {self.statements} were read")

    def read_units(self, words, number):
        if len(words) == 5 and words[1:3] == ["DISTANCE", "MICRONS"] and NUMBER.match(words[3]) and words[4] == ";":
            self.units = int(words[3])
        else:
            self.fault(f"cannot read the units at line {number}")

    def read_die(self, words, number):
        if not re.fullmatch(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;", " ".join(words)):
            self.fault(f"cannot read the die area at line {number}, which must be a rectangle")
            return
        self.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))

    # Split the section into statements, each from '-' to ';'
    def read_pins(self, tokens):
        statement = []
        for token in tokens:
            statement.append(token)
            if token[0] == ";":
                self.read_pin(statement)
                statement = []
        if statement:
            self.fault(f"cannot read line {statement[0][1]}: the last pin has no closing ';'")

    def read_pin(self, statement):
        self.statements += 1
        if len(statement) < 3 or statement[0][0] != "-" or statement[1][0] in ("+", ";"):
            self.fault(f"cannot read line {statement[0][1]}: {' '.join(word for word, _ in statement[:8])}")
            return
        pin = Pin(statement[1][0], statement[1][1])
        if pin.name in self.pins or pin.name in self.unreadable:
            self.fault(f"{pin.name} is declared twice (line {pin.line})")
            self.unreadable.add(pin.name)
            return

        # Group the words by their '+' keyword
        groups = []
        for word, number in statement[2:-1]:
            if word == "+":
                groups.append([])
            elif groups:
                groups[-1].append((word, number))
            else:
                groups.append(None)
                break
        problem = None
        if None in groups or any(not group for group in groups):
            problem = (pin.line, "a stray word or an empty '+'")
        else:
            for group in groups:
                problem = self.read_option(pin, group)
                if problem:
                    break
        if problem:
            self.fault(f"cannot read {pin.name} at line {problem[0]}: {problem[1]}")
            self.unreadable.add(pin.name)
            return
        if len(pin.ports) > 1:
            self.fault(f"{pin.name} has {len(pin.ports)} ports, the plan allows one (line {pin.line})")
            self.unreadable.add(pin.name)
            return
        self.pins[pin.name] = pin

    # Read one '+' option, returning the line and text of what could not be read
    def read_option(self, pin, group):
        keyword, number = group[0]
        words = [word for word, _ in group[1:]]
        text = " ".join(word for word, _ in group)
        if keyword == "NET" and len(words) == 1:
            return None
        if keyword == "SPECIAL" and not words:
            return None
        if keyword == "DIRECTION" and len(words) == 1 and words[0] in DIRECTIONS:
            return None
        if keyword == "USE" and len(words) == 1 and words[0] in USES:
            pin.use = words[0]
            return None
        if keyword == "PORT" and not words:
            if pin.ports and pin.port_keywords == 0:
                return (number, "a PORT after shapes that had none")
            pin.port_keywords += 1
            pin.ports.append({"shapes": [], "status": None})
            return None
        if keyword == "LAYER":
            shape = self.read_shape(words)
            if shape is None:
                return (number, text)
            pin.port()["shapes"].append(shape)
            return None
        if keyword in STATUSES:
            port = pin.port()
            match = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if port["status"] is not None or not match or match.group(3) not in ORIENTATIONS:
                return (number, text)
            port["status"] = (keyword, int(match.group(1)), int(match.group(2)), match.group(3))
            return None
        return (number, text)

    def read_shape(self, words):
        match = re.fullmatch(r"(\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                             r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
        if not match:
            return None
        return (match.group(1), *(int(value) for value in match.groups()[1:]))


# Find where one signal pin's shape lies on the die
def place_shape(pin):
    if not pin.ports or not pin.ports[0]["shapes"]:
        return None, f"{pin.name} has no shape"
    port = pin.ports[0]
    if len(port["shapes"]) != 1:
        return None, f"{pin.name} has {len(port['shapes'])} shapes, the plan allows one"
    if port["status"] is None:
        return None, f"{pin.name} is neither PLACED nor FIXED"
    layer, lx, ly, ux, uy = port["shapes"][0]
    _, x, y, orientation = port["status"]
    corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((lx, ly), (ux, uy))]
    box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
           x + max(c[0] for c in corners), y + max(c[1] for c in corners))
    return (layer, box), None


def edge_of(box, die):
    edges = []
    if box[0] == die[0]:
        edges.append("west")
    if box[2] == die[2]:
        edges.append("east")
    if box[1] == die[1]:
        edges.append("south")
    if box[3] == die[3]:
        edges.append("north")
    if len(edges) == 1:
        return edges[0]
    return "+".join(edges) if edges else "no"


def compare_layout(plan, layout):
    faults = list(layout.faults)
    compared = 0
    if layout.units is None or layout.die is None or layout.sections != 1:
        return compared, faults
    units = layout.units
    signals = {name: pin for name, pin in layout.pins.items() if pin.use not in SUPPLY_USES}

    # Match the plan's ports with the layout's signal pins
    for port in plan.rows:
        if port in layout.unreadable:
            continue
        if port in layout.pins and port not in signals:
            faults.append(f"FAIL {layout.path}: {port} is a supply pin ({layout.pins[port].use}), which the plan must not list")
        elif port not in signals:
            faults.append(f"FAIL {layout.path}: {port} is in the plan but missing from the layout")
    for name in signals:
        if name not in plan.rows:
            faults.append(f"FAIL {layout.path}: {name} is a signal pin that the plan does not list")

    # Compare layer, edge and centre in database units
    for port, row in plan.rows.items():
        if port not in signals:
            continue
        placed, problem = place_shape(signals[port])
        if problem:
            faults.append(f"FAIL {layout.path}: {problem}")
            continue
        compared += 1
        layer, box = placed
        if layer != row["layer"]:
            faults.append(f"FAIL {layout.path}: {port} is on {layer}, the plan's layer is {row['layer']}")
        edge = edge_of(box, layout.die)
        if edge != row["edge"]:
            place = "no edge" if edge == "no" else f"the {edge} edge"
            faults.append(f"FAIL {layout.path}: {port} is on {place}, the plan's edge is {row['edge']}")
        centre = (Fraction(box[0] + box[2], 2), Fraction(box[1] + box[3], 2))
        planned = (Fraction(row["x"]) * units, Fraction(row["y"]) * units)
        if centre != planned:
            offset = (centre[0] - planned[0], centre[1] - planned[1])
            faults.append(f"FAIL {layout.path}: {port} centre ({microns(centre[0], units)}, {microns(centre[1], units)}) "
                          f"differs from the plan's ({row['x']}, {row['y']}) by ({offset[0]}, {offset[1]}) "
                          f"database units")
    return compared, faults


def compare_plans(plan, derived):
    faults = list(derived.faults)
    compared = 0
    if faults:
        return compared, faults
    for port in plan.rows:
        if port not in derived.rows:
            faults.append(f"FAIL {derived.path}: {port} is in the plan but missing from this plan")
    for port, row in derived.rows.items():
        if port not in plan.rows:
            faults.append(f"FAIL {derived.path}: {port} is not in the plan")
            continue
        compared += 1
        for column in PLAN_HEADER[1:]:
            if row[column] != plan.rows[port][column]:
                faults.append(f"FAIL {derived.path}: {port} has {column} {row[column]}, the plan has {plan.rows[port][column]}")
    return compared, faults


def write_figures(path, figures):
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("".join(f"{key}={value}\n" for key, value in figures.items()))


def main():
    parser = argparse.ArgumentParser(description="Check the pins of routed layouts against the pin plan")
    parser.add_argument("--plan", required=True, help="pin plan CSV")
    parser.add_argument("--derived", action="append", default=[], help="another plan CSV that must equal the plan")
    parser.add_argument("--figures", help="key=value file for the run record")
    parser.add_argument("layouts", nargs="+", help="DEF files")
    arguments = parser.parse_args()

    # Read the plan
    plan = Plan(arguments.plan)
    print(f"Plan {arguments.plan}: {len(plan.rows)} pins")
    faults = list(plan.faults)
    for line in plan.faults:
        print(line)

    # Compare the derived plans and the layouts
    if not plan.faults:
        for path in arguments.derived:
            compared, found = compare_plans(plan, Plan(path))
            for line in found:
                print(line)
            print(f"Derived plan {path}: {compared} pins compared, {len(found)} faults")
            faults.extend(found)
        for path in arguments.layouts:
            print(f"Reading {path}")
            compared, found = compare_layout(plan, Layout(path))
            for line in found:
                print(line)
            print(f"Layout {path}: {compared} pins compared, {len(found)} faults")
            faults.extend(found)

    write_figures(arguments.figures, {
        "pins": len(plan.rows),
        "layouts": len(arguments.layouts),
        "derived_plans": len(arguments.derived),
        "faults": len(faults),
    })
    if faults:
        print(f"Pin check failed: {len(faults)} faults")
        return 1
    print(f"Pin check passed: {len(plan.rows)} pins of {len(arguments.layouts)} layouts equal to the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
