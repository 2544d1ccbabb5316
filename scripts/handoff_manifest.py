#!/usr/bin/env python3
import hashlib
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
package = Path(sys.argv[1])
run = sys.argv[2]


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=root, check=True, capture_output=True, text=True).stdout.strip()


commit = git("rev-parse", "--short", "HEAD")
if git("status", "--porcelain", "--untracked-files=no"):
    commit += "+dirty"

files = sorted(path for path in package.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
if not files:
    sys.exit(f"handoff: FAIL {package} holds no files")

rows = []
for path in files:
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append((path.relative_to(package).as_posix(), path.stat().st_size, digest.hexdigest()))

width = max(len(name) for name, _, _ in rows)
lines = [f"drumlin_rqp hand-off, run {run}, tree {commit}",
         "written by scripts/handoff_manifest.py",
         "",
         f"{'file':<{width}}  {'bytes':>12}  sha256"]
lines += [f"{name:<{width}}  {size:>12}  {digest}" for name, size, digest in rows]
(package / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"handoff: {package / 'MANIFEST.txt'}, {len(rows)} files, run {run}, tree {commit}")
