#!/usr/bin/env python3
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
