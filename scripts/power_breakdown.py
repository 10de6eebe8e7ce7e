#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Power by unit from the sign-off power report
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal_w", "switching_w", "leakage_w", "total_w")

UNITS = ("input", "window reader", "tap network", "estimator", "coefficient path", "output",
         "clock tree", "clock gates", "hold buffers", "repair buffers",
         "SRAMs, symbol buffers", "SRAMs, coefficients", "fillers and tap cells", "other")
GROUPS = ("clock tree and gates", "registers", "combinational logic", "hold buffers",
          "repair buffers", "macros", "fillers and tap cells")

# RTL hierarchy of the units, first match wins
HIERARCHY = [
    (r"u_input\.", "input"),
    (r"(u_scheduler|g_port\[\d+\]\.u_port|u_rotate|u_window)\.", "window reader"),
    (r"u_network\.(u_estimator\.|tap\[\d+\]\.u_tap\.accumulator\.)", "estimator"),
    (r"u_network\.(u_coef|u_config)\.", "coefficient path"),
    (r"u_network\.u_output\.", "output"),
    (r"u_network\.", "tap network"),
]
PORTS = [(r"s_axis_", "input"), (r"m_axis_", "output")]

# Buffers put in by the flow
CLOCK_TREE = r"(clkbuf_|clk_trunk_)"
HOLD = r"hold\d"
REPAIR = r"(load_slew|wire|rebuffer|split|clone|eco_slew_|input|output|scan_in_buffer_|scan_out_buffer_)\d*$"

PHYSICAL = r"(FILLER|TAPCELL|DECAP)"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "rd_out"}
INPUT_PINS = re.compile(r"([A-E]\d?|CLK|SE|SI|ENA|clk|ce_in|we_in|addr_in|wd_in)$")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def match_unit(name, table):
    for pattern, unit in table:
        if re.match(pattern, name):
            return unit
    return None


# ----------------------------------------------------------------------------
# Power report
# ----------------------------------------------------------------------------
def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
        name, cell = fields[index["instance"]], fields[index["cell"]]
        try:
            power = [float(fields[index[part]]) for part in PARTS]
        except ValueError:
            fail(f"{path} line {number} has a power that is not a number")
        if name in rows:
            fail(f"{path} line {number} repeats the instance {name}")
        # The timer keeps power in single precision, so a row may be off by a
        # few parts in ten million.
        if abs(sum(power[:3]) - power[3]) > 1e-6 * abs(power[3]) + 1e-18:
            fail(f"{path} line {number}: {name} has total_w {power[3]:.6g}, not the sum of its parts {sum(power[:3]):.6g}")
        rows[name] = (cell, power)
    return rows


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for token in re.findall(r"\\\S+|[^,\s]+", text):
        if not re.match(r"\d+'[bhd]", token):
            names.append(token.lstrip("\\"))
    return names


def read_netlist(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")

    cells, pins, ports = {}, {}, {}
    modules = 0
    statement, start = "", 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not statement and (not stripped or stripped.startswith("//") or stripped == "endmodule"):
            continue
        if not statement:
            start = number
        statement += line + "\n"
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip()[:-1], ""

        keyword = text.split()[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} line {start}: a second module, but the netlist must be flat")
            continue
        if keyword == "wire":
            continue
        if keyword in ("input", "output"):
            declared = re.match(r"(input|output)\s+(\[\d+:\d+\]\s*)?(\S+)$", text)
            if not declared:
                fail(f"{path} line {start}: can't read the port declaration")
            ports[declared.group(3)] = keyword
            continue

        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", text, re.S)
        if not instance or keyword in ("assign", "reg", "inout"):
            fail(f"{path} line {start}: can't read '{text.splitlines()[0]}'")
        master, name, body = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body)
        if len(connections) != len(re.findall(r"(?:^|[\s,])\.\w+\s*\(", body)):
            fail(f"{path} line {start}: can't read every pin of {name}")
        for pin, _ in connections:
            if pin not in OUTPUT_PINS and not INPUT_PINS.match(pin):
                fail(f"{path} line {start}: pin {pin} of {master} has no known direction")
        if name in cells:
            fail(f"{path} line {start}: instance {name} is named twice")
        cells[name] = master
        pins[name] = [(pin in OUTPUT_PINS, net) for pin, text in connections for net in net_names(text)]

    if statement:
        fail(f"{path} line {start}: statement runs to the end of the file")
    if not modules:
        fail(f"{path} holds no module")
    return cells, pins, ports


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def is_buffer(master):
    return master.startswith("BUF")


