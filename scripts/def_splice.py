#!/usr/bin/env python3
"""DEF edits around flow/held_route.py for the stages that change metal only.

usage: def_splice.py cut BASE.def CUTS OUT.def
       def_splice.py branch BASE.def BRANCHES OUT.def
       def_splice.py splice BASE.def ROUTED.def NETS BRANCHES ANCHORS OUT.def

cut: CUTS has lines "NET LAYER X1 Y1 X2 Y2 removed|kept", pin boxes of nets that keep their wires;
each is cut back from its removed pins on Metal1 to Metal3 (see cut).
branch: BRANCHES has lines "BRANCH PARENT ANCHOR_INST ANCHOR_PIN INST PIN ...": the new pins of a
net that keeps its wires, and one of its old pins, move to a net of their own for routing.
splice: the routing of the nets in NETS is taken from ROUTED.def, and a branch's routing joins its
parent's wires. ANCHORS has lines "PARENT X1 Y1 X2 Y2", the box of the old pin where each branch
starts; the branch's own pin via there gives way to a Metal2 link to the parent's pin via.
"""
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def net_entries(text):
    """Start and end offsets of each entry of the NETS section, by net name."""
    start = text.index("\nNETS ")
    start = text.index(";", start) + 1
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;$", text[start:end], re.S | re.M):
        entries[match.group(1)] = (start + match.start(), start + match.end() + 1)
    return entries


def routing_of(entry):
    """The net's routing statements (without ROUTED or NEW), and the entry's text before them."""
    if "+ ROUTED" not in entry:
        return entry.rstrip().rstrip(";").rstrip(), []
    head, routing = entry.split("+ ROUTED", 1)
    routing = routing.rstrip().rstrip(";")
    return head.rstrip(), [part.strip() for part in routing.split("\n      NEW ")]


def with_routing(head, statements):
    if not statements:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;\n"


def parse(statement):
    """('seg', layer, p, q), ('via', bottom layer, p, top layer) or ('rect', layer, p)."""
    tokens = statement.split()
    layer = tokens[0]
    points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", statement)
    x, y = int(points[0][0]), int(points[0][1])
    if "RECT" in tokens:
        return ("rect", layer, (x, y))
    if len(points) >= 2 and tokens[-1] == ")":
        qx = x if points[1][0] == "*" else int(points[1][0])
        qy = y if points[1][1] == "*" else int(points[1][1])
        return ("seg", layer, (x, y), (qx, qy))
    top = LAYERS[LAYERS.index(layer) + 1]
    return ("via", layer, (x, y), top)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_segment(point, p, q):
    return min(p[0], q[0]) <= point[0] <= max(p[0], q[0]) and min(p[1], q[1]) <= point[1] <= max(p[1], q[1])


LOW_LAYERS = ("Metal1", "Metal2", "Metal3")
# Two Via1 cuts closer than this (centre to centre, DEF units) break the cut spacing
CUT_REACH = 400


def ends(shape):
    if shape[0] == "seg":
        return [(shape[1], shape[2]), (shape[1], shape[3])]
    if shape[0] == "via":
        return [(shape[1], shape[2]), (shape[3], shape[2])]
    return [(shape[1], shape[2])]


