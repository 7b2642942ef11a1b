#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# LOADS
# A partition's current enters the top's grid at its supply pins. Each cell's
# power goes to the nearest pin shape of each net, at the cell's centre, and is
# summed in steps of BIN_UM along the shape. A macro inside the partition is
# spread evenly over its outline at the same step.
BIN_UM = 1.44


class CannotMeasure(Exception):
    """A missing file, field or figure: the check fails."""


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CannotMeasure(f"{path} is missing")
    return path.read_text()


def instance_power(path):
    """{instance: watts} of a sign-off run's power/instances.tsv."""
    rows = list(csv.DictReader(read_text(path).splitlines(), delimiter="\t"))
    if not rows or not {"instance", "total_w"} <= set(rows[0]):
        raise CannotMeasure(f"{path} has no columns instance and total_w")
    try:
        return {row["instance"].replace("\\", ""): float(row["total_w"]) for row in rows}
    except ValueError as error:
        raise CannotMeasure(f"{path}: {error}")


def report_power_mw(folder):
    """power_mw of a sign-off run's report.json."""
    report = json.loads(read_text(Path(folder) / "report.json"))
    try:
        return float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise CannotMeasure(f"{folder}/report.json has no figure power_mw")


def configuration(path):
    """A sign-off configuration with the files that it includes, merged one table level deep."""
    data = tomllib.loads(read_text(ROOT / path))
    included = data.pop("include", [])
    for other in [included] if isinstance(included, str) else included:
        for key, value in configuration(other).items():
            if isinstance(value, dict) and isinstance(data.get(key), dict):
                data[key] = value | data[key]
            else:
                data.setdefault(key, value)
    return data


def macro_mw(config):
    """power.macro_mw of a sign-off configuration."""
    return dict(configuration(config).get("power", {}).get("macro_mw", {}))


def run_openroad(script, log, threads, **env):
    """Run an OpenROAD script with the given environment, its output to log."""
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads), str(ROOT / "scripts" / script)],
                              stdout=stream, stderr=subprocess.STDOUT, env=os.environ | {k: str(v) for k, v in env.items()})
    text = Path(log).read_text()
    if done.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        raise CannotMeasure(f"{script} failed; see {log}")
    return text


def partition_layout(master, folder, out, threads):
    """Cells, macros and supply pin shapes of a partition from its sign-off run's database."""
    dump = out / f"{master}.cells.txt"
    run_openroad("partition_cells.tcl", out / f"{master}.cells.log", threads,
                 ODB=Path(folder) / "layout" / "final.odb", OUT=dump)
    layout = {"cells": {}, "macros": {}, "pins": defaultdict(list)}
    for line in read_text(dump).splitlines():
        field = line.split()
        if field[0] in ("cell", "macro"):
            layout[f"{field[0]}s"][field[1].replace("\\", "")] = (field[2], *map(float, field[3:7]))
        elif field[0] == "pin":
            layout["pins"][field[1]].append((field[2], *map(float, field[3:7])))
    if not layout["pins"]:
        raise CannotMeasure(f"{master} has no supply pins in {folder}/layout/final.odb")
    return layout


def load_point(pins, x, y):
    """(layer, centre x, centre y, side) of the load square on the pin shape nearest (x, y)."""
    def distance(pin):
        _, x0, y0, x1, y1 = pin
        return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))

    layer, x0, y0, x1, y1 = min(pins, key=distance)
    side = min(x1 - x0, y1 - y0)
    if x1 - x0 >= y1 - y0:
        along = x0 + side / 2 + BIN_UM * round((x - x0 - side / 2) / BIN_UM)
        return layer, min(max(along, x0 + side / 2), x1 - side / 2), (y0 + y1) / 2, side
    along = y0 + side / 2 + BIN_UM * round((y - y0 - side / 2) / BIN_UM)
    return layer, (x0 + x1) / 2, min(max(along, y0 + side / 2), y1 - side / 2), side


