#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# capture_clocking.py    Capture-mode clock source of every sink
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader  # noqa: E402

# ============================================================================
# Controllers
# ============================================================================
# Each tree root is the controller's output cell, by its RTL instance name
CONTROLLERS = [
    # name         root        pin  fast
    ("u_tdc_occ",  "u_join",   "Y", True),
    ("u_core_occ", "u_join",   "Y", True),
    ("u_hclk_mux", "u_select", "X", False),
]
FUNCTION_GATE = "u_func_gate"
CLOCK_PORTS = ["tdc_clk", "core_clk", "hclk", "scan_clk"]
TEST_MODE   = "test_mode"


def fail(message):
    print(f"FAIL capture clocking: {message}")
    sys.exit(1)


def inside(name, controller):
    return name.startswith(controller + ".") or name.startswith(controller + "/")


def owner(name):
    for controller, *_ in CONTROLLERS:
        if inside(name, controller):
            return controller
    return None


# ============================================================================
# Connectivity
# ============================================================================
class Design(reader.Connectivity):
    # Constants from tie cells, literals and test_mode = 1
    def propagate(self):
        self.constant = {"1'b0": False, "1'b1": True}
        self.constant[self.find(TEST_MODE)] = True
        for net, driver in self.drivers.items():
            if driver[0] == "pin":
                cell = self.cells[self.netlist.instances[driver[1]].cell]
                function = cell.pins[driver[2]].function
                if function in ("1", "0"):
                    self.constant[net] = function == "1"
        work = list(self.constant)
        functions = {}
        while work:
            net = work.pop()
            for instance_name, _ in self.loads.get(net, []):
                instance = self.netlist.instances[instance_name]
                cell = self.cells[instance.cell]
                if cell.sequential() or cell.clock_gate:
                    continue
                for output in cell.outputs():
                    if output.function is None:
                        continue
                    target = self.net_of(instance_name, output.name)
                    if target is None or target in self.constant:
                        continue
                    key = (cell.name, output.name)
                    if key not in functions:
                        functions[key] = reader.parse_function(output.function)
                    value = reader.settled(functions[key], self.pin_constants(instance_name))
                    if value is not None:
                        self.constant[target] = value
                        work.append(target)

    def pin_constants(self, instance_name):
        values = {}
        for pin, bits in self.netlist.instances[instance_name].pins.items():
            if len(bits) == 1 and self.find(bits[0]) in self.constant:
                values[pin] = self.constant[self.find(bits[0])]
        return values


# ============================================================================
# Tracing
# ============================================================================
class Tracer:
    def __init__(self, design):
        self.design = design
        self.roots = {}
        for controller, instance, pin, _ in CONTROLLERS:
            name = f"{controller}.{instance}"
            if name not in design.netlist.instances:
                fail(f"controller output {name} is not in the netlist")
            self.roots[(name, pin)] = controller
        self.memo = {}
        self.functions = {}
        self.followers = {}

    # Root controller of a net, or an offence, with the cells passed
    def trace(self, net, visiting=()):
        if net in self.memo:
            return self.memo[net]
        design = self.design
        if net in design.constant:
            result = ("offence", f"constant {int(design.constant[net])} clock", frozenset())
        elif net not in design.drivers:
            result = ("offence", f"undriven clock net {net}", frozenset())
        elif net in visiting:
            result = ("offence", f"loop at {net}", frozenset())
        else:
            driver = design.drivers[net]
            if driver[0] == "port":
                result = ("offence", f"port {driver[1]} without a controller", frozenset())
            else:
                result = self.through(driver[1], driver[2], visiting + (net,))
        self.memo[net] = result
        return result

    def through(self, instance_name, pin_name, visiting):
        design = self.design
        if (instance_name, pin_name) in self.roots:
            return ("root", self.roots[(instance_name, pin_name)], frozenset())
        if owner(instance_name) is not None:
            return ("offence", f"{instance_name}/{pin_name} inside {owner(instance_name)}, not its output",
                    frozenset())
        instance = design.netlist.instances[instance_name]
        cell = design.cells[instance.cell]
        if cell.clock_gate:
            clock_pins = [pin.name for pin in cell.inputs() if pin.gate_clock]
            if len(clock_pins) != 1:
                return ("offence", f"clock gate {instance.cell} without one clock pin", frozenset())
            source = design.net_of(instance_name, clock_pins[0])
            kind = "gate"
        elif cell.sequential():
            return ("offence", f"clock from register output {instance_name}/{pin_name}", frozenset())
        else:
            function = cell.pins[pin_name].function
            if function is None:
                return ("offence", f"{instance.cell}/{pin_name} has no function", frozenset())
            key = (cell.name, pin_name)
            if key not in self.functions:
                self.functions[key] = reader.parse_function(function)
            known = design.pin_constants(instance_name)
            case = (key, tuple(sorted(known.items())))
            if case not in self.followers:
                self.followers[case] = reader.follower(self.functions[key], known)
            copy = self.followers[case]
            if copy is None:
                return ("offence", f"clock through logic {instance_name} ({instance.cell})", frozenset())
            source = design.net_of(instance_name, copy[0])
            kind = "inverter" if copy[1] else "buffer"
        if source is None:
            return ("offence", f"{instance_name} has an open clock input", frozenset())
        status, detail, cells = self.trace(source, visiting)
        return (status, detail, cells | {(kind, instance_name)})