def cut(statements, removed, kept, name):
    """Cut a net back from the pins it leaves: its pin vias there go, then every wire and via on
    Metal1 to Metal3 that is left with an open end, and wires reaching past their last junction are
    shortened. Vias up to Metal4 and the Metal3 wires that they land on stay, so no higher layer
    changes."""
    shapes = [parse(statement) for statement in statements]
    alive = [True] * len(shapes)

    def high(shape):
        return shape[0] == "via" and shape[3] not in LOW_LAYERS

    def touching(layer, point, skip):
        """Statements other than SKIP with an end or a wire at POINT on LAYER"""
        found = []
        for index, shape in enumerate(shapes):
            if index == skip or not alive[index] or shape[0] == "rect":
                continue
            if shape[0] == "seg" and shape[1] == layer and on_segment(point, shape[2], shape[3]):
                found.append(index)
            elif shape[0] == "via" and point == shape[2] and layer in (shape[1], shape[3]):
                found.append(index)
        return found

    def at_pin(layer, point):
        return any(box_layer == layer and inside(point, box) for box_layer, box in kept)

    for index, shape in enumerate(shapes):
        if shape[0] != "seg" and shape[1] == "Metal1" \
                and any(box_layer == "Metal1" and inside(shape[2], box) for box_layer, box in removed):
            alive[index] = False

    changed = True
    while changed:
        changed = False
        for index, shape in enumerate(shapes):
            if not alive[index] or shape[0] == "rect" or high(shape):
                continue
            if shape[0] == "seg" and any(high(shapes[other]) for end in ends(shape)
                                         for other in touching(end[0], end[1], index)):
                continue
            loose = [end for end in ends(shape) if not touching(end[0], end[1], index) and not at_pin(*end)]
            if not loose:
                continue
            if shape[0] == "via" or len(loose) == 2:
                alive[index] = False
                changed = True
                continue
            layer, fixed, free = shape[1], shape[2], shape[3]
            if loose[0][1] == fixed:
                fixed, free = free, fixed
            junctions = [fixed]
            for other, candidate in enumerate(shapes):
                if other != index and alive[other] and candidate[0] != "rect":
                    junctions += [point for end_layer, point in ends(candidate)
                                  if end_layer == layer and on_segment(point, fixed, free) and point != free]
            nearest = max(junctions, key=lambda point: abs(point[0] - fixed[0]) + abs(point[1] - fixed[1]))
            if nearest == fixed:
                alive[index] = False
            else:
                shapes[index] = ("seg", layer, fixed, nearest)
            changed = True

    result = []
    for index, shape in enumerate(shapes):
        if shape[0] == "rect":
            if any(alive[other] and shapes[other][0] != "rect" and (shape[1], shape[2]) in ends(shapes[other])
                   for other in range(len(shapes))):
                result.append(statements[index])
        elif alive[index]:
            if shape != parse(statements[index]):
                result.append(f"{shape[1]} ( {shape[2][0]} {shape[2][1]} ) ( {shape[3][0]} {shape[3][1]} )")
            else:
                result.append(statements[index])
    print(f"def_splice: {name}: {len(statements) - len(result)} of {len(statements)} routing statements cut")
    return result


def load_cuts(path):
    cuts = {}
    for line in open(path):
        if line.strip():
            net, layer, x1, y1, x2, y2, kind = line.split()
            cuts.setdefault(net, {"removed": [], "kept": []})[kind].append((layer, (int(x1), int(y1), int(x2), int(y2))))
    return cuts


def load_branches(path):
    branches = {}
    for line in open(path):
        fields = line.split()
        if fields:
            branches[fields[0]] = {"parent": fields[1], "pins": list(zip(fields[2::2], fields[3::2]))}
    return branches


def replace_entries(text, entries, replacement):
    pieces = []
    last = 0
    for net, (start, end) in sorted(entries.items(), key=lambda item: item[1][0]):
        if net in replacement:
            pieces.append(text[last:start])
            pieces.append(replacement[net])
            last = end
    pieces.append(text[last:])
    return "".join(pieces)


def command_cut(base_path, cuts_path, out_path):
    base = open(base_path).read()
    entries = net_entries(base)
    replacement = {}
    for net, boxes in sorted(load_cuts(cuts_path).items()):
        if net not in entries:
            sys.exit(f"def_splice: cut net {net} is not in {base_path}")
        head, own = routing_of(base[slice(*entries[net])])
        replacement[net] = with_routing(head, cut(own, boxes["removed"], boxes["kept"], net))
    open(out_path, "w").write(replace_entries(base, entries, replacement))


