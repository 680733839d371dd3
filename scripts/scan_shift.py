#!/usr/bin/env python3
"""Scan shift through every chain of a final netlist, traced from the netlist itself."""
import argparse
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
UDP_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
IO_MODELS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))
NETLIST_CELLS = ROOT / "tb" / "netlist" / "netlist_cells.v"

# Sequential outputs get this delay in our copy of the kit's models
Q_DELAY_NS = 0.1

SHIFT_PERIOD_NS = 40.0
HISTORY = 16384

# Cells that a chain may pass through
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
LATCHES = re.compile(r"sg13g2_dl[lh]\w*$")
INPUT_PADS = re.compile(r"sg13g2_IOPad(In|InOut\w+)$")
OUTPUT_PADS = re.compile(r"sg13g2_IOPad(Out|TriOut|InOut)\w+$")


class NetlistError(Exception):
    pass


# Netlist reading
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected a module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.port_order.append(name)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            module.nets.add(name)
            if width is not None:
                module.ranges[name] = width
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameters on an instance of {cell} are not read")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def expression(self):
        """A connection as a list of bits, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        word = self.take()
        if re.fullmatch(r"\d*'[sS]?[bB][01xXzZ_]+", word):
            digits = word.split("'")[1].lstrip("sS")[1:].replace("_", "")
            size = int(word.split("'")[0] or len(digits))
            return [f"1'b{digit}" for digit in digits.rjust(size, "0")[-size:]]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [("range", word, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return [("whole", word)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, module in Parser(tokenize(text)).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            # Verilog keeps nets and instances in one name space, so a simulator refuses
            # a netlist in which an instance is named like a net
            clashes = sorted(module.nets & {instance.name for instance in module.instances})
            if clashes:
                raise NetlistError(f"{path}: {len(clashes)} instances of {name} have the name of a net, "
                                   f"for example {clashes[0]}, so the netlist is not legal Verilog")
            resolve_bits(module)
            module.source = path
            modules[name] = module
    return modules


def expand(module, item):
    if isinstance(item, str):
        return [item]
    if item[0] == "range":
        return [f"{item[1]}[{item[2]}]"]
    return port_bits(module, item[1])


def resolve_bits(module):
    for instance in module.instances:
        for pin, items in instance.pins.items():
            instance.pins[pin] = [bit for item in items for bit in expand(module, item)]
    module.assigns = [([bit for item in left for bit in expand(module, item)],
                       [bit for item in right for bit in expand(module, item)])
                      for left, right in module.assigns]


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


def model_outputs(paths):
    """Output pins of every cell model, by cell name, from ANSI headers or declarations."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.DOTALL)
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule\b",
                                 text, re.DOTALL | re.MULTILINE):
            names = set()
            direction = None
            for item in match.group(2).split(","):
                words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", item))
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if direction == "output" and words:
                    names.add(words[-1])
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(3)):
                body = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(re.findall(r"\w+", body))
            outputs[match.group(1)] = names
    return outputs