def clock_pins(cell):
    if cell.flop_clock is not None:
        return "flop", sorted(reader.function_pins(reader.parse_function(cell.flop_clock)))
    if cell.latch_enable is not None:
        return "latch", sorted(reader.function_pins(reader.parse_function(cell.latch_enable)))
    if not cell.name.startswith("sky130_fd_sc_hd__"):
        pins = sorted(pin.name for pin in cell.inputs() if pin.clock)
        if pins:
            return "sram", pins
    return None, []


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Capture-mode clocking check")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--bad", action="store_true",
                        help="move one core flop's clock pin onto the core_clk port first")
    parser.add_argument("--bad-gate", action="store_true",
                        help="tie the core controller's functional gate enable high first")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    libraries = arguments.liberty
    if not libraries:
        if not pdk:
            fail("PDK_ROOT is not set")
        views = os.path.join(os.environ.get("FLOW_BUILD", "build/flow"), "views")
        libraries = [f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]
        libraries += sorted(glob.glob(f"{views}/sky130_sram_*_ss.lib"))
        if len(libraries) < 3:
            fail(f"SRAM Liberty views missing in {views}")
    for path in [arguments.netlist] + libraries:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    try:
        cells = {}
        for path in libraries:
            reader.read_liberty(path, cells)
        netlist = reader.read_netlist(arguments.netlist)
    except reader.NetlistError as error:
        fail(str(error))
    for port in CLOCK_PORTS + [TEST_MODE]:
        if netlist.ports.get(port) != "input":
            fail(f"input port {port} is missing")

    try:
        design = Design(netlist, cells)
    except reader.NetlistError as error:
        fail(str(error))
    if arguments.bad_gate:
        gate = netlist.instances.get(f"u_core_occ.{FUNCTION_GATE}")
        if gate is None:
            fail(f"bad input: u_core_occ.{FUNCTION_GATE} is not in the netlist")
        gate.pins["GATE"] = ["1'b1"]
        try:
            design = Design(netlist, cells)
        except reader.NetlistError as error:
            fail(str(error))
        print(f"bad input: u_core_occ.{FUNCTION_GATE}/GATE tied high")
    design.propagate()
    tracer = Tracer(design)

    # Roots under test_mode = 1: the hclk mux selects scan_clk, and no
    # controller's functional gate is held open
    offenders = []
    for controller, instance, _, fast in CONTROLLERS:
        if fast:
            enable = design.net_of(f"{controller}.{FUNCTION_GATE}", "GATE")
            if design.constant.get(enable) is True:
                offenders.append(f"{controller}.{FUNCTION_GATE}/GATE is held open with test_mode at 1")
        else:
            select = design.net_of(f"{controller}.{instance}", "S")
            if design.constant.get(select) is not True:
                offenders.append(f"{controller}.{instance}/S is not held at 1 by test_mode")

    # Sinks
    sinks = []
    own = 0
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        kind, pins = clock_pins(cell)
        if kind is None:
            continue
        if owner(instance.name) is not None:
            own += 1
            continue
        for pin in pins:
            sinks.append((instance.name, pin, kind))
    if not sinks:
        fail("no registers found")

    if arguments.bad:
        victims = sorted(sink for sink in sinks if sink[2] == "flop"
                         and tracer.trace(design.net_of(sink[0], sink[1]))[1] == "u_core_occ")
        if not victims:
            fail("bad input: no flop on the core controller to move")
        name, pin, _ = victims[0]
        netlist.instances[name].pins[pin] = ["core_clk"]
        try:
            design = Design(netlist, cells)
        except reader.NetlistError as error:
            fail(str(error))
        design.propagate()
        tracer = Tracer(design)
        print(f"bad input: {name}/{pin} now on the core_clk port")

    # Trace
    counts = {controller: {"flop": 0, "latch": 0, "sram": 0} for controller, *_ in CONTROLLERS}
    passed = {controller: set() for controller, *_ in CONTROLLERS}
    fast = {controller for controller, _, _, is_fast in CONTROLLERS if is_fast}
    for name, pin, kind in sinks:
        net = design.net_of(name, pin)
        if net is None:
            offenders.append(f"{name}/{pin} is open")
            continue
        status, detail, through = tracer.trace(net)
        if status != "root":
            offenders.append(f"{name}/{pin}: {detail}")
        elif kind == "sram" and detail not in fast:
            offenders.append(f"{name}/{pin}: SRAM clocked by {detail}")
        else:
            counts[detail][kind] += 1
            passed[detail] |= through

    # Report
    print(f"{'controller':<12} {'flops':>7} {'latches':>8} {'sram pins':>10} {'buffers':>8} {'inverters':>10} {'gates':>6}")
    for controller, *_ in CONTROLLERS:
        kinds = [kind for kind, _ in passed[controller]]
        print(f"{controller:<12} {counts[controller]['flop']:>7} {counts[controller]['latch']:>8} "
              f"{counts[controller]['sram']:>10} {kinds.count('buffer'):>8} {kinds.count('inverter'):>10} "
              f"{kinds.count('gate'):>6}")
    print(f"controller own sequential cells (raw clocks): {own}")
    for offender in offenders[:20]:
        print(f"offender {offender}")
    if len(offenders) > 20:
        print(f"... {len(offenders) - 20} more offenders")

    empty = [controller for controller, *_ in CONTROLLERS
             if sum(counts[controller].values()) == 0]
    for controller in empty:
        offenders.append(f"{controller} clocks no sink")
    figures = ", ".join(f"{controller} {sum(counts[controller].values())}" for controller, *_ in CONTROLLERS)
    sram = sum(counts[controller]["sram"] for controller in fast)
    plural = "" if len(offenders) == 1 else "s"
    summary = f"{len(sinks)} sinks ({figures}; {sram} SRAM clock pins), {len(offenders)} offender{plural}"
    if offenders:
        print(f"FAIL capture clocking: {summary}")
        sys.exit(1)
    print(f"PASS capture clocking: {summary}")


if __name__ == "__main__":
    main()
