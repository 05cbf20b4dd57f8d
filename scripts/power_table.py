#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))

# UNITS
# Registers and clock gates are named by their hierarchy. The flattened
# netlist names a register that drives a module port after the net of the
# parent, so the back end's own output registers (bin_*, magnitude, ...) are
# listed with the unit that drives them.
UNIT_RULES = [
    (r"^u_front_end\.lane\[(\d+)\]\.u_mixer\.", "mixer lane {0}"),
    (r"^u_front_end\.(u_capture_writer\.|bank_write_)", "capture writer"),
    (r"^u_front_end\.lane\[\d+\]\.", "capture channels"),
    (r"^u_front_end\.u_zoom_buffers\.", "zoom buffers"),
    (r"^u_back_end\.(u_fine_bin|bin_|tail_)", "fine-bin rotator and accumulators"),
    (r"^u_back_end\.(u_vector\.|magnitude)", "vectoring CORDIC"),
    (r"^u_back_end\.u_peak\.u_linear\.", "linear CORDIC"),
    (r"^u_back_end\.(u_peak\.|peak_done)", "peak interpolation"),
    (r"^u_back_end\.(u_snap\.|frequency_x)", "raster snap"),
    (r"^u_back_end\.u_regression\.", "regression"),
    (r"^u_sequencer\.", "sequencer and candidate table"),
    (r"^(u_\w+_sync|u_\w+_reset_to_\w+|u_command_\w+|u_status_\w+|u_ring_node)\.", "crossings and ring node"),
    (r"^(command_|status_request|status_acknowledge|core_reset_n|ring_reset_n|ring_out_)", "crossings and ring node"),
    (r"^[^.]+$", "port registers"),
]

UNIT_ORDER = [
    "mixer lane 0", "mixer lane 1", "mixer lane 2", "mixer lane 3",
    "capture writer", "capture channels", "zoom buffers",
    "fine-bin rotator and accumulators", "vectoring CORDIC", "linear CORDIC",
    "peak interpolation", "raster snap", "regression",
    "sequencer and candidate table", "port registers", "crossings and ring node",
    "clock tree", "clock gates",
    "hold buffers, scan links", "hold buffers, ports", "hold buffers, SRAM pins", "hold buffers, other",
    "repair buffers", "rest",
]

REPAIR = re.compile(r"^(place|input|output|fanout|wire|load_slew|rebuffer|split|max_cap|max_length|repair)\d+$")
HOLD = re.compile(r"^hold\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf|clock)_")
UNNAMED = re.compile(r"^_\d+_$")
MACRO = re.compile(r"^fakeram")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^DHL|^DLL")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_table: FAIL, {message}")


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    for pattern, label in UNIT_RULES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


# INPUTS
def read_instances(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} does not parse: {line.strip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} does not parse: {line.strip()}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                fail(f"{path}:{number} does not parse: {line.strip()}")
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_connectivity(path):
    pins = defaultdict(list)
    drivers = {}
    sinks = defaultdict(list)
    ports = {}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "P" and len(fields) == 5:
                _, inst, pin, direction, net = fields
                inst = plain(inst)
                net = plain(net)
                pins[inst].append((pin, direction, net))
                if direction == "OUTPUT":
                    drivers[net] = ("inst", inst, pin)
                else:
                    sinks[net].append(("inst", inst, pin))
            elif fields[0] == "T" and len(fields) == 4:
                _, port, direction, net = fields
                net = plain(net)
                ports[port] = (direction, net)
                if direction == "INPUT":
                    drivers[net] = ("port", port, None)
                else:
                    sinks[net].append(("port", port, None))
            elif fields == ["END"]:
                ended = True
            else:
                fail(f"{path}:{number} does not parse: {line.strip()}")
    if not ended:
        fail(f"{path} is cut short (no END line)")
    return pins, drivers, sinks, ports


