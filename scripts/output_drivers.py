#!/usr/bin/env python3
"""Lists the register behind every output port of a synthesized netlist."""

import argparse
import re
import sys
import tomllib

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
REGISTER_CELL = re.compile(r"^(DFF|SDF)")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
RESET_GATE_CELL = re.compile(r"^(AND2|NAND2|OR2|NOR2)x")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ASYNC_PINS = ("RESETN", "SETN")
MAX_PASS_CELLS = 16

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|\S")


class Failure(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def standard(self):
        return bool(STANDARD_CELL.search(self.cell))


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise Failure(f"unknown constant {token}")
    number = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, text, top):
        self.ranges = {}
        self.directions = {}
        self.port_order = []
        self.instances = []
        self.aliases = {}
        self.modules = {}
        self.parse(text, top)

    # Statements
    def parse(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        modules = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                name = strip_name(tokens[position + 1])
                end = tokens.index("endmodule", position)
                modules[name] = tokens[position + 2:end]
                position = end
            position += 1
        if top not in modules:
            raise Failure(f"no module {top} in the netlist")
        for name, body in modules.items():
            self.modules[name] = self.header_directions(body)
        self.read_body(modules[top])

    def header_directions(self, body):
        directions = {}
        for statement in self.statements(body):
            if statement and statement[0] in ("input", "output", "inout"):
                for name in self.declared_names(statement):
                    directions[name] = statement[0]
        return directions

    @staticmethod
    def statements(body):
        current = []
        depth = 0
        for token in body:
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            if token == ";" and depth <= 0:
                yield current
                current = []
                depth = 0
            else:
                current.append(token)

    @staticmethod
    def declared_names(statement):
        names = []
        position = 1
        while position < len(statement):
            token = statement[position]
            if token == "[":
                position = statement.index("]", position) + 1
                continue
            if token not in (",", "wire", "reg", "signed", "logic"):
                names.append(strip_name(token))
            position += 1
        return names

    def read_body(self, body):
        statements = list(self.statements(body))
        if statements and statements[0] and statements[0][0] == "(":
            self.port_order = [strip_name(token) for token in statements[0] if token not in ("(", ")", ",")]
            statements = statements[1:]
        for statement in statements:
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "reg"):
                self.declare(statement)
            elif keyword == "assign":
                self.read_assign(statement)
            elif keyword in ("parameter", "localparam", "supply0", "supply1"):
                continue
            else:
                self.read_instance(statement)

    def declare(self, statement):
        msb = lsb = None
        if "[" in statement:
            start = statement.index("[")
            msb = int(statement[start + 1])
            lsb = int(statement[start + 3])
        for name in self.declared_names(statement):
            if statement[0] != "wire" or name not in self.ranges:
                self.ranges[name] = (msb, lsb)
            if statement[0] in ("input", "output", "inout"):
                self.directions[name] = statement[0]

    # Expressions, as lists of bit nets, most significant first
    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise Failure(f"unparsed concatenation: {' '.join(tokens)}")
            parts, current, depth = [], [], 0
            for token in tokens[1:-1]:
                if token in ("{", "[", "("):
                    depth += 1
                elif token in ("}", "]", ")"):
                    depth -= 1
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            result = []
            for part in parts:
                result.extend(self.bits(part))
            return result
        if "'" in tokens[0]:
            if len(tokens) != 1:
                raise Failure(f"unparsed constant: {' '.join(tokens)}")
            return constant_bits(tokens[0])
        name = strip_name(tokens[0])
        if len(tokens) == 1:
            msb, lsb = self.ranges.get(name, (None, None))
            if msb is None:
                return [name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return [f"{name}[{int(tokens[2])}]"]
            if len(tokens) == 6 and tokens[3] == ":":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        raise Failure(f"unparsed expression: {' '.join(tokens)}")

    def read_assign(self, statement):
        equals = statement.index("=")
        left = self.bits(statement[1:equals])
        right = self.bits(statement[equals + 1:])
        if len(left) != len(right):
            raise Failure(f"assign of unequal widths: {' '.join(statement)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def read_instance(self, statement):
        cell = strip_name(statement[0])
        position = 1
        if statement[position] == "#":
            depth = 0
            for position in range(position + 1, len(statement)):
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        instance = Instance(cell, strip_name(statement[position]))
        body = statement[position + 1:]
        if not body or body[0] != "(" or body[-1] != ")":
            raise Failure(f"unparsed statement: {' '.join(statement[:8])}")
        body = body[1:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise Failure(f"{instance.name}: unparsed connection near {' '.join(body[position:position + 4])}")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            for end in range(position + 2, len(body)):
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            instance.pins[pin] = self.bits(body[position + 3:end])
            position = end + 1
        self.instances.append(instance)


class Tracer:
    def __init__(self, netlist, release_pattern):
        self.netlist = netlist
        self.release_pattern = release_pattern
        self.drivers = {}
        self.loads = {}
        macro_pins = {}
        for instance in netlist.instances:
            directions = netlist.modules.get(instance.cell)
            for pin, nets in instance.pins.items():
                if instance.standard():
                    output = pin in OUTPUT_PINS
                elif directions is not None:
                    output = directions.get(pin) == "output"
                else:
                    for bit, net in enumerate(reversed(nets)):
                        macro_pins.setdefault(net, []).append((instance, f"{pin}[{bit}]" if len(nets) > 1 else pin))
                    continue
                for bit, net in enumerate(reversed(nets)):
                    if output:
                        self.drivers.setdefault(net, []).append((instance, pin))
        # A macro without a definition drives a net that nothing else drives
        for net, pins in macro_pins.items():
            if net not in self.drivers and net not in netlist.aliases and not net.startswith("1'b"):
                if netlist.directions.get(net.split("[")[0]) == "input":
                    continue
                self.drivers[net] = pins

    def driver(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise Failure(f"assign loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        if net.startswith("1'b"):
            return net, None
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise Failure(f"{net} has {len(drivers)} drivers")
        return net, drivers[0] if drivers else None

    # Follows buffers and inverters back to the first other cell
    def through_buffers(self, net):
        chain = []
        for _ in range(MAX_PASS_CELLS):
            net, found = self.driver(net)
            if net.startswith("1'b"):
                return net, None, chain
            if found is None:
                return net, None, chain
            instance, pin = found
            if instance.standard() and PASS_CELL.match(instance.cell) and len(instance.pins) == 2:
                chain.append(instance)
                inputs = [nets for name, nets in instance.pins.items() if name not in OUTPUT_PINS]
                net = inputs[0][0]
                continue
            return net, found, chain
        raise Failure(f"more than {MAX_PASS_CELLS} buffers behind {net}")

    def is_release(self, instance):
        return any(re.fullmatch(self.release_pattern, part)
                   for part in re.split(r"[./]", instance.name))

    def describe(self, port_bit):
        net, found, chain = self.through_buffers(port_bit)
        if net.startswith("1'b") or (found and TIE_CELL.match(found[0].cell)):
            value = net if found is None else ("1'b1" if found[0].cell.startswith("TIEHI") else "1'b0")
            return {"kind": "constant", "driver": value, "register": "-", "gate": "-"}
        if found is None:
            return {"kind": "undriven", "driver": net, "register": "-", "gate": "-"}
        instance, pin = found
        first = chain[0] if chain else instance
        driver = f"{first.name} ({first.cell})"
        if not instance.standard():
            return {"kind": "macro", "driver": driver, "register": f"{instance.name}/{pin}", "gate": "-"}
        if REGISTER_CELL.match(instance.cell):
            kind = "release" if self.is_release(instance) else "register"
            return {"kind": kind, "driver": driver, "register": instance.name, "gate": "-"}
        if RESET_GATE_CELL.match(instance.cell):
            sides = []
            for name, nets in sorted(instance.pins.items()):
                if name in OUTPUT_PINS:
                    continue
                _, side, _ = self.through_buffers(nets[0])
                sides.append(side[0] if side else None)
            registers = [side for side in sides if side and REGISTER_CELL.match(side.cell)]
            releases = [side for side in registers if self.is_release(side)]
            data = [side for side in registers if not self.is_release(side)]
            if len(sides) == 2 and len(releases) == 1 and len(data) == 1 and self.async_cleared(releases[0]):
                return {"kind": "gated", "driver": driver, "register": data[0].name, "gate": releases[0].name}
            names = ", ".join(side.name if side else "no register" for side in sides)
            return {"kind": "logic", "driver": driver, "register": "-",
                    "gate": f"{instance.name} ({instance.cell}) on {names}"}
        return {"kind": "logic", "driver": driver, "register": "-", "gate": f"{instance.name} ({instance.cell})"}

    # A release flop must be cleared by an input port
    def async_cleared(self, instance):
        for pin in ASYNC_PINS:
            if pin in instance.pins:
                net, found, _ = self.through_buffers(instance.pins[pin][0])
                if found is None and self.netlist.directions.get(net.split("[")[0]) == "input":
                    return True
        return False


def name_matches(pattern, bit):
    expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, bit) or re.fullmatch(expression, bit.split("[")[0])


def allowed_constants(paths):
    names = []
    for path in paths:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
        for entry in settings.get("allow", []):
            if entry.get("what") == "constant_output":
                names.extend(entry.get("names", []))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="emulator_core")
    parser.add_argument("--release", default=r"u_reset_sync\w*",
                        help="instance name part of a reset-release flop (regular expression)")
    parser.add_argument("--constants", action="append", default=[],
                        help="TOML file whose [[allow]] constant_output names may be tied")
    parser.add_argument("--scan", action="append", default=None,
                        help="scan output ports, stitched after placement (default scan_out)")
    arguments = parser.parse_args()
    scan_ports = arguments.scan if arguments.scan is not None else ["scan_out"]

    try:
        with open(arguments.netlist) as handle:
            netlist = Netlist(handle.read(), arguments.top)
        constants = allowed_constants(arguments.constants)
        tracer = Tracer(netlist, arguments.release)
        outputs = [name for name in netlist.port_order if netlist.directions.get(name) == "output"]
        if not outputs:
            raise Failure(f"{arguments.top} has no output ports")

        failures = []
        rows = []
        for port in outputs:
            for bit in netlist.bits([port]):
                found = tracer.describe(bit)
                scan = any(name_matches(pattern, bit) for pattern in scan_ports)
                verdict = "ok"
                if scan:
                    # Scan outputs are tied low or come from a slice until the
                    # chains are stitched, so only logic in front of them fails.
                    if found["kind"] in ("logic", "undriven"):
                        verdict = "FAIL"
                    else:
                        verdict = "stitched later"
                elif found["kind"] == "constant":
                    if not any(name_matches(pattern, bit) for pattern in constants):
                        verdict = "FAIL"
                elif found["kind"] not in ("register", "gated"):
                    verdict = "FAIL"
                rows.append((bit, found, verdict))
                if verdict == "FAIL":
                    reason = {"constant": "tied to a constant that is not allowed",
                              "undriven": "driven by nothing",
                              "macro": "driven by a macro pin, not a register",
                              "release": "driven by a reset-release flop",
                              "logic": f"driven through logic {found['gate']}"}[found["kind"]]
                    failures.append(f"output_drivers: FAIL {bit}: {reason}")
    except (Failure, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"output_drivers: ERROR {error}", file=sys.stderr)
        return 2

    width = max(len(bit) for bit, _, _ in rows)
    print(f"{'port':{width}}  {'kind':9}  {'driver':44}  {'register':48}  reset gate")
    for bit, found, verdict in rows:
        print(f"{bit:{width}}  {found['kind']:9}  {found['driver']:44}  {found['register']:48}  "
              f"{found['gate']}  {verdict}")
    for line in failures:
        print(line, file=sys.stderr)
    counts = {}
    for _, found, verdict in rows:
        counts[verdict] = counts.get(verdict, 0) + 1
    summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
    print(f"output_drivers: {len(rows)} output bits of {arguments.top}: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
