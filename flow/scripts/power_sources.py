#!/usr/bin/env python3
"""Rewrite the feed points of signoff/fce.toml's [power] table.

Each rail has a micro-bump every 43.2 um across the M9 straps and every
43.2 um along them, centred on one of its own straps. A bump's landing pad is
taken as 16 um square, and every strap of the rail whose centre line lies
under the pad gets three feed points, half a pad length apart.
"""
import re
import sys

# the M9 straps of flow/pnr/pdn.tcl: VSS first in each pitch, then VDD
CORE_MARGIN = 1.08
STRAP_PITCH = 7.2
STRAP_OFFSET = 2.0
STRAP_COUNT = 34

BUMP_PITCH = 43.2
BUMP_COLUMNS = {"VDD": 6.68, "VSS": 24.68}
BUMP_ROWS = [11.0 + row * BUMP_PITCH for row in range(4)]
PAD_LENGTH = 16.0

BEGIN = "# feed points, written by flow/scripts/power_sources.py\n"
END = "# end of feed points\n"


def strap_centres(net):
    first = CORE_MARGIN + STRAP_OFFSET + (0 if net == "VSS" else STRAP_PITCH / 2)
    return [first + index * STRAP_PITCH for index in range(STRAP_COUNT)]


def feed_points(net):
    straps = strap_centres(net)
    points = []
    for column in range(6):
        bump_x = BUMP_COLUMNS[net] + column * BUMP_PITCH
        for x in straps:
            if abs(x - bump_x) > PAD_LENGTH / 2:
                continue
            for y in BUMP_ROWS:
                for step in (-1, 0, 1):
                    points.append((x, y + step * PAD_LENGTH / 2))
    return points


def block():
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in feed_points(net))
        lines.append(f"sources.{net} = [{points}]\n")
    lines.append(END)
    return "".join(lines)


def main(path):
    with open(path) as source:
        text = source.read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if pattern.search(text):
        text = pattern.sub(lambda _: block(), text)
    elif re.search(r"^\[power\]\n", text, re.M) and text.rstrip().endswith("to_ns = 15500"):
        text = text.rstrip("\n") + "\n" + block()
    else:
        sys.exit(f"{path}: no [power] table at the end to add feed points to")
    with open(path, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "signoff/fce.toml")
