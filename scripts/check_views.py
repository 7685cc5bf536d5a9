#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py    Timing models against the routed block's own timing
# ----------------------------------------------------------------------------
# check_views.py LIBERTY FIGURES [LIBERTY FIGURES ...]
# FIGURES comes from scripts/check_views.tcl at one corner. A setup or hold
# figure is the constraint at the clock pin that the worst endpoint sets:
# the data delay from the pin (its SDC driving cell included), less the
# capture clock's latency from the clock pin, plus the register's setup
# time (for hold, the latency less the data delay plus the hold time). A
# clock-to-output figure is the latest arrival at the pin after the
# launching clock edge at the clock pin.
#
# The model is judged against the figures without the SDC's derates, which
# write_timing_model leaves out. Its clock-to-output tables are read at
# the pin's own capacitance, the routed net inside the block. OpenSTA does
# not change the arrival at a routed port for the SDC's 0.02 and 0.05 pF
# loads, so that point is the one the database times. Clock uncertainty is
# left to the chip. An arc passes within 1% of the database's figure, or
# within 0.5 ps where 1% is less.
import re
import sys

RELATIVE = 0.01
ABSOLUTE = 0.0005
GROUPS   = (("record", "rec_"), ("tag", "tag_"), ("AHB", "h"))
EXCLUDED = ("hclk", "hresetn")
CHECKS   = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
            "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES    = {"rising_edge": "rise", "falling_edge": "fall"}
CORNERS  = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}


class Problem(Exception):
    pass


def group_of(name):
    if name in EXCLUDED:
        return None
    for group, prefix in GROUPS:
        if name.startswith(prefix):
            return group
    return None


# ============================================================================
# Liberty
# ============================================================================
GROUP_OPEN = re.compile(r"^(\w+)\s*\(\s*(.*?)\s*\)\s*\{$")
COMPLEX    = re.compile(r"^(\w+)\s*\(\s*(.*?)\s*\)\s*;$")
SIMPLE     = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def value(self, key):
        if key not in self.attributes:
            raise Problem(f"{self.kind} {self.name} has no {key}")
        return self.attributes[key][0].strip().strip('"')


def read_liberty(path):
    root = Group("file", path)
    stack = [root]
    in_comment = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if in_comment or text.startswith("/*"):
                in_comment = not text.endswith("*/")
                continue
            if not text:
                continue
            if text == "}":
                if len(stack) == 1:
                    raise Problem(f"{path}:{number}: unmatched brace")
                stack.pop()
                continue
            match = GROUP_OPEN.match(text)
            if match:
                group = Group(match.group(1), match.group(2).strip('"'))
                stack[-1].children.append(group)
                stack.append(group)
                continue
            match = COMPLEX.match(text) or SIMPLE.match(text)
            if match:
                stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2))
                continue
            raise Problem(f"{path}:{number}: unparsed line '{text}'")
    if len(stack) != 1 or len(root.children) != 1:
        raise Problem(f"{path}: unbalanced groups")
    return root.children[0]


def numbers(group, key):
    return [float(word) for word in group.value(key).replace('"', "").split(",")]


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        raise Problem(f"a table of {len(index)} index points and {len(values)} values")
    low = 0
    while low < len(index) - 2 and load > index[low + 1]:
        low += 1
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


# Setup and hold arcs as numbers, clock-to-output arcs as (index, values,
# pin capacitance)
def model_arcs(library):
    templates = {template.name: template.value("variable_1") for template in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Problem(f"{len(cells)} cells in the library")
    pins = {}
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name] = pin
    for pin in cells[0].find("pin"):
        pins[pin.name] = pin

    arcs = {}
    for name, pin in pins.items():
        if group_of(name) is None:
            continue
        for timing in pin.find("timing"):
            kind = timing.value("timing_type")
            related = timing.value("related_pin")
            if kind in CHECKS:
                check, clock_edge = CHECKS[kind]
                for table in timing.children:
                    edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if edge is None or table.name != "scalar":
                        raise Problem(f"{name}: {kind} has a {table.kind}({table.name}) table")
                    arcs[(name, check, edge, related, clock_edge)] = numbers(table, "values")[0]
            elif kind in EDGES:
                capacitance = float(pin.value("capacitance"))
                for table in timing.children:
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if edge is None:
                        continue
                    if templates.get(table.name) != "total_output_net_capacitance":
                        raise Problem(f"{name}: {table.kind} is not indexed by output load")
                    arcs[(name, "delay", edge, related, EDGES[kind])] = (
                        numbers(table, "index_1"), numbers(table, "values"), capacitance)
            else:
                raise Problem(f"{name}: unexpected timing_type '{kind}'")
    return arcs, set(name for name in pins if group_of(name))


