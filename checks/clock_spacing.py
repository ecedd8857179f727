"""Clock wiring closer than its non-default spacing rule, by layer and neighbour

Run by make clock-spacing under openroad -python, on a routed database
(CHECK_DESIGN). The clock nets above the leaves carry a non-default rule of
double spacing. The route ECO (flow/route_eco.tcl) sets that rule aside while
it routes, so that the pin access of these nets on M1 and M2, which cannot
keep it from the rails, does not hold the router. This report measures, on
every routing layer, each shape of each net that carries a rule against every
shape on the same layer closer than the rule's spacing for that layer:

- rail: special wiring and supply pins of the power and ground nets;
- same net: a shape of the same net that does not touch the measured one
  through the net's own connected metal;
- signal: wires and pins of every other net, clock leaves included;
- cell: obstructions of the cells and macros.

A pair closer than the layer's own minimum spacing, or a touch between
different nets, is a fault of the layout and is counted apart. The check
fails where any clock wiring is closer than its rule on M3 or above, since the
route ECO must keep the rule there; it fails too if the database cannot be
read, holds no net with a rule, or has an unrouted net with a rule. Distances
are Euclidean between rectangles, so a corner counts at its diagonal.
"""

import math
import os
import sys
from collections import defaultdict

import odb

# Layers on which the rule must hold after the route ECO: M3 and up
FIRST_KEPT_LEVEL = 3
# Cell orientations as signs of x and y about the instance's origin
ORIENTS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
BIN = 2000  # spatial bin in database units (2 um at 1000 per um)


def fail(message):
    print(f"CLOCK SPACING: FAIL, {message}")
    sys.exit(1)


def box_distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def bins_of(box, margin):
    for bx in range((box[0] - margin) // BIN, (box[2] + margin) // BIN + 1):
        for by in range((box[1] - margin) // BIN, (box[3] + margin) // BIN + 1):
            yield bx, by


def rect(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def via_metal(via, origin, owner):
    """Routing-layer boxes of a via placed at origin: [(layer, box)]"""
    if via is None:
        fail(f"a via of {owner} has no definition")
    x, y = origin
    shapes = []
    for via_box in via.getBoxes():
        layer = via_box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            shapes.append((layer.getName(), (via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y)))
    if not shapes:
        fail(f"a via of {owner} gives no metal")
    return shapes


def wire_shapes(wire):
    """Routing-layer boxes of a wire, vias' metal included: [(layer, box)]"""
    shapes = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                shapes.extend(via_metal(via, shape.getViaXY(), wire.getNet().getName()))
            else:
                layer = shape.getTechLayer()
                if layer is None:
                    fail(f"a shape of {wire.getNet().getName()} has no layer")
                shapes.append((layer.getName(), rect(shape)))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                shapes.extend(via_metal(via, sbox.getViaXY(), net.getName()))
            else:
                layer = sbox.getTechLayer()
                if layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), rect(sbox)))
    return shapes


