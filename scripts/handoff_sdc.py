#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

design = "drumlin_rqp"
root = Path(__file__).resolve().parent.parent
modes = ("func", "shift")
clocks = ("clk_core", "clk_tx")
helper = "source /opt/signoff/sdc.tcl"
budget_source = "source [file join [file dirname [info script]] budget.tcl]"
tolerance_ps = 0.5

parser = argparse.ArgumentParser()
parser.add_argument("flow", type=Path)
parser.add_argument("package", type=Path)
parser.add_argument("logs", type=Path)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--check-only", action="store_true", help="compare the package's SDC as it stands")
arguments = parser.parse_args()
corners = arguments.corners
flow = arguments.flow.resolve()
package = arguments.package.resolve()
logs = arguments.logs.resolve()
logs.mkdir(parents=True, exist_ok=True)
failures = []


def fail(message):
    print(f"handoff: FAIL {message}")
    failures.append(message)


def stop():
    print(f"handoff: {len(failures)} SDC checks failed")
    sys.exit(1)


def session(name, script, **variables):
    result = logs / f"{name}.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, THREADS="1", RESULT=str(result), **variables)
    with (logs / f"{name}.log").open("w") as log:
        done = subprocess.run(["openroad", "-no_init", "-exit", script], cwd=root, env=environment,
                              stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        fail(f"session {name} exited with {done.returncode}, see {logs / name}.log")
        return None
    if not result.is_file():
        fail(f"session {name} wrote no {result}")
        return None
    return dict(line.split(maxsplit=1) for line in result.read_text().splitlines() if line.strip())


def port_slacks(name):
    slacks = {}
    for line in (logs / f"{name}.txt.ports").read_text().splitlines():
        port, setup, hold = line.split()
        slacks[port] = (setup, hold)
    return slacks


def largest_difference(project, packaged, side):
    if project.keys() != packaged.keys():
        return "ports differ", None
    largest, where = 0.0, None
    for port, slacks in project.items():
        left, right = slacks[side], packaged[port][side]
        if left == right:
            continue
        if "INF" in (left, right):
            return f"{port}: {left} and {right}", port
        if abs(float(right) - float(left)) > largest:
            largest, where = abs(float(right) - float(left)), port
    return largest, where


def run_all(jobs):
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(session, name, script, **variables) for key, (name, script, variables) in jobs.items()}
    return {key: future.result() for key, future in futures.items()}


def packaged_budget(pins):
    text = (root / "constraints" / "budget.tcl").read_text()
    table = []
    for mode in modes:
        table.append(f"    {design}_{mode}.sdc {{")
        for corner in corners:
            table.append(f"      {corner} {{" + " ".join(f"{clock} {{{pins[mode, corner][clock]}}}" for clock in clocks) + "}")
        table.append("    }")
    table = "\n".join(table)
    return text.rstrip("\n") + f"""

# Port budgets count from the register clock pins that the sign-off helper's at_mean_arrival chose on the release
# layout, so the SDC reads without that helper. The pin differs by corner, and by mode because scan_en is held at
# a constant, so each SDC file has its own. Set rqp_corner to the corner of the session before read_sdc.
# The pins hold only for the netlist of this hand-off.
proc at_mean_arrival {{clock}} {{
  if {{![info exists ::clock_tree_built] || !$::clock_tree_built}} {{
    return [list -clock $clock]
  }}
  set pins {{
{table}
  }}
  set corners {{{" ".join(corners)}}}
  if {{![info exists ::rqp_corner]}} {{
    error "at_mean_arrival: rqp_corner is not set, set it to one of $corners before read_sdc"
  }}
  if {{$::rqp_corner ni $corners}} {{
    error "at_mean_arrival: rqp_corner is $::rqp_corner, not one of $corners"
  }}
  set sdc [file tail [info script]]
  if {{![dict exists $pins $sdc]}} {{
    error "at_mean_arrival: called from $sdc, not from one of the SDC files [dict keys $pins]"
  }}
  if {{![dict exists $pins $sdc $::rqp_corner $clock]}} {{
    error "at_mean_arrival: no reference pin recorded for $clock"
  }}
  set name [dict get $pins $sdc $::rqp_corner $clock]
  set pin [get_pins -quiet $name]
  if {{[llength $pin] != 1}} {{
    error "at_mean_arrival: $name, the reference pin of $clock in $sdc at $::rqp_corner, is not in the netlist"
  }}
  return [list -clock $clock -reference_pin $pin]
}}
"""


def packaged_sdc(source):
    lines = source.read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip() == helper]
    if len(found) != 1:
        fail(f"{source} has the line '{helper}' {len(found)} times, not once")
        return None
    del lines[found[0]]
    return "".join(lines)


def standalone(path):
    text = path.read_text()
    for word in ("/opt/signoff", "mean_clock_arrival", "clock_arrival::"):
        if word in text:
            fail(f"{path} still refers to {word}")
    for line in text.splitlines():
        if re.match(r"\s*source\b", line) and line.strip() != budget_source:
            fail(f"{path} sources something other than budget.tcl beside it: {line.strip()}")


