"""Wiring of the ECO layout against release 1.0, net by net and layer by layer.

Usage: eco1_layers.py START.def FINAL.def REPORT.txt CHANGED_NETS.txt...

A net's wiring is the set of its routed segments and vias as the DEF gives them. Fails when a net that the ECO did
not list as changed has different wiring, or when a listed net lost its wires.
"""
import re
import sys
from collections import Counter


def wiring(path):
    text = open(path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    nets = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
        name, body = match.group(1).replace("\\", ""), match.group(2)
        shapes = set()
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", body)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            shapes.add((layer, " ".join(w for w in words[1:] if not w.startswith("+"))))
        nets[name] = shapes
    return nets


def main():
    start_def, final_def, report_file = sys.argv[1:4]
    start = wiring(start_def)
    final = wiring(final_def)
    listed = set()
    for changed_file in sys.argv[4:]:
        listed |= {line.strip().replace("\\", "") for line in open(changed_file) if line.strip()}
    rerouted, unexpected, lost = [], [], []
    layers = Counter()
    for name in sorted(set(start) | set(final)):
        before, after = start.get(name, set()), final.get(name, set())
        if before == after:
            continue
        rerouted.append(name)
        for layer, _ in before ^ after:
            layers[layer] += 1
        if name not in listed:
            unexpected.append(name)
    for name in sorted(listed):
        if name in final and not final[name] and start.get(name):
            lost.append(name)
    lines = [f"nets compared: {len(set(start) | set(final))}",
             f"nets with changed wiring: {len(rerouted)}",
             f"of them not listed as changed by the ECO: {len(unexpected)}",
             f"listed nets left without wires: {len(lost)}",
             "changed shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))]
    lines += [f"unexpected: {name}" for name in unexpected[:50]]
    lines += [f"unwired: {name}" for name in lost[:50]]
    open(report_file, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    if unexpected or lost:
        sys.exit("eco1_layers: wiring changed outside the ECO's nets, or a changed net has no wires")


if __name__ == "__main__":
    main()
