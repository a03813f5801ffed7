#!/usr/bin/env python3
# ==========================================================================
# ir_report.py -- worst IR drop per rail and what draws it
# ==========================================================================

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys

KINDS = ["clock buffers", "clock gates", "hold buffers", "registers", "logic", "SRAM", "hardened blocks"]


class ReportError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# Run summary

def read_summary(folder):
    path = os.path.join(folder, "report.json")
    try:
        summary = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")

    checks = summary.get("checks")
    if isinstance(checks, list):
        checks = dict(checks)
    if not isinstance(checks, dict) or "ir" not in checks or "power" not in checks:
        raise ReportError(f"{path}: no ir or power check in the run")

    items = {}
    pattern = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)")
    for item in checks["ir"].get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = pattern.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')!r}")
        percent, limit, millivolts, instance, x, y = match.groups()
        items[item["name"][5:]] = {
            "status": item.get("status"), "percent": float(percent), "limit": float(limit),
            "millivolts": float(millivolts), "instance": plain(instance), "x": float(x), "y": float(y),
        }
    if not items:
        raise ReportError(f"{path}: the ir check has no drop items")

    figures = summary.get("figures", {})
    if "die_width_um" not in figures or "die_height_um" not in figures:
        raise ReportError(f"{path}: no die size among the figures")

    return {
        "width": figures["die_width_um"], "height": figures["die_height_um"],
        "name": summary.get("name", "?"), "verdict": summary.get("verdict", "?"),
        "inputs": summary.get("inputs", {}), "rails": items,
        "ir": checks["ir"], "power": checks["power"],
    }


# Solver log of one rail

def read_solver_log(path):
    text = read_text(path)
    values = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop"):
        match = re.search(rf"^{key}\s*:\s*([-+\d.eE]+)", text, re.MULTILINE)
        if not match:
            raise ReportError(f"{path}: no '{key}' line")
        values[key] = float(match.group(1))
    if "SCRIPT FINISHED" not in text:
        raise ReportError(f"{path}: the solver did not finish")
    return values


# Instance powers of the IR step

# power/instances.tsv holds Liberty power only. The IR step adds each SRAM's
# power.macro_mw and each hardened block's own run, so the powers that drew
# the current are read from the IR step's own script.
def read_solver_powers(path):
    text = read_text(path)
    match = re.search(r"^set ::so::watts \[list (.*)\]\s*$", text, re.MULTILINE)
    if not match:
        raise ReportError(f"{path}: no instance power list")
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    if not tokens or len(tokens) % 2:
        raise ReportError(f"{path}: instance power list is not name and value pairs")
    powers = {}
    for name, value in zip(tokens[0::2], tokens[1::2]):
        try:
            powers[plain(name)] = float(value)
        except ValueError:
            raise ReportError(f"{path}: power {value!r} of {name} is not a number")
    return powers


# The source boxes are in database units, 1000 to the um in the kit's LEF.
def read_solver_sources(path, width, height):
    text = read_text(path)
    match = re.search(r"^set ::so::sources (.*)$", text, re.MULTILINE)
    boxes = re.findall(r'list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]', match.group(1)) if match else []
    if not boxes:
        raise ReportError(f"{path}: no supply pin shapes")
    sources = [(layer, *(int(value) / 1000 for value in box)) for layer, *box in boxes]
    if any(not (0 <= x0 <= x1 <= width and 0 <= y0 <= y1 <= height) for _, x0, y0, x1, y1 in sources):
        raise ReportError(f"{path}: supply pin shapes fall outside the {width} x {height} um die")
    return sources


def box_distance(x, y, box):
    _, x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))


def read_power_table(path):
    cells = {}
    powers = {}
    text = read_text(path)
    reader = csv.DictReader(text.splitlines(), delimiter="\t")
    if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
        raise ReportError(f"{path}: header lacks instance, cell or total_w")
    for line, row in enumerate(reader, start=2):
        try:
            powers[row["instance"]] = float(row["total_w"])
        except (TypeError, ValueError):
            raise ReportError(f"{path}:{line}: unparsed row")
        cells[row["instance"]] = row["cell"]
    if not cells:
        raise ReportError(f"{path}: no instances")
    return cells, powers


