#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and prove by simulation that each one shifts."""
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVORS = ("R", "L", "SL")
MACRO_MODELS = ("sim/itx_fault_pkg.sv", "sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv")
EXTRA_CYCLES = 64
CLOCK_HALF_PERIODS_NS = {"clk": 5, "hclk": 7}

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)|(\S)", re.S)


class ScanError(Exception):
    pass


# cell models

def model_files(platform):
    folder = Path(platform) / "verilog" / "stdcell"
    found = {}
    for group in CELL_GROUPS:
        matches = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(matches) != 1:
            raise ScanError(f"no single {group} model in {folder}")
        found[group] = matches[0]
    return found


def read_cells(text):
    cells = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        inputs, outputs = set(), set()
        for direction, names in re.findall(r"^\s*(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                           body, re.M):
            (inputs if direction == "input" else outputs).update(part.strip() for part in names.split(","))
        function = body.split("specify")[0]
        gates = re.findall(r"^\s*(\w+)\s*(?:#\S+\s*)?\(\s*(\w+)\s*,\s*([\w']+)\s*\)\s*;", function, re.M)
        kind = None
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
            primitive, output, source = gates[0]
            if output in outputs and source in inputs:
                kind = {"buf": "buffer", "not": "inverter"}.get(primitive)
        cells[name] = {"inputs": inputs, "outputs": outputs, "kind": kind}
    return cells


def read_macro(path):
    text = Path(path).read_text()
    name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    ports = re.findall(r"^\s*(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text, re.M)
    return name, {"inputs": {port for direction, port in ports if direction == "input"},
                  "outputs": {port for direction, port in ports if direction == "output"}, "kind": "macro"}


def write_models(platform, folder, clock_to_q_ps):
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    cells = {}
    for group, source in model_files(platform).items():
        text = source.read_text()

        # flops get a clock-to-output delay, so that data never changes in the same instant as a
        # clock edge and the result does not depend on the order of zero-delay events in the tree
        if group == "SEQ" and clock_to_q_ps > 0:
            delay = f"buf #({clock_to_q_ps / 1000:g}) (Q"
            text, count = re.subn(r"^\s*module\s+(?:DFF|SDF)\w*.*?^\s*endmodule",
                                  lambda match: match.group(0).replace("buf (Q", delay), text, flags=re.S | re.M)
            if count == 0 or text.count(delay) < count:
                raise ScanError(f"no clock-to-output delay could be set in {source.name}")
        for flavor in FLAVORS:
            copy = text if flavor == "R" else text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
            path = folder / f"{source.stem.replace('_RVT_', f'_{flavor}VT_')}.v"
            path.write_text(copy)
            paths.append(path)
            cells.update(read_cells(copy))
    return paths, cells


# netlist

def statements(text):
    statement = []
    for match in TOKEN.finditer(text):
        escaped, number, identifier, other = match.groups()
        if escaped:
            statement.append(("name", escaped[1:]))
        elif number:
            statement.append(("number", number))
        elif identifier:
            if identifier == "endmodule" and not statement:
                yield [("word", identifier)]
            else:
                statement.append(("name", identifier))
        elif other == ";":
            yield statement
            statement = []
        elif other:
            statement.append(("symbol", other))
    if statement:
        yield statement


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ScanError(f"netlist: statement ends early, expected {expected}")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise ScanError(f"netlist: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                return


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, reader):
        value = reader.peek()
        if value == ")":
            return []
        if value == "{":
            reader.take("{")
            nets = []
            while True:
                nets += self.expression(reader)
                if reader.take() == "}":
                    return nets
        kind, value = reader.tokens[reader.position]
        reader.take()
        if kind == "number":
            return [value]
        if reader.peek() == "[":
            reader.take("[")
            high = int(reader.take())
            low = high
            if reader.peek() == ":":
                reader.take(":")
                low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return self.bits(value)

    def declaration(self, reader):
        width = None
        if reader.peek() in ("logic", "wire", "reg"):
            reader.take()
        if reader.peek() == "[":
            reader.take("[")
            high = int(reader.take())
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            width = (high, low)
        names = []
        while reader.peek() is not None:
            name = reader.take()
            if name != ",":
                names.append(name)
                if width:
                    self.widths[name] = width
        return names

    def add(self, tokens):
        reader = Reader(tokens)
        first = reader.take()
        if first == "module":
            if self.module is not None:
                raise ScanError("netlist: more than one module, a flat netlist is expected")
            self.module = reader.take()
        elif first == "endmodule":
            pass
        elif first in ("input", "output", "inout"):
            for name in self.declaration(reader):
                self.ports[name] = first
        elif first in ("wire", "supply0", "supply1", "tri"):
            self.declaration(reader)
        elif first == "assign":
            target = self.expression(reader)
            reader.take("=")
            source = self.expression(reader)
            if len(target) != len(source):
                raise ScanError(f"netlist: assign of unequal widths to {target[0]}")
            self.aliases += zip(source, target)
        else:
            name = reader.take()
            if name == "#":
                reader.skip_group()
                name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                if reader.take() != ".":
                    raise ScanError(f"netlist: {name} is connected by position")
                pin = reader.take()
                reader.take("(")
                pins[pin] = self.expression(reader)
                reader.take(")")
            self.instances.append((first, name, pins))


def read_netlist(path):
    netlist = Netlist()
    for tokens in statements(Path(path).read_text()):
        if tokens:
            netlist.add(tokens)
    if netlist.module is None:
        raise ScanError(f"netlist: no module in {path}")
    return netlist


# chain tracing

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        missing = sorted({cell for cell, _, _ in netlist.instances if cell not in cells})
        if missing:
            raise ScanError(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")
        for index, (cell, _, pins) in enumerate(netlist.instances):
            outputs = cells[cell]["outputs"]
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = (index, pin)
                    else:
                        self.loads[net].append((index, pin))
        for source, target in netlist.aliases:
            self.driver[target] = ("alias", source)
            self.loads[source].append(("alias", target))
        self.scan_flops = {index for index, (cell, _, pins) in enumerate(netlist.instances)
                           if {"SI", "SE", "CLK"} <= cells[cell]["inputs"]}
        self.clock_cache = {}

    def name(self, index):
        return self.netlist.instances[index][1]

    def net(self, index, pin):
        nets = self.netlist.instances[index][2].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def pass_through(self, index):
        cell, _, pins = self.netlist.instances[index]
        kind = self.cells[cell]["kind"]
        if kind not in ("buffer", "inverter"):
            return None
        (source,) = self.cells[cell]["inputs"]
        (output,) = self.cells[cell]["outputs"]
        return source, self.net(index, output), int(kind == "inverter")

    def endpoints(self, net, parity=0, seen=None):
        # scan inputs and scan_out bits behind buffers and inverters
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port and self.netlist.ports.get("scan_out") == "output":
            found.append(("port", int(port.group(1)), parity))
        for index, pin in self.loads.get(net, []):
            if index == "alias":
                found += self.endpoints(pin, parity, seen)
            elif index in self.scan_flops and pin == "SI":
                found.append(("flop", index, parity))
            else:
                through = self.pass_through(index)
                if through and through[0] == pin and through[1]:
                    found += self.endpoints(through[1], parity ^ through[2], seen)
        return found

    def clock_of(self, net):
        # back through buffers, inverters and clock gates to a port
        start = net
        if start in self.clock_cache:
            return self.clock_cache[start]
        parity = 0
        for _ in range(1000):
            if self.netlist.ports.get(net) == "input":
                break
            driver = self.driver.get(net)
            if driver is None:
                net = None
                break
            index, pin = driver
            if index == "alias":
                net = pin
                continue
            cell = self.netlist.instances[index][0]
            through = self.pass_through(index)
            if through:
                net, parity = self.net(index, through[0]), parity ^ through[2]
            elif pin == "GCLK" and "CLK" in self.cells[cell]["inputs"]:
                net = self.net(index, "CLK")
            else:
                net = f"{cell} {self.name(index)}"
                break
        result = (net, parity)
        self.clock_cache[start] = result
        return result

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        if self.netlist.ports.get("scan_in") != "input" or net not in self.loads:
            raise ScanError(f"{net} is missing or unused")
        flops, parity, visited = [], 0, set()
        while True:
            found = self.endpoints(net)
            if not found:
                where = f"after flop {len(flops) - 1} ({self.name(flops[-1])})" if flops else "at scan_in"
                raise ScanError(f"stops {where}")
            if len(found) > 1:
                targets = ", ".join(f"scan_out[{target}]" if kind == "port" else self.name(target)
                                    for kind, target, _ in found[:4])
                raise ScanError(f"branches at net {net} to {targets}")
            kind, target, step = found[0]
            parity ^= step
            if kind == "port":
                if target != chain:
                    raise ScanError(f"ends at scan_out[{target}]")
                return flops, parity
            if target in visited:
                raise ScanError(f"loops back to {self.name(target)}")
            visited.add(target)
            flops.append(target)
            net = self.net(target, "QN")
            if net is None:
                raise ScanError(f"flop {self.name(target)} has no QN net")
            parity ^= 1


def trace_chains(design, count):
    chains, problems = {}, []
    owner = {}
    for chain in range(count):
        try:
            flops, parity = design.trace(chain)
        except ScanError as error:
            problems.append((chain, str(error)))
            continue
        clocks = {design.clock_of(design.net(index, "CLK")) for index in flops}
        shared = {owner[index] for index in flops if index in owner}
        for index in flops:
            owner[index] = chain
        if not flops:
            problems.append((chain, "holds no flop"))
        elif len(clocks) != 1:
            names = sorted(str(clock[0]) for clock in clocks)
            problems.append((chain, f"mixes clocks {' '.join(names[:4])}"))
        elif shared:
            problems.append((chain, f"shares flops with chain {min(shared)}"))
        else:
            clock, inverted = clocks.pop()
            if clock not in CLOCK_HALF_PERIODS_NS or inverted:
                problems.append((chain, f"is clocked from {'inverted ' if inverted else ''}{clock}"))
            else:
                chains[chain] = {"flops": flops, "parity": parity, "clock": clock}
    off_chain = sorted(design.scan_flops - set(owner))
    return chains, problems, off_chain


# testbench

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_testbench(path, netlist, chains, streams, breaks, design):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic hclk = 1'b0;")
    lines.append("  logic [15:0] scan_in = '0;")
    lines.append("  wire [15:0] scan_out;")
    lines.append("")
    lines += [f"  always #{half} {clock} = ~{clock};" for clock, half in CLOCK_HALF_PERIODS_NS.items()]
    lines.append("")

    held = {"clk": "clk", "hclk": "hclk", "rst_n": "1'b1", "hresetn": "1'b1", "test_mode": "1'b1",
            "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port, direction in netlist.ports.items():
        if port in held:
            connections.append(f".{port}({held[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    # planted break
    for chain, position, value in breaks:
        flop = design.name(chains[chain]["flops"][position])
        lines.append(f"  initial force dut.{escaped(flop)}.SI = 1'b{value};")
    if breaks:
        lines.append("")

    lines.append("  int finished = 0;")
    for chain, info in sorted(chains.items()):
        length = len(info["flops"])
        total = length + EXTRA_CYCLES
        stream = streams[chain]
        value = sum(bit << index for index, bit in enumerate(stream))
        lines += ["",
                  f"  localparam bit [{total - 1}:0] STREAM_{chain} = {total}'h{value:x};",
                  f"  int compared_{chain} = 0;",
                  f"  int mismatches_{chain} = 0;",
                  f"  int unknowns_{chain} = 0;",
                  f"  int first_error_{chain} = -1;",
                  "",
                  "  initial begin",
                  f"    for (int cycle = 0; cycle < {total}; cycle++) begin",
                  f"      @(negedge {info['clock']});",
                  f"      if (cycle >= {length}) begin",
                  f"        compared_{chain}++;",
                  f"        if ($isunknown(scan_out[{chain}])) begin",
                  f"          unknowns_{chain}++;",
                  f"          if (first_error_{chain} < 0) first_error_{chain} = cycle;",
                  f"        end else if (scan_out[{chain}] !== (STREAM_{chain}[cycle - {length}] ^ 1'b{info['parity']})) begin",
                  f"          mismatches_{chain}++;",
                  f"          if (first_error_{chain} < 0) first_error_{chain} = cycle;",
                  "        end",
                  "      end",
                  f"      scan_in[{chain}] = STREAM_{chain}[cycle];",
                  "    end",
                  f"    $display(\"SCAN_RESULT chain=%0d compared=%0d mismatches=%0d unknowns=%0d first=%0d\",",
                  f"             {chain}, compared_{chain}, mismatches_{chain}, unknowns_{chain}, first_error_{chain});",
                  "    finished++;",
                  "  end"]

    longest = max((len(info["flops"]) for info in chains.values()), default=0) + EXTRA_CYCLES
    limit = 2 * max(CLOCK_HALF_PERIODS_NS.values()) * (longest + 10)
    lines += ["",
              "  initial begin",
              f"    wait (finished == {len(chains)});",
              "    $display(\"SCAN_DONE\");",
              "    $finish;",
              "  end",
              "",
              "  initial begin",
              f"    #{limit};",
              "    $display(\"SCAN_TIMEOUT\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    Path(path).write_text("\n".join(lines))


def parse_results(log_text):
    results = {}
    for match in re.finditer(r"^SCAN_RESULT chain=(\d+) compared=(\d+) mismatches=(\d+) unknowns=(\d+) first=(-?\d+)",
                             log_text, re.M):
        chain, compared, mismatches, unknowns, first = map(int, match.groups())
        results[chain] = {"compared": compared, "mismatches": mismatches, "unknowns": unknowns, "first": first}
    return results, "SCAN_DONE" in log_text.splitlines()


def parse_break(text):
    match = re.fullmatch(r"(\d+):(\d+)(?::([01x]))?", text)
    if not match:
        raise argparse.ArgumentTypeError("expected CHAIN:INDEX or CHAIN:INDEX:VALUE")
    return int(match.group(1)), int(match.group(2)), match.group(3) or "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", default=str(ROOT / "build" / "scanshift"))
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SHIFT_SIMULATOR", ""),
                        help="command that runs FILE_LIST TOP (default from SCAN_SHIFT_SIMULATOR)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                          "platforms", "asap7")))
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock-to-q-ps", type=int, default=10)
    parser.add_argument("--break", dest="breaks", type=parse_break, action="append", default=[],
                        metavar="CHAIN:INDEX[:VALUE]",
                        help="force the scan input of flop INDEX (0 next to scan_in) to 0, 1 or x")
    arguments = parser.parse_args()

    failures = []
    try:
        failures = run(arguments)
    except ScanError as error:
        failures = [str(error)]
    if failures:
        print(f"scan shift: FAIL ({'; '.join(failures[:4])}{'; ...' if len(failures) > 4 else ''})")
        return 1
    print("scan shift: PASS")
    return 0


def run(arguments):
    out = Path(arguments.out).resolve()
    netlist_path = Path(arguments.netlist).resolve()
    if not netlist_path.is_file():
        raise ScanError(f"no netlist {arguments.netlist}")
    if not arguments.simulator:
        raise ScanError("no simulator command (--simulator or SCAN_SHIFT_SIMULATOR)")
    out.mkdir(parents=True, exist_ok=True)

    # models and structure
    started = time.time()
    model_paths, cells = write_models(arguments.platform, out / "models", arguments.clock_to_q_ps)
    for model in MACRO_MODELS[1:]:
        name, cell = read_macro(ROOT / model)
        cells[name] = cell
    netlist = read_netlist(netlist_path)
    design = Design(netlist, cells)
    chains, problems, off_chain = trace_chains(design, arguments.chains)
    print(f"netlist: {len(netlist.instances)} cells, {len(design.scan_flops)} scan flops, "
          f"{len(chains)} chains traced in {time.time() - started:.0f} s")

    failures = [f"chain {chain} {problem}" for chain, problem in problems]
    for chain, problem in problems:
        print(f"chain {chain:2d}: {problem}  FAIL")
    if off_chain:
        names = " ".join(design.name(index) for index in off_chain[:4])
        failures.append(f"{len(off_chain)} scan flops on no chain")
        print(f"scan flops on no chain: {len(off_chain)} ({names} ...)")
    for chain, position, _ in arguments.breaks:
        if chain not in chains or not 0 <= position < len(chains[chain]["flops"]):
            raise ScanError(f"break {chain}:{position} is not a flop of a traced chain")
    if not chains:
        return failures or ["no chain traced"]

    # testbench and run
    generator = random.Random(arguments.seed)
    streams = {chain: [generator.getrandbits(1) for _ in range(len(info["flops"]) + EXTRA_CYCLES)]
               for chain, info in chains.items()}
    testbench = out / "scan_shift_tb.sv"
    write_testbench(testbench, netlist, chains, streams, arguments.breaks, design)
    file_list = out / "files.f"
    sources = [*model_paths, *(ROOT / model for model in MACRO_MODELS), netlist_path, testbench]
    file_list.write_text("".join(f"{path}\n" for path in sources))

    log = out / "simulation.log"
    command = shlex.split(arguments.simulator) + [str(file_list), "scan_shift_tb"]
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    elapsed = time.time() - started
    text = log.read_text(errors="replace")
    results, done = parse_results(text)
    print(f"simulation: exit {status}, {elapsed:.0f} s, log {log}")
    if status != 0:
        failures.append(f"simulator exit {status}")
    if not done:
        failures.append("timeout" if "SCAN_TIMEOUT" in text else "no end of run in the log")

    for chain, info in sorted(chains.items()):
        length = len(info["flops"])
        result = results.get(chain)
        line = (f"chain {chain:2d}: {length:4d} flops, {info['clock']:4s}, "
                f"{'inverting' if info['parity'] else 'non-inverting':13s}")
        if result is None:
            failures.append(f"chain {chain} no result")
            print(f"{line}  no result  FAIL")
            continue
        good = (result["compared"] == EXTRA_CYCLES and result["mismatches"] == 0 and result["unknowns"] == 0)
        print(f"{line}  compared {result['compared']}, mismatches {result['mismatches']}, "
              f"unknown {result['unknowns']}"
              + ("" if result["first"] < 0 else f", first at cycle {result['first']}")
              + f"  {'PASS' if good else 'FAIL'}")
        if not good:
            failures.append(f"chain {chain} {result['mismatches']} mismatches, {result['unknowns']} unknown"
                            if result["compared"] == EXTRA_CYCLES else f"chain {chain} compared {result['compared']}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
