#!/usr/bin/env python3
import argparse
import json
import re
import sys

GROUP_NAMES = {
    "clock_tree": "clock tree buffers and inverters",
    "clock_gate": "clock gates",
    "hold": "hold buffers and delay cells",
    "logic": "other logic",
    "sram": "SRAMs",
    "physical": "decap, fill, tie and spare gates",
}
GROUP_ORDER = ["clock_tree", "clock_gate", "hold", "logic", "sram", "physical"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_tsv(path, columns, numbers=()):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != columns:
                fail(f"{path}: header {header}, expected {columns}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(columns) or not all(
                        re.fullmatch(r"[0-9]+(\.[0-9]+)?", fields[columns.index(name)]) for name in numbers):
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                rows.append(dict(zip(columns, fields)))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return rows


def clock_periods(design_json):
    with open(design_json) as handle:
        design = json.load(handle)
    return {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}


def shares(arguments):
    periods = clock_periods(arguments.design)
    gates = []
    pattern = re.compile(r"^GATE_SHARE (\S+) ([0-9.]+) ([0-9]+) ([0-9]+)$")
    with open(arguments.log) as handle:
        for line in handle:
            if not line.startswith("GATE_SHARE"):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"unparsed line in {arguments.log}: {line.strip()}")
            path, period, cycles, open_cycles = match.groups()
            parts = path.split(".")
            if len(parts) < 4 or parts[-1] != "u_share":
                fail(f"unexpected gate path {path}")
            # the bench top and the design instance come first
            gate = ".".join(parts[2:-1])
            clocks = [name for name, value in periods.items() if abs(float(period) - value) < 0.01 * value]
            if len(clocks) != 1:
                fail(f"{gate}: period {period} ns matches no single clock of {arguments.design}")
            cycles = int(cycles)
            open_cycles = int(open_cycles)
            if cycles == 0 or open_cycles > cycles:
                fail(f"{gate}: {open_cycles} open of {cycles} cycles")
            gates.append((gate, clocks[0], cycles, open_cycles))
    if not gates:
        fail(f"no clock gate was counted in {arguments.log}")
    with open(arguments.output, "w") as handle:
        handle.write("gate\tclock\tcycles\topen_cycles\topen_share\n")
        for gate, clock, cycles, open_cycles in sorted(gates):
            handle.write(f"{gate}\t{clock}\t{cycles}\t{open_cycles}\t{open_cycles / cycles:.6f}\n")
    print(f"{'gate':<36} {'clock':<9} {'cycles':>9} {'open':>7} {'share':>8}")
    for gate, clock, cycles, open_cycles in sorted(gates):
        print(f"{gate:<36} {clock:<9} {cycles:>9} {open_cycles:>7} {100.0 * open_cycles / cycles:7.3f}%")
    print(f"{len(gates)} clock gates, written to {arguments.output}")


def annotation(log):
    # the timer's annotation report, a line of pin count per source of
    # activity, the unannotated pins last
    pattern = re.compile(r"^([a-z_]+)\s+([0-9]+)$")
    counts = {}
    with open(log) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
                if match.group(1) == "unannotated":
                    return counts
            else:
                counts = {}
    return {}


