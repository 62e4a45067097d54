import argparse
import json
import re
import sys

from prune_wires import parse_element

NET = re.compile(r"\n    - (\S+) (.*?);(?=\n)", re.S)


def nets_of(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS") + 1
    nets = {}
    for match in NET.finditer(text, start, end):
        head, _, routed = match.group(2).partition("+ ROUTED")
        statements = [s.strip() for s in re.split(r"\n\s*NEW ", routed)] if routed else []
        nets[match.group(1)] = (head, statements, match.span(2))
    return nets


def normal(statement):
    return " ".join(statement.split())


def layers_of(statement):
    """Masks that a statement draws on: a via draws its cut and a pad on each of its metals."""
    layers = set()
    for element in parse_element(statement):
        layers.add(element.layer)
        layers.update(element.layers)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("final_def")
    parser.add_argument("--held", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    held = set(args.held.split(","))
    base = nets_of(open(args.base_def).read())
    final = nets_of(open(args.final_def).read())
    changed_layers = {}
    rerouted = []
    held_faults = []
    for net in sorted(set(base) | set(final)):
        before_head, before, _ = base.get(net, ("", [], None))
        after_head, after, _ = final.get(net, ("", [], None))
        before = {normal(s) for s in before}
        after = {normal(s) for s in after}
        if before == after and before_head.split() == after_head.split():
            continue
        rerouted.append(net)
        for statement in before ^ after:
            for layer in layers_of(statement):
                changed_layers.setdefault(layer, set()).add(net)
                if layer in held:
                    held_faults.append(f"{net} {layer}: {statement}")

    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    summary = {
        "nets_rerouted": rerouted,
        "masks_changed": [layer for layer in order if layer in changed_layers],
        "nets_by_mask": {layer: len(changed_layers[layer]) for layer in order if layer in changed_layers},
        "held": sorted(held, key=order.index),
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"{len(rerouted)} nets rerouted; masks changed: {' '.join(summary['masks_changed'])}")
    for layer in summary["masks_changed"]:
        print(f"  {layer}: {summary['nets_by_mask'][layer]} nets")
    if held_faults:
        print(f"{len(held_faults)} statements differ on held layers, for example:")
        for line in held_faults[:10]:
            print("  " + line)
        sys.exit(1)


if __name__ == "__main__":
    main()
