#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTS = PROJECT / "tests" / "scan"

TOP = "irc"
CHAIN_COUNT = 8
ROOT_MUXES = {"core": r"u_core_clock_mux[./]u_mux$", "cfg": r"u_cfg_clock_mux[./]u_mux$"}

# Stimulus of each chain: zeros, a random window, then ones
LEADING_ZEROS = 32
RANDOM_BITS = 64
TRAILING_MARGIN = 32


class CheckError(Exception):
    pass


# ============================================================================
# Cell classes
# ============================================================================

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")

# Cells that a chain may pass through: input pin, then output pins with
# their inversion. Latches are the usual lock-up latches between domains.
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", {"X": 0}),
    (re.compile(r"sg13g2_dlygate4sd\d_\d+$"), "A", {"X": 0}),
    (re.compile(r"sg13g2_inv_\d+$"), "A", {"Y": 1}),
    (re.compile(r"sg13g2_dl[hl]r?q_\d+$"), "D", {"Q": 0}),
    (re.compile(r"sg13g2_dl[hl]r_\d+$"), "D", {"Q": 0, "Q_N": 1}),
]


def pass_rule(cell):
    for pattern, input_pin, outputs in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, outputs
    return None


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name" if SIMPLE_NAME.match(value) else "escaped"
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
    return tokens


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    width = int(width)
    bits = bits[-width:].rjust(width, "0")
    return [("const", bit) for bit in bits]


class Netlist:
    """Flat structural netlist as written by the place and route tools."""

    def __init__(self, path, cell_pins):
        self.path = path
        self.cell_pins = cell_pins
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}
        text = Path(path).read_text()
        self.tokens = tokenize(text, path)
        self.text = text
        self.index = 0
        self.read_module()
        del self.tokens, self.text
        self.connect()

    # ------------------------------------------------------------------------
    # Tokens
    # ------------------------------------------------------------------------

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def fail(self, message):
        line = self.text.count("\n", 0, self.peek()[2]) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def take_name(self):
        kind, value, _ = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        return value

    def take_integer(self):
        kind, value, _ = self.take()
        if kind != "number" or "'" in value:
            self.fail(f"expected an integer, found '{value}'")
        return int(value)

    # ------------------------------------------------------------------------
    # Module
    # ------------------------------------------------------------------------

    def read_module(self):
        self.take("module")
        name = self.take_name()
        if name != TOP:
            self.fail(f"top module is {name}, not {TOP}")
        self.take("(")
        while self.peek()[1] != ")":
            self.take_name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.read_declaration()
            elif keyword == "assign":
                self.read_assign()
            elif self.peek()[0] in ("name", "escaped"):
                self.read_instance()
            else:
                self.fail(f"unexpected '{keyword}'")
        if self.peek()[0] != "end":
            self.fail("more than one module; a flat netlist is expected")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.take_integer()
        self.take(":")
        lsb = self.take_integer()
        self.take("]")
        return (msb, lsb)

    def read_declaration(self):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        bounds = self.read_range()
        while True:
            name = self.take_name()
            if name in self.ranges and self.ranges[name] != bounds:
                self.fail(f"{name} declared twice with different ranges")
            self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = (kind, bounds)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def read_assign(self):
        self.take("assign")
        left = self.read_expression()
        self.take("=")
        right = self.read_expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment between different widths")
        for target, source in zip(left, right):
            if target[0] == "const":
                self.fail("assignment to a constant")
            if source[0] != "const":
                self.union(target, source)

    def read_instance(self):
        cell = self.take_name()
        name = self.take_name()
        if cell not in self.cell_pins:
            self.fail(f"instance {name} is of cell {cell}, which has no simulation model")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.read_expression()
            self.take(")")
            if pin not in self.cell_pins[cell]:
                self.fail(f"{cell} has no pin {pin}")
            direction, bounds = self.cell_pins[cell][pin]
            width = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
            if bits and len(bits) != width:
                self.fail(f"pin {pin} of {name} takes {width} bits, connected to {len(bits)}")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    # ------------------------------------------------------------------------
    # Expressions, as lists of bits from the most significant
    # ------------------------------------------------------------------------

    def read_expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = self.read_expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.read_expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                self.fail(f"unsized constant {value}")
            return constant_bits(value)
        name = self.take_name()
        bounds = self.ranges.get(name)
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_integer()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.take_integer()
            self.take("]")
            if bounds is None:
                self.fail(f"{name} is not a vector")
            return [(name, bit) for bit in self.span(msb, lsb)]
        if bounds is None:
            return [(name, None)]
        return [(name, bit) for bit in self.span(*bounds)]

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def connect(self):
        self.drivers = {}
        self.loads = {}
        self.pin_nets = {}
        for name, (kind, bounds) in self.ports.items():
            bits = [(name, None)] if bounds is None else [(name, bit) for bit in self.span(*bounds)]
            for bit in bits:
                label = name if bit[1] is None else f"{name}[{bit[1]}]"
                net = self.find(bit)
                if kind == "input":
                    self.drivers.setdefault(net, []).append((None, label))
                else:
                    self.loads.setdefault(net, []).append((None, label))
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                direction, _ = self.cell_pins[cell][pin]
                nets = [None if bit[0] == "const" else self.find(bit) for bit in bits]
                if len(nets) == 1:
                    self.pin_nets[(name, pin)] = nets[0]
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def port_net(self, label):
        name, _, bit = label.partition("[")
        key = (name, int(bit.rstrip("]"))) if bit else (name, None)
        if name not in self.ports:
            raise CheckError(f"the netlist has no port {label}")
        return self.find(key)

    def net_of(self, instance, pin):
        return self.pin_nets.get((instance, pin))


