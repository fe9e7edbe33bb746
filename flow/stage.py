#!/usr/bin/env python3
# Flow stage runner keyed on input content

import argparse
import hashlib
import os
import subprocess
import sys
import time


def stamp_path(level, stage):
    return os.path.join("build", level, "stamps", f"{stage}.key")


def stage_key(after, inputs, command):
    digest = hashlib.sha256()
    for name in after:
        level, stage = name.split("/")
        path = stamp_path(level, stage)
        if not os.path.exists(path):
            sys.exit(f"stage: {name} has not been built")
        digest.update(open(path, "rb").read())
    for path in sorted(set(inputs)):
        digest.update(path.encode())
        with open(path, "rb") as source:
            digest.update(hashlib.sha256(source.read()).digest())
    digest.update(" ".join(command).encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(usage="stage.py LEVEL STAGE [options] -- COMMAND")
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("--after", nargs="*", default=[], help="LEVEL/STAGE whose key this stage takes in")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    name = f"{arguments.level}/{arguments.stage}"

    # Compare the key of the inputs with the last good run
    key = stage_key(arguments.after, arguments.inputs, command)
    path = stamp_path(arguments.level, arguments.stage)
    outputs_present = all(os.path.exists(output) for output in arguments.outputs)
    if outputs_present and os.path.exists(path) and open(path).read().strip() == key:
        print(f"stage: {name} is up to date")
        return 0

    # Run the stage and keep its output
    os.makedirs(os.path.dirname(path), exist_ok=True)
    if os.path.exists(path):
        os.remove(path)
    log = os.path.join("build", arguments.level, f"{arguments.stage}.log")
    print(f"stage: {name} running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith(("Running ", "stage", "floorplan:", "scan:", "report:", "synth:", "views:", "check_flow:", "Error", "[ERROR")):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    minutes = (time.time() - start) / 60
    if process.returncode != 0:
        print(f"stage: {name} failed after {minutes:.1f} min, see {log}")
        return process.returncode
    missing = [output for output in arguments.outputs if not os.path.exists(output)]
    if missing:
        print(f"stage: {name} left no {' '.join(missing)}")
        return 1
    with open(path, "w") as stamp:
        stamp.write(key + "\n")
    print(f"stage: {name} done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
