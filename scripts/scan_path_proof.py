#!/usr/bin/env python3
"""Proof of the scan-link false path in the func and mbist SDCs of hrm_top.

Those SDCs hold scan_en at 0 and declare every path through a partition's
scan output false. The exception is true when, with scan_en at 0, no value
that leaves a partition's scan output can reach the next state of any
register. This script proves that from the netlists and the kit's Liberty:

1. In the top netlist, every load reached from a partition's scan output
   through buffers and inverters is the scan input SI of a scan flop or the
   scan_in pin of a partition; any other load, an output port or a cell that
   the script does not know fails the proof.
2. In the partition netlist, every load reached from a scan_in port in the
   same way is the SI pin of a scan flop.
3. The SE pin of every such flop, and the scan_en pin of every partition,
   is driven from the scan_en port of its level through buffers and an even
   number of inverters only, so that the SDC's case analysis puts 0 on it.
4. For each scan flop master met, the next-state function that the kit's
   Liberty gives does not depend on SI while SE is 0 (all values of the
   other inputs tried).
5. Each SDC named holds scan_en at 0 and carries the false path, through
   the scan outputs of partitions whose outputs step 1 covers.

Anything the script cannot parse, or a step that finds nothing to check,
fails the proof. Exit status 0 means proven, 1 means not proven.
"""
import argparse
import glob
import gzip
import itertools
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:=]")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF")
PARTITION = "hrm_slice"


class ProofError(Exception):
    pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, width, msb, lsb)
        self.widths = {}      # vector name -> (msb, lsb)
        self.insts = {}       # name -> (cell, {pin: [bit nets, msb first]})
        self.aliases = []     # (lhs bit, rhs bit) from assign


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_range(tokens, at):
    """[msb:lsb] at tokens[at], returns (msb, lsb, next index) or (None, None, at)."""
    if at < len(tokens) and tokens[at] == "[":
        if tokens[at + 2] != ":" or tokens[at + 4] != "]":
            raise ProofError("range not understood: " + " ".join(tokens[at:at + 5]))
        return int(tokens[at + 1]), int(tokens[at + 3]), at + 5
    return None, None, at


def expand(module, tokens):
    """A connection expression to its bits, most significant first."""
    bits = []
    at = 0
    if tokens and tokens[0] == "{":
        if tokens[-1] != "}":
            raise ProofError("concatenation not closed: " + " ".join(tokens))
        inner = tokens[1:-1]
        parts, current = [], []
        for token in inner:
            if token == ",":
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        for part in parts:
            bits.extend(expand(module, part))
        return bits
    if len(tokens) == 1:
        token = tokens[0]
        if re.match(r"^\d+'", token):
            return ["<const>"]
        name = name_of(token)
        if name in module.widths and not token.startswith("\\"):
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return ["%s[%s]" % (name_of(tokens[0]), tokens[2])]
    raise ProofError("connection not understood: " + " ".join(tokens))


def parse_netlist(path):
    with open(path) as stream:
        text = strip_comments(stream.read())
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        leftover = TOKEN.sub("", statement).strip()
        if leftover:
            raise ProofError("%s: characters not understood: %r" % (path, leftover[:80]))
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            raise ProofError("%s: statement outside a module: %s" % (path, " ".join(tokens[:6])))
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            msb, lsb, at = parse_range(tokens, 1)
            names = [name_of(token) for token in tokens[at:] if token != ","]
            for name in names:
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if head != "wire":
                    width = 1 if msb is None else abs(msb - lsb) + 1
                    module.ports[name] = (head, width, msb, lsb)
            continue
        if head == "assign":
            equals = tokens.index("=")
            lhs = expand(module, tokens[1:equals])
            rhs = expand(module, tokens[equals + 1:])
            if len(lhs) != len(rhs):
                raise ProofError("%s: assign of unequal widths: %s" % (path, " ".join(tokens)))
            module.aliases.extend(zip(lhs, rhs))
            continue
        # An instance: CELL NAME ( .PIN ( expr ) , ... )
        cell, inst = tokens[0], name_of(tokens[1])
        if tokens[2] != "(" or tokens[-1] != ")":
            raise ProofError("%s: instance not understood: %s" % (path, " ".join(tokens[:6])))
        body = tokens[3:-1]
        pins = {}
        at = 0
        while at < len(body):
            if body[at] == ",":
                at += 1
                continue
            if body[at] != "." or body[at + 2] != "(":
                raise ProofError("%s: pin of %s not understood: %s" % (path, inst, " ".join(body[at:at + 4])))
            pin = name_of(body[at + 1])
            depth, end = 1, at + 3
            while depth:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                end += 1
            expression = body[at + 3:end - 1]
            pins[pin] = expand(module, expression) if expression else []
            at = end
        module.insts[inst] = (cell, pins)
    if not modules:
        raise ProofError("%s: no module found" % path)
    return modules


