"""Writes the design file of a patched copy: every source path prefixed with the copy's folder."""
import json
import sys

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def moved(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["model"] = f"{prefix}/{design['model']}"
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
