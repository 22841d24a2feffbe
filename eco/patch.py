#!/usr/bin/env python3

import argparse
import collections
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

# Random simulation sets every register, port and memory output to words of random bits. Parts of each word are
# drawn with a bias, so that wide AND and OR terms and equality compares of two registers also see both values.
WIDTH = 8192
MASK = (1 << WIDTH) - 1
# Each part is the AND (a positive count) or the OR (a negative one) of that many uniform words.
BIASES = (1, 1, 3, -3, 5, -5, None, None)

# A net whose word is nearly constant tells too little to be taken as equal to another net, so its gate is copied.
# A gate on a base endpoint's own net and a new net needs less, because the new nets carry the revision's change.
ENTROPY = 12
ENTROPY_NEAR = 96

FLOP = re.compile(r"^(DFFHQN|SDFH)x(\d)_ASAP7_75t_(\w+)$")
CLOCK_GATE = re.compile(r"^ICGx\d")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# LIBERTY
def read_functions(platform):
    functions = {}
    patterns = [f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_TT_nldm_2*.lib*"
                for group in ("AO", "INVBUF", "OA", "SIMPLE") for vt in ("R", "L", "SL")]
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as lines:
                for line in lines:
                    line = line.strip()
                    if line.startswith("cell ("):
                        cell = line[6:line.index(")")].strip('"')
                        functions[cell] = {}
                    elif line.startswith("pin (") and cell:
                        pin = line[5:line.index(")")].strip('"')
                    elif line.startswith("function :") and cell and pin:
                        text = line.split('"')[1]
                        functions[cell][pin] = compile_function(text)
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
    code = []
    names = []
    for token in tokens:
        if token == "!":
            code.append("~")
        elif token == "*":
            code.append("&")
        elif token == "+":
            code.append("|")
        elif token in "^()":
            code.append(token)
        elif token == "1":
            code.append("MASK")
        elif token == "0":
            code.append("0")
        else:
            code.append(f"v[{token!r}]")
            names.append(token)
    function = eval(f"lambda v: ({' '.join(code)}) & MASK", {"MASK": MASK})
    return function, sorted(set(names))


# NETLISTS
class Netlist:
    def __init__(self):
        self.cells = {}           # name -> master
        self.pins = {}            # name -> {pin: net}
        self.directions = {}      # name -> {pin: "I" or "O"}
        self.places = {}          # name -> (x, y)
        self.ports = {}           # name -> (direction, net)
        self.driver = {}          # net -> (cell, pin), or ("port", name)
        self.loads = collections.defaultdict(list)

    def index(self):
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if self.directions[name][pin] == "O":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))


def read_base(path):
    netlist = Netlist()
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "port":
                if fields[3] != "-":
                    netlist.ports[fields[1]] = (fields[2], fields[3])
                continue
            name, master, x, y = fields[1], fields[2], int(fields[3]), int(fields[4])
            netlist.cells[name] = master
            netlist.places[name] = (x, y)
            netlist.pins[name] = {}
            netlist.directions[name] = {}
            for item in fields[6:]:
                pin, direction, net = item.split(":", 2)
                netlist.pins[name][pin] = net
                netlist.directions[name][pin] = "O" if direction == "O" else "I"
    netlist.index()
    return netlist


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_revision(path):
    netlist = Netlist()
    with open(path) as source:
        design = json.load(source)
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))

    def net_of(bit):
        if isinstance(bit, str):
            return "const1" if bit == "1" else "const0"
        return f"n{bit}"

    for name, port in module["ports"].items():
        direction = "INPUT" if port["direction"] == "input" else "OUTPUT"
        for index, bit in enumerate(port["bits"]):
            port_name = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            netlist.ports[port_name] = (direction, net_of(bit))
    for name, cell in module["cells"].items():
        name = escaped(name)
        netlist.cells[name] = cell["type"]
        netlist.pins[name] = {}
        netlist.directions[name] = {}
        for pin, bits in cell["connections"].items():
            direction = "O" if cell["port_directions"][pin] == "output" else "I"
            for index, bit in enumerate(bits):
                bit_pin = pin if len(bits) == 1 else f"{pin}[{index}]"
                netlist.pins[name][bit_pin] = net_of(bit)
                netlist.directions[name][bit_pin] = direction
    netlist.index()
    return netlist


