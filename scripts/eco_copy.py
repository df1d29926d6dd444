#!/usr/bin/env python3
"""Make the patched copy of the design that an ECO or a speed grade signs off.

Copies the released sources into a folder under the build, applies each folder's patches there
with patch -p1 in name order, folder after folder, and writes the copy's design.json with every
source path pointing into the copy. A folder's constraints/ replaces the copy's files of the same
names, and its design.json replaces the keys that it gives. The released files are left as they
are.

    python3 scripts/eco_copy.py FOLDER [FOLDER ...] OUT_FOLDER
"""

import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

# Released sources that a patch may change
COPIED = ["rtl", "tb", "constraints", "models"]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folders = [Path(a) for a in sys.argv[1:-1]]
    target = Path(sys.argv[-1])
    out = target.with_name(target.name + ".new")
    for folder in folders:
        if not (sorted(folder.glob("*.patch")) or (folder / "constraints").is_dir() or (folder / "design.json").exists()):
            sys.exit(f"eco_copy: no patch, constraints or design.json in {folder}")
    patches = [p for folder in folders for p in sorted(folder.glob("*.patch"))]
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

    # Constraints of a folder's own replace the copy's
    for folder in folders:
        if (folder / "constraints").is_dir():
            for path in sorted((folder / "constraints").glob("*.sdc")):
                shutil.copyfile(path, out / "constraints" / path.name)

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
    for folder in folders:
        extra = folder / "design.json"
        if extra.exists():
            # Keys that the folder changes, such as the clock periods
            for key, value in json.load(open(extra)).items():
                if isinstance(value, dict):
                    design[key].update(value)
                else:
                    design[key] = value
    with open(out / "design.json", "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")

    # Replace only the files whose content changed, so that make redoes only what depends on them
    text = (out / "design.json").read_text().replace(prefix, target.as_posix().rstrip("/") + "/")
    (out / "design.json").write_text(text)
    target.mkdir(parents=True, exist_ok=True)
    # The stamp below is the only file of the target that the copy lacks, and must keep its date
    subprocess.run(["rsync", "-rc", "--delete", "--exclude", "sources.sha256", f"{out}/", f"{target}/"], check=True)
    shutil.rmtree(out)

    # Stamp the design's sources by content, for synthesis and layout to depend on
    digest = hashlib.sha256()
    for path in sorted(p for folder in ("rtl", "constraints", "models") for p in (target / folder).rglob("*")):
        if path.is_file():
            digest.update(path.relative_to(target).as_posix().encode())
            digest.update(path.read_bytes())
    stamp = target / "sources.sha256"
    if not stamp.exists() or stamp.read_text().strip() != digest.hexdigest():
        stamp.write_text(digest.hexdigest() + "\n")
    print(f"eco_copy: {len(patches)} patches applied in {target}")


if __name__ == "__main__":
    main()
