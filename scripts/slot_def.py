import re

STRAP_LAYER = "TopMetal1"
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("west", "east", "south", "north")
SECTIONS = {"UNITS": "units", "DIEAREA": "diearea", "PINS": "pins", "SPECIALNETS": "straps"}

# DEF orientations as maps of a pin's own coordinates
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

HEAD = re.compile(r"\s*(DESIGN|UNITS|DIEAREA|PINS|SPECIALNETS|END DESIGN)\b")
CLOSE = {"PINS": re.compile(r"\s*END\s+PINS\b"), "SPECIALNETS": re.compile(r"\s*END\s+SPECIALNETS\b")}


class SlotError(Exception):
    pass


class Statement:
    def __init__(self, path, line, tokens, lines=None):
        self.path = path
        self.line = line
        self.tokens = tokens
        self.lines = lines
        self.index = 0

    def fail(self, message):
        line = self.line
        if self.lines:
            line = self.lines[min(max(self.index - 1, 0), len(self.lines) - 1)]
        raise SlotError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, what="a value"):
        if self.index >= len(self.tokens):
            self.fail(f"statement ends where {what} was expected")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, word):
        token = self.take(f"'{word}'")
        if token != word:
            self.fail(f"'{word}' expected, found '{token}'")

    def integer(self, what="an integer"):
        token = self.take(what)
        try:
            return int(token)
        except ValueError:
            self.fail(f"{what} expected, found '{token}'")

    def point(self, previous=None, extension=False):
        self.expect("(")
        values = []
        while self.peek() != ")":
            token = self.take("')'")
            if token == "*" and previous is not None and len(values) < 2:
                values.append(previous[len(values)])
                continue
            try:
                values.append(int(token))
            except ValueError:
                self.fail(f"coordinate expected, found '{token}'")
        self.take()
        if len(values) != 2 and not (extension and len(values) == 3):
            self.fail(f"point with {len(values)} values")
        return tuple(values)

    def done(self):
        return self.index >= len(self.tokens)


# STREAMING READER
# Only the header, DIEAREA, PINS and SPECIALNETS are tokenized. Every other
# line is skipped on a keyword test, and reading stops once all four are in.
def read_def(path):
    layout = {"path": path, "design": None, "units": None, "diearea": None, "pins": None, "straps": None}
    section = None
    declared = 0
    statements = []
    tokens = []
    lines = []
    start = 0
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                head = HEAD.match(line)
                if not head:
                    continue
                keyword = head.group(1)
                if keyword == "END DESIGN":
                    break
                if keyword in ("PINS", "SPECIALNETS"):
                    if layout[SECTIONS[keyword]] is not None:
                        raise SlotError(f"{path}:{number}: second {keyword} section")
                    words = strip_comment(line).split()
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise SlotError(f"{path}:{number}: unparsed section header '{line.strip()}'")
                    section = keyword
                    declared = int(words[1])
                    statements = []
                    tokens = []
                    lines = []
                    continue
                tokens = strip_comment(line).split()
                start = number
                while ";" not in tokens:
                    extra = next(handle, None)
                    if extra is None:
                        raise SlotError(f"{path}:{start}: {keyword} statement not closed")
                    tokens += strip_comment(extra).split()
                read_header(layout, Statement(path, start, tokens[:tokens.index(";")]), keyword)
                tokens = []
            elif CLOSE[section].match(line):
                if tokens:
                    raise SlotError(f"{path}:{start}: statement not closed before END {section}")
                if len(statements) != declared:
                    raise SlotError(f"{path}:{number}: {section} declares {declared} entries, holds {len(statements)}")
                if section == "PINS":
                    layout["pins"] = [read_pin(statement) for statement in statements]
                else:
                    layout["straps"] = read_special_nets(statements)
                section = None
                if not missing_sections(layout):
                    break
            else:
                words = strip_comment(line).split()
                if not words:
                    continue
                if not tokens:
                    start = number
                for word in words:
                    if word == ";":
                        statements.append(Statement(path, start, tokens, lines))
                        tokens = []
                        lines = []
                        start = number
                    else:
                        tokens.append(word)
                        lines.append(number)
    if section is not None:
        raise SlotError(f"{path}: {section} section not closed")
    return layout


def missing_sections(layout):
    return [name for name, key in SECTIONS.items() if layout[key] is None]


def strip_comment(line):
    position = line.find("#")
    return line if position < 0 else line[:position]


def read_header(layout, statement, keyword):
    if keyword == "DESIGN":
        statement.expect("DESIGN")
        if layout["design"] is None:
            layout["design"] = statement.take("the design name")
        return
    if keyword == "UNITS":
        statement.expect("UNITS")
        statement.expect("DISTANCE")
        statement.expect("MICRONS")
        layout["units"] = statement.integer("database units")
    else:
        statement.expect("DIEAREA")
        points = []
        while not statement.done():
            points.append(statement.point())
        if len(points) < 2:
            statement.fail("DIEAREA with fewer than two points")
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
        layout["diearea"] = points
    if not statement.done():
        statement.fail(f"unparsed '{statement.peek()}' in {keyword}")