# ============================================================================
# Cell models
# ============================================================================

PIN_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def read_cell_pins(paths):
    cells = {}
    for path in paths:
        for module in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", Path(path).read_text(), re.M | re.S):
            pins = {}
            for match in PIN_DECLARATION.finditer(module.group()):
                direction, msb, lsb, names = match.groups()
                bounds = None if msb is None else (int(msb), int(lsb))
                for name in names.split(","):
                    pins[name.strip()] = (direction, bounds)
            cells[module.group(1)] = pins
    return cells


def run_tool(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish within {timeout} s")
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


def quiet_tool(command, log, timeout):
    """Runs a tool that must succeed without printing anything."""
    code, lines = run_tool(command, log, timeout)
    if code != 0 or lines:
        shown = "\n".join(lines[:10])
        raise CheckError(f"{command[0]} failed (exit {code}), see {log}\n{shown}")


def build_models(netlist_path, output, timeout):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    cell_liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not os.environ.get("PDK_ROOT") or not cell_liberty.is_file():
        raise CheckError(f"no standard cell Liberty at {cell_liberty} (is PDK_ROOT set?)")

    # Functional models from the Liberty functions. Flip-flops come out with
    # nonblocking updates, so no data races a clock through the tree.
    cell_models = output / "cells.v"
    quiet_tool(["yosys", "-q", "-p",
                f"read_liberty -ignore_miss_func {cell_liberty}; write_verilog -noattr {cell_models}"],
               output / "cells.log", timeout)
    hand_models = TESTS / "scan_cells.v"
    cell_pins = read_cell_pins([cell_models, hand_models])

    # Macros are not scanned, so their outputs are left undriven
    used = set(re.findall(r"^\s*(\S+)\s+\S+\s*\(", Path(netlist_path).read_text(), re.M))
    macros = sorted(cell for cell in used if cell.startswith("RM_IHPSG13_"))
    macro_models = output / "macros.v"
    if macros:
        libraries = []
        for macro in macros:
            liberty = kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib"
            if not liberty.is_file():
                raise CheckError(f"no Liberty for macro {macro} at {liberty}")
            libraries.append(f"read_liberty -lib {liberty};")
        quiet_tool(["yosys", "-q", "-p", " ".join(libraries) + f" write_verilog -noattr -blackboxes {macro_models}"],
                   output / "macros.log", timeout)
    else:
        macro_models.write_text("")
    cell_pins.update(read_cell_pins([macro_models]))
    return cell_pins, [cell_models, hand_models, macro_models]


# ============================================================================
# Chain trace
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversion = 0
        self.complete = False
        self.problems = []
        self.domain = "-"
        self.listed = None
        self.shifted = None


def clock_domain(netlist, net, cache):
    if net in cache:
        return cache[net]
    domain = "?"
    drivers = netlist.drivers.get(net, [])
    if len(drivers) == 1 and drivers[0][0] is not None:
        instance, _ = drivers[0]
        cell = netlist.instances[instance][0]
        rule = pass_rule(cell)
        for name, pattern in ROOT_MUXES.items():
            if re.search(pattern, instance):
                domain = name
        if domain == "?" and CLOCK_GATE.match(cell):
            domain = clock_domain(netlist, netlist.net_of(instance, "CLK"), cache)
        elif domain == "?" and rule is not None and rule[0] == "A":
            domain = clock_domain(netlist, netlist.net_of(instance, rule[0]), cache)
    cache[net] = domain
    return domain


def chain_endpoints(netlist, net, inversion):
    """Scan inputs and scan outputs reached from a net through pass cells."""
    found = []
    pending = [(net, inversion)]
    seen = set()
    while pending:
        net, inversion = pending.pop()
        if net is None or (net, inversion) in seen:
            continue
        seen.add((net, inversion))
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversion))
                continue
            cell = netlist.instances[instance][0]
            if SCAN_FLOP.match(cell):
                if pin == "SCD":
                    found.append(("flop", instance, inversion))
                continue
            rule = pass_rule(cell)
            if rule is not None and pin == rule[0]:
                for output, inverts in rule[1].items():
                    pending.append((netlist.net_of(instance, output), inversion ^ inverts))
    return found


