#!/usr/bin/env python3
"""DEF side of the held-wire ECO route: net wiring for the splice, and the held-net comparison."""

import argparse
import collections
import re
import sys

WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def key(name):
    return name.replace("\\", "")


def section(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index + 1
        elif start is not None and line.startswith(f"END {name}"):
            return lines[start:index]
    return None


def entries(lines):
    found = collections.OrderedDict()
    current = None
    for token in " ".join(lines).split():
        if current is None:
            if token != "-":
                raise ValueError(f"entry does not start with '-': {token}")
            current = []
            continue
        if token == ";":
            found[key(current[0])] = current
            current = None
        else:
            current.append(token)
    if current is not None:
        raise ValueError("last entry is not closed")
    return found


def read_def(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    parts = {}
    for name in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS"):
        body = section(lines, name)
        parts[name] = entries(body) if body is not None else collections.OrderedDict()
    return parts


def split_net(tokens):
    """Connections and other clauses, and the wiring clauses, of one NETS entry."""
    head, wiring = [], []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRE_TYPES:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            wiring.append(tokens[index + 1:end])
            index = end
        else:
            head.append(token)
            index += 1
    return head, wiring


def wire_ops(clause):
    """Encoder steps for one wiring clause: path, point, via and rect."""
    ops = []
    wire_type = clause[0]
    tokens = clause[1:]
    index = 0
    x = y = None
    expect_layer = True
    while index < len(tokens):
        token = tokens[index]
        if expect_layer:
            path = ["path", token, wire_type]
            index += 1
            if index < len(tokens) and tokens[index] == "TAPER":
                path.append("taper")
                index += 1
            elif index < len(tokens) and tokens[index] == "TAPERRULE":
                path += ["rule", tokens[index + 1]]
                index += 2
            ops.append(path)
            expect_layer = False
            continue
        if token == "NEW":
            expect_layer = True
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                ops.append(["point", x, y, int(values[2])])
            elif len(values) == 2:
                ops.append(["point", x, y])
            else:
                raise ValueError(f"bad point {values}")
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError("bad RECT")
            ops.append(["rect"] + [int(value) for value in tokens[index + 2:index + 6]])
            index += 7
        elif token in ("STYLE", "MASK", "VIRTUAL"):
            raise ValueError(f"{token} in net wiring is not handled")
        else:
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                raise ValueError(f"rotated via {token} {tokens[index + 1]} is not handled")
            ops.append(["via", token])
            index += 1
    return ops


def layer_lengths(clauses, lengths, vias):
    for clause in clauses:
        layer = None
        last = None
        for op in wire_ops(clause):
            if op[0] == "path":
                layer, last = op[1], None
            elif op[0] == "point":
                if last is not None:
                    lengths[layer] += abs(op[1] - last[0]) + abs(op[2] - last[1])
                last = (op[1], op[2])
            elif op[0] == "via":
                vias[op[1]] += 1


def tcl_word(value):
    text = str(value)
    return "{" + text + "}" if re.search(r"[\s\[\]{}$\\\";]", text) else text


def read_names(path):
    with open(path) as stream:
        return [line.rstrip("\n") for line in stream if line.strip()]


def command_wiring(args):
    nets = read_def(args.def_file)["NETS"]
    names = read_names(args.names)
    failed = 0
    with open(args.output, "w") as out:
        for index, name in enumerate(names):
            tokens = nets.get(key(name))
            if tokens is None:
                print(f"route_held: net {name} is not in {args.def_file}", file=sys.stderr)
                failed += 1
                continue
            _, wiring = split_net(tokens)
            if not wiring:
                print(f"route_held: net {name} has no wiring in {args.def_file}", file=sys.stderr)
                failed += 1
                continue
            out.write(f"net {index}\n")
            for clause in wiring:
                for op in wire_ops(clause):
                    out.write(" ".join(tcl_word(value) for value in op) + "\n")
    return 1 if failed else 0


def connections(head):
    """The (instance, pin) pairs of a NETS entry's connections, as a sorted list."""
    pairs = []
    index = 0
    while index < len(head):
        if head[index] == "(":
            close = head.index(")", index)
            values = head[index + 1:close]
            if len(values) < 2:
                raise ValueError(f"bad connection {values}")
            pairs.append((key(values[0]), values[1]))
            index = close + 1
        elif head[index] == "+":
            break
        else:
            index += 1
    return sorted(pairs)


def placement(tokens):
    """Master, status, origin and orientation of a COMPONENTS entry."""
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            return (tokens[1], tokens[index + 2], tokens[index + 3], tokens[index + 5])
    return (tokens[1], None)


def command_restore(args):
    """Clock nets of the current DEF that keep the released wiring: same connections, same cells in the same
    places, and wiring in the released DEF."""
    released = read_def(args.released)
    current = read_def(args.current)
    kept = []
    refused = collections.Counter()
    for name in read_names(args.names):
        tokens = current["NETS"].get(key(name))
        before = released["NETS"].get(key(name))
        if tokens is None:
            raise ValueError(f"net {name} is not in {args.current}")
        if before is None:
            refused["not in the released layout"] += 1
            continue
        head, _ = split_net(tokens)
        old_head, old_wiring = split_net(before)
        if not old_wiring:
            refused["no released wiring"] += 1
            continue
        pairs = connections(head)
        if pairs != connections(old_head):
            refused["connections changed"] += 1
            continue
        cells = {inst for inst, _ in pairs if inst != "PIN"}
        if any(inst not in released["COMPONENTS"] or inst not in current["COMPONENTS"]
               or placement(released["COMPONENTS"][inst]) != placement(current["COMPONENTS"][inst])
               for inst in cells):
            refused["a cell changed or moved"] += 1
            continue
        kept.append(name)
    with open(args.output, "w") as out:
        out.write("".join(f"{name}\n" for name in kept))
    print(f"route_held: {len(kept)} nets keep the released wiring; refused: "
          + (", ".join(f"{reason} {count}" for reason, count in sorted(refused.items())) or "none"))
    return 0


def command_compare(args):
    before = read_def(args.before)
    after = read_def(args.after)
    routed = {key(name) for name in read_names(args.names)}
    faults = []
    lines = []

    held_before = {name: tokens for name, tokens in before["NETS"].items() if name not in routed}
    held_after = {name: tokens for name, tokens in after["NETS"].items() if name not in routed}
    missing = sorted(set(held_before) - set(held_after))
    extra = sorted(set(held_after) - set(held_before))
    changed = sorted(name for name in held_before if name in held_after and held_before[name] != held_after[name])
    wired = sum(1 for tokens in held_before.values() if split_net(tokens)[1])
    lines.append(f"held nets compared: {len(held_before)} ({wired} with wiring), identical: "
                 f"{len(held_before) - len(changed) - len(missing)}, changed: {len(changed)}, "
                 f"missing: {len(missing)}, new: {len(extra)}")
    for name in changed[:20]:
        lines.append(f"  changed held net: {name}")
    for name in missing[:20] + extra[:20]:
        lines.append(f"  held net only on one side: {name}")
    if changed or missing or extra:
        faults.append("held nets")

    pins_changed = []
    for name in sorted(routed):
        if name not in before["NETS"] or name not in after["NETS"]:
            pins_changed.append(name)
        elif split_net(before["NETS"][name])[0] != split_net(after["NETS"][name])[0]:
            pins_changed.append(name)
    lines.append(f"routed nets with the same connections on both sides: {len(routed) - len(pins_changed)} "
                 f"of {len(routed)}")
    for name in pins_changed[:20]:
        lines.append(f"  connections differ: {name}")
    if pins_changed:
        faults.append("routed net connections")

    for part in ("SPECIALNETS", "COMPONENTS", "PINS"):
        same = before[part] == after[part]
        lines.append(f"{part.lower()}: {len(before[part])} before, {len(after[part])} after, "
                     f"{'identical' if same else 'DIFFERENT'}")
        if not same:
            faults.append(part.lower())
    new_vias = sorted(set(after["VIAS"]) - set(before["VIAS"]))
    lines.append(f"vias: {len(before['VIAS'])} before, {len(after['VIAS'])} after"
                 + (f", new: {' '.join(new_vias[:10])}" if new_vias else ""))

    held_lengths = {}
    for side, nets in (("before", held_before), ("after", held_after)):
        lengths, vias = collections.Counter(), collections.Counter()
        for tokens in nets.values():
            layer_lengths(split_net(tokens)[1], lengths, vias)
        held_lengths[side] = (lengths, vias)
    routed_lengths, routed_vias = collections.Counter(), collections.Counter()
    for name in routed:
        if name in after["NETS"]:
            layer_lengths(split_net(after["NETS"][name])[1], routed_lengths, routed_vias)
    layers = sorted(set(held_lengths["before"][0]) | set(routed_lengths), key=lambda name: (len(name), name))
    lines.append(f"{'layer':<6} {'held before (dbu)':>18} {'held after (dbu)':>18} {'routed (dbu)':>14}")
    for layer in layers:
        lines.append(f"{layer:<6} {held_lengths['before'][0][layer]:>18} {held_lengths['after'][0][layer]:>18} "
                     f"{routed_lengths[layer]:>14}")
    via_names = sorted(set(held_lengths["before"][1]) | set(routed_vias))
    lines.append(f"{'via':<10} {'held before':>12} {'held after':>12} {'routed':>8}")
    for via in via_names:
        lines.append(f"{via:<10} {held_lengths['before'][1][via]:>12} {held_lengths['after'][1][via]:>12} "
                     f"{routed_vias[via]:>8}")

    lines.append("comparison: " + ("FAIL (" + ", ".join(faults) + ")" if faults else "PASS"))
    print("\n".join(lines))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wiring = commands.add_parser("wiring", help="encoder steps for the wiring of the named nets")
    wiring.add_argument("def_file")
    wiring.add_argument("names")
    wiring.add_argument("output")
    wiring.set_defaults(run=command_wiring)
    restore = commands.add_parser("restore", help="nets whose released wiring still fits their connections")
    restore.add_argument("released")
    restore.add_argument("current")
    restore.add_argument("names")
    restore.add_argument("output")
    restore.set_defaults(run=command_restore)
    compare = commands.add_parser("compare", help="held nets, special nets, components and pins before and after")
    compare.add_argument("before")
    compare.add_argument("after")
    compare.add_argument("names", help="nets routed by the ECO, one a line")
    compare.set_defaults(run=command_compare)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
