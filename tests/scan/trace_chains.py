#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = list(tokenize(handle.read()))
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.modules = 0
        self.parse()

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}' at token {self.position}, found '{value}'")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                self.modules += 1
                self.take()
                self.skip_statement()
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise SyntaxError(f"assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            else:
                self.instance(word)

    def declaration(self, word):
        msb, lsb = 0, None
        if self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            self.widths[name] = (msb, lsb)
            if word in ("input", "output", "inout"):
                self.ports[name] = word
            if self.take() == ";":
                break

    def bits(self, name):
        msb, lsb = self.widths.get(name, (0, None))
        if lsb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.expression())
                if self.take() == "}":
                    return result
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "constant":
            return [("'const", value)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(value, high)]
        return self.bits(value)

    def instance(self, master):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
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
        self.instances[name] = (master, pins)


class Connectivity:
    def __init__(self, netlist):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                self.loads.setdefault(self.find(bits[0]), []).append((name, pin))
        self.output_ports = {}
        for bit in netlist.bits("scan_out"):
            self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None

    def next_stage(self, net):
        """Scan-data pins, latch inputs and scan outputs reached from net through buffers and inverters."""
        reached = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.output_ports.get(net, []):
                reached.append(("port", bit, inverted))
            for name, pin in self.loads.get(net, []):
                master = self.netlist.instances[name][0]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    reached.append(("flop", name, inverted))
                elif LATCH.match(master) and pin == "D":
                    reached.append(("latch", name, inverted))
                elif BUFFER.match(master) and pin == "A":
                    output = self.pin_net(name, "X")
                    if output is not None:
                        pending.append((output, inverted))
                elif INVERTER.match(master) and pin == "A":
                    output = self.pin_net(name, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ 1))
        return reached


def bit_text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def trace(connectivity, chain):
    net = connectivity.find(("scan_in", chain))
    flops = []
    lockups = []
    inverted = 0
    where = f"scan_in[{chain}]"
    visited = set()
    while True:
        reached = connectivity.next_stage(net)
        if not reached:
            return flops, lockups, inverted, f"chain {chain} is broken after {where}"
        if len(reached) > 1:
            targets = ", ".join(bit_text(item) if kind == "port" else item for kind, item, _ in reached)
            return flops, lockups, inverted, f"chain {chain} forks after {where} into {targets}"
        kind, item, parity = reached[0]
        inverted ^= parity
        if kind == "port":
            if item != ("scan_out", chain):
                return flops, lockups, inverted, f"chain {chain} ends on {bit_text(item)}"
            return flops, lockups, inverted, None
        if item in visited:
            return flops, lockups, inverted, f"chain {chain} loops at {item}"
        visited.add(item)
        if kind == "flop":
            flops.append(item)
        else:
            lockups.append((len(flops), item))
        net = connectivity.pin_net(item, "Q")
        where = item
        if net is None:
            return flops, lockups, inverted, f"chain {chain} is broken at the output of {item}"


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "chain" and words[2] == "length":
                current = int(words[1])
                chains[current] = {"length": int(words[3]), "flops": [], "lockups": []}
            elif len(words) == 2 and words[0] == "lockup" and current is not None:
                chains[current]["lockups"].append(words[1].replace("\\", ""))
            elif len(words) == 1 and current is not None:
                chains[current]["flops"].append(words[0].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="stitching report of the flow (scan_chains.txt)")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's plusargs")
    parser.add_argument("--chains", required=True, help="file for the traced chains")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    if netlist.modules != 1:
        print(f"TRACE FAIL: {netlist.modules} modules in {arguments.netlist}, a flat netlist is needed")
        return 1
    connectivity = Connectivity(netlist)
    problems = []
    chains = []
    for chain in range(CHAINS):
        flops, lockups, inverted, problem = trace(connectivity, chain)
        chains.append((flops, lockups, inverted))
        if problem:
            problems.append(problem)

    # full scan
    chained = {flop for flops, _, _ in chains for flop in flops}
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    plain_flops = sorted(name for name, (master, _) in netlist.instances.items() if PLAIN_FLOP.match(master))
    left_out = sorted(scan_flops - chained)
    if plain_flops:
        problems.append(f"{len(plain_flops)} flip-flops have no scan input, the first is {plain_flops[0]}")
    if left_out:
        problems.append(f"{len(left_out)} scan flip-flops are on no chain, the first is {left_out[0]}")

    lengths = [len(flops) for flops, _, _ in chains]
    balanced = max(lengths) - min(lengths) <= 1
    if not balanced:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    if arguments.report:
        report = read_report(arguments.report)
        for chain, (flops, lockups, _) in enumerate(chains):
            stitched = report.get(chain)
            if stitched is None:
                problems.append(f"chain {chain} is missing from {arguments.report}")
                continue
            if stitched["length"] != len(flops) or stitched["flops"] != flops:
                problems.append(f"chain {chain}: {len(flops)} flip-flops traced, {stitched['length']} in the report"
                                if stitched["length"] != len(flops) else
                                f"chain {chain}: flip-flop order differs from the report")
            if stitched["lockups"] != [name for _, name in lockups]:
                problems.append(f"chain {chain}: lockup latches differ from the report")

    with open(arguments.chains, "w") as handle:
        for chain, (flops, lockups, inverted) in enumerate(chains):
            handle.write(f"chain {chain} length {len(flops)} inverted {inverted}\n")
            lockup_at = dict(lockups)
            for position, flop in enumerate(flops):
                if position in lockup_at:
                    handle.write(f"  lockup {lockup_at[position]}\n")
                handle.write(f"  {flop}\n")
    with open(arguments.plusargs, "w") as handle:
        for chain, (flops, _, inverted) in enumerate(chains):
            handle.write(f"+length{chain}={len(flops)} +inverted{chain}={inverted}\n")

    for chain, (flops, lockups, inverted) in enumerate(chains):
        latches = ", ".join(f"{name} after flip-flop {position}" for position, name in lockups) or "none"
        print(f"chain {chain}: {len(flops)} flip-flops, lockup latches: {latches}, inverted: {inverted}")
    print(f"{len(chained)} of {len(scan_flops)} scan flip-flops on chains, lengths {min(lengths)} to "
          f"{max(lengths)}, {'balanced' if balanced else 'not balanced'} to within one flip-flop")
    print(f"stitching report: {arguments.report if arguments.report else 'none, not cross-checked'}")
    for problem in problems:
        print(f"ERROR: {problem}")
    print("TRACE FAIL" if problems else "TRACE PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
