# PATCH CELLS AS TCL
# Each cell of the patch netlist becomes an entry of eco_cells (name,
# master) and each of its pins one of eco_pins (cell, pin, net), where the net
# is a port bit of the patch (port:NAME) or a net of its own (net:NAME). The
# registers take the instance and output net names that the synthesis of the
# patched RTL gives them, so that equivalence pairs them by name.
import argparse
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*[;,]", re.M)
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_record(path):
    """Register record: source name to (instance, output pin)."""
    record = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 4 and fields[1] == "kept":
            record[fields[0]] = (fields[2], fields[3])
    return record


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise ValueError(f"name {text!r} can't be braced")
    return "{" + text + "}"


def database_name(name):
    """A flat name as the database keeps names read from the netlist, with
    every bracket escaped, so that netlists and parasitics written from it
    name the new objects as they name the old ones."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="the patch's register record")
    parser.add_argument("--full-record", required=True, help="the patched RTL's register record")
    parser.add_argument("--scope", required=True, help="hierarchy of the patch in the top, such as u_regs")
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's other cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    ports = set()
    for direction, msb, lsb, name in PORT.findall(text):
        name = unescape(name)
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)

    record = read_record(args.record)
    full = read_record(args.full_record)
    register_names = {}
    for source, (instance, pin) in record.items():
        scoped = f"{args.scope}.{source}"
        if scoped not in full:
            sys.exit(f"eco_cells: register {scoped} is not in the patched RTL's record")
        register_names[instance] = (full[scoped][0], scoped, pin)

    cells = []
    pins = []
    nets = {}
    for master, name, body in CELL.findall(text):
        name = unescape(name)
        connections = [(pin, unescape(net)) for pin, net in PIN.findall(body)]
        if name in register_names:
            new_name, output_net, output_pin = register_names[name]
            new_name = database_name(new_name)
            output_net = database_name(output_net)
            master = SCAN_TWINS.get(master, master)
        elif name.endswith(".u_cell"):
            new_name = database_name(f"{args.scope}.{name}")
            output_net = output_pin = None
        else:
            new_name = f"{args.scope}.{args.prefix}{name.strip('_')}"
            output_net = output_pin = None
        cells.append((new_name, master))
        for pin, net in connections:
            if not net:
                continue
            if net in ports:
                reference = f"port:{net}"
            elif output_pin == pin:
                nets[net] = output_net
                reference = f"net:{output_net}"
            else:
                reference = None
            pins.append((new_name, pin, net, reference))

    lines = ["set eco_cells {"]
    lines += [f"    {{{tcl_word(name)} {master}}}" for name, master in cells]
    lines += ["}", "set eco_pins {"]
    for cell, pin, net, reference in pins:
        if reference is None:
            reference = f"net:{nets[net]}" if net in nets else f"net:{args.scope}.{args.prefix}n{net.strip('_')}"
        lines.append(f"    {{{tcl_word(cell)} {pin} {tcl_word(reference)}}}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"eco_cells: {len(cells)} cells, {len(pins)} pins, {len(register_names)} registers")


if __name__ == "__main__":
    main()
