#!/usr/bin/env python3
# Copy of a layout with one pin moved, removed or added

import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="Move, remove or copy one pin of a DEF")
parser.add_argument("source", help="DEF to copy")
parser.add_argument("output", help="DEF to write")
parser.add_argument("port", help="pin to change")
parser.add_argument("dx", nargs="?", default="0", help="move in x, in um")
parser.add_argument("dy", nargs="?", default="0", help="move in y, in um")
change = parser.add_mutually_exclusive_group()
change.add_argument("--remove", action="store_true", help="delete the pin instead of moving it")
change.add_argument("--copy-as", metavar="NAME", help="add a moved copy of the pin under NAME and keep the pin")
arguments = parser.parse_args()

# Read the layout
print(f"Reading {arguments.source}")
with open(arguments.source) as stream:
    lines = stream.readlines()
units = None
for line in lines:
    match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
    if match:
        units = int(match.group(1))
        break
if units is None:
    sys.exit(f"{arguments.source} has no UNITS DISTANCE MICRONS")

# Convert the move to database units
# A move that falls between database units is refused, because rounding it could hide the change.
moves = []
for text in (arguments.dx, arguments.dy):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        sys.exit(f"A move of {text} um is not a whole number of database units ({units} per um)")
    moves.append(int(value))
if arguments.remove and moves != [0, 0]:
    sys.exit("A removed pin takes no move")
if not arguments.remove and moves == [0, 0]:
    sys.exit("The move is zero, so the copy would equal the layout")

# Find the PINS section and the pin's entry
header = next((i for i, line in enumerate(lines) if re.match(r"PINS \d+ ;", line)), None)
if header is None:
    sys.exit(f"{arguments.source} has no PINS section")
start = next((i for i in range(header + 1, len(lines))
              if lines[i].split()[:2] == ["-", arguments.port] or lines[i].startswith("END PINS")), None)
if start is None or lines[start].startswith("END PINS"):
    sys.exit(f"{arguments.source} has no pin {arguments.port}")
end = next(i for i in range(start, len(lines)) if lines[i].rstrip().endswith(";"))
entry = lines[start:end + 1]
count = int(lines[header].split()[1])


# Shift the PLACED or FIXED point of an entry
def shifted(entry):
    text = "".join(entry)
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    if match is None:
        sys.exit(f"{arguments.port} has no PLACED or FIXED point")
    x, y = int(match.group(2)), int(match.group(3))
    point = f"+ {match.group(1)} ( {x + moves[0]} {y + moves[1]} )"
    print(f"Point ({x / units:.3f}, {y / units:.3f}) moved to "
          f"({(x + moves[0]) / units:.3f}, {(y + moves[1]) / units:.3f}) um")
    return (text[:match.start()] + point + text[match.end():]).splitlines(keepends=True)


# Change the entry and the pin count
if arguments.remove:
    lines[start:end + 1] = []
    count -= 1
    print(f"Removed {arguments.port}")
elif arguments.copy_as:
    copy = shifted(entry)
    copy[0] = copy[0].replace(f"- {arguments.port} + NET {arguments.port} ", f"- {arguments.copy_as} + NET {arguments.copy_as} ", 1)
    if copy[0].split()[:2] != ["-", arguments.copy_as]:
        sys.exit(f"Cannot rename the first line of {arguments.port}: {entry[0].strip()}")
    lines[end + 1:end + 1] = copy
    count += 1
    print(f"Added {arguments.copy_as}, a copy of {arguments.port}")
else:
    lines[start:end + 1] = shifted(entry)
    print(f"Moved {arguments.port}")
lines[header] = f"PINS {count} ;\n"

# Write the copy
with open(arguments.output, "w") as stream:
    stream.writelines(lines)
print(f"Wrote {arguments.output} with {count} pins")
