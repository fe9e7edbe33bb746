#!/usr/bin/env python3
# Design descriptions of the ECO'd levels, from the released ones

import json
import os
import sys

SOURCES = ("rtl/", "model/", "tb/")


def patched(path, src):
    """The patched copy of a released source, or the path as it is."""
    return os.path.join(src, path) if path.startswith(SOURCES) else path


def rewrite(value, src):
    if isinstance(value, str):
        return patched(value, src)
    if isinstance(value, list):
        return [rewrite(item, src) for item in value]
    if isinstance(value, dict):
        return {key: rewrite(item, src) for key, item in value.items()}
    return value


def main():
    src, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    for level in ("adm_pool", "adm_top"):
        design = json.load(open(f"designs/{level}.json"))
        design = rewrite(design, src)
        # The patched bench's own test of the pool status rule
        plusargs = design["bench"]["plusargs"]
        if "+test=pool_status" in plusargs:
            sys.exit(f"designs: {level} already runs +test=pool_status")
        plusargs.append("+test=pool_status")
        path = os.path.join(out, f"{level}_eco.json")
        with open(path, "w") as output:
            json.dump(design, output, indent=2)
            output.write("\n")
        print(f"designs: wrote {path}")


if __name__ == "__main__":
    main()