# PINS
def read_pin(statement):
    statement.expect("-")
    pin = {"name": statement.take("the pin name"), "net": "-", "direction": "-", "use": "-", "special": False,
           "status": None, "shapes": [], "line": statement.line}
    ports = [{"shapes": [], "place": None}]
    port_started = False
    while not statement.done():
        statement.expect("+")
        keyword = statement.take("a pin keyword")
        if keyword == "NET":
            pin["net"] = statement.take("the net name")
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = statement.take(keyword)
        elif keyword in ("SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"):
            statement.take(keyword)
        elif keyword.startswith("ANTENNA"):
            statement.take(keyword)
            if statement.peek() == "LAYER":
                statement.take()
                statement.take("a layer")
        elif keyword == "PORT":
            if port_started:
                ports.append({"shapes": [], "place": None})
            port_started = True
        elif keyword == "LAYER":
            layer = statement.take("a layer")
            while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                statement.take()
                statement.integer()
            ports[-1]["shapes"].append((layer, statement.point(), statement.point()))
            port_started = True
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if ports[-1]["place"] is not None:
                statement.fail(f"pin {pin['name']} placed twice")
            location = statement.point()
            orientation = statement.take("an orientation")
            if orientation not in ORIENTATIONS:
                statement.fail(f"pin {pin['name']}: orientation '{orientation}' not handled")
            ports[-1]["place"] = (keyword, location, orientation)
            port_started = True
        else:
            statement.fail(f"pin {pin['name']}: '+ {keyword}' not handled")
    statuses = []
    for port in ports:
        if not port["shapes"]:
            if port["place"] is not None:
                statement.fail(f"pin {pin['name']}: port placed without a shape")
            continue
        if port["place"] is None:
            statuses.append("UNPLACED")
            continue
        status, (x, y), orientation = port["place"]
        statuses.append(status)
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port["shapes"]:
            x0, y0 = turn(*low)
            x1, y1 = turn(*high)
            pin["shapes"].append((layer, min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y))
    pin["status"] = ",".join(sorted(set(statuses))) or "UNPLACED"
    return pin


def is_supply(pin):
    return pin["use"] in SUPPLY_USES


def edge_of(shapes, die):
    (x_low, y_low), (x_high, y_high) = die[0], die[-1]
    for layer, x0, y0, x1, y1 in shapes:
        if x0 <= x_low:
            return "west", (y0 + y1) / 2
        if x1 >= x_high:
            return "east", (y0 + y1) / 2
        if y0 <= y_low:
            return "south", (x0 + x1) / 2
        if y1 >= y_high:
            return "north", (x0 + x1) / 2
    return None, None


def edge_orders(pins, die):
    """Pin names along each edge: west and east from south to north, south and
    north from west to east."""
    if len(die) != 2:
        raise SlotError("edges are only found for a rectangular die area")
    found = {edge: [] for edge in EDGES}
    for pin in pins:
        edge, position = edge_of(pin["shapes"], die)
        if edge:
            found[edge].append((position, pin["shapes"][0][0], pin["name"]))
    return {edge: [name for position, layer, name in sorted(entries)] for edge, entries in found.items()}


# SPECIAL NETS
# Every construct is parsed. TopMetal1 must come as straight two-point wires,
# anything else on it stops the read.
VIA_ORIENTATIONS = set(ORIENTATIONS)


def read_special_nets(statements):
    straps = {}
    for statement in statements:
        statement.expect("-")
        net = statement.take("the net name")
        while statement.peek() == "(":
            statement.take()
            while statement.peek() != ")":
                statement.take("')'")
            statement.take()
        while not statement.done():
            statement.expect("+")
            keyword = statement.take("a special net keyword")
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    statement.take("the shielded net")
                if statement.peek() == "+":
                    continue
                while True:
                    segment = read_wire(statement, net)
                    if segment:
                        straps.setdefault(net, []).append(segment)
                    if statement.peek() != "NEW":
                        break
                    statement.take()
            elif keyword in ("SHAPE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                statement.take(keyword)
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "RECT":
                layer = statement.take("a layer")
                refuse_strap_layer(statement, layer, net, "RECT")
                statement.point()
                statement.point()
            elif keyword == "POLYGON":
                layer = statement.take("a layer")
                refuse_strap_layer(statement, layer, net, "POLYGON")
                while statement.peek() == "(":
                    statement.point()
            elif keyword == "VIA":
                statement.take("a via name")
                if statement.peek() in VIA_ORIENTATIONS:
                    statement.take()
                while statement.peek() == "(":
                    statement.point()
            else:
                statement.fail(f"net {net}: '+ {keyword}' not handled")
    return straps


def refuse_strap_layer(statement, layer, net, construct):
    if layer == STRAP_LAYER:
        statement.fail(f"net {net}: {construct} on {STRAP_LAYER} is not read")


def read_wire(statement, net):
    layer = statement.take("a layer")
    width = statement.integer("a wire width")
    shape = "-"
    others = []
    while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "STYLE", "MASK"):
        statement.take()
        keyword = statement.take()
        value = statement.take(keyword)
        if keyword == "SHAPE":
            shape = value
        else:
            others.append(f"{keyword} {value}")
    points = []
    previous = None
    while True:
        token = statement.peek()
        if token == "(":
            previous = statement.point(previous, extension=True)
            points.append(previous)
        elif token in ("MASK", "VIRTUAL"):
            statement.take()
            if token == "MASK":
                statement.take("a mask number")
            others.append(token)
        elif token == "RECT":
            statement.take()
            statement.expect("(")
            for _ in range(4):
                statement.integer("a rectangle offset")
            statement.expect(")")
            others.append("RECT")
        elif token is None or token in ("NEW", "+"):
            break
        else:
            statement.take()
            others.append(f"via {token}")
            if statement.peek() in VIA_ORIENTATIONS:
                statement.take()
            if statement.peek() == "DO":
                statement.take()
                statement.integer()
                statement.expect("BY")
                statement.integer()
                statement.expect("STEP")
                statement.integer()
                statement.integer()
    if not points:
        statement.fail(f"net {net}: {layer} wire without a point")
    if layer != STRAP_LAYER:
        return None
    if others or len(points) != 2 or any(len(point) != 2 for point in points):
        found = ", ".join(others) or f"{len(points)} points or an extension"
        statement.fail(f"net {net}: {layer} wire other than a plain two-point segment ({found})")
    (x0, y0), (x1, y1) = points
    if x0 != x1 and y0 != y1:
        statement.fail(f"net {net}: diagonal {layer} wire")
    return (layer, width, shape, x0, y0, x1, y1)


