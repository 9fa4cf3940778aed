#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]")
CONSTANT = re.compile(r"^\d+'[bBhHdDoO]")


class NetlistError(Exception):
    pass


# LIBERTY
# Pin directions of every cell, and which cells hold state or are scan flops.
def read_liberty(paths):
    cells = {}
    group = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)|\b(ff|latch|statetable)\s*\(")
    for path in paths:
        cell = pin = None
        for match in group.finditer(Path(path).read_text()):
            kind, name, direction, state = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "state": False})
                pin = None
            elif kind in ("pin", "bus") and cell is not None:
                pin = re.sub(r"\[\d+\]$", "", name)
            elif direction and cell is not None and pin is not None:
                cell["pins"].setdefault(pin, direction)
            elif state and cell is not None:
                cell["state"] = True
    if not cells:
        raise NetlistError("no cell found in the Liberty files")
    return cells


# NETLIST
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def statements(words):
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def net_term(words, at):
    """One net reference at words[at]: returns (key or constant, next index)."""
    word = words[at]
    if CONSTANT.match(word):
        return "const:" + word, at + 1
    key = word
    at += 1
    if at + 2 < len(words) and words[at] == "[" and words[at + 2] == "]":
        key = f"{word}[{words[at + 1]}]"
        at += 3
    return key, at


def read_netlist(path, top):
    module = None
    ports = {}
    widths = {}
    instances = {}
    assigns = []
    for words in statements(tokens(Path(path).read_text())):
        if not words:
            continue
        if words[0] == "module":
            module = words[1]
            continue
        if words[0] == "endmodule":
            if module == top:
                break
            module = None
            if len(words) > 1 and words[1] == "module":
                module = words[2]
            continue
        if module != top:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            width = None
            names = words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    widths[name] = width
                if words[0] != "wire":
                    ports[name] = (words[0], width)
            continue
        if words[0] == "assign":
            left, at = net_term(words, 1)
            right, _ = net_term(words, at + 1)
            assigns.append((left, right))
            continue
        cell, name = words[0], words[1]
        pins = {}
        at = 3
        while at < len(words) and words[at] == ".":
            pin = words[at + 1]
            at += 3
            if words[at] == "{":
                parts = []
                at += 1
                while words[at] != "}":
                    if words[at] == ",":
                        at += 1
                        continue
                    key, at = net_term(words, at)
                    parts.append(key)
                at += 1
                for index, key in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = key
            elif words[at] == ")":
                pass
            else:
                key, at = net_term(words, at)
                if key in widths:
                    high, low = widths[key]
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins[f"{pin}[{bit}]"] = f"{key}[{bit}]"
                else:
                    pins[pin] = key
            at += 1
            if at < len(words) and words[at] == ",":
                at += 1
        instances[name] = (cell, pins)
    if module != top and not instances:
        raise NetlistError(f"{path}: no module {top}")
    return ports, instances, assigns


class Design:
    def __init__(self, netlist, top, liberty, blocks):
        self.cells = read_liberty(liberty)
        self.blocks = blocks
        self.ports, self.instances, assigns = read_netlist(netlist, top)
        self.top = top
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin, name)
                if direction == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            self.drivers[left] = ("assign", right)

    def direction(self, cell, pin, name):
        base = re.sub(r"\[\d+\]$", "", pin)
        if cell not in self.cells:
            raise NetlistError(f"instance {name}: cell {cell} is in no Liberty file given")
        pins = self.cells[cell]["pins"]
        if base not in pins:
            raise NetlistError(f"instance {name}: cell {cell} has no pin {base}")
        return pins[base]

    def is_scan_flop(self, cell):
        return self.cells.get(cell, {}).get("state") and "SCD" in self.cells[cell]["pins"]

    def is_plain_flop(self, cell):
        data = self.cells.get(cell, {})
        return data.get("state") and "SCD" not in data["pins"] and "GATE" not in data["pins"] and "CLK" in data["pins"]

    def input_bit(self, net):
        name = re.sub(r"\[\d+\]$", "", net)
        return name in self.ports and self.ports[name][0] == "input"

    # Walks back from a net through buffers and inverters to what drives it.
    def source(self, net, limit=64):
        inverted = False
        for _ in range(limit):
            if net.startswith("const:") or self.input_bit(net):
                return net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            if re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "X":
                net = pins["A"]
            elif re.match(r"sg13g2_inv", cell) and pin == "Y":
                net = pins["A"]
                inverted = not inverted
            else:
                return f"{name}/{pin}", inverted
        raise NetlistError(f"more than {limit} buffers in a row before {net}")


def trace_chain(design, out_net, chain, scan_in):
    flops = []
    blocks = []
    inverted = False
    net = out_net
    seen = set()
    while True:
        origin, flip = design.source(net)
        inverted ^= flip
        if origin.startswith("const:"):
            raise NetlistError(f"chain {chain}: tied to {origin[6:]} after {len(flops)} flops, not stitched")
        if design.input_bit(origin):
            if origin != f"{scan_in}[{chain}]":
                raise NetlistError(f"chain {chain}: starts at {origin}, not at {scan_in}[{chain}]")
            break
        name, pin = origin.split("/", 1)
        if name in seen:
            raise NetlistError(f"chain {chain}: loops at {name}")
        seen.add(name)
        cell, pins = design.instances[name]
        if design.is_scan_flop(cell) and pin in ("Q", "Q_N"):
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = pins.get("SCD")
            if net is None:
                raise NetlistError(f"chain {chain}: scan flop {name} has no scan data")
        elif cell in design.blocks and pin.startswith("scan_out_o["):
            bit = pin[len("scan_out_o"):]
            blocks.append(f"{name}{bit}")
            flops.extend([None] * design.blocks[cell])
            net = pins.get("scan_in_i" + bit)
            if net is None:
                raise NetlistError(f"chain {chain}: block {name} has no scan_in_i{bit}")
        else:
            raise NetlistError(f"chain {chain}: cut at {name} ({cell} pin {pin}) after {len(flops)} flops")
    flops.reverse()
    blocks.reverse()
    return {"chain": chain, "length": len(flops), "inverted": inverted, "blocks": blocks,
            "flops": [flop for flop in flops if flop]}


