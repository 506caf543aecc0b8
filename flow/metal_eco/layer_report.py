#!/usr/bin/env python3
"""Wires and vias of a database against its base, layer by layer.

    layer_report.py BASE.def FINAL.def TECH.lef 'KEPT LAYERS' > REPORT

A shape is a wire segment, a patch or a via of a net, regular or special, keyed by its net, its layer and its
exact coordinates, so a shape that moved counts once as removed and once as added. A via counts on its cut layer
and on both metal layers that it joins, as in the sign-off command's frozen check, so a new via onto a cell's pin
changes M1. The report gives, for every
layer, the shapes of the base, those of the final database, those only in the base and those only in the final
one. It fails when a kept layer differs in any shape, or when either file cannot be read in full.
"""
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires  # noqa: E402


def layer_order(layer):
    return (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0] == "V")


def main():
    base_path, final_path, tech_lef, kept = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split()
    base = def_wires.layer_shapes(open(base_path).read(), tech_lef)
    final = def_wires.layer_shapes(open(final_path).read(), tech_lef)
    removed = base - final
    added = final - base
    count = lambda shapes: collections.Counter(key[0] for key in shapes.elements())
    base_count, final_count, removed_count, added_count = map(count, (base, final, removed, added))
    layers = sorted(set(base_count) | set(final_count) | set(kept), key=layer_order)

    print(f"# shapes by layer: base {base_path}, final {final_path}")
    print(f"{'layer':6} {'base':>8} {'final':>8} {'only base':>10} {'only final':>11}  verdict")
    changed = []
    failed = []
    for layer in layers:
        differs = removed_count[layer] + added_count[layer] > 0
        verdict = "changed" if differs else "unchanged"
        if layer in kept:
            verdict += ", kept: " + ("FAIL" if differs else "pass")
            if differs:
                failed.append(layer)
        if differs:
            changed.append(layer)
        print(f"{layer:6} {base_count[layer]:8d} {final_count[layer]:8d} {removed_count[layer]:10d} "
              f"{added_count[layer]:11d}  {verdict}")
    nets = sorted({key[2] for key in removed.elements()} | {key[2] for key in added.elements()})
    print(f"layers changed: {' '.join(changed) or 'none'}")
    print(f"layers unchanged: {' '.join(layer for layer in layers if layer not in changed)}")
    print(f"nets whose wiring changed: {len(nets)}")
    for name in nets:
        print(f"  {name}")
    if failed:
        print(f"FAIL layer check: kept layers changed: {' '.join(failed)}")
        sys.exit(1)
    print(f"PASS layer check: kept layers unchanged: {' '.join(kept)}")


if __name__ == "__main__":
    main()