# ============================================================================
# Database figures
# ============================================================================
def read_figures(path):
    corner = None
    ended = False
    ports = {}
    figures = {"arc": {}, "arc_early": {}, "derated": {}, "derated_early": {}, "unloaded": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["#", "corner"] and len(words) == 3:
                corner = words[2]
            elif words == ["#", "end"]:
                ended = True
            elif words[:1] == ["port"] and words[2:] == ["input"]:
                ports[words[1]] = None
            elif words[:1] == ["port"] and words[2:3] == ["output"] and len(words) == 4:
                ports[words[1]] = float(words[3])
            elif words[:1] and words[0] in figures and len(words) in (7, 8) and words[1] in ports:
                figures[words[0]][tuple(words[1:6])] = float(words[6])
            else:
                raise Problem(f"{path}:{number}: unparsed line '{line.strip()[:60]}'")
    if corner not in CORNERS or not ended:
        raise Problem(f"{path}: no known corner, or cut short")
    return corner, ports, figures


# ============================================================================
# Comparison
# ============================================================================
def compare(lib_path, figures_path):
    corner, ports, figures = read_figures(figures_path)
    built = figures["arc"]
    library = read_liberty(lib_path)
    tables, pins = model_arcs(library)
    problems = []
    if library.name != f"tpk_{CORNERS[corner]}":
        problems.append(f"library {library.name} read as tpk_{CORNERS[corner]}")
    for port in sorted(set(ports) ^ pins):
        problems.append(f"{port}: in {'the database' if port in ports else 'the model'} only")

    model = {}
    load_growth = 0.0
    for key, table in tables.items():
        if isinstance(table, tuple):
            index, values, capacitance = table
            model[key] = interpolate(index, values, capacitance)
            if ports.get(key[0]):
                load_growth = max(load_growth, interpolate(index, values, capacitance + ports[key[0]]) - model[key])
        else:
            model[key] = table

    worst = {}
    for key in sorted(set(built) | set(model)):
        port, kind, edge, clock, clock_edge = key
        label = f"{port} {kind} {edge} from {clock} {clock_edge}"
        if key not in model:
            problems.append(f"{label}: missing arc, {built[key]:.4f} ns in the database")
            continue
        if key not in built:
            problems.append(f"{label}: arc of {model[key]:.4f} ns that the database lacks")
            continue
        difference = abs(model[key] - built[key])
        allowed = max(RELATIVE * abs(built[key]), ABSOLUTE)
        if difference > allowed:
            problems.append(f"{label}: model {model[key]:.4f} ns, database {built[key]:.4f} ns")
        row = (group_of(port), "output" if kind == "delay" else kind)
        count, share, worst_difference, worst_label = worst.get(row, (0, -1.0, 0.0, ""))
        if difference / allowed > share:
            share, worst_difference, worst_label = difference / allowed, difference, label
        worst[row] = (count + 1, share, worst_difference, worst_label)

    print(f"corner {corner}: {lib_path}")
    print(f"  {'group':8s} {'arc':7s} {'arcs':>5s} {'worst':>9s} {'of limit':>9s}  worst arc")
    for (group, kind), (count, share, difference, label) in sorted(worst.items()):
        print(f"  {group:8s} {kind:7s} {count:5d} {difference * 1000:6.2f} ps {share * 100:8.1f}%  {label}")

    # Figures not judged
    derate = {}
    for key, value in figures["derated"].items():
        if key in built:
            kind = "output" if key[1] == "delay" else key[1]
            derate[kind] = max(derate.get(kind, 0.0), value - built[key])
    early = [model[key] - value for key, value in figures["arc_early"].items() if key in model]
    unloaded = [abs(built[key] - value) for key, value in figures["unloaded"].items() if key in built]
    print("  not judged: derates add up to " +
          ", ".join(f"{derate[kind] * 1000:.0f} ps ({kind})" for kind in sorted(derate)))
    if early:
        print(f"  not judged: earliest clock-to-output up to {max(early) * 1000:.0f} ps below the model")
    if unloaded:
        print(f"  not judged: the SDC's output loads move the database's arrivals by up to {max(unloaded) * 1000:.2f} ps,"
              f" the model's tables by up to {load_growth * 1000:.0f} ps")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  ... and {len(problems) - 20} more")
    return corner, len(model), problems


def main():
    pairs = sys.argv[1:]
    if not pairs or len(pairs) % 2:
        print("FAIL check-views: usage check_views.py LIBERTY FIGURES [LIBERTY FIGURES ...]")
        return 1
    failed = []
    arcs = 0
    for lib_path, figures_path in zip(pairs[0::2], pairs[1::2]):
        try:
            corner, count, problems = compare(lib_path, figures_path)
        except (OSError, Problem, KeyError, IndexError, ValueError) as error:
            print(f"  {lib_path}: {error}")
            failed.append(f"{lib_path} unread")
            continue
        arcs += count
        if problems:
            failed.append(f"{corner} has {len(problems)} arcs that differ or are missing")
    if failed:
        print(f"FAIL check-views: {'; '.join(failed)}")
        return 1
    print(f"PASS check-views: {arcs} arcs at {len(pairs) // 2} corners within 1% or 0.5 ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
