import re
from pathlib import Path


class LayoutError(Exception):
    pass


def pending_keys(path):
    keys = set()
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def verdict(key, met, pending_file):
    """The closing word and exit status for a measured figure against its bar."""
    if met:
        return "PASS", 0
    if key in pending_keys(pending_file):
        return f"PENDING ({key} in {pending_file})", 0
    return f"FAIL (no row {key} in {pending_file})", 1


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise LayoutError(f"no {what}: {error}")


def lef_tokens(text):
    text = re.sub(r"#.*", "", text)
    return text.replace(";", " ; ").split()


def statement(tokens, at):
    """The tokens from at up to the next ';', and the index after it."""
    end = at
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise LayoutError(f"statement without ';' from '{' '.join(tokens[at:at + 6])}'")
    return tokens[at:end], end + 1


# TECHNOLOGY LEF
class Tech:
    def __init__(self):
        self.layers = {}                 # name: {"type", "order", "current", "width"}
        self.vias = {}                   # name: {"cuts", "cut_layer", "rects"}

    def stack(self):
        return [name for name, layer in sorted(self.layers.items(), key=lambda item: item[1]["order"])]

    def cut_between(self, lower, upper):
        """The cut layer that joins two routing layers, or None."""
        order = self.stack()
        if lower not in order or upper not in order:
            return None
        low, high = sorted((order.index(lower), order.index(upper)))
        between = order[low + 1:high]
        if len(between) != 1 or self.layers[between[0]]["type"] != "CUT":
            return None
        if self.layers[order[low]]["type"] != "ROUTING" or self.layers[order[high]]["type"] != "ROUTING":
            return None
        return between[0]


def read_tech(path):
    tech = Tech()
    tokens = lef_tokens(read_text(path, "technology LEF"))
    at = 0
    while at < len(tokens):
        word = tokens[at].upper()
        if word == "LAYER" and at + 1 < len(tokens):
            name = tokens[at + 1]
            layer = {"type": None, "order": len(tech.layers), "current": None, "width": None}
            at += 2
            while not (tokens[at].upper() == "END" and tokens[at + 1] == name):
                words, at = statement(tokens, at)
                key = words[0].upper()
                if key == "TYPE":
                    layer["type"] = words[1].upper()
                elif key == "WIDTH" and len(words) == 2:
                    layer["width"] = float(words[1])
                elif key == "DCCURRENTDENSITY":
                    if len(words) != 3 or words[1].upper() != "AVERAGE":
                        raise LayoutError(f"{name}: DCCURRENTDENSITY as a table is not read: {' '.join(words)}")
                    layer["current"] = float(words[2])
            at += 2
            if layer["type"] in ("ROUTING", "CUT"):
                tech.layers[name] = layer
        elif word == "VIA" and at + 1 < len(tokens) and tokens[at + 1].upper() != "RULE":
            name = tokens[at + 1]
            rects, layer, at = [], None, at + 2
            while not (tokens[at].upper() == "END" and tokens[at + 1] == name):
                words, at = statement(tokens, at)
                if words[0].upper() == "LAYER":
                    layer = words[1]
                elif words[0].upper() == "RECT":
                    rects.append((layer, *map(float, words[1:5])))
            at += 2
            tech.vias[name] = {"rects": rects}
        elif word == "PROPERTYDEFINITIONS":
            at += 1
            while tokens[at].upper() != "END" or tokens[at + 1].upper() != "PROPERTYDEFINITIONS":
                at += 1
            at += 2
        elif word == "VIARULE" or word == "SITE" or word == "MACRO":
            name = tokens[at + 1]
            at += 2
            while not (tokens[at].upper() == "END" and tokens[at + 1] == name):
                at += 1
            at += 2
        else:
            at += 1
    for via in tech.vias.values():
        cuts = [rect for rect in via["rects"] if tech.layers.get(rect[0], {}).get("type") == "CUT"]
        via["cut_layer"] = cuts[0][0] if cuts else None
        via["cuts"] = len(cuts)
    return tech


