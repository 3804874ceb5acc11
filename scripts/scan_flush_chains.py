#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush_chains.py
# Scan chain trace and harness files from netlists
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Taps, fill and decap have no function and no model.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
BUFFER   = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"((?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*,\s*(?!input|output|inout)(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*))*)")


class ChainError(Exception):
    pass


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

def expand_macros(text):
    """Expands one-argument macros, which the clock gate models use."""
    macros = {}

    def define(match):
        macros[match.group(1)] = (match.group(2), match.group(3).replace("\\\n", "\n"))
        return ""

    text = re.sub(r"^`define\s+(\w+)\((\w+)\)((?:.*\\\n)*.*)$", define, text, flags=re.M)
    for name, (argument, body) in macros.items():
        text = re.sub(rf"`{name}\((\w+)\)",
                      lambda match: re.sub(rf"\b{argument}\b", match.group(1), body), text)
    return text


def read_model_ports(paths):
    """Port directions and widths of every module in the model files."""
    ports = {}
    for path in paths:
        text = expand_macros(COMMENT.sub("", Path(path).read_text()))
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, re.S):
            module = {}
            for declaration in PORT_DECLARATION.finditer(match.group(0)):
                direction, msb, lsb, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    module[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            ports[match.group(1)] = module
    return ports


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.order     = []
        self.widths    = {}
        self.instances = []
        self.assigns   = []
        self.drivers   = None


def bits_of(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])(\S+)", text)
    if not match:
        return [f"const:{'1' if int(text) else '0'}"]
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xX" else "zzzz" if digit in "zZ" else f"{int(digit, 16):04b}"
                       for digit in digits)
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"const:{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text):
        text = COMMENT.sub("", text)
        self.tokens = []
        for escaped, identifier, number, other in TOKEN.findall(text):
            if escaped:
                self.tokens.append("\\" + escaped)
            else:
                self.tokens.append(identifier or number or other)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ChainError(f"netlist parse error near token {self.position}: wanted {expected}, got {token}")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.order.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if self.peek() == "[":
                    self.take("[")
                    msb = int(self.take())
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                while True:
                    name = self.take()
                    if token != "wire":
                        module.ports[name] = token
                    module.widths[name] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ChainError(f"{module.name}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                master, name = token, self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return bits_of(token, msb, lsb)
        msb, lsb = module.widths.get(token, (None, None))
        return bits_of(token, msb, lsb)


def plain(name):
    return name.lstrip("\\")


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models  = models
        self.traces  = {}

    def pin_bits(self, master, pin):
        if master in self.modules:
            msb, lsb = self.modules[master].widths.get(pin, (None, None))
        else:
            _, msb, lsb = self.models[master].get(pin, (None, None, None))
        return bits_of(pin, msb, lsb)

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin)
        if master in self.models:
            entry = self.models[master].get(pin)
            return entry[0] if entry else None
        return None

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}

        def add(net, driver):
            drivers.setdefault(net, []).append(driver)

        for name, direction in module.ports.items():
            if direction == "input":
                msb, lsb = module.widths[name]
                for bit in bits_of(name, msb, lsb):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for master, name, pins in module.instances:
            for pin, nets in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if self.direction(master, base) != "output":
                    continue
                for pin_bit, net in zip(self.pin_bits(master, base), nets):
                    if not net.startswith("const:"):
                        add(net, ("instance", master, name, pin_bit, pins))
        module.drivers = drivers
        return drivers

    def scan_flops(self, module_name, path=""):
        """Full names of every scan flop below a module."""
        names = []
        for master, name, _ in self.modules[module_name].instances:
            full = path + plain(name)
            if master in self.modules:
                names += self.scan_flops(master, full + "/")
            elif "SI" in self.models.get(master, {}):
                names.append(full)
        return names

    def source(self, module_name, net):
        """Input port or cell that drives a net through buffers, and its inversions."""
        drivers = self.drivers(self.modules[module_name])
        inverts = 0
        while net is not None and not net.startswith("const:"):
            found = drivers.get(net, [])
            if len(found) != 1:
                return f"{len(found)} drivers", inverts
            driver = found[0]
            if driver[0] == "port":
                return re.sub(r"\[\d+\]$", "", net), inverts
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, master, name, _, pins = driver
            if INVERTER.match(master):
                inverts += 1
            elif not BUFFER.match(master):
                return f"{plain(name)} ({master})", inverts
            net = self.connection(master, pins, "A")
        return net or "no net", inverts

    def enables(self, module_name):
        """Scan and test enable of every scan flop, clock gate and block."""
        counts = Counter()
        misses = []
        for master, name, pins in self.modules[module_name].instances:
            if master.startswith("ICG"):
                wanted = [("SE", "test_mode")]
                kind = "clock gates"
            elif "SI" in self.models.get(master, {}):
                wanted = [("SE", "scan_en")]
                kind = "scan flops"
            elif master in self.modules:
                wanted = [("scan_en", "scan_en"), ("test_mode", "test_mode")]
                kind = "blocks"
            else:
                continue
            counts[kind] += 1
            for pin, port in wanted:
                found, inverts = self.source(module_name, self.connection(master, pins, pin))
                if found != port or inverts % 2:
                    misses.append(f"{module_name}: {plain(name)}.{pin} comes from {found}"
                                  f"{' inverted' if inverts % 2 else ''}, not from {port}")
        return counts, misses

    def connection(self, master, pins, pin_bit):
        base = re.sub(r"\[\d+\]$", "", pin_bit)
        nets = pins.get(base)
        if not nets:
            return None
        names = self.pin_bits(master, base)
        return dict(zip(names, nets)).get(pin_bit)

    def trace(self, module_name, output_bit):
        """Walks back from an output port bit to the scan input that feeds it."""
        key = (module_name, output_bit)
        if key in self.traces:
            return self.traces[key]
        module  = self.modules[module_name]
        drivers = self.drivers(module)
        flops   = []
        inverts = 0
        net     = output_bit
        seen    = set()
        while True:
            if net in seen:
                raise ChainError(f"{module_name}: loop at net {plain(net)}")
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                names = ", ".join(plain(driver[2]) if driver[0] == "instance" else driver[0] for driver in found)
                raise ChainError(f"{module_name}: net {plain(net)} has {len(found)} drivers ({names or 'none'})")
            driver = found[0]
            if driver[0] == "port":
                if not re.fullmatch(r"scan_in\[\d+\]", net):
                    raise ChainError(f"{module_name}: chain reaches input {net}")
                break
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("const:"):
                    raise ChainError(f"{module_name}: chain is tied to a constant")
                continue
            _, master, name, pin_bit, pins = driver
            if master in self.modules:
                if not re.fullmatch(r"scan_out\[\d+\]", pin_bit):
                    raise ChainError(f"{module_name}: chain reaches {plain(name)}.{pin_bit}")
                inner = self.trace(master, pin_bit)
                flops   = [(flop, module, segment, plain(name) + ("/" + path if path else ""))
                           for flop, module, segment, path in inner["flops"]] + flops
                inverts += inner["inverts"]
                net = self.connection(master, pins, inner["source"])
            elif "SI" in self.models.get(master, {}):
                flops.insert(0, (plain(name), module_name, None, ""))
                inverts += pin_bit == "QN"
                net = self.connection(master, pins, "SI")
            elif BUFFER.match(master):
                net = self.connection(master, pins, "A")
            elif INVERTER.match(master):
                inverts += 1
                net = self.connection(master, pins, "A")
            else:
                raise ChainError(f"{module_name}: chain reaches {plain(name)} ({master}), pin {pin_bit}")
            if net is None or net.startswith("const:"):
                raise ChainError(f"{module_name}: chain is cut at {plain(name)} ({master})")
        # flops of this level belong to the chain that ends at output_bit
        chain = int(re.search(r"\[(\d+)\]", output_bit).group(1))
        flops = [(flop, module, chain if segment is None else segment, path)
                 for flop, module, segment, path in flops]
        result = {"flops": flops, "inverts": inverts, "source": net}
        self.traces[key] = result
        return result


