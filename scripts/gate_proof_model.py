"""Turns one elaborated RTL into a single-clock model for the gate proof.

Run inside Yosys (yosys -y). Environment: PROOF_FILES (sources, in order),
PROOF_TOP, PROOF_NAME (the module name written), PROOF_OUT (RTLIL file),
PROOF_REPORT (a table of the clock gates and what they clock).
"""

import os
import re
import sys

from pyosys import libyosys as ys

CORE_CLOCK = os.environ.get("PROOF_CLOCK", "core_clk")
AXI_CLOCK = "axi_clk"
AXI_TICK = "axi_tick"
HELD_LOW = ["scan_en", "test_mode", "test_enable"]
UNIT_RESET = "rst_n"
GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"

# flop types and the type that adds an enable to each
WITH_ENABLE = {
    "$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre",
    "$sdff": "$sdffce", "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe",
    "$dffsre": "$dffsre", "$sdffe": "$sdffce", "$sdffce": "$sdffce",
}


def name(text):
    return ys.IdString(text if text.startswith(("\\", "$")) else "\\" + text)


def fail(message):
    print("gate_proof_model: " + message, file=sys.stderr)
    sys.exit(1)


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def port(cell, pin):
    return cell.getPort(name(pin))


def plain(text):
    return re.sub(r"[^A-Za-z0-9_]+", "_", text.lstrip("\\")).strip("_")


design = ys.Design()
files = os.environ["PROOF_FILES"].split()
top = os.environ["PROOF_TOP"]
parameters = " ".join("-G " + value for value in os.environ.get("PROOF_PARAMETERS", "").split())
ys.run_pass("read_slang --ignore-assertions --top %s %s %s" % (top, parameters, " ".join(files)), design)
ys.run_pass("hierarchy -top %s" % top, design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("memory", design)
ys.run_pass("opt_clean", design)

module = design.top_module()
wires = {w.name.str(): w for w in module.wires_.values()}
core_clock = ys.SigSpec(wires["\\" + CORE_CLOCK])
axi_clock = ys.SigSpec(wires["\\" + AXI_CLOCK]) if "\\" + AXI_CLOCK in wires else None

# ports as the RTL declares them
with open(os.environ["PROOF_PORTS"], "w") as listing:
    for port_name in module.ports:
        wire = wires[port_name.str()]
        listing.write("%s %d %s\n" % ("input" if wire.port_input else "output", wire.width, port_name.str()[1:]))

# test inputs held low
for held in HELD_LOW:
    if "\\" + held not in wires:
        continue
    wire = wires["\\" + held]
    wire.port_input = False
    module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, 1)))

# A unit's reset comes from a port, so it is held asserted in the first cycle
# to start both designs from their reset state.
if "\\" + UNIT_RESET in wires and top != "leopon_rxfe":
    reset_wire = wires["\\" + UNIT_RESET]
    reset_port = module.addWire(name(UNIT_RESET + "_port"), 1)
    started = module.addWire(ys.IdString("$proof_started"), 1)
    reset_wire.port_input = False
    reset_port.port_input = True
    module.addDff(ys.IdString("$proof_started_ff"), core_clock, ys.SigSpec(ys.Const(1, 1)), ys.SigSpec(started))
    module.addAnd(ys.IdString("$proof_reset_and"), ys.SigSpec(reset_port), ys.SigSpec(started), ys.SigSpec(reset_wire))

# clock gates as enables
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\" + GATE_CELL:
        gated = port(cell, "GCLK").as_bit()
        enable = module.Or(ys.IdString("$proof_gate_enable_" + plain(cell.name.str())), port(cell, "GATE"), port(cell, "SCE"))
        gates[bit_key(gated)] = {"cell": cell.name.str(), "clock": port(cell, "CLK"), "enable": enable, "flops": 0, "bits": 0,
                                 "macros": 0}

# A gate may sit on another gate's clock, so each enable is taken down to a
# free clock first.
def root(key):
    gate = gates[key]
    parent = bit_key(gate["clock"].as_bit())
    if parent in gates:
        clock, enable = root(parent)
        return clock, module.And(ys.IdString("$proof_gate_chain_" + plain(gate["cell"])), gate["enable"], enable)
    return gate["clock"], gate["enable"]


for key in gates:
    gates[key]["root"] = root(key)

for cell in list(module.cells_.values()):
    if cell.type.str() == "\\" + GATE_CELL:
        module.remove(cell)


def add_enable(cell, enable):
    kind = cell.type.str()
    if kind not in WITH_ENABLE:
        fail("no enable form for %s %s" % (kind, cell.name.str()))
    new_kind = WITH_ENABLE[kind]
    if cell.hasPort(name("EN")):
        old = port(cell, "EN")
        if cell.getParam(name("EN_POLARITY")).as_bool() is False:
            old = module.Not(ys.IdString("$proof_en_not_" + plain(cell.name.str())), old)
        enable = module.And(ys.IdString("$proof_en_and_" + plain(cell.name.str())), old, enable)
    cell.type = name(new_kind)
    cell.setPort(name("EN"), enable)
    cell.setParam(name("EN_POLARITY"), ys.Const(1, 1))


