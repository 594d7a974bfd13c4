#!/usr/bin/env python3
"""Signal wiring of the ECO layout against its start."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FILL_CELL = re.compile(r"FILLER_")


def read_sections(path):
    """Split a DEF into the text before NETS, the net entries, and the text after END NETS."""
    head, nets, tail = [], {}, []
    order = []
    part = head
    entry = []
    with open(path) as file:
        for line in file:
            if part is head and line.startswith("NETS "):
                part = nets
                continue
            if part is nets:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name = NET_START.match(entry[0]).group(1)
                    nets[name] = "".join(entry)
                    order.append(name)
                    entry = []
                continue
            part.append(line)
    return head, order, nets, tail


def split_entry(text):
    """Return the pins and the wiring statements of one net entry."""
    flat = " ".join(text.split())
    routed = flat.find("+ ROUTED ")
    head = flat if routed < 0 else flat[:routed]
    pins = frozenset(PIN.findall(head.split(" ", 2)[2] if head.count(" ") > 1 else ""))
    statements = []
    if routed >= 0:
        body = flat[routed + len("+ ROUTED "):].rstrip(" ;")
        statements = [part.strip() for part in re.split(r"\bNEW\b", body) if part.strip()]
    return pins, statements


def shapes(statements, widths):
    """Wiring as a set of rectangles by layer and vias by place, for comparison and for special wires."""
    rects, vias = set(), set()
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        width = widths[layer]
        points = []
        index = 1
        last = (None, None)
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                x, y = last
                rects.add((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                vias.add((token, last[0], last[1]))
                index += 1
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                low, high = sorted([(x1, e1), (x2, e2)])
                rects.add((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
            else:
                low, high = sorted([(y1, e1), (y2, e2)])
                rects.add((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
    return frozenset(rects), frozenset(vias)


def unwired(text):
    """A net entry without its wiring, for a held net that is given back to the router."""
    flat = " ".join(text.split())
    routed = flat.find("+ ROUTED ")
    rest = re.search(r" \+ (?!ROUTED)(?=[A-Z]+ )", flat[routed:]) if routed >= 0 else None
    return f"    {flat[:routed].rstrip()}{' ' + flat[routed + rest.start():].rstrip(' ;') if rest else ''} ;\n"


def layer_widths(lef):
    """Default wire width of each routing layer, in DEF units."""
    widths = {}
    layer = None
    routing = False
    with open(lef) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and layer not in widths and len(words) >= 2:
                widths[layer] = int(round(float(words[1].rstrip(";")) * 1000))
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ (?!PLACED|FIXED)\S+ \S+ )*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_components(path):
    """Master and place of every placed cell."""
    cells = {}
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = match.groups()[1:]
    return cells


def cell_pins(lef):
    """Size of every cell and the li1 and met1 shapes of its signal pins, in DEF units."""
    cells = {}
    master = pin = layer = None
    with open(lef) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                cells[master] = [(0, 0), []]
            elif master and words[0] == "SIZE":
                cells[master][0] = (int(round(float(words[1]) * 1000)), int(round(float(words[3]) * 1000)))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pin = None
            elif master and words[0] == "LAYER":
                layer = words[1]
            elif master and pin and words[0] == "RECT" and layer in ("li1", "met1"):
                cells[master][1].append((pin, *(int(round(float(value) * 1000)) for value in words[1:5])))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def placed_pins(master, x, y, orient, cells, only=None, room=0):
    """Signal pin shapes of a placed cell, or of one of its pins, grown by room."""
    (width, height), rects = cells[master]
    placed = []
    for pin, x1, y1, x2, y2 in rects:
        if only is not None and pin != only:
            continue
        if orient in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orient in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        placed.append((x + x1 - room, y + y1 - room, x + x2 + room, y + y2 + room))
    return placed


def read_names(path):
    with open(path) as file:
        return {line.split()[0] for line in file if line.strip() and not line.startswith("#")}


def compare(arguments):
    """Count new nets, nets whose pins changed, and nets whose wiring alone changed."""
    widths = layer_widths(arguments.lef)
    _, start_order, start, _ = read_sections(arguments.start)
    _, final_order, final, _ = read_sections(arguments.final)
    routed = read_names(arguments.routed) if arguments.routed else None
    rows = []
    for name in final_order:
        if name not in start:
            rows.append(("new", name))
            continue
        if start[name] == final[name]:
            continue
        start_pins, start_wiring = split_entry(start[name])
        final_pins, final_wiring = split_entry(final[name])
        if start_pins != final_pins:
            rows.append(("pins", name))
        elif shapes(start_wiring, widths) != shapes(final_wiring, widths):
            rows.append(("wiring", name))
    removed = [name for name in start_order if name not in final]
    rows.extend(("removed", name) for name in removed)
    counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in ("new", "pins", "wiring", "removed")}
    stray = [name for kind, name in rows if routed is not None and kind != "removed" and name not in routed]
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("# kind\tnet\n")
            for kind, name in rows:
                file.write(f"{kind}\t{name}\n")
    changed = counts["new"] + counts["pins"] + counts["wiring"]
    print(f"eco wiring: {len(start)} nets in {arguments.start}, {len(final)} in {arguments.final}")
    print(f"eco wiring: {changed} nets rerouted: {counts['new']} new, {counts['pins']} with other pins, "
          f"{counts['wiring']} with the same pins and other wiring; {counts['removed']} removed")
    if routed is not None:
        print(f"eco wiring: {len(stray)} rerouted nets outside the {len(routed)} that the ECO routed")
        for name in stray[:20]:
            print(f"eco wiring: not routed by the ECO but changed: {name}")
        if stray:
            return 1
    return 0


def hold(arguments):
    """Write a DEF in which every wired net outside the list is special, its wiring as special shapes."""
    widths = layer_widths(arguments.lef)
    head, order, nets, tail = read_sections(arguments.patched)
    route = read_names(arguments.route)
    missing = sorted(route - set(nets))
    if missing:
        print(f"eco wiring: {len(missing)} nets to route are not in {arguments.patched}, first {missing[0]}")
        return 1
    # Give back the held nets that shut in a pin of a new or moved cell. A pin is reached by a via
    # at a crossing of met1 tracks inside its shape, which needs room free of other met1, so for each
    # pin with no free crossing, the nets at its least crowded crossing are given back.
    start_cells = read_components(arguments.start)
    cells = cell_pins(arguments.cell_lef)
    held_rects = {}
    for name in order:
        if name in route:
            continue
        _, statements = split_entry(nets[name])
        rects, _ = shapes(statements, widths)
        for layer, x1, y1, x2, y2 in rects:
            if layer == "met1":
                for bx in range(x1 // BIN, x2 // BIN + 1):
                    for by in range(y1 // BIN, y2 // BIN + 1):
                        held_rects.setdefault((bx, by), []).append((x1, y1, x2, y2, name))
    released = set()
    shut = 0
    placed = read_components(arguments.patched)

    # Give back the held nets beside each pin that the router found shut in before
    if arguments.shut:
        for name in read_names(arguments.shut):
            cell, pin = name.rsplit("/", 1)
            master, x, y, orient = placed[cell]
            for x1, y1, x2, y2 in placed_pins(master, int(x), int(y), orient, cells, pin, SHUT_ROOM):
                for bx in range(x1 // BIN, x2 // BIN + 1):
                    for by in range(y1 // BIN, y2 // BIN + 1):
                        for hx1, hy1, hx2, hy2, net in held_rects.get((bx, by), ()):
                            if hx1 < x2 and hx2 > x1 and hy1 < y2 and hy2 > y1:
                                released.add(net)
    for cell, (master, x, y, orient) in placed.items():
        if start_cells.get(cell) == (master, x, y, orient) or master not in cells:
            continue
        for x1, y1, x2, y2 in placed_pins(master, int(x), int(y), orient, cells):
            crossings = []
            for track_x in range(TRACK_OFFSET + -(-(x1 - TRACK_OFFSET) // TRACK_PITCH) * TRACK_PITCH, x2 + 1, TRACK_PITCH):
                for track_y in range(TRACK_OFFSET + -(-(y1 - TRACK_OFFSET) // TRACK_PITCH) * TRACK_PITCH, y2 + 1, TRACK_PITCH):
                    crossings.append(blocking(track_x, track_y, held_rects))
            if crossings and all(crossings):
                shut += 1
                released |= min(crossings, key=len)
    route |= released

    # Refuse to route again a net whose start wiring is on a layer that the ECO must keep
    if arguments.keep_layers:
        keep = set(arguments.keep_layers.split(","))
        start_head, _, start_nets, _ = read_sections(arguments.start)
        kept_layer = []
        for name in sorted(route):
            if name not in start_nets:
                continue
            _, statements = split_entry(start_nets[name])
            layers = {statement.split()[0] for statement in statements}
            cuts = {via_cut(token, start_head) for statement in statements for token in via_names(statement)}
            if (layers | cuts) & keep:
                kept_layer.append((name, sorted((layers | cuts) & keep)))
        for name, layers in kept_layer[:20]:
            print(f"eco wiring: {name} would be routed again, but its start wiring is on {' '.join(layers)}")
        if kept_layer:
            print(f"eco wiring: {len(kept_layer)} nets to route carry wiring on the kept layers {arguments.keep_layers}")
            return 1
        print(f"eco wiring: none of the {len(route)} nets to route carries wiring on {arguments.keep_layers}")

    kept, held = [], []
    for name in order:
        pins, statements = split_entry(nets[name])
        if name in route and statements:
            kept.append(unwired(nets[name]))
            continue
        if name in route or (not statements and not arguments.hold_unwired):
            kept.append(nets[name])
            continue
        use = re.search(r"\+ USE (\w+)", nets[name])
        rects, vias = shapes(statements, widths)
        lines = [f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in sorted(pins))]
        if use:
            lines.append(f"      + USE {use.group(1)}")
        for layer, x1, y1, x2, y2 in sorted(rects):
            # Split a rectangle whose sides are both odd into two overlapping ones of an even width,
            # since the DEF reader takes a special rectangle as a path on one of its even sides.
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                pieces = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
            else:
                pieces = [(x1, y1, x2, y2)]
            for px1, py1, px2, py2 in pieces:
                lines.append(f"      + RECT {layer} ( {px1} {py1} ) ( {px2} {py2} )")
        for number, (via, x, y) in enumerate(sorted(vias)):
            lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {via_layer(via, head)} 0 ( {x} {y} ) {via}")
        held.append("\n".join(lines) + " ;\n")

    # Add the held nets to the special nets and keep the rest as signal nets
    text = "".join(head)
    special = re.search(r"^SPECIALNETS (\d+) ;$", text, re.M)
    end = text.index("END SPECIALNETS")
    text = (text[:special.start()] + f"SPECIALNETS {int(special.group(1)) + len(held)} ;"
            + text[special.end():end] + "".join(held) + text[end:])
    with open(arguments.out, "w") as file:
        file.write(text)
        file.write(f"NETS {len(kept)} ;\n")
        file.writelines(kept)
        file.writelines(tail)
    with open(arguments.route, "a") as file:
        file.writelines(f"{name}\n" for name in sorted(released))
    print(f"eco wiring: {len(held)} nets held as special wiring, {len(kept)} signal nets left, "
          f"{len(route)} of them to route, {len(released)} given back for {shut} pins that they shut in")
    return 0


BIN = 10000
SHUT_ROOM = 300


TRACK_OFFSET = 170
TRACK_PITCH = 340
VIA_ROOM = 270


def blocking(x, y, held_rects):
    """Held nets whose met1 lies within a via's room of a track crossing."""
    names = set()
    for x1, y1, x2, y2, name in held_rects.get((x // BIN, y // BIN), ()):
        if x1 < x + VIA_ROOM and x2 > x - VIA_ROOM and y1 < y + VIA_ROOM and y2 > y - VIA_ROOM:
            names.add(name)
    return names


def overlaps(rect, bins):
    x1, y1, x2, y2 = rect
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for cx1, cy1, cx2, cy2 in bins.get((bx, by), ()):
                if x1 < cx2 and x2 > cx1 and y1 < cy2 and y2 > cy1:
                    return True
    return False


VIA_LAYERS = {}


def via_layer(via, head):
    """Bottom routing layer of a via, from the technology LEF or the DEF's own vias."""
    if not VIA_LAYERS:
        for match in re.finditer(r"^    - (\S+) .*?\+ LAYERS (\S+) ", "".join(head), re.M):
            VIA_LAYERS[match.group(1)] = match.group(2)
        for via_name, layer in (("L1M1", "li1"), ("M1M2", "met1"), ("M2M3", "met2"), ("M3M4", "met3"), ("M4M5", "met4")):
            for suffix in ("_PR", "_PR_R", "_PR_M", "_PR_MR", "_PR_C"):
                VIA_LAYERS.setdefault(via_name + suffix, layer)
    return VIA_LAYERS[via]


WIRE_WORDS = {"(", ")", "*", "RECT", "MASK", "TAPER", "TAPERRULE", "VIRTUAL", "STYLE"}


def via_names(statement):
    """Vias of one wiring statement: the names after its first word that are no number or keyword."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()[1:]
    return [token for token in tokens if token not in WIRE_WORDS and not token.lstrip("-").isdigit()]
CUT_ABOVE = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}


def via_cut(via, head):
    """Cut layer of a via, named as the technology LEF names it."""
    return CUT_ABOVE.get(via_layer(via, head), via)


def components(head):
    """Start and end of the COMPONENTS section in the text before NETS."""
    text = "".join(head)
    start = text.index("\nCOMPONENTS ") + 1
    end = text.index("END COMPONENTS\n", start) + len("END COMPONENTS\n")
    return text, start, end


def splice(arguments):
    """Copy the cells and the routed nets' wiring from the scratch DEF into the patched DEF."""
    head, order, nets, tail = read_sections(arguments.patched)
    routed_head, routed_order, routed, _ = read_sections(arguments.routed)
    route = read_names(arguments.route)
    unrouted = [name for name in route if "+ ROUTED" not in routed.get(name, "")]

    # Take the cells that the router's antenna repair added, with the rest as they were
    text, start, end = components(head)
    routed_text, routed_start, routed_end = components(routed_head)
    cells = set(read_cells_text(text[start:end]))
    routed_cells = set(read_cells_text(routed_text[routed_start:routed_end]))
    added = routed_cells - cells
    removed = cells - routed_cells
    if arguments.same_cells and (added or removed):
        print(f"eco wiring: the router added {len(added)} and removed {len(removed)} cells, first "
              f"{sorted(added | removed)[:5]}; this ECO keeps every cell")
        return 1
    head = [text[:start] + routed_text[routed_start:routed_end] + text[end:]]

    # Drop the supply connections of the fill that the router's antenna cells replaced
    if any(not FILL_CELL.match(name) for name in removed):
        print(f"eco wiring: the router removed cells other than fill: {sorted(removed)[:5]}")
        return 1
    if removed:
        connection = re.compile(r"\( (" + "|".join(re.escape(name) for name in removed) + r") \S+ \) ?")
        head = [connection.sub("", part) for part in head]
        tail = [connection.sub("", part) for part in tail]
    for name in route:
        if name in routed:
            pins, _ = split_entry(nets[name])
            routed_pins, _ = split_entry(routed[name])
            if {cell for cell, _ in pins ^ routed_pins} - added:
                print(f"eco wiring: {name} has other pins in {arguments.routed}")
                return 1
            nets[name] = routed[name]
    for name in routed_order:
        if name not in nets:
            nets[name] = routed[name]
            order.append(name)
    with open(arguments.out, "w") as file:
        file.writelines(head)
        file.write(f"NETS {len(order)} ;\n")
        file.writelines(nets[name] for name in order)
        file.writelines(tail)
    print(f"eco wiring: wiring of {len(route) - len(unrouted)} routed nets spliced into {arguments.out}, "
          f"{len(unrouted)} left without wiring, {len(added)} cells of the router's antenna repair, "
          f"{len(removed)} fill cells taken out for them")
    for name in unrouted[:20]:
        print(f"eco wiring: no wiring for {name}")
    return 0


def statement_length(statement):
    """Length of a wiring statement's path, in database units, and its layer."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    points, last, index = [], (None, None), 1
    while index < len(tokens):
        if tokens[index] == "(" and tokens[index - 1] != "RECT":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            last = (x, y)
            index = close + 1
        else:
            index += 1
    return tokens[0], sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))


def lengths(arguments):
    """Signal wire length by layer of a DEF, of every net or of the nets in a list."""
    head, order, nets, _ = read_sections(arguments.layout)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "".join(head), re.M).group(1))
    names = read_names(arguments.nets) if arguments.nets else set(order)
    missing = sorted(names - set(nets))
    if missing:
        print(f"eco wiring: {len(missing)} nets of the list are not in {arguments.layout}, first {missing[0]}")
        return 1
    totals = {}
    for name in names:
        for statement in split_entry(nets[name])[1]:
            layer, length = statement_length(statement)
            totals[layer] = totals.get(layer, 0) + length
    for layer in sorted(totals):
        print(f"eco wiring: {layer} {totals[layer] / units:.1f} um")
    print(f"eco wiring: {len(names)} nets, {sum(totals.values()) / units:.1f} um in all")
    return 0


def read_cells_text(text):
    return [match.group(1) for match in re.finditer(r"^\s*- (\S+) ", text, re.M)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="count the nets whose wiring differs from the start")
    command.add_argument("start")
    command.add_argument("final")
    command.add_argument("--lef", required=True)
    command.add_argument("--routed", help="nets that the ECO routed; any other changed net fails")
    command.add_argument("--out")
    command.set_defaults(run=compare)
    command = commands.add_parser("hold", help="make every wired net outside the list special")
    command.add_argument("patched")
    command.add_argument("route")
    command.add_argument("--lef", required=True)
    command.add_argument("--cell-lef", required=True)
    command.add_argument("--start", required=True, help="the DEF before the stage, to find its new and moved cells")
    command.add_argument("--shut", help="pins that the router found shut in, one a line")
    command.add_argument("--hold-unwired", action="store_true",
                         help="hold the nets without wiring too, such as single pins on a layer above the ECO's")
    command.add_argument("--keep-layers", help="comma-separated layers and cuts; fail if a net to route has start wiring on one")
    command.add_argument("--out", required=True)
    command.set_defaults(run=hold)
    command = commands.add_parser("splice", help="copy the routed nets' wiring into the patched DEF")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("route")
    command.add_argument("--out", required=True)
    command.add_argument("--same-cells", action="store_true", help="fail if the router added or removed a cell")
    command.set_defaults(run=splice)
    command = commands.add_parser("lengths", help="signal wire length by layer")
    command.add_argument("layout")
    command.add_argument("--nets", help="only the nets in this list, one a line")
    command.set_defaults(run=lengths)
    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
