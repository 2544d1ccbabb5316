"""Wiring of the ECO layout against release 1.0, net by net and layer by layer.

Usage: eco1_layers.py [--whole] START.def FINAL.def REPORT.txt CHANGED_NETS.txt...

A net's wiring is the set of its routed segments and vias as the DEF gives them. Fails when a listed net lost its
wires, and, unless --whole says that every signal net was routed again (the fallback route), when a net that the
ECO did not list as changed has different wiring; with --whole such nets are counted, not failed.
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
    args = sys.argv[1:]
    whole = args[:1] == ["--whole"]
    if whole:
        args = args[1:]
    start_def, final_def, report_file = args[:3]
    start = wiring(start_def)
    final = wiring(final_def)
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
        for layer, _ in before ^ after:
            layers[layer] += 1
        if name not in listed:
            unexpected.append(name)
    for name in sorted(listed):
        if name in final and not final[name] and start.get(name):
            lost.append(name)
    lines = [f"route: {'every signal net routed again (fallback)' if whole else 'changed nets only'}",
             f"nets compared: {len(set(start) | set(final))}",
             f"nets with changed wiring: {len(rerouted)}",
             f"of them not listed as changed by the ECO: {len(unexpected)}",
             f"listed nets left without wires: {len(lost)}",
             "changed shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))]
    lines += [f"{'outside the list' if whole else 'unexpected'}: {name}" for name in unexpected[:50]]
    lines += [f"unwired: {name}" for name in lost[:50]]
    open(report_file, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    if lost or (unexpected and not whole):
        sys.exit("eco1_layers: wiring changed outside the ECO's nets, or a changed net has no wires")


if __name__ == "__main__":
    main()
