#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = ["AO", "INVBUF", "OA", "SIMPLE"]

# Cells that pass a chain along between flops, with whether they invert
PASSING = [(re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RL]$"), False), (re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[RL]$"), True)]

# Ports held during shift, as the tester holds them, with every reset released
HELD = {"scan_en": 1, "test_mode": 1}
RESET = re.compile(r"^\w*rst_n$")
CLOCK = re.compile(r"^(core|mac\d*)_clk$")

# Model the kit's sequential cells from their Liberty functions, because Icarus rejects the kit's
# specify blocks. Outputs change in the nonblocking region, so that a flop late in the tree still
# samples its neighbour's old value.
SEQUENTIAL = {
    re.compile(r"^SDFHx\d_ASAP7_75t_[RL]$"): """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    re.compile(r"^DFFASRHQNx1_ASAP7_75t_[RL]$"): """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
""",
    re.compile(r"^ICGx\w+_ASAP7_75t_[RL]$"): """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
""",
}


def log(message):
    print(f"scan_shift: {message}", flush=True)


class Netlist:
    """A flat gate-level module: ports, instances and the pins on each net."""

    def __init__(self, path, top):
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            raise ValueError(f"no module {top} in {path}")
        self.ports = {}
        self.bits = {}
        self.instances = {}
        self.aliases = {}
        body = match.group(1)
        body = body[body.index(";") + 1:]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare_ports(words[0], words[1])
            elif words[0] in ("wire", "supply0", "supply1", "tri"):
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
            else:
                self.add_instance(statement)

    def declare_ports(self, direction, rest):
        bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
        width = abs(int(bus.group(1)) - int(bus.group(2))) + 1 if bus else 1
        names = bus.group(3) if bus else rest
        for name in names.split(","):
            self.ports[net_name(name)] = (direction, width)
            if bus:
                low = min(int(bus.group(1)), int(bus.group(2)))
                self.bits[net_name(name)] = [f"{net_name(name)}[{low + index}]" for index in range(width)]
            else:
                self.bits[net_name(name)] = [net_name(name)]

    def add_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"can't read statement: {statement[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*?)\)", pins):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [net_name(bit) for bit in expression.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net_name(expression)
        self.instances[net_name(name)] = (cell, connections)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def split_statements(body):
    # Split on semicolons outside escaped names, which end at white space
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            escaped = not character.isspace()
        elif character == "\\":
            escaped = True
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
            continue
        current.append(character)
    return statements


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_pin_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


def pin_direction(directions, cell, pin):
    pins = directions.get(cell, {})
    return pins.get(pin) or pins.get(pin.split("[")[0])


def find_loads(netlist, directions):
    loads = defaultdict(list)
    for name, (cell, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if pin_direction(directions, cell, pin) == "INPUT":
                loads[netlist.resolve(net)].append((name, cell, pin))
    return loads


def find_drivers(netlist, directions):
    drivers = {}
    for name, (cell, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if pin_direction(directions, cell, pin) == "OUTPUT":
                drivers[netlist.resolve(net)] = (name, cell)
    return drivers


def clock_root(netlist, drivers, net):
    """Follow a flop's clock back through buffers, inverters and clock gates to a clock port."""
    for _ in range(64):
        if net is None:
            return None, "an open clock input"
        net = netlist.resolve(net)
        if net in netlist.ports and netlist.ports[net][0] == "input":
            if CLOCK.match(net):
                return net, None
            return None, f"clocked from port {net}, which is not a clock"
        if net not in drivers:
            return None, f"clock net {net} has no driver"
        name, cell = drivers[net]
        connections = netlist.instances[name][1]
        if passing_inversion(cell) is not None:
            net = connections.get("A")
        elif cell.startswith("ICG"):
            net = connections.get("CLK")
        else:
            return None, f"clock passes through {name} ({cell})"
    return None, "more than 64 stages on the clock"


def output_net(directions, cell, connections):
    pins = [pin for pin in connections if pin_direction(directions, cell, pin) == "OUTPUT"]
    return connections[pins[0]] if len(pins) == 1 else None


def passing_inversion(cell):
    for pattern, inverts in PASSING:
        if pattern.match(cell):
            return inverts
    return None


def trace_chains(netlist, directions, chains):
    """Trace each chain and the clock of each flop. A chain on two clocks is broken, as there are no
    lockup latches."""
    loads = find_loads(netlist, directions)
    drivers = find_drivers(netlist, directions)
    scan_outputs = {netlist.resolve(f"scan_out[{chain}]"): f"scan_out[{chain}]" for chain in chains}

    def next_stops(net):
        # Every scan input or output port reached through buffers and inverters, with its inversion
        found = []
        frontier = [(netlist.resolve(net), False, 0)]
        seen = set()
        while frontier:
            net, inverted, depth = frontier.pop()
            if net in seen or depth > 8:
                continue
            seen.add(net)
            if net in scan_outputs:
                found.append(("port", scan_outputs[net], inverted))
            for name, cell, pin in loads.get(net, []):
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", name, inverted))
                    continue
                for pattern, inverts in PASSING:
                    if pattern.match(cell):
                        out = output_net(directions, cell, netlist.instances[name][1])
                        if out:
                            frontier.append((netlist.resolve(out), inverted != inverts, depth + 1))
        return found

    traced = {}
    for chain in chains:
        flops = []
        inversions = 0
        problem = None
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                problem = f"after {where} the chain reaches {len(stops)} scan inputs or outputs"
                break
            kind, name, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problem = f"the chain ends on {name}"
                break
            if name in flops:
                problem = f"the chain loops at {name}"
                break
            flops.append(name)
            inversions += 1
            cell, connections = netlist.instances[name]
            net = connections.get("QN")
            if net is None:
                problem = f"{name} has no QN net"
                break
        clocks = defaultdict(list)
        for name in flops:
            root, fault = clock_root(netlist, drivers, netlist.instances[name][1].get("CLK"))
            if fault and not problem:
                problem = f"{name}: {fault}"
            clocks[root].append(name)
        clock = None
        if len(clocks) == 1 and None not in clocks:
            clock = next(iter(clocks))
        elif len(clocks) > 1 and not problem:
            problem = "the chain crosses clocks: " + ", ".join(
                f"{len(names)} flops on {root or 'no clock'} from {names[0]}" for root, names in clocks.items())
        traced[chain] = {"flops": flops, "inverting": inversions % 2 == 1, "problem": problem, "clock": clock}
    return traced


def trace_links(netlist, directions, partition):
    """Check that each partition scan pin reaches its top port through buffers and inverters alone.

    With n chains in each partition, top chain n * p + k is chain k of u_port<p>. A branch to any
    other pin is a fault."""
    loads = find_loads(netlist, directions)
    for name, (direction, _) in netlist.ports.items():
        if direction != "output":
            continue
        for bit in netlist.bits[name]:
            loads[netlist.resolve(bit)].append(("", "port", bit))
    per_partition = len([pin for pin in directions[partition] if pin.startswith("scan_in[")])
    instances = []
    for name, (cell, _) in netlist.instances.items():
        if cell == partition:
            number = re.search(r"(\d+)$", name)
            if not number:
                raise ValueError(f"partition instance {name} has no number")
            instances.append((int(number.group(1)), name))
    instances.sort()

    def follow(net, target):
        stages = 0
        inversions = 0
        for _ in range(64):
            net = netlist.resolve(net)
            reached = loads.get(net, [])
            if len(reached) != 1:
                where = ", ".join(f"{name}/{pin}" if name else pin for name, _, pin in reached[:3])
                return stages, inversions, f"net {net} has {len(reached)} loads" + (f" ({where})" if where else "")
            name, cell, pin = reached[0]
            if (name, pin) == target:
                return stages, inversions, None
            inverts = passing_inversion(cell)
            if inverts is None:
                return stages, inversions, f"net {net} goes to {name + '/' if name else ''}{pin} ({cell})"
            stages += 1
            inversions += inverts
            net = output_net(directions, cell, netlist.instances[name][1])
            if net is None:
                return stages, inversions, f"{name} ({cell}) has no output"
        return stages, inversions, "more than 64 stages"

    links = []
    for index, instance in instances:
        connections = netlist.instances[instance][1]
        for chain in range(per_partition):
            port = per_partition * index + chain
            inward = follow(f"scan_in[{port}]", (instance, f"scan_in[{chain}]"))
            source = connections.get(f"scan_out[{chain}]")
            if source is None:
                outward = (0, 0, f"{instance}/scan_out[{chain}] is unconnected")
            else:
                outward = follow(source, ("", f"scan_out[{port}]"))
            links.append({"port": port, "instance": instance, "chain": chain, "inward": inward, "outward": outward})
    return links


def read_manifest(path):
    # A chain's line reads chain NUMBER INPUT OUTPUT CLOCK FLOPS, and its flops follow one a line
    chains = {}
    clocks = {}
    current = None
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = []
            clocks[current] = words[4] if len(words) > 4 else None
        else:
            # The database escapes brackets in names, the netlist does not
            chains[current].append(line.strip().replace("\\", ""))
    return chains, clocks


def write_models(work, cells, platform, directions, black_boxes=()):
    """Write the cell models and the stand-ins for SRAMs and partitions."""
    kit = platform / "verilog" / "stdcell"
    if not kit.is_dir():
        kit = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
    files = []
    defined = set()
    for group in KIT_MODELS:
        source = next(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        text = source.read_text()
        files.append(source)
        defined |= set(re.findall(r"^module\s+(\w+)", text, flags=re.M))
        lvt = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        lvt = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", lvt)
        copy = work / source.name.replace("RVT", "LVT")
        copy.write_text(lvt)
        files.append(copy)
        defined |= set(re.findall(r"^module\s+(\w+)", lvt, flags=re.M))

    own = ["`timescale 1ns/10ps\n"]
    missing = []
    for cell in sorted(cells):
        if cell in defined:
            continue
        model = next((text for pattern, text in SEQUENTIAL.items() if pattern.match(cell)), None)
        if model:
            own.append(model.format(name=cell))
        elif cell.startswith("fakeram") or cell in black_boxes:
            own.append(stand_in(cell, directions[cell]))
        else:
            missing.append(cell)
    path = work / "own_models.v"
    path.write_text("\n".join(own))
    files.append(path)
    return files, missing


def stand_in(cell, pins):
    # Hold the outputs low, since SRAMs hold no scan state and partitions shift on their own netlist
    buses = defaultdict(lambda: [None, 0])
    for pin, direction in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        if direction not in ("INPUT", "OUTPUT"):
            continue
        buses[name][0] = direction
        if bit is not None:
            buses[name][1] = max(buses[name][1], bit + 1)
    lines = [f"module {cell} ({', '.join(buses)});"]
    for name, (direction, width) in buses.items():
        vector = f" [{width - 1}:0]" if width else ""
        lines.append(f"  {direction.lower()}{vector} {name};")
        if direction == "OUTPUT":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_bench(work, netlist, top, chains, passes):
    """Shift in passes, one per clock, with only that clock running and every other clock held low."""
    clocks = [name for name in netlist.ports if netlist.ports[name][0] == "input" and CLOCK.match(name)]
    connections = []
    for name, (direction, width) in netlist.ports.items():
        if direction == "output":
            connections.append(f".{name}({name})" if name == "scan_out" else f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clock_{name})")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name in HELD:
            connections.append(f".{name}(1'b{HELD[name]})")
        elif RESET.match(name):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'b0)")
    cycles = sum(count for _, _, count in passes)
    shifts = []
    for clock, offset, count in passes:
        shifts.append(f"""    $display("SHIFT {clock}");
    for (cycle = {offset}; cycle < {offset + count}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 clock_{clock} = 1'b1;
      #3 $display("OUT %0d %b", cycle, scan_out);
      #2 clock_{clock} = 1'b0;
    end""")
    registers = "\n".join(f"  reg clock_{name} = 1'b0;" for name in clocks)
    bench = work / "scan_shift_bench.v"
    bench.write_text(f"""`timescale 1ns/10ps
module scan_shift_bench;
{registers}
  reg [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {top} dut ({", ".join(connections)});

  initial begin
    $readmemb("{work / 'pattern.mem'}", pattern);
    #5;
{chr(10).join(shifts)}
    $finish;
  end
endmodule
""")
    return bench


def write_netlist(odb, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"""read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
""")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        raise RuntimeError(f"openroad could not write the netlist:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    source.add_argument("--netlist", type=Path, help="flat gate-level Verilog")
    parser.add_argument("--top", default="fhr_port")
    parser.add_argument("--chains", type=int, default=4, help="number of chains to shift")
    parser.add_argument("--first-chain", type=int, default=0, help="index of the first chain to shift")
    parser.add_argument("--partition", help="cell of the hardened partitions: kept as black boxes, links checked")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF beyond the platform's")
    parser.add_argument("--manifest", type=Path, help="chains as stitched, to compare with the netlist")
    parser.add_argument("--platform", type=Path, default=ROOT / "build" / "platform" / "asap7")
    parser.add_argument("--work", type=Path, help="scratch folder, by default build/scan_shift/TOP")
    parser.add_argument("--extra", type=int, default=128, help="bits shifted beyond the longest chain")
    args = parser.parse_args()
    chains = list(range(args.first_chain, args.first_chain + args.chains))

    if args.work is None:
        args.work = ROOT / "build" / "scan_shift" / args.top
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        log("FAIL: Icarus Verilog is not installed")
        return 1
    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)

    # Read the netlist and the pins of its cells
    try:
        netlist_path = write_netlist(args.odb.resolve(), args.work) if args.odb else args.netlist
        log(f"reading {netlist_path}")
        netlist = Netlist(netlist_path, args.top)
    except (OSError, ValueError, RuntimeError) as error:
        log(f"FAIL: {error}")
        return 1
    lefs = sorted((args.platform / "lef").glob("*.lef"))
    if not lefs:
        log(f"FAIL: no LEF in {args.platform / 'lef'}")
        return 1
    missing_lefs = [str(lef) for lef in args.lef if not lef.is_file()]
    if missing_lefs:
        log(f"FAIL: no file {', '.join(missing_lefs)}")
        return 1
    directions = read_pin_directions(lefs + args.lef)
    cells = {cell for cell, _ in netlist.instances.values()}
    unknown = sorted(cell for cell in cells if cell not in directions)
    if unknown:
        log(f"FAIL: no LEF for {', '.join(unknown)}")
        return 1
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF")}
    log(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops")
    width = netlist.ports.get("scan_in", (None, 0))[1]
    if width < chains[-1] + 1 or netlist.ports.get("scan_out", (None, 0))[1] != width:
        log(f"FAIL: {args.top} has no scan_in and scan_out ports for chains {chains[0]} to {chains[-1]}")
        return 1
    failures = 0

    # Check the partition links at the top's ports
    if args.partition:
        if args.partition not in cells:
            log(f"FAIL: no instance of {args.partition} in {args.top}")
            return 1
        log(f"checking the links between the top's scan ports and each {args.partition}")
        try:
            links = trace_links(netlist, directions, args.partition)
        except ValueError as error:
            log(f"FAIL: {error}")
            return 1
        broken = 0
        inverting = 0
        for link in links:
            port, instance, chain = link["port"], link["instance"], link["chain"]
            for (stages, inversions, problem), source, target in [
                    (link["inward"], f"scan_in[{port}]", f"{instance}/scan_in[{chain}]"),
                    (link["outward"], f"{instance}/scan_out[{chain}]", f"scan_out[{port}]")]:
                if problem:
                    log(f"link {source} -> {target}: FAIL, {problem}")
                    broken += 1
                else:
                    log(f"link {source} -> {target}: PASS, stages {stages}, inversions {inversions}")
                    inverting += inversions % 2
        log(f"{2 * len(links)} links checked: {broken} broken, {inverting} with an odd number of inversions")
        log(f"the chains inside each {args.partition} are shifted on the partition netlist by make port-scan-shift")
        failures += broken

    # Trace each chain through the netlist
    traced = trace_chains(netlist, directions, chains)
    on_chains = set()
    for chain, result in traced.items():
        on_chains |= set(result["flops"])
        log(f"chain {chain}: {len(result['flops'])} flops on {result['clock'] or 'no single clock'}, "
            f"{'inverting' if result['inverting'] else 'not inverting'}"
            + (f", broken: {result['problem']}" if result["problem"] else ""))
    off_chains = scan_flops - on_chains
    if off_chains:
        log(f"FAIL: {len(off_chains)} scan flops on no chain, such as {sorted(off_chains)[0]}")
        failures += 1
    stitched, stitched_clocks = read_manifest(args.manifest) if args.manifest else ({}, {})
    for chain, result in traced.items():
        if args.manifest and stitched.get(chain) != result["flops"]:
            log(f"FAIL: chain {chain} differs from {args.manifest} "
                f"({len(stitched.get(chain, []))} flops stitched, {len(result['flops'])} traced)")
            failures += 1
        if args.manifest and result["clock"] and stitched_clocks.get(chain) != result["clock"]:
            log(f"FAIL: chain {chain} is on {stitched_clocks.get(chain)} in {args.manifest}, "
                f"but the netlist clocks it by {result['clock']}")
            failures += 1

    # Shift each chain with the clock that the manifest gives it, or else with the one traced
    clock_ports = [name for name, (direction, _) in netlist.ports.items() if direction == "input" and CLOCK.match(name)]
    for chain, result in traced.items():
        result["shift_clock"] = stitched_clocks.get(chain) or result["clock"]
        if result["shift_clock"] and result["shift_clock"] not in clock_ports and not result["problem"]:
            result["problem"] = f"{args.top} has no clock port {result['shift_clock']}"

    # Build the models and the bench
    black_boxes = {args.partition} if args.partition else set()
    model_files, missing = write_models(args.work, cells, args.platform, directions, black_boxes)
    if missing:
        log(f"FAIL: no model for {', '.join(missing)}")
        return 1

    # Shift the chains of each clock in a separate pass, long enough for the longest of them
    passes = []
    offset = 0
    shifted = {chain: result for chain, result in traced.items() if result["shift_clock"] and not result["problem"]}
    for clock in dict.fromkeys(result["shift_clock"] for result in shifted.values()):
        count = max(len(result["flops"]) for result in shifted.values() if result["shift_clock"] == clock) + args.extra
        passes.append((clock, offset, count))
        on_clock = [str(chain) for chain, result in shifted.items() if result["shift_clock"] == clock]
        log(f"pass on {clock}: {count} cycles for chains {', '.join(on_clock)}")
        offset += count
    if not passes:
        log("FAIL: no chain can be shifted")
        return 1
    cycles = offset
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (args.work / "pattern.mem").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = write_bench(args.work, netlist, args.top, width, passes)

    # Compile and shift
    log(f"compiling with Icarus: {len(model_files)} model files")
    simulation = args.work / "scan_shift.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_bench",
                               str(bench), str(netlist_path), *map(str, model_files)],
                              capture_output=True, text=True)
    (args.work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        log(f"FAIL: Icarus could not compile, see {args.work / 'compile.log'}")
        print(compiled.stderr[-3000:])
        return 1
    log(f"shifting {cycles} cycles")
    run = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
    (args.work / "simulation.log").write_text(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "OUT":
            samples[int(words[1])] = words[2][::-1]
    if run.returncode != 0 or len(samples) != cycles:
        log(f"FAIL: the simulation stopped after {len(samples)} of {cycles} cycles, see {args.work / 'simulation.log'}")
        return 1

    # Compare each chain's output in its clock's pass with its input, delayed by the chain's length
    for chain, result in traced.items():
        length = len(result["flops"])
        stitched_length = f", {len(stitched.get(chain, []))} in the manifest" if args.manifest else ""
        if result["problem"] or length == 0:
            log(f"chain {chain}: FAIL, {result['problem'] or 'no flops'}")
            failures += 1
            continue
        mismatches = []
        for clock, offset, count in passes:
            if clock != result["shift_clock"]:
                continue
            for cycle in range(offset + length - 1, offset + count):
                wanted = pattern[cycle - length + 1][chain] ^ result["inverting"]
                seen = samples[cycle][chain]
                if seen != str(wanted):
                    mismatches.append((cycle - offset, wanted, seen))
            compared = count - length + 1
        if mismatches:
            cycle, wanted, seen = mismatches[0]
            log(f"chain {chain}: FAIL, {length} flops on {result['shift_clock']}{stitched_length}, "
                f"{len(mismatches)} of {compared} bits wrong, first at cycle {cycle}: {seen} for {wanted}")
            failures += 1
        else:
            log(f"chain {chain}: PASS, {length} flops on {result['shift_clock']}{stitched_length}, "
                f"{compared} bits out as shifted in")

    log("PASS" if failures == 0 else f"FAIL: {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
