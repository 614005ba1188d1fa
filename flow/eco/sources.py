#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copies rtl/ and tb/ under a build folder, applies the ECO's patches to the copies and writes "
        "a design file that lists them, with the ECO's bench runs added.")
    parser.add_argument("--out", required=True, help="folder of the patched copies")
    parser.add_argument("--design", required=True, help="design file to write")
    parser.add_argument("--plusarg", action="append", default=[], help="a bench run to add")
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"sources: {patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"sources: {patch} applied")

    design = json.loads(Path("design.json").read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [str(out / name) for name in bench["files"]]
    for plusarg in arguments.plusarg:
        if plusarg in bench["plusargs"]:
            sys.exit(f"sources: {plusarg} is a run of the frozen bench already")
        bench["plusargs"].append(plusarg)
    for name in design["files"] + bench["files"]:
        if not Path(name).is_file():
            sys.exit(f"sources: {name} is missing")
    Path(arguments.design).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