# macros: a register at DOUT that loads on a read, the read word from a new
# input that both designs share, and the pins a clock edge sees as outputs
def macro_model(cell):
    kind = cell.type.str()
    ports = "AB" if "_2P_" in kind else "A"
    for side in ports:
        clock_key = bit_key(port(cell, side + "_CLK").as_bit())
        if clock_key in gates:
            clock, tick = gates[clock_key]["root"]
            gates[clock_key]["macros"] += 1
        else:
            clock, tick = port(cell, side + "_CLK"), ys.SigSpec(ys.Const(1, 1))
        if bit_key(clock.as_bit()) != bit_key(core_clock.as_bit()):
            fail("macro %s port %s is not on %s" % (cell.name.str(), side, CORE_CLOCK))
        tag = plain(cell.name.str()) + "_" + side
        width = port(cell, side + "_DOUT").size()

        def pin(pin_name):
            return port(cell, side + "_" + pin_name)

        select = module.And(ys.IdString("$proof_men_" + tag), tick, pin("MEN"))
        write = module.And(ys.IdString("$proof_wen_" + tag), select, pin("WEN"))
        read = module.And(ys.IdString("$proof_ren_" + tag), select, pin("REN"))

        memory = module.addWire(name("macro_read_" + tag), width)
        memory.port_input = True
        mask = pin("BM")
        through = module.Or(ys.IdString("$proof_wt_" + tag),
                            module.And(ys.IdString("$proof_wt_old_" + tag), ys.SigSpec(memory), module.Not(ys.IdString("$proof_wt_nm_" + tag), mask)),
                            module.And(ys.IdString("$proof_wt_new_" + tag), pin("DIN"), mask))
        data = module.Mux(ys.IdString("$proof_dout_d_" + tag), ys.SigSpec(memory), through, write)
        module.addDffe(ys.IdString("$proof_dout_" + tag), clock, read, data, pin("DOUT"))

        zero_address = ys.SigSpec(ys.Const(0, pin("ADDR").size()))
        zero_data = ys.SigSpec(ys.Const(0, width))
        seen = ys.SigSpec()
        for part in [select, write, read,
                     module.Mux(ys.IdString("$proof_addr_" + tag), zero_address, pin("ADDR"), select),
                     module.Mux(ys.IdString("$proof_din_" + tag), zero_data, pin("DIN"), write),
                     module.Mux(ys.IdString("$proof_bm_" + tag), zero_data, pin("BM"), write),
                     pin("BIST_EN"), pin("DLY")]:
            seen.append(part)
        pins = module.addWire(name("macro_pins_" + tag), seen.size())
        pins.port_output = True
        module.connect(ys.SigSpec(pins), seen)
    module.remove(cell)


macros = []
for cell in list(module.cells_.values()):
    if cell.type.str().startswith("\\" + MACRO_PREFIX):
        macros.append(cell.name.str())
        macro_model(cell)

# flops behind a gate move to its free clock with the gate's enable
axi_tick = module.addWire(name(AXI_TICK), 1)
axi_tick.port_input = True
counts = {"gated": 0, "free": 0, "axi": 0}
for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff() and not cell.type.str().startswith("$mem"):
        continue
    if not cell.hasPort(name("CLK")):
        fail("flop without a clock: %s %s" % (cell.type.str(), cell.name.str()))
    if cell.type.str().startswith("$mem"):
        fail("memory left after mapping: %s" % cell.name.str())
    key = bit_key(port(cell, "CLK").as_bit())
    if key in gates:
        clock, enable = gates[key]["root"]
        gates[key]["flops"] += 1
        gates[key]["bits"] += port(cell, "Q").size()
        cell.setPort(name("CLK"), clock)
        add_enable(cell, enable)
        counts["gated"] += port(cell, "Q").size()
    else:
        counts["free"] += port(cell, "Q").size()
    if cell.getParam(name("CLK_POLARITY")).as_bool() is False:
        fail("flop on a falling edge: %s" % cell.name.str())

# axi_clk ticks on some core_clk edges, which a free input chooses
for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff():
        continue
    key = bit_key(port(cell, "CLK").as_bit())
    if axi_clock is not None and key == bit_key(axi_clock.as_bit()):
        cell.setPort(name("CLK"), core_clock)
        add_enable(cell, ys.SigSpec(axi_tick))
        counts["axi"] += port(cell, "Q").size()
    elif key != bit_key(core_clock.as_bit()):
        fail("flop %s on an unknown clock %s" % (cell.name.str(), key))

# registers by name, for the lock-step comparison
registers = {}
for cell in module.cells_.values():
    if not cell.is_builtin_ff() or cell.name.str().startswith("$proof_dout_"):
        continue
    for bit in port(cell, "Q").bits():
        if bit.wire is not None and bit.wire.name.str().startswith("\\"):
            registers.setdefault(bit.wire.name.str()[1:], set()).add(bit.offset)
with open(os.environ["PROOF_REGISTERS"], "w") as listing:
    for wire_name, offsets in sorted(registers.items()):
        width = wires["\\" + wire_name].width
        listing.write("%s\t%d\t%d\n" % (wire_name, width, len(offsets)))

module.fixup_ports()
ys.run_pass("async2sync", design)
ys.run_pass("setundef -zero", design)
ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass("rename %s %s" % (top, os.environ["PROOF_NAME"]), design)
ys.run_pass("hierarchy -top %s -purge_lib" % os.environ["PROOF_NAME"], design)
ys.run_pass("write_rtlil %s" % os.environ["PROOF_OUT"], design)

with open(os.environ["PROOF_REPORT"], "w") as report:
    report.write("gate\tflops\tbits\tmacro_ports\n")
    for key, gate in sorted(gates.items(), key=lambda item: item[1]["cell"]):
        report.write("%s\t%d\t%d\t%d\n" % (gate["cell"].lstrip("\\"), gate["flops"], gate["bits"], gate["macros"]))
    report.write("# %d gates, %d macros, %d gated bits, %d free bits, %d axi_clk bits\n"
                 % (len(gates), len(macros), counts["gated"], counts["free"], counts["axi"]))
print("gate_proof_model: %d gates, %d macros, %d gated bits, %d free bits, %d axi_clk bits"
      % (len(gates), len(macros), counts["gated"], counts["free"], counts["axi"]))