# MACRO LEF
def read_macros(paths):
    """{master: {"size", "origin", "class", "pins": {pin: [(layer, x1, y1, x2, y2)]}}}"""
    macros = {}
    for path in paths:
        tokens = lef_tokens(read_text(path, "macro LEF"))
        at = 0
        while at < len(tokens):
            if tokens[at].upper() == "PROPERTYDEFINITIONS":
                at += 1
                while tokens[at].upper() != "END" or tokens[at + 1].upper() != "PROPERTYDEFINITIONS":
                    at += 1
                at += 2
                continue
            if tokens[at].upper() != "MACRO":
                at += 1
                continue
            name = tokens[at + 1]
            macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}}
            at += 2
            while not (tokens[at].upper() == "END" and tokens[at + 1] == name):
                if tokens[at].upper() == "PIN":
                    pin = tokens[at + 1]
                    shapes, layer, at = [], None, at + 2
                    while not (tokens[at].upper() == "END" and tokens[at + 1] == pin):
                        if tokens[at].upper() in ("PORT", "END"):
                            at += 1
                            continue
                        words, at = statement(tokens, at)
                        key = words[0].upper()
                        if key == "LAYER":
                            layer = words[1]
                        elif key == "RECT":
                            shapes.append((layer, *map(float, words[-4:])))
                        elif key == "POLYGON":
                            raise LayoutError(f"{name}/{pin}: pin polygons are not read")
                    at += 2
                    macro["pins"][pin] = shapes
                elif tokens[at].upper() == "OBS":
                    at += 1
                    while tokens[at].upper() != "END":
                        at += 1
                    at += 1
                else:
                    words, at = statement(tokens, at)
                    key = words[0].upper()
                    if key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
                    elif key == "CLASS":
                        macro["class"] = words[1]
            at += 2
            macros[name] = macro
    return macros


def place(rect, x, y, orient, size):
    """A rectangle of a master, in the design's microns, for a DEF placement."""
    width, height = size
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    moved = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (width - px, height - py),
        "FN": lambda px, py: (width - px, py),
        "FS": lambda px, py: (px, height - py),
        "W": lambda px, py: (height - py, px),
        "E": lambda px, py: (py, width - px),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (height - py, width - px),
    }.get(orient)
    if moved is None:
        raise LayoutError(f"orientation {orient} is not read")
    points = [moved(px, py) for px, py in corners]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


# DEF
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.vias = {}                   # name: {"cut_layer", "cuts", "rects"}
        self.components = {}             # name: (master, x, y, orient)
        self.connections = {}            # net: [(component or '*', pin)]
        self.wires = []                  # (net, layer, x1, y1, x2, y2)
        self.placed_vias = []            # (net, via, x, y)


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^\s*END\s+\1\b",
                             text, re.MULTILINE | re.DOTALL):
        found[match.group(1)] = match.group(2)
    return found


def def_statements(body):
    for chunk in body.split(";"):
        words = chunk.split()
        if words:
            if words[0] != "-":
                raise LayoutError(f"unparsed DEF statement: {' '.join(words[:8])}")
            yield words