def segment_key(segment):
    layer, width, shape, x0, y0, x1, y1 = segment
    return (layer, width, shape) + min((x0, y0, x1, y1), (x1, y1, x0, y0))


# REFERENCE FILE
def write_reference(handle, layout, header):
    pins = layout["pins"]
    for line in header:
        handle.write(f"# {line}\n" if line else "#\n")
    handle.write(f"\nunits {layout['units']}\n")
    handle.write("diearea " + " ".join(f"{x} {y}" for x, y in layout["diearea"]) + "\n")
    handle.write("\n# PINS\n# pin NAME DIRECTION USE NET STATUS, then each shape as placed: LAYER X0 Y0 X1 Y1\n")
    for pin in pins:
        handle.write(f"pin {pin['name']} {pin['direction']} {pin['use']} {pin['net']} {pin['status']}\n")
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            handle.write(f"shape {layer} {x0} {y0} {x1} {y1}\n")
    handle.write("\n# EDGE ORDER\n# West and east edges from south to north, south and north edges from west to east\n")
    for edge, names in edge_orders(pins, layout["diearea"]).items():
        for name in names:
            handle.write(f"order {edge} {name}\n")
    handle.write(f"\n# {STRAP_LAYER} STRAPS\n# strap NET LAYER WIDTH SHAPE X0 Y0 X1 Y1, in the order of the layout\n")
    for net, segments in layout["straps"].items():
        for segment in segments:
            handle.write(f"strap {net} " + " ".join(str(value) for value in segment) + "\n")


def read_reference(path):
    reference = {"units": None, "diearea": None, "pins": [], "order": {edge: [] for edge in EDGES}, "straps": {}}
    names = set()
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise SlotError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind, values = words[0], words[1:]
            try:
                if kind == "units" and len(values) == 1:
                    reference["units"] = int(values[0])
                elif kind == "diearea" and len(values) >= 4 and len(values) % 2 == 0:
                    numbers = [int(value) for value in values]
                    reference["diearea"] = list(zip(numbers[0::2], numbers[1::2]))
                elif kind == "pin" and len(values) == 5:
                    if values[0] in names:
                        raise ValueError(f"pin {values[0]} listed twice")
                    names.add(values[0])
                    pin = dict(zip(("name", "direction", "use", "net", "status"), values), shapes=[])
                    reference["pins"].append(pin)
                elif kind == "shape" and len(values) == 5 and pin is not None:
                    pin["shapes"].append((values[0],) + tuple(int(value) for value in values[1:]))
                elif kind == "order" and len(values) == 2 and values[0] in EDGES:
                    reference["order"][values[0]].append(values[1])
                elif kind == "strap" and len(values) == 8:
                    numbers = [int(value) for value in values[2:3] + values[4:]]
                    segment = (values[1], numbers[0], values[3]) + tuple(numbers[1:])
                    reference["straps"].setdefault(values[0], []).append(segment)
                else:
                    raise ValueError(f"unparsed line '{line.strip()}'")
            except ValueError as error:
                raise SlotError(f"{path}:{number}: {error}")
    for key in ("units", "diearea"):
        if reference[key] is None:
            raise SlotError(f"{path}: no {key} line")
    if not reference["pins"] or not reference["straps"]:
        raise SlotError(f"{path}: no pins or no straps")
    for pin in reference["pins"]:
        if not pin["shapes"]:
            raise SlotError(f"{path}: pin {pin['name']} without a shape")
    for edge, order in reference["order"].items():
        unknown = [name for name in order if name not in names]
        if unknown:
            raise SlotError(f"{path}: order of the {edge} edge names {unknown[0]}, which is no pin")
    return reference