# -----------------------------------------------------------------------------
# Stitch reports
# -----------------------------------------------------------------------------

def read_report(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = chains.setdefault(int(header.group(1)), [])
        elif line.startswith("  ") and current is not None:
            current.append(line.strip().replace("\\", ""))
        elif line.strip():
            raise ChainError(f"{path}: unread line '{line}'")
    if not chains:
        raise ChainError(f"{path}: no chain")
    return chains


def segments_of(flops):
    """Runs of flops that share one instance path and one chain of its module."""
    segments = []
    for flop, module, segment, path in flops:
        key = (path, module, segment)
        if segments and segments[-1][0] == key:
            segments[-1][1].append(flop)
        else:
            segments.append((key, [flop]))
    return segments


def compare(chain, flops, reports):
    """Flop order of each segment against the stitch report of its module."""
    misses = []
    for (path, module, segment), names in segments_of(flops):
        where = f"{path + ' ' if path else ''}{module} chain {segment}"
        listed = reports.get(module, {}).get(segment)
        if module not in reports:
            misses.append(f"chain {chain}: no stitch report for {module}")
        elif listed is None:
            misses.append(f"chain {chain}: {where} is not in the stitch report")
        elif listed != names:
            index = next((i for i, (a, b) in enumerate(zip(listed, names)) if a != b),
                         min(len(listed), len(names)))
            misses.append(f"chain {chain}: {where} differs from the stitch report at flop {index} "
                          f"({len(names)} traced, {len(listed)} reported)")
    return misses


# -----------------------------------------------------------------------------
# Netlist copy and harness files
# -----------------------------------------------------------------------------

def filter_netlist(source, target):
    """Copies a netlist without its physical-only instances."""
    text = Path(source).read_text()
    removed = Counter()

    def keep(match):
        if PHYSICAL.match(match.group(1)):
            removed[match.group(1)] += 1
            return ""
        return match.group(0)

    Path(target).write_text(re.sub(r"^\s*(\S+)\s+\S+\s*\([^;]*\);\n", keep, text, flags=re.M))
    return removed


def write_harness(folder, top, chains, clocks, resets):
    lines = [f"localparam int CHAINS = {len(chains)};", "",
             "function automatic int chain_length(input int chain);", "  case (chain)"]
    lines += [f"    {chain['index']}: return {len(chain['flops'])};" for chain in chains]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic bit chain_inverts(input int chain);", "  case (chain)"]
    lines += [f"    {chain['index']}: return 1'b{chain['inverts'] % 2};" for chain in chains]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction"]
    (folder / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for name in top.order:
        direction = top.ports[name]
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif name in clocks:
            value = "shift_clock"
        elif name in resets:
            value = "reset_n"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{plain(name)} ({value})")
    (folder / "scan_dut.svh").write_text(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--report", action="append", default=[], help="MODULE=FILE")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    failures = []

    models = read_model_ports(arguments.model)
    modules = {}
    for index, path in enumerate(arguments.netlist):
        if not Path(path).is_file():
            print(f"SCAN TRACE FAIL: no netlist {path}")
            return 1
        parsed = Parser(Path(path).read_text()).modules()
        modules.update(parsed)
        removed = filter_netlist(path, folder / f"netlist_{index}.v")
        masters = ", ".join(sorted({re.sub(r"_ASAP7_75t_\w+$", "", master) for master in removed})) or "none"
        print(f"netlist {path}: {len(parsed)} modules, {sum(removed.values())} physical-only instances "
              f"left out ({masters})")

    unknown = Counter(master for module in modules.values() for master, _, _ in module.instances
                      if master not in models and master not in modules and not PHYSICAL.match(master))
    for master, count in sorted(unknown.items()):
        failures.append(f"{count} instances of {master}, which has no model")

    if arguments.top not in modules:
        print(f"SCAN TRACE FAIL: no module {arguments.top}")
        return 1
    top = modules[arguments.top]
    design = Design(modules, models)

    reports = {}
    for entry in arguments.report:
        module, path = entry.split("=", 1)
        try:
            reports[module] = read_report(path)
        except (OSError, ChainError) as error:
            failures.append(f"stitch report of {module}: {error}")

    msb, lsb = top.widths.get("scan_out", (None, None))
    if msb is None or top.ports.get("scan_out") != "output":
        print("SCAN TRACE FAIL: the top has no scan_out bus")
        return 1

    chains = []
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        chain = {"index": index, "flops": [], "inverts": 0, "source": None}
        try:
            chain.update(design.trace(arguments.top, f"scan_out[{index}]"))
        except ChainError as error:
            failures.append(f"chain {index}: {error}")
        if chain["source"] is not None and chain["source"] != f"scan_in[{index}]":
            failures.append(f"chain {index}: scan_out[{index}] is fed from {chain['source']}")
        if not chain["flops"]:
            failures.append(f"chain {index}: no flop traced")
        if reports:
            failures += compare(index, chain["flops"], reports)
        chains.append(chain)

    # scan and test enables
    for name in modules:
        counts, misses = design.enables(name)
        print(f"{name}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
              + f", {len(misses)} with a scan or test enable from elsewhere")
        failures += misses[:20]
        if len(misses) > 20:
            failures.append(f"{name}: {len(misses) - 20} more enables from elsewhere")

    # every scan flop on exactly one chain
    traced = Counter(f"{path + '/' if path else ''}{flop}"
                     for chain in chains for flop, _, _, path in chain["flops"])
    every = design.scan_flops(arguments.top)
    outside = [name for name in every if name not in traced]
    repeated = [name for name, count in traced.items() if count > 1]
    print(f"scan flops {len(every)}, on chains {sum(traced.values())}")
    if outside:
        failures.append(f"{len(outside)} scan flops on no traced chain, first {outside[0]}")
    if repeated:
        failures.append(f"{len(repeated)} scan flops on more than one chain, first {repeated[0]}")

    write_harness(folder, top, chains, set(arguments.clock), set(arguments.reset))

    with open(folder / "chains.txt", "w") as listing:
        for chain in chains:
            route = " ".join(f"{path or module}:{segment}={len(names)}"
                             for (path, module, segment), names in segments_of(chain["flops"]))
            print(f"chain {chain['index']}  from {chain['source']}  flops {len(chain['flops']):5d}  "
                  f"inversions {chain['inverts']:5d}  {route}")
            listing.write(f"chain {chain['index']} flops {len(chain['flops'])} inversions {chain['inverts']}\n")
            for flop, module, segment, path in chain["flops"]:
                listing.write(f"  {path + '/' if path else ''}{flop}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN TRACE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ChainError as error:
        print(f"FAIL {error}")
        print("SCAN TRACE FAIL")
        sys.exit(1)
