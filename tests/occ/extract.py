#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# extract.py    Controller cells and one leaf path from the netlist
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "scripts"))
import netlist as reader  # noqa: E402

# ============================================================================
# Controller boundary
# ============================================================================
FUNC_PORTS = {"u_tdc_occ": "tdc_clk", "u_core_occ": "core_clk"}
OUTPUT = ("u_join", "Y")
JOIN = "u_join"
JOIN_FAULT = 3.0
MAX_LEAVES = 4
# Asynchronous inputs that resolve either way without harm: scan side state
# into the first synchronizer flop, and func_busy releasing the busy latch
SYNCHRONIZERS = (("open_stage1_reg", "D"), ("u_busy_latch", "RESET_B"))
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")


# Icarus reads a dot in an SDF instance name as a scope, even when escaped,
# so every extracted instance gets a plain name in the module and the SDF.
def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def fail(message):
    print(f"FAIL extraction: {message}")
    sys.exit(1)


class Design(reader.Connectivity):
    def __init__(self, netlist, cells):
        super().__init__(netlist, cells)
        self.functions = {}

    # Input pin that a buffer or inverter copies, else None
    def copied_input(self, name, pin):
        cell = self.cells[self.netlist.instances[name].cell]
        function = cell.pins[pin].function
        if function is None:
            return None
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = reader.parse_function(function)
        copy = reader.follower(self.functions[key], {})
        return None if copy is None else copy[0]


    # A cell with no state: no flop or latch clock, no clock gate, and a
    # function on every output
    def combinational(self, name):
        cell = self.cells[self.netlist.instances[name].cell]
        if cell.flop_clock or cell.latch_enable or cell.clock_gate:
            return False
        outputs = [pin for pin in cell.pins.values() if pin.direction == "output"]
        return bool(outputs) and all(pin.function for pin in outputs)


# ============================================================================
# Selection
# ============================================================================
def select(design, controller):
    prefix = controller + "."
    kept = [name for name in design.netlist.instances if name.startswith(prefix)]
    if not kept:
        fail(f"no instance of {controller} in the netlist")
    chosen = set(kept)

    # Input cells back to the ports: buffers and inverters, and the
    # combinational gates that synthesis shares between both controllers
    # (one nand2 of test_mode and scan_en feeds both scan gates), each kept
    # with every input traced further
    ports = set()
    pending = []
    for name in kept:
        cell = design.cells[design.netlist.instances[name].cell]
        pending.extend((name, pin.name) for pin in cell.inputs())
    while pending:
        name, pin = pending.pop()
        net = design.net_of(name, pin)
        if net is None:
            continue
        driver = design.drivers.get(net)
        if driver is None:
            fail(f"{name}/{pin} is undriven")
        if driver[0] == "port":
            ports.add(driver[1])
            continue
        if driver[1] in chosen:
            continue
        source = design.copied_input(driver[1], driver[2])
        if source is not None:
            chosen.add(driver[1])
            pending.append((driver[1], source))
            continue
        if not design.combinational(driver[1]):
            fail(f"{name}/{pin} is driven through {driver[1]}, neither a buffer nor a combinational gate")
        chosen.add(driver[1])
        cell = design.cells[design.netlist.instances[driver[1]].cell]
        pending.extend((driver[1], pin.name) for pin in cell.inputs())
    expected = {FUNC_PORTS[controller], "scan_clk", "scan_en", "test_mode"}
    if ports != expected:
        fail(f"{controller} reaches ports {sorted(ports)}, expected {sorted(expected)}")

    return chosen, ports