def partition_loads(master, folder, config, out, threads):
    """{net: {(layer, x, y, side): watts}} of one partition, its total in W, and lines for the record."""
    power = instance_power(Path(folder) / "power" / "instances.tsv")
    layout = partition_layout(master, folder, out, threads)
    placed = layout["cells"] | layout["macros"]
    if missing := sorted(set(power) - set(placed)):
        raise CannotMeasure(f"{master}: {len(missing)} instances of the power file are not in the database, such as {missing[0]}")
    extra = macro_mw(config)
    loads = {net: defaultdict(float) for net in layout["pins"]}
    total = 0.0
    for name, watts in power.items():
        master_name, x0, y0, x1, y1 = placed[name]
        if name in layout["macros"]:
            watts += extra.get(master_name, 0.0) / 1e3
            columns = max(1, round((x1 - x0) / BIN_UM))
            rows = max(1, round((y1 - y0) / BIN_UM))
            points = [(x0 + (i + 0.5) * (x1 - x0) / columns, y0 + (j + 0.5) * (y1 - y0) / rows)
                      for i in range(columns) for j in range(rows)]
        else:
            points = [((x0 + x1) / 2, (y0 + y1) / 2)]
        total += watts
        for net, pins in layout["pins"].items():
            for x, y in points:
                loads[net][load_point(pins, x, y)] += watts / len(points)
    recorded = report_power_mw(folder)
    lines = [f"{master}: {total * 1e3:.3f} mW from {len(power)} instances and macro_mw, "
             f"{recorded:.3f} mW in its sign-off run"]
    if abs(total * 1e3 - recorded) > 0.01 * recorded:
        raise CannotMeasure(lines[0] + ", more than 1% apart")
    return loads, total, lines


def feed_points(path, net):
    """[(layer, x, y)] of power.sources.NET in a configuration and the files that it includes."""
    points = configuration(path).get("power", {}).get("sources", {}).get(net)
    if not points:
        raise CannotMeasure(f"{path} has no power.sources.{net}")
    return points


def solve(net, arguments, top_watts, loads, centre, out):
    """Voltage rows of one net's static solve."""
    data = out / f"{net}.data.tcl"
    with open(data, "w") as stream:
        stream.write(f"set net {net}\nset volts {arguments.supply}\nset partitions_only {int(arguments.partitions_only)}\n")
        stream.write("set watts [dict create " + " ".join(f"{{{name}}} {watts:.6e}" for name, watts in (top_watts | centre).items()) + "]\n")
        stream.write("set loads [list")
        for master, nets in loads.items():
            stream.write(" {" + master + "} [list " + " ".join(
                f"{layer} {x:.4f} {y:.4f} {side:.4f} {watts:.6e}" for (layer, x, y, side), watts in nets[net].items()) + "]")
        stream.write("]\n")
        stream.write("set sources [list " + " ".join(f"{layer} {x} {y}" for layer, x, y in feed_points(arguments.sources, net)) + "]\n")
    voltages = out / f"{net}.voltage.csv"
    files = {"ODB": arguments.odb, "DATA": data, "LOADED_ODB": out / f"{net}.loaded.odb",
             "LOAD_WATTS": out / f"{net}.load_watts.tcl", "VOLTAGE_FILE": voltages}
    run_openroad("measure_ir_top.tcl", out / f"{net}.load.log", arguments.threads, STAGE="load", **files)
    log = run_openroad("measure_ir_top.tcl", out / f"{net}.log", arguments.threads, STAGE="solve", **files)
    if re.search(r"PSM-007[123]\]", log):
        raise CannotMeasure(f"the solver found no node under the feed points of {net}; see {out / net}.log")
    with open(voltages) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise CannotMeasure(f"the solver wrote no voltages for {net}; see {out / net}.log")
    return rows