def main():
    path = os.environ.get("CHECK_DESIGN", "")
    if not path or not os.path.isfile(path):
        fail(f"CHECK_DESIGN '{path}' cannot be read")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    routing = {layer.getName(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}

    # Nets with a rule, and the rule's spacing on each layer
    ruled = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        spacing = {}
        for layer in routing.values():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                spacing[layer.getName()] = layer_rule.getSpacing()
        if not spacing:
            fail(f"the rule of {net.getName()} gives no spacing on any routing layer")
        ruled[net.getName()] = (net, spacing, rule.getName())
    if not ruled:
        fail(f"no net of {path} carries a non-default rule")
    rule_names = sorted({entry[2] for entry in ruled.values()})

    # The ruled nets' own metal: wires and vias first, then their pins, which
    # count only to join the wiring into connected groups
    own = {}  # net name -> ([(layer, box)], count of wiring shapes)
    measured = defaultdict(list)  # (layer, bin) -> [(net name, index)]
    for name, (net, spacing, _) in sorted(ruled.items()):
        wire = net.getWire()
        if wire is None:
            fail(f"{name} carries a rule and has no routing")
        shapes = wire_shapes(wire)
        wired = len(shapes)
        for iterm in net.getITerms():
            for layer, box in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        own[name] = (shapes, wired)
        for index, (layer, box) in enumerate(shapes[:wired]):
            if layer in spacing:
                for key in bins_of(box, spacing[layer]):
                    measured[(layer,) + key].append((name, index))
    max_spacing = max(max(entry[1].values()) for entry in ruled.values())

    # Neighbours near any measured shape: (layer, box, class, owner)
    neighbours = defaultdict(list)

    def offer(layer, box, kind, owner):
        if layer not in routing:
            return
        hit = None
        for key in bins_of(box, 0):
            bucket = (layer,) + key
            if bucket in measured:
                if hit is None:
                    hit = (layer, box, kind, owner)
                neighbours[bucket].append(hit)

    counted = 0
    for net in block.getNets():
        name = net.getName()
        supply = net.getSigType() in ("POWER", "GROUND")
        if supply or net.isSpecial():
            for layer, box in special_shapes(net):
                offer(layer, box, "rail" if supply else "signal", name)
                counted += 1
        if name in ruled:
            continue
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_shapes(wire):
                offer(layer, box, "rail" if supply else "signal", name)
                counted += 1
    if counted == 0:
        fail(f"{path} holds no wiring")

    # Cells whose outline reaches a measured bin: pins and obstructions
    measured_bins = {key[1:] for key in measured}
    cells = 0
    for inst in block.getInsts():
        outline = inst.getBBox()
        box = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
        if not any(key in measured_bins for key in bins_of(box, max_spacing)):
            continue
        cells += 1
        for iterm in inst.getITerms():
            net = iterm.getNet()
            owner = net.getName() if net is not None else f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if owner in ruled:
                continue
            kind = "rail" if iterm.getSigType() in ("POWER", "GROUND") else "signal"
            for layer, shape in iterm.getGeometries():
                offer(layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), kind, owner)
        orient = inst.getOrient()
        if orient not in ORIENTS:
            fail(f"{inst.getName()} stands in orientation {orient}, which this report does not place")
        sx, sy = ORIENTS[orient]
        ox, oy = inst.getOrigin()
        for obstruction in inst.getMaster().getObstructions():
            layer = obstruction.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            xs = sorted((ox + sx * obstruction.xMin(), ox + sx * obstruction.xMax()))
            ys = sorted((oy + sy * obstruction.yMin(), oy + sy * obstruction.yMax()))
            offer(layer.getName(), (xs[0], ys[0], xs[1], ys[1]), "cell", inst.getName())

    # Measure
    close = defaultdict(lambda: {"pairs": 0, "shapes": set(), "nets": set(), "min": None})
    faults = []
    for name, (net, spacing, _) in sorted(ruled.items()):
        shapes, wired = own[name]
        # Connected groups of the net's own metal on each layer
        parent = list(range(len(shapes)))

        def root(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        by_layer = defaultdict(list)
        for index, (layer, box) in enumerate(shapes):
            by_layer[layer].append(index)
        for layer, indices in by_layer.items():
            grid = defaultdict(list)
            for index in indices:
                box = shapes[index][1]
                for key in bins_of(box, spacing.get(layer, 0)):
                    for other in grid[key]:
                        if touches(box, shapes[other][1]):
                            parent[root(index)] = root(other)
                    grid[key].append(index)
            if layer not in spacing:
                continue
            rule = spacing[layer]
            seen = set()
            for key, members in grid.items():
                for i in members:
                    for j in members:
                        if j <= i or i >= wired or (i, j) in seen:
                            continue
                        seen.add((i, j))
                        a = shapes[i][1]
                        b = shapes[j][1]
                        if root(i) == root(j):
                            continue
                        distance = box_distance(a, b)
                        if distance < rule:
                            entry = close[(layer, "same net")]
                            entry["pairs"] += 1
                            entry["shapes"].update({(name, i), (name, j)})
                            entry["nets"].add(name)
                            entry["min"] = distance if entry["min"] is None else min(entry["min"], distance)
                            if distance < routing[layer].getSpacing():
                                faults.append(f"{name} on {layer}: {distance / dbu:.3f} um to its own metal")
        # Against the neighbours, the wiring only: the pins are the cells'
        for index, (layer, box) in enumerate(shapes[:wired]):
            if layer not in spacing:
                continue
            rule = spacing[layer]
            checked = set()
            for key in bins_of(box, rule):
                for neighbour in neighbours.get((layer,) + key, ()):
                    if id(neighbour) in checked:
                        continue
                    checked.add(id(neighbour))
                    _, other, kind, owner = neighbour
                    distance = box_distance(box, other)
                    if distance >= rule:
                        continue
                    if distance == 0 or distance < routing[layer].getSpacing():
                        faults.append(f"{name} on {layer}: {distance / dbu:.3f} um to {kind} {owner}")
                    entry = close[(layer, kind)]
                    entry["pairs"] += 1
                    entry["shapes"].add((name, index))
                    entry["nets"].add(name)
                    entry["min"] = distance if entry["min"] is None else min(entry["min"], distance)

    # Report
    print(f"clock spacing: {path}")
    print(f"clock spacing: {len(ruled)} nets carry the rule{'s' if len(rule_names) > 1 else ''} {', '.join(rule_names)}; "
          f"{cells} cells near their wiring")
    print("clock spacing: rule and layer spacing by layer (um)")
    levels = sorted(routing.values(), key=lambda layer: layer.getRoutingLevel())
    for layer in levels:
        values = {entry[1].get(layer.getName()) for entry in ruled.values()} - {None}
        if values:
            print(f"  {layer.getName()}: rule {', '.join(f'{value / dbu:.3f}' for value in sorted(values))}, "
                  f"layer {layer.getSpacing() / dbu:.3f}")
    print("clock spacing: closer than the rule, by layer and neighbour")
    print(f"  {'layer':6} {'neighbour':9} {'pairs':>7} {'shapes':>7} {'nets':>5} {'closest um':>10}")
    kept = 0
    for layer in levels:
        for kind in ("rail", "same net", "signal", "cell"):
            entry = close.get((layer.getName(), kind))
            if entry is None:
                continue
            print(f"  {layer.getName():6} {kind:9} {entry['pairs']:7d} {len(entry['shapes']):7d} {len(entry['nets']):5d} "
                  f"{entry['min'] / dbu:10.3f}")
            if layer.getRoutingLevel() >= FIRST_KEPT_LEVEL:
                kept += entry["pairs"]
    if not close:
        print("  none")
    for fault in faults[:20]:
        print(f"  fault: {fault}")
    if faults:
        fail(f"{len(faults)} pairs closer than the layer's own spacing or touching another net")
    if kept:
        fail(f"{kept} pairs of clock wiring closer than the rule on M3 or above")
    print(f"CLOCK SPACING: PASS, nothing closer than the rule on M3 or above on {len(ruled)} nets")


try:
    main()
except SystemExit:
    raise
except BaseException as error:
    fail(f"the report stopped: {type(error).__name__}: {error}")
