"""Point the patched copy's design description and file list into the copy.

Usage: eco1_design.py COPY_DIR COPY_PREFIX
COPY_DIR holds the patched copy of rtl/, tb/, model/, macros/, tests/ and design.json; COPY_PREFIX is that
folder relative to the project's root, which is where the sign-off command resolves paths from.
Writes COPY_DIR/design.json (in place) and COPY_DIR/rtl/files.f.
"""
import json
import sys
from pathlib import Path

copy_dir = Path(sys.argv[1])
prefix = sys.argv[2].rstrip("/")
design_path = copy_dir / "design.json"
design = json.loads(design_path.read_text())


def moved(path):
    if not (copy_dir / path).is_file():
        sys.exit(f"eco1_design: {path} is not in the patched copy")
    return f"{prefix}/{path}"


design["files"] = [moved(p) for p in design["files"]]
design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
design["model"] = moved(design["model"])
design_path.write_text(json.dumps(design, indent=2) + "\n")

files_f = copy_dir / "rtl" / "files.f"
lines = []
for line in files_f.read_text().splitlines():
    entry = line.split("//")[0].split("#")[0].strip()
    lines.append(moved(entry) if entry and not entry.startswith(("-", "+")) else line)
files_f.write_text("\n".join(lines) + "\n")
print(f"eco1_design: {len(design['files'])} design files and {len(design['bench']['files'])} bench files point into {prefix}")
