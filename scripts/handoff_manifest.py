#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

CODES = ("SS", "TT", "FF")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


# HAND-OFF FILES
# Each file of a level and the script that wrote it. A partition's Liberty
# and abstract come from the flow's own view stage.
def expected(level):
    files = {
        f"{level}.gds": "flow/gds.sh",
        f"{level}.v": "flow/final.tcl",
        f"{level}.func.sdc": "flow/handoff_sdc.tcl",
        f"{level}.shift.sdc": "flow/handoff_sdc.tcl",
        f"{level}.scan.json": "flow/handoff_sdc.tcl",
        f"{level}.spares.tsv": "scripts/spare_cells.tcl",
        f"{level}.power.csv": "scripts/handoff_power.py",
        f"{level}.ir.csv": "scripts/handoff_power.py",
        f"{level}.ir.png": "scripts/handoff_power.py",
    }
    view_writer = "flow/abstract.tcl" if level == "lire_port" else "flow/handoff_views.tcl"
    files[f"{level}.lef"] = view_writer
    for code in CODES:
        if level == "lire_top":
            files[f"{level}_{code}_early.lib"] = "flow/handoff_model.tcl"
            files[f"{level}_{code}_late.lib"] = "flow/handoff_model.tcl"
        else:
            files[f"{level}_{code}.lib"] = view_writer
        files[f"{level}_{code}.spef"] = "flow/handoff_views.tcl"
    if level == "lire_top":
        files["lire_top.bumps.csv"] = "scripts/handoff_power.py"
        for code in CODES:
            files[f"model_check_{code}.tsv"] = "scripts/model_check.tcl"
    return files


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, the run that built the level")
    arguments = parser.parse_args()
    if not arguments.commit.strip():
        fail("no commit given")
    runs = dict(item.split("=", 1) for item in arguments.run)

    rows = []
    for level in ("lire_port", "lire_top"):
        if level not in runs:
            fail(f"no run named for {level}")
        for name, generator in sorted(expected(level).items()):
            path = arguments.handoff / level / name
            if not path.is_file():
                fail(f"missing hand-off file {path}")
            rows.append((f"{level}/{name}", digest(path), str(path.stat().st_size), generator,
                         arguments.commit, runs[level]))

    manifest = arguments.handoff / "MANIFEST.tsv"
    with manifest.open("w") as file:
        file.write("file\tsha256\tbytes\tgenerator\tcommit\trun\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    print(f"MANIFEST: {len(rows)} files in {manifest}")


if __name__ == "__main__":
    main()
