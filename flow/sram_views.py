#!/usr/bin/env python3
"""Write the flow's run-time copies of the SRAM views into a build folder."""
import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
LIMITED_BUSES = ("addr0", "addr1", "wmask0")


def strip_pin_slew(text):
    # The kit gives the address and mask pins a 0.04 ns transition limit that no
    # driver meets at ss; repair_design then stops (RSZ-0090). Drop it here and
    # hold those pins to the SDC's limit instead.
    out = []
    bus = None
    removed = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*bus\((\w+)\)", line)
        if match:
            bus = match.group(1)
        elif re.match(r"\s*(pin|pg_pin)\(", line) and bus and not line.lstrip().startswith("pin(" + bus):
            bus = None
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed += 1
            continue
        out.append(line)
    if removed != len(LIMITED_BUSES):
        sys.exit(f"sram_views: expected {len(LIMITED_BUSES)} pin slew limits, found {removed}")
    return "".join(out)


def add_antenna_area(text):
    # The kit's LEF has no antenna data, so the router cannot protect nets into
    # the macro. Give every input pin a gate area.
    out = []
    added = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            added += 1
    if added == 0:
        sys.exit("sram_views: no input pins found in the LEF")
    return "".join(out), added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
    os.makedirs(args.out_dir, exist_ok=True)

    with open(f"{kit}/lib/{MACRO}_TT_1p8V_25C.lib") as source:
        lib = strip_pin_slew(source.read())
    # One copy for each corner: OpenSTA keeps only the first of two libraries
    # with the same name, which would leave the second corner without the SRAM.
    for corner in ("slow", "fast"):
        named = re.sub(r"^library\s*\((\w+)\)", rf"library (\1_{corner})", lib, count=1, flags=re.M)
        with open(f"{args.out_dir}/{MACRO}_{corner}.lib", "w") as target:
            target.write(named)

    with open(f"{kit}/lef/{MACRO}.lef") as source:
        lef, count = add_antenna_area(source.read())
    with open(f"{args.out_dir}/{MACRO}.lef", "w") as target:
        target.write(lef)

    print(f"sram_views: {MACRO} Liberty for slow and fast without the pin slew limit, LEF with {count} antenna areas")


if __name__ == "__main__":
    main()