def read_liberty(paths):
    """{cell: {"pins": {pin: direction}, "next_state": expression or None}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            end = start + following.start() if following else len(text)
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 4000])
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
            cells.setdefault(name, {"pins": pins, "next_state": state.group(1) if state else None})
    return cells


def evaluate(expression, values):
    python = expression
    python = re.sub(r"!", " not ", python)
    python = python.replace("*", " and ").replace("+", " or ")
    if re.search(r"[^\w\s()]", python):
        raise ProofError("next-state function not understood: " + expression)
    names = set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"}
    missing = names - set(values)
    if missing:
        raise ProofError("next-state function %r names %s" % (expression, sorted(missing)))
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def si_ignored_when_se_low(expression):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"SE", "SI"})
    if "SE" not in expression or "SI" not in expression:
        raise ProofError("next-state function %r has no SE or SI" % expression)
    for combination in itertools.product([False, True], repeat=len(names)):
        values = dict(zip(names, combination))
        values["SE"] = False
        low = evaluate(expression, dict(values, SI=False))
        high = evaluate(expression, dict(values, SI=True))
        if low != high:
            return False
    return True


class Level:
    """One netlist level with its net connections."""

    def __init__(self, module, partition_ports, liberty):
        self.module = module
        self.liberty = liberty
        self.partition_ports = partition_ports
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for lhs, rhs in module.aliases:
            parent[find(lhs)] = find(rhs)
        self.find = find
        self.loads = {}
        self.drivers = {}
        for inst, (cell, pins) in module.insts.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit == "<const>":
                        continue
                    pin_bit = self.pin_bit(cell, pin, len(bits), index)
                    net = find(bit)
                    if self.direction(cell, pin) == "output":
                        self.drivers.setdefault(net, []).append((inst, cell, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((inst, cell, pin_bit))
        for port, (direction, width, msb, lsb) in module.ports.items():
            bits = expand(module, [port])
            for bit in bits:
                net = find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("<port>", "<port>", bit))
                else:
                    self.loads.setdefault(net, []).append(("<port>", "<port>", bit))

    def pin_bit(self, cell, pin, width, index):
        if width == 1:
            return pin
        if cell == PARTITION:
            direction, port_width, msb, lsb = self.partition_ports[pin]
            step = -1 if msb >= lsb else 1
            return "%s[%d]" % (pin, list(range(msb, lsb + step, step))[index])
        return "%s[%d]" % (pin, width - 1 - index)

    def direction(self, cell, pin):
        if cell == PARTITION:
            if pin not in self.partition_ports:
                raise ProofError("%s has no port %s" % (PARTITION, pin))
            return self.partition_ports[pin][0]
        if cell not in self.liberty:
            return "unknown"
        return self.liberty[cell]["pins"].get(pin, "unknown")

    def output_net(self, inst, cell):
        outputs = [pin for pin, bits in self.module.insts[inst][1].items()
                   if self.direction(cell, pin) == "output"]
        if len(outputs) != 1:
            raise ProofError("%s (%s) has %d outputs" % (inst, cell, len(outputs)))
        bits = self.module.insts[inst][1][outputs[0]]
        return self.find(bits[0])

    def input_net(self, inst, pin):
        return self.find(self.module.insts[inst][1][pin][0])

    def forward(self, start, allow_partition):
        """The scan loads reached from a net through buffers and inverters."""
        sinks = []
        pending = [self.find(start)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, cell, pin in self.loads.get(net, []):
                if inst == "<port>":
                    raise ProofError("%s reaches the output port %s" % (start, pin))
                if BUFFERS.match(cell) or INVERTERS.match(cell):
                    pending.append(self.output_net(inst, cell))
                elif SCAN_FLOPS.match(cell) and pin == "SI":
                    sinks.append((inst, cell, pin))
                elif allow_partition and cell == PARTITION and pin.startswith("scan_in["):
                    sinks.append((inst, cell, pin))
                else:
                    raise ProofError("%s reaches %s/%s (%s), which is not a scan input" % (start, inst, pin, cell))
        return sinks

    def held_low(self, net, port):
        """True when the net is driven from the port through buffers and an even number of inverters."""
        inversions = 0
        net = self.find(net)
        for _ in range(10000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise ProofError("net %s has %d drivers" % (net, len(drivers)))
            inst, cell, pin = drivers[0]
            if inst == "<port>":
                if pin != port:
                    raise ProofError("net %s comes from the port %s, not %s" % (net, pin, port))
                return inversions % 2 == 0
            if INVERTERS.match(cell):
                inversions += 1
            elif not BUFFERS.match(cell):
                raise ProofError("net %s is driven by %s (%s), not a buffer or inverter" % (net, inst, cell))
            net = self.input_net(inst, "A")
        raise ProofError("no port found behind net %s" % net)


def check_flops(level, sinks, port, masters, label):
    for inst, cell, pin in sinks:
        if cell == PARTITION:
            continue
        if not level.held_low(level.input_net(inst, "SE"), port):
            raise ProofError("%s: %s/SE is not held at 0 by %s" % (label, inst, port))
        masters.add(cell)


def prove(args):
    liberty_paths = sorted(set(path for pattern in args.liberty for path in glob.glob(pattern)))
    if not liberty_paths:
        raise ProofError("no Liberty file matches %s" % args.liberty)
    liberty = read_liberty(liberty_paths)
    slice_modules = parse_netlist(args.slice)
    if PARTITION not in slice_modules:
        raise ProofError("%s has no module %s" % (args.slice, PARTITION))
    partition = slice_modules[PARTITION]
    top_modules = parse_netlist(args.top)
    if args.top_module not in top_modules:
        raise ProofError("%s has no module %s" % (args.top, args.top_module))
    top = Level(top_modules[args.top_module], partition.ports, liberty)
    inner = Level(partition, partition.ports, liberty)
    masters = set()
    lines = []

    # 2. Inside the partition, scan_in reaches scan inputs of flops only.
    scan_in = partition.ports.get("scan_in")
    if scan_in is None:
        raise ProofError("%s has no scan_in port" % PARTITION)
    inner_sinks = 0
    for bit in expand(partition, ["scan_in"]):
        sinks = inner.forward(bit, allow_partition=False)
        if not sinks:
            raise ProofError("%s %s reaches no scan input" % (PARTITION, bit))
        check_flops(inner, sinks, "scan_en", masters, PARTITION)
        inner_sinks += len(sinks)
        lines.append("%s %s: %d scan input(s), %s" % (PARTITION, bit, len(sinks), ", ".join("%s/%s" % (i, p) for i, c, p in sinks)))

    # 1. In the top, each partition scan output reaches scan inputs only.
    partitions = [inst for inst, (cell, pins) in top.module.insts.items() if cell == PARTITION]
    if not partitions:
        raise ProofError("%s instantiates no %s" % (args.top_module, PARTITION))
    links = 0
    for inst in sorted(partitions):
        pins = top.module.insts[inst][1]
        if "scan_en" not in pins or not top.held_low(top.find(pins["scan_en"][0]), "scan_en"):
            raise ProofError("%s/scan_en is not held at 0 by scan_en" % inst)
        for index, bit in enumerate(pins.get("scan_out", [])):
            pin = top.pin_bit(PARTITION, "scan_out", len(pins["scan_out"]), index)
            sinks = top.forward(bit, allow_partition=True)
            if not sinks:
                raise ProofError("%s/%s reaches no scan input" % (inst, pin))
            check_flops(top, sinks, "scan_en", masters, args.top_module)
            links += 1
            lines.append("%s/%s: %s" % (inst, pin, ", ".join("%s/%s" % (i, p) for i, c, p in sinks)))
    if links == 0:
        raise ProofError("no partition scan output connected in %s" % args.top)

    # 4. The scan flops ignore SI while SE is 0.
    for master in sorted(masters):
        if master not in liberty or not liberty[master]["next_state"]:
            raise ProofError("no next-state function for %s in the Liberty files" % master)
        function = liberty[master]["next_state"]
        if not si_ignored_when_se_low(function):
            raise ProofError("%s takes SI with SE at 0: %s" % (master, function))
        lines.append("%s: next state %s does not depend on SI with SE at 0" % (master, function))

    # 5. The SDCs hold scan_en low and declare the false path.
    for path in args.sdc:
        with open(path) as stream:
            text = stream.read()
        if not re.search(r"^set_case_analysis 0 \[get_ports scan_en\]\s*$", text, re.M):
            raise ProofError("%s does not hold scan_en at 0" % path)
        match = re.search(r"^set_false_path -through \[get_pins \{([^}]*)\}\]\s*$", text, re.M)
        if not match:
            raise ProofError("%s has no false path through partition scan outputs" % path)
        for pattern in match.group(1).split():
            found = re.match(r"^(\w+)/scan_out\*$", pattern)
            if not found or found.group(1) not in partitions:
                raise ProofError("%s: %s in the false path is not a partition's scan outputs" % (path, pattern))
        lines.append("%s: scan_en held at 0, false path through %s" % (path, match.group(1)))
    return lines, links, inner_sinks, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--top-module", default="hrm_top")
    parser.add_argument("--slice", required=True, help="the partition's netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files (glob)")
    parser.add_argument("--sdc", action="append", default=[], help="an SDC that carries the exception")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()
    try:
        lines, links, inner_sinks, masters = prove(args)
        lines.append("PROVEN: %d partition scan outputs reach scan inputs only, %d scan_in bits of %s reach "
                     "%d scan flop inputs only, %d scan flop masters ignore SI with SE at 0"
                     % (links, len(expand(parse_netlist(args.slice)[PARTITION], ["scan_in"])), PARTITION,
                        inner_sinks, len(masters)))
        status = 0
    except ProofError as error:
        lines = ["NOT PROVEN: %s" % error]
        status = 1
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.stdout.write(text if status else lines[-1] + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
