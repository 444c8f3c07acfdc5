#!/usr/bin/env python3
# Functional ECO cones between two synthesized netlists
"""Compare the input cones of every register of the routed layout and the new
netlist, and write the cells and connections that the ECO stage must add to the
routed database.

Each net gets a signature: the registers, ports and macro outputs that it
depends on, and its value over 262,144 random patterns at them, which both
netlists share by name. A
register is changed where an input's value differs from the layout's, or
where it depends on an added register. A
net of the new netlist is taken from the layout where a layout net has the
same signature. Everything else in the cone of a
changed or added register is copied. Equal signatures are not a proof: the
equivalence check of the final netlist with the new netlist is.

Environment: NEW_NETLIST, LAYOUT_NETLIST, LEF_FILES (spaced),
CELL_LIBERTY, ECO_CHANGED (register name patterns), ECO_PLAN_OUT.
"""

import fnmatch
import hashlib
import os
import re
import sys
import zlib

import numpy

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp)")
TIE = re.compile(r"^sg13g2_tie")
BUFFER = re.compile(r"^sg13g2_buf_")
INVERTER = re.compile(r"^sg13g2_inv_")
DRIVE = re.compile(r"_\d+$")
CLOCK_PINS = {"CLK", "GATE_N"}
# Registers that only the layout has: the scan chains' lockup latches
LAYOUT_ONLY = re.compile(r"^scan_lockup_")
SCAN_TWIN = re.compile(r"^sg13g2_sdf")


def log(message):
    print(f"eco_cones: {message}", flush=True)


