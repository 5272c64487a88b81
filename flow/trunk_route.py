# ============================================================================
# trunk_route.py : trunk nets drawn on Metal4 and Metal5
# ============================================================================
# Run as: openroad -python flow/trunk_route.py, with FLOW_DIR set.
import heapq
import os
import sys
from collections import defaultdict

import numpy
import odb

flow_dir = os.environ["FLOW_DIR"]
source = os.environ.get("TRUNK_SOURCE", "11_groute")
target = os.environ.get("TRUNK_TARGET", "11_trunk")

db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/{source}.odb")
tech = db.getTech()
block = db.getChip().getBlock()
layer = {name: tech.findLayer(name) for name in
         ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")}
via = {name: tech.findVia(name) for name in
       ("Via1_YY_s", "Via1_XY_s", "Via2_YY_s", "Via3_YY", "Via4_YX")}

# ============================================================================
# Grid
# ============================================================================
# Metal4 runs on the 0.48 um column tracks and Metal5 on the 0.42 um row
# tracks, so every node is a column and a Metal5 track. Both layers keep
# 0.42 um from the metal of any other net. With the tracks' pitches a wire
# on a node then rules out the eight nodes around it for other nets, and a
# node is free of fixed metal when its footprint grown by 0.42 um clears it.
column_pitch = 480
track_pitch = 420
trunk_space = 420
columns = block.findTrackGrid(layer["Metal4"]).getGridX()
tracks = block.findTrackGrid(layer["Metal5"]).getGridY()
assert all(x == column_pitch * (n + 1) for n, x in enumerate(columns)), "Metal4 tracks off 0.48 um"
assert all(y == track_pitch * (n + 1) for n, y in enumerate(tracks)), "Metal5 tracks off 0.42 um"
die = block.getDieArea()
column_count = die.xMax() // column_pitch + 1
track_count = die.yMax() // track_pitch + 1

# Node footprints as half sizes (x, y): a Metal4 wire or Via4 pad, and a
# Metal5 wire along its track
footprint = {4: (105, track_pitch // 2), 5: (column_pitch // 2, 105)}
blocked = {4: numpy.zeros((track_count, column_count), bool),
           5: numpy.zeros((track_count, column_count), bool)}


def block_box(level, x1, y1, x2, y2, space=trunk_space):
    half_x, half_y = footprint[level]
    i1 = max(0, -(-(x1 - space - half_x) // column_pitch))
    i2 = min(column_count - 1, (x2 + space + half_x) // column_pitch)
    k1 = max(0, -(-(y1 - space - half_y) // track_pitch))
    k2 = min(track_count - 1, (y2 + space + half_y) // track_pitch)
    if i1 <= i2 and k1 <= k2:
        blocked[level][k1:k2 + 1, i1:i2 + 1] = True


# Fixed metal on Metal2 to Metal5, for the stacks' pads as well
fixed = defaultdict(list)


def add_fixed(name, x1, y1, x2, y2):
    fixed[name].append((x1, y1, x2, y2))
    if name == "Metal4":
        block_box(4, x1, y1, x2, y2)
    elif name == "Metal5":
        block_box(5, x1, y1, x2, y2)


routing_names = ("Metal2", "Metal3", "Metal4", "Metal5")

# Supply wires and their vias
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                definition = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for shape in definition.getBoxes():
                    name = shape.getTechLayer().getName()
                    if name in routing_names:
                        add_fixed(name, x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
            elif box.getTechLayer().getName() in routing_names:
                add_fixed(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

# Obstructions, among them the reserved Metal5 tracks, which count as wires
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() in routing_names:
        add_fixed(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

# Macros, whole, with a micrometre around them
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        for name in routing_names:
            add_fixed(name, box.xMin() - 1000, box.yMin() - 1000, box.xMax() + 1000, box.yMax() + 1000)

# Ports of other nets, and the die edge
trunk_rule = block.findNonDefaultRule("trunk_rule")
trunks = [net for net in block.getNets() if net.getNonDefaultRule() == trunk_rule]
trunk_ids = {net.getName(): number for number, net in enumerate(trunks)}
for bterm in block.getBTerms():
    if bterm.getNet() and bterm.getNet().getName() in trunk_ids:
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() in routing_names:
                add_fixed(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
for level in (4, 5):
    blocked[level][:, :2] = True
    blocked[level][:, -2:] = True
    blocked[level][:2, :] = True
    blocked[level][-2:, :] = True
print(f"trunk nets: {len(trunks)}")
print(f"free nodes: Metal4 {int((~blocked[4]).sum())}, Metal5 {int((~blocked[5]).sum())}")

# ============================================================================
# Stack sites
# ============================================================================
# A clock cell pin is reached by Via1 to Via3 stacked on one point of its
# Metal1 shape, on a column, with the Via1 pad wholly inside the pin. The
# Metal2 and Metal3 pads are grown to the layers' minimum area, and a Metal4
# stub of 0.74 um carries the stack up to the grid.
stub_half = 370

# Both pads stand upright, so that stacks on neighbouring Metal4 tracks keep
# the Metal2 and Metal3 spacing (the clock multiplexer's A0 and A1).
pad_box = {"Metal2": (-100, -360, 100, 360), "Metal3": (-100, -360, 100, 360)}
upper_vias = ("Via2_YY_s", "Via3_YY")


def other_metal1(iterm):
    inst = iterm.getInst()
    area = inst.getBBox()
    shapes = []
    for other in block.getInsts():
        box = other.getBBox()
        if box.xMax() < area.xMin() - 1000 or box.xMin() > area.xMax() + 1000 \
                or box.yMax() < area.yMin() - 1000 or box.yMin() > area.yMax() + 1000:
            continue
        for other_iterm in other.getITerms():
            if other_iterm != iterm:
                shapes.extend(rect for shape_layer, rect in other_iterm.getGeometries()
                              if shape_layer.getName() == "Metal1")
        transform = other.getTransform()
        for obstruction in other.getMaster().getObstructions():
            if obstruction.getTechLayer() and obstruction.getTechLayer().getName() == "Metal1":
                corners = [odb.Point(obstruction.xMin(), obstruction.yMin()),
                           odb.Point(obstruction.xMax(), obstruction.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                shapes.append(odb.Rect(xs[0], ys[0], xs[1], ys[1]))
    return shapes


def stack_sites(iterm, overhang=0):
    sites = []
    others = other_metal1(iterm) if overhang else []
    for shape_layer, rect in iterm.getGeometries():
        if shape_layer.getName() != "Metal1":
            continue
        for via_name, half_x, half_y in (("Via1_YY_s", 105, 145), ("Via1_XY_s", 145, 105)):
            x1, x2 = rect.xMin() + half_x - overhang, rect.xMax() - half_x + overhang
            y1, y2 = rect.yMin() + half_y, rect.yMax() - half_y
            if x1 > x2 or y1 > y2:
                continue
            y = (y1 + y2) // 2 // 5 * 5
            for column in range(-(-x1 // column_pitch), x2 // column_pitch + 1):
                x = column * column_pitch
                if any(other.xMin() < x + half_x + 180 and x - half_x - 180 < other.xMax()
                       and other.yMin() < y + half_y + 180 and y - half_y - 180 < other.yMax() for other in others):
                    continue
                margin = min(x - x1, x2 - x, y - y1, y2 - y)
                sites.append((-margin, column, y, via_name))
    return sorted(set(sites))


# A stub owns every node within 0.625 um of its stack. Its drawn end lies
# 0.47 um from the stack, so the nearest node that another net may take,
# two nodes further on, keeps 0.42 um from it.
stub_reach = 625


def stub_nodes(column, y):
    low = -(-(y - stub_reach) // track_pitch)
    high = (y + stub_reach) // track_pitch
    return [(4, column, k) for k in range(low, high + 1)]


# Fixed metal and stack pads on Metal2 and Metal3 in 10 um buckets
bucket = 10000
pad_buckets = defaultdict(list)


def add_pad(name, box):
    for bx in range(box[0] // bucket, box[2] // bucket + 1):
        for by in range(box[1] // bucket, box[3] // bucket + 1):
            pad_buckets[name, bx, by].append(box)


for name in ("Metal2", "Metal3"):
    for box in fixed[name]:
        add_pad(name, box)


def pads_clear(x, y, boxes, space=210):
    for name, (px1, py1, px2, py2) in boxes.items():
        x1, y1, x2, y2 = x + px1, y + py1, x + px2, y + py2
        for bx in range((x1 - space) // bucket, (x2 + space) // bucket + 1):
            for by in range((y1 - space) // bucket, (y2 + space) // bucket + 1):
                for fx1, fy1, fx2, fy2 in pad_buckets.get((name, bx, by), ()):
                    if fx1 < x2 + space and x1 < fx2 + space and fy1 < y2 + space and y1 < fy2 + space:
                        return False
    return True


# Owner of each node, and the nets whose halo covers it
owner = {4: numpy.full((track_count, column_count), -1, numpy.int32),
         5: numpy.full((track_count, column_count), -1, numpy.int32)}
halo = {4: numpy.full((track_count, column_count), -1, numpy.int32),
        5: numpy.full((track_count, column_count), -1, numpy.int32)}


def usable(net_id, level, column, k):
    if not (0 <= k < track_count and 0 <= column < column_count) or blocked[level][k, column]:
        return False
    other = halo[level][k, column]
    return other == -1 or other == net_id


def take(net_id, level, column, k):
    owner[level][k, column] = net_id
    area = halo[level][k - 1:k + 2, column - 1:column + 2]
    area[(area != -1) & (area != net_id)] = -2
    area[area == -1] = net_id


# A sink's stack reaches Metal5 within this many Metal4 steps of its stub,
# by a Metal4 approach and a via that belong to the stack. The tree then
# joins the sink on Metal5 only, so the Metal4 under a gate input holds only
# the stub and its approach. With the tree free to join a stub on Metal4,
# a long Metal4 run broke the antenna ratio at five clock gates (up to
# 200.27 against 200 at a CLK pin).
approach_limit = 10


def free_node(net_id, level, column, k, crowded):
    if not (0 <= k < track_count) or blocked[level][k, column]:
        return False
    if crowded:
        return owner[level][k, column] == -1
    return usable(net_id, level, column, k)


def stack_exit(net_id, column, nodes, crowded, direction=0):
    low = min(node[2] for node in nodes)
    high = max(node[2] for node in nodes)
    # The Metal5 end keeps clear of other nets even for a crowded stack, so
    # that no Metal5 pad breaks the minimum spacing (the multiplexer's A0
    # and A1 exits stood 0.19 um apart on one track).
    for k in range(low, high + 1):
        if free_node(net_id, 5, column, k, False):
            return [(4, column, k), (5, column, k)]
    for distance in range(1, approach_limit + 1):
        for start, step in ((high, 1), (low, -1)):
            if direction and step != direction:
                continue
            approach = [(4, column, start + step * number) for number in range(1, distance + 1)]
            if not all(free_node(net_id, *node, crowded) for node in approach):
                continue
            top = approach[-1]
            if free_node(net_id, 5, column, top[2], False):
                return [(4, column, start)] + approach + [(5, column, top[2])]
    return None


def place_stack(net, iterm, sites, crowded=False):
    net_id = trunk_ids[net.getName()]
    for _, column, y, via_name in sites:
        nodes = stub_nodes(column, y)
        x = column * column_pitch
        free = all(free_node(net_id, *node, crowded) for node in nodes)
        if not free or not pads_clear(x, y, pad_box):
            continue
        exit_path = None
        if not iterm.isOutputSignal():
            exit_path = stack_exit(net_id, column, nodes, crowded)
            if exit_path is None:
                continue
        for node in nodes + (exit_path or []):
            take(net_id, *node)
        for name, (px1, py1, px2, py2) in pad_box.items():
            add_pad(name, (x + px1, y + py1, x + px2, y + py2))
        stacks[net.getName()].append((column, y, (via_name, *upper_vias), nodes, iterm, exit_path, 0, x))
        return True
    return False


# ============================================================================
# Pin pairs
# ============================================================================
# A cell with inputs on two trunk nets (the clock multiplexer) has them on
# neighbouring columns: the multiplexer's A0 lies between the arms of its
# A1. Centred stubs there stand 0.28 um apart. Instead each stack stands at
# the top or bottom of its pin away from the other, with its stub running
# away from the other only. On the tracks that leaves at most 0.403 um at
# the multiplexer, so a stack may also stand off its track with its Via1 pad
# at the left or right edge of its pin, holding the nodes of the nearest
# column, and its stub then runs straight on to its own Via4. A pair is
# taken only when every Metal4 shape of one stands at least 0.42 um from
# every Metal4 shape of the other, and its Metal2 and Metal3 pads keep their
# layers' spacing.
m4_pad = {"Via3_YY": (100, 145), "Via4_YX": (105, 145)}


def box_distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def end_sites(iterm):
    """Stack sites at both ends of each pin shape, the Via1 pad up to 60 nm
    past the pin where no other Metal1 comes within 0.18 um of it."""
    sites = []
    others = other_metal1(iterm)
    for shape_layer, rect in iterm.getGeometries():
        if shape_layer.getName() != "Metal1":
            continue
        for via_name, half_x, half_y in (("Via1_YY_s", 105, 145), ("Via1_XY_s", 145, 105)):
            x1, x2 = rect.xMin() + half_x - 60, rect.xMax() - half_x + 60
            y1, y2 = rect.yMin() + half_y, rect.yMax() - half_y
            if x1 > x2 or y1 > y2:
                continue
            # On a column, or off it at either end of the pin with the pad
            # inside; an off-track stack keeps the nearest column's nodes.
            places = [column * column_pitch for column in range(-(-x1 // column_pitch), x2 // column_pitch + 1)]
            if x1 + 60 <= x2 - 60:
                places += [-(-(x1 + 60) // 5) * 5, (x2 - 60) // 5 * 5]
            for y in (-(-y1 // 5) * 5, y2 // 5 * 5):
                for x in places:
                    column = (x + column_pitch // 2) // column_pitch
                    inside = rect.xMin() <= x - half_x and x + half_x <= rect.xMax()
                    if not inside and any(
                            other.xMin() < x + half_x + 180 and x - half_x - 180 < other.xMax()
                            and other.yMin() < y + half_y + 180 and y - half_y - 180 < other.yMax()
                            for other in others):
                        continue
                    sites.append((column, x, y, via_name))
    return sorted(set(sites))


def one_sided_shapes(x, y, via3, side, exit_path):
    half_x, half_y = m4_pad[via3]
    shapes = [(x - half_x, y - half_y, x + half_x, y + half_y)]
    far = y + side * (2 * stub_half + 100)
    shapes.append((x - 100, min(y - 100 * side, far), x + 100, max(y - 100 * side, far)))
    for level, node_column, k in exit_path:
        if level == 5:
            half_x, half_y = m4_pad["Via4_YX"]
            shapes.append((x - half_x, k * track_pitch - half_y, x + half_x, k * track_pitch + half_y))
    return shapes


def place_pair(first, second):
    choices = []
    for ca, xa, ya, via1_a in end_sites(first[1]):
        for cb, xb, yb, via1_b in end_sites(second[1]):
            if ca == cb or ya == yb:
                continue
            off_track = (xa != ca * column_pitch) + (xb != cb * column_pitch)
            half_x, half_y = m4_pad["Via3_YY"]
            pa = (xa - half_x, ya - half_y, xa + half_x, ya + half_y)
            pb = (xb - half_x, yb - half_y, xb + half_x, yb + half_y)
            px1, py1, px2, py2 = pad_box["Metal2"]
            pads_apart = box_distance((xa + px1, ya + py1, xa + px2, ya + py2),
                                      (xb + px1, yb + py1, xb + px2, yb + py2)) >= 210
            distance = box_distance(pa, pb)
            if distance >= trunk_space and pads_apart:
                choices.append((off_track, -distance, ca, xa, ya, via1_a, "Via3_YY", cb, xb, yb, via1_b, "Via3_YY"))
    # On-track pairs first, the widest first
    for _, _, ca, xa, ya, via1_a, via3_a, cb, xb, yb, via1_b, via3_b in sorted(choices):
        side_a = 1 if ya > yb else -1
        placed = []
        for (net, iterm), column, x, y, via1, via3, side in ((first, ca, xa, ya, via1_a, via3_a, side_a),
                                                             (second, cb, xb, yb, via1_b, via3_b, -side_a)):
            net_id = trunk_ids[net.getName()]
            near = [(4, column, k) for k in range(-(-(y - stub_reach) // track_pitch), track_count)
                    if k * track_pitch <= y + stub_reach]
            # The away nodes reach as far past the stub's end as a centred
            # stub's nodes do (0.625 um from a stack, 0.47 um to its end).
            reach = 2 * stub_half + 100 + (stub_reach - stub_half - 100)
            if side > 0:
                first_k, last_k = -(-y // track_pitch), (y + reach) // track_pitch
            else:
                first_k, last_k = -(-(y - reach) // track_pitch), y // track_pitch
            away = [(4, column, k) for k in range(first_k, last_k + 1)]
            nodes = sorted(set(near) | set(away))
            if not all(free_node(net_id, *node, True) for node in nodes):
                break
            if not pads_clear(x, y, pad_box):
                break
            exit_path = None
            if not iterm.isOutputSignal():
                exit_path = stack_exit(net_id, column, away, False, direction=side)
                if exit_path is None:
                    break
            placed.append((net, iterm, column, x, y, via1, via3, side, nodes, exit_path or [], away))
        if len(placed) < 2:
            continue
        shapes_a = one_sided_shapes(*placed[0][3:5], *placed[0][6:8], placed[0][9])
        shapes_b = one_sided_shapes(*placed[1][3:5], *placed[1][6:8], placed[1][9])
        if min(box_distance(a, b) for a in shapes_a for b in shapes_b) < trunk_space:
            continue
        for net, iterm, column, x, y, via1, via3, side, nodes, exit_path, away in placed:
            net_id = trunk_ids[net.getName()]
            for node in nodes + exit_path:
                take(net_id, *node)
            for name, (px1, py1, px2, py2) in pad_box.items():
                add_pad(name, (x + px1, y + py1, x + px2, y + py2))
            # The stack's own nodes are the away ones, so that a tree never
            # reaches its stub from the partner's side.
            stacks[net.getName()].append((column, y, (via1, "Via2_YY_s", via3), away, iterm, exit_path or None, side, x))
            print(f"one-sided stack: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                  f"at ({x / 1000:.3f}, {y / 1000:.3f}), {x - column * column_pitch} nm off its track, "
                  f"with {via1} and {via3}, stub {'up' if side > 0 else 'down'}")
        return True
    return False


stacks = defaultdict(list)
paired = set()
by_inst = defaultdict(list)
for net in trunks:
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            by_inst[iterm.getInst().getName()].append((net, iterm))
for inst_name, entries in sorted(by_inst.items()):
    if len(entries) == 2 and entries[0][0] != entries[1][0]:
        if place_pair(*entries):
            paired.update((inst_name, iterm.getMTerm().getName()) for net, iterm in entries)
        else:
            print(f"no one-sided pair of stacks: {inst_name}")

pins = []
for net in trunks:
    for iterm in net.getITerms():
        if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in paired:
            pins.append((net, iterm, stack_sites(iterm)))
pins.sort(key=lambda entry: len(entry[2]))

without_site = []
for net, iterm, sites in pins:
    if not place_stack(net, iterm, sites):
        without_site.append((net, iterm))

# Pins without a site: the Via1 pad may stand up to 60 nm past the pin
# where no other Metal1 comes within 0.18 um of it. Failing that, the stack
# stands beside another trunk stack, which rule 1 counts as a violation.
still_without = []
crowded = []
for net, iterm in without_site:
    name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    if place_stack(net, iterm, stack_sites(iterm, overhang=60)):
        print(f"stack site with the Via1 pad past the pin by up to 60 nm: {name}")
        continue
    if place_stack(net, iterm, stack_sites(iterm), crowded=True):
        print(f"RULE 1 VIOLATION: stack closer than 0.42 um to another trunk stack: {name}")
        crowded.append(name)
        continue
    still_without.append(name)

# The stacks hold their cells in place from here on.
for net in trunks:
    for iterm in net.getITerms():
        iterm.getInst().setPlacementStatus("FIRM")

print(f"trunk pins: {len(pins)}, beside another trunk stack: {len(crowded)}, without a stack site: {len(still_without)}")
for name in still_without:
    print(f"  no stack site: {name}")

# ============================================================================
# Routing
# ============================================================================
# Each net grows a tree from its driver by A* to the nearest stack not yet
# reached. Metal4 moves only along a column and Metal5 only along a track.
via_cost = 1500
step_cost = {4: track_pitch, 5: column_pitch}


def port_nodes(bterm):
    nodes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            level = {"Metal4": 4, "Metal5": 5}.get(box.getTechLayer().getName())
            if level is None:
                continue
            for column in range(-(-box.xMin() // column_pitch), box.xMax() // column_pitch + 1):
                for k in range(-(-box.yMin() // track_pitch), box.yMax() // track_pitch + 1):
                    if 0 <= column < column_count and 0 <= k < track_count:
                        nodes.append((level, column, k))
    return nodes


def neighbours(node):
    level, column, k = node
    if level == 4:
        yield (4, column, k - 1), step_cost[4]
        yield (4, column, k + 1), step_cost[4]
        yield (5, column, k), via_cost
    else:
        yield (5, column - 1, k), step_cost[5]
        yield (5, column + 1, k), step_cost[5]
        yield (4, column, k), via_cost


def search(net_id, tree, goal, window, penalty):
    gx1, gk1, gx2, gk2 = (min(node[1] for node in goal), min(node[2] for node in goal),
                          max(node[1] for node in goal), max(node[2] for node in goal))
    wx1, wk1, wx2, wk2 = window

    def estimate(node):
        dx = max(0, gx1 - node[1], node[1] - gx2)
        dk = max(0, gk1 - node[2], node[2] - gk2)
        return dx * column_pitch + dk * track_pitch

    cost = {}
    parent = {}
    queue = []
    expansions = 0
    for node in tree:
        cost[node] = 0
        parent[node] = None
        heapq.heappush(queue, (estimate(node), estimate(node), 0, node))
    while queue:
        _, _, g, node = heapq.heappop(queue)
        if g > cost[node]:
            continue
        expansions += 1
        if expansions > 1500000:
            return None
        if node in goal:
            path = []
            while node is not None:
                path.append(node)
                node = parent[node]
            return path[::-1]
        for after, step in neighbours(node):
            level, column, k = after
            if not (wx1 <= column <= wx2 and wk1 <= k <= wk2):
                continue
            if after not in goal:
                if blocked[level][k, column] or stub_halo[level][k, column] not in (-1, net_id):
                    continue
                if fixed_owner[level][k, column] == net_id and after not in tree:
                    continue
                other = halo[level][k, column]
                if other != -1 and other != net_id:
                    if not penalty:
                        continue
                    step += penalty
                step += int(history[level][k, column])
            total = g + step
            if total < cost.get(after, 1 << 60):
                cost[after] = total
                parent[after] = node
                remaining_cost = estimate(after)
                heapq.heappush(queue, (total + remaining_cost, remaining_cost, total, after))
    return None


def net_span(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


# Stub nodes stay with their nets through rip-up, and no other net comes
# near them.
fixed_owner = {4: owner[4].copy(), 5: owner[5].copy()}
stub_halo = {4: halo[4].copy(), 5: halo[5].copy()}

# Two nets that can each reach their pins only through the other rip each
# other up for ever. On the first tree with unit gates a leaf net of the
# output filter and one of the audio clock, whose drivers stood 4 um apart,
# did so 200 times in nine minutes. Every node that a net had to take
# through another net therefore costs more from then on, so that later
# routes of both nets look for another way.
history = {4: numpy.zeros((track_count, column_count), numpy.int64),
           5: numpy.zeros((track_count, column_count), numpy.int64)}
history_step = 2 * via_cost


def refresh_halo(nodes):
    for level, column, k in nodes:
        for kk in range(k - 1, k + 2):
            for cc in range(column - 1, column + 2):
                around = owner[level][kk - 1:kk + 2, cc - 1:cc + 2]
                ids = set(int(value) for value in numpy.unique(around)) - {-1}
                halo[level][kk, cc] = -1 if not ids else (ids.pop() if len(ids) == 1 else -2)


def rip_up(name):
    net_id = trunk_ids[name]
    nodes = route_nodes.pop(name, set())
    freed = [node for node in nodes
             if fixed_owner[node[0]][node[2], node[1]] != net_id and owner[node[0]][node[2], node[1]] == net_id]
    for level, column, k in freed:
        owner[level][k, column] = -1
    refresh_halo(freed)
    routes.pop(name, None)


def route_net(net, penalty):
    name = net.getName()
    net_id = trunk_ids[name]
    groups = [set(stub) if exit_path is None else {exit_path[-1]}
              for column, y, via_name, stub, iterm, exit_path, side, x in stacks[name]]
    for bterm in net.getBTerms():
        nodes = port_nodes(bterm)
        if nodes:
            groups.append(set(nodes))
    if not groups:
        return False, set()

    # The driver's stack, or the port, starts the tree.
    start = len(groups) - 1
    for number, entry in enumerate(stacks[name]):
        if entry[4].isOutputSignal():
            start = number
    tree = set(groups[start])
    edges = []
    remaining = [group for number, group in enumerate(groups) if number != start]
    x1, y1, x2, y2 = net_span(net)
    crossed = set()
    while remaining:
        sample = list(tree)[:400]
        remaining.sort(key=lambda group: min(abs(a[1] - b[1]) * column_pitch + abs(a[2] - b[2]) * track_pitch
                                             for a in group for b in sample))
        goal = remaining.pop(0)
        path = None
        for margin in (40, 200):
            reach_x, reach_k = margin * 1000 // column_pitch, margin * 1000 // track_pitch
            window = (max(0, x1 // column_pitch - reach_x), max(0, y1 // track_pitch - reach_k),
                      min(column_count - 1, x2 // column_pitch + reach_x),
                      min(track_count - 1, y2 // track_pitch + reach_k))
            path = search(net_id, tree, goal, window, penalty)
            if path:
                break
        if path is None:
            return False, set()
        edges.extend(zip(path, path[1:]))
        for level, column, k in path:
            around = owner[level][k - 1:k + 2, column - 1:column + 2]
            others = set(int(value) for value in numpy.unique(around)) - {-1, net_id}
            if others:
                history[level][k, column] += history_step
            crossed.update(others)
        for node in path:
            take(net_id, *node)

        tree.update(path)
    for entry in stacks[name]:
        # An off-track stack draws its own approach (see the drawing).
        if entry[5] and entry[7] == entry[0] * column_pitch:
            edges.extend(zip(entry[5], entry[5][1:]))
    routes[name] = edges
    route_nodes[name] = set(node for edge in edges for node in edge)
    return True, crossed


# Small nets go first, since they have the fewest ways out. A net that
# finds no free way takes one through other nets at a cost, and those nets
# are ripped up and routed again.
routes = {}
route_nodes = {}
names = {number: net for net, number in ((net, trunk_ids[net.getName()]) for net in trunks)}
queue = sorted(trunks, key=lambda net: (net_span(net)[2] - net_span(net)[0]) + (net_span(net)[3] - net_span(net)[1]))
rounds = 0
failed = []
while queue and rounds < 20000:
    net = queue.pop(0)
    rounds += 1
    done, crossed = route_net(net, 0)
    if done:
        continue
    rip_up(net.getName())
    done, crossed = route_net(net, 20000)
    if not done:
        rip_up(net.getName())
        failed.append(net.getName())
        continue
    crossed = {number for number in crossed if number >= 0}
    for number in crossed:
        rip_up(names[number].getName())
    refresh_halo(route_nodes[net.getName()])
    for number in sorted(crossed):
        queue.append(names[number])
    print(f"ripped up for {net.getName()}: {len(crossed)} nets", flush=True)

print(f"routing rounds: {rounds}")
print(f"trunk nets routed: {len(trunks) - len(failed)}, failed: {len(failed)}")
for name in failed[:20]:
    print(f"  not routed: {name}")

# ============================================================================
# Wires
# ============================================================================
# The trunk wires are FIXED, so the detailed router keeps them exactly and
# routes the other nets around them. It keeps only the minimum spacing from
# FIXED wires, whatever their rule, so every Metal4 and Metal5 shape also
# gets a routing obstruction 0.21 um wider on each side, which the route
# and eco stages put in for the router and take out after it.
fixed_type = "FIXED"
encoder = odb.dbWireEncoder()
keepout = []
m4_end = 55


def runs(points):
    points = sorted(points)
    start = previous = points[0]
    for point in points[1:]:
        if point != previous + 1:
            yield start, previous
            start = point
        previous = point
    yield start, previous


def close_gaps(pieces, space=210):
    gaps = []
    pieces = sorted(pieces)
    reach = pieces[0][1]
    for start, end in pieces[1:]:
        if reach < start < reach + space:
            gaps.append((reach, start))
        reach = max(reach, end)
    return gaps


joined_gaps = [0]
pad_patches = [0]
drawn = defaultdict(list)
off_track_shapes = []
drawing = [None]


def keep(name, x1, y1, x2, y2):
    keepout.append((name, x1 - 210, y1 - 210, x2 + 210, y2 + 210))
    drawn[name].append((drawing[0], (x1, y1, x2, y2)))


# Every wire is also written to a file, path by path, so that the eco
# stage can draw it again after its antenna repair (flow/trunk_wires.tcl).
wire_lines = []


def new_path(name):
    encoder.newPath(layer[name], fixed_type)
    wire_lines.append(f"path {name}")


def add_point(x, y):
    encoder.addPoint(x, y)
    wire_lines.append(f"point {x} {y}")


def add_via(name):
    encoder.addTechVia(via[name])
    wire_lines.append(f"via {name}")


def add_rect(x1, y1, x2, y2):
    encoder.addRect(x1, y1, x2, y2)
    wire_lines.append(f"rect {x1} {y1} {x2} {y2}")


for net in trunks:
    name = net.getName()
    drawing[0] = name
    wire_lines.append(f"net {name}")
    if net.getWire():
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder.begin(wire)

    # Stacks and their stubs, each stub reaching the nodes that the tree uses
    used = set(node for edge in routes.get(name, ()) for node in edge)
    column_cover = defaultdict(list)
    track_cover = defaultdict(list)
    for column, y, via_name, stub, iterm, exit_path, side, x in stacks[name]:
        new_path("Metal1")
        add_point(x, y)
        for name_of_via in via_name:
            add_via(name_of_via)
        reached = [node[2] * track_pitch for node in stub if node in used]
        # A one-sided stub (section "Pin pairs") runs only away from its
        # partner, from its own stack.
        if side == 0:
            low, high = y - stub_half, y + stub_half
        elif side > 0:
            low, high = y, y + 2 * stub_half
        else:
            low, high = y - 2 * stub_half, y
        low = min([low] + reached)
        high = max([high] + reached)
        if x != column * column_pitch and exit_path:
            # An off-track stub runs on to its exit and takes its Via4 there;
            # the tree's Metal5 from the exit node covers that via's pad.
            top = exit_path[-1][2] * track_pitch
            low, high = min(low, top), max(high, top)
            new_path("Metal4")
            add_point(x, top)
            add_via("Via4_YX")
            keep("Metal4", x - 105, top - 145, x + 105, top + 145)
            keep("Metal5", x - 145, top - 100, x + 145, top + 100)
            off_track_shapes.extend([
                (name, "Metal4", (x - 105, top - 145, x + 105, top + 145)),
                (name, "Metal5", (x - 145, top - 100, x + 145, top + 100)),
                (name, "Metal4", (x - 100, y - 145, x + 100, y + 145)),
                (name, "Metal4", (x - 100, min(low, top) - 100, x + 100, max(high, top) + 100))])
        else:
            column_cover[column].append((low - 100, high + 100))
        new_path("Metal4")
        add_point(x, low)
        add_point(x, high)
        keep("Metal4", x - 100, low - 100, x + 100, high + 100)

    # Straight runs and vias of the tree
    column_steps = defaultdict(set)
    track_steps = defaultdict(set)
    vias = set()
    for before, after in routes.get(name, ()):
        if before[0] != after[0]:
            vias.add((before[1], before[2]))
        elif before[0] == 4:
            column_steps[before[1]].add(min(before[2], after[2]))
        else:
            track_steps[before[2]].add(min(before[1], after[1]))
    for column, steps in column_steps.items():
        for first, last in runs(steps):
            x, y1, y2 = column * column_pitch, first * track_pitch, (last + 1) * track_pitch
            extra = m4_end if last == first else 0
            new_path("Metal4")
            add_point(x, y1 - extra)
            add_point(x, y2 + extra)
            keep("Metal4", x - 100, y1 - extra - 100, x + 100, y2 + extra + 100)
            column_cover[column].append((y1 - extra - 100, y2 + extra + 100))
    for k, steps in track_steps.items():
        for first, last in runs(steps):
            y, x1, x2 = k * track_pitch, first * column_pitch, (last + 1) * column_pitch
            new_path("Metal5")
            add_point(x1, y)
            add_point(x2, y)
            keep("Metal5", x1 - 100, y - 100, x2 + 100, y + 100)
            track_cover[k].append((x1 - 100, x2 + 100))
    via_rows = defaultdict(list)
    for column, k in vias:
        x, y = column * column_pitch, k * track_pitch
        new_path("Metal4")
        add_point(x, y)
        add_via("Via4_YX")
        keep("Metal4", x - 105, y - 145, x + 105, y + 145)
        keep("Metal5", x - 145, y - 100, x + 145, y + 100)
        column_cover[column].append((y - 145, y + 145))
        track_cover[k].append((x - 145, x + 145))
        via_rows[column].append(k)

    # The Metal4 pad of a Via4 is 0.21 um wide and the wire 0.2 um, so two
    # Via4 pads on adjacent nodes of one column, 0.13 um apart, leave a notch
    # 5 nm deep beside the wire between them, which the notch rule (M4.b,
    # 0.21 um) forbids. A patch as wide as the pads fills it.
    for column, ks in via_rows.items():
        ks.sort()
        for k1, k2 in zip(ks, ks[1:]):
            gap = (k2 - k1) * track_pitch - 290
            if gap < 210:
                x, y = column * column_pitch, k1 * track_pitch
                new_path("Metal4")
                add_point(x, y)
                add_rect(-105, 145, 105, 145 + gap)
                pad_patches[0] += 1

    # Pieces of the net on one track that come closer than the minimum
    # spacing without touching are joined, since the gap breaks the spacing
    # rule within the net (two Via4 pads 0.13 um apart on one Metal4 track).
    for column, pieces in column_cover.items():
        for start, end in close_gaps(pieces):
            x = column * column_pitch
            new_path("Metal4")
            add_point(x, start - 100)
            add_point(x, end + 100)
            keep("Metal4", x - 100, start - 100, x + 100, end + 100)
            joined_gaps[0] += 1
    for k, pieces in track_cover.items():
        for start, end in close_gaps(pieces):
            y = k * track_pitch
            new_path("Metal5")
            add_point(start - 100, y)
            add_point(end + 100, y)
            keep("Metal5", start - 100, y - 100, end + 100, y + 100)
            joined_gaps[0] += 1
    encoder.end()
print(f"gaps joined within nets: {joined_gaps[0]}")

# The grid's halo and fixed-metal test assume shapes on their tracks, so
# the shapes of an off-track stack are measured against the drawn trunk
# shapes of other nets and against fixed metal.
for owner_name, name, box in off_track_shapes:
    others = [(other, shape) for other, shape in drawn[name] if other != owner_name]
    others += [("fixed metal", shape) for shape in fixed[name]]
    for other, shape in others:
        distance = box_distance(box, shape)
        if distance < trunk_space:
            print(f"RULE 1 VIOLATION: off-track stack of {owner_name} {distance / 1000:.3f} um "
                  f"from {other} on {name}")
print(f"off-track stack shapes measured: {len(off_track_shapes)}")
print(f"patches between Via4 pads: {pad_patches[0]}")

odb.write_db(db, f"{flow_dir}/{target}.odb")
with open(f"{flow_dir}/{target}_keepout.txt", "w") as out:
    for entry in keepout:
        out.write(" ".join(str(value) for value in entry) + "\n")
print(f"trunk keep-outs: {len(keepout)}")
with open(f"{flow_dir}/{target}_wires.txt", "w") as out:
    out.write("\n".join(wire_lines) + "\n")
print(f"trunk wire lines: {len(wire_lines)}")
if still_without or failed:
    sys.exit(1)
