# run as: openroad -python -no_init -exit scripts/checks/column_route.py
import os
import sys

import odb

out_dir = os.environ["COLUMN_ROUTE_DIR"]
result_file = os.environ["COLUMN_ROUTE_RESULT"]
slices = int(os.environ.get("COLUMN_SLICES", "64"))
lines = []
misses = 0


def target(key, figure, bound, limit, detail=""):
    global misses
    if bound == "max":
        ok = figure <= limit
    elif bound == "equal":
        ok = figure == limit
    else:
        raise ValueError(bound)
    verdict = "PASS" if ok else "MISS"
    misses += 0 if ok else 1
    shown = f"max {limit}" if bound == "max" else str(limit)
    print(f"{verdict:<6} {key:<32} {figure!s:<12} limit {shown:<10} {detail}")
    lines.append(f"{key} {figure} {limit} {verdict}")


def fail(key, detail):
    print(f"FAIL   {key:<32} {'-':<12} limit {'-':<10} {detail}")
    lines.append(f"{key} - - FAIL")


def write_results():
    with open(result_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# one routing summary and database per window of channels
windows = []
for name in sorted(os.listdir(out_dir)):
    folder = os.path.join(out_dir, name)
    if not name.startswith("window_") or not os.path.isdir(folder):
        continue
    summary = {}
    try:
        with open(os.path.join(folder, "summary.txt")) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                summary[key] = value
    except OSError as error:
        fail("column_route", f"{name} has no routing summary: {error}")
        write_results()
        sys.exit(2)
    for key in ("edge_pins", "window", "nets", "overflow_gcells", "detailed_route"):
        if key not in summary:
            fail("column_route", f"{name} summary lacks {key}, the run broke off")
            write_results()
            sys.exit(2)
    print(f"REPORT {name} {summary['window']}")
    windows.append((folder, summary))
if not windows:
    fail("column_route", f"no routed window in {out_dir}")
    write_results()
    sys.exit(2)

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(windows[0][0], "column_route.odb"))
master = db.findMaster("snowfinch_mce")
height = master.getHeight()

# pins expected from the abstract: every signal pin on the north or south edge of every slice
edge_names = []
for mterm in master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = mterm.getBBox()
    if box.yMin() == 0 or box.yMax() == height:
        edge_names.append(mterm.getName())
expected = [(f"slice_{index}", name) for index in range(slices) for name in edge_names]
routed = all(summary["detailed_route"] == "done" for _, summary in windows)
target("edge_pins_in_abstract", len(edge_names), "equal", int(windows[0][1]["edge_pins"]))
target("global_route_overflow", sum(int(summary["overflow_gcells"]) for _, summary in windows), "max", 0,
       "congested gcells")
if routed:
    target("detailed_route_violations", sum(int(summary["drc_violations"]) for _, summary in windows), "max", 0)
else:
    print(f"MISS   {'detailed_route_violations':<32} {'-':<12} limit {'max 0':<10} "
          "not detail routed, global routing overflowed")
    lines.append("detailed_route_violations - 0 MISS")
    misses += 1


# Connectivity from the routed shapes. Wires, via layers and pin shapes are nodes, joined where they
# overlap or touch on one layer; a net is open unless its top port and slice pin are in one group.
def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def net_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = path_shape.point.x(), path_shape.point.y()
                group = []
                for box in via.getBoxes():
                    layer = box.getTechLayer().getName()
                    group.append((layer, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
                shapes.append(group)
            else:
                shapes.append([(shape.getTechLayer().getName(),
                                (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))])
    return shapes


def connected(net):
    groups = net_shapes(net)
    terms = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getOrient() != "R0":
            raise RuntimeError(f"{inst.getName()} is not in R0")
        x, y = inst.getOrigin()
        boxes = [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                 for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()]
        terms.append(((inst.getName(), iterm.getMTerm().getName()), boxes))
    for bterm in net.getBTerms():
        boxes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        terms.append((("top", bterm.getName()), boxes))
    nodes = groups + [boxes for _, boxes in terms]
    parent = list(range(len(nodes)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if find(first) == find(second):
                continue
            if any(layer_a == layer_b and touches(box_a, box_b)
                   for layer_a, box_a in nodes[first] for layer_b, box_b in nodes[second]):
                parent[find(first)] = find(second)
    term_nodes = range(len(groups), len(nodes))
    roots = {find(node) for node in term_nodes}
    wired = {find(node) for node in range(len(groups))}
    reached = [terms[node - len(groups)][0] for node in term_nodes
               if find(node) in wired and len(roots) == 1]
    return len(roots) == 1 and len(groups) > 0, reached


open_nets = []
reached = set()
nets = 0
for folder, summary in windows:
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(folder, "column_route.odb"))
    for net in db.getChip().getBlock().getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets += 1
        if summary["detailed_route"] != "done":
            open_nets.append(net.getName())
            continue
        whole, net_reached = connected(net)
        if not whole:
            open_nets.append(net.getName())
        reached.update(name for name in net_reached if name[0] != "top")
target("channel_nets", nets, "equal", len(expected))
target("open_nets", len(open_nets), "max", 0, " ".join(open_nets[:3]))
missing = [f"{inst}/{pin}" for inst, pin in expected if (inst, pin) not in reached]
target("edge_pins_reached", len(expected) - len(missing), "equal", len(expected), " ".join(missing[:3]))

write_results()
sys.exit(1 if misses else 0)