def plain(name):
    """Verilog identifier without its escape."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_directions(lef_files):
    """Pin directions of every master in the LEF files."""
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[().,;\[\]:]")


def read_netlist(path):
    """Instances (name -> (master, {pin: net})) and ports (name -> direction) of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";") + 1:]
    instances = {}
    ports = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{plain(name)}[{bit}]"] = keyword
            else:
                for name in rest.split(","):
                    ports[plain(name)] = keyword
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            target, source = words[1].split("=", 1)
            assigns.append((plain(target), plain(source)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: cannot read the statement: {statement[:120]}")
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins_text):
            if net.strip():
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    if assigns:
        raise SystemExit(f"eco_cones: {path} has {len(assigns)} assign statements, which the cone reader does not follow")
    return instances, ports


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise SystemExit(f"eco_cones: no LEF view of {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
        self.directions = directions
        self.memo = {}
        self.values = {}
        self.support = {}

    def is_boundary(self, instance):
        master = self.instances[instance][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("RM_")

    def key(self, net):
        """Signature of a net: its value over random words at every register, port and macro output."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = numpy.zeros(WORDS, dtype=numpy.uint64)
                self.support[current] = frozenset()
            else:
                instance, pin = driver
                if instance == "<port>":
                    self.values[current] = random_word(("port", pin))
                    self.support[current] = frozenset([("port", pin)])
                elif self.is_boundary(instance):
                    self.values[current] = random_word(("register", instance, pin))
                    self.support[current] = frozenset([(instance, pin)])
                else:
                    master, pins = self.instances[instance]
                    inputs = [n for p, n in pins.items() if self.directions[master][p] != "OUTPUT"]
                    missing = [n for n in inputs if n not in self.memo]
                    if missing:
                        if len(stack) > 200000:
                            raise SystemExit("eco_cones: combinational loop")
                        stack.extend(missing)
                        continue
                    function = FUNCTIONS[master][pin]
                    arguments = {p: self.values[n] for p, n in pins.items() if p != pin}
                    arguments["ONES"] = ALL_ONES
                    self.values[current] = numpy.asarray(eval(function, {"__builtins__": {}}, arguments), dtype=numpy.uint64) & ALL_ONES
                    self.support[current] = frozenset().union(*(self.support[n] for n in inputs))
            digest = hashlib.blake2b(self.values[current].tobytes(), digest_size=16)
            digest.update(repr(sorted(self.support[current])).encode())
            self.memo[current] = digest.digest()
            stack.pop()
        return self.memo[net]


WORDS = 4096
ALL_ONES = numpy.full(WORDS, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
FUNCTIONS = {}


def random_word(name):
    """The same random words for the same leaf in both netlists.

    A quarter of the words hold 1 with a chance of 1/8 and a quarter with 7/8, so that wide
    conditions (words equal, an address decoded) are met often enough to show."""
    seed = zlib.crc32(repr(name).encode())
    generator = numpy.random.default_rng(seed)
    words = [generator.integers(0, 2**64, size=WORDS, dtype=numpy.uint64) for _ in range(3)]
    value = words[0].copy()
    quarter = WORDS // 4
    value[2 * quarter:3 * quarter] = (words[0] & words[1] & words[2])[2 * quarter:3 * quarter]
    value[3 * quarter:] = (words[0] | words[1] | words[2])[3 * quarter:]
    return value


def read_functions(liberty):
    """Output functions of the library's cells, as Python expressions on words."""
    text = open(liberty).read()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        master = cell.group(1)
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        functions = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():pin.end() + 3000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0])
            if direction and direction.group(1) == "output" and function:
                expression = function.group(1)
                expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                if expression.strip() in ("0", "1"):
                    expression = "ONES" if expression.strip() == "1" else "ONES ^ ONES"
                functions[pin.group(1)] = expression
        FUNCTIONS[master] = functions


def main():
    lef_files = os.environ["LEF_FILES"].split()
    read_functions(os.environ["CELL_LIBERTY"])
    directions = read_directions(lef_files)
    # Judge the frozen design by the routed layout's own netlist, since repair renames functions:
    # a net can keep its synthesized name behind a rebuffered pair of inverters and carry the
    # complement of what synthesis gave it.
    frozen = Netlist(os.environ["LAYOUT_NETLIST"], directions)
    new = Netlist(os.environ["NEW_NETLIST"], directions)
    layout_nets = set()
    layout_instances = set()
    for name, (master, pins) in frozen.instances.items():
        layout_instances.add(name)
        layout_nets.update(pins.values())
    log(f"layout {len(frozen.instances)} cells, new netlist {len(new.instances)} cells")

    # Index the frozen netlist's nets that the layout still has, by signature, apart from the old
    # cones of the registers named in ECO_CHANGED, which the ECO replaces
    forced = os.environ.get("ECO_CHANGED", "").split()
    replaced = set()
    for name, (master, pins) in frozen.instances.items():
        if frozen.is_boundary(name) and any(fnmatch.fnmatchcase(name, pattern) for pattern in forced):
            stack = [pins["D"]]
            while stack:
                net = stack.pop()
                if net in replaced:
                    continue
                driver = frozen.driver.get(net)
                if driver is None or driver[0] == "<port>" or frozen.is_boundary(driver[0]):
                    continue
                replaced.add(net)
                driver_master, driver_pins = frozen.instances[driver[0]]
                stack.extend(n for p, n in driver_pins.items() if directions[driver_master][p] != "OUTPUT")
    frozen_by_key = {}
    for net in frozen.driver:
        if net in layout_nets and net not in replaced:
            frozen_by_key.setdefault(frozen.key(net), net)
    log(f"{len(replaced)} nets of replaced cones are not taken from the layout")

    # Sort registers into unchanged, changed and added
    # A register named in ECO_CHANGED takes its new cone even where its function is the same.
    changed = {}
    added = []
    added_names = {name for name, (master, pins) in new.instances.items()
                   if new.is_boundary(name) and name not in frozen.instances}
    for name, (master, pins) in new.instances.items():
        if not new.is_boundary(name) or master.startswith("RM_"):
            continue
        if name not in frozen.instances:
            added.append(name)
            continue
        frozen_master, frozen_pins = frozen.instances[name]
        if SCAN_TWIN.sub("sg13g2_df", frozen_master).rsplit("_", 1)[0] != master.rsplit("_", 1)[0]:
            raise SystemExit(f"eco_cones: register {name} changed from {frozen_master} to {master}")
        differs = []
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                continue
            frozen_net = frozen_pins.get(pin, "")
            new.key(net)
            frozen.key(frozen_net)
            depends_on_added = any(leaf[0] in added_names for leaf in new.support[net])
            if depends_on_added or not numpy.array_equal(new.values[net], frozen.values[frozen_net]):
                differs.append(pin)
        if not differs and any(fnmatch.fnmatchcase(name, pattern) for pattern in forced):
            differs = ["D"]
        if differs:
            changed[name] = differs
    removed = [name for name in frozen.instances
               if frozen.is_boundary(name) and name not in new.instances
               and SEQUENTIAL.match(frozen.instances[name][0]) and not LAYOUT_ONLY.match(name)]
    for name in added + list(changed):
        if name not in layout_instances and name not in added:
            raise SystemExit(f"eco_cones: changed register {name} is not in the layout")
    log(f"registers: {len(changed)} changed, {len(added)} added, {len(removed)} removed")

    # Copy the cone of each changed pin and of every input of an added register
    lines = []
    copied = {}
    counter = [0]

    home = [""]

    def scope(register):
        return register.rsplit(".", 1)[0] if "." in register else ""

    def source(net):
        """Layout reference of a new netlist's net, copying its driver where needed."""
        if net in copied:
            return copied[net]
        key = new.key(net)
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance != "<port>" and BUFFER.match(new.instances[instance][0]):
            reference = source(new.instances[instance][1]["A"])
        elif instance == "<port>":
            reference = f"port {pin}"
        elif new.is_boundary(instance):
            reference = f"pin {{{instance}}} {pin}"
        elif key in frozen_by_key:
            reference = f"net {{{frozen_by_key[key]}}}"
        else:
            master, pins = new.instances[instance]
            counter[0] += 1
            cell = f"eco_cell_{counter[0]}"
            output = f"eco_net_{counter[0]}"
            copied[net] = f"new {output}"
            connections = []
            for input_pin, input_net in sorted(pins.items()):
                if directions[master][input_pin] == "OUTPUT":
                    if input_net != net:
                        raise SystemExit(f"eco_cones: {instance} has more than one output")
                    continue
                connections.append(f"{input_pin} {source(input_net)}")
            lines.append(f"cell {cell} {master} {pin} {output} {{{home[0]}}} {' '.join('{' + c + '}' for c in connections)}")
            return copied[net]
        copied[net] = reference
        return reference

    for name in added:
        master, pins = new.instances[name]
        lines.append(f"register {{{name}}} {master} {{{scope(name)}}}")
    for name in added:
        master, pins = new.instances[name]
        home[0] = scope(name)
        for pin, net in sorted(pins.items()):
            direction = directions[master][pin]
            if direction == "OUTPUT":
                continue
            if pin in CLOCK_PINS:
                driver = new.driver.get(net)
                while driver and driver[0] != "<port>" and BUFFER.match(new.instances[driver[0]][0]):
                    driver = new.driver.get(new.instances[driver[0]][1]["A"])
                if not driver or driver[0] != "<port>":
                    raise SystemExit(f"eco_cones: added register {name} is clocked by {driver}, not by a port")
                lines.append(f"clock {{{name}}} {pin} {driver[1]}")
                continue
            lines.append(f"connect {{{name}}} {pin} {source(net)}")
    for name, pins in sorted(changed.items()):
        master, connections = new.instances[name]
        home[0] = scope(name)
        for pin in pins:
            if pin in CLOCK_PINS:
                raise SystemExit(f"eco_cones: the clock of {name} changed")
            lines.append(f"connect {{{name}}} {pin} {source(connections[pin])}")
    for name in removed:
        lines.append(f"remove {{{name}}}")

    cells = sum(1 for line in lines if line.startswith("cell "))
    with open(os.environ["ECO_PLAN_OUT"], "w") as plan:
        plan.write("# generated by flow/eco_cones.py from the routed layout's netlist and the new netlist\n")
        plan.write(f"# registers: {len(changed)} changed, {len(added)} added, {len(removed)} removed; "
                   f"{cells} gates copied\n")
        for name, pins in sorted(changed.items()):
            plan.write(f"# changed {name}: {' '.join(pins)}\n")
        plan.write("\n".join(lines) + "\n")
    log(f"{cells} gates copied, plan in {os.environ['ECO_PLAN_OUT']}")


if __name__ == "__main__":
    sys.exit(main())