def trace_chains(netlist):
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    owner = {}
    chains = []
    for index in range(CHAIN_COUNT):
        chain = Chain(index)
        chains.append(chain)
        endpoints = chain_endpoints(netlist, netlist.port_net(f"scan_in[{index}]"), 0)
        while True:
            last = f"{chain.flops[-1]} (position {len(chain.flops) - 1})" if chain.flops else f"scan_in[{index}]"
            if not endpoints:
                chain.problems.append(f"nothing scanned follows {last}")
                break
            if len(endpoints) > 1:
                targets = ", ".join(name for _, name, _ in endpoints[:4])
                chain.problems.append(f"{last} feeds {len(endpoints)} scan inputs or outputs: {targets}")
                break
            kind, name, inversion = endpoints[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain.problems.append(f"{last} reaches {name}")
                else:
                    chain.complete = True
                    chain.inversion = inversion
                break
            if name in owner:
                chain.problems.append(f"{name} is reached again, already in chain {owner[name]}")
                break
            owner[name] = index
            chain.flops.append(name)
            endpoints = []
            for output, inverts in (("Q", 0), ("Q_N", 1)):
                endpoints += chain_endpoints(netlist, netlist.net_of(name, output), inversion ^ inverts)

    domain_cache = {}
    for chain in chains:
        domains = {clock_domain(netlist, netlist.net_of(flop, "CLK"), domain_cache) for flop in chain.flops}
        if "?" in domains:
            chain.problems.append("a flop's clock does not trace back to a root multiplexer")
        if len(domains) == 1:
            chain.domain = domains.pop()
        elif len(domains) > 1:
            chain.domain = "mixed"
            chain.problems.append("the chain spans clock domains " + ", ".join(sorted(domains)))

    unchained = [name for name in scan_flops if name not in owner]
    plain = [name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell)]
    return chains, len(scan_flops), unchained, plain


# ============================================================================
# Expected chains
# ============================================================================

def read_listing(path):
    listed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        index, position, domain, flop = int(fields[0]), int(fields[1]), fields[2], re.sub(r"\\(.)", r"\1", fields[3])
        entries = listed.setdefault(index, {"domain": domain, "flops": []})
        if position != len(entries["flops"]) or domain != entries["domain"]:
            raise CheckError(f"{path}:{number}: position or domain out of order")
        entries["flops"].append(flop)
    if sorted(listed) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} lists chains {sorted(listed)}, not 0 to {CHAIN_COUNT - 1}")
    return listed


