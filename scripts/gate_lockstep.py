#!/usr/bin/env python3
"""Writes the lock-step checker that is bound into the gated top.

usage: gate_lockstep.py REFERENCE_REGISTERS GATED_REGISTERS PORTS GATED_PATH UNMATCHED OUT.sv

The register lists come from the proof model (name, width, flop bits). A
register of the reference is compared with the net of the same name in the
gated RTL, which exists even where the flops moved into a generate block.
"""

import re
import sys

if len(sys.argv) != 7:
    print(__doc__.strip().splitlines()[2], file=sys.stderr)
    sys.exit(2)
reference_file, gated_file, ports_file, gated_path, unmatched_file, target = sys.argv[1:]


def registers(path):
    table = {}
    with open(path) as listing:
        for line in listing:
            name, width, bits = line.split("\t")
            table[name] = int(width)
    return table


reference = registers(reference_file)
gated = registers(gated_file)

# registers that the gated RTL holds where the reference loads values that
# nothing reads, each with its reason
unmatched = {}
with open(unmatched_file) as listing:
    for line in listing:
        if line.strip() and not line.startswith("#"):
            pattern, reason = line.rstrip("\n").split("\t", 1)
            unmatched[pattern] = reason
used = set()

# ports as "direction width name", one a line
ports = []
with open(ports_file) as listing:
    for line in listing:
        direction, width, name = line.split()
        ports.append((direction, int(width), name))


def path(name):
    # generate blocks and array elements keep their brackets; other parts
    # that Yosys escaped are not expected in this design
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*(\.[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*)*", name):
        raise SystemExit("gate_lockstep: cannot write %s as a path" % name)
    return name


lines = []
lines.append("module rxfe_lockstep (")
lines.append(",\n".join("  input logic %s%s" % ("[%d:0] " % (width - 1) if width > 1 else "", name)
                        for direction, width, name in ports))
lines.append(");")
lines.append("")
for direction, width, name in ports:
    if direction == "output":
        lines.append("  logic %sreference_%s;" % ("[%d:0] " % (width - 1) if width > 1 else "", name))
lines.append("")
lines.append("  ref_leopon_rxfe u_reference (")
connections = []
for direction, width, name in ports:
    connections.append("    .%s (%s%s)" % (name, "reference_" if direction == "output" else "", name))
lines.append(",\n".join(connections))
lines.append("  );")
lines.append("")
lines.append("  int unsigned cycles = 0;")
lines.append("  int unsigned port_mismatches = 0;")
lines.append("  int unsigned register_mismatches = 0;")
lines.append("")
lines.append("  int unsigned counts[string];")
lines.append("")
lines.append("  task automatic differ(input string kind, input string name);")
lines.append("    if (kind == \"port\") port_mismatches++;")
lines.append("    else register_mismatches++;")
lines.append("    if (!counts.exists(name)) begin")
lines.append("      counts[name] = 0;")
lines.append("      $display(\"LOCKSTEP MISMATCH cycle %0d %s %s first\", cycles, kind, name);")
lines.append("    end")
lines.append("    counts[name]++;")
lines.append("  endtask")
lines.append("")
lines.append("  // compared on the falling edge, after both designs have settled")
lines.append("  always @(negedge core_clk) begin")
lines.append("    cycles++;")
for direction, width, name in ports:
    if direction == "output":
        lines.append("    if (reference_%s !== %s) differ(\"port\", \"%s\");" % (name, name, name))
compared = 0
for name in sorted(reference):
    skip = [pattern for pattern in unmatched if re.fullmatch(pattern, name)]
    if skip:
        used.update(skip)
        continue
    lines.append("    if ({>>{u_reference.%s}} !== {>>{%s.%s}}) differ(\"register\", \"%s\");"
                 % (path(name), gated_path, path(name), name))
    compared += 1
lines.append("  end")
lines.append("")
lines.append("  final begin")
lines.append("    foreach (counts[name]) $display(\"LOCKSTEP DIFFERS %s in %0d cycles\", name, counts[name]);")
lines.append("    $display(\"LOCKSTEP %s cycles %%0d, %d outputs and %d registers compared, %%0d port and %%0d register mismatches\","
             % ("SUMMARY", sum(1 for port in ports if port[0] == "output"), compared))
lines.append("             cycles, port_mismatches, register_mismatches);")
lines.append("  end")
lines.append("")
lines.append("endmodule")
lines.append("")
lines.append("bind leopon_rxfe rxfe_lockstep u_lockstep (.*);")

if set(unmatched) - used:
    raise SystemExit("gate_lockstep: no register matches %s" % ", ".join(sorted(set(unmatched) - used)))

with open(target, "w") as output:
    output.write("\n".join(lines) + "\n")
print("gate_lockstep: %d outputs and %d of the reference's %d registers compared, %d only in the gated RTL"
      % (sum(1 for port in ports if port[0] == "output"), compared, len(reference), len(set(gated) - set(reference))))
