#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_views.py    Run-time copies of the SRAM Liberty and LEF
# ----------------------------------------------------------------------------
import os
import re
import sys

MASTERS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]
ANTENNA_GATE_AREA = 0.06
CORNERS = ["ss", "ff"]


def strip_pin_slew(text):
    # The kit's 0.04 ns pin limit stops repair_design at ss (RSZ-0090). The
    # SDC sets a max transition on these pins instead.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def add_antenna_area(text):
    # The kit's LEF has no antenna values, so check_antennas cannot see the
    # nets into the macro. Every input pin gets a gate area.
    out = []
    pin = None
    for line in text.splitlines(keepends=True):
        out.append(line)
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
            pin = None
    return "".join(out)


def main():
    pdk = os.environ["PDK_ROOT"]
    source = os.path.join(pdk, "sky130A", "libs.ref", "sky130_sram_macros")
    target = sys.argv[1]
    os.makedirs(target, exist_ok=True)
    for master in MASTERS:
        lib_name = f"{master}_TT_1p8V_25C"
        with open(os.path.join(source, "lib", f"{lib_name}.lib")) as handle:
            lib = strip_pin_slew(handle.read())
        if re.search(r"max_transition\s*:\s*0\.04", lib):
            sys.exit(f"macro_views: pin slew limit left in {lib_name}")

        # One copy for each corner, because OpenSTA keeps one library of a name
        for corner in CORNERS:
            copy = lib.replace(f"library ({lib_name}_lib)", f"library ({lib_name}_{corner})", 1)
            with open(os.path.join(target, f"{lib_name}_{corner}.lib"), "w") as handle:
                handle.write(copy)

        with open(os.path.join(source, "lef", f"{master}.lef")) as handle:
            lef = add_antenna_area(handle.read())
        with open(os.path.join(target, f"{master}.lef"), "w") as handle:
            handle.write(lef)


if __name__ == "__main__":
    main()
