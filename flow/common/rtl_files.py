#!/usr/bin/env python3
# RTL file list of one level

import os
import re
import sys


def strip_comments(text):
    return re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)


def files_of(top, folder):
    """The top's file and every rtl/NAME.sv that it reaches, packages first."""
    modules = {os.path.splitext(name)[0]: os.path.join(folder, name)
               for name in sorted(os.listdir(folder)) if name.endswith(".sv")}
    found = []
    pending = [top]
    while pending:
        name = pending.pop(0)
        if name in found:
            continue
        found.append(name)
        text = strip_comments(open(modules[name]).read())
        for other in modules:
            if other not in found and re.search(rf"\b{other}\b", text):
                pending.append(other)
    packages = [name for name in found if re.match(r"\s*package\b", strip_comments(open(modules[name]).read()))]
    return [modules[name] for name in packages + [name for name in found if name not in packages]]


if __name__ == "__main__":
    folder = os.environ.get("RTL_DIR", "rtl")
    print(" ".join(files_of(sys.argv[1], folder)))
