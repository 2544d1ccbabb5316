"""Wiring of the ECO layout against release 1.0, net by net and layer by layer.

Usage: eco1_layers.py [--whole | --clock-held] START.def FINAL.def REPORT.txt CHANGED_NETS.txt...

A net's wiring is its geometry as the DEF gives it: segments' centre lines merged per layer and track, vias by
name and place, and patches, whatever the order and split of the DEF's paths (widths, end extensions and taper
rules are not compared). Fails when a listed net lost its
wires, and, unless --whole says that every signal net was routed again (the fallback route, or the route that
keeps the clock nets' wires in place), when a net that the ECO did not list as changed has different wiring; with
--whole such nets are counted, not failed, and so are changed clock nets. --clock-held
(every signal net routed again but the clock nets, whose wires are held) counts the other nets as --whole does, and
fails when a clock net (USE CLOCK) that the ECO did not list as changed has different wiring.
"""
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import route_held  # noqa: E402  (the DEF reader of the ECO's route stages)


VIA_NAME = re.compile(r"^VIA(\d)(\d)$")


def merge(intervals):
    """Overlapping or touching intervals of one line merged."""
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(interval) for interval in merged]


def geometry(clauses):
    """A net's wiring as geometry, independent of how the DEF orders and splits its paths: the centre lines of its
    segments merged per layer and track, its vias by name and place, and its patches. Widths, end extensions and
    taper rules are not compared."""
    lines = {}
    shapes = set()
    for clause in clauses:
        layer, last = None, None
        for op in route_held.wire_ops(clause):
            if op[0] == "path":
                layer, last = op[1], None
            elif op[0] == "point":
                point = (op[1], op[2])
                if last is not None and point != last:
                    if point[0] == last[0]:
                        key = (layer, "x", point[0])
                        lines.setdefault(key, []).append(tuple(sorted((last[1], point[1]))))
                    elif point[1] == last[1]:
                        key = (layer, "y", point[1])
                        lines.setdefault(key, []).append(tuple(sorted((last[0], point[0]))))
                    else:
                        raise ValueError(f"diagonal segment on {layer}: {last} to {point}")
                last = point
            elif op[0] == "via":
                match = VIA_NAME.match(op[1])
                if match is None or last is None:
                    raise ValueError(f"via {op[1]} is not a VIAij cut or has no point")
                shapes.add(("via", op[1], last))
                low, high = f"M{match.group(1)}", f"M{match.group(2)}"
                if layer not in (low, high):
                    raise ValueError(f"via {op[1]} on layer {layer}")
                layer = high if layer == low else low
            elif op[0] == "rect":
                x, y = last
                shapes.add(("rect", layer, x + op[1], y + op[2], x + op[3], y + op[4]))
    for (layer, axis, position), intervals in lines.items():
        for low, high in merge(intervals):
            shapes.add(("wire", layer, axis, position, low, high))
    return frozenset(shapes)


def shape_layer(shape):
    return f"V{shape[1][3:5]}" if shape[0] == "via" else shape[1]


def wiring(path, clocks):
    nets = {}
    for name, tokens in route_held.read_def(path)["NETS"].items():
        head, clauses = route_held.split_net(tokens)
        if "USE" in head and head[head.index("USE") + 1] == "CLOCK":
            clocks.add(name)
        nets[name] = geometry(clauses)
    return nets


def main():
    args = sys.argv[1:]
    clock_held = args[:1] == ["--clock-held"]
    whole = clock_held or args[:1] == ["--whole"]
    if whole:
        args = args[1:]
    start_def, final_def, report_file = args[:3]
    clocks = set()
    start = wiring(start_def, clocks)
    final = wiring(final_def, clocks)
    listed = set()
    for changed_file in args[3:]:
        listed |= {line.strip().replace("\\", "") for line in open(changed_file) if line.strip()}
    rerouted, unexpected, lost = [], [], []
    layers = Counter()
    for name in sorted(set(start) | set(final)):
        before, after = start.get(name, set()), final.get(name, set())
        if before == after:
            continue
        rerouted.append(name)
        for shape in before ^ after:
            layers[shape_layer(shape)] += 1
        if name not in listed:
            unexpected.append(name)
    for name in sorted(listed):
        if name in final and not final[name] and start.get(name):
            lost.append(name)
    clock_changed = [name for name in rerouted if name in clocks]
    clock_unexpected = [name for name in clock_changed if name not in listed]
    route = ("every signal net routed again, clock nets held" if clock_held
             else "every signal net routed again" if whole else "changed nets only")
    lines = [f"route: {route}",
             f"nets compared: {len(set(start) | set(final))}",
             f"nets with changed wiring: {len(rerouted)}",
             f"of them not listed as changed by the ECO: {len(unexpected)}",
             f"listed nets left without wires: {len(lost)}",
             "changed shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
             f"clock nets: {len(clocks)}, with changed wiring: {len(clock_changed)}, of them not listed as changed "
             f"by the ECO: {len(clock_unexpected)}"]
    lines += [f"changed clock net{'' if name in listed else ' outside the list'}: {name}"
              for name in clock_changed[:50]]
    lines += [f"{'outside the list' if whole else 'unexpected'}: {name}" for name in unexpected[:50]]
    lines += [f"unwired: {name}" for name in lost[:50]]
    open(report_file, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))
    if clock_held and clock_unexpected:
        sys.exit("eco1_layers: clock nets outside the ECO's list changed their wiring")
    if lost or (unexpected and not whole):
        sys.exit("eco1_layers: wiring changed outside the ECO's nets, or a changed net has no wires")


if __name__ == "__main__":
    main()