def verilog_ref(net):
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def write_svh(design, chains, reset_nets, args, path):
    width = design.ports[args.scan_in][1]
    bits = abs(width[0] - width[1]) + 1
    lines = [
        f"localparam int SCAN_BITS = {bits};",
        f"localparam int CHAINS = {len(chains)};",
        "localparam int CHAIN_BIT [CHAINS] = '{" + ", ".join(str(c["chain"]) for c in chains) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(int(c["inverted"])) for c in chains) + "};",
        f"localparam int RESET_PINS = {len(reset_nets)};",
        "localparam string RESET_NAME [RESET_PINS] = '{" + ", ".join(f'"{n}"' for n in reset_nets).replace("\\", "\\\\") + "};",
        "",
        "logic [SCAN_BITS-1:0] scan_in;",
        "wire  [SCAN_BITS-1:0] scan_out;",
        "",
    ]
    connections = []
    for port, (direction, port_width) in sorted(design.ports.items()):
        if port == args.scan_in:
            value = "scan_in"
        elif port == args.scan_out:
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in args.clock:
            value = "scan_clk"
        elif port in args.high:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(f"{design.top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("")
    lines.append("wire [RESET_PINS-1:0] reset_pins = {")
    lines.append(",\n".join("    " + verilog_ref(n) for n in reset_nets))
    lines.append("  };")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="CELL:FLOPS, a block whose chains pass through")
    parser.add_argument("--block-reset", default="rst_ni")
    parser.add_argument("--scan-in", default="scan_in_i")
    parser.add_argument("--scan-out", default="scan_out_o")
    parser.add_argument("--scan-enable", default="scan_en_i")
    parser.add_argument("--plain", action="append", default=[], help="pattern of flops that stay out of the chains")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--json", required=True)
    parser.add_argument("--svh", required=True)
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        cell, flops = entry.split(":")
        blocks[cell] = int(flops)
    try:
        design = Design(args.netlist, args.top, args.liberty, blocks)
        if args.scan_out not in design.ports or args.scan_in not in design.ports:
            raise NetlistError(f"{args.top} has no port {args.scan_in} or {args.scan_out}")
        high, low = design.ports[args.scan_out][1]
        chains = [trace_chain(design, f"{args.scan_out}[{bit}]", bit, args.scan_in)
                  for bit in range(min(high, low), max(high, low) + 1)]

        # EVERY SCAN FLOP ONCE
        on_chain = {}
        for chain in chains:
            for flop in chain["flops"]:
                if flop in on_chain:
                    raise NetlistError(f"{flop} is on chains {on_chain[flop]} and {chain['chain']}")
                on_chain[flop] = chain["chain"]
        scan_flops = [n for n, (cell, _) in design.instances.items() if design.is_scan_flop(cell)]
        missing = [n for n in scan_flops if n not in on_chain]
        if missing:
            raise NetlistError(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        plain = [n for n, (cell, _) in design.instances.items() if design.is_plain_flop(cell)]
        kept_out = lambda name: any(fnmatch.fnmatchcase(name.lstrip("\\"), p) for p in args.plain)
        stray = [n for n in plain if not kept_out(n)]
        if stray:
            raise NetlistError(f"{len(stray)} flops without scan, first {stray[0]}")
        chained_plain = [n for n in on_chain if kept_out(n)]
        if chained_plain:
            raise NetlistError(f"{chained_plain[0]} is on a chain but must stay out")

        # SCAN ENABLE
        for name in scan_flops:
            origin, inverted = design.source(design.instances[name][1].get("SCE", "const:unconnected"))
            if origin != args.scan_enable or inverted:
                raise NetlistError(f"{name}: scan enable comes from {origin}{' inverted' if inverted else ''}")

        # RESET PINS
        reset_nets = set()
        for name, (cell, pins) in design.instances.items():
            for pin, net in pins.items():
                if net.startswith("const:"):
                    continue
                if pin == "RESET_B" or (cell in blocks and pin == args.block_reset):
                    reset_nets.add(net)
        reset_nets = sorted(reset_nets)
    except (NetlistError, OSError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    write_svh(design, chains, reset_nets, args, args.svh)
    summary = {
        "top": args.top,
        "chains": [{k: c[k] for k in ("chain", "length", "inverted", "blocks")} for c in chains],
        "scan_flops": len(scan_flops),
        "plain_flops": len(plain),
        "reset_nets": len(reset_nets),
    }
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    lengths = sorted({c["length"] for c in chains})
    print(f"scan chains: {args.top} has {len(chains)} chains of {lengths[0]} to {lengths[-1]} positions, "
          f"{len(scan_flops)} scan flops, {len(plain)} flops kept out, {len(reset_nets)} reset nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
