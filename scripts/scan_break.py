#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain broken at its middle flop.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--pin", choices=["SCE", "SCD"], default="SCE",
                        help="SCE tied low makes the flop capture D while shifting; SCD tied low cuts the chain")
    args = parser.parse_args()

    build = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build"))
    if not os.path.realpath(args.output).startswith(build + os.sep):
        print("scan_break: the broken copy must go under build/")
        return 1

    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v")
    instances, assigns, inputs = scan_chains.parse(args.netlist)
    drivers = scan_chains.build_drivers(instances, scan_chains.cell_outputs(library))
    flops, _, _ = scan_chains.trace(args.chain, instances, assigns, inputs, drivers)
    victim = flops[len(flops) // 2]

    with open(args.netlist) as stream:
        lines = stream.readlines()

    # REWIRE THE PIN
    escaped = re.escape(victim)
    start = re.compile(rf"^\s*\S+\s+\\?{escaped}\s*\(")
    pin = re.compile(rf"\.{args.pin}\(([^()]*)\)")
    changed = None
    for index, line in enumerate(lines):
        if not start.match(line):
            continue
        for offset in range(index, len(lines)):
            match = pin.search(lines[offset])
            if match:
                changed = match.group(1).strip()
                lines[offset] = pin.sub(f".{args.pin}(1'b0)", lines[offset], count=1)
                break
            if ");" in lines[offset]:
                break
        break
    if changed is None:
        print(f"scan_break: pin {args.pin} of {victim} not found")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print(f"scan_break: chain {args.chain} flop {len(flops) // 2 + 1} of {len(flops)} ({victim}): "
          f"{args.pin} moved from {changed} to 1'b0, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
