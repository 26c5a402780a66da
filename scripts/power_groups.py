#!/usr/bin/env python3
"""Power of the sign-off power run by group of cells, from its per-instance table and the netlist it read."""

import argparse
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PORTS = ("clk", "pclk")
GROUPS = (
    ("clock_tree", "clock-tree buffers"),
    ("balancing", "balancing buffers"),
    ("registers", "registers"),
    ("macros", "macros"),
    ("hold", "hold cells"),
    ("memory_test", "memory test, named cells"),
    ("clock_gates", "clock gates"),
    ("decap", "decap"),
    ("fill", "fill"),
    ("other", "other logic"),
)

# cells with no signal pin are left out of the netlist but stay in the power table
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$")
REGISTER = re.compile(r"sg13g2_(sdf|df|dlh|dll)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_buf_\d+$")

# the memory test's controller, the registers beside the selections, their gates and the compare registers; the
# selection and compare gates themselves have no name of their own and count as other logic
MEMORY_TEST = re.compile(r"(^|\.)u_memory_bist\.|^u_(fb|sl)_buffer\.(bist_|u_bist_gate|check_|compare_|bank[01]_fail)"
                         r"|^u_azimuth_accumulator\.(bist_|u_bist_gate|check_|compare_|ping_fail|pong_fail)"
                         r"|^u_registers\.(test_|u_test_)")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class InputError(Exception):
    pass