def read_def_vias(body, tech, scale):
    vias = {}
    for words in def_statements(body):
        name, rects, options = words[1], [], {}
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise LayoutError(f"via {name}: unparsed '{words[at]}'")
            key = words[at + 1]
            at += 2
            if key in ("RECT", "POLYGON"):
                layer = words[at]
                at += 1
                points = []
                while at < len(words) and words[at] == "(":
                    points.append((float(words[at + 1]) / scale, float(words[at + 2]) / scale))
                    at += 4
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
            else:
                values = []
                while at < len(words) and words[at] != "+":
                    values.append(words[at])
                    at += 1
                options[key] = values
        if "VIARULE" in options:
            bottom, cut, top = options["LAYERS"]
            rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
            size_x, size_y = (float(v) / scale for v in options["CUTSIZE"])
            space_x, space_y = (float(v) / scale for v in options["CUTSPACING"])
            enclosure = [float(v) / scale for v in options["ENCLOSURE"]]
            span_x = columns * size_x + (columns - 1) * space_x
            span_y = rows * size_y + (rows - 1) * space_y
            rects = [(cut, -span_x / 2, -span_y / 2, span_x / 2, span_y / 2),
                     (bottom, -span_x / 2 - enclosure[0], -span_y / 2 - enclosure[1],
                      span_x / 2 + enclosure[0], span_y / 2 + enclosure[1]),
                     (top, -span_x / 2 - enclosure[2], -span_y / 2 - enclosure[3],
                      span_x / 2 + enclosure[2], span_y / 2 + enclosure[3])]
            vias[name] = {"cut_layer": cut, "cuts": rows * columns, "rects": rects}
        else:
            cuts = [rect for rect in rects if tech.layers.get(rect[0], {}).get("type") == "CUT"]
            vias[name] = {"cut_layer": cuts[0][0] if cuts else None, "cuts": len(cuts), "rects": rects}
    return vias