def fixed_unit(name, master):
    if re.match(PHYSICAL, master):
        return "fillers and tap cells"
    if master.startswith("fakeram"):
        return "SRAMs, coefficients" if "u_coef" in name else "SRAMs, symbol buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(CLOCK_TREE, name):
        return "clock tree"
    if re.match(HOLD, name) and is_buffer(master):
        return "hold buffers"
    if re.match(REPAIR, name) and is_buffer(master):
        return "repair buffers"
    return match_unit(name, HIERARCHY)


def is_stop(master):
    return master.startswith(("SDF", "DFF", "ICG", "fakeram"))


def walk(start, pins, cells, nets, endpoints, forward):
    """Units of the first registers, macros and ports met from start."""
    found = Counter()
    seen = {start}
    queue = [net for output, net in pins[start] if output == forward]
    visited = set(queue)
    while queue:
        net = queue.pop()
        for other in nets[net][1 if forward else 0]:
            if other in seen:
                continue
            seen.add(other)
            if other not in cells:
                unit = match_unit(other, PORTS)
            elif other in endpoints:
                unit = endpoints[other]
            else:
                for output, next_net in pins[other]:
                    if output == forward and next_net not in visited:
                        visited.add(next_net)
                        queue.append(next_net)
                continue
            if unit:
                found[unit] += 1
    return found


def assign(cells, pins, ports):
    # drivers and loads of every net, ports included
    nets = defaultdict(lambda: ([], []))
    for name, connections in pins.items():
        for output, net in connections:
            nets[net][0 if output else 1].append(name)
    for port, direction in ports.items():
        for net in nets:
            if net == port or net.startswith(port + "["):
                nets[net][0 if direction == "input" else 1].append(net)

    units = {name: fixed_unit(name, master) for name, master in cells.items()}
    endpoints = {name: match_unit(name, HIERARCHY) for name, master in cells.items()
                 if is_stop(master) or re.match(CLOCK_TREE, name)}
    pending = [name for name, unit in units.items() if not unit]

    # Logic among registers that synthesis renamed is only reached once
    # those registers have a unit, so a second pass is made.
    counts = Counter()
    for _ in range(2):
        for name in pending:
            for forward, how in ((True, "loads"), (False, "drivers")):
                found = walk(name, pins, cells, nets, endpoints, forward)
                if found:
                    units[name] = max(found, key=lambda unit: (found[unit], -UNITS.index(unit)))
                    counts[how] += 1
                    break
        pending = [name for name in pending if not units[name]]
        endpoints.update((name, units[name]) for name in endpoints if not endpoints[name] and units[name])

    for name in pending:
        units[name] = "other"
    counts["neither"] = len(pending)
    return units, counts


