#!/usr/bin/env python3
# ============================================================================
# eco_layers.py   Metal and via layers that the revision changes
# ============================================================================
"""Compares the routing of two finished layouts, net by net and layer by
layer, from their DEF files: the base's and the revision's. Each routing
element (a wire with its points, a via, a patch) counts on the layers that
it draws: a wire or patch on its own layer, a via on its cut layer and on
the two metals that enclose it. A net whose pins the revision changed
(--changed, the ECO stage's list) or that only one layout has is a changed
net; any other net whose elements differ is an unchanged net that the
router moved. The special nets (the supply grid) are compared as a whole.

Usage: eco_layers.py BASE.def REVISION.def --changed eco_nets.txt --output FILE
"""

import argparse
import collections
import re
import sys

ELEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+")


def read_def(path):
    """Via layers, routed elements of each net, and the special nets' text."""
    vias = {}
    nets = {}
    special = []
    section = None
    current = None
    text = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("VIAS "):
                    section = "VIAS"
                elif stripped.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped == "END " + section:
                if section == "NETS" and current is not None:
                    nets[current] = " ".join(text)
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"- (\S+)", stripped)
                if match:
                    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", stripped)
                    if layers:
                        vias[match.group(1)] = list(layers.groups())
                    else:
                        vias[match.group(1)] = sorted(set(re.findall(r"\+ RECT (\S+)", stripped)))
            elif section == "SPECIALNETS":
                special.append(stripped)
            elif section == "NETS":
                if stripped.startswith("- "):
                    if current is not None:
                        nets[current] = " ".join(text)
                    current = stripped.split()[1]
                    text = [stripped]
                else:
                    text.append(stripped)
    if not nets:
        sys.exit(f"{path}: no NETS section was read")
    return vias, nets, special


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        low, high = match.groups()
        return [f"M{low}", f"V{low}", f"M{high}"]
    sys.exit(f"via {name} is neither defined in the DEF nor named VIAnm")


def elements(net_text, vias):
    """Routed elements of one net, each with the layers that it draws."""
    parts = ELEMENT.split(net_text)[1:]
    found = collections.Counter()
    layers_of = {}
    for part in parts:
        part = part.rstrip(" ;").strip()
        part = re.sub(r"\s*\+ USE \S+.*$", "", part)
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        layers = set()
        depth = 0
        rest = tokens[1:]
        has_shape = False
        index = 0
        while index < len(rest):
            token = rest[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif depth == 0:
                if token == "RECT":
                    has_shape = True
                elif token in ("MASK", "VIRTUAL", "TAPER", "STYLE", "TAPERRULE"):
                    index += 1
                elif not re.match(r"^-?\d+$", token) and token != "*":
                    layers.update(via_layers(token, vias))
            index += 1
        points = part.count("(") - part.count("RECT")
        if points >= 2 or has_shape or not layers:
            layers.add(layer)
        key = " ".join(tokens)
        found[key] += 1
        layers_of[key] = layers
    return found, layers_of


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.changed) as changed_file:
        changed = {line.strip() for line in changed_file if line.strip()}
    if not changed:
        sys.exit(f"{args.changed} lists no net")

    base_vias, base_nets, base_special = read_def(args.base)
    revision_vias, revision_nets, revision_special = read_def(args.revision)

    by_layer_changed = collections.Counter()
    by_layer_moved = collections.Counter()
    shapes_changed = collections.Counter()
    shapes_moved = collections.Counter()
    moved_nets = 0
    changed_nets = 0
    for name in sorted(set(base_nets) | set(revision_nets)):
        old, old_layers = elements(base_nets.get(name, ""), base_vias)
        new, new_layers = elements(revision_nets.get(name, ""), revision_vias)
        difference = (old - new) + (new - old)
        if not difference:
            continue
        layers = set()
        for key, count in difference.items():
            element_layers = old_layers.get(key) or new_layers.get(key)
            layers.update(element_layers)
            for layer in element_layers:
                if name in changed or name not in base_nets or name not in revision_nets:
                    shapes_changed[layer] += count
                else:
                    shapes_moved[layer] += count
        if name in changed or name not in base_nets or name not in revision_nets:
            changed_nets += 1
            by_layer_changed.update(layers)
        else:
            moved_nets += 1
            by_layer_moved.update(layers)

    special_same = base_special == revision_special

    def layer_key(layer):
        match = re.match(r"([MV])(\d+)", layer)
        return (int(match.group(2)), match.group(1) == "M") if match else (99, layer)

    layers = sorted(set(by_layer_changed) | set(by_layer_moved), key=layer_key)
    lines = [
        f"Routing of {args.revision} against {args.base}, by layer",
        f"Changed nets (pins changed by the revision, or in one layout only) with new wiring: "
        f"{changed_nets} of {len(changed | (set(revision_nets) ^ set(base_nets)))}",
        f"Unchanged nets whose wiring the router moved: {moved_nets} of {len(base_nets)} nets of the base",
        f"Special nets (supply grid): {'identical' if special_same else 'DIFFERENT'}",
        "",
        f"{'layer':6} {'changed nets':>13} {'elements':>9} {'moved nets':>11} {'elements':>9}",
    ]
    for layer in layers:
        lines.append(f"{layer:6} {by_layer_changed[layer]:13d} {shapes_changed[layer]:9d} "
                     f"{by_layer_moved[layer]:11d} {shapes_moved[layer]:9d}")
    untouched = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 9)]
    untouched = sorted((layer for layer in untouched if layer not in layers), key=layer_key)
    lines.append("")
    lines.append("Layers without any change: " + (", ".join(untouched) if untouched else "none"))
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
