"""Read-back of the hand-off supply netlist of prd against the plain netlist and the LEFs."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


def fail(message):
    print(f"readback: supply FAILED: {message}")
    sys.exit(1)


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} not read: {error}")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}: text not read at character {position}")
            return
        position = match.end()
        comment, escaped, name, number, mark = match.groups()
        if comment:
            continue
        if escaped:
            # An escaped name that is also a plain name is the same net as the plain one.
            name = escaped[1:] if SIMPLE_NAME.fullmatch(escaped[1:]) else escaped
        yield name or number or mark


class Netlist:
    """Ports and instances of the one module of a flat netlist."""

    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.stream = tokens(path)
        self.parse(top)

    def next(self, expected=None):
        token = next(self.stream, None)
        if token is None:
            fail(f"{self.path} ends early")
        if expected is not None and token != expected:
            fail(f"{self.path}: {expected!r} expected, {token!r} found")
        return token

    def until(self, end):
        found = []
        while (token := self.next()) != end:
            found.append(token)
        return found

    def net_bits(self, parts):
        """Bits of a connection, each a name with its index where it has one."""
        bits = []
        current = []
        for token in parts + [","]:
            if token in "{},":
                if current:
                    bits.append("".join(current))
                current = []
            else:
                current.append(token)
        return tuple(bits)

    def parse(self, top):
        self.next("module")
        name = self.next()
        if name != top:
            fail(f"{self.path} holds module {name}, not {top}")
        self.until(";")
        while (word := self.next()) != "endmodule":
            if word in ("input", "output", "inout"):
                declaration = self.until(";")
                width = 1
                if declaration[:1] == ["["]:
                    close = declaration.index("]")
                    high, low = int(declaration[1]), int(declaration[3])
                    width = abs(high - low) + 1
                    declaration = declaration[close + 1:]
                for port in declaration:
                    if port != ",":
                        self.ports[port] = (word, width)
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.until(";")
            elif word == "assign":
                fail(f"{self.path} has an assign statement: {' '.join(self.until(';'))}")
            else:
                instance = self.next()
                self.next("(")
                pins = {}
                while True:
                    token = self.next()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        fail(f"{self.path}: instance {instance} has a connection by order")
                    pin = self.next()
                    self.next("(")
                    depth = 1
                    parts = []
                    while True:
                        token = self.next()
                        depth += {"(": 1, ")": -1}.get(token, 0)
                        if depth == 0:
                            break
                        parts.append(token)
                    if pin in pins:
                        fail(f"{self.path}: pin {pin} of {instance} is connected twice")
                    pins[pin] = self.net_bits(parts)
                self.next(";")
                if instance in self.instances:
                    fail(f"{self.path}: instance {instance} appears twice")
                self.instances[instance] = (word, pins)


def lef_pins(paths):
    """{master: {pin: use}} of the macros in LEF files, a bus under its name alone."""
    masters = collections.defaultdict(dict)
    for path in paths:
        master = pin = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"{path} not read: {error}")
        with handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master, pin = fields[1], None
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                    masters[master][pin.split("[")[0]] = "SIGNAL"
                elif fields[0] == "USE" and pin:
                    masters[master][pin.split("[")[0]] = fields[1].rstrip(";")
                elif fields[0] == "END" and fields[1:2] == [pin]:
                    pin = None
                elif fields[0] == "END" and fields[1:2] == [master]:
                    master = None
    return masters


def model_ports(paths):
    """{module: ports} of Verilog models, each the union over the module's definitions, so that
    the power-pin forms give their supply ports."""
    ports = collections.defaultdict(set)
    header = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;", re.M | re.S)
    directive = re.compile(r"^\s*`\w+.*$", re.M)
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path} not read: {error}")
        for module, body in header.findall(text):
            body = re.sub(r"//[^\n]*", "", directive.sub("", body))
            ports[module] |= {part.strip() for part in body.split(",") if part.strip()}
    return ports


def write_bench(path, netlist, supplies, top):
    """A bench that drives the block's supply ports, clocks and resets, with its other inputs idle."""
    clocks = ("clk", "smp_clk")
    resets = ("rst_n", "smp_rst_n")
    missing = [name for name in clocks + resets + ("rpt_valid", "rpt_ready") if name not in netlist.ports]
    if missing:
        fail(f"the netlist has no port {', '.join(missing)}")
    power, ground = supplies["POWER"], supplies["GROUND"]
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module supply_tb;",
        "    logic clk = 1'b0;",
        "    logic smp_clk = 1'b0;",
        "    logic rst_n = 1'b0;",
        "    logic smp_rst_n = 1'b0;",
        "    logic power_on = 1'b1;",
        "    logic ground_on = 1'b1;",
        "    wire supply_power = power_on ? 1'b1 : 1'bz;",
        "    wire supply_ground = ground_on ? 1'b0 : 1'bz;",
    ]
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port == power:
            connections.append(f".{port}(supply_power)")
        elif port == ground:
            connections.append(f".{port}(supply_ground)")
        elif port in clocks + resets:
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({width}'d{1 if port == 'rpt_ready' else 0})")
        else:
            lines.append(f"    wire [{width - 1}:0] {port};")
            connections.append(f".{port}({port})")
    lines += [
        f"    {top} dut ({', '.join(connections)});",
        "",
        "    always #5.0 clk = ~clk;",
        "    always #16.276 smp_clk = ~smp_clk;",
        "",
        "    int errors = 0;",
        "    int samples = 0;",
        "",
        "    task automatic expect_value(string when, logic expected);",
        "        @(negedge clk);",
        "        samples++;",
        "        if (rpt_valid !== expected) begin",
        "            errors++;",
        "            if (errors <= 10)",
        "                $display(\"SUPPLY %0t: rpt_valid is %b %s, %b expected\", $realtime, rpt_valid, when, expected);",
        "        end",
        "    endtask",
        "",
        "    task automatic reset_cycles;",
        "        rst_n = 1'b0;",
        "        smp_rst_n = 1'b0;",
        "        repeat (8) @(posedge smp_clk);",
        "        expect_value(\"in reset\", 1'b0);",
        "        @(negedge smp_clk);",
        "        rst_n = 1'b1;",
        "        smp_rst_n = 1'b1;",
        "    endtask",
        "",
        "    // With a supply port open, the power-aware models give x at the output's driver.",
        "    initial begin",
        "        $timeformat(-9, 1, \" ns\", 0);",
        "        reset_cycles();",
        "        repeat (50) expect_value(\"after reset\", 1'b0);",
        "        power_on = 1'b0;",
        f"        expect_value(\"with {power} open\", 1'bx);",
        "        power_on = 1'b1;",
        "        reset_cycles();",
        "        repeat (5) expect_value(\"after reset\", 1'b0);",
        "        ground_on = 1'b0;",
        f"        expect_value(\"with {ground} open\", 1'bx);",
        "        ground_on = 1'b1;",
        "        reset_cycles();",
        "        repeat (5) expect_value(\"after reset\", 1'b0);",
        "        $display(\"SUPPLY %0d samples of rpt_valid\", samples);",
        "        if (errors == 0) $display(\"SUPPLY PASS\");",
        "        else $error(\"SUPPLY FAIL: %0d errors\", errors);",
        "        $finish;",
        "    end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro Verilog models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="prd")
    args = parser.parse_args()

    # block supply ports
    block = lef_pins([args.block_lef]).get(args.top)
    if not block:
        fail(f"no macro {args.top} in {args.block_lef}")
    supplies = {}
    for pin, use in block.items():
        if use in ("POWER", "GROUND"):
            if use in supplies:
                fail(f"the block has more than one {use} pin: {supplies[use]} and {pin}")
            supplies[use] = pin
    if sorted(supplies) != ["GROUND", "POWER"]:
        fail(f"the block LEF gives supply pins {supplies}, not one power and one ground pin")

    supplied = Netlist(args.pg_netlist, args.top)
    plain = Netlist(args.netlist, args.top)

    # ports
    for use, port in supplies.items():
        if supplied.ports.get(port, ("",))[0] != "inout":
            fail(f"{port} is not an inout port of the supply netlist")
        if port in plain.ports:
            fail(f"the plain netlist has the supply port {port}")
    signal_ports = {port: value for port, value in supplied.ports.items() if port not in supplies.values()}
    if signal_ports != plain.ports:
        changed = sorted(set(signal_ports.items()) ^ set(plain.ports.items()))
        fail(f"the netlists' signal ports differ, such as {changed[0]}")

    # instances
    if supplied.instances.keys() != plain.instances.keys():
        only_supplied = sorted(supplied.instances.keys() - plain.instances.keys())
        only_plain = sorted(plain.instances.keys() - supplied.instances.keys())
        fail(f"{len(only_supplied)} instances only in the supply netlist ({', '.join(only_supplied[:3])}), "
             f"{len(only_plain)} only in the plain one ({', '.join(only_plain[:3])})")
    masters = lef_pins(args.lef)
    models = model_ports(args.models)
    faults = collections.Counter()
    examples = {}
    model_only = collections.Counter()
    supply_pins = collections.Counter()

    def fault(kind, example):
        faults[kind] += 1
        examples.setdefault(kind, example)

    supply_nets = set(supplies.values())
    for instance, (master, pins) in supplied.instances.items():
        plain_master, plain_pins = plain.instances[instance]
        if master != plain_master:
            fault("instances of another master", f"{instance}: {master} against {plain_master}")
            continue
        if master not in masters:
            fail(f"{instance}: master {master} is in none of the LEFs")
        if master not in models:
            fail(f"{instance}: master {master} has no Verilog model")
        lef = masters[master]
        for pin, use in lef.items():
            if use not in ("POWER", "GROUND"):
                continue
            supply_pins[use] += 1
            if not pins.get(pin):
                fault("floating supply pins", f"{instance} ({master}) {pin}")
            elif pins[pin] == (supplies[use],):
                continue
            elif len(pins[pin]) == 1 and pins[pin][0] in supply_nets:
                fault("supply pins on the other supply", f"{instance} ({master}) {pin} on {pins[pin][0]}")
            else:
                fault("supply pins on a signal", f"{instance} ({master}) {pin} on {' '.join(pins[pin])}")

        # Ports that only the model has, such as the well pins of the tap cell, are left alone
        # or tied to a supply.
        for pin in models[master] - lef.keys():
            if not pins.get(pin):
                model_only[(master, pin)] += 1
            elif len(pins[pin]) != 1 or pins[pin][0] not in supply_nets:
                fault("supply pins on a signal", f"{instance} ({master}) {pin} on {' '.join(pins[pin])}")
        signals = {pin: nets for pin, nets in pins.items() if pin in lef and lef[pin] not in ("POWER", "GROUND")
                   or pin not in lef and pin not in models[master]}
        if signals != plain_pins:
            pin = sorted(set(signals) ^ set(plain_pins) | {p for p in signals if signals[p] != plain_pins.get(p)})[0]
            fault("instances with other signal connections",
                  f"{instance} pin {pin}: {signals.get(pin)} against {plain_pins.get(pin)}")
        for pin, nets in plain_pins.items():
            if supply_nets & set(nets):
                fault("signal pins on a supply", f"{instance} ({master}) {pin} on {' '.join(nets)}")

    if faults:
        for kind, count in faults.items():
            print(f"readback: supply {kind}: {count}, such as {examples[kind]}")
        fail(f"faults in the supply netlist: {sum(faults.values())}")

    write_bench(args.bench, supplied, supplies, args.top)
    print(
        f"readback: supply netlist {len(supplied.instances)} instances as in the plain netlist with the same "
        f"signal nets, {supply_pins['POWER']} power pins on {supplies['POWER']} and {supply_pins['GROUND']} "
        f"ground pins on {supplies['GROUND']}, none floating or on a signal"
    )
    open_ports = collections.defaultdict(list)
    for (master, pin), count in sorted(model_only.items()):
        open_ports[(master, count)].append(pin)
    for (master, count), pins in open_ports.items():
        print(f"readback: supply {count} {master} leave the model's {' and '.join(pins)} open, "
              f"which the cell's LEF does not have")


if __name__ == "__main__":
    main()