# SIMULATION
def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    part = WIDTH // len(BIASES)
    word = 0
    for index, terms in enumerate(BIASES):
        if terms is None:
            terms = generator.choice((-4, -2, 2, 4))
        bits = generator.getrandbits(part)
        for _ in range(abs(terms) - 1):
            bits = bits & generator.getrandbits(part) if terms > 0 else bits | generator.getrandbits(part)
        word |= bits << (index * part)
    return word


def family(master):
    """A master's function without its drive strength and threshold voltage."""
    found = re.match(r"^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$", master)
    return found.group(1) if found else master


def scope(cell):
    """The lane, or the shared logic, that a cell belongs to."""
    return cell[:cell.index("/")] if "/" in cell else ""


def register_key(cell):
    return SUFFIX.sub("", cell)


def clock_gate_key(cell):
    return re.sub(r"_clone\d+$", "", cell)


class Simulation:
    """Net words of one netlist. Registers, ports and memory outputs are free, clock gate outputs stand for
    their gate."""

    def __init__(self, netlist, functions, rename=None, held=frozenset()):
        self.netlist = netlist
        self.functions = functions
        self.rename = rename or {}
        self.held = held
        self.words = {"const0": 0, "const1": MASK}
        self.clock_nets = set()
        self.unknown = collections.Counter()
        self.run()

    def source(self, net):
        netlist = self.netlist
        if net not in netlist.driver:
            self.unknown["undriven"] += 1
            return random_word("undriven:" + net)
        cell, pin = netlist.driver[net]
        if cell == "port":
            return random_word("port:" + pin)
        master = netlist.cells[cell]
        if FLOP.match(master):
            key = register_key(cell)
            key = self.rename.get(key, key)
            return MASK if key in self.held else MASK ^ random_word("register:" + key)
        if CLOCK_GATE.match(master):
            self.clock_nets.add(net)
            return random_word("clock:" + clock_gate_key(cell))
        if master not in self.functions or pin not in self.functions[master]:
            return random_word(f"macro:{cell}/{pin}")
        return None

    def run(self):
        netlist = self.netlist
        for net in list(netlist.driver) + [net for pins in netlist.pins.values() for net in pins.values()]:
            if net in self.words:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.words:
                    stack.pop()
                    continue
                word = self.source(current)
                if word is not None:
                    self.words[current] = word
                    stack.pop()
                    continue
                cell, pin = netlist.driver[current]
                function, inputs = self.functions[netlist.cells[cell]][pin]
                pending = [netlist.pins[cell][name] for name in inputs
                           if netlist.pins[cell].get(name, "const0") not in self.words]
                if pending:
                    stack.extend(pending)
                    if len(stack) > 200000:
                        raise RuntimeError(f"combinational loop through {cell}")
                    continue
                values = {name: self.words[netlist.pins[cell].get(name, "const0")] for name in inputs}
                self.words[current] = function(values)
                stack.pop()


def informative(word):
    ones = bin(word).count("1")
    return ENTROPY <= ones <= WIDTH - ENTROPY


# ENDPOINTS
def endpoints(netlist, rename=None):
    """Next-state inputs by name: register D, clock gate enables, memory inputs and output ports. A key may have
    several pins in the base, where clock gates were copied."""
    rename = rename or {}
    found = collections.defaultdict(list)
    for cell, master in netlist.cells.items():
        if FLOP.match(master):
            key = register_key(cell)
            found[("register", rename.get(key, key))].append((cell, "D"))
        elif CLOCK_GATE.match(master):
            for pin in ("ENA", "SE"):
                found[("clock_gate", clock_gate_key(cell), pin)].append((cell, pin))
        elif master.startswith("fakeram"):
            for pin, direction in netlist.directions[cell].items():
                if direction == "I" and pin != "clk":
                    found[("memory", cell, pin)].append((cell, pin))
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not name.startswith("scan_out"):
            found[("port", name)].append(("port", name))
    return found


