#!/usr/bin/env python3
"""Make the patched copy of the design that an ECO signs off.

Copies the released sources into a folder under the build, applies the ECO's patches there with
patch -p1 in name order, and writes the copy's design.json with every source path pointing into
the copy. The released files are left as they are.

    python3 scripts/eco_copy.py ECO_FOLDER OUT_FOLDER
"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

# Released sources that a patch may change
COPIED = ["rtl", "tb", "constraints", "models"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    eco = Path(sys.argv[1])
    out = Path(sys.argv[2])
    patches = sorted(eco.glob("*.patch"))
    if not patches:
        sys.exit(f"eco_copy: no patch in {eco}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out), "-i",
                                 str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_copy: {patch} does not apply")
        # A patch that leaves rejects or backups behind has not applied cleanly
        leftovers = [p for p in out.rglob("*") if p.suffix in (".rej", ".orig")]
        if leftovers:
            sys.exit(f"eco_copy: {patch} left {leftovers[0]}")

    # Point the design's sources into the copy
    design = json.load(open("design.json"))
    prefix = out.as_posix().rstrip("/") + "/"

    def moved(path):
        top = path.split("/", 1)[0]
        return prefix + path if top in COPIED else path

    design["files"] = [moved(p) for p in design["files"]]
    design["inc"] = [moved(p) for p in design["inc"]]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(p) for p in design["bench"]["inc"]]
    for macro in design["macros"]:
        macro["model"] = moved(macro["model"])
    design["flow"]["sdc"] = [moved(p) for p in design["flow"]["sdc"]]
    extra = eco / "design.json"
    if extra.exists():
        # Keys that the ECO changes, such as the bench's runs
        for key, value in json.load(open(extra)).items():
            if isinstance(value, dict):
                design[key].update(value)
            else:
                design[key] = value
    with open(out / "design.json", "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")
    print(f"eco_copy: {len(patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
