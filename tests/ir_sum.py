#!/usr/bin/env python3
# Static IR sum across levels

import argparse
import json
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
PERCENT = re.compile(r"\s*([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)\s*%")


def say(message):
    print(f"ir_sum: {message}", flush=True)


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def rail_drops(level, path, errors):
    """Return the drop of each rail in percent of the supply, or None where it is missing."""
    drops = dict.fromkeys(RAILS)

    # Read the report
    try:
        report = json.loads(Path(path).read_text())
    except FileNotFoundError:
        errors.append(f"no report {path}")
        return drops
    except (OSError, ValueError) as error:
        errors.append(f"cannot read {path}: {error}")
        return drops
    if not isinstance(report, dict) or report.get("top") != level:
        errors.append(f"{path} is not a report of {level}")
        return drops
    say(f"{level} from {path} (verdict {report.get('verdict')})")

    # Take the worst drop, which the ir check writes only when every net was analysed
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None:
        errors.append(f"{level} has no figure ir_drop_pct")
        return drops
    if not is_number(worst):
        errors.append(f"{level} figure ir_drop_pct is not a number: {worst!r}")
        return drops

    # Take each rail from its item, else the worst figure
    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            say(f"{level} gives no drop/{rail} item, so its worst drop {worst:g}% is taken")
            drops[rail] = worst
            continue
        match = PERCENT.match(str(item.get("text", "")))
        if item.get("status") == "error" or not match:
            errors.append(f"{level} has no {rail} drop: {item.get('text')!r}")
            continue
        drops[rail] = float(match.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of the top and the partitions")
    parser.add_argument("--top", default="build/signoff/adm_top/report.json")
    parser.add_argument("--pipe", default="build/signoff/adm_pipe/report.json")
    parser.add_argument("--pool", default="build/signoff/adm_pool/report.json")
    arguments = parser.parse_args()

    # Collect the drops of every level
    errors = []
    levels = {"adm_top": arguments.top, "adm_pipe": arguments.pipe, "adm_pool": arguments.pool}
    drops = {level: rail_drops(level, path, errors) for level, path in levels.items()}

    # Add the top's drop to the worse partition's
    sums = {}
    for rail in RAILS:
        top = drops["adm_top"][rail]
        partitions = [drops[level][rail] for level in ("adm_pipe", "adm_pool")]
        if top is not None and None not in partitions:
            sums[rail] = top + max(partitions)

    # Print the table
    def cell(value):
        return f"{value:8.3f}" if value is not None else " missing"

    say(f"{'level':10}{'VDD %':>8}{'VSS %':>8}")
    for level in levels:
        say(f"{level:10}" + "".join(cell(drops[level][rail]) for rail in RAILS))
    say(f"{'sum':10}" + "".join(cell(sums.get(rail)) for rail in RAILS) + f"   limit {LIMIT_PCT:.1f}")

    # Judge each rail
    # Round before comparing, because 2.2 + 0.8 is slightly above 3.0 in floating point.
    for rail, total in sums.items():
        if round(total, 6) > LIMIT_PCT:
            errors.append(f"{rail} sum {total:.3f}% is above the {LIMIT_PCT:.1f}% limit")
    for error in errors:
        say(f"ERROR {error}")
    if errors:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    # Fail on a malformed report rather than stop with a traceback and no verdict
    try:
        sys.exit(main())
    except (AttributeError, TypeError, KeyError) as error:
        say(f"ERROR malformed report: {error!r}")
        say("FAIL")
        sys.exit(1)
