#!/usr/bin/env python3
"""Routed wire length by layer, from the NETS section of a routed DEF.

    wire_by_layer.py DEF

Sums the length of every routed segment of every regular net (not the SPECIALNETS supply wiring),
layer by layer, split into clock nets (USE CLOCK) and the other signal nets, and prints a table in um
with each layer's share. Vias and patches (RECT) add no length. A segment's length is its centre
line between its two points, without the end extensions.

Every statement of the NETS section must parse, or the script fails: an unknown keyword, a point
that is not a number or a net count that does not match stops it with a message.
"""
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"wire_by_layer: {message}")


def tokens_of_nets(text):
    start = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    if not start:
        fail("no NETS section")
    end = text.find("END NETS", start.end())
    if end < 0:
        fail("NETS section without END NETS")
    return int(start.group(1)), text[start.end():end].split()


def parse(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail("no UNITS DISTANCE MICRONS line")
    dbu = float(units.group(1))
    expected, tokens = tokens_of_nets(text)
    length = {"clock": defaultdict(float), "signal": defaultdict(float)}
    nets = 0
    i = 0
    count = len(tokens)
    while i < count:
        if tokens[i] != "-":
            fail(f"expected '-' to start a net, found {tokens[i]!r}")
        nets += 1
        name = tokens[i + 1]
        i += 2
        use = "signal"
        segments = []  # (layer, points)
        layer = None
        points = []
        in_route = False
        while i < count and tokens[i] != ";":
            word = tokens[i]
            if word == "(":
                close = tokens.index(")", i)
                inner = tokens[i + 1:close]
                i = close + 1
                if not in_route:
                    continue  # a pin ( instance pin )
                if len(inner) < 2:
                    fail(f"net {name}: point with {len(inner)} values")
                points.append(inner[:2])
                continue
            if word == "+":
                key = tokens[i + 1]
                if key == "USE":
                    use = "clock" if tokens[i + 2] == "CLOCK" else "signal"
                    i += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    if layer is not None:
                        segments.append((layer, points))
                    layer = tokens[i + 2]
                    points = []
                    in_route = True
                    i += 3
                    continue
                if key in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN",
                           "ESTCAP", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY", "FIXEDBUMP"):
                    in_route = False
                    if layer is not None:
                        segments.append((layer, points))
                        layer = None
                        points = []
                    i += 3
                    continue
                fail(f"net {name}: unknown attribute + {key}")
            if word == "NEW":
                if layer is not None:
                    segments.append((layer, points))
                layer = tokens[i + 1]
                points = []
                i += 2
                continue
            if in_route and word == "RECT":
                close = tokens.index(")", i)
                i = close + 1
                continue
            if in_route and word in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
                i += 2
                continue
            if in_route and word in ("TAPER", "VIRTUAL"):
                i += 1
                continue
            if in_route and re.fullmatch(r"[A-Za-z_][\w\[\]./-]*", word):
                i += 1  # a via name
                continue
            fail(f"net {name}: cannot read {word!r}")
        if layer is not None:
            segments.append((layer, points))
        i += 1  # the ';'
        for seg_layer, seg_points in segments:
            previous = None
            for raw in seg_points:
                try:
                    x = previous[0] if raw[0] == "*" else float(raw[0])
                    y = previous[1] if raw[1] == "*" else float(raw[1])
                except (TypeError, ValueError):
                    fail(f"net {name}: point {raw} does not parse")
                if previous is not None:
                    length[use][seg_layer] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = (x, y)
    if nets != expected:
        fail(f"NETS says {expected} nets, read {nets}")
    return nets, length


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    nets, length = parse(sys.argv[1])
    layers = sorted(set(length["clock"]) | set(length["signal"]),
                    key=lambda name: (len(name), name))
    total_signal = sum(length["signal"].values())
    total_clock = sum(length["clock"].values())
    if total_signal <= 0:
        fail("no routed signal wire")
    print(f"routed wire by layer, {sys.argv[1]}, {nets} nets")
    print(f"{'layer':6s} {'signal um':>12s} {'share':>7s} {'clock um':>11s} {'share':>7s}")
    for name in layers:
        signal = length["signal"].get(name, 0.0)
        clock = length["clock"].get(name, 0.0)
        clock_share = 100 * clock / total_clock if total_clock else 0.0
        print(f"{name:6s} {signal:12.0f} {100 * signal / total_signal:6.1f}% {clock:11.0f} {clock_share:6.1f}%")
    print(f"{'all':6s} {total_signal:12.0f} {100.0:6.1f}% {total_clock:11.0f} {100.0 if total_clock else 0.0:6.1f}%")


if __name__ == "__main__":
    main()
