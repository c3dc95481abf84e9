"""Flat gate netlist reader for the scan scripts"""
import re
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATION = ("wire", "input", "output", "inout", "assign", "module", "endmodule", "reg")


def net_name(text):
    """Canonical net name: escaped names lose the backslash"""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.outputs = set()
        self.inputs = set()
        with open(path) as source:
            text = source.read()
        for statement in text.split(";"):
            self._read(statement)

    def _read(self, statement):
        body = statement.strip()
        if not body or body.startswith("//"):
            return
        keyword = body.split(None, 1)[0]
        if keyword in ("input", "output"):
            self._ports(keyword, body)
            return
        if keyword in DECLARATION:
            return
        match = STATEMENT.match(body)
        if not match:
            raise ValueError(f"unparsed statement in {self.path}: {body[:120]}")
        master, name, connections = match.groups()
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def _ports(self, direction, body):
        words = body.split()
        width = None
        if len(words) == 3 and words[1].startswith("["):
            high, low = (int(value) for value in words[1][1:-1].split(":"))
            width = range(min(high, low), max(high, low) + 1)
        name = words[-1]
        names = [f"{name}[{bit}]" for bit in width] if width else [name]
        (self.outputs if direction == "output" else self.inputs).update(names)

    def masters(self):
        counts = defaultdict(int)
        for master, _ in self.instances.values():
            counts[master] += 1
        return counts

    def follow(self, net):
        """Scan endpoints reached from a net through buffers and inverters

        Returns (kind, name, inversions) tuples, kind 'si' or 'port'.
        """
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                found.append(("port", current, inversions))
            for instance, pin in self.loads.get(current, []):
                master, pins = self.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("si", instance, inversions))
                elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return found