def compare_listing(chains, listed):
    for chain in chains:
        entry = listed[chain.index]
        chain.listed = len(entry["flops"])
        if not chain.complete:
            continue
        if entry["domain"] != chain.domain:
            chain.problems.append(f"domain {chain.domain}, listed as {entry['domain']}")
        for position, (traced, expected) in enumerate(zip(chain.flops, entry["flops"])):
            if traced != expected:
                chain.problems.append(f"position {position} holds {traced}, listed as {expected}")
                break
        if len(chain.flops) != chain.listed:
            chain.problems.append(f"{len(chain.flops)} flops, listed as {chain.listed}")


# Without a listing the chains of each domain must be about equal, as the
# stitching splits every domain into regions of equal flop count.
def check_balance(chains):
    by_domain = {}
    for chain in chains:
        if chain.complete:
            by_domain.setdefault(chain.domain, []).append(chain)
    for domain_chains in by_domain.values():
        lengths = [len(chain.flops) for chain in domain_chains]
        allowed = max(2, round(0.01 * max(lengths)))
        if max(lengths) - min(lengths) > allowed:
            for chain in domain_chains:
                if len(chain.flops) in (max(lengths), min(lengths)):
                    chain.problems.append(f"lengths in domain {chain.domain} differ by more than {allowed}")


# ============================================================================
# Shift simulation
# ============================================================================

def stimulus(index, cycles):
    generator = random.Random(7919 * (index + 1))
    window = "".join(str(generator.getrandbits(1)) for _ in range(RANDOM_BITS))
    return ("0" * LEADING_ZEROS + window).ljust(cycles, "1")


def simulate(netlist_path, models, output, cycles, timeout):
    sequences = [stimulus(index, cycles) for index in range(CHAIN_COUNT)]
    pattern = output / "pattern.txt"
    pattern.write_text("".join("".join(sequences[index][cycle] for index in reversed(range(CHAIN_COUNT))) + "\n"
                               for cycle in range(cycles)))

    binary = output / "scan_shift.vvp"
    quiet_tool(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), *map(str, models),
                str(netlist_path), str(TESTS / "scan_shift_tb.sv")], output / "compile.log", timeout)

    observed = output / "scan_out.txt"
    if observed.exists():
        observed.unlink()
    code, lines = run_tool(["vvp", "-n", str(binary), f"+pattern={pattern}", f"+output={observed}",
                            f"+cycles={cycles}"], output / "simulation.log", timeout)
    unexpected = [line for line in lines if line != f"SCAN TB DONE {cycles}" and "$finish called at" not in line]
    if code != 0 or unexpected or f"SCAN TB DONE {cycles}" not in lines:
        raise CheckError(f"vvp failed (exit {code}), see {output / 'simulation.log'}\n" + "\n".join(unexpected[:10]))

    rows = observed.read_text().splitlines()
    if len(rows) != cycles or any(len(row) != CHAIN_COUNT or set(row) - set("01xz") for row in rows):
        raise CheckError(f"{observed} does not hold {cycles} rows of {CHAIN_COUNT} scan outputs")
    outputs = ["".join(row[CHAIN_COUNT - 1 - index] for row in rows) for index in range(CHAIN_COUNT)]
    return sequences, outputs


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


# The output after edge k is the input of edge k - length + 1. Only lags that
# keep the whole random window in view are tried, so exactly one can match.
def shifted_length(sequence, observed, inversions):
    cycles = len(sequence)
    matches = set()
    for inversion in inversions:
        expected = flip(sequence) if inversion else sequence
        for lag in range(1, cycles - LEADING_ZEROS - RANDOM_BITS + 1):
            if observed[lag - 1:] == expected[:cycles - lag + 1]:
                matches.add(lag)
    return matches


