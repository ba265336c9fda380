#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|probe_p)")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
LATCH = re.compile(r"^sky130_fd_sc_hd__dl[rx]")
MACRO_OUTPUTS = {"sky130_sram_2kbyte_1rw1r_32x512_8": {"dout0", "dout1"}}


class TraceError(Exception):
    pass


def cell_outputs(library):
    """Output pin names of every cell in the PDK's blackbox models."""
    outputs = {}
    module = None
    with open(library) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].rstrip("(")
                outputs[module] = set()
            elif words[0] == "output" and module:
                for name in " ".join(words[1:]).rstrip(";").split(","):
                    outputs[module].add(name.strip())
            elif words[0] == "endmodule":
                module = None
    outputs.update(MACRO_OUTPUTS)
    return outputs


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_expression(tokens, position):
    """One connection expression up to the closing parenthesis, as a list of net bits."""
    bits = []
    depth = 0
    while True:
        token = tokens[position]
        if token == ")" and depth == 0:
            return bits, position
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif token == ",":
            pass
        elif token == "[":
            bits[-1] += "[" + tokens[position + 1] + "]"
            position += 2
        elif "'" in token:
            bits.append("const:" + token)
        else:
            bits.append(net_name(token))
        position += 1


def parse(path):
    with open(path) as stream:
        text = stream.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    instances = {}
    assigns = {}
    inputs = set()
    top = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "module":
            if top is not None:
                raise TraceError("netlist holds more than one module")
            top = tokens[position + 1]
            position = tokens.index(";", position) + 1
            continue
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            if token == "input":
                width = None
                if declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if width:
                        low, high = sorted(width)
                        inputs.update(f"{net_name(name)}[{bit}]" for bit in range(low, high + 1))
                    else:
                        inputs.add(net_name(name))
            position = end + 1
            continue
        if token == "assign":
            end = tokens.index(";", position)
            equals = tokens.index("=", position)
            left, _ = read_expression(tokens[position + 1:equals] + [")"], 0)
            right, _ = read_expression(tokens[equals + 1:end] + [")"], 0)
            if len(left) != 1 or len(right) != 1:
                raise TraceError(f"assign of more than one bit: {' '.join(tokens[position:end])}")
            assigns[left[0]] = right[0]
            position = end + 1
            continue
        if token == "endmodule":
            position += 1
            continue
        master = token
        name = net_name(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise TraceError(f"unparsed statement at {master} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise TraceError(f"unparsed connection in {name}")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise TraceError(f"unparsed connection {pin} in {name}")
            bits, position = read_expression(tokens, position + 3)
            pins[pin] = bits
            position += 1
        if tokens[position + 1] != ";":
            raise TraceError(f"missing ';' after {name}")
        instances[name] = (master, pins)
        position += 2
    return instances, assigns, inputs


def build_drivers(instances, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            raise TraceError(f"no model for cell {master} ({name})")
        for pin, bits in pins.items():
            if pin not in outputs[master]:
                continue
            for bit in bits:
                if bit in drivers:
                    raise TraceError(f"net {bit} has two drivers")
                drivers[bit] = (name, pin)
    return drivers


def single(pins, pin, name):
    bits = pins.get(pin, [])
    if len(bits) != 1:
        raise TraceError(f"{name} pin {pin} is unconnected")
    return bits[0]


def trace(chain, instances, assigns, inputs, drivers):
    """Walk back from scan_out[chain]; flops come out in shift order, scan_in side first."""
    net = f"scan_out[{chain}]"
    flops = []
    latches = []
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net == f"scan_in[{chain}]":
            break
        if net.startswith("const:"):
            raise TraceError(f"chain {chain} is tied to {net[6:]}")
        if net in inputs:
            raise TraceError(f"chain {chain} reaches input port {net} instead of scan_in[{chain}]")
        if net not in drivers:
            raise TraceError(f"chain {chain} net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if BUFFER.match(master):
            net = single(pins, "A", name)
        elif INVERTER.match(master):
            inverted ^= 1
            net = single(pins, "A", name)
        elif "SCD" in pins and FLOP.match(master):
            if pin == "Q_N":
                inverted ^= 1
            elif pin != "Q":
                raise TraceError(f"chain {chain} leaves {name} on pin {pin}")
            flops.append(name)
            net = single(pins, "SCD", name)
        elif LOCKUP.match(master) and pin == "Q":
            # A latch open while its clock is low passes the bit within the
            # cycle, so it adds no shift cycle.
            latches.append(name)
            net = single(pins, "D", name)
        else:
            raise TraceError(f"chain {chain} passes through {master} {name} pin {pin}")
    flops.reverse()
    latches.reverse()
    return flops, latches, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain plusargs")
    args = parser.parse_args()

    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v")
    try:
        outputs = cell_outputs(library)
        instances, assigns, inputs = parse(args.netlist)
        drivers = build_drivers(instances, outputs)
        sequential = {name for name, (master, _) in instances.items() if FLOP.match(master) or LATCH.match(master)}
        print(f"scan_chains: {len(instances)} instances, {len(sequential)} flops and latches")

        plusargs = []
        on_chain = set()
        for chain in range(args.chains):
            flops, latches, inverted = trace(chain, instances, assigns, inputs, drivers)
            clash = on_chain.intersection(flops)
            if clash:
                raise TraceError(f"chain {chain} shares flop {sorted(clash)[0]} with another chain")
            on_chain.update(flops)
            on_chain.update(latches)
            lockup = f", lockup latch {' '.join(latches)}" if latches else ""
            print(f"scan_chains: chain {chain} length {len(flops)} flops{lockup}"
                  f"{', inverting' if inverted else ''}")
            plusargs += [f"+length{chain}={len(flops)}", f"+inverted{chain}={inverted}"]
    except (TraceError, OSError, ValueError, IndexError) as error:
        print(f"scan_chains: {error}")
        return 1

    off_chain = sorted(sequential - on_chain)
    if off_chain:
        kinds = sorted({instances[name][0] for name in off_chain})
        print(f"scan_chains: {len(off_chain)} sequential cells are on no chain ({', '.join(kinds)})")
        for name in off_chain[:10]:
            print(f"scan_chains:   {instances[name][0]} {name}")
    with open(args.plusargs, "w") as stream:
        stream.write("\n".join(plusargs) + "\n")
    return 2 if off_chain else 0


if __name__ == "__main__":
    sys.exit(main())
