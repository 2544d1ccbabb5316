"""Functional patch of the released netlist from the resynthesized RTL.

Usage: eco1_patch.py RELEASED.v RELEASED.def NEW.v DELTA.v OUT_DIR

Registers keep their names in both netlists, gates and nets do not. Every net is simulated with random words
over the registers', macros' and ports' outputs, with scan_en at 0. A register whose next state differs, or
that the released netlist lacks, takes its fan-in cone from the new netlist, which is copied down to the first
nets whose words equal a released net's. Released gates that then drive nothing are removed.

Writes OUT_DIR/edits.tcl (the edits as OpenROAD commands), OUT_DIR/patch.json (what was found) and
OUT_DIR/patch.txt (a summary).
"""
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco1_netlist import MASK, WIDTH, Library, Netlist, Simulator, kit_liberty  # noqa: E402

LIBERTY = kit_liberty(("L", "R"))

REGISTER_DATA = {"D"}
SPARE_PATTERN = re.compile(r"^spare_r\d+_c\d+_")
# words with fewer ones or zeros than this are too rare to match on
MIN_SPREAD = 48
SPARE_REACH_UM = 12.0
PLACE_FANOUT = 16
PREFIX = "eco1"


def positions(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            found[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return found


def spread_ok(word):
    ones = bin(word).count("1")
    return MIN_SPREAD <= ones <= WIDTH - MIN_SPREAD


def main():
    released_v, released_def, new_v, delta_v, out_dir = sys.argv[1:6]
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    random.seed(20261222)
    library = Library(LIBERTY)
    old = Netlist(released_v, library)
    new = Netlist(new_v, library)
    place = positions(released_def) if released_def != "-" else {}

    variables = {}
    scan_off = {"scan_en": 0}
    old_sim = Simulator(old, variables, scan_off)
    new_sim = Simulator(new, variables, scan_off)

    def registers(netlist):
        return {name for name, (master, _) in netlist.instances.items()
                if master in library.sequential and not master.startswith("fakeregfile") and not master.startswith("ICG")}

    old_registers = registers(old)
    new_registers = registers(new)

    # registers that synthesis left unnamed are paired in order; their next states are compared below
    unnamed = re.compile(r"^_(\d+)_$")
    old_unnamed = sorted((n for n in old_registers - new_registers if unnamed.match(n)), key=lambda n: int(n[1:-1]))
    new_unnamed = sorted((n for n in new_registers - old_registers if unnamed.match(n)), key=lambda n: int(n[1:-1]))
    if len(old_unnamed) == len(new_unnamed):
        for old_name, new_name in zip(old_unnamed, new_unnamed):
            old.rename_instance(old_name, f"unnamed:{old_name}")
            new.rename_instance(new_name, f"unnamed:{old_name}")
        old_registers = registers(old)
        new_registers = registers(new)

    # registers whose next state differs, and new ones
    changed, added = [], []
    for name in sorted(new_registers):
        master, pins = new.instances[name]
        if name not in old_registers:
            added.append(name)
            continue
        old_master, old_pins = old.instances[name]
        for pin in sorted(pins):
            if pin not in library.inputs[master] or pin in ("CLK", "SE", "SI"):
                continue
            if pin not in old_pins:
                raise SystemExit(f"eco1_patch: {name} has no pin {pin} in the released netlist")
            if new_sim.value(pins[pin]) != old_sim.value(old_pins[pin]):
                changed.append(name)
                break
    if any(name.startswith("unnamed:") for name in changed + added):
        raise SystemExit("eco1_patch: a register that synthesis left unnamed changed")
    removed_registers = sorted(name for name in old_registers - new_registers if not SPARE_PATTERN.match(name))

    # released nets by their words, gate outputs of logic only
    by_word = {}
    for net, (instance, pin) in old.driver.items():
        if instance == "" or SPARE_PATTERN.match(instance):
            continue
        master = old.instances[instance][0]
        if master in library.sequential and not master.startswith("DFF") and not master.startswith("SDF"):
            continue
        if master.startswith("TIE"):
            continue
        word = old_sim.value(net)
        by_word.setdefault(word, []).append(net)

    def location(net_name, netlist):
        driver = netlist.driver.get(net_name)
        if driver and driver[0] in place:
            return place[driver[0]]
        return None

    # copy cones from the new netlist
    copied = {}
    new_nets = {}
    reused = {}
    order = []

    def copy_net(net, anchor):
        """The released or copied net that carries the new netlist's net."""
        if net in new_nets:
            return new_nets[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            raise SystemExit(f"eco1_patch: constant {net} in a copied cone")
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco1_patch: net {net} has no driver in the new netlist")
        instance, pin = driver
        if instance == "":
            new_nets[net] = ("port", net)
            return new_nets[net]
        master = new.instances[instance][0]
        if master in library.sequential:
            if instance in old.instances:
                old_pins = old.instances[instance][1]
                if pin not in old_pins:
                    raise SystemExit(f"eco1_patch: {instance} ({master}) has no pin {pin} in the released netlist")
                new_nets[net] = ("released", old_pins[pin])
            else:
                new_nets[net] = ("added_register", instance, pin)
            return new_nets[net]
        word = new_sim.value(net)
        if master.startswith("TIE"):
            new_nets[net] = ("copy", net)
        elif word in by_word and spread_ok(word):
            candidates = by_word[word]
            if anchor is not None:
                candidates = sorted(candidates, key=lambda n: math.dist(location(n, old) or (1e9, 1e9), anchor))
            reused[net] = candidates[0]
            new_nets[net] = ("released", candidates[0])
            return new_nets[net]
        new_nets[net] = ("copy", net)
        if instance not in copied:
            copied[instance] = True
            _, pins = new.instances[instance]
            for input_pin in library.inputs[master]:
                if input_pin in pins:
                    copy_net(pins[input_pin], anchor)
            order.append(instance)
        return new_nets[net]

    targets = {}
    for name in changed + added:
        master, pins = new.instances[name]
        anchor = place.get(name)
        for pin in library.inputs[master]:
            if pin in ("CLK",) or pin not in pins:
                continue
            targets[(name, pin)] = copy_net(pins[pin], anchor)

    # copied instances and their nets
    def net_name(net):
        kind = new_nets[net]
        if kind[0] == "released":
            return kind[1]
        if kind[0] == "port":
            return kind[1]
        if kind[0] == "added_register":
            return f"{PREFIX}_{safe(kind[1])}_{kind[2]}"
        return f"{PREFIX}_net_{safe(net)}"

    instances = []
    for instance in order:
        master, pins = new.instances[instance]
        connections = {}
        for pin, net in pins.items():
            if pin in library.inputs[master]:
                connections[pin] = net_name(net) if net in new_nets else literal(net)
            else:
                connections[pin] = f"{PREFIX}_net_{safe(net)}"
        instances.append({"name": f"{PREFIX}_{safe(instance)}", "master": master, "pins": connections})

    added_registers = []
    for name in added:
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if pin == "CLK":
                connections[pin] = ("clock", net)
            elif pin in library.inputs[master]:
                connections[pin] = net_name(net) if net in new_nets else literal(net)
            else:
                connections[pin] = f"{PREFIX}_{safe(name)}_{pin}"
        added_registers.append({"name": name, "master": master, "pins": connections})

    rewired = []
    for name in changed:
        master, pins = new.instances[name]
        for pin in library.inputs[master]:
            if pin == "CLK" or pin not in pins:
                continue
            rewired.append({"instance": name, "pin": pin, "net": net_name(pins[pin])})

    # released gates that would drive nothing
    loads = {net: len(items) for net, items in old.loads.items()}
    dropped_loads = {}
    for item in rewired:
        old_net = old.instances[item["instance"]][1].get(item["pin"])
        if old_net is not None and old_net != item["net"]:
            dropped_loads.setdefault(old_net, 0)
            dropped_loads[old_net] += 1
    for net, count in dropped_loads.items():
        loads[net] = loads.get(net, 0) - count
    for instance in added_registers + instances:
        for pin, net in instance["pins"].items():
            if isinstance(net, str) and net in old.driver:
                loads[net] = loads.get(net, 0) + 1
    swept = []
    work = [net for net, count in loads.items() if count == 0 and net in dropped_loads]
    seen = set()
    while work:
        net = work.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] in seen:
            continue
        instance = driver[0]
        master, pins = old.instances[instance]
        if master in library.sequential or SPARE_PATTERN.match(instance):
            continue
        outputs = [pins[p] for p in pins if p not in library.inputs[master]]
        if any(loads.get(n, 0) > 0 for n in outputs):
            continue
        seen.add(instance)
        swept.append(instance)
        for pin, source in pins.items():
            if pin in library.inputs[master]:
                loads[source] = loads.get(source, 0) - 1
                if loads[source] == 0:
                    work.append(source)

    estimate = {"copied_gates": len(instances), "reused_nets": len(reused), "swept_gates": len(swept)}
    if removed_registers:
        raise SystemExit("eco1_patch: the new netlist lacks released registers " + " ".join(removed_registers))
    edits = patch_with_delta(old, new, library, variables, changed, added, place, delta_v)
    edits["summary"]["cone_copy_estimate"] = estimate
    edits["summary"]["changed_registers"] = changed
    edits["summary"]["added_registers"] = added
    (out / "patch.json").write_text(json.dumps(edits, indent=1) + "\n")
    write_tcl(edits, out / "edits.tcl")
    summary = edits["summary"]
    masters = {}
    for instance in edits["instances"]:
        masters[instance["master"]] = masters.get(instance["master"], 0) + 1
    lines = [f"registers with a changed next state: {len(changed)}",
             f"registers added: {len(added)}",
             f"whole cone copy, for comparison: {estimate['copied_gates']} gates copied, "
             f"{estimate['reused_nets']} nets taken over, {estimate['swept_gates']} released gates swept",
             f"patch gates: {len(edits['instances'])} ({summary['spares_used']} of them spare cells), "
             f"flip-flops added: {len(edits['registers'])}, register inputs rewired: {len(edits['rewired'])}",
             f"core reset register: {summary['reset_register']}",
             f"next states equal to the resynthesized netlist: {summary['checked']} of {len(changed) + len(added)}",
             "patch gates by master: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items()))]
    lines += ["changed: " + name for name in changed]
    lines += ["added: " + name for name in added]
    (out / "patch.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))


CHANNELS = 4
SPARE_MASTERS = {"INV": "INVx2_ASAP7_75t_L", "BUF": "BUFx2_ASAP7_75t_L", "NAND2": "NAND2x1_ASAP7_75t_L",
                 "NOR2": "NOR2x1_ASAP7_75t_L", "AOI21": "AOI21x1_ASAP7_75t_L"}


def register_names(c):
    """The released registers behind the patch logic's inputs, as synthesis named them."""
    stream = f"g_channel[{c}].u_slot_stream"
    names = {"issued_n": [f"{stream}.issued_reg"]}
    for signal in ("write_tail", "write_head", "write_count", "read_head"):
        names[f"{signal}_n"] = [f"{stream}.{signal}[{k}]_reg" for k in range(2)]
    names["read_stamp_n"] = [f"{stream}.gen_read[{e}].stored[{k}]_reg" for e in range(4) for k in range(8)]
    names["window_head_number_n"] = [f"{stream}.window_head_number[{k}]_reg" for k in range(8)]
    # the walk's low five bits carry the name of the data address they form
    names["prefetch_number_n"] = [f"data_address[{7 * c + 2 + k}]_reg" if k < 5 else f"{stream}.prefetch_number[{k}]_reg"
                                  for k in range(8)]
    names["flush_n"] = ["g_channel[0].u_read_queue.link_flush_reg"]
    names["last_read_head_n"] = [f"{stream}.last_read_head[{k}]_reg" for k in range(2)]
    names["last_pair_n"] = [f"{stream}.last_pair_reg"]
    names["reads_placed_n"] = [f"{stream}.placed_after[0]_reg", f"{stream}.placed_after[29]_reg"]
    return names


# registers that the patch adds: the patch logic's output and the register's inverted output
ADDED = {"frontier_next": ("order_frontier", "frontier_n", 8), "placed_before_next": ("placed_before", "placed_before_n", 2)}


def patch_with_delta(old, new, library, variables, changed, added, place, delta_v):
    delta = Netlist(delta_v, library)
    old_sim = Simulator(old, variables, {"scan_en": 0})
    new_sim = Simulator(new, variables, {"scan_en": 0})

    def q(name):
        if name not in old.instances and name not in new.instances:
            raise SystemExit(f"eco1_patch: no register {name}")
        return old_sim.variable(("output", name, "QN"))

    def d_net(name):
        return old.instances[name][1]["D"]

    # the core reset: the register loaded from the reset synchronizer's first stage
    capture = q("u_core_reset_sync.capture_reg")
    reset_registers = [name for name, (master, pins) in old.instances.items()
                       if master in library.sequential and "D" in pins and old_sim.value(pins["D"]) == MASK ^ capture]
    if len(reset_registers) != 1:
        raise SystemExit(f"eco1_patch: core reset register not found ({reset_registers})")
    reset_register = reset_registers[0]

    instances, registers, rewired = [], [], []
    for c in range(CHANNELS):
        stream = f"g_channel[{c}].u_slot_stream"
        anchor = place.get(f"{stream}.write_ready_reg", (0.0, 0.0))
        bind = {}
        for port, names in register_names(c).items():
            for bit, name in enumerate(names):
                bind[(port, bit)] = old.instances[name][1]["QN"]
        for output, (register, port, width) in ADDED.items():
            for bit in range(width):
                bind[(port, bit)] = f"eco1_c{c}_{port}_{bit}"
        bind[("reset_n", 0)] = old.instances[reset_register][1]["QN"]
        pending = [f"{stream}.write_entry_pending[{e}][{k}]_reg" for e in range(3) for k in range(7)]
        for bit, name in enumerate(pending):
            bind[("pending_next_released", bit)] = d_net(name)
        bind[("ready_next_released", 0)] = d_net(f"{stream}.write_ready_reg")

        # the write taken this cycle, from the next state of the head
        for bit in range(2):
            bind[("write_head_next", bit)] = d_net(f"{stream}.write_head[{bit}]_reg")

        outputs = {}
        for bit, name in enumerate(pending):
            outputs[("pending_next", bit)] = (name, "D")
        outputs[("ready_next", 0)] = (f"{stream}.write_ready_reg", "D")
        for output, (register, port, width) in ADDED.items():
            for bit in range(width):
                outputs[(output, bit)] = (f"{stream}.{register}[{bit}]_reg", "D")

        def port_net(net):
            match = re.match(r"^(\w+)(?:\[(\d+)\])?$", net)
            if match and match.group(1) in {k[0] for k in bind} | {k[0] for k in outputs}:
                return match.group(1), int(match.group(2) or 0)
            return None

        prefix = f"eco1_c{c}_"
        for name, (master, pins) in delta.instances.items():
            connections = {}
            for pin, net in pins.items():
                key = port_net(net)
                if net in ("1'b0", "1'b1"):
                    raise SystemExit("eco1_patch: constant in the patch logic")
                if key in bind:
                    connections[pin] = bind[key]
                elif key in outputs:
                    connections[pin] = prefix + safe(f"{key[0]}_{key[1]}")
                else:
                    connections[pin] = prefix + safe(net)
            instances.append({"name": prefix + safe(name), "master": master, "pins": connections})
        for key, (register, pin) in outputs.items():
            net = prefix + safe(f"{key[0]}_{key[1]}")
            if key[0] in ADDED:
                clock = old.instances[f"{stream}.write_ready_reg"][1]["CLK"]
                registers.append({"name": register, "master": new.instances[register][0],
                                  "pins": {"CLK": clock, "D": net, "QN": f"eco1_c{c}_{ADDED[key[0]][1]}_{key[1]}"}})
            else:
                rewired.append({"instance": register, "pin": pin, "net": net, "released_net": old.instances[register][1][pin]})

    # the patched netlist, simulated against the resynthesized one
    patched_instances = dict(old.instances)
    for item in rewired:
        master, pins = patched_instances[item["instance"]]
        pins = dict(pins)
        pins[item["pin"]] = item["net"]
        patched_instances[item["instance"]] = (master, pins)
    for item in instances + registers:
        patched_instances[item["name"]] = (item["master"], item["pins"])
    patched = Netlist(None, library, patched_instances, old.ports)
    patched_sim = Simulator(patched, variables, {"scan_en": 0})
    checked = 0
    for name in changed + added:
        pins = new.instances[name][1]
        if patched_sim.value(patched.instances[name][1]["D"]) != new_sim.value(pins["D"]):
            raise SystemExit(f"eco1_patch: the patched next state of {name} differs from the resynthesized netlist")
        checked += 1
    patched_names = {item["instance"] for item in rewired} | {item["name"] for item in registers}
    missing = sorted(set(changed + added) - patched_names)
    extra = sorted(patched_names - set(changed + added))
    if missing or extra:
        raise SystemExit(f"eco1_patch: registers changed but not patched {missing}, patched but unchanged {extra}")

    spares_used = assign_places(instances, registers, old, place)
    return {"summary": {"checked": checked, "spares_used": spares_used,
                        "reset_register": reset_register},
            "instances": instances, "registers": registers, "rewired": rewired}


def assign_places(instances, registers, old, place):
    """A place for each new cell at the mean of the cells it connects, and a spare cell where one is near."""
    cells = instances + registers
    if not place:
        for cell in cells:
            cell["place"] = (0.0, 0.0)
        return 0
    pins_of = {}
    for name, (master, pins) in old.instances.items():
        if name in place:
            for net in pins.values():
                pins_of.setdefault(net, []).append(place[name])
    # clock, reset and other wide nets say nothing about where a cell belongs
    pins_of = {net: points for net, points in pins_of.items() if len(points) <= PLACE_FANOUT}
    where = {}
    # cells joined only to new cells take their neighbours' mean, over a few rounds
    members = {}
    for cell in cells:
        for net in cell["pins"].values():
            members.setdefault(net, []).append(cell["name"])
    for _ in range(8):
        for cell in cells:
            points = []
            for net in cell["pins"].values():
                points += pins_of.get(net, [])
                points += [where[other] for other in members.get(net, []) if other != cell["name"] and other in where]
            if points:
                where[cell["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    spares = {}
    for name, (master, pins) in old.instances.items():
        if SPARE_PATTERN.match(name) and name in place:
            spares.setdefault(master, []).append(name)
    used = set()
    count = 0
    for cell in cells:
        cell["place"] = where.get(cell["name"])
        if cell["place"] is None:
            raise SystemExit(f"eco1_patch: no place for {cell['name']}")
        kind = re.match(r"^([A-Z]+\d*)x", cell["master"])
        spare_master = SPARE_MASTERS.get(kind.group(1)) if kind else None
        if spare_master is None:
            continue
        near = [s for s in spares.get(spare_master, []) if s not in used
                and math.dist(place[s], cell["place"]) <= SPARE_REACH_UM]
        if near:
            spare = min(near, key=lambda s: math.dist(place[s], cell["place"]))
            used.add(spare)
            cell["spare"] = spare
            count += 1
    return count


def write_tcl(edits, path):
    """The edits as data for eco/eco1_apply.tcl."""
    def quote(text):
        return "{" + text + "}"
    lines = []
    for cell in edits["instances"] + edits["registers"]:
        pins = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(cell["pins"].items()))
        x, y = cell["place"]
        lines.append(f"eco_cell {quote(cell['name'])} {cell['master']} {quote(cell.get('spare', ''))} {x:.3f} {y:.3f} {{{pins}}}")
    for item in edits["rewired"]:
        lines.append(f"eco_rewire {quote(item['instance'])} {item['pin']} {quote(item['net'])} {quote(item['released_net'])}")
    Path(path).write_text("\n".join(lines) + "\n")


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def literal(net):
    if net in ("1'b0", "1'h0"):
        return ("constant", 0)
    if net in ("1'b1", "1'h1"):
        return ("constant", 1)
    raise SystemExit(f"eco1_patch: unmatched input net {net}")


if __name__ == "__main__":
    main()
