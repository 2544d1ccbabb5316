#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

design = "drumlin_rqp"
flow = Path(sys.argv[1])
package = Path(sys.argv[2])

# package folder, source
items = [("gds", flow / "final" / f"{design}.gds"),
         ("lef", flow / "views" / f"{design}.lef")]
for corner in ("SS", "TT", "FF"):
    items.append(("lib", flow / "views" / f"{design}_{corner}.lib"))
items.append(("netlist", flow / "final" / f"{design}.v"))
for corner in ("SS", "TT", "FF"):
    items.append(("spef", flow / "views" / f"{design}_{corner}.spef"))
for name in ("lane_window_final_SS.txt", "lane_window_final_FF.txt", "scan_chain_order.txt", "spare_cells.txt"):
    items.append(("reports", flow / "reports" / name))

failures = []


def fail(message):
    print(f"handoff: FAIL {message}")
    failures.append(message)


# a failed run must leave no package behind that looks complete, so the SDC that handoff_sdc.py writes goes too
(package / "MANIFEST.txt").unlink(missing_ok=True)
for folder in {folder for folder, _ in items} | {"sdc"}:
    shutil.rmtree(package / folder, ignore_errors=True)

for folder, source in items:
    if not source.is_file():
        fail(f"{source} is missing")
        continue
    if source.stat().st_size == 0:
        fail(f"{source} is empty")
        continue
    (package / folder).mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, package / folder / source.name)

for spef in sorted((package / "spef").glob("*.spef")):
    with spef.open(errors="replace") as handle:
        head = [handle.readline() for _ in range(20)]
    if not head[0].startswith("*SPEF"):
        fail(f"{spef} does not begin with *SPEF")
    if not any(re.match(rf'\*DESIGN\s+"?{design}"?\s*$', line) for line in head):
        fail(f"{spef} does not name design {design}")

gds = package / "gds" / f"{design}.gds"
if gds.is_file():
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(str(gds))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [design]:
            fail(f"{gds} has top cells {tops[:5]}, not {design} alone")
        else:
            print(f"handoff: {gds.name} opens, top cell {design}, {layout.cells()} cells")
    except Exception as error:
        fail(f"{gds} does not open: {error}")

if failures:
    print(f"handoff: {len(failures)} items failed")
    sys.exit(1)
print(f"handoff: {len(items)} files collected in {package}")
