#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_manifest.py  File list of a hand-off with sizes and hashes
# -----------------------------------------------------------------------------

"""Writes the manifest of a hand-off folder as CSV: every file with its level,
kind, corner or mode, size and SHA-256, the release run's name and the commit
of the checkout. The views of each level must all be present. Session logs
under logs/ are left out. Exits 2 when a view is missing, the folder cannot be
read, or the run name or commit cannot be had."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("meq_cluster", "meq_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture")
SPEF_NOTE = "one extraction, read at every corner: the kit has one set of RC rules"


class Unreadable(Exception):
    pass


def required_views(level):
    files = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    files += [f"{level}_{corner}.lib" for corner in CORNERS]
    files += [f"{level}_{mode}.sdc" for mode in MODES]
    return [f"{level}/{name}" for name in files]


def describe(relative):
    """Level, kind, corner or mode, and a note for one file of the folder."""
    name = Path(relative).name
    level = next((level for level in LEVELS if name.startswith(level) or relative.startswith(level + "/")),
                 "hierarchy")
    suffix = "".join(Path(name).suffixes)
    corner = next((c for c in CORNERS if re.search(rf"_{c}(\.|_)", name)), "")
    mode = next((m for m in MODES if re.search(rf"_{m}(\.|_)", name)), "")
    kinds = {".gds": "layout", ".lef": "abstract", ".v": "netlist", ".spef": "parasitics",
             ".lib": "timing view", ".sdc": "constraints"}
    kind = kinds.get(suffix, "report")
    note = ""
    if kind == "parasitics":
        corner = "slow typical fast"
        note = SPEF_NOTE
    elif kind == "constraints":
        note = f"constraints/{level}_{mode}.sdc with meq_environment.sdc and the grade, as sign-off reads them"
    elif kind in ("layout", "abstract", "netlist"):
        corner = "every"
    if "setup" in name or "hold" in name or name.startswith("flat_"):
        kind = "timing report"
    elif "comparison" in name:
        corner = "slow fast"
    return level, kind, " ".join(filter(None, [mode, corner])), note


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(root):
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"no git commit at {root}: {error}") from None
    return head + ("-dirty" if status.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--run", required=True, help="name of the release run")
    parser.add_argument("--root", default=Path(__file__).resolve().parents[1], help="checkout for the commit")
    parser.add_argument("--out", default=None, help="manifest file, by default manifest.csv in the folder")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    out = Path(arguments.out) if arguments.out else folder / "manifest.csv"
    try:
        if not arguments.run.strip():
            raise Unreadable("the release run has no name")
        if not folder.is_dir():
            raise Unreadable(f"{folder} is no folder")
        missing = [name for level in LEVELS for name in required_views(level) if not (folder / name).is_file()]
        if missing:
            raise Unreadable(f"views missing in {folder}: {', '.join(missing)}")
        revision = commit(arguments.root)
        files = sorted(path for path in folder.rglob("*")
                       if path.is_file() and path.resolve() != out.resolve()
                       and path.relative_to(folder).parts[0] != "logs")
        rows = []
        for path in files:
            relative = path.relative_to(folder).as_posix()
            level, kind, corner, note = describe(relative)
            rows.append([relative, level, kind, corner, path.stat().st_size, sha256(path),
                         arguments.run, revision, note])
    except (OSError, Unreadable) as error:
        print(f"handoff_manifest: {error}")
        return 2

    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "kind", "corner_or_mode", "size_bytes", "sha256", "run", "commit", "note"])
        writer.writerows(rows)
    print(f"handoff_manifest: {len(rows)} files of run {arguments.run} at {revision} listed in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
