#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chains.py    Scan chain tracing in a gate-level netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys

CELL = "sky130_fd_sc_hd__"
PORTS = 8

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_key(text):
    return text.strip()


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[net_key(match.group(1))] = net_key(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or not match.group(1).startswith(CELL):
            continue
        pins = {pin: net_key(net) for pin, net in PIN.findall(match.group(3))}
        instances[match.group(2)] = (match.group(1)[len(CELL):], pins)
    return text, instances, aliases


def kind(cell):
    if cell.startswith("sdf"):
        return "flop"
    if cell.startswith("dlx"):
        return "latch"
    if re.match(r"(clk)?inv_", cell):
        return "inverter"
    if re.match(r"(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", cell):
        return "buffer"
    return "other"


# Drivers of every net by a scan element, buffer or inverter
def drivers(instances):
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Q", "Q_N", "X", "Y"):
            if pin in pins and pins[pin]:
                driven[pins[pin]] = (name, cell, pin)
    return driven


# Walks one chain back from scan_out to scan_in
def trace(chain, instances, aliases, driven):
    net = "scan_out[%d]" % chain
    head = "scan_in[%d]" % chain
    flops = []
    links = []
    lockups = 0
    buffers = 0
    inverted = 0
    for _ in range(10 * len(instances) + 10):
        while net in aliases:
            net = aliases[net]
        if net == head:
            if not flops:
                raise ValueError("chain %d: no scan flop between the ports" % chain)
            flops.reverse()
            links.reverse()
            return {"flops": flops, "links": links, "lockups": lockups,
                    "buffers": buffers, "inverted": inverted}
        if net not in driven:
            raise ValueError("chain %d: net %s has no scan driver" % (chain, net))
        name, cell, pin = driven[net]
        pins = instances[name][1]
        role = kind(cell)
        if role == "flop":
            if pin == "Q_N":
                inverted ^= 1
            flops.append(name)
            links.append(pins.get("SCD", ""))
            net = pins.get("SCD", "")
        elif role == "latch":
            lockups += 1
            net = pins.get("D", "")
        elif role in ("buffer", "inverter"):
            buffers += 1
            inverted ^= role == "inverter"
            net = pins.get("A", "")
        else:
            raise ValueError("chain %d: net %s is driven by %s %s" % (chain, net, cell, name))
    raise ValueError("chain %d: loop in the chain" % chain)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--break-into", metavar="COPY",
                        help="write a copy with one link of the middle chain skipping a flop")
    arguments = parser.parse_args()

    text, instances, aliases = read_netlist(arguments.netlist)
    driven = drivers(instances)
    chains = []
    try:
        for chain in range(PORTS):
            chains.append(trace(chain, instances, aliases, driven))
    except ValueError as problem:
        print("FAIL %s" % problem)
        return 1

    # Every scan flop in exactly one chain
    stitched = [name for chain in chains for name in chain["flops"]]
    scan_flops = [name for name, (cell, _) in instances.items() if kind(cell) == "flop"]
    if len(set(stitched)) != len(stitched) or set(stitched) != set(scan_flops):
        print("FAIL %d scan flops, %d stitched, %d distinct"
              % (len(scan_flops), len(stitched), len(set(stitched))))
        return 1

    for index, chain in enumerate(chains):
        print("chain %d length %d lockups %d buffers %d inverted %d"
              % (index, len(chain["flops"]), chain["lockups"], chain["buffers"], chain["inverted"]))

    # Broken copy: a flop in the middle of a chain takes the scan data of the
    # flop before it, so that flop drops out and the chain is one bit short
    if arguments.break_into:
        chain = PORTS // 2
        position = len(chains[chain]["flops"]) // 2
        if position < 1:
            print("FAIL chain %d is too short to break" % chain)
            return 1
        victim = chains[chain]["flops"][position]
        skipped = chains[chain]["links"][position - 1]
        cell, pins = instances[victim]
        original = re.compile(r"(?<=\s)(%s\s*\([^;]*?\.SCD\()(\s*)%s(\s*\))"
                              % (re.escape(victim), re.escape(pins["SCD"])), re.S)
        broken, count = original.subn(lambda match: match.group(1) + match.group(2) + skipped + " "
                                      + match.group(3), text, count=1)
        if count != 1:
            print("FAIL could not rewire %s" % victim)
            return 1
        with open(arguments.break_into, "w") as copy:
            copy.write(broken)
        print("broken chain %d at %s: SCD %s replaced by %s" % (chain, victim, pins["SCD"], skipped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