class Design:
    """The driver of every net, module by module, for walking back from a port."""

    def __init__(self, modules, top, outputs):
        self.modules = modules
        self.top = top
        self.outputs = outputs
        self.drivers = {}
        self.aliases = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if not self.drives(instance.cell, pin):
                    continue
                for position, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    if bit in drivers:
                        other = drivers[bit]
                        raise NetlistError(f"{module.name}: net {bit} has two drivers, "
                                           f"{other[0].name}/{other[1]} and {instance.name}/{pin}")
                    drivers[bit] = (instance, pin, position)
        aliases = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                aliases[target] = source
        self.drivers[module.name] = drivers
        self.aliases[module.name] = aliases

    def drives(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        if OUTPUT_PADS.match(cell) and pin == "pad":
            return True
        if cell not in self.outputs:
            raise NetlistError(f"no model for cell {cell}")
        return pin in self.outputs[cell]

    def flops(self, module_name=None, prefix=()):
        """Every scan flop, as a path of instance names."""
        module = self.modules[module_name or self.top]
        found = []
        for instance in module.instances:
            if instance.cell in self.modules:
                found.extend(self.flops(instance.cell, prefix + (instance.name,)))
            elif SCAN_FLOPS.match(instance.cell):
                found.append(prefix + (instance.name,))
        return found

    def trace(self, port):
        """Walk back from an output port bit to the input port that feeds it."""
        stack = []
        module = self.modules[self.top]
        prefix = ()
        bit = port
        chain = []
        inverted = False
        seen = set()
        while True:
            key = (prefix, bit)
            if key in seen:
                raise NetlistError(f"loop at net {path_name(prefix + (bit,))}")
            seen.add(key)
            if bit.startswith("1'b"):
                raise NetlistError(f"tied to {bit}")
            if bit in self.aliases[module.name]:
                bit = self.aliases[module.name][bit]
                continue
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                if module.directions.get(re.sub(r"\[\d+\]$", "", bit)) == "input":
                    if not stack:
                        return bit, list(reversed(chain)), inverted
                    instance, parent, parent_prefix = stack.pop()
                    pin = re.sub(r"\[\d+\]$", "", bit)
                    position = port_bits(module, pin).index(bit)
                    module, prefix = parent, parent_prefix
                    bit = instance.pins[pin][position]
                    continue
                raise NetlistError(f"net {path_name(prefix + (bit,))} has no driver")
            instance, pin, position = driver
            cell = instance.cell
            name = prefix + (instance.name,)
            if cell in self.modules:
                stack.append((instance, module, prefix))
                module = self.modules[cell]
                prefix = name
                bit = port_bits(module, pin)[position]
            elif SCAN_FLOPS.match(cell) and pin == "Q":
                chain.append(("flop", name, cell))
                bit = self.pin_bit(instance, "SCD")
            elif LATCHES.match(cell) and pin == "Q":
                chain.append(("latch", name, cell))
                bit = self.pin_bit(instance, "D")
            elif BUFFERS.match(cell):
                bit = self.pin_bit(instance, "A")
            elif INVERTERS.match(cell):
                inverted = not inverted
                bit = self.pin_bit(instance, "A")
            elif INPUT_PADS.match(cell) and pin == "p2c":
                bit = self.pin_bit(instance, "pad")
            elif OUTPUT_PADS.match(cell) and pin == "pad":
                bit = self.pin_bit(instance, "c2p")
            else:
                raise NetlistError(f"net {path_name(prefix + (bit,))} is driven by "
                                   f"{cell} {path_name(name)}/{pin}")

    @staticmethod
    def pin_bit(instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"{instance.name}/{pin} is not connected")
        return bits[0]


def describe_netlists(paths):
    """Netlist paths with the start of their SHA-256, so that a report names what it read."""
    labels = []
    for path in paths:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12] if path.is_file() else "missing"
        labels.append(f"{path} ({digest})")
    return "netlists: " + ", ".join(labels)


def path_name(path):
    return "/".join(path)


def work_folder(out, name):
    """An empty folder for one run's files, beside its report."""
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    return work


def finish(report, header, lines, failed, start):
    """Run time and verdict, into the report and on the terminal; gives the exit status."""
    lines.append(f"run time {time.time() - start:.0f} s")
    lines.append("PASS" if failed == 0 else "FAIL")
    report.write_text(header + "\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 else 1


def chain_ports(module):
    """Pairs of scan_in and scan_out bits with the same index."""
    outputs = port_bits(module, "scan_out") if "scan_out" in module.directions else []
    pairs = [(bit.replace("scan_out", "scan_in"), bit) for bit in outputs]
    return sorted(pairs, key=lambda pair: index_of(pair[1]))


def index_of(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def trace_chains(design):
    chains = []
    for scan_in, scan_out in chain_ports(design.modules[design.top]):
        entry = {"index": index_of(scan_out), "scan_in": scan_in, "scan_out": scan_out,
                 "flops": 0, "latches": 0, "inverted": False, "members": [], "error": None}
        try:
            source, members, inverted = design.trace(scan_out)
            if source != scan_in:
                raise NetlistError(f"starts at {source}, not {scan_in}")
            entry["members"] = members
            entry["flops"] = sum(1 for kind, _, _ in members if kind == "flop")
            entry["latches"] = sum(1 for kind, _, _ in members if kind == "latch")
            entry["inverted"] = inverted
            if entry["flops"] == 0:
                raise NetlistError("holds no scan flop")
            if entry["flops"] >= HISTORY:
                raise NetlistError(f"{entry['flops']} flops, more than the bench keeps")
        except NetlistError as error:
            entry["error"] = str(error)
        chains.append(entry)
    return chains


# Simulation
def prepare_models(work):
    """Our copy of the kit's cell models for Icarus. Icarus cannot read the specify paths
    under ifnone, so they are dropped, and every flop and latch output gets a small delay:
    with zero-delay clock buffers a flop's new Q otherwise reaches flops later in the
    clock tree within the same time step."""
    text = STDCELL_MODELS.read_text()
    text = re.sub(r"^\s*ifnone\s*\n[^\n]*\n", "", text, flags=re.MULTILINE)
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);",
                          rf"\1buf #({Q_DELAY_NS}) (\2, \3);", text, flags=re.MULTILINE)
    if count == 0:
        raise NetlistError("no flop outputs found in the kit's cell models")
    models = work / "sg13g2_stdcell_icarus.v"
    models.write_text(f"// Generated by scripts/scan_shift.py from {STDCELL_MODELS}: ifnone paths "
                      f"dropped, {Q_DELAY_NS} ns on {count} flop and latch outputs\n" + text)
    return [models, UDP_MODELS, IO_MODELS]