def read_clock_groups(path):
    groups = {}
    for line in read_text(path).splitlines():
        fields = line.split(None, 2)
        if fields and fields[0] == "GROUP":
            if len(fields) != 3:
                raise ReportError(f"{path}: unparsed line {line!r}")
            groups[fields[2].strip()] = fields[1]
    if not groups:
        raise ReportError(f"{path}: no GROUP lines")
    return groups


def read_voltages(path, supply):
    points = {}
    text = read_text(path)
    reader = csv.DictReader(text.splitlines())
    needed = {"Instance", "X location", "Y location", "Voltage"}
    if not reader.fieldnames or not needed <= set(reader.fieldnames):
        raise ReportError(f"{path}: header lacks {', '.join(sorted(needed))}")
    for line, row in enumerate(reader, start=2):
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(supply - float(row["Voltage"]))
        except (TypeError, ValueError):
            raise ReportError(f"{path}:{line}: unparsed row")
        points[plain(row["Instance"])] = (x, y, drop)
    if not points:
        raise ReportError(f"{path}: no points")
    return points


# Kind of an instance

def kind_of(name, cell, clock_groups):
    if cell.startswith("fakeram"):
        return "SRAM"
    if "_ASAP7_" not in cell:
        return "hardened blocks"
    group = clock_groups.get(name)
    if group == "clock":
        return "clock gates" if cell.startswith("ICG") else "clock buffers"
    if group == "sequential":
        return "registers"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    return "logic"


def layout_note(inputs):
    notes = []
    for path, digest in sorted(inputs.items()):
        if not path.endswith(".odb"):
            continue
        if not os.path.exists(path):
            notes.append(f"{path} {digest[:12]} (no such file in this checkout's build)")
            continue
        hasher = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        same = "same as" if hasher.hexdigest() == digest else "differs from"
        notes.append(f"{path} {digest[:12]} ({same} the file in the build now)")
    return notes


# Report of one rail

# Every row site holds a cell, filler or tap, each with its own point, so the
# 1 um squares that hold a point measure the row area. Macros and blocks,
# with one point each, and their halos are left out of it.
def row_squares(points):
    return {(math.floor(x), math.floor(y)) for x, y, _ in points.values()}


