#!/usr/bin/env python3
"""Design file of a patched source copy, or of a partition tested beneath it, for sign-off from the project's root.

Every path that the copy's design file names is kept where the copy's file equals the checkout's or the copy
lacks it (the documents), and points into the copy where the patch changed or added it, so that unchanged
partitions keep the paths of their own runs.
"""

import filecmp
import json
import os
import sys


def relocate(path, copy):
    patched = os.path.join(copy, path)
    if not os.path.exists(patched):
        if os.path.exists(path):
            return path
        sys.exit(f"eco_design: {path} is named in the copy's design file but found in neither tree")
    if os.path.exists(path) and filecmp.cmp(path, patched, shallow=False):
        return path
    return patched


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: eco_design.py COPY OUTPUT [LEVEL_DESIGN]")
    copy, output = sys.argv[1:3]
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    # A partition's design file keeps its own RTL and takes the patched top, bench and runs as the level above
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            level = json.load(handle)
        level["bench"]["plusargs"] = design["bench"]["plusargs"]
        level["bench"]["data"] = design["bench"]["data"]
        design = level

    moved = []
    for key in ("files", "inc"):
        design[key] = [relocate(path, copy) for path in design[key]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [relocate(path, copy) for path in design["bench"][key]]
    for key in ("spec", "model"):
        if isinstance(design.get(key), str):
            design[key] = relocate(design[key], copy)
    # The bench reads its cases from the copy where the patch changed any of them
    cases = os.path.join(copy, "tests/cases/")
    if any(path.startswith(cases) for path in design["bench"]["data"]):
        design["bench"]["plusargs"] = [f"{args} +cases={cases}" for args in design["bench"]["plusargs"]]
        design["bench"]["data"] = [os.path.join(cases, os.path.basename(path)) if path.startswith("tests/cases/")
                                   else path for path in design["bench"]["data"]]
    for group in (design["files"], design["bench"]["files"], design["bench"]["data"]):
        moved += [path for path in group if path.startswith(copy)]
    if isinstance(design.get("model"), str) and design["model"].startswith(copy):
        moved.append(design["model"])

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {output} names {len(moved)} patched files: {' '.join(moved)}")


if __name__ == "__main__":
    main()
