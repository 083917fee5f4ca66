# Connectivity of a placed or routed DEF

import gzip
import re

BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


class DesignError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_directions(lef_paths):
    """Pin directions of every macro in the LEFs, {master: {pin: direction}}."""
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "USE" and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        raise DesignError("no macros in the LEF files")
    return directions


def statements(lines):
    """Join the lines of one DEF section into statements that start with '-'."""
    current = []
    for line in lines:
        text = line.strip()
        if text.startswith("END "):
            break
        if text.startswith("- "):
            if current:
                yield " ".join(current)
            current = [text]
        elif current:
            current.append(text)
    if current:
        yield " ".join(current)


class Design:
    def __init__(self, def_path, directions):
        self.path = def_path
        self.directions = directions
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}
        self.inst_pins = {}
        self.name = None
        self.split_cache = {}
        self.read(def_path)

    def read(self, def_path):
        with open_text(def_path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    self.name = words[1]
                elif words[0] == "COMPONENTS":
                    for text in statements(lines):
                        fields = text.split()
                        self.masters[unescape(fields[1])] = fields[2]
                elif words[0] == "PINS":
                    for text in statements(lines):
                        fields = text.split()
                        if re.search(r"\+ USE (POWER|GROUND)", text):
                            continue
                        match = re.search(r"\+ DIRECTION (\w+)", text)
                        self.ports[unescape(fields[1])] = match.group(1) if match else "INOUT"
                elif words[0] == "NETS":
                    for text in statements(lines):
                        self.add_net(text)
        if not self.masters or not self.nets:
            raise DesignError(f"{def_path} has no components or no nets")
        unknown = sorted({master for master in self.masters.values() if master not in self.directions})
        if unknown:
            raise DesignError(f"no LEF for {', '.join(unknown[:5])}")

    def add_net(self, text):
        fields = text.split(None, 2)
        name = unescape(fields[1])
        head = fields[2].split(" + ", 1)[0] if len(fields) > 2 else ""
        pins = []
        for inst, pin in CONNECTION.findall(head):
            inst = unescape(inst)
            pin = unescape(pin)
            pins.append((inst, pin))
            if inst == "PIN":
                self.port_net[pin] = name
            else:
                self.pin_net[(inst, pin)] = name
                self.inst_pins.setdefault(inst, []).append(pin)
        self.nets[name] = pins

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.ports.get(pin, "INOUT")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, port)
        return self.directions[self.masters[inst]].get(pin, "INOUT")

    def split(self, net):
        if net not in self.split_cache:
            pins = self.nets.get(net, [])
            self.split_cache[net] = ([item for item in pins if self.direction(*item) == "INPUT"],
                                     [item for item in pins if self.direction(*item) == "OUTPUT"])
        return self.split_cache[net]

    def sinks(self, net):
        return self.split(net)[0]

    def drivers(self, net):
        return self.split(net)[1]

    def kind(self, inst):
        master = self.masters[inst]
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        if SCAN_FLOP.match(master):
            return "scan_flop"
        return "other"

    def output_net(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def forward(self, net, accept):
        """Endpoints that accept() names, reached from net through buffers and inverters.

        Returns a list of (endpoint, inversions, path of repeater cells)."""
        found = []
        stack = [(net, 0, ())]
        seen = set()
        while stack:
            current, inversions, path = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.sinks(current):
                endpoint = accept(inst, pin)
                if endpoint:
                    found.append((endpoint, inversions, path))
                    continue
                if inst == "PIN":
                    continue
                kind = self.kind(inst)
                if kind in ("buffer", "inverter") and pin == "A":
                    following = self.output_net(inst, "Y")
                    if following:
                        stack.append((following, inversions + (kind == "inverter"), path + (inst,)))
        return found

    def source(self, net):
        """Port or cell pin that drives net, through buffers and inverters, with its inversions."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions
            inst, pin = drivers[0]
            if inst != "PIN" and self.kind(inst) in ("buffer", "inverter"):
                inversions += self.kind(inst) == "inverter"
                net = self.pin_net.get((inst, "A"))
                if net is None:
                    return None, inversions
                continue
            return (inst, pin), inversions
        return None, inversions


def unescape(name):
    return name.replace("\\", "")
