#!/usr/bin/env python3
"""Scan chains of the routed netlist: trace, shift testbench, report and faults."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
OTHER_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
KIT_CELL = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\S",
    re.S,
)


class NetlistError(Exception):
    pass


# netlist reader

class Netlist:
    """One flat module: ports, vectors, instances and the driver of every bit."""

    def __init__(self, path):
        self.path = Path(path)
        self.name = None
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        try:
            self._parse(self.path.read_text())
        except IndexError:
            raise NetlistError("the netlist ends inside a statement") from None

    def _parse(self, text):
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        count = len(tokens)
        position = 0
        modules = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise NetlistError(f"expected '{value}', found '{tokens[position]}' (token {position})")
            position += 1

        while position < count:
            token = tokens[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("more than one module: the netlist must be flat")
                self.name = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                for name in names:
                    if bounds:
                        self.ranges[name] = bounds
                    if token == "input":
                        self.inputs.append(name)
                    elif token == "output":
                        self.outputs.append(name)
            elif token == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left = self._bits(tokens[position + 1:equal])
                right = self._bits(tokens[equal + 1:end])
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
                position = end + 1
            else:
                master = token
                name = tokens[position + 1]
                position += 2
                if name == "#":
                    raise NetlistError(f"parameters on instance of {master} are not expected")
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    start = position
                    depth = 1
                    while depth:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                        position += 1
                    pins[pin] = self._bits(tokens[start:position - 1])
                position += 1
                expect(";")
                self.instances.append((master, name, pins))
        if self.name is None:
            raise NetlistError("no module found")

    def _bits(self, expression):
        """Bits of a connection, most significant first; constants as 1'b0 or 1'b1."""
        if not expression:
            return []
        if expression[0] == "{":
            bits = []
            parts = []
            depth = 0
            current = []
            for token in expression[1:-1]:
                if token in "{[":
                    depth += 1
                elif token in "}]":
                    depth -= 1
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            for part in parts:
                bits.extend(self._bits(part))
            return bits
        head = expression[0]
        if "'" in head:
            return [f"const:{head}"]
        if len(expression) == 4 and expression[1] == "[":
            return [f"{head}[{int(expression[2])}]"]
        if len(expression) == 6 and expression[1] == "[" and expression[3] == ":":
            return self._expand(head, (int(expression[2]), int(expression[4])))
        if len(expression) == 1:
            if head in self.ranges:
                return self._expand(head, self.ranges[head])
            return [head]
        raise NetlistError("connection not understood: " + " ".join(expression))

    @staticmethod
    def _expand(name, bounds):
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, names):
        bits = []
        for name in names:
            bits.extend(self._expand(name, self.ranges[name]) if name in self.ranges else [name])
        return bits


# cell models

MODULE_BLOCK = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.S | re.M)
PRIMITIVE_BLOCK = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
OUTPUT_DECLARATION = re.compile(
    r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:signed)?\s*(?:\[[^\]]*\])?\s*"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)"
)


def read_models(kit_dir, own_dir):
    """Module texts and output pins of the kit's models, and the team's own."""
    kit = {}
    primitives = {"": ""}
    for path in sorted(Path(kit_dir).glob("*.v")):
        text = path.read_text()
        # The copy for the run keeps the kit's license notice.
        if not primitives[""] and "License" in text[:2000]:
            notice = []
            for line in text.splitlines():
                if not line.startswith("//"):
                    break
                notice.append(line)
            primitives[""] = "\n".join(notice)
        for match in PRIMITIVE_BLOCK.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE_BLOCK.finditer(text):
            kit.setdefault(match.group(1), match.group(0))
    own = {}
    for path in sorted(Path(own_dir).glob("*.v")):
        for match in MODULE_BLOCK.finditer(path.read_text()):
            own[match.group(1)] = (path, match.group(0))
    return kit, primitives, own


def output_pins(text):
    pins = set()
    for match in OUTPUT_DECLARATION.finditer(text):
        pins.update(name.strip() for name in match.group(1).split(","))
    return pins


def kit_source(master, kit):
    """The kit holds typical RVT models only, and the L and SL twins behave alike."""
    if master in kit:
        return kit[master]
    match = KIT_CELL.match(master)
    if match:
        twin = match.group(1) + "R"
        if twin in kit:
            return re.sub(r"^module\s+" + re.escape(twin) + r"\b", "module " + master, kit[twin], count=1)
    return None


# chain tracing

def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*([A-Z_]+)\s*:?=\s*(\S.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Tracer:
    def __init__(self, netlist, outputs_of):
        self.netlist = netlist
        self.driver = {}
        for index, (master, name, pins) in enumerate(netlist.instances):
            outputs = outputs_of(master)
            for pin, bits in pins.items():
                if pin in outputs:
                    for bit in bits:
                        if bit.startswith("const:"):
                            continue
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.driver[bit] = (index, pin)
        for bit in netlist.port_bits(netlist.inputs):
            self.driver[bit] = ("port", bit)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)

    def pin(self, index, name):
        bits = self.netlist.instances[index][2].get(name)
        if not bits:
            return None
        return bits[0]

    def clock_root(self, bit):
        """Port behind a clock pin, and the inversions on the way."""
        inversions = 0
        for _ in range(256):
            if bit is None or bit.startswith("const:"):
                return None, inversions
            source = self.driver.get(bit)
            if source is None:
                return None, inversions
            if source[0] == "port":
                return source[1], inversions
            if source[0] == "assign":
                bit = source[1]
                continue
            master = self.netlist.instances[source[0]][0]
            if CLOCK_GATE.match(master):
                bit = self.pin(source[0], "CLK")
            elif BUFFER.match(master):
                bit = self.pin(source[0], "A")
            elif INVERTER.match(master):
                inversions += 1
                bit = self.pin(source[0], "A")
            else:
                return None, inversions
        return None, inversions

    def chain(self, index):
        """Walk back from scan_out[index] to a scan input through flops, latches and buffers."""
        flops = []
        seen = set()
        inversions = 0
        buffers = 0
        inverters = 0
        latches = 0
        bit = f"scan_out[{index}]"
        problem = None
        start = None
        for _ in range(100000):
            source = self.driver.get(bit)
            if source is None:
                problem = f"net {bit} has no driver"
                break
            if source[0] == "port":
                start = source[1]
                break
            if source[0] == "assign":
                bit = source[1]
                continue
            master, name, _ = self.netlist.instances[source[0]]
            if SCAN_FLOP.match(master) and source[1] == "QN":
                if source[0] in seen:
                    problem = f"passes flop {name} twice"
                    break
                if master.startswith("SDFL"):
                    problem = f"falling-edge scan flop {name}"
                    break
                seen.add(source[0])
                flops.append(source[0])
                inversions += 1
                bit = self.pin(source[0], "SI")
            elif LATCH.match(master) and source[1] == "Q":
                latches += 1
                bit = self.pin(source[0], "D")
            elif BUFFER.match(master):
                buffers += 1
                bit = self.pin(source[0], "A")
            elif INVERTER.match(master):
                inverters += 1
                inversions += 1
                bit = self.pin(source[0], "A")
            else:
                problem = f"meets {master} {name} at pin {source[1]}"
                break
            if bit is None or bit.startswith("const:"):
                problem = f"ends on an unconnected or constant pin of {name}"
                break
        else:
            problem = "does not end"
        if problem is None and start != f"scan_in[{index}]":
            problem = f"starts at port {start}"
        flops.reverse()
        clocks = set()
        inverted_clocks = []
        for flop in flops:
            root, clock_inversions = self.clock_root(self.pin(flop, "CLK"))
            clocks.add(root or "none")
            if clock_inversions % 2:
                inverted_clocks.append(self.netlist.instances[flop][1])
        if problem is None and len(clocks) > 1:
            problem = "mixes clocks " + ", ".join(sorted(clocks))
        if problem is None and inverted_clocks:
            problem = f"{len(inverted_clocks)} flops on an inverted clock, first {inverted_clocks[0]}"
        return {
            "index": index,
            "flops": flops,
            "clock": clocks.pop() if len(clocks) == 1 else "mixed",
            "inversions": inversions,
            "buffers": buffers,
            "inverters": inverters,
            "latches": latches,
            "problem": problem,
        }


def trace(netlist_path, config_path, kit_dir, own_dir):
    netlist = Netlist(netlist_path)
    kit, primitives, own = read_models(kit_dir, own_dir)
    masters = sorted({master for master, _, _ in netlist.instances})
    sources = {}
    missing = []
    for master in masters:
        if master in own:
            sources[master] = ("own", own[master][0])
        else:
            text = kit_source(master, kit)
            if text is None:
                missing.append(master)
            else:
                sources[master] = ("kit", text)
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing))

    outputs = {}
    for master, (kind, source) in sources.items():
        text = own[master][1] if kind == "own" else source
        outputs[master] = output_pins(text)

    tracer = Tracer(netlist, outputs.__getitem__)
    settings = read_config(config_path)
    core_chains = int(settings["SCAN_CORE_CHAINS"])
    fabric_chains = int(settings["SCAN_FAB_CHAINS"])
    limit = int(settings["SCAN_MAX_CHAIN"])

    problems = []
    scan_in = netlist.port_bits(["scan_in"]) if "scan_in" in netlist.inputs else []
    scan_out = netlist.port_bits(["scan_out"]) if "scan_out" in netlist.outputs else []
    if len(scan_in) != core_chains + fabric_chains or len(scan_out) != len(scan_in):
        problems.append(
            f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs, "
            f"the flow asks for {core_chains} core and {fabric_chains} fabric chains"
        )

    chains = [tracer.chain(index) for index in range(len(scan_out))]
    owner = {}
    for chain in chains:
        expected = "core_clk" if chain["index"] < core_chains else "fab_clk"
        if chain["problem"] is None and chain["clock"] != expected:
            chain["problem"] = f"clocked by {chain['clock']}, expected {expected}"
        if chain["problem"] is None and len(chain["flops"]) > limit:
            chain["problem"] = f"{len(chain['flops'])} flops, over {limit}"
        if chain["problem"] is None and not chain["flops"]:
            chain["problem"] = "holds no flop"
        for flop in chain["flops"]:
            if flop in owner:
                problems.append(
                    f"flop {netlist.instances[flop][1]} is on chains {owner[flop]} and {chain['index']}"
                )
            owner[flop] = chain["index"]

    # Spare flops stay off the chains by design; one that a chain reaches is a fault.
    # A spare flop that an ECO uses (listed in SCAN_SPARES_USED) is a scan flop.
    spare_prefix = settings.get("SPARE_PREFIX", "")
    used = set()
    if os.environ.get("SCAN_SPARES_USED"):
        used = {line.split()[0] for line in open(os.environ["SCAN_SPARES_USED"])
                if line.strip() and not line.startswith("#")}
    spare_flops = [index for index, (master, name, _) in enumerate(netlist.instances)
                   if spare_prefix and name.startswith(spare_prefix) and SCAN_FLOP.match(master)
                   and name not in used]
    for index in spare_flops:
        if index in owner:
            problems.append(f"spare flop {netlist.instances[index][1]} is on chain {owner[index]}")
    scan_flops = [index for index, (master, name, _) in enumerate(netlist.instances)
                  if SCAN_FLOP.match(master) and index not in spare_flops]
    other_flops = [index for index, (master, _, _) in enumerate(netlist.instances) if OTHER_FLOP.match(master)]
    orphans = [index for index in scan_flops if index not in owner]
    if orphans:
        names = ", ".join(netlist.instances[index][1] for index in orphans[:3])
        problems.append(f"{len(orphans)} scan flops on no chain (first {names})")

    return netlist, tracer, chains, problems, {
        "scan_flops": len(scan_flops),
        "spare_flops": len(spare_flops),
        "other_flops": len(other_flops),
        "other_flop_names": [netlist.instances[index][1] for index in other_flops],
        "sources": sources,
        "primitives": primitives,
        "own": own,
        "limit": limit,
    }


# testbench and file list

def write_cells(path, masters, sources, primitives):
    lines = ["// Generated by tools/scan_shift/chains.py from the PDK's cell models, for one run"]
    lines.extend([primitives[""], "`timescale 1ns/10ps"])
    lines.extend(text for name, text in primitives.items() if name)
    for master in masters:
        kind, source = sources[master]
        if kind == "kit":
            lines.extend(["`celldefine", source, "`endcelldefine"])
    path.write_text("\n".join(lines) + "\n")


def write_testbench(path, chains, port_names):
    count = len(chains)
    lengths = [len(chain["flops"]) for chain in chains]
    simulated = [chain["problem"] is None for chain in chains]
    longest = {
        domain: max([lengths[i] for i in range(count) if simulated[i] and chains[i]["clock"] == domain] or [0])
        for domain in ("core_clk", "fab_clk")
    }
    # Random bits fill every chain twice over, then the alternating flush fills it
    # once more, and the run goes on until the longest chain has unloaded both.
    random_bits = {domain: 2 * longest[domain] + 20 for domain in longest}
    alternating_bits = {domain: longest[domain] + 20 for domain in longest}
    edges = {domain: random_bits[domain] + alternating_bits[domain] + longest[domain] - 1 for domain in longest}

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    inputs = port_names["inputs"]
    tied = [name for name in inputs if name not in ("core_clk", "fab_clk", "core_rst_n", "fab_rst_n",
                                                     "scan_en", "test_mode", "scan_in")]
    connections = ",\n".join(f"    .{name}({name})" for name in inputs + port_names["outputs"])
    def wire(name, value=""):
        width = port_names["widths"].get(name)
        return f"  wire {width + ' ' if width else ''}{name}{value};"

    declarations = "\n".join(wire(name) for name in port_names["outputs"] if name != "scan_out")
    ties = "\n".join(wire(name, " = '0") for name in tied)
    text = f"""// Generated by tools/scan_shift/chains.py for one run of the scan shift check
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = {array(lengths)};
  localparam bit INVERT [CHAINS] = {array([chain["inversions"] % 2 for chain in chains])};
  localparam bit FABRIC [CHAINS] = {array([int(chain["clock"] == "fab_clk") for chain in chains])};
  localparam bit CHECKED [CHAINS] = {array([int(value) for value in simulated])};
  localparam int CORE_RANDOM = {random_bits["core_clk"]};
  localparam int CORE_EDGES = {edges["core_clk"]};
  localparam int FABRIC_RANDOM = {random_bits["fab_clk"]};
  localparam int FABRIC_EDGES = {edges["fab_clk"]};
  localparam int MOST_EDGES = {max(edges.values())};

  reg core_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fab_rst_n = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
{declarations}
{ties}

  bts dut (
{connections}
  );

  // 100 MHz shift on both clocks, fabric a quarter period behind
  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 fab_clk = ~fab_clk;
  end

  // patterns
  bit stream [CHAINS][MOST_EDGES + 1];
  int compared [CHAINS];
  int random_compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] lfsr;
      int random_bits;
      lfsr = 32'h9E3779B9 ^ (chain * 32'h01000193 + 1);
      random_bits = FABRIC[chain] ? FABRIC_RANDOM : CORE_RANDOM;
      for (int bit_index = 0; bit_index <= MOST_EDGES; bit_index++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        stream[chain][bit_index] = bit_index < random_bits ? lfsr[0] : bit_index[0];
      end
      compared[chain] = 0;
      random_compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  // Each pass waits for the falling edge, checks what the last rising edge
  // shifted out and then presents the next bit. A chain of L flops shows bit k
  // after edge k + L - 1.
  task automatic shift(input bit fabric, input int edges, input int random_bits);
    for (int done = 0; done <= edges; done++) begin
      if (fabric)
        @(negedge fab_clk);
      else
        @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (FABRIC[chain] != fabric || !CHECKED[chain])
          continue;
        if (done >= LENGTH[chain]) begin
          logic expected;
          expected = stream[chain][done - LENGTH[chain]] ^ INVERT[chain];
          compared[chain]++;
          if (done - LENGTH[chain] < random_bits)
            random_compared[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
            unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = done - LENGTH[chain];
            mismatches[chain]++;
          end
        end
        if (done < edges)
          scan_in[chain] = stream[chain][done];
      end
    end
  endtask

  initial begin
    // resets asserted at power-up, then released and held inactive
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    fork
      shift(1'b0, CORE_EDGES, CORE_RANDOM);
      shift(1'b1, FABRIC_EDGES, FABRIC_RANDOM);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHECKED[chain])
        $display("SHIFT chain %0d compared %0d random %0d alternating %0d mismatches %0d unknown %0d first %0d",
                 chain, compared[chain], random_compared[chain], compared[chain] - random_compared[chain],
                 mismatches[chain], unknown[chain], first_mismatch[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

  initial begin
    #((MOST_EDGES + 40) * 12ns);
    $display("SHIFT TIMEOUT");
    $finish;
  end

endmodule
"""
    path.write_text(text)
    return edges


def port_declarations(netlist):
    widths = {}
    for name in netlist.inputs + netlist.outputs:
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            widths[name] = f"[{high}:{low}]"
    return {"inputs": netlist.inputs, "outputs": netlist.outputs, "widths": widths}


def command_trace(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist, tracer, chains, problems, extra = trace(
            arguments.netlist, arguments.config, arguments.kit, arguments.models
        )
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"trace failed: {error}")
        return 2

    masters = sorted({master for master, _, _ in netlist.instances})
    write_cells(work / "cells.v", masters, extra["sources"], extra["primitives"])
    own_files = sorted({str(Path(extra["own"][master][0]).resolve()) for master in masters if master in extra["own"]})
    edges = write_testbench(work / "scan_shift_tb.sv", chains, port_declarations(netlist))
    (work / "files.f").write_text(
        "\n".join([str(work / "cells.v")] + own_files + [str(Path(arguments.netlist).resolve()),
                                                          str(work / "scan_shift_tb.sv")]) + "\n"
    )

    summary = {
        "netlist": str(arguments.netlist),
        "scan_flops": extra["scan_flops"],
        "spare_flops": extra["spare_flops"],
        "other_flops": extra["other_flops"],
        "other_flop_names": extra["other_flop_names"],
        "limit": extra["limit"],
        "problems": problems,
        "edges": edges,
        "chains": [
            {
                "index": chain["index"],
                "length": len(chain["flops"]),
                "clock": chain["clock"],
                "inversions": chain["inversions"],
                "buffers": chain["buffers"],
                "inverters": chain["inverters"],
                "latches": chain["latches"],
                "problem": chain["problem"],
                "first": netlist.instances[chain["flops"][0]][1] if chain["flops"] else "",
                "last": netlist.instances[chain["flops"][-1]][1] if chain["flops"] else "",
            }
            for chain in chains
        ],
    }
    (work / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{len(netlist.instances)} instances, {extra['scan_flops']} scan flops, "
          f"{extra['spare_flops']} spare flops off the chains, "
          f"{extra['other_flops']} flops without scan, {len(chains)} chains traced")
    for chain in summary["chains"]:
        state = "ok" if chain["problem"] is None else chain["problem"]
        print(f"chain {chain['index']:2d} {chain['clock']:8s} {chain['length']:5d} flops "
              f"{chain['buffers']:3d} buffers {chain['inverters']:3d} inverters {chain['latches']:2d} latches: {state}")
    for problem in problems:
        print(f"problem: {problem}")
    return 0


# report

SHIFT_LINE = re.compile(
    r"^SHIFT chain (\d+) compared (\d+) random (\d+) alternating (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)$"
)


def command_report(arguments):
    summary = json.loads(Path(arguments.chains).read_text())
    log = Path(arguments.log).read_text().splitlines() if Path(arguments.log).exists() else []
    results = {}
    for line in log:
        match = SHIFT_LINE.match(line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = values[1:]
    finished = any(line.strip() == "SHIFT DONE" for line in log)
    failures = list(summary["problems"])
    if arguments.sim_status != 0:
        failures.append(f"the simulator ended with status {arguments.sim_status}")
    if not finished:
        failures.append("the shift simulation did not finish")

    lines = ["Scan shift simulation of the routed netlist"]
    lines.extend(arguments.note or [])
    lines.extend([
        f"{summary['scan_flops']} scan flops, {summary['other_flops']} flops without scan",
        "",
        f"{'chain':>5}  {'clock':8}  {'length':>6}  {'inversions':>10}  {'polarity':10}  "
        f"{'compared':>8}  {'random':>6}  {'flush':>5}  {'errors':>6}  result",
    ])
    for chain in summary["chains"]:
        index = chain["index"]
        length = chain["length"]
        polarity = "inverting" if chain["inversions"] % 2 else "true"
        compared = random_bits = flush = errors = 0
        note = chain["problem"]
        if note is None:
            if index not in results:
                note = "no simulation result"
            else:
                compared, random_bits, flush, errors, unknown, first = results[index]
                if errors:
                    note = f"{errors} bits wrong ({unknown} unknown), first at bit {first}"
                elif random_bits < 2 * length + 20 or flush < length:
                    note = "too few bits compared"
        result = "PASS" if note is None else "FAIL"
        if note is not None:
            failures.append(f"chain {index}: {note}")
        lines.append(
            f"{index:>5}  {chain['clock']:8}  {length:>6}  {chain['inversions']:>10}  {polarity:10}  "
            f"{compared:>8}  {random_bits:>6}  {flush:>5}  {errors:>6}  {result}"
            + (f"  {note}" if note else "")
        )
    lines.append("")
    ending = [f"failure: {failure}" for failure in failures]
    ending.append("SCAN SHIFT PASS" if not failures else "SCAN SHIFT FAIL")

    # The flops left out of the chains go to the file only, for review.
    left_out = ["Flops without scan:"] + [f"  {name}" for name in summary["other_flop_names"]] + [""]
    Path(arguments.out).write_text("\n".join(lines + left_out + ending) + "\n")
    sys.stdout.write("\n".join(lines + ending) + "\n")
    return 0 if not failures else 1


# faults for the check of the check

def command_break(arguments):
    netlist, tracer, chains, problems, extra = trace(
        arguments.netlist, arguments.config, arguments.kit, arguments.models
    )
    chain = chains[arguments.chain]
    if chain["problem"] is not None or len(chain["flops"]) < 12:
        print(f"chain {arguments.chain} is not whole, so it can't be broken on purpose")
        return 2
    middle = chain["flops"][len(chain["flops"]) // 2]
    name = netlist.instances[middle][1]
    if arguments.kind == "scan-in":
        # Five stages downstream, so the chain closes a loop and loses its first half.
        other = chain["flops"][len(chain["flops"]) // 2 + 5]
        pin = "SI"
        value = tracer.pin(other, "QN")
        message = f"SI of {name} now takes QN of {netlist.instances[other][1]}"
    else:
        pin = "SE"
        value = "const:1'b0"
        message = f"SE of {name} now tied low"
    text = Path(arguments.netlist).read_text()
    text = replace_pin(text, name, pin, value[len("const:"):] if value.startswith("const:") else value)
    Path(arguments.out).write_text(text)
    print(message)
    return 0


def replace_pin(text, instance, pin, net):
    """Swap one pin's net in the netlist text, keeping everything else as written."""
    written = instance + " " if instance.startswith("\\") else instance
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
    if match is None:
        raise NetlistError(f"instance {instance} not found in the text")
    pin_match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, match.end())
    end = text.index(";", match.end())
    if pin_match is None or pin_match.start() > end:
        raise NetlistError(f"pin {pin} of {instance} not found in the text")
    position = pin_match.end()
    depth = 1
    while depth:
        character = text[position]
        if character == "\\":
            while not text[position].isspace():
                position += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    replacement = net + " " if net.startswith("\\") else net
    return text[:pin_match.end()] + replacement + text[position - 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    tracing = commands.add_parser("trace", help="trace the chains and write the testbench")
    tracing.add_argument("netlist")
    tracing.add_argument("--config", required=True)
    tracing.add_argument("--kit", required=True, help="folder of the PDK's Verilog cell models")
    tracing.add_argument("--models", required=True, help="folder of the team's own models")
    tracing.add_argument("--work", required=True)

    reporting = commands.add_parser("report", help="merge the trace and the simulation into the report")
    reporting.add_argument("--chains", required=True)
    reporting.add_argument("--log", required=True)
    reporting.add_argument("--sim-status", type=int, required=True)
    reporting.add_argument("--note", action="append")
    reporting.add_argument("--out", required=True)

    breaking = commands.add_parser("break", help="write a copy of the netlist with one chain broken")
    breaking.add_argument("netlist")
    breaking.add_argument("--chain", type=int, required=True)
    breaking.add_argument("--kind", choices=["scan-in", "enable"], required=True)
    breaking.add_argument("--config", required=True)
    breaking.add_argument("--kit", required=True)
    breaking.add_argument("--models", required=True)
    breaking.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handlers = {"trace": command_trace, "report": command_report, "break": command_break}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