def model_files(work):
    return prepare_models(work) + SRAM_MODELS + [NETLIST_CELLS]


def compile_bench(work, name, bench_files, netlists, top_modules, log):
    """Bench first, so that the netlists, which carry no timescale, take the bench's."""
    binary = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary)]
    for top in top_modules:
        command += ["-s", top]
    command += [str(path) for path in bench_files] + [str(path) for path in netlists]
    command += [str(path) for path in model_files(work)]
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise NetlistError(f"iverilog failed, see {log}")
    return binary


def start_simulation(binary, plusargs, log):
    output = open(log, "w")
    command = ["vvp", "-n", str(binary)] + plusargs
    output.write(" ".join(command) + "\n")
    output.flush()
    return subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), output


RESULT = re.compile(r"^CHAIN (\d+) length (\d+) compared (\d+) errors (\d+) unknown (\d+) "
                    r"first_error (-?\d+)")


def read_results(log):
    results = {}
    finished = False
    for line in pathlib.Path(log).read_text().splitlines():
        match = RESULT.match(line)
        if match:
            index, length, compared, errors, unknown, first = (int(value) for value in match.groups())
            results[index] = {"length": length, "compared": compared, "errors": errors,
                              "unknown": unknown, "first_error": first}
        elif line.startswith("SCAN DONE"):
            finished = True
    if not finished:
        raise NetlistError(f"the simulation did not finish, see {log}")
    return results


