#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_models.py    Icarus-readable copies of the kit's SRAM models
# ----------------------------------------------------------------------------
import os
import re
import sys

MASTERS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]
MEMORY = re.compile(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", re.M)
FIRST_REGISTER = "  reg  csb0_reg;\n"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_models.py OUTPUT_DIR")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("sram_models: PDK_ROOT is not set")
    os.makedirs(sys.argv[1], exist_ok=True)
    for master in MASTERS:
        source = f"{pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/{master}.v"
        with open(source) as handle:
            text = handle.read()

        # The model reads mem before declaring it, which Icarus refuses, so
        # the declaration moves ahead of the first always block. The per-access
        # printout is turned off.
        found = MEMORY.findall(text)
        if len(found) != 1 or text.count(FIRST_REGISTER) != 1 or "parameter VERBOSE" not in text:
            sys.exit(f"sram_models: {source} no longer has the expected layout")
        text = MEMORY.sub("", text)
        text = text.replace(FIRST_REGISTER, "  " + found[0] + FIRST_REGISTER)
        text = re.sub(r"parameter VERBOSE = \d+", "parameter VERBOSE = 0", text)
        with open(os.path.join(sys.argv[1], f"{master}.v"), "w") as handle:
            handle.write(text)
        print(f"sram_models: {master}")


if __name__ == "__main__":
    main()
