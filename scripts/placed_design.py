import os
import re
from dataclasses import dataclass, field
from pathlib import Path

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL_OR_DECAP = re.compile(r"^(FILLER|DECAP)")


class Unreadable(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    directions: dict = field(default_factory=dict)
    signal_boxes: list = field(default_factory=list)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    placed: bool = False


@dataclass
class Port:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Row:
    x: float
    y: float
    count_x: int
    count_y: int
    step_x: float
    step_y: float
    site: str


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        macro = pin = None
        in_site = None
        port_layer = None
        use = "SIGNAL"
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if head == "SITE" and macro is None and len(words) > 1:
                in_site = words[1]
            elif in_site and head == "SIZE":
                sites[in_site] = (float(words[1]), float(words[3]))
            elif in_site and head == "END" and words[1:2] == [in_site]:
                in_site = None
            elif head == "MACRO":
                macro = Master(words[1])
                masters[macro.name] = macro
            elif macro is None:
                continue
            elif head == "CLASS" and pin is None:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif head == "SIZE" and pin is None:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif head == "PIN":
                pin, use, port_layer = words[1], "SIGNAL", None
            elif pin and head == "DIRECTION":
                macro.directions[pin] = words[1]
            elif pin and head == "USE":
                use = words[1]
            elif pin and head == "LAYER":
                port_layer = words[1]
            elif pin and head == "RECT" and use == "SIGNAL" and port_layer:
                numbers = [float(word) for word in words[1:5]]
                macro.signal_boxes.append((pin, port_layer, *numbers))
            elif head == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif head == "END" and words[1:2] == [macro.name]:
                macro = pin = None
    return masters, sites


def kit_lefs():
    found = sorted(KIT_LEF.glob("*.lef"))
    if not found:
        raise Unreadable(f"no LEF files in {KIT_LEF}")
    technology = [path for path in found if "tech" in path.name]
    return technology + [path for path in found if path not in technology]


def unescape(name):
    return name.replace("\\", "")


def transform(orient, width, height, x, y):
    """A point of a master, in the placed box of an instance with its lower left corner at the origin."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise Unreadable(f"orientation {orient}")
    return table[orient]


class Design:
    def __init__(self, path, masters, sites):
        self.path = Path(path)
        self.masters = masters
        self.sites = sites
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.routed_layers = {}
        self.special_layers = {}
        self._read()

    # reading

    def _statements(self):
        words = []
        with open(self.path, errors="replace") as handle:
            for line in handle:
                if line.lstrip().startswith("#"):
                    continue
                for word in line.split():
                    if word == ";":
                        yield words
                        words = []
                    elif word.endswith(";") and not word.endswith("\\;"):
                        words.append(word[:-1])
                        yield words
                        words = []
                    else:
                        words.append(word)
                        if len(words) == 2 and words[0] == "END":
                            yield words
                            words = []
        if words:
            raise Unreadable(f"{self.path}: the file ends inside a statement")

    def _read(self):
        if not self.path.is_file():
            raise Unreadable(f"{self.path} does not exist")
        section = None
        ended = False
        for words in self._statements():
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    self.scale = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(word) / self.scale for word in words if _is_number(word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    self._row(words)
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                elif head == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
            elif head == "END" and words[1:2] == [section]:
                section = None
            elif head == "-":
                getattr(self, "_" + section.lower())(words)
        if self.die is None or not ended:
            raise Unreadable(f"{self.path}: no DIEAREA or no END DESIGN")

    def _row(self, words):
        step = words.index("STEP") if "STEP" in words else None
        count_x = int(words[words.index("DO") + 1]) if "DO" in words else 1
        count_y = int(words[words.index("BY") + 1]) if "BY" in words else 1
        step_x = float(words[step + 1]) / self.scale if step else 0.0
        step_y = float(words[step + 2]) / self.scale if step else 0.0
        self.rows.append(Row(float(words[3]) / self.scale, float(words[4]) / self.scale, count_x, count_y, step_x, step_y, words[2]))

    def _components(self, words):
        component = Component(unescape(words[1]), words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component.x = float(words[index + 2]) / self.scale
                component.y = float(words[index + 3]) / self.scale
                component.orient = words[index + 5]
                component.placed = True
        self.components[component.name] = component

    def _pins(self, words):
        port = Port(unescape(words[1]))
        layers, offset, orient = [], (0.0, 0.0), "N"
        for index, word in enumerate(words):
            if word != "+":
                continue
            key = words[index + 1]
            if key == "NET":
                port.net = unescape(words[index + 2])
            elif key == "DIRECTION":
                port.direction = words[index + 2]
            elif key == "USE":
                port.use = words[index + 2]
            elif key == "LAYER":
                numbers = [float(value) / self.scale for value in words[index + 3:index + 12] if _is_number(value)][:4]
                layers.append((words[index + 2], numbers))
            elif key in ("PLACED", "FIXED", "COVER"):
                offset = (float(words[index + 3]) / self.scale, float(words[index + 4]) / self.scale)
                orient = words[index + 6]
                for layer, (x1, y1, x2, y2) in layers:
                    corners = [_rotate(orient, x1, y1), _rotate(orient, x2, y2)]
                    xs, ys = [offset[0] + point[0] for point in corners], [offset[1] + point[1] for point in corners]
                    port.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                layers = []
        self.ports[port.name] = port

    def _nets(self, words):
        name = unescape(words[1])
        connections, layers = [], set()
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers.add(words[position + 1])
        self.nets[name] = connections
        if layers:
            self.routed_layers[name] = layers

    def _specialnets(self, words):
        name = unescape(words[1])
        layers = {words[position + 1] for position, word in enumerate(words)
                  if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words)}
        self.special_layers[name] = {layer for layer in layers if not _is_number(layer)}

    # geometry

    def master(self, component):
        found = self.masters.get(component.master)
        if found is None:
            raise Unreadable(f"no LEF gives the master {component.master} of {component.name}")
        return found

    def box(self, component):
        master = self.master(component)
        width, height = master.width, master.height
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def core(self):
        if not self.rows:
            raise Unreadable(f"{self.path} has no rows")
        boxes = []
        for row in self.rows:
            site_width, site_height = self.site(row.site)
            width = (row.count_x - 1) * row.step_x + site_width
            height = (row.count_y - 1) * row.step_y + site_height
            boxes.append((row.x, row.y, row.x + width, row.y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def site(self, name):
        if name not in self.sites:
            raise Unreadable(f"no LEF gives the site {name}")
        return self.sites[name]

    def pin_side(self, component):
        """The side of the placed box that most of the master's signal pins lie on."""
        master = self.master(component)
        x1, y1, x2, y2 = self.box(component)
        votes = {}
        for _, _, left, bottom, right, top in master.signal_boxes:
            x, y = transform(component.orient, master.width, master.height, (left + right) / 2, (bottom + top) / 2)
            gaps = {"west": x, "east": (x2 - x1) - x, "south": y, "north": (y2 - y1) - y}
            side = min(gaps, key=gaps.get)
            votes[side] = votes.get(side, 0) + 1
        return max(votes, key=votes.get) if votes else None

    def instances(self, name):
        """Components whose hierarchical name holds the given instance name."""
        return [component for component in self.components.values()
                if name in re.split(r"[/.]", component.name)]

    # connectivity

    def connectivity(self):
        net_of = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                net_of[(instance, pin)] = net
        return net_of


def _rotate(orient, x, y):
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    return table.get(orient, (x, y))


def _is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def load(def_path, lef_paths=()):
    paths = kit_lefs() + [Path(path) for path in lef_paths]
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path} does not exist")
    masters, sites = read_lef(paths)
    return Design(def_path, masters, sites)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Unreadable(f"layer {layer} is not a metal layer")
    return int(match[1])
