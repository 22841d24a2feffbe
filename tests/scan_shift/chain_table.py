import re
import sys

netlist_file, chain_file, cells_file, out_dir = sys.argv[1:5]
clocks = ["clk", "dma_clk", "hclk"]


def fail(message):
    print(f"SCAN_SHIFT FAIL: {message}")
    sys.exit(1)


# CELL MODELS
cell_outputs = {}
module = None
with open(cells_file) as cells:
    for line in cells:
        found = re.match(r"module (\S+)\(", line)
        if found:
            module = found.group(1)
            cell_outputs[module] = []
        found = re.match(r"\s*output (\w+);", line)
        if found and module:
            cell_outputs[module].append(found.group(1))

# NETLIST INSTANCES
masters = {}
connected_masters = set()
instance = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
with open(netlist_file) as netlist:
    for line in netlist:
        found = instance.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = found.group(2).lstrip("\\")
        masters[name] = found.group(1)
        if not found.group(3).startswith(");"):
            connected_masters.add(found.group(1))
if not masters:
    fail(f"no instances in {netlist_file}")

# CHAINS
chains = {}
with open(chain_file) as lines:
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{chain_file} line {number} has {len(fields)} fields")
        index, clock, position, name = int(fields[0]), fields[1], int(fields[2]), fields[3]
        chain = chains.setdefault(index, {"clock": clock, "flops": []})
        if clock != chain["clock"] or clock not in clocks:
            fail(f"chain {index} at position {position} has clock {clock}")
        if position != len(chain["flops"]):
            fail(f"chain {index} expects position {len(chain['flops'])} where the file gives {position}")
        chain["flops"].append(name)
if sorted(chains) != list(range(16)):
    fail(f"{chain_file} holds chains {sorted(chains)}, not 0 to 15")

# EXPECTED INVERSION
# A flop whose only output is QN inverts the chain at its stage.
offsets, lengths, inverted, probes = [], [], [], []
for index in range(16):
    offsets.append(len(inverted))
    lengths.append(len(chains[index]["flops"]))
    parity = 0
    for position, name in enumerate(chains[index]["flops"]):
        master = masters.get(name)
        if master is None:
            fail(f"chain {index} position {position}: {name} is not in the netlist")
        outputs = cell_outputs.get(master, [])
        if outputs not in (["Q"], ["QN"]):
            fail(f"chain {index} position {position}: {name} is a {master}, not a scan flop")
        parity ^= outputs == ["QN"]
        inverted.append(parity)
        probes.append(f"  assign flop_state[{len(probes)}] = dut.\\{name} .{outputs[0]};")

def array(values):
    return "'{" + ", ".join(map(str, values)) + "}"


with open(f"{out_dir}/scan_chains.svh", "w") as table:
    table.write(f"localparam int FLOP_COUNT = {len(inverted)};\n")
    table.write(f"localparam int CHAIN_CLOCK [16] = {array(clocks.index(chains[i]['clock']) for i in range(16))};\n")
    table.write(f"localparam int CHAIN_LENGTH [16] = {array(lengths)};\n")
    table.write(f"localparam int CHAIN_OFFSET [16] = {array(offsets)};\n")
    bits = "".join(map(str, reversed(inverted)))
    table.write(f"localparam bit [FLOP_COUNT-1:0] FLOP_INVERTED = {len(inverted)}'b{bits};\n")
    table.write("logic [FLOP_COUNT-1:0] flop_state;\n")
    table.write("\n".join(probes) + "\n")

# CELLS WITHOUT A LIBERTY FUNCTION
# Clock gates get the project's latch model. Taps, fillers and decaps have no signal pins and are left empty.
with open(f"{out_dir}/extra_cells.v", "w") as extra:
    for master in sorted(set(masters.values()) - set(cell_outputs)):
        if master.startswith("ICG"):
            extra.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                        "  integrated_clock_gate u_gate (.clk(CLK), .enable(ENA), .test_enable(SE), "
                        ".gated_clock(GCLK));\n"
                        "endmodule\n")
        elif master not in connected_masters:
            extra.write(f"module {master};\nendmodule\n")

for index in range(16):
    print(f"CHAIN {index:2d} {chains[index]['clock']:<7} {lengths[index]:5d} flops")
