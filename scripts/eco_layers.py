#!/usr/bin/env python3
"""Layers, nets and cells that a metal-only ECO changed against its base, from the two DEFs.

    python3 scripts/eco_layers.py BASE.def ECO.def SPARES.txt

SPARES.txt lists the spares that the ECO used (name, master, x, y, distance from the register
port in um), as the ECO stage writes it. Fails if a component differs in master, place or
orientation, or if the two DEFs have different units or die.
"""

import re
import sys
from collections import Counter, defaultdict


def sections(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1)
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1).strip()
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[words[1]] = (words[2], place.groups() if place else None)
    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in body.split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        routing = entry.split("+ ROUTED", 1)
        segments = set()
        if len(routing) == 2:
            for segment in re.split(r"\bNEW\b", routing[1]):
                segment = " ".join(segment.split())
                if segment:
                    segments.add(segment)
        pins = set(re.findall(r"\( (\S+) (\S+) \)", routing[0]))
        nets[words[1]] = (pins, segments)
    return units, die, components, nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_units, base_die, base_cells, base_nets = sections(sys.argv[1])
    eco_units, eco_die, eco_cells, eco_nets = sections(sys.argv[2])
    print(f"eco-layers: base {sys.argv[1]}, ECO {sys.argv[2]}")
    if (base_units, base_die) != (eco_units, eco_die):
        sys.exit("eco-layers: FAIL, the DEFs differ in units or die")

    # Cells: the same masters in the same places, a renamed spare matched by master and place
    base_by_place = {(master, place): name for name, (master, place) in base_cells.items()}
    eco_by_place = {(master, place): name for name, (master, place) in eco_cells.items()}
    moved = sorted(set(base_by_place) ^ set(eco_by_place))
    renamed = sorted((base_by_place[key], eco_by_place[key]) for key in base_by_place
                     if key in eco_by_place and base_by_place[key] != eco_by_place[key])
    print(f"eco-layers: {len(base_cells)} cells in the base, {len(eco_cells)} in the ECO, "
          f"{len(moved)} masters or places changed, {len(renamed)} renamed")
    for old, new in renamed:
        print(f"eco-layers: renamed {old} to {new}")

    # A via's name gives the metals that its cut joins
    def via_layer(word):
        match = re.match(r"^VIA(\d)(\d)", word) or re.match(r"^M(\d)M(\d)", word)
        return f"V{match.group(1)}" if match else None

    # Nets whose wires changed, and the layers of the changed segments
    changed = []
    layer_count = Counter()
    for name in sorted(set(base_nets) | set(eco_nets)):
        base_pins, base_segments = base_nets.get(name, (set(), set()))
        eco_pins, eco_segments = eco_nets.get(name, (set(), set()))
        if base_segments == eco_segments and base_pins == eco_pins:
            continue
        changed.append(name)
        for segment in base_segments ^ eco_segments:
            words = segment.split()
            if words:
                layer_count[words[0]] += 1
            for word in words:
                if via_layer(word):
                    layer_count[via_layer(word)] += 1
    print(f"eco-layers: {len(changed)} nets changed in pins or wires")
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    for layer in sorted(layer_count, key=lambda layer: order.index(layer) if layer in order else 99):
        print(f"eco-layers: {layer:3s} {layer_count[layer]} segments or vias added or removed")
    print(f"eco-layers: masks changed: {', '.join(sorted(layer_count, key=lambda layer: order.index(layer) if layer in order else 99))}")
    for name in changed:
        print(f"eco-layers: net {name}")

    # Spares used, by kind, with their distance from the register port
    kinds = Counter()
    farthest = defaultdict(float)
    for line in open(sys.argv[3]):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"eco-layers: FAIL, unparsed spare line: {line.strip()}")
        kind = re.match(r"^spare_\d+_([a-z0-9]+)_\d+$", words[0]).group(1)
        kinds[kind] += 1
        farthest[kind] = max(farthest[kind], float(words[4]))
    for kind in sorted(kinds):
        print(f"eco-layers: spares {kind:6s} {kinds[kind]} used, farthest {farthest[kind]:.1f} um from the register port")
    print(f"eco-layers: {sum(kinds.values())} spares used")
    if moved:
        for key in moved[:10]:
            print(f"eco-layers: changed cell {key}")
        sys.exit("eco-layers: FAIL, cells changed master or place")
    print("eco-layers: PASS")


if __name__ == "__main__":
    main()
