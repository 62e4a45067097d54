import argparse
import json
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VIAS = {"VIA12": ("M1", "M2", "V1"), "VIA23": ("M2", "M3", "V2"), "VIA34": ("M3", "M4", "V3"),
        "VIA45": ("M4", "M5", "V4"), "VIA56": ("M5", "M6", "V5"), "VIA67": ("M6", "M7", "V6"),
        "VIA78": ("M7", "M8", "V7"), "VIA89": ("M8", "M9", "V8")}
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 16, "M9": 16}


class Element:
    """One wire segment, patch or via of a net's routing, with the text that writes it."""

    def __init__(self, text, layer, kind, box, cut=None, layers=()):
        self.text = text
        self.layer = layer
        self.kind = kind
        self.box = box
        self.cut = cut
        self.layers = layers


def parse_point(token, previous):
    values = token.strip("() ").split()
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return x, y


def parse_element(text):
    body = " ".join(text.split())
    match = re.match(r"(M\d)\s+(TAPER\s+)?(.*)$", body)
    if not match:
        raise ValueError(f"unread routing element: {body}")
    layer, rest = match.group(1), match.group(3)
    points = re.findall(r"\([^)]*\)", rest)
    tail = re.sub(r"\([^)]*\)", "", rest).split()
    first = parse_point(points[0], (0, 0))
    if tail[:1] == ["RECT"]:
        dx0, dy0, dx1, dy1 = (int(v) for v in points[1].strip("() ").split())
        box = (first[0] + dx0, first[1] + dy0, first[0] + dx1, first[1] + dy1)
        return [Element(text, layer, "patch", box)]
    elements = []
    if len(points) == 2:
        second = parse_point(points[1], first)
        half = HALF_WIDTH[layer]
        box = (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
               max(first[0], second[0]) + half, max(first[1], second[1]) + half)
        elements.append(Element(text, layer, "wire", box))
        end = second
    elif len(points) == 1:
        end = first
    else:
        raise ValueError(f"unread routing element: {body}")
    if tail:
        name = tail[0]
        if name not in VIAS:
            raise ValueError(f"unknown via {name} in: {body}")
        bottom, top, cut = VIAS[name]
        point_box = (end[0], end[1], end[0], end[1])
        elements.append(Element(text, cut, "via", point_box, cut=cut, layers=(bottom, top)))
    return elements


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def touches(a, b):
    if a.kind == "via" and b.kind == "via":
        return False
    if a.kind == "via" or b.kind == "via":
        via, metal = (a, b) if a.kind == "via" else (b, a)
        return metal.layer in via.layers and overlaps(via.box, metal.box)
    return a.layer == b.layer and overlaps(a.box, b.box)


def prune_net(statements, removed_pins, kept_pins, held):
    """Returns the statements left once the wiring that only reached the removed pins is cut."""
    groups = []
    for statement in statements:
        groups.append(parse_element(statement))
    elements = [element for group in groups for element in group]
    neighbours = {id(e): [f for f in elements if f is not e and touches(e, f)] for e in elements}

    def is_held(element):
        return element.layer in held

    def at_pin(element, pins):
        for x0, y0, x1, y1, layers in pins:
            box = (x0, y0, x1, y1)
            if not overlaps(element.box, box):
                continue
            if element.kind == "via" and element.layers[0] in layers or element.layer in layers:
                return True
        return False

    protected = {id(e) for e in elements if is_held(e) or any(is_held(f) for f in neighbours[id(e)])}
    removed = set()
    # The via onto a removed pin goes even where a trunk runs on over the pin, and the peeling starts there.
    work = []
    for element in elements:
        if at_pin(element, removed_pins) and element.kind == "via" and not at_pin(element, kept_pins):
            removed.add(id(element))
            work.extend(neighbours[id(element)])
    while work:
        element = work.pop()
        if id(element) in removed or id(element) in protected or at_pin(element, kept_pins):
            continue
        live = [f for f in neighbours[id(element)] if id(f) not in removed and f.kind != "patch"]
        if len(live) > 1:
            continue
        removed.add(id(element))
        work.extend(f for f in neighbours[id(element)] if id(f) not in removed)
    for element in elements:
        if element.kind == "patch" and id(element) not in protected:
            if all(id(f) in removed for f in neighbours[id(element)]):
                removed.add(id(element))

    kept = []
    for statement, group in zip(statements, groups):
        left = [e for e in group if id(e) not in removed]
        if len(left) == len(group):
            kept.append(statement)
        elif left:
            raise ValueError(f"a statement would be split: {' '.join(statement.split())}")
    return kept, len(statements) - len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("pins", help="JSON: net -> {pins: [[inst, pin, new net]], removed: [boxes], kept: [boxes]}")
    parser.add_argument("def_out")
    parser.add_argument("--held", required=True, help="held layers and cuts, comma separated")
    args = parser.parse_args()

    held = set(args.held.split(","))
    pins = json.load(open(args.pins))
    text = open(args.def_in).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS") + 1
    section = text[start:end]

    cut_count = 0
    arriving = {}
    for net, boxes in pins.items():
        match = re.search(r"\n    - " + re.escape(net) + r" (.*?);(?=\n)", section, re.S)
        if not match:
            sys.exit(f"net {net} not found in {args.def_in}")
        head, routed = match.group(1).split("+ ROUTED", 1)
        for inst, pin, destination in boxes["pins"]:
            entry = f"( {inst} {pin} )"
            if entry not in head:
                sys.exit(f"net {net} has no pin {inst}/{pin}")
            head = head.replace(entry + " ", "", 1) if entry + " " in head else head.replace(entry, "", 1)
            if destination:
                arriving.setdefault(destination, []).append(entry)
        statements = [s.strip() for s in re.split(r"\n\s*NEW ", routed)]
        kept, count = prune_net(statements, boxes["removed"], boxes["kept"], held)
        if count == 0:
            sys.exit(f"net {net}: no wiring reached the removed pins")
        cut_count += count
        new_body = head + "+ ROUTED " + "\n      NEW ".join(kept) + " "
        section = section[:match.start(1)] + new_body + section[match.end(1):]
        print(f"{net}: {count} of {len(statements)} routing statements cut")

    # Moved pins join their new nets, which have no wiring yet.
    added = 0
    for net, entries in sorted(arriving.items()):
        match = re.search(r"\n    - " + re.escape(net) + r" (.*?);(?=\n)", section, re.S)
        if match:
            body = " ".join(entries) + " " + match.group(1)
            section = section[:match.start(1)] + body + section[match.end(1):]
        else:
            section += f"    - {net} " + " ".join(entries) + " + USE SIGNAL ;\n"
            added += 1
        print(f"{net}: {len(entries)} pins join")
    count_match = re.match(r"\nNETS (\d+) ;", section)
    section = f"\nNETS {int(count_match.group(1)) + added} ;" + section[count_match.end():]
    open(args.def_out, "w").write(text[:start] + section + text[end:])
    print(f"cut {cut_count} routing statements on {len(pins)} nets")


if __name__ == "__main__":
    main()