def groups(arguments):
    members = read_tsv(arguments.groups, ["instance", "cell", "group"])
    try:
        # instance names come with their brackets escaped once or twice,
        # depending on the tool's JSON writer
        with open(arguments.power) as handle:
            text = re.sub(r"\\+([\[\]])", r"\1", handle.read())
        powers = {row["name"]: row for row in json.loads(text)}
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.power}: {error}")
    if len(powers) != len(members):
        fail(f"{len(powers)} instances with power against {len(members)} grouped")

    totals = {}
    for row in members:
        if row["group"] == "unmapped":
            fail(f"{row['instance']} ({row['cell']}) has no Liberty cell")
        power = powers.get(row["instance"])
        if power is None:
            fail(f"no power for {row['instance']}")
        entry = totals.setdefault(row["group"], [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, key in enumerate(["internal", "switching", "leakage", "total"], start=1):
            entry[index] += float(power[key]) * 1e3

    counts = annotation(arguments.log)
    if not counts:
        fail(f"no activity annotation report in {arguments.log}")
    unannotated = counts.get("unannotated", 0)
    pins = sum(counts.values())
    if pins == 0:
        fail("no pins counted in the annotation report")
    share = unannotated / pins
    print(f"activity: {pins} pins, " + ", ".join(f"{key} {value}" for key, value in counts.items())
          + f"; unannotated {100.0 * share:.2f}%, limit {100.0 * arguments.limit:.2f}%")
    if share > arguments.limit:
        fail(f"{unannotated} of {pins} pins have no simulated activity, over the limit of {100.0 * arguments.limit:.2f}%")

    flop_groups = sorted((key for key in totals if key.startswith("flop:")),
                         key=lambda key: (key == "flop:spare", key))
    order = flop_groups + [key for key in GROUP_ORDER if key in totals]
    unknown = set(totals) - set(order)
    if unknown:
        fail(f"unknown groups {sorted(unknown)}")
    grand = [sum(totals[key][index] for key in order) for index in range(5)]
    with open(arguments.output, "w") as handle:
        handle.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for key in order + ["total"]:
            values = grand if key == "total" else totals[key]
            name = key if key == "total" else label(key)
            handle.write(f"{name}\t{values[0]}\t" + "\t".join(f"{value:.4f}" for value in values[1:]) + "\n")

    print(f"{'group':<36} {'cells':>8} {'mW':>8} {'share':>7}")
    flop_cells = sum(totals[key][0] for key in flop_groups)
    flop_power = sum(totals[key][4] for key in flop_groups)
    for key in order:
        cells, power = totals[key][0], totals[key][4]
        print(f"{label(key):<36} {cells:>8,} {power:8.3f} {100.0 * power / grand[4]:6.1f}%")
        if key == flop_groups[-1]:
            print(f"{'flops, all':<36} {flop_cells:>8,} {flop_power:8.3f} {100.0 * flop_power / grand[4]:6.1f}%")
    print(f"{'total':<36} {grand[0]:>8,} {grand[4]:8.3f}")

    gate_rows = read_tsv(arguments.gates, ["gate", "clock", "flops"], ["flops"])
    share_rows = {row["gate"]: row for row in read_tsv(arguments.shares,
                                                      ["gate", "clock", "cycles", "open_cycles", "open_share"],
                                                      ["cycles", "open_cycles", "open_share"])}
    tree = re.search(r"^power_groups: flops clocked from the tree ([0-9]+)", open(arguments.log).read(), re.M)
    if not tree:
        fail(f"no count of flops on the tree in {arguments.log}")
    with open(arguments.gate_table, "w") as handle:
        handle.write("gate\tclock\tflops\topen_share\tgate_mw\n")
        for row in gate_rows:
            gate = row["gate"]
            if not gate.endswith(".u_cell") or gate[: -len(".u_cell")] not in share_rows:
                fail(f"clock gate {row['gate']} has no share from the RTL run")
            counted = share_rows.pop(gate[: -len(".u_cell")])
            if counted["clock"] != row["clock"]:
                fail(f"{gate}: clock {row['clock']} in the layout, {counted['clock']} in the RTL run")
            gate_power = float(powers[gate]["total"]) * 1e3
            handle.write(f"{gate}\t{row['clock']}\t{row['flops']}\t{counted['open_share']}\t{gate_power:.4f}\n")
    if share_rows:
        fail(f"gates of the RTL run missing in the layout: {sorted(share_rows)}")
    gated = sum(int(row["flops"]) for row in gate_rows)
    print(f"flops behind a gate: {gated:,} (behind {len(gate_rows)} gates); "
          f"flops clocked straight from the tree: {int(tree.group(1)):,}")


def label(key):
    if key.startswith("flop:"):
        return f"flops {key[5:]}"
    return GROUP_NAMES[key]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    share_command = commands.add_parser("shares")
    share_command.add_argument("log")
    share_command.add_argument("design")
    share_command.add_argument("output")
    group_command = commands.add_parser("groups")
    group_command.add_argument("groups")
    group_command.add_argument("power")
    group_command.add_argument("log")
    group_command.add_argument("gates")
    group_command.add_argument("shares")
    group_command.add_argument("output")
    group_command.add_argument("gate_table")
    group_command.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()
    if arguments.command == "shares":
        shares(arguments)
    else:
        groups(arguments)


if __name__ == "__main__":
    main()