def read_special(body, scale, design, nets, layers):
    for words in def_statements(body):
        net = words[1]
        if nets is not None and net not in nets:
            continue
        at = 2
        while at < len(words) and words[at] == "(":
            design.connections.setdefault(net, []).append((words[at + 1], words[at + 2]))
            at += 4
        while at < len(words):
            if words[at] != "+":
                raise LayoutError(f"special net {net}: unparsed '{words[at]}'")
            key = words[at + 1]
            at += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    at += 1
                at = read_paths(words, at, scale, design, net, layers)
            elif key == "RECT":
                layer = words[at]
                x1, y1, x2, y2 = (float(words[at + i]) / scale for i in (2, 3, 6, 7))
                at += 9
                if layers is None or layer in layers:
                    design.wires.append((net, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key in ("POLYGON", "VIA"):
                raise LayoutError(f"special net {net}: '+ {key}' is not read")
            else:
                while at < len(words) and words[at] != "+":
                    at += 1


def read_paths(words, at, scale, design, net, layers, regular=False, widths=None):
    """Reads 'LAYER WIDTH [+ SHAPE S] points and vias [NEW ...]' and returns the index after it."""
    while True:
        layer = words[at]
        at += 1
        if regular:
            width = widths.get(layer)
            if at < len(words) and words[at] == "TAPER":
                at += 1
        else:
            width = float(words[at]) / scale
            at += 1
        while at + 1 < len(words) and words[at] == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
            at += 3
        previous = None
        while at < len(words) and words[at] not in ("NEW", "+"):
            if words[at] == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                x = previous[0] if values[0] == "*" else float(values[0]) / scale
                y = previous[1] if values[1] == "*" else float(values[1]) / scale
                extension = width / 2 if regular and width else 0.0
                if previous is not None and (layers is None or layer in layers):
                    if width is None:
                        raise LayoutError(f"net {net}: no width for {layer}")
                    x1, x2 = sorted((previous[0], x))
                    y1, y2 = sorted((previous[1], y))
                    if y1 == y2:
                        design.wires.append((net, layer, x1 - extension, y1 - width / 2, x2 + extension, y2 + width / 2))
                    elif x1 == x2:
                        design.wires.append((net, layer, x1 - width / 2, y1 - extension, x2 + width / 2, y2 + extension))
                    else:
                        raise LayoutError(f"net {net}: diagonal wire on {layer}")
                previous = (x, y)
                at = close + 1
            elif words[at] == "MASK":
                at += 2
            elif words[at] == "RECT":
                at = words.index(")", at) + 1
            elif words[at] == "VIRTUAL":
                previous = (float(words[at + 2]) / scale, float(words[at + 3]) / scale)
                at += 5
            else:
                if previous is None:
                    raise LayoutError(f"net {net}: via {words[at]} before any point")
                via = words[at]
                at += 1
                if at < len(words) and words[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    at += 1
                if at < len(words) and words[at] == "DO":
                    count_x, count_y = int(words[at + 1]), int(words[at + 3])
                    step_x, step_y = float(words[at + 5]) / scale, float(words[at + 6]) / scale
                    at += 7
                else:
                    count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
                for i in range(count_x):
                    for j in range(count_y):
                        design.placed_vias.append((net, via, previous[0] + i * step_x, previous[1] + j * step_y))
        if at < len(words) and words[at] == "NEW":
            at += 1
            continue
        return at


def read_pins(body, scale, design, nets, layers):
    for words in def_statements(body):
        net, at, shapes, origin, orient = None, 2, [], None, "N"
        while at < len(words):
            if words[at] != "+":
                at += 1
                continue
            key = words[at + 1]
            at += 2
            if key == "NET":
                net = words[at]
            elif key == "PORT":
                if origin is not None:
                    design_pin_shapes(design, net, shapes, origin, orient, nets, layers)
                shapes, origin, orient = [], None, "N"
            elif key == "LAYER":
                layer = words[at]
                first = words.index("(", at)
                second = words.index("(", first + 1)
                numbers = [float(word) / scale for word in words[first + 1:first + 3] + words[second + 1:second + 3]]
                shapes.append((layer, *numbers))
            elif key == "POLYGON":
                if nets is None or net in nets:
                    raise LayoutError(f"pin of {net}: polygons are not read")
            elif key in ("PLACED", "FIXED", "COVER"):
                origin = (float(words[at + 1]) / scale, float(words[at + 2]) / scale)
                orient = words[at + 4]
        if origin is not None:
            design_pin_shapes(design, net, shapes, origin, orient, nets, layers)


def design_pin_shapes(design, net, shapes, origin, orient, nets, layers):
    if nets is not None and net not in nets:
        return
    rotate = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
              "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}[orient]
    a, b, c, d = rotate
    for layer, x1, y1, x2, y2 in shapes:
        if layers is not None and layer not in layers:
            continue
        points = [(a * x + b * y, c * x + d * y) for x, y in ((x1, y1), (x2, y2))]
        xs, ys = [origin[0] + p[0] for p in points], [origin[1] + p[1] for p in points]
        design.wires.append((net, layer, min(xs), min(ys), max(xs), max(ys)))


def read_components(body, scale, design, masters):
    for words in def_statements(body):
        name, master = words[1], words[2]
        if master not in masters:
            continue
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                design.components[name] = (master, float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5])
                break
        else:
            raise LayoutError(f"component {name} of {master} is not placed")


def read_regular(body, tech, scale, design, layers):
    """Wires of signal nets on the named layers, at the layer's default width."""
    widths = {name: layer["width"] for name, layer in tech.layers.items()}
    for words in def_statements(body):
        net = words[1]
        at = 2
        while at < len(words):
            if words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = read_paths(words, at + 2, scale, design, net, layers, regular=True, widths=widths)
            else:
                at += 1


def read_def(path, tech, nets=None, layers=None, masters=(), regular=False):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    if not units or not die:
        raise LayoutError(f"{path}: no UNITS or rectangular DIEAREA")
    design = Design()
    scale = float(units.group(1))
    design.units = scale
    design.die = tuple(float(value) / scale for value in die.groups())
    found = sections(text)
    if "SPECIALNETS" not in found:
        raise LayoutError(f"{path}: no SPECIALNETS section")
    design.vias = read_def_vias(found.get("VIAS", ""), tech, scale)
    read_special(found["SPECIALNETS"], scale, design, nets, layers)
    read_pins(found.get("PINS", ""), scale, design, nets, layers)
    if masters:
        read_components(found.get("COMPONENTS", ""), scale, design, masters)
    if regular and "NETS" in found:
        if layers is None or any(re.search(rf"\b{re.escape(layer)}\b", found["NETS"]) for layer in layers):
            read_regular(found["NETS"], tech, scale, design, layers)
    return design