def instance_span(text, cell, name):
    """Start and end of one instance statement in netlist text."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        written = re.escape(name)
    else:
        written = re.escape("\\" + name) + r"\s"
    match = re.search(r"\b" + re.escape(cell) + r"\s+" + written + r"\s*\(", text)
    if not match:
        raise NetlistError(f"instance {name} of {cell} not found")
    return match.start(), text.index(";", match.end()) + 1


def pin_text(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        raise NetlistError(f"no pin {pin} in {statement[:80]}")
    return match


def edit_instance(text, cell, name, changes):
    """Netlist text with some pins of one instance connected elsewhere; changes maps a pin
    to a net as written in the netlist, or to another pin of the same instance."""
    begin, end = instance_span(text, cell, name)
    statement = text[begin:end]
    targets = {pin: pin_text(statement, source[1:]).group(1) if source.startswith(".") else source
               for pin, source in changes.items()}
    for pin, target in targets.items():
        match = pin_text(statement, pin)
        statement = statement[:match.start(1)] + target + statement[match.end(1):]
    return text[:begin] + statement + text[end:]


def owner_of(design, name):
    """The module that holds a hierarchical instance name, and the local name."""
    module = design.modules[design.top]
    for part in name[:-1]:
        instance = next(item for item in module.instances if item.name == part)
        module = design.modules[instance.cell]
    return module, name[-1]


def spoiled_copies(design, netlists, work, edits):
    """Copies of the netlists with edits: (hierarchical instance name, cell, changes)."""
    texts = {path: pathlib.Path(path).read_text() for path in netlists}
    for name, cell, changes in edits:
        module, local = owner_of(design, name)
        texts[module.source] = edit_instance(texts[module.source], cell, local, changes)
    copies = []
    for path in netlists:
        copy = work / ("spoiled_" + pathlib.Path(path).name)
        copy.write_text(texts[path])
        copies.append(copy)
    return copies


def bench_for(level):
    bench = ROOT / "tb" / "netlist" / f"scan_shift_{level}_tb.sv"
    return [ROOT / "tb" / "netlist" / "scan_chain_driver.sv", bench], f"scan_shift_{level}_tb"


def simulate(level, chains, netlists, work, runs, seed):
    """Compile once, then one simulation per run, at most two at a time."""
    bench_files, top = bench_for(level)
    binary = compile_bench(work, f"scan_shift_{level}", bench_files, netlists, [top],
                           work / f"scan_shift_{level}_compile.log")
    longest = max((chain["flops"] for chain in chains if not chain["error"]), default=0)
    cycles = 2 * longest + 32
    plusargs = [f"+cycles={cycles}", f"+seed={seed}"]
    for chain in chains:
        if chain["error"]:
            continue
        plusargs += [f"+length{chain['index']}={chain['flops']}",
                     f"+invert{chain['index']}={int(chain['inverted'])}"]
    results = {}
    running = []
    for run_name, extra in runs:
        log = work / f"scan_shift_{level}_{run_name}.log"
        process, handle = start_simulation(binary, plusargs + extra, log)
        running.append((run_name, process, handle, log))
    for run_name, process, handle, log in running:
        process.wait()
        handle.close()
        if process.returncode != 0:
            raise NetlistError(f"vvp exited with {process.returncode}, see {log}")
        results[run_name] = read_results(log)
    return results, cycles


def describe(chain):
    text = f"{chain['scan_in']} -> {chain['scan_out']}"
    if chain["error"]:
        return text
    text += f", {chain['flops']} flops"
    if chain["latches"]:
        text += f", {chain['latches']} lockup latches"
    if chain["inverted"]:
        text += ", inverted"
    return text


def judge(chains, results):
    """One line a chain, and the number of chains that failed."""
    lines = []
    failed = 0
    for chain in chains:
        verdict = "PASS"
        detail = []
        if chain["error"]:
            verdict = "FAIL"
            detail.append(f"trace: {chain['error']}")
        else:
            for run_name, run in results.items():
                result = run.get(chain["index"])
                if result is None:
                    verdict = "FAIL"
                    detail.append(f"{run_name}: no result")
                    continue
                bad = result["errors"] + result["unknown"]
                if bad or result["compared"] == 0:
                    verdict = "FAIL"
                    detail.append(f"{run_name}: {bad} of {result['compared']} bits wrong or unknown, "
                                  f"first at cycle {result['first_error']}")
                else:
                    detail.append(f"{run_name}: {result['compared']} bits right")
        if verdict == "FAIL":
            failed += 1
        lines.append(f"chain {chain['index']}  {describe(chain)}  {'; '.join(detail)}  {verdict}")
    return lines, failed


def write_chain_list(path, chains, header):
    with open(path, "w") as output:
        output.write(f"# Generated by scripts/scan_shift.py: {header}\n")
        for chain in chains:
            output.write(f"chain {chain['index']} {describe(chain)}\n")
            if chain["error"]:
                output.write(f"  broken: {chain['error']}\n")
            for kind, name, cell in chain["members"]:
                output.write(f"  {kind} {path_name(name)} {cell}\n")


def runs_for(level):
    if level == "chip":
        return [("cs_n_low", ["+spi_cs_n=0"]), ("cs_n_high", ["+spi_cs_n=1"])]
    return [("shift", [])]


def check(args, design, chains, netlists, work, lines):
    traced = [chain for chain in chains if not chain["error"]]
    results = {}
    cycles = 0
    if traced:
        results, cycles = simulate(args.level, chains, netlists, work, runs_for(args.level), args.seed)
    chain_lines, failed = judge(chains, results)
    if traced:
        lines.append(f"shift at {SHIFT_PERIOD_NS:.0f} ns, {cycles} cycles, seed {args.seed}")
    else:
        lines.append("no chain traces, so nothing was simulated")
    lines.extend(chain_lines)

    flops = design.flops()
    chained = {name for chain in traced for kind, name, _ in chain["members"] if kind == "flop"}
    missing = [name for name in flops if name not in chained]
    repeated = sum(chain["flops"] for chain in traced) - len(chained)
    lines.append(f"scan flops on a chain: {len(chained)} of {len(flops)}")
    if missing and not any(chain["error"] for chain in chains):
        failed += 1
        lines.append(f"FAIL {len(missing)} scan flops on no chain, first {path_name(missing[0])}")
        (work / "unchained.txt").write_text("# Generated by scripts/scan_shift.py\n"
                                            + "".join(path_name(name) + "\n" for name in missing))
    if repeated:
        failed += 1
        lines.append(f"FAIL {repeated} flops on more than one chain")
    return failed


def self_test(args, design, chains, netlists, work, lines):
    """The check must fail on a copy with one SCD moved back to its own Q: the trace must
    find the loop, and the simulation with the good netlist's lengths must miss bits."""
    good = [chain for chain in chains if not chain["error"]]
    if not good:
        raise NetlistError("the self-test needs a netlist whose chains trace")
    victim = good[-1]
    flops = [(name, cell) for kind, name, cell in victim["members"] if kind == "flop"]
    target, cell = flops[len(flops) // 2]
    copies = spoiled_copies(design, netlists, work, [(target, cell, {"SCD": ".Q"})])
    lines.append(f"spoiled: {path_name(target)}/SCD tied to its own Q (chain {victim['index']})")

    spoiled = Design(read_netlists(copies), design.top, design.outputs)
    retraced = {chain["index"]: chain for chain in trace_chains(spoiled)}
    trace_caught = bool(retraced[victim["index"]]["error"])
    lines.append(f"trace of the copy: {retraced[victim['index']]['error'] or 'no error'}")

    results, _ = simulate(args.level, chains, copies, work, runs_for(args.level)[:1], args.seed)
    chain_lines, _ = judge(chains, results)
    victim_line = next(line for line in chain_lines if line.startswith(f"chain {victim['index']} "))
    others_ok = all(line.endswith("PASS") for line in chain_lines if line is not victim_line)
    sim_caught = victim_line.endswith("FAIL")
    lines.append(f"simulation of the copy: {victim_line}")
    lines.append(f"trace caught it: {'yes' if trace_caught else 'no'}, simulation caught it: "
                 f"{'yes' if sim_caught else 'no'}, other chains pass: {'yes' if others_ok else 'no'}")
    return 0 if trace_caught and sim_caught and others_ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["corr", "chip"], required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--corr-netlist", help="the partition's final netlist, for the chip")
    parser.add_argument("--out", default="build/netlist_checks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="break one SCD in a copy of the netlist and expect both the trace and "
                             "the simulation to fail")
    args = parser.parse_args()

    start = time.time()
    out = pathlib.Path(args.out)
    name = f"scan_shift_{args.level}" + ("_self_test" if args.self_test else "")
    work = work_folder(out, name)
    top = "mahlab_chip" if args.level == "chip" else "mahlab_corr"
    netlists = [pathlib.Path(args.netlist)]
    if args.level == "chip":
        if not args.corr_netlist:
            parser.error("the chip needs --corr-netlist")
        netlists.append(pathlib.Path(args.corr_netlist))
    lines = [describe_netlists(netlists)]

    try:
        for path in netlists:
            if not path.is_file():
                raise NetlistError(f"no netlist {path}")
        outputs = model_outputs([STDCELL_MODELS, IO_MODELS, NETLIST_CELLS] + SRAM_MODELS)
        design = Design(read_netlists(netlists), top, outputs)
        if top not in design.modules:
            raise NetlistError(f"no module {top} in {netlists[0]}")
        if args.level == "chip" and "mahlab_corr" not in design.modules:
            raise NetlistError("no module mahlab_corr in the netlists")
        chains = trace_chains(design)
        if not chains:
            raise NetlistError(f"{top} has no scan_out port")
        write_chain_list(work / "chains.txt", chains, ", ".join(str(path) for path in netlists))

        if args.self_test:
            failed = self_test(args, design, chains, netlists, work, lines)
        else:
            failed = check(args, design, chains, netlists, work, lines)
    except NetlistError as error:
        lines.append(f"error: {error}")
        failed = 1

    header = f"# Generated by scripts/scan_shift.py --level {args.level}" + (" --self-test" if args.self_test else "")
    return finish(out / f"{name}.rpt", header, lines, failed, start)


if __name__ == "__main__":
    sys.exit(main())
