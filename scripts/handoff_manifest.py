#!/usr/bin/env python3
"""Writes manifest.json of one level's hand-off folder."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

CORNERS = {"slow": ("slow_1p08V_125C", "1.12"), "typ": ("typ_1p20V_25C", "1"), "fast": ("fast_1p32V_m40C", "0.88")}
MODES = ("func", "shift")


def views(level):
    """Every file the folder must hold, with what it was made from."""
    flow = f"build/flow/{level}"
    found = {
        f"{level}.gds": ("GDS", f"copy of {flow}/final.gds"),
        f"{level}.v": ("netlist", f"copy of {flow}/final.v" if level == "sdi_link" else
                       f"{flow}/final.v followed by build/flow/sdi_link/final.v"),
        f"{level}.lef": ("LEF", f"copy of {flow}/sdi_link.lef (flow/common/abstract.tcl)" if level == "sdi_link" else
                         f"flow/common/handoff_lef.tcl on {flow}/final.odb"),
    }
    for corner, (name, scale) in CORNERS.items():
        found[f"{level}_{corner}.spef"] = ("SPEF", f"{flow}/final.spef with *C_UNIT {scale} PF", name)
        if level == "sdi_link":
            found[f"{level}_{corner}.lib"] = ("Liberty", f"copy of {flow}/sdi_link_{corner}.lib "
                                              "(flow/common/abstract.tcl, this corner alone, partition only)", name)
        else:
            found[f"{level}_{corner}.lib"] = ("Liberty", "flow/common/handoff_liberty.tcl, this corner alone, flat "
                                              f"netlists with badajoz_{corner}.spef and sdi_link_{corner}.spef", name)
            found[f"sdi_link_{corner}.spef"] = ("SPEF", f"copy of build/handoff/sdi_link/sdi_link_{corner}.spef, "
                                                "for each of u_link0 to u_link3", name)
    for mode in MODES:
        found[f"{level}_{mode}.sdc"] = ("SDC", f"flow/common/handoff_sdc.tcl on {flow}/final.odb from "
                                        f"sdc/{level}_{mode}.sdc, mode {mode}")
    return found


def layout_files(level):
    files = [f"build/flow/{level}/{name}" for name in ("final.odb", "final.gds", "final.v", "final.spef")]
    if level == "badajoz":
        files += [f"build/flow/sdi_link/{name}" for name in ("final.v", "final.spef", "sdi_link.lef")]
        files += [f"build/flow/sdi_link/sdi_link_{corner}.lib" for corner in CORNERS]
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def without_date(path):
    with open(path, "rb") as source:
        return [line for line in source if not line.startswith(b"*DATE ")]


def command(*words):
    result = subprocess.run(words, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["sdi_link", "badajoz"])
    parser.add_argument("--run", required=True)
    args = parser.parse_args()
    if not args.run:
        sys.exit("no run name: give it, as in make handoff RUN=I")
    folder = f"build/handoff/{args.level}"

    expected = views(args.level)
    present = sorted(name for name in os.listdir(folder) if name != "manifest.json")
    missing = sorted(set(expected) - set(present))
    stray = sorted(set(present) - set(expected))
    if missing or stray:
        sys.exit(f"{folder}: missing {missing}, not expected {stray}")

    files = []
    for name in sorted(expected):
        path = os.path.join(folder, name)
        kind, source, *corner = expected[name]
        entry = {"name": name, "view": kind, "bytes": os.path.getsize(path), "sha256": digest(path),
                 "made_from": source}
        if corner:
            entry["corner"] = corner[0]
        if kind == "SPEF":
            level = name.split("_")[0] if name.startswith("badajoz") else "sdi_link"
            signoff = f"build/signoff/{level}/parasitics/{corner[0]}.spef"
            if not os.path.isfile(signoff):
                entry["signoff_parasitics"] = f"not compared, no {signoff}"
            elif without_date(path) == without_date(signoff):
                entry["signoff_parasitics"] = f"same as {signoff} apart from its *DATE line"
            else:
                entry["signoff_parasitics"] = f"differs from {signoff}"
        files.append(entry)

    layouts = []
    for path in layout_files(args.level):
        if not os.path.isfile(path):
            sys.exit(f"no {path}")
        layouts.append({"path": path, "bytes": os.path.getsize(path), "sha256": digest(path),
                        "modified": datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
                        .isoformat(timespec="seconds")})

    changes = command("git", "status", "--porcelain").splitlines()
    manifest = {
        "level": args.level,
        "run": args.run,
        "commit": command("git", "rev-parse", "HEAD"),
        "tree_dirty": bool(changes),
        "tree_changes": changes,
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "tools": {"openroad": command("openroad", "-version"), "sta": command("sta", "-version"),
                  "klayout": command("klayout", "-v")},
        "files": files,
        "layout": layouts,
    }
    with open(os.path.join(folder, "manifest.json"), "w") as target:
        json.dump(manifest, target, indent=2)
        target.write("\n")
    print(f"{folder}/manifest.json: {len(files)} files, run {args.run}, commit {manifest['commit'][:10]}"
          + (", tree dirty" if changes else ""))


if __name__ == "__main__":
    main()