def dump_connectivity(database, path):
    environment = dict(os.environ, DATABASE=database, CONNECTIVITY=path)
    script = os.path.join(HERE, "power_netlist.tcl")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
    if result.returncode != 0 or not os.path.exists(path):
        fail(f"openroad could not dump {database}:\n{result.stdout[-2000:]}")


# CLOCK ROOTS
def clock_root(inst, pins, drivers, kinds):
    """Port that clocks a flop, and whether a clock gate sits on the way."""
    net = next((n for p, d, n in pins[inst] if p == "CLK"), None)
    gated = False
    for _ in range(64):
        if net is None or net not in drivers:
            return None, gated
        kind, name, _pin = drivers[net]
        if kind == "port":
            return name, gated
        if kinds[name] == "gate":
            gated = True
            net = next((n for p, d, n in pins[name] if p == "CLK"), None)
        else:
            inputs = [n for p, d, n in pins[name] if d == "INPUT"]
            if len(inputs) != 1:
                return None, gated
            net = inputs[0]
    return None, gated


# ENDPOINT ATTRIBUTION
def attribute(pins, drivers, ports, kinds, units, flop_count):
    """Unit of each unnamed combinational cell, from the registers, gates, macros and ports behind it."""
    votes = defaultdict(Counter)
    endpoints = []
    for inst, kind in kinds.items():
        if kind in ("flop", "gate", "macro") and units.get(inst):
            nets = [n for p, d, n in pins[inst] if d == "INPUT" and p != "CLK"]
            endpoints.append((units[inst], nets))
    for port, (direction, net) in ports.items():
        if direction == "OUTPUT":
            endpoints.append(("port registers", [net]))

    for unit, nets in endpoints:
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = drivers.get(net)
            if driver is None or driver[0] != "inst":
                continue
            cell = driver[1]
            if kinds[cell] != "logic" or cell in seen:
                continue
            seen.add(cell)
            votes[cell][unit] += 1
            stack.extend(n for p, d, n in pins[cell] if d == "INPUT")

    chosen = {}
    for cell, counter in votes.items():
        chosen[cell] = max(counter.items(), key=lambda item: (item[1], flop_count.get(item[0], 0)))[0]
    return chosen, votes


# HOLD BUFFER CLASSES
# A chain runs through hold and repair buffers. Its ends decide the class,
# and a chain that starts at an input port counts as a port chain too.
def chain_buffer(name, kinds, masters):
    return kinds[name] == "logic" and (HOLD.match(name) or REPAIR.match(name)) and re.match(r"^(BUF|HB)", masters[name])


