#!/usr/bin/env python3
"""IR feed points from the chip's M8 straps."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Chip grid over the block
# One horizontal M8 strap for each rail every 40 um, VSS 20 um above VDD.
# The first VDD strap is placed 10 um above the die's lower edge, so the two
# rails cross the block's height alike.
PITCH_UM = 40.0
FIRST_VDD_UM = 10.0
RAIL_OFFSET_UM = 20.0
RAILS = ("VDD", "VSS")

DUMP_TCL = """
read_db {database}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "UNITS [$block getDbUnitsPerMicron]"
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach net [$block getNets] {{
  if {{![$net isSpecial]}} {{
    continue
  }}
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{![$box isVia] && [[$box getTechLayer] getName] eq "M7"}} {{
        puts "STRAP [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }}
    }}
  }}
}}
"""


def fail(text):
    print(f"power_sources: ERROR {text}")
    sys.exit(2)


def straps_from_database(path):
    """M7 supply wires of the database, through an OpenROAD session."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(DUMP_TCL.format(database=path))
        script = handle.name
    try:
        result = subprocess.run(
            ["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", script],
            capture_output=True, text=True)
    finally:
        os.unlink(script)
    if result.returncode != 0:
        fail(f"openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    units = None
    die = None
    straps = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UNITS":
            units = float(fields[1])
        elif fields[0] == "DIE":
            die = [int(value) for value in fields[1:5]]
        elif fields[0] == "STRAP":
            straps.append((fields[1], *[int(value) for value in fields[2:6]]))
    if units is None or die is None:
        fail(f"no block in {path}")
    return units, die, straps


def straps_from_def(path):
    """M7 stripes of the SPECIALNETS section of a DEF."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^SPECIALNETS\b(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path} lacks UNITS, DIEAREA or SPECIALNETS")
    straps = []
    for net_text in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", net_text)
        if not name:
            continue
        pattern = r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)"
        for width, x1, y1, x2, y2 in re.findall(pattern, net_text):
            half = int(width) // 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 == x2:
                straps.append((name.group(1), x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            else:
                straps.append((name.group(1), min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return float(units.group(1)), [int(value) for value in die.groups()], straps


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--db", default=None)
    source.add_argument("--def", dest="def_file", default=None)
    parser.add_argument("--out", default="signoff/power_sources.toml")
    arguments = parser.parse_args()

    # Read the block's M7 straps
    if arguments.def_file:
        origin = arguments.def_file
        if not os.path.isfile(origin):
            fail(f"no DEF {origin}")
        units, die, straps = straps_from_def(origin)
    else:
        origin = arguments.db or "build/route/final_metal.odb"
        if not os.path.isfile(origin):
            fail(f"no database {origin}")
        units, die, straps = straps_from_database(origin)
    print(f"power_sources: {len(straps)} M7 wires read from {origin}")

    # Keep the vertical straps of each rail
    vertical = {rail: [] for rail in RAILS}
    for net, x1, y1, x2, y2 in straps:
        if net in vertical and (y2 - y1) > (x2 - x1):
            vertical[net].append((x1, y1, x2, y2))
    for rail in RAILS:
        if not vertical[rail]:
            fail(f"no vertical M7 strap on {rail}")

    # Cross them with the M8 straps of the same rail
    bottom, top = die[1] / units, die[3] / units
    sources = {}
    for index, rail in enumerate(RAILS):
        rows = []
        y = bottom + FIRST_VDD_UM + index * RAIL_OFFSET_UM
        while y < top:
            rows.append(y)
            y += PITCH_UM
        points = []
        for x1, y1, x2, y2 in sorted(vertical[rail]):
            x = round((x1 + x2) / 2 / units, 3)
            for y in rows:
                if y1 / units <= y <= y2 / units:
                    points.append((x, round(y, 3)))
        if not points:
            fail(f"no M8 strap crosses a {rail} M7 strap")
        sources[rail] = points
        print(f"power_sources: {rail}: {len(vertical[rail])} M7 straps, "
              f"{len(rows)} M8 straps at y = {', '.join(f'{y:g}' for y in rows)} um, "
              f"{len(points)} feed points")

    # Write the configuration part
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/power_sources.py from {origin}. Do not edit.\n")
        handle.write(f"# The chip's M8 straps are taken as one a rail every {PITCH_UM:g} um, the first\n")
        handle.write(f"# VDD strap {FIRST_VDD_UM:g} um above the die's lower edge and VSS {RAIL_OFFSET_UM:g} um above VDD.\n\n")
        handle.write("[power]\n")
        for rail in RAILS:
            entries = ",\n    ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in sources[rail])
            handle.write(f"sources.{rail} = [\n    {entries},\n]\n")
    print(f"power_sources: wrote {arguments.out}")


if __name__ == "__main__":
    main()