def register_clock(netlist, cell):
    """The clock gate that a register hangs from, or none for a free-running clock."""
    driver = netlist.driver.get(netlist.pins[cell].get("CLK"))
    if driver and driver[0] != "port" and CLOCK_GATE.match(netlist.cells[driver[0]]):
        return clock_gate_key(driver[0])
    return None


def new_register_fanout(revision, new_keys, rename):
    """Revision nets that a register of the revision alone reaches. Random words can miss a rare condition on
    such a register, so these nets are never taken as equal to a base net."""
    queue = []
    for cell, master in revision.cells.items():
        key = register_key(cell)
        if FLOP.match(master) and rename.get(key, key) in new_keys:
            queue.append(revision.pins[cell]["QN"])
    found = set()
    while queue:
        net = queue.pop()
        if net in found:
            continue
        found.add(net)
        for cell, pin in revision.loads.get(net, ()):
            if cell == "port":
                continue
            master = revision.cells[cell]
            if FLOP.match(master) or CLOCK_GATE.match(master) or master.startswith("fakeram"):
                continue
            queue += [n for p, n in revision.pins[cell].items() if revision.directions[cell][p] == "O"]
    return found


def compare(base, revision, base_points, revision_points, base_words, revision_words, tainted=frozenset()):
    changed = []
    new = []
    for key, pins in sorted(revision_points.items()):
        word = revision_words.words[pin_net(revision, *pins[0])]
        if key not in base_points:
            if key[0] != "register":
                raise RuntimeError(f"{key} is in the revision only")
            new.append(key)
            continue
        for cell, pin in base_points[key]:
            if base_words.words[pin_net(base, cell, pin)] != word or pin_net(revision, *pins[0]) in tainted:
                changed.append((key, cell, pin))
    return changed, new


def pin_net(netlist, cell, pin):
    if cell == "port":
        return netlist.ports[pin][1]
    return netlist.pins[cell].get(pin, "const0")


