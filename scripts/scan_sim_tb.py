#!/usr/bin/env python3
"""Scan shift testbench from a gate netlist."""
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
CHECKED_BITS = 512
MARKER_BITS = 64
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
PART_ORDER = ["u_part0", "u_part1", "u_part2", "u_part3", "own"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},;.=:\[\]]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []
        self.kind = "module"


def read_models(path):
    """Port directions and widths of every module in a model file."""
    models = {}
    module = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            module = Module(match.group(1))
            module.kind = "cell"
            models[module.name] = module
            continue
        if module is not None and re.match(r"\s*always\b", line):
            module.kind = "sequential"
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;", line)
        if match and module is not None:
            name = match.group(5)
            module.ports.append(name)
            module.direction[name] = match.group(1)
            if match.group(2):
                module.width[name] = (int(match.group(3)), int(match.group(4)))
    return models


def read_lef_macro(path, name):
    """Stub module of an SRAM macro from its LEF pins."""
    module = Module(name)
    bits = defaultdict(list)
    text = open(path).read()
    body = re.search(rf"MACRO\s+{re.escape(name)}\b(.*?)END\s+{re.escape(name)}\b", text, re.S)
    if not body:
        sys.exit(f"scan_sim_tb: no macro {name} in {path}")
    for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body.group(1), re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        base = match.group(1) if match else pin
        if base not in module.direction:
            module.ports.append(base)
            module.direction[base] = direction.group(1).lower() if direction else "input"
        if match:
            bits[base].append(int(match.group(2)))
    for base, indices in bits.items():
        module.width[base] = (max(indices), min(indices))
    return module


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path):
    """Modules of a flat structural netlist as written by OpenROAD."""
    modules = {}
    stream = tokens(path)
    position = 0
    module = None

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def expect(value):
        token = take()
        if token != value:
            sys.exit(f"scan_sim_tb: {path}: expected '{value}', read '{token}' near token {position}")

    def net():
        name = take()
        if stream[position:position + 3] and stream[position] == "[" and stream[position + 2] == "]" \
                and stream[position + 1].isdigit():
            name = f"{name}[{stream[position + 1]}]"
            take(), take(), take()
        return name

    def expression():
        if stream[position] == "{":
            take()
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if stream[position] == ")":
            return []
        return [net()]

    while position < len(stream):
        token = take()
        if token == "module":
            module = Module(take())
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            span = None
            if stream[position] == "[":
                take()
                high = int(take())
                expect(":")
                low = int(take())
                expect("]")
                span = (high, low)
            while True:
                name = take()
                if token != "wire":
                    module.ports.append(name)
                    module.direction[name] = token
                if span:
                    module.width[name] = span
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            module.aliases.append((left, right))
        elif module is not None:
            name = take()
            expect("(")
            pins = {}
            while stream[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                pins[pin] = expression()
                expect(")")
                if stream[position] == ",":
                    take()
            expect(")")
            expect(";")
            module.instances.append((token, name, pins))
    if module is not None:
        sys.exit(f"scan_sim_tb: {path} ends inside module {module.name}")
    return modules


class Level:
    """Connectivity of one netlist level, nets merged through assigns."""

    def __init__(self, module, models):
        self.module = module
        self.models = models
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = defaultdict(list)
        self.nets = {}
        for cell, name, pins in module.instances:
            model = models.get(cell)
            for pin, bits in pins.items():
                direction = model.direction.get(pin, "input") if model else "input"
                for pin_bit, net in self.pin_bits(model, pin, bits):
                    self.nets[name, pin_bit] = net
                    if direction != "output":
                        self.loads[self.find(net)].append((cell, name, pin_bit))
        self.outputs = {}
        for port in module.ports:
            if module.direction[port] != "output":
                continue
            for bit in self.port_bits(port):
                self.outputs[self.find(bit)] = bit

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[name] = root
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def port_bits(self, port):
        span = self.module.width.get(port)
        if not span:
            return [port]
        step = -1 if span[0] >= span[1] else 1
        return [f"{port}[{index}]" for index in range(span[0], span[1] + step, step)]

    @staticmethod
    def pin_bits(model, pin, bits):
        """Pairs of pin bit name and net, most significant bit first."""
        span = model.width.get(pin) if model else None
        if not span or len(bits) == 1 and span[0] == span[1]:
            return [(pin, bit) for bit in bits]
        step = -1 if span[0] >= span[1] else 1
        indices = list(range(span[0], span[1] + step, step))
        if len(indices) != len(bits):
            sys.exit(f"scan_sim_tb: pin {pin} of {model.name} has {len(indices)} bits, {len(bits)} connected")
        return [(f"{pin}[{index}]", bit) for index, bit in zip(indices, bits)]

    def next_stage(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        frontier = [(self.find(net), 0)]
        seen = set()
        while frontier:
            key, inversions = frontier.pop()
            if key in seen:
                continue
            seen.add(key)
            if self.outputs.get(key, "").startswith("scan_out["):
                found.append(("port", self.outputs[key], inversions))
            for cell, name, pin in self.loads.get(key, []):
                if SCAN_CELL.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell == "mps_part" and pin.startswith("scan_in["):
                    found.append(("part", (name, int(pin[8:-1])), inversions))
                elif pin == "A" and (PASS_CELL.match(cell) or INVERT_CELL.match(cell)):
                    output = self.instance_net(name, "Y")
                    if output:
                        frontier.append((self.find(output), inversions + bool(INVERT_CELL.match(cell))))
        return found

    def instance_net(self, name, pin):
        return self.nets.get((name, pin))


def trace(level, part_chains):
    """Follow every chain from scan_in to scan_out: stages, inversions, errors."""
    chains = []
    errors = []
    on_chain = defaultdict(int)
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        path = []
        broken = None
        while True:
            found = level.next_stage(net)
            if len(found) != 1:
                where = " and ".join(str(item[1]) for item in found) or "no scan input"
                broken = f"net {net} after {length} stages reaches {where}"
                break
            kind, target, extra = found[0]
            inversions += extra
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    broken = f"ends at {target}"
                break
            if kind == "flop":
                on_chain[target] += 1
                if on_chain[target] > 1:
                    broken = f"passes {target} twice"
                    break
                length += 1
                if path and path[-1][0] == "own":
                    path[-1][1] += 1
                else:
                    path.append(["own", 1])
                inversions += 1
                net = level.instance_net(target, "QN")
                if net is None:
                    broken = f"flop {target} has no QN net"
                    break
                continue
            instance, index = target
            if part_chains is None or part_chains[index] is None:
                broken = f"reaches {instance} chain {index}, which has no traced length"
                break
            if index != chain:
                broken = f"enters {instance} on chain {index}"
                break
            on_chain[instance + f" chain {index}"] += 1
            path.append([instance, part_chains[index][0]])
            length += part_chains[index][0]
            inversions += part_chains[index][1]
            net = level.instance_net(instance, f"scan_out[{index}]")
            if net is None:
                broken = f"{instance} scan_out[{index}] is open"
                break
        # Check the top's order: the partitions along the delay line, then its own flops
        order = [name for name, count in path]
        if not broken and part_chains is not None and order != PART_ORDER:
            broken = f"runs through {', '.join(order) or 'nothing'}, not {', '.join(PART_ORDER)}"
        if broken:
            errors.append(f"chain {chain}: {broken}")
            chains.append(None)
        else:
            chains.append((length, inversions % 2, [f"{name} {count}" for name, count in path]))
    flops = [name for cell, name, pins in level.module.instances if SCAN_CELL.match(cell)]
    missing = [name for name in flops if on_chain[name] == 0]
    if missing:
        errors.append(f"{len(missing)} of {len(flops)} scan flops on no chain, first {missing[0]}")
    parts = [name for cell, name, pins in level.module.instances if cell == "mps_part"]
    for name in parts:
        for index in range(CHAINS):
            if on_chain[f"{name} chain {index}"] != 1:
                errors.append(f"{name} chain {index} is passed {on_chain[f'{name} chain {index}']} times")
    return chains, errors, len(flops)


def scan_in_proof(level):
    """Proof that no setup path from scan_in is true while scan_en is 0.

    The partition's SDC declares setup from scan_in false in mode func. That
    holds if (1) every load reached from a scan_in port through
    combinational cells is the SI pin of a scan flop, a partition's scan_in
    or a scan_out port, and (2) the SE pin of every scan flop, and the
    scan_en pin of every partition, is driven from the scan_en port through
    buffers only. The scan flop's next state is then D whenever scan_en is
    0 (Liberty: next_state (!D * !SE) + (!D * !SI) + (SE * !SI) of IQN).
    """
    errors = []
    ends = 0
    for port in level.port_bits("scan_in"):
        frontier = [level.find(port)]
        seen = set()
        while frontier:
            key = frontier.pop()
            if key in seen:
                continue
            seen.add(key)
            output = level.outputs.get(key)
            if output is not None and not output.startswith("scan_out["):
                errors.append(f"{port} reaches output {output}")
            for cell, name, pin in level.loads.get(key, []):
                if SCAN_CELL.match(cell) and pin == "SI" or cell == "mps_part" and pin.startswith("scan_in["):
                    ends += 1
                    continue
                model = level.models.get(cell)
                if model is None or model.kind != "cell":
                    kind = "unknown" if model is None else model.kind
                    errors.append(f"{port} reaches {name}/{pin} of {kind} cell {cell}")
                    continue
                for out_pin in model.ports:
                    if model.direction[out_pin] != "output":
                        continue
                    net = level.instance_net(name, out_pin)
                    if net is not None:
                        frontier.append(level.find(net))
    enables = set()
    frontier = [level.find("scan_en")]
    seen = set()
    while frontier:
        key = frontier.pop()
        if key in seen:
            continue
        seen.add(key)
        for cell, name, pin in level.loads.get(key, []):
            if SCAN_CELL.match(cell) and pin == "SE" or cell == "mps_part" and pin == "scan_en":
                enables.add(name)
            elif pin == "A" and PASS_CELL.match(cell):
                net = level.instance_net(name, "Y")
                if net is not None:
                    frontier.append(level.find(net))
    selected = [name for cell, name, pins in level.module.instances
                if SCAN_CELL.match(cell) or cell == "mps_part"]
    free = [name for name in selected if name not in enables]
    if free:
        errors.append(f"{len(free)} of {len(selected)} scan flops and partitions take SE from elsewhere than "
                      f"scan_en through buffers, first {free[0]}")
    if ends == 0:
        errors.append("scan_in reaches no scan input")
    return ends, len(selected) - len(free), errors


def icg_model(name):
    return f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def stub_model(module):
    lines = [f"module {module.name} ("]
    declarations = []
    for port in module.ports:
        span = module.width.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        declarations.append(f"  {module.direction[port]} {width}{port}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for port in module.ports:
        if module.direction[port] == "output":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def extra_models(netlists, cells, lef_dir):
    """Clock gates, SRAM stubs and physical-only cells missing from the cell models."""
    text = []
    defined = set(cells)
    for module in netlists.values():
        defined.add(module.name)
    needed = {}
    for module in netlists.values():
        for cell, name, pins in module.instances:
            needed.setdefault(cell, pins)
    for cell in sorted(needed):
        if cell in defined:
            continue
        if CLOCK_GATE.match(cell):
            text.append(icg_model(cell))
        elif cell.startswith("fakeram"):
            stub = read_lef_macro(f"{lef_dir}/{cell}.lef", cell)
            cells[cell] = stub
            text.append(stub_model(stub))
        elif not needed[cell]:
            text.append(f"module {cell} ();\nendmodule\n")
        else:
            sys.exit(f"scan_sim_tb: no model for cell {cell}")
        defined.add(cell)
    return "".join(text)


def bench(top, chains, errors):
    """Testbench that shifts random bits through every chain and compares them."""
    cycles = max((chain[0] for chain in chains if chain), default=0) + CHECKED_BITS
    lengths = ", ".join(str(chain[0] if chain else 0) for chain in chains)
    inverts = ", ".join(str(chain[1] if chain else 0) for chain in chains)
    inputs = [port for port in top.ports if top.direction[port] == "input"
              and port not in ("clk", "scan_en", "scan_in")]
    outputs = [port for port in top.ports if top.direction[port] == "output" and port != "scan_out"]

    def declare(kind, port):
        span = top.width.get(port)
        return f"  {kind} {f'[{span[0]}:{span[1]}] ' if span else ''}{port};"

    lines = [f"// Generated by scripts/scan_sim_tb.py from the {top.name} netlist, do not edit",
             "",
             "module scan_tb;",
             "",
             f"  localparam int Chains = {CHAINS};",
             f"  localparam int Cycles = {cycles};",
             f"  localparam int Marker = {MARKER_BITS};",
             f"  localparam int TraceErrors = {len(errors)};",
             f"  localparam int Length [Chains] = '{{{lengths}}};",
             f"  localparam bit Invert [Chains] = '{{{inverts}}};",
             "",
             "  logic clk = 0;",
             "  logic scan_en = 1;",
             "  logic [Chains-1:0] scan_in;",
             "  wire [Chains-1:0] scan_out;"]
    lines += [declare("logic", port) for port in inputs]
    lines += [declare("wire", port) for port in outputs]
    connections = ",\n".join(f"    .{port}({port})" for port in top.ports)
    lines += ["", f"  {top.name} dut (", connections, "  );", ""]
    lines += ["""  bit sent [Chains][Cycles];
  bit seen [Chains][Cycles];
  int failures = 0;

  // Count the bits that differ at one delay and polarity
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay; cycle < Cycles; cycle++) begin
      count += int'(seen[chain][cycle] != (sent[chain][cycle - delay] ^ invert));
    end
    return count;
  endfunction

  initial begin
    $display("scan_tb: shifting %0d cycles with scan_en at 1", Cycles);
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      #2;

      // Sample scan_out, then drive the next bits and the free inputs
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      scan_in = Chains'($urandom);
      if (cycle < Marker) begin
        scan_in = cycle < Marker / 2 ? '1 : '0;
      end
      for (int chain = 0; chain < Chains; chain++) begin
        sent[chain][cycle] = scan_in[chain];
      end"""]
    for port in inputs:
        span = top.width.get(port)
        bits = abs(span[0] - span[1]) + 1 if span else 1
        words = (bits + 31) // 32
        value = ", ".join(["$urandom"] * words)
        lines.append(f"      {port} = {bits}'({{{value}}});" if words > 1 else f"      {port} = {bits}'($urandom);")
    lines += ["""
      #3 clk = 1;
      #5 clk = 0;
      if (cycle % 1000 == 999) begin
        $display("scan_tb: cycle %0d", cycle + 1);
      end
    end

    // Compare each chain at its traced length and polarity
    for (int chain = 0; chain < Chains; chain++) begin
      int errors;
      if (Length[chain] == 0) begin
        failures++;
        $display("chain %0d has no traced length FAIL", chain);
      end
      errors = Length[chain] > 0 ? mismatches(chain, Length[chain], Invert[chain]) : 0;
      if (Length[chain] > 0 && errors == 0) begin
        $display("chain %0d length %0d %0s %0d bits PASS", chain, Length[chain],
                 Invert[chain] ? "inverted" : "true", Cycles - Length[chain]);
        continue;
      end
      if (Length[chain] > 0) begin
        failures++;
        $display("chain %0d length %0d %0s %0d of %0d bits differ FAIL", chain, Length[chain],
                 Invert[chain] ? "inverted" : "true", errors, Cycles - Length[chain]);
      end

      // Look for the delay at which the pattern does come back
      for (int delay = 1; delay <= Cycles - Marker; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (mismatches(chain, delay, bit'(invert)) == 0) begin
            $display("chain %0d: pattern returns after %0d cycles %0s", chain, delay,
                     invert ? "inverted" : "true");
          end
        end
      end
    end

    if (failures == 0 && TraceErrors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains differ, %0d netlist errors", failures, TraceErrors);
    end
    $finish;
  end

endmodule
"""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-netlist")
    parser.add_argument("--cells", required=True, help="Verilog models of the standard cells")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cell models and the netlists
    cells = read_models(args.cells)
    print(f"scan_sim_tb: {len(cells)} cell models", flush=True)
    netlists = read_netlist(args.netlist)
    if args.level not in netlists:
        sys.exit(f"scan_sim_tb: no module {args.level} in {args.netlist}")
    part_chains = None
    if args.part_netlist:
        part_modules = read_netlist(args.part_netlist)
        if "mps_part" not in part_modules:
            sys.exit(f"scan_sim_tb: no module mps_part in {args.part_netlist}")
        netlists.update(part_modules)
    models = dict(cells)
    stubs = extra_models(netlists, models, args.lef_dir)

    # Trace the partition chains first, since the top passes through them
    errors = []
    if args.part_netlist:
        part = netlists["mps_part"]
        part_level = Level(part, models)
        part_chains, part_errors, part_flops = trace(part_level, None)
        ends, enabled, proof_errors = scan_in_proof(part_level)
        print(f"proof mps_part: scan_in reaches {ends} scan inputs through combinational cells only, "
              f"{enabled} scan flops take SE from scan_en: {'FAIL' if proof_errors else 'PASS'}", flush=True)
        part_errors += [f"scan_in proof: {error}" for error in proof_errors]
        for chain, found in enumerate(part_chains):
            if found:
                print(f"trace mps_part chain {chain}: {found[0]} stages, "
                      f"{'inverted' if found[1] else 'true'}", flush=True)
        print(f"trace mps_part: {part_flops} scan flops", flush=True)
        errors += [f"mps_part {error}" for error in part_errors]
        models["mps_part"] = part

    level = Level(netlists[args.level], models)
    chains, level_errors, flops = trace(level, part_chains)
    errors += level_errors
    ends, enabled, proof_errors = scan_in_proof(level)
    print(f"proof {args.level}: scan_in reaches {ends} scan inputs through combinational cells only, "
          f"{enabled} scan flops and partitions take SE from scan_en: {'FAIL' if proof_errors else 'PASS'}",
          flush=True)
    errors += [f"scan_in proof: {error}" for error in proof_errors]
    for chain, found in enumerate(chains):
        if found:
            print(f"trace {args.level} chain {chain}: {found[0]} stages ({', '.join(found[2])}), "
                  f"{'inverted' if found[1] else 'true'}", flush=True)
    print(f"trace {args.level}: {flops} scan flops of its own", flush=True)
    for error in errors:
        print(f"trace error: {error}", flush=True)

    # Write the models and the bench
    with open(f"{args.out}/extra_models.v", "w") as stream:
        stream.write("// Generated by scripts/scan_sim_tb.py, do not edit\n\n" + stubs)
    with open(f"{args.out}/scan_tb.sv", "w") as stream:
        stream.write(bench(netlists[args.level], chains, errors))
    print(f"scan_sim_tb: wrote {args.out}/scan_tb.sv", flush=True)


if __name__ == "__main__":
    main()
