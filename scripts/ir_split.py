#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static IR drop against each level's share
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Shares of the supply
# ----------------------------------------------------------------------------

PARTITION_SHARE = 1.0
TOP_SHARE = 2.0
TOTAL_SHARE = 3.0

RAILS = {"VDD": "power", "VSS": "ground"}

INSTANCES = {
    "u_lane0": "pfu_lane",
    "u_lane1": "pfu_lane",
    "u_lane2": "pfu_lane",
    "u_lane3": "pfu_lane",
    "u_center": "pfu_center",
}


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_report(folder, level):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")
    if report.get("top") != level:
        raise CannotRun(f"{path} is a run of {report.get('top')!r}, not of {level}")
    figures = report.get("figures", {})
    values = {}
    for name in ("ir_drop_pct", "ir_drop_mv"):
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CannotRun(f"{path} has no figure {name}")
        values[name] = float(value)
    return values


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_instances(folder):
    """Instances of the level's netlist, which leaves out taps and fill."""
    path = folder / "layout" / "final.v"
    try:
        text = path.read_text()
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    names = {name.lstrip("\\") for cell, name in INSTANCE.findall(text) if cell != "module"}
    if not names:
        raise CannotRun(f"{path} holds no instance")
    return names


def read_voltages(folder, rail, instances):
    """Pin voltages of one rail as {instance: [volts, ...]}, for the netlist's
    instances alone."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    voltages = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, skipinitialspace=True)
            fields = [name.strip() for name in reader.fieldnames or []]
            if "Instance" not in fields or "Voltage" not in fields:
                raise CannotRun(f"{path} has no Instance and Voltage columns (found {fields})")
            for row in reader:
                row = {key.strip(): value for key, value in row.items() if key}
                instance = row["Instance"].replace("\\", "").strip()
                if instance not in instances:
                    continue
                voltages.setdefault(instance, []).append(float(row["Voltage"]))
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    except (ValueError, TypeError) as error:
        raise CannotRun(f"{path}: unreadable voltage ({error})")
    if not voltages:
        raise CannotRun(f"{path} holds no pin of the netlist's instances")
    return voltages


def drop_of(volts, rail, supply):
    nominal = supply if RAILS[rail] == "power" else 0.0
    return abs(nominal - volts)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="static IR drop of the hierarchy against its split")
    parser.add_argument("--lane", default="build/signoff/pfu_lane-full")
    parser.add_argument("--center", default="build/signoff/pfu_center-full")
    parser.add_argument("--top", default="build/signoff/pfu_top-full")
    arguments = parser.parse_args()
    folders = {
        "pfu_lane": Path(arguments.lane),
        "pfu_center": Path(arguments.center),
        "pfu_top": Path(arguments.top),
    }

    print("IR split of " + ", ".join(f"{level} {folder}" for level, folder in folders.items()))
    try:
        rows = judge(folders)
    except CannotRun as error:
        print(f"FAIL read {error}")
        print("IR SPLIT FAIL")
        return 1

    header = ("item", "rail", "drop mV", "drop %", "limit %", "verdict", "made of")
    table = [header] + [(item, rail, f"{millivolts:.3f}", f"{share:.3f}", f"{limit:.1f}",
                         "PASS" if share <= limit else "FAIL", parts) for item, rail, millivolts, share, limit, parts in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    misses = sum(share > limit for _, _, _, share, limit, _ in rows)
    print("IR SPLIT FAIL" if misses else "IR SPLIT PASS")
    return 1 if misses else 0


def judge(folders):
    reports = {level: read_report(folder, level) for level, folder in folders.items()}

    # Supply of the ir check's corner, from its own two figures
    supplies = {}
    for level, figures in reports.items():
        if figures["ir_drop_pct"] <= 0:
            raise CannotRun(f"{level} reports no drop, so its supply cannot be known")
        supplies[level] = figures["ir_drop_mv"] / (10.0 * figures["ir_drop_pct"])
    supply = supplies["pfu_top"]
    for level, volts in supplies.items():
        if abs(volts - supply) > 1e-3 * supply:
            raise CannotRun(f"{level} was judged at {volts:.4f} V and pfu_top at {supply:.4f} V")

    # Physical cells have supply pins but draw no current, and sign-off
    # judges the drop at the other instances alone
    voltages = {}
    for level, folder in folders.items():
        instances = read_instances(folder)
        for rail in RAILS:
            voltages[(level, rail)] = read_voltages(folder, rail, instances)

    def worst(level, rail):
        return max((drop_of(volts, rail, supply), instance)
                   for instance, pins in voltages[(level, rail)].items() for volts in pins)

    def share(volts):
        return 100.0 * volts / supply

    # The worse rail of each level must be the figure of its own run
    for level, figures in reports.items():
        found = 1e3 * max(worst(level, rail)[0] for rail in RAILS)
        reported = figures["ir_drop_mv"]
        if abs(found - reported) > max(0.01, 1e-3 * reported):
            raise CannotRun(f"{level}: {found:.3f} mV in its voltage files, {reported:.3f} mV in its report")

    # IR_SPLIT_BREAK lowers the top's VDD pins of u_lane0 by the whole budget,
    # in memory only, so that a run can show the check failing
    if os.environ.get("IR_SPLIT_BREAK", "0") not in ("", "0"):
        pins = voltages[("pfu_top", "VDD")].get("u_lane0")
        if not pins:
            raise CannotRun("no VDD pin of u_lane0 to break")
        step = TOTAL_SHARE / 100.0 * supply
        voltages[("pfu_top", "VDD")]["u_lane0"] = [volts - step for volts in pins]
        print(f"NOTE break: VDD pins of u_lane0 in pfu_top lowered by {1e3 * step:.1f} mV in memory")

    own = {}
    rows = []
    for level, limit in (("pfu_lane", PARTITION_SHARE), ("pfu_center", PARTITION_SHARE), ("pfu_top", TOP_SHARE)):
        for rail in RAILS:
            drop, where = worst(level, rail)
            own[(level, rail)] = drop
            rows.append((level, rail, 1e3 * drop, share(drop), limit, f"own grid, worst at {where}"))

    for instance, level in INSTANCES.items():
        for rail in RAILS:
            pins = voltages[("pfu_top", rail)].get(instance)
            if not pins:
                raise CannotRun(f"no {rail} pin of {instance} in the top's voltage file")
            at_pins = max(drop_of(volts, rail, supply) for volts in pins)
            total = at_pins + own[(level, rail)]
            rows.append((instance, rail, 1e3 * total, share(total), TOTAL_SHARE,
                         f"top {1e3 * at_pins:.3f} mV at {len(pins)} pins + {level} {1e3 * own[(level, rail)]:.3f} mV"))
    return rows


if __name__ == "__main__":
    sys.exit(main())
