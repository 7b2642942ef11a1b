#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

# LIMITS
# The specification's split of the requirements' 3% a rail: the top to each
# partition's supply pins, and inside a partition. Only the sum is judged.
TOTAL_PCT = 3.0
TOP_SHARE_PCT = 2.0
PARTITION_SHARE_PCT = 1.0
PARTITIONS = {"u_port0": "port", "u_port1": "port", "u_port2": "port", "u_port3": "port",
              "u_switch": "switch"}


class CannotMeasure(Exception):
    """A missing file, field or figure: the check fails."""


def load_report(folder):
    """report.json of a sign-off run."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise CannotMeasure(f"{path} is missing")
    with open(path) as stream:
        return json.load(stream)


def supply_volts(report):
    """The supply that the top's run judged against, from its drop in mV and in percent."""
    figures = report.get("checks", {}).get("ir", {}).get("figures", {})
    try:
        millivolts = float(figures["ir_drop_mv"]["value"])
        percent = float(figures["ir_drop_pct"]["value"])
    except (KeyError, TypeError, ValueError):
        raise CannotMeasure("the top's report.json has no ir figures ir_drop_mv and ir_drop_pct")
    if percent <= 0.0:
        raise CannotMeasure("the top's ir_drop_pct is not positive, so the supply cannot be derived")
    return millivolts / 1e3 / (percent / 100.0)


def own_drop_pct(report, rail, where):
    """A partition's worst drop on one rail, from its item drop/RAIL."""
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotMeasure(f"{where} has no ir check")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{rail}":
            found = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
            if item.get("status") == "error" or not found:
                raise CannotMeasure(f"{where} drop/{rail} has no figure: {item.get('text', '')!r}")
            return float(found[1])
    raise CannotMeasure(f"{where} has no item drop/{rail}")


def voltage_rows(folder, rail):
    """Rows of the top's NET.voltage.csv; lines starting with # are skipped."""
    stem = re.sub(r"[^\w.!-]", "_", rail)
    path = Path(folder) / "ir" / f"{stem}.voltage.csv"
    if not path.is_file():
        raise CannotMeasure(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows or not {"Instance", "Voltage"} <= set(rows[0]):
        raise CannotMeasure(f"{path} has no rows with Instance and Voltage")
    return rows


def pin_drops_pct(rows, rail_volts, supply, where):
    """Worst drop at each partition instance's supply pins, in percent of the supply."""
    worst = {}
    for row in rows:
        instance = row["Instance"].replace("\\", "").strip()
        if instance not in PARTITIONS:
            continue
        try:
            volts = float(row["Voltage"])
        except (TypeError, ValueError):
            raise CannotMeasure(f"{where}: voltage {row['Voltage']!r} of {instance} is not a number")
        worst[instance] = max(worst.get(instance, 0.0), 100.0 * abs(volts - rail_volts) / supply)
    missing = sorted(set(PARTITIONS) - set(worst))
    if missing:
        raise CannotMeasure(f"{where} has no node at the pins of {', '.join(missing)}")
    return worst


def stand_in_drops(path, rail):
    """Worst drop at each partition instance's pins on one rail, from scripts/measure_ir_top.py's summary."""
    with open(path) as stream:
        summary = json.load(stream)
    found = summary.get("rails", {}).get(rail)
    if found is None:
        raise CannotMeasure(f"{path} has no rail {rail}")
    missing = sorted(set(PARTITIONS) - set(found))
    if missing:
        raise CannotMeasure(f"{path} has no drop at the pins of {', '.join(missing)} on {rail}")
    try:
        return {instance: float(found[instance]["pct"]) for instance in PARTITIONS}
    except (KeyError, TypeError, ValueError):
        raise CannotMeasure(f"{path} has no figure pct for a partition on {rail}")


def measure(top, partitions, rails):
    """Lines of the sums per rail and instance, and the failures."""
    if Path(top).is_file():
        lines = [f"top: {top}, the stand-in solve with each partition's current where its cells are"]
    else:
        supply = supply_volts(load_report(top))
        lines = [f"supply {supply:.4f} V, from the top's ir_drop_mv over ir_drop_pct"]
    failures = []
    for rail in rails:
        if Path(top).is_file():
            top_drops = stand_in_drops(top, rail)
        else:
            rail_volts = 0.0 if rail.upper().startswith(("VSS", "GND")) else supply
            top_drops = pin_drops_pct(voltage_rows(top, rail), rail_volts, supply, f"top {rail}")
        own = {level: own_drop_pct(load_report(folder), rail, f"{level} report.json")
               for level, folder in partitions.items()}
        for instance, level in PARTITIONS.items():
            total = top_drops[instance] + own[level]
            shares = []
            if top_drops[instance] > TOP_SHARE_PCT:
                shares.append(f"top over its {TOP_SHARE_PCT}%")
            if own[level] > PARTITION_SHARE_PCT:
                shares.append(f"{level} over its {PARTITION_SHARE_PCT}%")
            verdict = "ok" if total <= TOTAL_PCT else "FAIL"
            lines.append(f"{rail:4} {instance:9} top {top_drops[instance]:.3f}% + {level} "
                         f"{own[level]:.3f}% = {total:.3f}% (at most {TOTAL_PCT}%) {verdict}"
                         + (f"  [{', '.join(shares)}]" if shares else ""))
            if total > TOTAL_PCT:
                failures.append(f"{rail} {instance} {total:.3f}%")
    return lines, failures


def main():
    """Print one line a rail and partition instance, then the verdict."""
    parser = argparse.ArgumentParser(description="Static IR drop summed over the levels.")
    parser.add_argument("top", help="the top's sign-off folder (report.json, ir/NET.voltage.csv), "
                                    "or the summary.json of scripts/measure_ir_top.py")
    parser.add_argument("port", help="fls_port's sign-off folder (report.json)")
    parser.add_argument("switch", help="fls_switch's sign-off folder (report.json)")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()
    try:
        lines, failures = measure(arguments.top, {"port": arguments.port, "switch": arguments.switch},
                                  arguments.rails)
    except (CannotMeasure, OSError, json.JSONDecodeError, csv.Error) as error:
        print(f"measure_ir_sum: FAIL (cannot measure: {error})")
        return 1
    for line in lines:
        print(line)
    if failures:
        print(f"measure_ir_sum: FAIL ({'; '.join(failures)})")
        return 1
    print("measure_ir_sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