def hold_class(inst, pins, drivers, sinks, kinds, masters):
    found = set()
    stack = [n for p, d, n in pins[inst] if d == "OUTPUT"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, name, pin in sinks.get(net, []):
            if kind == "port":
                found.add("ports")
            elif kinds[name] == "flop" and pin == "SI":
                found.add("scan links")
            elif kinds[name] == "macro":
                found.add("SRAM pins")
            elif chain_buffer(name, kinds, masters):
                stack.extend(n for p, d, n in pins[name] if d == "OUTPUT")
            else:
                found.add("other")

    cell = inst
    for _ in range(64):
        net = next(n for p, d, n in pins[cell] if d == "INPUT")
        driver = drivers.get(net)
        if driver is None:
            break
        if driver[0] == "port":
            found.add("ports")
            break
        if not chain_buffer(driver[1], kinds, masters):
            break
        cell = driver[1]

    for label in ("scan links", "ports", "SRAM pins"):
        if label in found:
            return label
    return "other"


def group_name(name):
    return re.sub(r"(\[\d+\])?_reg$", "", name)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a sign-off run by unit and by kind.")
    parser.add_argument("run", help="sign-off run folder (power/, activity/, layout/, report.json)")
    parser.add_argument("--label", help="name printed in the titles, such as 1v1")
    parser.add_argument("--instances", help="per-instance power (default RUN/power/instances.tsv)")
    parser.add_argument("--activity", help="pin activity (default RUN/activity/activity.tcl)")
    parser.add_argument("--database", help="routed database (default RUN/layout/final.odb)")
    parser.add_argument("--report", help="sign-off figures (default RUN/report.json)")
    parser.add_argument("--connectivity", required=True,
                        help="connectivity dump, written from the database by openroad when missing")
    parser.add_argument("--table", help="also write the unit table to this file")
    parser.add_argument("--registers", help="write the register groups to this file")
    parser.add_argument("--top", type=int, default=40, help="register groups listed (default 40)")
    parser.add_argument("--command", help="command line printed at the head of the register file")
    arguments = parser.parse_args()

    run = arguments.run
    label = arguments.label or os.path.basename(os.path.normpath(run))
    instances_path = arguments.instances or os.path.join(run, "power", "instances.tsv")
    activity_path = arguments.activity or os.path.join(run, "activity", "activity.tcl")
    database = arguments.database or os.path.join(run, "layout", "final.odb")
    report_path = arguments.report or os.path.join(run, "report.json")
    for path in (instances_path, activity_path, report_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    with open(report_path) as file:
        figures = json.load(file).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path} has no figure {key}")

    if not os.path.isfile(arguments.connectivity):
        if not os.path.isfile(database):
            fail(f"{database} is missing")
        dump_connectivity(database, arguments.connectivity)

    power = read_instances(instances_path)
    activity = read_activity(activity_path)
    pins, drivers, sinks, ports = read_connectivity(arguments.connectivity)

    # CELL KINDS
    masters = {}
    kinds = {}
    for inst in pins:
        if inst not in power:
            fail(f"{inst} of the database has no row in {instances_path}")
        master = power[inst][0]
        masters[inst] = master
        if MACRO.match(master):
            kinds[inst] = "macro"
        elif GATE.match(master):
            kinds[inst] = "gate"
        elif FLOP.match(master) or LATCH.match(master):
            kinds[inst] = "flop"
        else:
            kinds[inst] = "logic"
    for inst, row in power.items():
        if inst not in pins and any(row[1:4]):
            fail(f"{inst} draws power but has no connected pin in the database")

    # UNIT BY NAME
    units = {}
    for inst, kind in kinds.items():
        if kind in ("flop", "gate", "macro"):
            units[inst] = unit_of(inst)
    flop_count = Counter(units[inst] for inst, kind in kinds.items() if kind == "flop")

    attributed, votes = attribute(pins, drivers, ports, kinds, units, flop_count)

    # ROWS
    row_of = {}
    hold_counts = Counter()
    for inst, kind in kinds.items():
        if kind == "macro":
            continue
        if kind == "gate":
            row_of[inst] = "clock gates"
        elif CLOCK_TREE.match(inst):
            row_of[inst] = "clock tree"
        elif HOLD.match(inst):
            label_class = hold_class(inst, pins, drivers, sinks, kinds, masters)
            hold_counts[label_class] += 1
            row_of[inst] = f"hold buffers, {label_class}"
        elif REPAIR.match(inst):
            row_of[inst] = "repair buffers"
        elif kind == "flop":
            row_of[inst] = units[inst] or "rest"
        elif UNNAMED.match(inst):
            row_of[inst] = attributed.get(inst, "rest")
        else:
            row_of[inst] = "rest"

    # FLOP CLOCKS
    clock_rate = {}
    for port in ("core_clk", "ring_clk"):
        if port not in activity:
            fail(f"{activity_path} has no activity for {port}")
        clock_rate[port] = activity[port][0]
    flop_data = {}
    for inst, kind in kinds.items():
        if kind != "flop":
            continue
        root, gated = clock_root(inst, pins, drivers, kinds)
        if root not in clock_rate:
            fail(f"the clock of {inst} does not trace back to a clock port")
        clock_pin = activity.get(f"{inst}.CLK")
        output = activity.get(f"{inst}.QN") or activity.get(f"{inst}.Q")
        if clock_pin is None or output is None:
            fail(f"{activity_path} has no CLK or QN activity for {inst}")
        cycles = clock_rate[root] / 2.0
        flop_data[inst] = (root, gated, clock_pin[0] / clock_rate[root], output[0] / cycles)

    # SUMS
    totals = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for inst, row in row_of.items():
        entry = totals[row]
        entry[0] += 1
        for index in range(4):
            entry[2 + index] += power[inst][1 + index] * 1e3
    flop_power = Counter()
    for inst, (root, gated, ratio, toggles) in flop_data.items():
        totals[row_of[inst]][1] += 1
        flop_power[row_of[inst]] += power[inst][4] * 1e3
    unknown = [row for row in totals if row not in UNIT_ORDER]
    if unknown:
        fail(f"rows without a place in the table: {unknown}")

    # REGISTER GROUPS
    groups = defaultdict(list)
    for inst, values in flop_data.items():
        groups[(row_of[inst], group_name(inst))].append((inst, *values))

    # WORK SHARE
    # Gated units: the mean CLK ratio of their gated flops. Ungated units: the
    # busiest register group, whose load share is taken as twice the mean QN
    # toggle share of its bits (at least the busiest bit's, at most 1).
    work = {}
    for row in UNIT_ORDER:
        members = [values for inst, values in flop_data.items() if row_of[inst] == row]
        if not members:
            continue
        gated = [values for values in members if values[1]]
        if 2 * len(gated) >= len(members):
            work[row] = (sum(values[2] for values in gated) / len(gated), "clock")
        else:
            best = 0.0
            for (group_row, _name), bits in groups.items():
                if group_row != row:
                    continue
                shares = [bit[4] for bit in bits]
                best = max(best, min(1.0, max(max(shares), 2.0 * sum(shares) / len(shares))))
            work[row] = (best, "toggles")

    standard = sum(entry[5] for entry in totals.values())
    expected = figures["power_mw"] - figures["macro_power_mw"]
    macros = sum(row[4] for inst, row in power.items() if kinds.get(inst) == "macro") * 1e3
    unplaced = sum(row[4] for inst, row in power.items() if inst not in kinds) * 1e3

    header = ["unit", "cells", "flops", "gated", "work share", "internal mW", "switching mW",
              "leakage mW", "total mW", "flops mW", "share"]
    rows = []
    for row in sorted(totals, key=lambda name: -totals[name][5]):
        entry = totals[row]
        share, method = work.get(row, (None, ""))
        gated = sum(1 for inst, values in flop_data.items() if row_of[inst] == row and values[1])
        rows.append([
            row, entry[0], entry[1] or "", gated or "",
            f"{share:.3f} ({method})" if share is not None else "",
            f"{entry[2]:.3f}", f"{entry[3]:.3f}", f"{entry[4]:.3f}", f"{entry[5]:.3f}",
            f"{flop_power[row]:.3f}" if entry[1] else "",
            f"{100.0 * entry[5] / standard:.1f}%",
        ])
    sums = [sum(totals[row][index] for row in totals) for index in range(6)]
    rows.append(["total", sums[0], sums[1], sum(1 for values in flop_data.values() if values[1]), "",
                 f"{sums[2]:.3f}", f"{sums[3]:.3f}", f"{sums[4]:.3f}", f"{sums[5]:.3f}",
                 f"{sum(flop_power.values()):.3f}", "100.0%"])

    lines = [f"Standard-cell power of {label} by unit and by kind", "",
             rst_table(header, rows), ""]

    # CHECK
    difference = standard - expected
    verdict = "PASS" if abs(difference) <= 0.001 * expected and unplaced == 0.0 else "FAIL"
    lines.append(f"check: cells {standard:.3f} mW, report power_mw {figures['power_mw']:.3f} less "
                 f"macro_power_mw {figures['macro_power_mw']:.3f} = {expected:.3f} mW, "
                 f"difference {difference:+.4f} mW: {verdict}")
    lines.append(f"macros in the per-instance file {macros:.3f} mW, rows left out of the database {unplaced:.4f} mW")
    unnamed = [inst for inst in row_of if UNNAMED.match(inst)]
    reaching = sum(1 for inst in unnamed if inst in votes)
    shared = sum(1 for inst in unnamed if len(votes.get(inst, ())) > 1)
    lines.append(f"unnamed cells {len(unnamed)}: {reaching} reach an endpoint, {shared} of them feed more than one unit")
    lines.append("")

    # HOLD AND CLOCK DETAIL
    hold_rows = [[name, hold_counts[name], f"{totals['hold buffers, ' + name][5]:.3f}"]
                 for name in ("scan links", "ports", "SRAM pins", "other")]
    hold_rows.append(["total", sum(hold_counts.values()),
                      f"{sum(totals['hold buffers, ' + name][5] for name in hold_counts):.3f}"])
    lines += [f"Hold buffers of {label} by class", "", rst_table(["class", "buffers", "total mW"], hold_rows), ""]

    cell_types = defaultdict(lambda: [0, 0.0])
    for inst, row in row_of.items():
        if row in ("clock tree", "clock gates"):
            cell_types[masters[inst]][0] += 1
            cell_types[masters[inst]][1] += power[inst][4] * 1e3
    type_rows = [[name, count, f"{value:.3f}"] for name, (count, value) in
                 sorted(cell_types.items(), key=lambda item: -item[1][1])]
    type_rows.append(["total", sum(count for count, _ in cell_types.values()),
                      f"{sum(value for _, value in cell_types.values()):.3f}"])
    lines += [f"Clock tree and clock gates of {label} by cell type", "",
              rst_table(["cell", "cells", "total mW"], type_rows), ""]

    stages = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst, row in row_of.items():
        if row != "clock tree":
            continue
        if inst.startswith("clkbuf_leaf"):
            stage = "clkbuf_leaf"
        elif inst.startswith("clkbuf"):
            stage = "clkbuf branches"
        else:
            stage = re.sub(r"_\d.*$", "", inst)
        entry = stages[stage]
        entry[0] += 1
        for index in range(3):
            entry[1 + index] += power[inst][[1, 2, 4][index]] * 1e3
    stage_rows = [[name, count, f"{internal:.3f}", f"{switching:.3f}", f"{value:.3f}"]
                  for name, (count, internal, switching, value) in sorted(stages.items(), key=lambda item: -item[1][3])]
    lines += [f"Clock tree of {label} by name", "",
              rst_table(["buffers", "cells", "internal mW", "switching mW", "total mW"], stage_rows), ""]

    text = "\n".join(lines)
    print(text)
    if arguments.table:
        with open(arguments.table, "w") as file:
            file.write(text + "\n")

    if arguments.registers:
        register_rows = []
        for (row, name), bits in groups.items():
            value = sum(power[bit[0]][4] for bit in bits) * 1e3
            register_rows.append((value, [
                name, row, len(bits), sum(1 for bit in bits if bit[2]),
                f"{sum(bit[3] for bit in bits) / len(bits):.3f}",
                f"{sum(bit[4] for bit in bits) / len(bits):.4f}", f"{value:.4f}",
            ]))
        register_rows.sort(key=lambda item: -item[0])
        command = arguments.command or "python3 " + " ".join(sys.argv)
        with open(arguments.registers, "w") as file:
            file.write(f"Generated by: {command}\n\n")
            file.write(f"Register groups of {label}, top {arguments.top} by the power of their flops "
                       f"(flops alone, the logic is in the unit table)\n\n")
            file.write(rst_table(["register group", "unit", "flops", "gated", "CLK ratio",
                                  "QN toggles per cycle", "total mW"],
                                 [row for _, row in register_rows[:arguments.top]]) + "\n")

    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
