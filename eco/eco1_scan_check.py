#!/usr/bin/env python3
"""Release 1.1's scan chains, traced in the final netlist and held to the chain order that the layout lists.

usage: eco1_scan_check.py NETLIST CHAIN_ORDER REPORT

Each of the eight chains is traced from its scan_out port back to its scan_in port through buffers and scan
flip-flops only. The check fails unless every chain equals its row of CHAIN_ORDER register by register, every scan
flip-flop but the spare cells' is on exactly one chain, no other flip-flop is left but at most four with an
asynchronous reset (the two stages of each domain's reset synchronizer, which have no ASAP7 scan twin), each chain's registers hang on one clock port, every
chain register's scan enable comes from scan_en, and the chains of one domain differ in length by at most two (the
released cut gives equal chains, one longer where a synchronizer's second stage follows its first). A netlist or
order that cannot be read fails too.
"""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco1_netlist import Library, Netlist, kit_liberty  # noqa: E402

CHAINS = 8
SPARE = re.compile(r"^spare_r\d+_c\d+_flop$")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|ICG)")
# flip-flops with an asynchronous set or reset: the two stages of each domain's reset synchronizer, and no other
ASYNC = re.compile(r"^DFFASR")
ASYNC_LIMIT = 4
MAX_SPREAD = 2


def read_order(path):
    """CHAIN_ORDER rows: chain, clock, length, then the registers as a Tcl list (names with escaped brackets)."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            raise SystemExit(f"eco1_scan_check: FAIL {path}:{number} is not a chain row")
        chain, clock, length, members = int(words[0]), words[1], int(words[2]), [w.replace("\\", "") for w in words[3:]]
        if len(members) != length:
            raise SystemExit(f"eco1_scan_check: FAIL {path}:{number} lists {len(members)} registers, not {length}")
        chains[chain] = (clock, members)
    return chains


def main():
    netlist_path, order_path, report_path = sys.argv[1:4]
    netlist = Netlist(netlist_path, Library(kit_liberty(("L", "R", "SL"))))
    order = read_order(order_path)
    faults = []
    lines = []

    def master(name):
        return netlist.instances[name][0]

    def pins(name):
        return netlist.instances[name][1]

    def source_through(net, passable, input_pin, limit=64):
        """The first driver behind a net that is not a passable cell: (instance, pin), or ("", port)."""
        for _ in range(limit):
            if net not in netlist.driver:
                return None
            instance, pin = netlist.driver[net]
            if instance == "" or not (master(instance) == "ASSIGN" or passable.match(master(instance))):
                return instance, pin
            cell_pins = pins(instance)
            net = cell_pins.get("A", cell_pins.get(input_pin))
        return None

    def clock_port(name):
        found = source_through(pins(name).get("CLK"), CLOCK_CELL, "CLK")
        return found[1] if found and found[0] == "" else None

    if sorted(order) != list(range(CHAINS)):
        faults.append(f"{order_path} lists chains {sorted(order)}, not 0 to {CHAINS - 1}")
    traced = {}
    for chain in range(CHAINS):
        members = []
        net = f"scan_out[{chain}]"
        while True:
            found = source_through(net, BUFFER, "A")
            if found is None:
                faults.append(f"chain {chain}: {net} has no driver behind its buffers")
                break
            instance, pin = found
            if instance == "":
                if pin != f"scan_in[{chain}]":
                    faults.append(f"chain {chain} starts at the port {pin}")
                break
            if not master(instance).startswith("SDF") or pin != "QN":
                faults.append(f"chain {chain}: {instance} ({master(instance)}) pin {pin} is in the chain")
                break
            if instance in members:
                faults.append(f"chain {chain} loops at {instance}")
                break
            members.append(instance)
            net = pins(instance).get("SI")
        members.reverse()
        traced[chain] = members
        listed = order.get(chain, (None, []))[1]
        if members != listed:
            first = next((i for i, (a, b) in enumerate(zip(members, listed)) if a != b), min(len(members), len(listed)))
            faults.append(f"chain {chain}: traced {len(members)} registers, listed {len(listed)}, first difference at "
                          f"position {first}")
        clocks = sorted({clock_port(name) or "none" for name in members})
        if len(clocks) != 1 or order.get(chain, ("",))[0] not in clocks:
            faults.append(f"chain {chain} is listed on {order.get(chain, ('none',))[0]} and its registers hang on {clocks}")
        unenabled = [name for name in members
                     if (source_through(pins(name).get("SE"), BUFFER, "A") or ("x", ""))[1] != "scan_en"]
        if unenabled:
            faults.append(f"chain {chain}: {len(unenabled)} registers take no scan enable from scan_en, "
                          f"first {unenabled[0]}")
        lines.append(f"chain {chain}: {len(members)} registers on {', '.join(clocks)}")

    on_chains = [name for members in traced.values() for name in members]
    if len(set(on_chains)) != len(on_chains):
        faults.append(f"{len(on_chains) - len(set(on_chains))} registers are on two chains")
    sequential = {name for name, (cell, _) in netlist.instances.items() if cell in netlist.library.sequential
                  and not cell.startswith(("ICG", "fakeregfile"))}
    scan = {name for name in sequential if master(name).startswith("SDF")}
    spares = {name for name in scan if SPARE.match(name)}
    off_chain = sorted(scan - spares - set(on_chains))
    if off_chain:
        faults.append(f"{len(off_chain)} scan flip-flops are on no chain, first {off_chain[0]}")
    asynchronous = sorted(name for name in sequential - scan if ASYNC.match(master(name)))
    plain = sorted(sequential - scan - set(asynchronous))
    if plain:
        faults.append(f"{len(plain)} flip-flops are not scan flip-flops, first {plain[0]} ({master(plain[0])})")
    if len(asynchronous) > ASYNC_LIMIT:
        faults.append(f"{len(asynchronous)} flip-flops with an asynchronous reset, more than the reset synchronizers' "
                      f"{ASYNC_LIMIT}")
    lines.append(f"scan flip-flops {len(scan)}: {len(set(on_chains))} on chains, {len(spares)} spare cells; "
                 f"other flip-flops {len(sequential - scan)}, of them with an asynchronous reset "
                 f"{len(asynchronous)} ({' '.join(asynchronous)})")
    for clock in sorted({entry[0] for entry in order.values()}):
        lengths = [len(traced[chain]) for chain, entry in order.items() if entry[0] == clock and chain in traced]
        spread = max(lengths) - min(lengths)
        lines.append(f"{clock}: chains of {min(lengths)} to {max(lengths)} registers")
        if spread > MAX_SPREAD:
            faults.append(f"{clock} chains differ by {spread} registers (at most {MAX_SPREAD})")

    verdict = "PASS" if not faults else f"FAIL ({len(faults)} faults)"
    text = "\n".join([f"eco1_scan_check: {verdict}", f"netlist {netlist_path}", f"order {order_path}", *lines,
                      *[f"FAULT {fault}" for fault in faults]]) + "\n"
    Path(report_path).parent.mkdir(parents=True, exist_ok=True)
    Path(report_path).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
