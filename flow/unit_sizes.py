import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
WRAPPERS = {"clock_gate", "sync_cell", "sram_64x256", "sram_256x128", "sram_256x64"}

# PARSING
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-Fxz_]+|\d+|[()\[\]{}.,:;=]")


def tokens_of(text):
    return [token if not token.startswith("\\") else token[1:] for token in token_pattern.findall(text)]


def parse(path):
    modules = {}
    text = open(path).read()
    for body in re.findall(r"^module (.*?)^endmodule", text, re.S | re.M):
        name = re.split(r"[\s(]", body, 1)[0].lstrip("\\")
        module = {"ports": {}, "widths": {}, "cells": []}
        modules[name] = module
        attributes = {}
        for statement in re.split(r";\s*$", body[body.index(";") + 1:], flags=re.M):
            statement = statement.strip()
            while statement.startswith("(*"):
                end = statement.index("*)")
                match = re.match(r'\(\*\s*(\w+)\s*=\s*"(.*)"\s*\*\)', statement[:end + 2])
                if match:
                    attributes[match.group(1)] = match.group(2)
                statement = statement[end + 2:].strip()
            if not statement:
                continue
            words = tokens_of(statement)
            if words[0] in ("input", "output", "wire"):
                width = 1
                if words[1] == "[":
                    width = abs(int(words[2]) - int(words[4])) + 1
                    words = words[6:]
                else:
                    words = words[1:]
                module["widths"][words[0]] = width
                if statement.split()[0] != "wire":
                    module["ports"][words[0]] = statement.split()[0]
                continue
            match = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"{path}: module {name}: statement not understood: {statement[:120]}")
            master, instance, connections = match.groups()
            pin_pattern = r"\.(\w+)\s*\(([^()]*)\)"
            if re.sub(pin_pattern, "", connections).strip(" \n,"):
                sys.exit(f"{path}: {instance}: connections not understood")
            pins = dict(re.findall(pin_pattern, connections))
            module["cells"].append({"master": master.lstrip("\\"), "name": instance.lstrip("\\"), "pins": pins,
                                    "src": attributes.get("src", "")})
            attributes = {}
    if not modules or len(modules) != len(re.findall(r"^module ", text, re.M)):
        sys.exit(f"{path}: {len(modules)} complete modules, {len(re.findall(r'^module ', text, re.M))} begun")
    return modules


def bits(value, widths):
    found = []
    words = tokens_of(value)
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word:
            found.append(None)
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                found += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            else:
                found.append(f"{word}[{words[index + 2]}]")
                index += 4
            continue
        width = widths.get(word, 1)
        if width > 1:
            found += [f"{word}[{bit}]" for bit in range(width - 1, -1, -1)]
        else:
            found.append(word)
        index += 1
    return found


# CLASSES
def cell_class(master):
    if master.startswith("fakeram"):
        return "macro"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    if re.match(r"(DFF|SDF)", master):
        return "flop"
    if master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
        return "logic"
    return "module"


def anonymous(name):
    return re.fullmatch(r"_\d+_", name) is not None


# UNITS OF NAMED CELLS
# The prefix of a name up to its first dot is the instance in the module; its unit is the RTL file that most of
# its named cells come from, wrappers aside. Names without a prefix belong to the module itself.
def named_units(module, own_unit):
    sources = collections.defaultdict(collections.Counter)
    for cell in module["cells"]:
        if anonymous(cell["name"]) or "." not in cell["name"]:
            continue
        source = re.match(r"(?:.*/)?(\w+)\.sv", cell["src"])
        if source and source.group(1) not in WRAPPERS:
            sources[cell["name"].split(".")[0]][source.group(1)] += 1
    units = {}
    for cell in module["cells"]:
        if anonymous(cell["name"]):
            continue
        prefix = cell["name"].split(".")[0] if "." in cell["name"] else ""
        if prefix and sources[prefix]:
            units[cell["name"]] = sorted(sources[prefix].items(), key=lambda item: (-item[1], item[0]))[0][0]
        else:
            units[cell["name"]] = own_unit
    return units


def majority(units):
    counts = collections.Counter(unit for unit in units if unit)
    if not counts:
        return None
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


# UNITS OF UNNAMED CELLS
# The gates that ABC maps lose their names in the flat synthesis. Each one joins the unit that most of its loads
# belong to, or, where it drives only ports of its module, the unit of most of its drivers.
methods = collections.Counter()