def measure(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    top_watts = instance_power(Path(arguments.top) / "power" / "instances.tsv")
    loads, centre, lines = {}, {}, []
    partitions = {}
    for entry in arguments.partition:
        master, folder = entry.split("=", 1)
        nets, total, said = partition_loads(master, folder, f"signoff/{master}.toml", out, arguments.threads)
        lines += said
        partitions[master] = total
        if arguments.injection == "cells":
            loads[master] = nets
    # Partition instances of the top, and its own cells that draw current
    found = top_instances(arguments.odb, out, arguments.threads)
    instances = {name: master for name, (kind, master, _) in found.items() if kind == "macro" and master in partitions}
    if arguments.partitions_only:
        top_watts = {}
        lines.append("top: its own cells left out, the partitions' pins alone judged")
    elif left_out := sorted(name for name, watts in top_watts.items()
                            if watts > 0 and name not in instances and not (name in found and found[name][2])):
        raise CannotMeasure(f"{len(left_out)} of the top's cells that draw current are not placed in {arguments.odb}, "
                            f"such as {left_out[0]}")
    if arguments.injection == "centre":
        centre = {name: partitions[master] for name, master in instances.items()}
    summary = {"injection": arguments.injection, "partitions_only": arguments.partitions_only,
               "supply_v": arguments.supply, "limit_pct": arguments.limit,
               "odb": str(arguments.odb), "rails": {}}
    failures = []
    for net in arguments.nets:
        rows = solve(net, arguments, top_watts, loads, centre, out)
        ground = net.upper().startswith(("VSS", "GND"))
        worst = {}
        for row in rows:
            name = row["Instance"].replace("\\", "")
            found = re.match(r"ir_load_\d+_(.*)$", name)
            owner = found[1] if found else name
            if owner not in instances and owner not in top_watts:
                continue
            try:
                drop = abs(float(row["Voltage"]) - (0.0 if ground else arguments.supply))
            except ValueError:
                raise CannotMeasure(f"{net}: voltage {row['Voltage']!r} of {name} is not a number")
            key = owner if owner in instances else "top cells"
            if drop > worst.get(key, (-1.0,))[0]:
                worst[key] = (drop, owner, float(row["X location"]), float(row["Y location"]))
        if missing := sorted(set(instances) - set(worst)):
            raise CannotMeasure(f"{net} has no voltage at the pins of {', '.join(missing)}")
        rail = {key: {"pct": 100 * value[0] / arguments.supply, "mv": 1e3 * value[0], "x": value[2], "y": value[3]}
                for key, value in worst.items()}
        summary["rails"][net] = rail
        for key in sorted(rail):
            lines.append(f"{net:4} {key:10} {rail[key]['pct']:.3f}% ({rail[key]['mv']:.2f} mV at "
                         f"{rail[key]['x']:.2f}, {rail[key]['y']:.2f})")
        key = max(rail, key=lambda key: rail[key]["pct"])
        verdict = "ok" if rail[key]["pct"] <= arguments.limit else "FAIL"
        lines.append(f"{net:4} worst {rail[key]['pct']:.3f}% at {key} (at most {arguments.limit}%) {verdict}")
        if verdict == "FAIL":
            failures.append(f"{net} {rail[key]['pct']:.3f}% at {key}")
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return lines, failures


def top_instances(odb, out, threads):
    """{instance: (kind, master, placed)} of the top's database."""
    dump = out / "top.cells.txt"
    run_openroad("partition_cells.tcl", out / "top.cells.log", threads, ODB=odb, OUT=dump)
    return {field[1].replace("\\", ""): (field[0], field[2], field[7] == "placed")
            for field in map(str.split, read_text(dump).splitlines()) if field[0] in ("cell", "macro")}


def main():
    """Print the worst drop at each partition and at the top's own cells, then the verdict."""
    parser = argparse.ArgumentParser(description="Static IR drop of the top's grid with each partition's current where its cells are.")
    parser.add_argument("--top", required=True, help="the top's sign-off folder (power/instances.tsv, layout/final.odb)")
    parser.add_argument("--odb", help="a database of the top in place of the sign-off folder's")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=FOLDER",
                        help="a partition and its sign-off folder (report.json, power/instances.tsv, layout/final.odb)")
    parser.add_argument("--config", default="signoff/fls_top.toml",
                        help="the top's sign-off configuration, for its limit ir_drop_pct and its power.sources")
    parser.add_argument("--sources", help="a TOML file whose power.sources replace the configuration's")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--injection", choices=["cells", "centre"], default="cells",
                        help="cells: each partition's current where its cells are; centre: as one instance, as the solver loads a macro")
    parser.add_argument("--partitions-only", action="store_true",
                        help="leave out the top's own cells, as on a floorplan, and judge the partitions' pins alone")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.odb = arguments.odb or str(Path(arguments.top) / "layout" / "final.odb")
    arguments.sources = arguments.sources or arguments.config
    try:
        arguments.limit = float(configuration(arguments.config)["limits"]["ir_drop_pct"])
    except (CannotMeasure, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"measure_ir_top: FAIL (cannot measure: no limits.ir_drop_pct in {arguments.config}: {error})")
        return 1
    try:
        lines, failures = measure(arguments)
    except (CannotMeasure, OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"measure_ir_top: FAIL (cannot measure: {error})")
        return 1
    for line in lines:
        print(line)
    if failures:
        print(f"measure_ir_top: FAIL ({'; '.join(failures)})")
        return 1
    print("measure_ir_top: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