# PATCH
class Patch:
    def __init__(self, base, revision, base_words, revision_words, prefix):
        self.base = base
        self.revision = revision
        self.base_words = base_words
        self.revision_words = revision_words
        self.prefix = prefix
        self.by_word = collections.defaultdict(list)
        self.by_scope = collections.defaultdict(list)
        for net, word in base_words.words.items():
            if net in base_words.clock_nets or net.startswith("const") or net not in base.driver:
                continue
            self.by_word[word].append(net)
            if informative(word):
                self.by_scope[scope(base.driver[net][1] if base.driver[net][0] == "port" else base.driver[net][0])
                              ].append((net, word))
        self.created = []         # (net, word) of new nets that carry a revision net
        self.resolved = {}
        self.cells = []           # (name, master)
        self.flops = []           # (name, master, clock kind, clock name)
        self.nets = []
        self.connections = []     # (cell, pin, net)
        self.reused = 0
        self.inverted = 0
        self.rectified = 0
        self.count = 0
        self.moved = []           # (base cell, pin, net): inputs of base gates moved to another net
        self.shared = set()       # base cells that feed an unchanged endpoint
        self.aligned = set()
        self.tainted = set()

    def register(self, cell):
        key = register_key(cell)
        return self.revision_words.rename.get(key, key)

    def new_name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def distance(self, net, anchor):
        driver = self.base.driver.get(net)
        if anchor is None or driver is None or driver[0] == "port":
            return 0
        x, y = self.base.places[driver[0]]
        return abs(x - anchor[0]) + abs(y - anchor[1])

    def choose(self, nets, anchor):
        return min(nets, key=lambda net: (self.distance(net, anchor), net))

    def constant(self, value):
        key = f"const{value}"
        if key not in self.resolved:
            cell = self.new_name("tie")
            net = self.new_name("net")
            self.cells.append((cell, "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"))
            self.nets.append(net)
            self.connections.append((cell, "H" if value else "L", net))
            self.resolved[key] = net
        return self.resolved[key]

    def first_gate(self, netlist, net):
        """The driver of a net behind any buffers, as (cell, pin), or None for a register, port or memory."""
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return None
            master = netlist.cells[driver[0]]
            if FLOP.match(master) or CLOCK_GATE.match(master) or master not in self.base_words.functions:
                return None
            if family(master) != "BUF":
                return driver
            net = netlist.pins[driver[0]]["A"]
        return None

    def align(self, base_net, net, anchor, depth=0):
        """Makes a base net carry a revision net's function by moving inputs of the base's own gates, where both
        netlists build the net from a gate of the same function. Only gates that feed no unchanged endpoint are
        touched. Returns False, with nothing recorded, where the gates differ."""
        if (base_net, net) in self.aligned:
            return True
        if net not in self.tainted and self.base_words.words[base_net] == self.revision_words.words[net]:
            return True
        if depth > 8:
            return False
        base_driver = self.first_gate(self.base, base_net)
        driver = self.first_gate(self.revision, net)
        if base_driver is None or driver is None or base_driver[0] in self.shared:
            return False
        base_cell, revision_cell = base_driver[0], driver[0]
        if family(self.base.cells[base_cell]) != family(self.revision.cells[revision_cell]):
            return False
        inputs = [pin for pin, direction in self.revision.directions[revision_cell].items() if direction == "I"]
        if sorted(inputs) != sorted(p for p, d in self.base.directions[base_cell].items() if d == "I"):
            return False
        for pin in inputs:
            base_input = self.base.pins[base_cell][pin]
            revision_input = self.revision.pins[revision_cell][pin]
            if not self.align(base_input, revision_input, anchor, depth + 1):
                self.moved.append((base_cell, pin, self.resolve(revision_input, anchor)))
        self.aligned.add((base_net, net))
        return True

    def gate(self, master, inputs):
        cell = self.new_name("gate")
        output = self.new_name("net")
        self.cells.append((cell, master))
        self.nets.append(output)
        self.connections += [(cell, pin, net) for pin, net in inputs] + [(cell, "Y", output)]
        return output

    def exact(self, net):
        """The base net that equals a revision net, if any, without adding a cell."""
        if net in self.resolved:
            return self.resolved[net]
        if net.startswith("const") or net in self.tainted:
            return None
        word = self.revision_words.words[net]
        if informative(word) and word in self.by_word:
            return self.by_word[word]
        return None

    def rectify(self, target, anchor, where, old):
        """One gate on a base net that is nearly the target: the target is that net ORed or ANDed with a net
        that exists already, new nets first, or XORed with one."""
        bases = [old] if old is not None else []
        nearest = sorted(self.by_scope[where], key=lambda item: (item[1] ^ target).bit_count())[:4]
        bases += [net for net, word in nearest if (word ^ target).bit_count() < WIDTH // 8]
        for base_net in bases:
            near = self.base_words.words[base_net]
            if near == target:
                return base_net
            if not near & ~target & MASK:
                need, allow, master = target & ~near, target, "OR2x2_ASAP7_75t_R"
            elif not target & ~near & MASK:
                need, allow, master = target, target | (MASK ^ near), "AND2x2_ASAP7_75t_R"
            else:
                need, allow, master = None, None, "XOR2x2_ASAP7_75t_R"
            difference = (near ^ target).bit_count()
            candidates = self.created
            if difference >= ENTROPY_NEAR:
                candidates = candidates + self.by_scope[where]
            elif base_net != old or difference < ENTROPY // 2:
                continue
            for net, word in candidates:
                if net == base_net:
                    continue
                if need is None:
                    fits = word == target ^ near
                else:
                    fits = not need & ~word and not word & ~allow & MASK
                if fits:
                    self.rectified += 1
                    return self.gate(master, [("A", base_net), ("B", net)])
        return None

    def resolve(self, net, anchor, old=None):
        """A base net, old or new, that carries the revision net's function. Where a base endpoint's own net is
        given, the patch may be a gate on that net."""
        if net in self.resolved:
            return self.resolved[net]
        if net.startswith("const"):
            return self.constant(int(net[-1]))
        word = self.revision_words.words[net]
        driver = self.revision.driver.get(net)
        new_flop = (driver is not None and driver[0] != "port"
                    and FLOP.match(self.revision.cells[driver[0]])
                    and ("register", self.register(driver[0])) not in self.base_keys)
        if new_flop:
            return self.add_flop(driver[0], anchor)
        if informative(word) and net not in self.tainted:
            if word in self.by_word:
                chosen = self.choose(self.by_word[word], anchor)
                self.resolved[net] = chosen
                self.reused += 1
                return chosen
            inverse = MASK ^ word
            if inverse in self.by_word:
                output = self.gate("INVx1_ASAP7_75t_R", [("A", self.choose(self.by_word[inverse], anchor))])
                self.resolved[net] = output
                self.created.append((output, word))
                self.inverted += 1
                return output
        if driver is None:
            raise RuntimeError(f"revision net {net} has no driver and no equal in the base")
        cell_name, pin = driver
        if cell_name == "port":
            raise RuntimeError(f"port {pin} has no equal net in the base")
        master = self.revision.cells[cell_name]
        if master not in self.base_words.functions:
            raise RuntimeError(f"{cell_name} ({master}) would have to be copied")

        # Buffers are not copied. The repair after placement buffers the new nets where they need it.
        if family(master) == "BUF":
            self.resolved[net] = self.resolve(self.revision.pins[cell_name]["A"], anchor)
            return self.resolved[net]
        inputs = [self.revision.pins[cell_name][p] for p, d in self.revision.directions[cell_name].items() if d == "I"]
        if (informative(word) or old is not None) and net not in self.tainted and \
                not all(self.exact(n) or n.startswith("const") for n in inputs):
            output = self.rectify(word, anchor, scope(cell_name), old)
            if output is not None:
                self.resolved[net] = output
                self.created.append((output, word))
                return output

        # copy of the revision's gate
        cell = self.new_name("gate")
        self.cells.append((cell, master))
        for other, direction in self.revision.directions[cell_name].items():
            if direction == "O":
                output = self.new_name("net")
                self.nets.append(output)
                self.connections.append((cell, other, output))
                revision_net = self.revision.pins[cell_name][other]
                self.resolved[revision_net] = output
                self.created.append((output, self.revision_words.words[revision_net]))
        for other, direction in self.revision.directions[cell_name].items():
            if direction == "I":
                self.connections.append((cell, other, self.resolve(self.revision.pins[cell_name][other], anchor)))
        return self.resolved[net]

    def add_flop(self, cell_name, anchor):
        """A register of the revision that the base lacks, under the revision's name, as a scan flop."""
        revision = self.revision
        kind, drive, tag = FLOP.match(revision.cells[cell_name]).groups()
        master = f"SDFHx{drive}_ASAP7_75t_{tag}"
        output = self.new_name("net")
        self.nets.append(output)
        self.resolved[revision.pins[cell_name]["QN"]] = output
        clock = revision.driver.get(revision.pins[cell_name]["CLK"])
        if clock is None:
            raise RuntimeError(f"{cell_name} has an undriven clock")
        if clock[0] == "port":
            clock_kind, clock_name = "port", clock[1]
        elif CLOCK_GATE.match(revision.cells[clock[0]]):
            clock_kind, clock_name = "gate", clock[0]
        else:
            raise RuntimeError(f"{cell_name} is clocked from {clock[0]}, neither a port nor a clock gate")
        # A renamed register of the base may hold the new register's name already.
        name = cell_name if cell_name not in self.base.cells else f"{cell_name}_{self.prefix}"
        self.flops.append((name, master, clock_kind, clock_name))
        self.connections.append((name, "QN", output))
        self.connections.append((name, "D", self.resolve(revision.pins[cell_name]["D"], anchor)))
        return output


def module_anchor(base, name):
    prefix = name[:name.rfind(".") + 1] if "." in name else name[:name.rfind("/") + 1]
    places = [place for cell, place in base.places.items() if cell.startswith(prefix) and place != (0, 0)]
    if not places:
        return None
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


def fan_in(netlist, pins):
    """Combinational cells that reach the given pins."""
    found = set()
    queue = [pin_net(netlist, cell, pin) for cell, pin in pins]
    while queue:
        driver = netlist.driver.get(queue.pop())
        if driver is None or driver[0] == "port" or driver[0] in found:
            continue
        cell = driver[0]
        master = netlist.cells[cell]
        if FLOP.match(master) or CLOCK_GATE.match(master) or master.startswith("fakeram"):
            continue
        found.add(cell)
        queue += [net for pin, net in netlist.pins[cell].items() if netlist.directions[cell][pin] == "I"]
    return found


def sweep(base, removed_loads, protected):
    """Base cells whose outputs reach nothing once the patch is in, found from the changed pins outwards."""
    loads = {net: set(items) for net, items in base.loads.items()}
    for cell, pin in removed_loads:
        net = pin_net(base, cell, pin)
        loads.get(net, set()).discard((cell, pin))
    dead = set()
    queue = [pin_net(base, cell, pin) for cell, pin in removed_loads]
    while queue:
        net = queue.pop()
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead or driver[0] in protected:
            continue
        cell = driver[0]
        master = base.cells[cell]
        if FLOP.match(master) or CLOCK_GATE.match(master) or master.startswith("fakeram"):
            continue
        outputs = [n for p, n in base.pins[cell].items() if base.directions[cell][p] == "O"]
        if any(loads.get(n) for n in outputs):
            continue
        dead.add(cell)
        for pin, other in base.pins[cell].items():
            if base.directions[cell][pin] == "I":
                loads.get(other, set()).discard((cell, pin))
                queue.append(other)
    return dead


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base database's netlist from eco/base_netlist.tcl")
    parser.add_argument("revision", help="the revision's synthesised netlist, flattened, in Yosys JSON")
    parser.add_argument("patch", help="the patch for eco/apply.tcl")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    arguments = parser.parse_args()

    functions = read_functions(arguments.platform)
    base = read_base(arguments.base)
    revision = read_revision(arguments.revision)
    base_words = Simulation(base, functions)
    revision_words = Simulation(revision, functions)
    for name, simulation in (("base", base_words), ("revision", revision_words)):
        for kind, count in simulation.unknown.items():
            print(f"ECO {name}_{kind}_nets {count}")

    # RENAMED REGISTERS
    # A wider packed field renumbers the bits of the registers behind it. Registers that differ by name are
    # simulated again with all of them held at zero, which leaves a hold multiplexer's load term, and those whose
    # next state is then unique on both sides are paired. Rounds repeat while pairs are found.
    rename = {}
    for round_number in range(4):
        base_points = endpoints(base)
        revision_points = endpoints(revision, rename)
        changed, new = compare(base, revision, base_points, revision_points, base_words, revision_words)
        suspects_base = {key[1] for key, _, _ in changed if key[0] == "register"}
        suspects_base |= {key[1] for key in base_points if key[0] == "register" and key not in revision_points}
        suspects_revision = {key[1] for key, _, _ in changed if key[0] == "register"} | {key[1] for key in new}
        inverse = {value: key for key, value in rename.items()}
        held_base = Simulation(base, functions, held=frozenset(suspects_base))
        held_revision = Simulation(revision, functions, rename, frozenset(suspects_revision))
        by_word = collections.defaultdict(list)
        for key in suspects_base:
            for cell, pin in base_points[("register", key)]:
                word = held_base.words[pin_net(base, cell, pin)]
                if informative(word):
                    by_word[word, register_clock(base, cell)].append(key)
        found = 0
        seen = collections.Counter()
        candidates = []
        for key in suspects_revision:
            cell, pin = revision_points[("register", key)][0]
            word = (held_revision.words[pin_net(revision, cell, pin)], register_clock(revision, cell))
            if informative(word[0]) and len(set(by_word.get(word, ()))) == 1:
                candidates.append((key, by_word[word][0], word))
                seen[word] += 1
        for key, base_key, word in candidates:
            if seen[word] == 1 and key != base_key:
                original = inverse.get(key, key)
                rename[original] = base_key
                found += 1
        # A register that kept its name while another took that name over is new.
        taken = set(rename.values())
        for cell, master in revision.cells.items():
            key = register_key(cell)
            if FLOP.match(master) and key in taken and key not in rename:
                rename[key] = f"{key}#{arguments.prefix}"
        print(f"ECO rename_round {round_number} registers_paired {found}")
        if not found:
            break
        revision_words = Simulation(revision, functions, rename)
    print(f"ECO registers_renamed {sum(not key.endswith('#' + arguments.prefix) for key in rename.values())}")
    for original, base_key in sorted(rename.items()):
        print(f"ECO renamed {original} {base_key}")

    # CHANGED AND NEW ENDPOINTS
    base_points = endpoints(base)
    revision_points = endpoints(revision, rename)
    changed, new = compare(base, revision, base_points, revision_points, base_words, revision_words)
    tainted = new_register_fanout(revision, {key[1] for key in new}, rename)
    changed, new = compare(base, revision, base_points, revision_points, base_words, revision_words, tainted)
    patch = Patch(base, revision, base_words, revision_words, arguments.prefix)
    patch.tainted = tainted
    patch.base_keys = set(base_points)
    only_base = [key for key in base_points if key not in revision_points]
    for key in only_base:
        print(f"ECO base_only {' '.join(key[:2])}")
    for key, cell, pin in changed:
        print(f"ECO changed {' '.join(key[:2])} {cell}/{pin}")
    for key in new:
        print(f"ECO new {' '.join(key[:2])}")

    # CONES
    # New registers come first, so that the changed endpoints can reuse what their cones add.
    for key in new:
        cell = revision_points[key][0][0]
        before = len(patch.cells)
        if revision.pins[cell]["QN"] not in patch.resolved:
            patch.add_flop(cell, module_anchor(base, cell))
        print(f"ECO cone {key[1]} cells {len(patch.cells) - before}")
    changed_pins = {(cell, pin) for _, cell, pin in changed}
    patch.shared = fan_in(base, [item for pins in base_points.values() for item in pins if item not in changed_pins])
    rewired = []
    for key, cell, pin in changed:
        revision_net = pin_net(revision, *revision_points[key][0])
        anchor = base.places.get(cell)
        before = len(patch.cells)
        if not patch.align(pin_net(base, cell, pin), revision_net, anchor):
            rewired.append((cell, pin, patch.resolve(revision_net, anchor, pin_net(base, cell, pin))))
        print(f"ECO cone {key[1]} cells {len(patch.cells) - before}")
    rewired += patch.moved

    # DEAD BASE CELLS
    keep = {net for _, _, net in patch.connections} | {net for _, _, net in rewired}
    protected = {base.driver[net][0] for net in keep if net in base.driver and base.driver[net][0] != "port"}
    dead = sweep(base, [(cell, pin) for cell, pin, _ in rewired], protected)

    with open(arguments.patch + ".tmp", "w") as output:
        for name, master in patch.cells:
            output.write(f"cell {name} {master}\n")
        for name, master, clock_kind, clock_name in patch.flops:
            output.write(f"flop {name} {master} {clock_kind} {clock_name}\n")
        for net in patch.nets:
            output.write(f"net {net}\n")
        for cell, pin, net in patch.connections:
            output.write(f"connect {cell} {pin} {net}\n")
        for cell, pin, net in rewired:
            if cell == "port":
                output.write(f"port {pin} {net}\n")
            else:
                output.write(f"connect {cell} {pin} {net}\n")
        for cell in sorted(dead):
            output.write(f"remove {cell}\n")
    os.replace(arguments.patch + ".tmp", arguments.patch)

    added = len(patch.cells) + len(patch.flops)
    print(f"ECO endpoints_changed {len(changed)} registers_new {len(new)} registers_base_only {len(only_base)}")
    print(f"ECO cells_added {added} flops_added {len(patch.flops)} nets_reused {patch.reused} "
          f"inverters {patch.inverted} rectified {patch.rectified} inputs_moved {len(patch.moved)} "
          f"cells_removed {len(dead)}")
    if not added and not changed:
        print("ECO the revision equals the base")


if __name__ == "__main__":
    sys.exit(main())