def group_of(name, master, unit):
    if unit in ("clock tree", "clock gates"):
        return "clock tree and gates"
    if unit in ("hold buffers", "repair buffers", "fillers and tap cells"):
        return unit
    if master.startswith("fakeram"):
        return "macros"
    if is_stop(master):
        return "registers"
    return "combinational logic"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(title, rows, total):
    header = (title, "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share")
    body = []
    for label, (count, power) in rows:
        body.append([label, str(count)] + [f"{watts * 1e3:.3f}" for watts in power]
                    + [f"{100 * power[3] / total:.1f}%"])
    sums = [sum(row[1][1][part] for row in rows) for part in range(4)]
    body.append(["total", str(sum(row[1][0] for row in rows))] + [f"{watts * 1e3:.3f}" for watts in sums] + ["100.0%"])

    # Rounded rows must add up to the rounded total, one rounding step each.
    for part in range(4):
        shown = sum(float(row[2 + part]) for row in body[:-1])
        if abs(shown - float(body[-1][2 + part])) > 0.0005 * len(rows) + 1e-9:
            fail(f"the {header[2 + part]} column adds up to {shown:.3f}, not {body[-1][2 + part]}")

    widths = [max(len(row[column]) for row in body + [list(header)]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(widths[0]) if column == 0 else text.rjust(widths[column])
                             for column, text in enumerate(header)).rstrip(), rule]
    for row in body:
        if row[0] == "total":
            lines.append(rule.replace("=", "-"))
        lines.append("  ".join(text.ljust(widths[0]) if column == 0 else text.rjust(widths[column])
                               for column, text in enumerate(row)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power by unit and group from the sign-off instance power")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    cells, pins, ports = read_netlist(args.netlist)

    # both sides must name the same instances
    absent = [name for name, (master, _) in rows.items() if name not in cells and not re.match(PHYSICAL, master)]
    if absent:
        fail(f"{len(absent)} instances of {args.instances} are not in {args.netlist}, such as {absent[0]}")
    unreported = [name for name in cells if name not in rows]
    if unreported:
        fail(f"{len(unreported)} instances of {args.netlist} have no power in {args.instances}, such as {unreported[0]}")
    wrong = [name for name in cells if rows[name][0] != cells[name]]
    if wrong:
        fail(f"{wrong[0]} is {cells[wrong[0]]} in {args.netlist} but {rows[wrong[0]][0]} in {args.instances}")

    units, counts = assign(cells, pins, ports)
    by_unit = {unit: [0, [0.0] * 4] for unit in UNITS}
    by_group = {group: [0, [0.0] * 4] for group in GROUPS}
    for name, (master, power) in rows.items():
        unit = units.get(name) or fixed_unit(name, master)
        for entry in (by_unit[unit], by_group[group_of(name, master, unit)]):
            entry[0] += 1
            entry[1] = [a + b for a, b in zip(entry[1], power)]

    total = sum(power[3] for _, power in rows.values())
    if total <= 0:
        fail(f"{args.instances} adds up to no power")
    for sums in (by_unit, by_group):
        if abs(sum(entry[1][3] for entry in sums.values()) - total) > 1e-9 * total:
            fail("the table does not add up to the report's total")

    macros = by_group["macros"][1][3]
    leftover = [name for name, unit in units.items() if unit == "other"]
    named = counts['loads'] + counts['drivers'] + counts['neither']
    text = [
        "Power by unit",
        "=============",
        "",
        f"The instance power of the sign-off report adds up to {total * 1e3:.3f} mW.",
        "",
        table("unit", [(unit, entry) for unit, entry in by_unit.items() if entry[0]], total),
        "",
        f"Of the {named} cells without a hierarchy name, {counts['loads']} are placed by the registers, macros "
        f"and ports that they drive and {counts['drivers']} by what drives them"
        + (f". {len(leftover)} are reached by neither and counted as other (such as {leftover[0]})." if leftover else "."),
        "",
        "Power by group",
        "==============",
        "",
        "The same power is split by the kind of cell below.",
        "",
        table("group", [(group, entry) for group, entry in by_group.items() if entry[0]], total),
        "",
        f"No flow change can reach the macro share ({100 * macros / total:.1f}%): the SRAM views charge "
        "their internal energy on every clock edge, accessed or not.",
        "",
    ]
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
    else:
        print("\n".join(text), end="")


if __name__ == "__main__":
    main()