def attribute(module, own_unit, modules):
    units = named_units(module, own_unit)
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for port, direction in module["ports"].items():
        for bit in bits(port, module["widths"]):
            (loads if direction == "output" else drivers)[bit].append(None)
    for cell in module["cells"]:
        sub = modules.get(cell["master"])
        for pin, value in cell["pins"].items():
            is_output = sub["ports"].get(pin) == "output" if sub else pin in OUTPUT_PINS
            for bit in bits(value, module["widths"]):
                if bit is None:
                    continue
                if is_output:
                    drivers[bit].append(None if sub else cell["name"])
                else:
                    loads[bit].append(None if sub else cell["name"])
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for cell in module["cells"]:
        if cell["master"] in modules:
            continue
        for pin, value in cell["pins"].items():
            for bit in bits(value, module["widths"]):
                if bit is not None:
                    (outputs if pin in OUTPUT_PINS else inputs)[cell["name"]].append(bit)

    # Loads first, walking back from registers, memories and named gates.
    backward = {}

    def by_loads(name):
        if name in units:
            return units[name]
        if name in backward:
            return backward[name]
        stack = [name]
        while stack:
            current = stack[-1]
            pending = [load for bit in outputs[current] for load in loads[bit]
                       if load and load not in units and load not in backward]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if current in backward:
                continue
            backward[current] = majority(units.get(load) or backward.get(load)
                                         for bit in outputs[current] for load in loads[bit] if load)
        return backward[name]

    forward = {}

    def by_drivers(name):
        found = units.get(name) or by_loads(name)
        if found:
            return found
        if name in forward:
            return forward[name]
        stack = [name]
        while stack:
            current = stack[-1]
            pending = [driver for bit in inputs[current] for driver in drivers[bit]
                       if driver and not (units.get(driver) or by_loads(driver)) and driver not in forward]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if current in forward:
                continue
            forward[current] = majority(units.get(driver) or by_loads(driver) or forward.get(driver)
                                        for bit in inputs[current] for driver in drivers[bit] if driver)
        return forward[name]

    result = {}
    for cell in module["cells"]:
        if cell["master"] in modules:
            continue
        name = cell["name"]
        if name in units:
            methods["name"] += 1
        elif by_loads(name):
            methods["loads"] += 1
        elif by_drivers(name):
            methods["drivers"] += 1
        else:
            methods["module"] += 1
        result[name] = by_drivers(name) or own_unit
    return result


# COUNTS
# Cells are counted as flow/synth_figures.py counts logic cells, flops and clock gates included, and buffers and
# ties apart.
def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_sizes.py NETLIST")
    modules = parse(sys.argv[1])
    instances = collections.Counter()
    for module in modules.values():
        for cell in module["cells"]:
            if cell["master"] in modules:
                instances[cell["master"]] += 1
    tops = [name for name in modules if not instances[name]]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")

    rows = collections.OrderedDict()
    totals = collections.Counter()

    def count(module_name, copy):
        module = modules[module_name]
        own_unit = re.sub(r"\$.*", "", module_name)
        for cell in module["cells"]:
            if cell["master"] in modules:
                match = re.search(r"\[(\d+)\]", cell["name"])
                count(cell["master"], match.group(1) if match else cell["name"])
        units = attribute(module, own_unit, modules)
        for cell in module["cells"]:
            kind = cell_class(cell["master"])
            if kind == "module":
                if cell["master"] not in modules:
                    sys.exit(f"{cell['name']}: unknown master {cell['master']}")
                continue
            key = (units[cell["name"]], copy)
            row = rows.setdefault(key, collections.Counter())
            row[kind] += 1
            if kind in ("logic", "flop"):
                row["cells"] += 1
            if cell["master"].startswith("ICG"):
                row["clock_gate"] += 1
            totals[kind] += 1

    count(tops[0], "")
    print(f"{'unit':<16} {'copy':>4} {'cells':>7} {'flops':>6} {'gates':>5} {'buffers':>7} {'ties':>4}")
    for (unit, copy), row in sorted(rows.items(), key=lambda item: (item[0][1] != "", item[0])):
        print(f"{unit:<16} {copy:>4} {row['cells']:>7} {row['flop']:>6} {row['clock_gate']:>5} {row['buffer']:>7} "
              f"{row['tie']:>4}")
    logic = totals["logic"] + totals["flop"]
    print(f"{'total':<16} {'':>4} {logic:>7} {totals['flop']:>6} "
          f"{sum(row['clock_gate'] for row in rows.values()):>5} {totals['buffer']:>7} {totals['tie']:>4}")
    print(f"macros {totals['macro']}")
    print(f"attributed by name {methods['name']}, by loads {methods['loads']}, by drivers {methods['drivers']}, "
          f"to the enclosing module {methods['module']}")


main()