# reference pins on the final layout, one mode and corner a session
if not arguments.check_only:
    (package / "sdc").mkdir(parents=True, exist_ok=True)
    for path in (package / "sdc").glob("*"):
        path.unlink()

    jobs = {(mode, corner): (f"reference_pins_{mode}_{corner}", "scripts/handoff_reference_pins.tcl",
                             {"FLOW_OUT": str(flow), "MODE": mode, "CORNER": corner})
            for mode in modes for corner in corners}
    found = run_all(jobs)
    if failures:
        stop()

    pins = {}
    for key, chosen in found.items():
        pins[key] = {}
        for clock in clocks:
            name = chosen.get(clock)
            if name is None:
                fail(f"{clock} has no reference pin in {' at '.join(key)}")
                continue
            if not re.fullmatch(r"[\w.\[\]/\\$]+", name):
                fail(f"{clock} in {' at '.join(key)}: reference pin {name} has characters that the SDC cannot quote")
            pins[key][clock] = name
            print(f"handoff: {clock} in {' at '.join(key)} counts from {name}")
    if failures:
        stop()

    # packaged budget.tcl and SDC
    (package / "sdc" / "budget.tcl").write_text(packaged_budget(pins))
    for mode in modes:
        name = f"{design}_{mode}.sdc"
        text = packaged_sdc(root / "constraints" / name)
        if text is not None:
            (package / "sdc" / name).write_text(text)
    if failures:
        stop()

for path in [package / "sdc" / "budget.tcl"] + [package / "sdc" / f"{design}_{mode}.sdc" for mode in modes]:
    if not path.is_file():
        fail(f"{path} is missing")
    else:
        standalone(path)
if failures:
    stop()

# the project's SDC and the packaged one, each in its own plain session on the packaged netlist and parasitics
jobs = {}
for corner in corners:
    for mode in modes:
        for side, folder in (("project", root / "constraints"), ("package", package / "sdc")):
            name = f"timing_{mode}_{corner}_{side}"
            jobs[corner, mode, side] = (name, "scripts/handoff_timing.tcl",
                                        {"HANDOFF_OUT": str(package), "CORNER": corner, "SIDE": side,
                                         "SDC": str(folder / f"{design}_{mode}.sdc")})
figures = run_all(jobs)
if failures:
    stop()

# figures side by side
slacks = ("setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold")
counts = ("endpoints", "setup_endpoints", "hold_endpoints", "unconstrained")
table = [f"{'mode':<6} {'corner':<6} {'figure':<16} {'project':>12} {'package':>12} {'difference':>10}"]
for mode in modes:
    for corner in corners:
        project = figures[corner, mode, "project"]
        packaged = figures[corner, mode, "package"]
        if project.get("signoff_helper") != "1" or packaged.get("signoff_helper") != "0":
            fail(f"{mode} {corner}: the sign-off helper is loaded in the wrong session")
        for key in ("corner_unset", "corner_unknown"):
            if packaged.get(key) != "refused":
                fail(f"{mode} {corner}: the packaged at_mean_arrival did not stop on {key}: {packaged.get(key)}")
        for key in slacks + counts:
            left = project.get(key, "none")
            right = packaged.get(key, "none")
            if "none" in (left, right):
                difference = "" if left == right else "missing"
            elif key in counts:
                difference = f"{int(right) - int(left):+d}"
            else:
                difference = f"{float(right) - float(left):+.3f}"
            table.append(f"{mode:<6} {corner:<6} {key:<16} {left:>12} {right:>12} {difference:>10}")
            if difference == "missing" or (difference and key in counts and float(difference) != 0) \
                    or (difference and abs(float(difference)) > tolerance_ps):
                fail(f"{mode} {corner} {key}: project {left}, package {right}")
        project_ports = port_slacks(f"timing_{mode}_{corner}_project")
        packaged_ports = port_slacks(f"timing_{mode}_{corner}_package")
        for index, key in enumerate(("port_setup", "port_hold")):
            largest, where = largest_difference(project_ports, packaged_ports, index)
            if isinstance(largest, str):
                table.append(f"{mode:<6} {corner:<6} {key:<16} {'':>12} {'':>12} {'mismatch':>10}")
                fail(f"{mode} {corner} {key}: {largest}")
                continue
            table.append(f"{mode:<6} {corner:<6} {key:<16} {len(project_ports):>12} {len(packaged_ports):>12} {largest:>10.3f}")
            if largest > tolerance_ps:
                fail(f"{mode} {corner} {key}: {where} differs by {largest:.3f} ps")
        for clock in clocks:
            key = f"reference_{clock}"
            if project.get(key) != packaged.get(key):
                fail(f"{mode} {corner}: {clock} counts from {project.get(key)} with the project's SDC, "
                     f"from {packaged.get(key)} with the package's")
table.append("port_setup and port_hold: ports on each side and the largest difference of one port's worst slack")
(logs / "sdc_comparison.txt").write_text("\n".join(table) + "\n")
print("\n".join(table))
if failures:
    stop()
print(f"handoff: packaged SDC agrees with the project's within {tolerance_ps} ps in {', '.join(modes)} at {', '.join(corners)}")