def first_difference(sequence, observed, length, inversion):
    expected = flip(sequence) if inversion else sequence
    for cycle in range(length - 1, len(sequence)):
        if observed[cycle] != expected[cycle - length + 1]:
            return cycle, observed[cycle]
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift check of an irc netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--chains", type=Path, help="chain listing written by the scan stitching")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for each tool run")
    arguments = parser.parse_args()

    start = time.time()
    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    try:
        if not arguments.netlist.is_file():
            raise CheckError(f"no netlist at {arguments.netlist}")
        listed = None
        if arguments.chains is not None:
            if not arguments.chains.is_file():
                raise CheckError(f"no chain listing at {arguments.chains}")
            listed = read_listing(arguments.chains)

        # Trace
        cell_pins, models = build_models(arguments.netlist, output, arguments.timeout)
        netlist = Netlist(arguments.netlist, cell_pins)
        chains, scan_flop_count, unchained, plain = trace_chains(netlist)
        if listed is not None:
            compare_listing(chains, listed)
        else:
            check_balance(chains)
        with open(output / "chains.tsv", "w") as listing:
            for chain in chains:
                for position, flop in enumerate(chain.flops):
                    listing.write(f"{chain.index}\t{position}\t{chain.domain}\t{flop}\n")
        say(f"Netlist {arguments.netlist}: {len(netlist.instances)} instances, {scan_flop_count} scan flops")
        if listed is None:
            say("No chain listing given, so lengths are checked for balance within each domain")

        # Simulation
        known = [len(chain.flops) for chain in chains] + [chain.listed or 0 for chain in chains]
        longest = max(known + [-(-scan_flop_count // CHAIN_COUNT)])
        cycles = longest + LEADING_ZEROS + RANDOM_BITS + TRAILING_MARGIN
        simulation_start = time.time()
        sequences, outputs = simulate(arguments.netlist, models, output, cycles, arguments.timeout)
        say(f"Compiled and shifted {cycles} cycles of scan_clk in {time.time() - simulation_start:.0f} s")

        for chain in chains:
            inversions = [chain.inversion] if chain.complete else [0, 1]
            matches = shifted_length(sequences[chain.index], outputs[chain.index], inversions)
            chain.shifted = matches.pop() if len(matches) == 1 else None
            if chain.complete and chain.shifted != len(chain.flops):
                difference = first_difference(sequences[chain.index], outputs[chain.index],
                                              len(chain.flops), chain.inversion)
                if difference is not None:
                    cycle, value = difference
                    chain.problems.append(f"scan_out[{chain.index}] is {value} after edge {cycle}, "
                                          f"where {len(chain.flops)} flops give the input of edge "
                                          f"{cycle - len(chain.flops) + 1}")
            if chain.shifted is None:
                chain.problems.append("the shifted pattern matches no chain length")
            elif not chain.complete or chain.shifted != len(chain.flops):
                chain.problems.append(f"the pattern emerges after {chain.shifted} cycles")

    except CheckError as error:
        say(f"ERROR: {error}")
        say("SCAN SHIFT FAIL")
        (output / "report.txt").write_text("\n".join(report) + "\n")
        return 1

    # Report
    say()
    say(f"{'chain':<6} {'domain':<7} {'traced':>7} {'listed':>7} {'shifted':>8}  result")
    for chain in chains:
        traced = str(len(chain.flops)) if chain.complete else f"{len(chain.flops)}+?"
        listed_length = "-" if chain.listed is None else str(chain.listed)
        shifted = "-" if chain.shifted is None else str(chain.shifted)
        result = "FAIL" if chain.problems else "PASS"
        say(f"{chain.index:<6} {chain.domain:<7} {traced:>7} {listed_length:>7} {shifted:>8}  {result}")
    say()

    failed = any(chain.problems for chain in chains)
    for chain in chains:
        for problem in chain.problems:
            say(f"chain {chain.index}: {problem}")
    chained = sum(len(chain.flops) for chain in chains)
    say(f"Scan flops on chains: {chained} of {scan_flop_count}")
    if unchained:
        failed = True
        say(f"Scan flops on no chain: {len(unchained)}, first {unchained[0]}")
    if plain:
        failed = True
        say(f"Flip-flops without scan: {len(plain)}, first {plain[0]}")
    say(f"Run time {time.time() - start:.0f} s")
    say("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    (output / "report.txt").write_text("\n".join(report) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
