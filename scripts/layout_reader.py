"""LEF and DEF readers for the layout checks"""

import gzip
import os
import re

from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


WORD = re.compile(r'"[^"]*"|#.*|[^\s"#]+')


class ReadError(Exception):
    pass


def tokens_of(path):
    """Split a LEF or DEF file into words, without comments, keeping quoted strings whole."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if not text.strip():
        raise ReadError(f"{path} is empty")
    words = []
    for line in text.split("\n"):
        if '"' not in line and "#" not in line:
            words.extend(line.split())
            continue
        for match in WORD.finditer(line):
            if match.group(0).startswith("#"):
                break
            words.append(match.group(0))
    return words


class Stream:
    def __init__(self, words, path):
        self.words = words
        self.path = path
        self.index = 0

    def more(self):
        return self.index < len(self.words)

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position] if position < len(self.words) else None

    def take(self):
        if self.index >= len(self.words):
            raise ReadError(f"{self.path}: unexpected end of file")
        word = self.words[self.index]
        self.index += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            raise ReadError(f"{self.path}: expected '{word}' near word {self.index}, found '{found}'")

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        """Skip to END name."""
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return


# LEF

class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.masters = {}
        self.sites = {}


def read_lef(paths, library=None):
    """Read technology and cell LEF files into one library."""
    library = library or Library()
    for path in paths:
        stream = Stream(tokens_of(path), path)
        while stream.more():
            word = stream.take()
            if word == "LAYER":
                read_layer(stream, library)
            elif word == "VIA":
                name = stream.take()
                while stream.peek() != ";" and stream.peek() not in ("LAYER", "RESISTANCE", "END"):
                    stream.take()
                if stream.peek() == ";":
                    stream.take()
                library.vias[name] = read_via_body(stream, name)
            elif word == "MACRO":
                read_macro(stream, library)
            elif word == "SITE":
                name = stream.take()
                size = None
                while not (stream.peek() == "END" and stream.peek(1) == name):
                    words = stream.statement()
                    if words and words[0] == "SIZE":
                        size = (float(words[1]), float(words[3]))
                stream.take()
                stream.take()
                library.sites[name] = size
            elif word in ("VIARULE", "NONDEFAULTRULE", "SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                name = stream.take() if word in ("VIARULE", "NONDEFAULTRULE") else word
                if word == "SPACING":
                    stream.skip_block("SPACING")
                else:
                    stream.skip_block(name)
            elif word == "END" and stream.peek() == "LIBRARY":
                stream.take()
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                          "USEMINSPACING", "NAMESCASESENSITIVE", "FIXEDMASK", "BASEMASK"):
                while stream.take() != ";":
                    pass
            else:
                raise ReadError(f"{path}: unexpected '{word}' near word {stream.index}")
    return library


def read_layer(stream, library):
    name = stream.take()
    layer = {"name": name, "type": None, "direction": None, "width": None, "pitch": None}
    while not (stream.peek() == "END" and stream.peek(1) == name):
        words = stream.statement()
        if not words:
            continue
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[0] == "PITCH":
            layer["pitch"] = float(words[1])
    stream.take()
    stream.take()
    library.layers[name] = layer


def read_via_body(stream, name):
    """Shapes of a fixed via, by layer, in microns around its origin."""
    shapes = defaultdict(list)
    layer = None
    while not (stream.peek() == "END" and stream.peek(1) == name):
        words = stream.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word not in ("(", ")", "MASK") and not word.isalpha()]
            numbers = numbers[-4:]
            shapes[layer].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
    stream.take()
    stream.take()
    return dict(shapes)


def read_macro(stream, library):
    name = stream.take()
    master = {"name": name, "class": None, "size": None, "pins": {}}
    while not (stream.peek() == "END" and stream.peek(1) == name):
        word = stream.peek()
        if word == "PIN":
            stream.take()
            read_pin(stream, master)
        elif word == "OBS":
            stream.take()
            while stream.peek() != "END":
                stream.statement()
            stream.take()
        else:
            words = stream.statement()
            if not words:
                continue
            if words[0] == "CLASS":
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
    stream.take()
    stream.take()
    if master["size"] is None:
        raise ReadError(f"{stream.path}: macro {name} has no size")
    library.masters[name] = master


def read_pin(stream, master):
    name = stream.take()
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    while not (stream.peek() == "END" and stream.peek(1) == name):
        if stream.peek() == "PORT":
            stream.take()
            layer = None
            while stream.peek() != "END":
                words = stream.statement()
                if words and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] == "RECT":
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)][-4:]
                    pin["shapes"].append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                          max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                elif words and words[0] == "POLYGON":
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            stream.take()
            continue
        words = stream.statement()
        if not words:
            continue
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
    stream.take()
    stream.take()
    master["pins"][name] = pin


def signal_pins(master):
    return [name for name, pin in master["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")]


def kit_lef_files(settings):
    """The technology LEF, each flavor's cell LEF and the macros' LEF named by the flow settings."""
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in settings["vt_flavors"]]
    files += [os.path.join(lef_dir, f"{master}.lef") for master in settings["macro_masters"]]
    return files


# DEF

SECTIONS_SKIPPED = {"SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES",
                    "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = defaultdict(list)
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}


def read_def(path, routing=True):
    """Read a DEF file. With routing, every wire and via of the regular nets is kept."""
    stream = Stream(tokens_of(path), path)
    design = Design()
    ended = False
    while stream.more():
        word = stream.take()
        if word == "END" and stream.peek() == "DESIGN":
            stream.take()
            ended = True
            break
        if word in HEADER_STATEMENTS:
            words = stream.statement()
            if word == "UNITS":
                design.units = int(words[2])
            elif word == "DIEAREA":
                numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                read_row(words, design, path)
            elif word == "TRACKS":
                # TRACKS X start DO count STEP step LAYER layer..
                axis, start, count, step = words[0], int(words[1]), int(words[3]), int(words[5])
                for layer in words[words.index("LAYER") + 1:]:
                    design.tracks[layer].append((axis, start, count, step))
        elif word == "VIAS":
            read_vias(stream, design)
        elif word == "NONDEFAULTRULES":
            read_rules(stream, design)
        elif word == "COMPONENTS":
            read_components(stream, design)
        elif word == "PINS":
            read_pins(stream, design)
        elif word == "NETS":
            read_nets(stream, design, routing)
        elif word in SECTIONS_SKIPPED:
            skip_section(stream, word)
        else:
            raise ReadError(f"{path}: unexpected '{word}' near word {stream.index}")
    if not ended:
        raise ReadError(f"{path}: no END DESIGN")
    if design.units is None or design.die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    return design


def section_count(stream, name):
    """The item count that opens a DEF section."""
    words = stream.statement()
    if len(words) != 1 or not words[0].isdigit():
        raise ReadError(f"{stream.path}: unparsed {name} header {' '.join(words)}")
    return int(words[0])


def check_count(stream, name, expected, found):
    if expected != found:
        raise ReadError(f"{stream.path}: {name} declares {expected} items and holds {found}")


def skip_section(stream, name):
    """Pass over a section that no check reads, holding it to the DEF form of '- item ... ;' statements."""
    expected = section_count(stream, name)
    found = 0
    while not (stream.peek() == "END" and stream.peek(1) == name):
        words = stream.statement()
        if not words or words[0] != "-":
            raise ReadError(f"{stream.path}: unparsed statement in {name}: {' '.join(words[:8])}")
        found += 1
    stream.take()
    stream.take()
    check_count(stream, name, expected, found)


def read_row(words, design, path):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    try:
        row = {"name": words[0], "site": words[1], "x": int(words[2]), "y": int(words[3]), "orient": words[4],
               "count_x": int(words[6]), "count_y": int(words[8]), "step_x": int(words[10]), "step_y": int(words[11])}
    except (IndexError, ValueError):
        raise ReadError(f"{path}: unparsed ROW {' '.join(words)}")
    design.rows.append(row)


def read_vias(stream, design):
    expected = section_count(stream, "VIAS")
    while not (stream.peek() == "END" and stream.peek(1) == "VIAS"):
        words = stream.statement()
        if not words or words[0] != "-":
            raise ReadError(f"{stream.path}: unparsed via {' '.join(words)}")
        name = words[1]
        shapes = defaultdict(list)
        if "VIARULE" in words:
            values = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                             "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
                    if count is None:
                        raise ReadError(f"{stream.path}: via {name} has an unknown key {key}")
                    values[key] = words[index + 2:index + 2 + count]
                    index += 2 + count
                else:
                    raise ReadError(f"{stream.path}: unparsed via {name} near '{words[index]}'")
            cut_width, cut_height = map(int, values["CUTSIZE"])
            bottom, cut, top = values["LAYERS"]
            spacing_x, spacing_y = map(int, values["CUTSPACING"])
            rows, columns = map(int, values.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = map(int, values["ENCLOSURE"])
            origin_x, origin_y = map(int, values.get("ORIGIN", ["0", "0"]))
            offsets = list(map(int, values.get("OFFSET", ["0", "0", "0", "0"])))
            width = columns * cut_width + (columns - 1) * spacing_x
            height = rows * cut_height + (rows - 1) * spacing_y
            for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                            (top, top_x, top_y, offsets[2], offsets[3])):
                shapes[layer].append((origin_x + shift_x - width / 2 - grow_x, origin_y + shift_y - height / 2 - grow_y,
                                      origin_x + shift_x + width / 2 + grow_x, origin_y + shift_y + height / 2 + grow_y))
            shapes[cut].append((origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2))
        else:
            index = 2
            while index < len(words):
                if words[index] == "+" and words[index + 1] == "RECT":
                    layer = words[index + 2]
                    index += 3
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    numbers = [int(value) for value in words[index:index + 8] if re.fullmatch(r"-?\d+", value)][:4]
                    shapes[layer].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                          max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                    index += 6
                elif words[index] == "+" and words[index + 1] == "POLYGON":
                    layer = words[index + 2]
                    index += 3
                    numbers = []
                    while index < len(words) and words[index] != "+":
                        if re.fullmatch(r"-?\d+", words[index]):
                            numbers.append(int(words[index]))
                        index += 1
                    xs, ys = numbers[0::2], numbers[1::2]
                    shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
                else:
                    raise ReadError(f"{stream.path}: unparsed via {name} near '{words[index]}'")
        design.vias[name] = dict(shapes)
    stream.take()
    stream.take()
    check_count(stream, "VIAS", expected, len(design.vias))


def read_rules(stream, design):
    expected = section_count(stream, "NONDEFAULTRULES")
    while not (stream.peek() == "END" and stream.peek(1) == "NONDEFAULTRULES"):
        words = stream.statement()
        if not words or words[0] != "-":
            raise ReadError(f"{stream.path}: unparsed rule {' '.join(words)}")
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        design.rules[words[1]] = widths
    stream.take()
    stream.take()
    check_count(stream, "NONDEFAULTRULES", expected, len(design.rules))


COMPONENT_KEYS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "HALO": None,
                  "ROUTEHALO": 3, "PROPERTY": 2, "UNPLACED": 0}


def read_components(stream, design):
    expected = section_count(stream, "COMPONENTS")
    while not (stream.peek() == "END" and stream.peek(1) == "COMPONENTS"):
        words = stream.statement()
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"{stream.path}: unparsed component {' '.join(words)}")
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        index = 3
        while index < len(words):
            if words[index] != "+":
                raise ReadError(f"{stream.path}: unparsed component {words[1]} near '{words[index]}'")
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                component.update(status=key, x=int(words[index + 3]), y=int(words[index + 4]), orient=words[index + 6])
                index += 7
            elif key == "HALO":
                index += 2
                if words[index] == "SOFT":
                    index += 1
                index += 4
            elif key in COMPONENT_KEYS:
                index += 2 + COMPONENT_KEYS[key]
            else:
                raise ReadError(f"{stream.path}: component {words[1]} has an unknown key {key}")
        design.components[words[1]] = component
    stream.take()
    stream.take()
    check_count(stream, "COMPONENTS", expected, len(design.components))


def read_pins(stream, design):
    expected = section_count(stream, "PINS")
    while not (stream.peek() == "END" and stream.peek(1) == "PINS"):
        words = stream.statement()
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{stream.path}: unparsed pin {' '.join(words)}")
        pin = {"net": None, "direction": None, "use": None, "ports": []}
        port = None
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ReadError(f"{stream.path}: unparsed pin {words[1]} near '{words[index]}'")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT" or (key in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
                port = {"shapes": [], "placed": None, "orient": None}
                pin["ports"].append(port)
                if key == "PORT":
                    index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                numbers = [int(value) for value in words[index:index + 8] if re.fullmatch(r"-?\d+", value)]
                if len(numbers) != 4:
                    raise ReadError(f"{stream.path}: unparsed shape of pin {words[1]}")
                port["shapes"].append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                port["placed"] = (int(words[index + 3]), int(words[index + 4]))
                port["orient"] = words[index + 6]
                index += 7
            else:
                raise ReadError(f"{stream.path}: pin {words[1]} has an unknown key {key}")
        design.pins[words[1]] = pin
    stream.take()
    stream.take()
    check_count(stream, "PINS", expected, len(design.pins))


NET_KEYS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "FIXEDBUMP": 0,
            "FREQUENCY": 1, "XTALK": 1, "NONDEFAULTRULE": 1, "SHIELDNET": 1, "PROPERTY": 2}


def read_nets(stream, design, routing):
    expected = section_count(stream, "NETS")
    while not (stream.peek() == "END" and stream.peek(1) == "NETS"):
        words = stream.statement()
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{stream.path}: unparsed net {' '.join(words[:8])}")
        name = words[1]
        net = {"connections": [], "use": None, "rule": None, "routing": []}
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            net["connections"].append((words[index + 1], words[index + 2]))
            index = end + 1
        while index < len(words):
            if words[index] != "+":
                raise ReadError(f"{stream.path}: unparsed net {name} near '{words[index]}'")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
                start = index
                while index < len(words) and words[index] != "+":
                    index += 1
                if routing:
                    net["routing"].append(words[start:index])
            elif key in NET_KEYS:
                if key == "USE":
                    net["use"] = words[index + 2]
                elif key == "NONDEFAULTRULE":
                    net["rule"] = words[index + 2]
                index += 2 + NET_KEYS[key]
            else:
                raise ReadError(f"{stream.path}: net {name} has an unknown key {key}")
        design.nets[name] = net
    stream.take()
    stream.take()
    check_count(stream, "NETS", expected, len(design.nets))


# Geometry

def transform(box, orient, width, height):
    """Place a master-relative box (x0, y0, x1, y1) into a cell of the given size and orientation."""
    x0, y0, x1, y1 = box
    points = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in points:
        if orient == "N":
            moved.append((x, y))
        elif orient == "S":
            moved.append((width - x, height - y))
        elif orient == "FN":
            moved.append((width - x, y))
        elif orient == "FS":
            moved.append((x, height - y))
        elif orient == "W":
            moved.append((height - y, x))
        elif orient == "E":
            moved.append((y, width - x))
        elif orient == "FW":
            moved.append((y, x))
        elif orient == "FE":
            moved.append((height - y, width - x))
        else:
            raise ReadError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def rotate_via(box, orient):
    """Turn a via shape around its origin."""
    x0, y0, x1, y1 = box
    if orient in (None, "N"):
        return box
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        turned.append({"S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y),
                       "FW": (y, x), "FE": (-y, -x)}[orient])
    (ax, ay), (bx, by) = turned
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def net_shapes(net, design, library):
    """Every metal and cut shape of a net's routing, as (layer, x0, y0, x1, y1, kind) in DEF units.

    Wires take the net's rule width or the layer's default width and extend half a width past each end
    point, as DEF defines. Kind is "wire", "via" or "patch".
    """
    units = design.units
    widths = {}
    if net["rule"] and net["rule"] in design.rules:
        widths = design.rules[net["rule"]]
    shapes = []
    for words in net["routing"]:
        index = 0
        layer = None
        width = None
        last = None
        while index < len(words):
            word = words[index]
            if word == "NEW":
                layer = None
                last = None
                index += 1
                continue
            if layer is None:
                layer = word
                if layer not in library.layers:
                    raise ReadError(f"unknown layer {layer} in the routing of a net")
                width = widths.get(layer)
                if width is None:
                    width = round(library.layers[layer]["width"] * units)
                index += 1
                if index < len(words) and words[index] == "TAPER":
                    width = round(library.layers[layer]["width"] * units)
                    index += 1
                elif index < len(words) and words[index] == "TAPERRULE":
                    index += 2
                elif index < len(words) and words[index] == "STYLE":
                    index += 2
                continue
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 and values[2] != "*" else width // 2
                if last is not None:
                    half = width / 2
                    if x != last[0] and y != last[1]:
                        raise ReadError(f"diagonal wire on {layer}")
                    if y == last[1]:
                        shapes.append((layer, min(x, last[0]) - max(extension, last[2]), y - half,
                                       max(x, last[0]) + max(extension, last[2]), y + half, "wire"))
                    else:
                        shapes.append((layer, x - half, min(y, last[1]) - max(extension, last[2]),
                                       x + half, max(y, last[1]) + max(extension, last[2]), "wire"))
                last = (x, y, extension)
                index = end + 1
                continue
            if word == "MASK":
                index += 2
                continue
            if word == "RECT":
                values = [int(value) for value in words[index + 1:index + 7] if re.fullmatch(r"-?\d+", value)][:4]
                shapes.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2],
                               last[1] + values[3], "patch"))
                index += 7
                continue
            if word == "VIRTUAL":
                end = words.index(")", index + 1)
                values = words[index + 2:end]
                last = (int(values[0]), int(values[1]), width // 2)
                index = end + 1
                continue
            via = design.vias.get(word)
            if via is None and word in library.vias:
                via = {name: [tuple(round(value * units) for value in box) for box in boxes]
                       for name, boxes in library.vias[word].items()}
            if via is None:
                raise ReadError(f"unknown word '{word}' in the routing of a net")
            orient = None
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            for via_layer, boxes in via.items():
                for box in boxes:
                    x0, y0, x1, y1 = rotate_via(box, orient)
                    shapes.append((via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1, "via"))
            continue
    return shapes


def netlist_ports(path):
    """Top-level ports of a flat Verilog netlist as {name: direction}, with buses taken bit by bit."""
    ports = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire|\w+\s+\w+\s*\()", line):
                break
    if not ports:
        raise ReadError(f"{path} declares no ports")
    return ports