def read_table(path):
    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: last line cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            instance, cell, *values = (fields[i] for i in index)
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {values}")
            if not instance or not cell or not all(math.isfinite(v) for v in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise InputError(f"{path}:{number}: total_w {total} is not the sum of its parts")
            if instance in rows:
                raise InputError(f"{path}:{number}: {instance} appears twice")
            rows[instance] = (cell, total)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells and pin connections of a flat structural netlist, with assigns as net aliases."""
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if not start or end < start.end():
        raise InputError(f"{path}: no module")

    instances = {}
    aliases = {}
    ports = set()
    for statement in split_statements(text[start.end():end]):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(.+)$", statement, re.S)
        if declaration:
            if declaration.group(1) != "wire":
                for name in declaration.group(3).split(","):
                    ports.add(plain(name))
            continue
        assign = re.match(r"assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+|[^\s]+)$", statement, re.S)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        cell = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise InputError(f"{path}: cannot read {statement[:120]!r}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", cell.group(3)):
            if net and not net.startswith("{"):
                pins[pin] = plain(net)
        name = plain(cell.group(2))
        if name in instances:
            raise InputError(f"{path}: {name} appears twice")
        instances[name] = (cell.group(1), pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances, aliases, ports


def split_statements(body):
    # an escaped name runs to the next white space and may hold a semicolon
    statements = []
    current = []
    position = 0
    while position < len(body):
        character = body[position]
        if character == "\\":
            stop = position
            while stop < len(body) and not body[stop].isspace():
                stop += 1
            current.append(body[position:stop])
            position = stop
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        position += 1
    if "".join(current).strip():
        raise InputError(f"statement without a semicolon: {''.join(current).strip()[:120]!r}")
    return statements


def clock_network(instances, aliases, ports):
    """Buffers, inverters and gates driven from the clock ports, each through the pin that carries the clock."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(aliases.get(net, net), []).append((name, pin))
    missing = [port for port in CLOCK_PORTS if port not in ports]
    if missing:
        raise InputError(f"netlist has no clock port {', '.join(missing)}")

    tree = set()
    pending = list(CLOCK_PORTS)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            output = None
            if BUFFER.match(cell) and pin == "A":
                output = "X"
            elif INVERTER.match(cell) and pin == "A":
                output = "Y"
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                output = "GCLK"
            if output is None:
                continue
            tree.add(name)
            driven = pins.get(output)
            if driven is not None:
                driven = aliases.get(driven, driven)
                if driven not in seen:
                    seen.add(driven)
                    pending.append(driven)
    return tree


def classify(table, netlist):
    instances, aliases, ports = netlist
    for name, (cell, _) in instances.items():
        if name not in table:
            raise InputError(f"{name} ({cell}) of the netlist is not in the power table")
        if table[name][0] != cell:
            raise InputError(f"{name} is {cell} in the netlist and {table[name][0]} in the power table")
    clock = clock_network(instances, aliases, ports)
    if not clock:
        raise InputError("no buffer on the clock network")

    groups = {key: [0, 0.0] for key, _ in GROUPS}
    for name, (cell, total) in table.items():
        if name not in instances and not PHYSICAL.match(cell):
            raise InputError(f"{name} ({cell}) of the power table is not in the netlist")
        if re.match(r"(clkbal|clkdelay)_", name):
            key = "balancing"
        elif name.startswith("hold") and cell.startswith("sg13g2_dlygate"):
            key = "hold"
        elif MEMORY_TEST.search(name):
            key = "memory_test"
        elif CLOCK_GATE.match(cell):
            key = "clock_gates"
        elif name in clock:
            key = "clock_tree"
        elif REGISTER.match(cell):
            key = "registers"
        elif cell.startswith("RM_"):
            key = "macros"
        elif cell.startswith("sg13g2_decap"):
            key = "decap"
        elif cell.startswith("sg13g2_fill"):
            key = "fill"
        else:
            key = "other"
        groups[key][0] += 1
        groups[key][1] += total
    return groups


def microwatts(values, total):
    """Rounded to 1 uW by largest remainder, so that the rounded groups add up to the rounded total."""
    exact = [value * 1e6 for value in values]
    rounded = [math.floor(value) for value in exact]
    short = round(total * 1e6) - sum(rounded)
    order = sorted(range(len(exact)), key=lambda i: exact[i] - rounded[i], reverse=True)
    for i in order[:short]:
        rounded[i] += 1
    return rounded


def mw(value):
    return f"{value / 1000:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="per-instance power table of the sign-off power run")
    parser.add_argument("netlist", help="netlist that the power run read")
    parser.add_argument("--before", metavar="TABLE", help="per-instance power table to compare against")
    parser.add_argument("--before-netlist", metavar="NETLIST", help="netlist of the --before table")
    parser.add_argument("--expect-total", type=float, metavar="MW",
                        help="total power reported by the power run, to 0.001 mW")
    arguments = parser.parse_args()
    if bool(arguments.before) != bool(arguments.before_netlist):
        parser.error("--before and --before-netlist go together")

    try:
        runs = [(arguments.table, arguments.netlist)]
        if arguments.before:
            runs.insert(0, (arguments.before, arguments.before_netlist))
        columns = []
        for table_path, netlist_path in runs:
            table = read_table(table_path)
            groups = classify(table, read_netlist(netlist_path))
            total = math.fsum(total for _, total in table.values())
            grouped = math.fsum(power for _, power in groups.values())
            if not math.isclose(grouped, total, rel_tol=1e-12) or sum(n for n, _ in groups.values()) != len(table):
                raise InputError(f"{table_path}: groups add up to {grouped} W, the table to {total} W")
            keys = [key for key, _ in GROUPS]
            columns.append((groups, microwatts([groups[key][1] for key in keys], total), round(total * 1e6)))
        if arguments.expect_total is not None:
            total_mw = columns[-1][2] / 1000
            if abs(total_mw - arguments.expect_total) > 0.0005 + 1e-9:
                raise InputError(f"total {total_mw:.3f} mW, the power run reported {arguments.expect_total} mW")
    except InputError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    labels = [label for _, label in GROUPS]
    width = max(len(label) for label in labels + ["total"])
    if len(columns) == 1:
        groups, rounded, total = columns[0]
        print(f"{'group':<{width}} {'cells':>7} {'mW':>8} {'share':>6}")
        for (key, label), value in zip(GROUPS, rounded):
            print(f"{label:<{width}} {groups[key][0]:>7} {mw(value):>8} {100 * value / total:>5.1f}%")
        print(f"{'total':<{width}} {sum(n for n, _ in groups.values()):>7} {mw(total):>8} {100.0:>5.1f}%")
    else:
        (old, old_rounded, old_total), (new, new_rounded, new_total) = columns
        print(f"{'group':<{width}} {'cells before':>12} {'cells after':>11} {'mW before':>10} {'mW after':>9} "
              f"{'mW delta':>9}")
        for (key, label), before, after in zip(GROUPS, old_rounded, new_rounded):
            print(f"{label:<{width}} {old[key][0]:>12} {new[key][0]:>11} {mw(before):>10} {mw(after):>9} "
                  f"{mw(after - before):>9}")
        print(f"{'total':<{width}} {sum(n for n, _ in old.values()):>12} {sum(n for n, _ in new.values()):>11} "
              f"{mw(old_total):>10} {mw(new_total):>9} {mw(new_total - old_total):>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