# Tree cells from a leaf clock pin back to the controller output. Buffers
# and inverters pass the clock, and a clock gate on the way is held open
# (enable high, test enable low), so the leaf sees every pulse of its tree.
def trace_leaf(design, controller, leaf, chosen, rewires):
    instance_name, _, pin_name = leaf.rpartition("/")
    if instance_name not in design.netlist.instances or pin_name != "CLK":
        fail(f"leaf {leaf} is not a CLK pin in the netlist")
    output_net = design.net_of(f"{controller}.{OUTPUT[0]}", OUTPUT[1])
    if output_net is None:
        fail(f"{controller}.{OUTPUT[0]} is missing")
    path = []
    net = design.net_of(instance_name, pin_name)
    while net != output_net:
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port" or len(path) > 64:
            fail(f"leaf {leaf} does not hang on {controller}")
        name, output = driver[1], driver[2]
        cell = design.cells[design.netlist.instances[name].cell]
        if cell.clock_gate:
            clock = [pin.name for pin in cell.inputs() if pin.gate_clock]
            if len(clock) != 1:
                fail(f"clock gate {name} has no single clock pin")
            for pin in cell.inputs():
                if pin.gate_enable:
                    rewires[(name, pin.name)] = ["1'b1"]
                elif not pin.gate_clock:
                    rewires[(name, pin.name)] = ["1'b0"]
            source = clock[0]
        else:
            source = design.copied_input(name, output)
            if source is None:
                fail(f"leaf {leaf} is reached through {name}, neither a buffer nor a clock gate")
        path.append(name)
        net = design.net_of(name, source)
    chosen.update(path)
    chosen.add(instance_name)
    return len(path)


# ============================================================================
# Output
# ============================================================================
def reference(design, bit, declared):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in design.netlist.ranges:
        declared.add(match.group(1))
        base = match.group(1)
        return (base if SIMPLE.match(base) else f"\\{base} ") + f"[{match.group(2)}]"
    if bit.startswith("1'b"):
        return bit
    declared.add(bit)
    return bit if SIMPLE.match(bit) else f"\\{bit} "


def write_module(design, chosen, ports, rewires, path):
    declared = set()
    lines = []
    for name in chosen:
        instance = design.netlist.instances[name]
        connections = []
        for pin, bits in instance.pins.items():
            bits = rewires.get((name, pin), bits)
            text = ", ".join(reference(design, bit, declared) for bit in bits)
            connections.append(f".{pin}({{{text}}})" if len(bits) > 1 else f".{pin}({text})")
        lines.append(f"    {instance.cell} {plain(name)} ({', '.join(connections)});")
    port_names = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})
    with open(path, "w") as handle:
        handle.write(f"module {design.netlist.module} ({', '.join(port_names)});\n")
        for port in port_names:
            span = design.netlist.ranges.get(port)
            width = f"[{span[0]}:{span[1]}] " if span else ""
            handle.write(f"    input {width}{port};\n")
        for net in sorted(declared - set(port_names)):
            span = design.netlist.ranges.get(net)
            width = f"[{span[0]}:{span[1]}] " if span else ""
            handle.write(f"    wire {width}{net if SIMPLE.match(net) else chr(92) + net + ' '};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")


# SDF cells of the chosen instances and the wires between them
def filter_sdf(source, target, chosen, ports, slow_join, rewired):
    keep = set(chosen)
    checks = []
    moved = {f"{plain(name)}/{pin}" for name, pin in rewired}

    def endpoint(text):
        name = text.replace("\\", "")
        if "/" not in name:
            return name if name in ports else None
        instance, pin = name.rsplit("/", 1)
        return f"{plain(instance)}/{pin}" if instance in keep else None

    with open(source) as handle:
        text = handle.read().rstrip()
    if not text.endswith("\n)"):
        fail(f"{source} is truncated")
    blocks = re.split(r"\n(?= \(CELL\n)", text[:-2])
    header, cells = blocks[0], blocks[1:]
    if not cells:
        fail(f"{source} holds no cell")
    kept_cells = 0
    out = [header]
    for block in cells:
        match = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        if match is None:
            fail(f"{source}: cell without an instance")
        instance = match.group(1).strip().replace("\\", "")
        if instance == "":
            lines = []
            for line in block.split("\n"):
                wire = re.match(r"(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)(.*)", line)
                if wire is None:
                    lines.append(line)
                elif endpoint(wire.group(2)) and endpoint(wire.group(3)) and endpoint(wire.group(3)) not in moved:
                    lines.append(f"{wire.group(1)}{endpoint(wire.group(2))} {endpoint(wire.group(3))}{wire.group(4)}")
            out.append("\n".join(lines))
        elif instance in keep:
            block = block.replace(match.group(0), f"(INSTANCE {plain(instance)})")
            section = re.search(r"\n\s*\(TIMINGCHECK\n(.*?)\n\s*\)(?=\n\s*\)\s*$)", block, re.DOTALL)
            if section is not None:
                for line in section.group(1).split("\n"):
                    checks.append(timing_check(source, plain(instance), line))
                block = block[:section.start()] + block[section.end():]
            if instance == slow_join:
                block = re.sub(r"(\(IOPATH \S+ \S+ )\(([-0-9.]+)::([-0-9.]+)\)",
                               lambda rise: f"{rise.group(1)}({float(rise.group(2)) + JOIN_FAULT:.3f}::"
                                            f"{float(rise.group(3)) + JOIN_FAULT:.3f})", block)
            out.append(block)
            kept_cells += 1
    text = "\n".join(out) + "\n)\n"
    # Icarus stops at an empty value, which OpenSTA writes for a transition
    # that an arc cannot make (reset to Q rise), so it takes the other value.
    text = re.sub(r"\(IOPATH (\S+) (\S+) \(\) (\([^)]*\))\)", r"(IOPATH \1 \2 \3 \3)", text)
    text = re.sub(r"\(IOPATH (\S+) (\S+) (\([^)]*\)) \(\)\)", r"(IOPATH \1 \2 \3 \3)", text)
    if "()" in text:
        fail(f"{source} has an empty value that Icarus cannot read")
    with open(target, "w") as handle:
        handle.write(text)
    return kept_cells, checks