def command_branch(base_path, branches_path, out_path):
    base = open(base_path).read()
    entries = net_entries(base)
    replacement = {}
    added = []
    for branch, spec in sorted(load_branches(branches_path).items()):
        parent = spec["parent"]
        if parent not in entries:
            sys.exit(f"def_splice: branch parent {parent} is not in {base_path}")
        entry = replacement.get(parent, base[slice(*entries[parent])])
        for inst, pin in spec["pins"]:
            connection = f"( {inst} {pin} ) "
            if connection not in entry:
                sys.exit(f"def_splice: {inst} {pin} is not on {parent}")
            entry = entry.replace(connection, "", 1)
        replacement[parent] = entry
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in spec["pins"])
        added.append(f"    - {branch} {pins} + USE SIGNAL ;\n")
    text = replace_entries(base, entries, replacement)
    end = text.index("\nEND NETS") + 1
    text = text[:end] + "".join(added) + text[end:]
    count = re.search(r"\nNETS (\d+) ;", text)
    text = text[:count.start(1)] + str(int(count.group(1)) + len(added)) + text[count.end(1):]
    open(out_path, "w").write(text)


def join_at_anchor(own, branch, box, name):
    """Branch routing with its pin vias in the anchor box that stand too close to the parent's pin via
    replaced by Metal2 links to that via, since two cuts so close break the cut spacing"""
    def pin_vias(statements):
        return [(index, parse(statement)[2]) for index, statement in enumerate(statements)
                if parse(statement)[0] == "via" and parse(statement)[1] == "Metal1" and inside(parse(statement)[2], box)]
    parent_vias = pin_vias(own)
    if not parent_vias:
        return branch
    result = list(branch)
    links = []
    for index, point in pin_vias(branch):
        target = min((via for _, via in parent_vias), key=lambda via: abs(via[0] - point[0]) + abs(via[1] - point[1]))
        if abs(target[0] - point[0]) + abs(target[1] - point[1]) > CUT_REACH:
            continue
        result[index] = None
        if point[0] != target[0]:
            links.append(f"Metal2 ( {point[0]} {point[1]} ) ( {target[0]} {point[1]} )")
        if point[1] != target[1]:
            links.append(f"Metal2 ( {target[0]} {point[1]} ) ( {target[0]} {target[1]} )")
    if not links:
        return branch
    result = [statement for statement in result if statement is not None
              and not (parse(statement)[1] == "Metal1" and parse(statement)[0] != "via" and inside(parse(statement)[2], box))]
    print(f"def_splice: {name}: {len(branch) - len(result)} branch statements at the anchor linked by {len(links)} Metal2 wires")
    return result + links


def command_splice(base_path, routed_path, nets_path, branches_path, anchors_path, out_path):
    base = open(base_path).read()
    routed = open(routed_path).read()
    names = [line.strip() for line in open(nets_path) if line.strip()]
    branches = {name: spec["parent"] for name, spec in load_branches(branches_path).items()}
    anchors = {}
    for line in open(anchors_path):
        if line.strip():
            parent, x1, y1, x2, y2 = line.split()
            anchors[parent] = (int(x1), int(y1), int(x2), int(y2))
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    replacement = {}
    for name in names + sorted(branches):
        if name not in routed_entries:
            sys.exit(f"def_splice: {name} is not in {routed_path}")
        _, statements = routing_of(routed[slice(*routed_entries[name])])
        if not statements:
            sys.exit(f"def_splice: {name} has no routing in {routed_path}")
        target = branches.get(name, name)
        if target not in base_entries:
            sys.exit(f"def_splice: {target} is not in {base_path}")
        if target not in replacement:
            head, own = routing_of(base[slice(*base_entries[target])])
            if own and target == name:
                sys.exit(f"def_splice: {target} still has routing in {base_path}")
            replacement[target] = [head, own]
        if name in branches:
            statements = join_at_anchor(replacement[target][1], statements, anchors[target], name)
        replacement[target][1] += statements
    text = replace_entries(base, base_entries, {net: with_routing(*value) for net, value in replacement.items()})
    open(out_path, "w").write(text)
    print(f"def_splice: {len(names)} routed nets and {len(branches)} branches spliced into {out_path}")


def main():
    commands = {"cut": (command_cut, 3), "branch": (command_branch, 3), "splice": (command_splice, 6)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        sys.exit(__doc__)
    commands[sys.argv[1]][0](*sys.argv[2:])


if __name__ == "__main__":
    main()