def rail_report(rail, points, sources, summary_item, solver_log, supply, powers, kinds, cells, arguments, present):
    lines = []
    worst_name, (worst_x, worst_y, worst_drop) = max(points.items(), key=lambda item: item[1][2])
    millivolts = 1e3 * worst_drop
    percent = 100 * worst_drop / supply

    # Agreement with the run's own figures
    if abs(millivolts - summary_item["millivolts"]) > 0.006:
        raise ReportError(f"{rail}: worst drop {millivolts:.3f} mV in the voltage table, "
                          f"{summary_item['millivolts']} mV in report.json")
    if abs(worst_drop - solver_log["Worstcase IR drop"]) > 0.006 * solver_log["Worstcase IR drop"]:
        raise ReportError(f"{rail}: worst drop {millivolts:.3f} mV in the voltage table, "
                          f"{1e3 * solver_log['Worstcase IR drop']:.3g} mV in the solver log")

    scaled_percent = percent * arguments.scale
    share = summary_item["limit"] * arguments.scale
    lines.append(f"Rail {rail}")
    lines.append("-" * 74)
    lines.append(f"  worst drop at 1.0 x         {millivolts:7.3f} mV   {percent:6.3f} %   "
                 f"limit {summary_item['limit']:.2f} % ({summary_item['status']})")
    lines.append(f"  worst drop at {arguments.scale:.2f} x        {millivolts * arguments.scale:7.3f} mV   "
                 f"{scaled_percent:6.3f} %   share {share:.2f} %, margin {share - scaled_percent:.3f} %")
    lines.append(f"  place                       ({worst_x:.3f}, {worst_y:.3f}) um at {worst_name}")
    lines.append(f"  sign-off's own figure       {summary_item['percent']} %, {summary_item['millivolts']} mV "
                 f"at {summary_item['instance']} ({summary_item['x']}, {summary_item['y']})")
    distance, box = min((box_distance(worst_x, worst_y, box), box) for box in sources)
    lines.append(f"  nearest supply pin shape    {distance:.1f} um away, {box[0]} ({box[1]:.2f}, {box[2]:.2f}) to "
                 f"({box[3]:.2f}, {box[4]:.2f}), one of {len(sources)}")
    lines.append("")

    # Instances in the window
    members = []
    for name, (x, y, drop) in points.items():
        distance = math.hypot(x - worst_x, y - worst_y)
        power = powers.get(name, 0.0)
        if distance <= arguments.radius and power > 0:
            members.append((power, name, distance))
    members.sort(reverse=True)
    window_power = sum(power for power, _, _ in members)
    if window_power <= 0:
        raise ReportError(f"{rail}: no instance with power within {arguments.radius} um of the worst point")

    # Power density of the rows
    squares = row_squares(points)
    window_squares = [square for square in squares
                      if math.hypot(square[0] + 0.5 - worst_x, square[1] + 0.5 - worst_y) <= arguments.radius]
    cell_power = sum(power for name, power in powers.items() if kinds[name] not in ("SRAM", "hardened blocks"))
    window_cell_power = sum(power for power, name, _ in members if kinds[name] not in ("SRAM", "hardened blocks"))
    mean_density = 1e6 * cell_power / len(squares)
    window_density = 1e6 * window_cell_power / max(len(window_squares), 1)

    lines.append(f"  Window of {arguments.radius:g} um around the worst point: {len(members)} instances, "
                 f"{1e3 * window_power:.3f} mW")
    lines.append(f"  cell power over row area    {window_density:.2f} uW/um2 on {len(window_squares)} um2 of rows, "
                 f"{window_density / mean_density:.2f} x the level's mean of {mean_density:.2f}")
    lines.append("")
    lines.append(f"  {'kind':<16} {'count':>6} {'power mW':>10} {'share %':>8}")
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for power, name, _ in members:
        entry = by_kind[kinds[name]]
        entry[0] += 1
        entry[1] += power
    for kind in sorted(by_kind, key=lambda kind: -by_kind[kind][1]):
        count, power = by_kind[kind]
        lines.append(f"  {kind:<16} {count:>6} {1e3 * power:>10.3f} {100 * power / window_power:>8.1f}")
    for kind in present:
        if kind not in by_kind:
            lines.append(f"  {kind:<16} {0:>6} {0:>10.3f} {0:>8.1f}")
    lines.append("")

    lines.append(f"  {'instance':<48} {'cell':<22} {'kind':<15} {'uW':>8} {'um':>6}")
    for power, name, distance in members[:arguments.count]:
        lines.append(f"  {name[:48]:<48} {cells[name][:22]:<22} {kinds[name]:<15} {1e6 * power:>8.2f} {distance:>6.1f}")
    lines.append("")

    # Nearest SRAM and hardened block
    for kind in ("SRAM", "hardened blocks"):
        nearest = [(math.hypot(points[name][0] - worst_x, points[name][1] - worst_y), name)
                   for name in points if kinds.get(name) == kind]
        if nearest:
            distance, name = min(nearest)
            lines.append(f"  nearest {kind:<16} {name} at {distance:.1f} um, {1e3 * powers.get(name, 0):.3f} mW "
                         f"(its one point in the voltage table)")
    blocks = sorted(name for name in points if kinds.get(name) == "hardened blocks")
    for name in blocks:
        drop = points[name][2]
        lines.append(f"  drop at block {name:<12} {1e3 * drop:7.3f} mV   {100 * drop / supply:6.3f} % at 1.0 x, "
                     f"{100 * drop / supply * arguments.scale:6.3f} % at {arguments.scale:.2f} x")
    lines.append("")

    # Other hot spots
    spots = []
    for name, (x, y, drop) in sorted(points.items(), key=lambda item: -item[1][2]):
        if all(math.hypot(x - other_x, y - other_y) > 2 * arguments.radius for _, other_x, other_y, _ in spots):
            spots.append((name, x, y, drop))
            if len(spots) > arguments.spots:
                break
    lines.append(f"  Next hot spots, each over {2 * arguments.radius:g} um from the ones above:")
    for name, x, y, drop in spots[1:]:
        lines.append(f"    {1e3 * drop:7.3f} mV  {100 * drop / supply:6.3f} %  ({x:8.3f}, {y:8.3f})  {name}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst static IR drop of a sign-off run and what draws it.")
    parser.add_argument("run", help="sign-off output folder of one level, e.g. build/signoff/rs_slice")
    parser.add_argument("--output", help="report file (default: standard output)")
    parser.add_argument("--radius", type=float, default=10.0, help="window around the worst point, um")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the scaled figures")
    parser.add_argument("--count", type=int, default=15, help="instances listed in the window")
    parser.add_argument("--spots", type=int, default=3, help="further hot spots listed")
    arguments = parser.parse_args()

    try:
        summary = read_summary(arguments.run)
        rails = sorted(summary["rails"])
        logs = {rail: read_solver_log(os.path.join(arguments.run, "ir", f"{rail}.log")) for rail in rails}
        supply = max(log["Supply voltage"] for log in logs.values())
        if supply <= 0:
            raise ReportError(f"{arguments.run}/ir: no rail with a supply above 0 V")

        cells, table_powers = read_power_table(os.path.join(arguments.run, "power", "instances.tsv"))
        clock_groups = read_clock_groups(os.path.join(arguments.run, "power", "clocks.log"))
        kinds = {name: kind_of(name, cell, clock_groups) for name, cell in cells.items()}

        lines = []
        for rail in rails:
            powers = read_solver_powers(os.path.join(arguments.run, "ir", f"{rail}.tcl"))
            unknown = set(powers) - set(cells)
            if unknown:
                raise ReportError(f"{rail}: {len(unknown)} instances of the IR step are not in the power table, "
                                  f"e.g. {sorted(unknown)[0]}")
            changed = [name for name in powers
                       if kinds[name] not in ("SRAM", "hardened blocks")
                       and abs(powers[name] - table_powers[name]) > 1e-3 * max(table_powers[name], 1e-12)]
            if changed:
                raise ReportError(f"{rail}: the IR step and the power table differ at {len(changed)} cells, "
                                  f"e.g. {changed[0]}")
            total = sum(powers.values())
            if abs(total - logs[rail]["Total power"]) > 0.006 * logs[rail]["Total power"]:
                raise ReportError(f"{rail}: instance powers add to {1e3 * total:.2f} mW, "
                                  f"the solver log gives {1e3 * logs[rail]['Total power']:.3g} mW")

            present = [kind for kind in KINDS if any(kinds[name] == kind for name in powers)]

            if not lines:
                by_kind = collections.defaultdict(float)
                for name, power in powers.items():
                    by_kind[kinds[name]] += power
                lines.append(f"Static IR drop of {summary['name']}, sign-off verdict {summary['verdict']}")
                lines.append("=" * 74)
                lines.append(f"  run folder   {arguments.run}")
                for note in layout_note(summary["inputs"]):
                    lines.append(f"  layout       {note}")
                for item in summary["power"].get("items", []):
                    if item.get("name") == "total":
                        lines.append(f"  power        {item.get('text')}")
                lines.append(f"  IR step      {1e3 * total:.2f} mW over {len(powers)} instances, "
                             f"{1e3 * total / supply:.1f} mA from {supply:g} V")
                for kind in KINDS:
                    if by_kind.get(kind):
                        lines.append(f"    {kind:<16} {1e3 * by_kind[kind]:9.3f} mW")
                for note in summary["power"].get("notes", []) + summary["ir"].get("notes", []):
                    lines.append(f"  note         {note}")
                lines.append("")
                lines.append(f"  Figures at {arguments.scale:.2f} x are the sign-off drops scaled by {arguments.scale:.2f}.")
                lines.append("  Sign-off solves the grid once, at the workload's power, and gives no")
                lines.append("  scaled figure. Its solve is linear: a resistive network with ideal")
                lines.append("  sources at the supply pins, and each instance's power turned into a")
                lines.append("  current at the nominal supply. Every drop therefore scales exactly with")
                lines.append("  a uniform scale of all instance powers, SRAM estimates and blocks' runs")
                lines.append(f"  included. The share at {arguments.scale:.2f} x is the sign-off limit times {arguments.scale:.2f}.")
                lines.append("")

            points = read_voltages(os.path.join(arguments.run, "ir", f"{rail}.voltage.csv"),
                                   logs[rail]["Supply voltage"])
            sources = read_solver_sources(os.path.join(arguments.run, "ir", f"{rail}.tcl"),
                                          summary["width"], summary["height"])
            missing = set(powers) - set(points)
            if missing:
                raise ReportError(f"{rail}: {len(missing)} instances with power have no point in the voltage table, "
                                  f"e.g. {sorted(missing)[0]}")
            lines += rail_report(rail, points, sources, summary["rails"][rail], logs[rail], supply, powers, kinds, cells,
                                 arguments, present)
    except ReportError as error:
        sys.exit(f"ir_report.py: {error}")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print(f"{arguments.output}: {', '.join(rails)} of {summary['name']}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