# ============================================================================
# Timing checks
# ============================================================================
# Icarus reads no TIMINGCHECK, so the checks leave the SDF and become
# checker instances in the bench. Each limit is the larger value of its
# triple, never looser than either analysis.
CHECK_LINE = re.compile(r"\s*\((SETUP|HOLD|RECOVERY|REMOVAL)\s+\((posedge|negedge) (\w+)\)\s+"
                        r"\((posedge|negedge) (\w+)\)\s+\(([-0-9.]+)::([-0-9.]+)\)\)\s*$")
WIDTH_LINE = re.compile(r"\s*\(WIDTH\s+\((posedge|negedge) (\w+)\)\s+\(([-0-9.]+)::([-0-9.]+)\)\)\s*$")
WINDOW_SIDE = {"SETUP": 0, "HOLD": 1, "RECOVERY": 0, "REMOVAL": 1}


def timing_check(source, instance, line):
    match = CHECK_LINE.match(line)
    if match:
        kind, edge, data, reference_edge, reference, low, high = match.groups()
        return (instance, kind, edge, data, (reference_edge, reference), max(float(low), float(high)))
    match = WIDTH_LINE.match(line)
    if match:
        edge, pin, low, high = match.groups()
        return (instance, "WIDTH", edge, pin, None, max(float(low), float(high)))
    fail(f"{source}: unreadable timing check in {instance}: {line.strip()}")


