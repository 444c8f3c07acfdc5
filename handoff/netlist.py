# Netlist and cell library reading for the hand-off checks

import re


# Read the cells of a Liberty file: pin directions and functions, and the clock pin of each register
def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;|\}', text):
        if match.group(1):
            kind = match.group(1)
            name = match.group(2).strip().strip('"')
            group = {"kind": kind, "name": name}
            if kind == "cell":
                group.update(pins={}, sequential=None, gate=False)
                cells[name] = group
            elif kind == "pin" and stack and stack[-1]["kind"] == "cell":
                stack[-1]["pins"][name] = group
            elif kind in ("ff", "latch") and stack and stack[-1]["kind"] == "cell":
                stack[-1]["sequential"] = group
            stack.append(group)
        elif match.group(3):
            if stack:
                stack[-1][match.group(3)] = match.group(4).strip().strip('"')
                if match.group(3) == "clock_gating_integrated_cell" and stack[-1]["kind"] == "cell":
                    stack[-1]["gate"] = True
        elif stack:
            stack.pop()
    return cells


def outputs(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]


def inputs(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]


# Name the input pin of a buffer or an inverter and whether it inverts, or None for any other cell
def follower(cell):
    outs = outputs(cell)
    ins = inputs(cell)
    if cell["sequential"] or cell["gate"] or len(outs) != 1 or len(ins) != 1:
        return None
    function = cell["pins"][outs[0]].get("function", "").replace(" ", "")
    if function in (ins[0], "(%s)" % ins[0]):
        return ins[0], False
    if function in ("!" + ins[0], "!(%s)" % ins[0], "(!%s)" % ins[0]):
        return ins[0], True
    return None


# Name the clock pin of a register and whether it acts on the low level or falling edge
def clock_pin(cell):
    sequential = cell["sequential"]
    expression = sequential.get("clocked_on") or sequential.get("enable") or ""
    expression = expression.replace(" ", "").strip("()")
    inverted = expression.startswith("!")
    return expression.lstrip("!").strip("()"), inverted


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


# Read a flat structural netlist: ports, instances and the driver and loads of every net
class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.add_port(words[0], words[1])
            elif words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                raise ValueError("netlist: assign statements are not read: " + statement[:80])
            else:
                self.add_instance(statement)

    def add_port(self, direction, declaration):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = ["[%d]" % bit for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names, bits = declaration, [""]
        for name in names.split(","):
            for bit in bits:
                port = net_name(name) + bit
                self.ports[port] = direction
                if direction == "input":
                    self.drivers[port] = ("port", port)
                else:
                    self.loads.setdefault(port, []).append(("port", port))

    def add_instance(self, statement):
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("netlist: cannot read statement: " + statement[:80])
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        if master not in self.cells:
            raise ValueError("netlist: cell %s of %s is not in the library" % (master, name))
        cell = self.cells[master]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            if not net:
                continue
            net = net_name(net)
            pins[pin] = net
            direction = cell["pins"].get(pin, {}).get("direction")
            if direction == "output":
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        self.instances[name] = (master, pins)

    def master(self, name):
        return self.cells[self.instances[name][0]]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    # Walk back from a net through buffers and inverters; give the driver reached and the inversions
    def trace_back(self, net, through_gates=False, limit=200):
        inverted = False
        path = []
        for _ in range(limit):
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, inverted, path
            name, pin = driver
            if name == "port":
                return "port", pin, inverted, path
            cell = self.master(name)
            step = follower(cell)
            if step is None and through_gates and cell["gate"]:
                step = (clock_pin(cell)[0] if cell["sequential"] else "CLK", False)
            if step is None:
                return name, pin, inverted, path
            path.append(name)
            inverted ^= step[1]
            net = self.pin_net(name, step[0])
            if net is None:
                return None, None, inverted, path
        return None, None, inverted, path

    # Give the input ports in the fan-in of a net, stopping at register outputs
    def port_cone(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set()
        driver = self.drivers.get(net)
        if driver is not None:
            name, pin = driver
            if name == "port":
                found.add(pin)
            else:
                cell = self.master(name)
                if not cell["sequential"] or cell["gate"]:
                    for input_pin in inputs(cell):
                        source = self.pin_net(name, input_pin)
                        if source is not None:
                            found |= self.port_cone(source, memo)
        memo[net] = found
        return found
