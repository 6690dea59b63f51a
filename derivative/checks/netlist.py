"""Reader of a layout netlist in several modules, flattened under one top.

The top's netlist instantiates the tile as a module that another file
defines. Flattening gives every cell a path (tiles[0].u_tile/<cell>) and
every net one name, the top's where a tile port meets it, so that a chain
or a clock can be followed across the tile's edge. Escaped names keep their
backslash and lose the closing space; a bit select is written name[i].
"""

import re

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CONSTANT = re.compile(r"^(\d*)'([bh])([0-9a-fA-FxXzZ_]+)$")
SELECT = re.compile(r"^(\\\S+|\w+)\[(\d+)(?::(\d+))?\]$")


class NetlistError(Exception):
    pass


def plain(name):
    """An escaped name without its closing space; other names as they are."""
    return name.strip()


class Module:
    def __init__(self, name, ports, body):
        self.name = name
        self.ports = [plain(port) for port in ports.split(",") if port.strip()]
        self.ranges = {}
        self.directions = {}
        for kind, msb, lsb, net in DECLARATION.findall(body):
            net = plain(net)
            if msb:
                self.ranges[net] = (int(msb), int(lsb))
            if kind != "wire":
                self.directions[net] = kind
        self.instances = []
        for cell, instance, connections in STATEMENT.findall(body):
            if cell in KEYWORDS:
                continue
            pins = [(pin, self.bits(expression)) for pin, expression in CONNECTION.findall(connections)]
            self.instances.append((cell, plain(instance), pins))
        self.assigns = [(plain(left), plain(right)) for left, right in ASSIGN.findall(body)]
        for port in self.ports:
            if port not in self.directions:
                raise NetlistError(f"{name}: port {port} has no direction")

    def port_bits(self, port):
        """Bits of a port, most significant first."""
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [port]

    def bits(self, expression):
        """Bits of a connection, most significant first; constants as '0' or '1', open as []."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            found = []
            for part in expression[1:-1].split(","):
                found.extend(self.bits(part))
            return found
        constant = CONSTANT.match(expression)
        if constant:
            width, base, digits = constant.groups()
            value = int(digits.replace("_", ""), 2 if base == "b" else 16)
            width = int(width) if width else 32
            return ["1" if value >> bit & 1 else "0" for bit in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            return [plain(expression)]
        select = SELECT.match(expression)
        if select:
            name, high, low = select.groups()
            if low is None:
                return [expression]
            step = -1 if int(high) >= int(low) else 1
            return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        return self.port_bits(expression)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        found = MODULE.findall(text)
        if not found:
            raise NetlistError(f"{path}: no module")
        for name, ports, body in found:
            if name in modules:
                raise NetlistError(f"{path}: module {name} defined twice")
            modules[name] = Module(name, ports, body)
    return modules


class FlatNetlist:
    """Cells by path as (master, {pin: net}), loads by net, and net names merged across ports and assigns."""

    def __init__(self, paths, top):
        self.modules = read_modules(paths)
        if top not in self.modules:
            raise NetlistError(f"no module {top}")
        self.top = top
        self.cells = {}
        self.parent = {}
        self.instances = {}
        self.expand(self.modules[top], "", {})
        self.sinks = {}
        self.drivers = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                self.sinks.setdefault(self.net(net), []).append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # the top's names stand for the merged net
        if "/" in first and "/" not in second:
            first, second = second, first
        self.parent[second] = first

    def net(self, name):
        return self.find(name)

    def expand(self, module, prefix, port_nets):
        def global_net(net):
            if net in ("0", "1"):
                return net
            if net in port_nets:
                return port_nets[net]
            return prefix + net

        for left, right in module.assigns:
            if CONSTANT.match(right):
                continue
            self.join(global_net(left), global_net(right))
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                child_nets = {}
                for pin, bits in pins:
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    port_bits = child.port_bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{path}: {len(bits)} bits on {pin} of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_nets[port_bit] = global_net(bit)
                self.instances[path] = cell
                self.expand(child, path + "/", child_nets)
                continue
            connected = {}
            for pin, bits in pins:
                if len(bits) == 1:
                    connected[pin] = global_net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connected[f"{pin}[{len(bits) - 1 - index}]"] = global_net(bit)
            self.cells[path] = (cell, connected)