def write_checks(checks, path, synchronizers):
    windows = {}
    widths = []
    for instance, kind, edge, pin, reference, limit in checks:
        if kind == "WIDTH":
            widths.append((instance, edge, pin, limit))
            continue
        recovery = kind in ("RECOVERY", "REMOVAL")
        key = (instance, edge, pin, reference, recovery)
        windows.setdefault(key, [0.0, 0.0])[WINDOW_SIDE[kind]] = limit
    lines = ["module tpk_occ_timing;"]
    count = 0
    for (instance, edge, pin, (reference_edge, reference), recovery), (before, after) in sorted(windows.items()):
        name = (f"{instance} {edge} {pin} to {reference_edge} {reference} "
                f"{'recovery/removal' if recovery else 'setup/hold'}")
        counted = int((instance, pin) not in synchronizers)
        lines.append(f"    occ_window #(.SETUP({before:.3f}), .HOLD({after:.3f}), .RISE({int(edge == 'posedge')}), "
                     f".REFERENCE_RISE({int(reference_edge == 'posedge')}), "
                     f".COUNTED({counted}), .NAME(\"{name}\")) check_{count} (")
        lines.append(f"        .reference(tpk_occ_delay_tb.dut.{instance}.{reference}), "
                     f".data(tpk_occ_delay_tb.dut.{instance}.{pin}));")
        count += 1
    for instance, edge, pin, limit in sorted(widths):
        name = f"{instance} {pin} {'high' if edge == 'posedge' else 'low'} width"
        lines.append(f"    occ_width #(.LIMIT({limit:.3f}), .HIGH({int(edge == 'posedge')}), "
                     f".NAME(\"{name}\")) check_{count} (")
        lines.append(f"        .signal(tpk_occ_delay_tb.dut.{instance}.{pin}));")
        count += 1
    lines.append(f"    initial tpk_occ_delay_tb.timing_checks = {count};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return count


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Extract a clock controller for gate-level simulation")
    parser.add_argument("netlist")
    parser.add_argument("controller", choices=sorted(FUNC_PORTS))
    parser.add_argument("output", help="Verilog module to write")
    parser.add_argument("--sdf", nargs=2, action="append", default=[], metavar=("SOURCE", "TARGET"))
    parser.add_argument("--defines", help="iverilog command file for the testbench macros")
    parser.add_argument("--leaf", action="append", required=True, metavar="INSTANCE/PIN",
                        help="register clock pin to observe, traced back to the controller")
    parser.add_argument("--fault", choices=["none", "bypass", "delay"], default="none",
                        help=f"bypass: the join takes the raw functional clock; "
                             f"delay: the join gate rises {JOIN_FAULT} ns later")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    library = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    for path in [arguments.netlist, library] + [pair[0] for pair in arguments.sdf]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    try:
        cells = reader.read_liberty(library)
        for view in glob.glob(os.path.join(os.environ.get("FLOW_BUILD", "build/flow"), "views", "*_ss.lib")):
            reader.read_liberty(view, cells)
        netlist = reader.read_netlist(arguments.netlist)
    except reader.NetlistError as error:
        fail(str(error))

    try:
        design = Design(netlist, cells)
    except reader.NetlistError as error:
        fail(str(error))
    if len(arguments.leaf) > MAX_LEAVES:
        fail(f"at most {MAX_LEAVES} leaves can be observed")
    chosen, ports = select(design, arguments.controller)
    rewires = {}
    depths = [trace_leaf(design, arguments.controller, leaf, chosen, rewires) for leaf in arguments.leaf]
    chosen = sorted(chosen)
    if len({plain(name) for name in chosen}) != len(chosen):
        fail("two extracted instances share a plain name")
    busy = f"{arguments.controller}.func_busy_reg"
    if busy not in design.netlist.instances:
        fail(f"{busy} is not in the netlist")

    if arguments.fault == "bypass":
        rewires[(f"{arguments.controller}.{JOIN}", "B")] = [FUNC_PORTS[arguments.controller]]
    write_module(design, chosen, ports, rewires, arguments.output)

    # A tie cell (the busy latch's constant D) has no input and so no delay
    # arc, and the SDF writer gives it no entry
    timed = [name for name in chosen if design.cells[design.netlist.instances[name].cell].inputs()]
    slow_join = f"{arguments.controller}.{JOIN}" if arguments.fault == "delay" else None
    for source, target in arguments.sdf:
        annotated, checks = filter_sdf(source, target, chosen, ports, slow_join, rewires)
        if annotated != len(timed):
            fail(f"{source} times {annotated} of the {len(timed)} extracted cells with inputs")
        count = write_checks(checks, re.sub(r"\.sdf$", "", target) + "_checks.v",
                             {(plain(f"{arguments.controller}.{name}"), pin) for name, pin in SYNCHRONIZERS})
        if count == 0:
            fail(f"{source} holds no timing check for the extracted cells")

    if arguments.defines:
        with open(arguments.defines, "w") as handle:
            handle.write(f"+define+FUNC_PORT={FUNC_PORTS[arguments.controller]}\n")
            handle.write(f"+define+ROOT={plain(arguments.controller + '.' + OUTPUT[0])}\n")
            handle.write(f"+define+ROOT_PIN={OUTPUT[1]}\n")
            handle.write(f"+define+BUSY={plain(busy)}\n")
            handle.write(f"+define+LEAVES={len(arguments.leaf)}\n")
            for index, leaf in enumerate(arguments.leaf):
                handle.write(f"+define+LEAF{index}={plain(leaf.rpartition('/')[0])}\n")
    print(f"extract {arguments.controller}: {len(chosen)} cells, fault {arguments.fault}")
    for index, (leaf, depth) in enumerate(zip(arguments.leaf, depths)):
        print(f"extract {arguments.controller}: leaf {index + 1} {leaf} after {depth} tree cells")


if __name__ == "__main__":
    main()
