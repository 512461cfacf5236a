#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys


class BreakdownError(Exception):
    pass


# units by instance path, in table order, with the level's own logic last
UNITS = {
    "cgp_top": [
        *[(f"g_link[{i}].u_ingress", "cgp_link_ingress", rf"g_link\[{i}\]\.u_ingress\.") for i in range(4)],
        ("u_lookup", "cgp_lookup, cgp_lookup_arbiter, cgp_lookup_ram", r"u_lookup\."),
        *[(f"g_link[{i}].u_egress", "cgp_link_egress", rf"g_link\[{i}\]\.u_egress\.") for i in range(4)],
        ("u_control", "cgp_control, cgp_march_engine, cgp_control_counter", r"u_control\."),
        ("u_axil_bridge", "cgp_axil_bridge", r"u_axil_bridge\."),
        ("u_tap", "cgp_tap", r"u_tap\."),
        ("top's own logic", "cgp_top, cgp_reset_sync", r"(u_reset_sync\.|[^.]+$)"),
    ],
    "cgp_quadrant": [
        ("u_event_input", "cgp_event_input", r"u_event_input\."),
        ("u_stack_unit", "cgp_stack_unit, cgp_stack_ram, cgp_clock_gate", r"u_stack_unit\."),
        ("u_record_unit", "cgp_record_unit, cgp_record_ram, cgp_record_function_update, cgp_record_site_update",
         r"u_record_unit\."),
        ("u_march_engine", "cgp_march_engine", r"u_march_engine\."),
        ("partition's own logic", "cgp_quadrant", r"[^.]+$"),
    ],
}

KINDS = [
    "flip-flops",
    "latches",
    "clock gates",
    "enable multiplexers",
    "read multiplexers",
    "hash logic",
    "compare and arithmetic",
    "buffers and inverters",
    "tie cells",
    "other logic",
]

STANDARD_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def fail(message):
    raise BreakdownError(message)


# liberty

class Function:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&+|^]|\b[01]\b", text)
        self.position = 0
        self.tree = self.disjunction()
        if self.position != len(self.tokens):
            fail(f"can't read Liberty function {text!r}")
        self.inputs = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.exclusive())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.unary()])
        token = self.take() if self.peek() is not None else fail("Liberty function ends early")
        if token == "(":
            node = self.disjunction()
            if self.peek() != ")":
                fail("unbalanced Liberty function")
            self.take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"unexpected {token!r} in Liberty function")
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        operator, operands = node
        if operator == "var":
            return values[operands]
        if operator == "const":
            return operands
        results = [self.evaluate(values, operand) for operand in operands]
        if operator == "not":
            return 1 - results[0]
        if operator == "and":
            return int(all(results))
        if operator == "or":
            return int(any(results))
        return sum(results) % 2

    def table(self):
        rows = []
        for row in range(1 << len(self.inputs)):
            values = {name: (row >> bit) & 1 for bit, name in enumerate(self.inputs)}
            rows.append(self.evaluate(values))
        return rows


class Master:
    def __init__(self, name, standard):
        self.name = name
        self.standard = standard
        self.pins = {}
        self.functions = {}
        self.storage = None
        self.next_state = None
        self.form = None
        self.function = None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def settle(self):
        if not self.standard:
            self.form = "macro"
        elif self.storage:
            self.form = self.storage
        else:
            outputs = self.outputs()
            if not outputs or any(pin not in self.functions for pin in outputs):
                fail(f"{self.name} has an output without a Liberty function")
            functions = [Function(self.functions[pin]) for pin in outputs]
            self.form = shape(functions)
            self.function = functions[0] if len(functions) == 1 else None


def is_parity(rows, count):
    parity = [bin(row).count("1") % 2 for row in range(1 << count)]
    return count >= 2 and (rows == parity or rows == [1 - bit for bit in parity])


def shape(functions):
    if len(functions) > 1:
        return "arithmetic"
    function = functions[0]
    rows = function.table()
    count = len(function.inputs)
    if count == 0:
        return "tie"
    if count == 1:
        return "buffer" if rows == [0, 1] else "inverter" if rows == [1, 0] else "gate"
    if is_parity(rows, count):
        return "parity"
    if count == 3:
        majority = [int(bin(row).count("1") >= 2) for row in range(8)]
        if rows == majority or rows == [1 - bit for bit in majority]:
            return "arithmetic"
    return "gate"


LIBERTY_CELL = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_VALUE = re.compile(r'\w+\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, masters, standard):
    opener = gzip.open if path.endswith(".gz") else open
    master = pin = None
    with opener(path, "rt") as stream:
        for line in stream:
            text = line.lstrip()
            if not text.startswith(("cell", "pin", "bus", "direction", "function", "ff", "latch",
                                    "clock_gating_integrated_cell", "next_state", "pg_pin")):
                continue
            if text.startswith("cell"):
                found = LIBERTY_CELL.match(text)
                if found:
                    master = Master(found.group(1), standard)
                    masters.setdefault(master.name, master)
                    master = masters[master.name] if masters[master.name] is master else None
                    pin = None
            elif master is None:
                continue
            elif text.startswith("pg_pin"):
                pin = None
            elif text.startswith(("pin", "bus")):
                found = LIBERTY_PIN.match(text)
                if found:
                    pin = found.group(1)
            elif text.startswith("direction") and pin:
                direction = LIBERTY_VALUE.match(text).group(1).strip()
                if direction in ("input", "output", "inout"):
                    master.pins.setdefault(pin, direction)
            elif text.startswith("function") and pin and not text.startswith("function_"):
                master.functions.setdefault(pin, LIBERTY_VALUE.match(text).group(1).strip())
            elif text.startswith("ff") and re.match(r"ff\s*\(", text):
                master.storage = "flop"
            elif text.startswith("latch") and re.match(r"latch\s*\(", text):
                master.storage = master.storage or "latch"
            elif text.startswith("clock_gating_integrated_cell"):
                master.storage = "clock gate"
            elif text.startswith("next_state") and master.storage == "flop":
                master.next_state = Function(LIBERTY_VALUE.match(text).group(1)).inputs


def load_masters(library_dir, extra, used):
    masters = {}
    suffixes = {name.rsplit("_", 1)[-1] for name in used if "_ASAP7_75t_" in name}
    for suffix in sorted(suffixes):
        if suffix not in THRESHOLDS:
            fail(f"no threshold voltage is known for cells ending _{suffix}")
        for group in STANDARD_GROUPS:
            paths = glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{group}_{THRESHOLDS[suffix]}_SS_nldm_*.lib*"))
            if len(paths) != 1:
                fail(f"expected one {group} {THRESHOLDS[suffix]} SS Liberty file in {library_dir}, found {len(paths)}")
            read_liberty(paths[0], masters, standard=True)
    for name in sorted(used - set(masters)):
        path = os.path.join(library_dir, f"{name}.lib")
        if os.path.exists(path):
            read_liberty(path, masters, standard=False)
    for path in extra:
        read_liberty(path, masters, standard=False)
    missing = sorted(used - set(masters))
    if missing:
        fail(f"no Liberty for {', '.join(missing)}")
    for name in used:
        masters[name].settle()
    return masters


# netlist

class Instance:
    __slots__ = ("name", "master", "pins", "unit", "kind")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.unit = None
        self.kind = None


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def expand(expression, widths, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"{where}: unclosed concatenation")
        bits = []
        for part in re.findall(r"\\\S+\s?|[^,\s{}][^,{}]*", expression[1:-1]):
            bits.extend(expand(part, widths, where))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        return ["<constant>"] * int(constant.group(1))
    if expression.startswith("\\"):
        return [plain(expression)]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        name, high, low = select.group(1), int(select.group(2)), select.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if high >= int(low) else 1
        return [f"{name}[{bit}]" for bit in range(high, int(low) + step, step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*", expression):
        if expression in widths:
            high, low = widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]
    fail(f"{where}: can't read connection {expression!r}")


def read_netlist(path):
    module = None
    ports = {}
    widths = {}
    instances = []
    header = False
    current = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            text = line.strip()
            if header:
                header = not text.endswith(");")
                continue
            if current is not None:
                if text == ");":
                    instances.append(current)
                    current = None
                    continue
                found = re.fullmatch(r"\.(\w+)\s*\((.*)\)\s*,?", text)
                if not found:
                    fail(f"{where}: can't read pin connection: {text}")
                current.pins[found.group(1)] = expand(found.group(2), widths, where)
                continue
            if not text or (text.startswith("/*") and text.endswith("*/")) or text.startswith("//"):
                continue
            if text.startswith("module "):
                if module is not None:
                    fail(f"{where}: a second module; the netlist must be flat")
                module = re.match(r"module\s+(\S+?)\s*\(", text).group(1)
                header = not text.endswith(");")
                continue
            if text == "endmodule":
                continue
            found = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+);", text)
            if found:
                for name in re.findall(r"\\\S+|[^,\s]+", found.group(4)):
                    name = plain(name)
                    if found.group(2) is not None:
                        widths[name] = (int(found.group(2)), int(found.group(3)))
                    if found.group(1) != "wire":
                        ports[name] = found.group(1)
                continue
            found = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text)
            if found:
                current = Instance(plain(found.group(2)), found.group(1))
                continue
            fail(f"{where}: can't read netlist line: {text}")
    if module is None or current is not None or header:
        fail(f"{path}: netlist ends inside a module header or an instance")
    port_bits = {}
    for name, direction in ports.items():
        if name in widths:
            port_bits[name] = (direction, expand(name, widths, path))
        else:
            port_bits[name] = (direction, [name])
    return module, port_bits, instances


# classification

def array_key(name):
    indices = list(re.finditer(r"\[(\d+)\]", name))
    if len(indices) < 2:
        return None
    last = indices[-1]
    array = re.sub(r"\[\d+\]", "[*]", name[:last.start()]) + name[last.start():]
    return array, tuple(int(index.group(1)) for index in indices[:-1])


def register_name(name):
    return name.split("$", 1)[0]


class Design:
    def __init__(self, module, ports, instances, masters):
        if module not in UNITS:
            fail(f"no units are defined for module {module}")
        self.module = module
        self.units = UNITS[module]
        self.patterns = [re.compile(pattern) for _, _, pattern in self.units]
        self.instances = instances
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance in instances:
            master = masters[instance.master]
            for pin, bits in instance.pins.items():
                direction = master.pins.get(pin)
                if direction is None:
                    fail(f"{instance.name}: {instance.master} has no pin {pin}")
                for bit in bits:
                    if bit == "<constant>":
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            fail(f"net {bit} has two drivers")
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, pin))
        for name, (direction, bits) in ports.items():
            for bit in bits:
                if direction == "input":
                    self.driver.setdefault(bit, (None, name))
                else:
                    self.loads[bit].append((None, name))

    def form(self, instance):
        return self.masters[instance.master].form

    def unit_of(self, name):
        for index, pattern in enumerate(self.patterns):
            if pattern.match(name):
                return index
        return None

    def fanin(self, instance):
        master = self.masters[instance.master]
        for pin, bits in instance.pins.items():
            if master.pins[pin] != "output":
                for bit in bits:
                    driver = self.driver.get(bit)
                    if driver and driver[0] is not None:
                        yield driver[0]

    def fanout(self, instance):
        master = self.masters[instance.master]
        for pin, bits in instance.pins.items():
            if master.pins[pin] == "output":
                for bit in bits:
                    for load, _ in self.loads.get(bit, ()):
                        if load is not None:
                            yield load

    def input_nets(self, instance):
        master = self.masters[instance.master]
        return [bit for pin, bits in instance.pins.items() if master.pins[pin] != "output" for bit in bits]

    def output_nets(self, instance):
        master = self.masters[instance.master]
        return [bit for pin, bits in instance.pins.items() if master.pins[pin] == "output" for bit in bits]

    def classify(self):
        self.storage = [i for i in self.instances if self.form(i) in ("flop", "latch", "clock gate")]
        self.logic = [i for i in self.instances if self.form(i) not in ("flop", "latch", "clock gate", "macro")]
        self.blocks = [i for i in self.instances if self.form(i) == "macro"]
        for instance in self.storage:
            instance.unit = self.unit_of(instance.name)
            if instance.unit is None:
                fail(f"register {instance.name} belongs to no unit of {self.module}")
        for instance in self.blocks:
            instance.unit = self.unit_of(instance.name) if "." in instance.name else None
        self.order = self.topological()
        self.assign_units()
        self.assign_kinds()

    def topological(self):
        logic = set(map(id, self.logic))
        waiting = {}
        for instance in self.logic:
            waiting[id(instance)] = sum(1 for source in self.fanin(instance) if id(source) in logic)
        ready = [instance for instance in self.logic if waiting[id(instance)] == 0]
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for load in self.fanout(instance):
                if id(load) in logic:
                    waiting[id(load)] -= 1
                    if waiting[id(load)] == 0:
                        ready.append(load)
        if len(order) != len(self.logic):
            fail(f"{len(self.logic) - len(order)} cells lie on combinational loops")
        return order

    def assign_units(self):
        logic = {id(instance) for instance in self.logic}

        def anchored(instance):
            return id(instance) not in logic and instance.unit is not None

        for neighbours, backwards in ((self.fanout, self.fanin), (self.fanin, self.fanout)):
            level = [i for i in self.logic if i.unit is None and any(anchored(n) for n in neighbours(i))]
            previous = None
            while level:
                chosen = {}
                for instance in level:
                    votes = collections.Counter(
                        n.unit for n in neighbours(instance)
                        if (anchored(n) if previous is None else id(n) in previous))
                    chosen[id(instance)] = min(votes, key=lambda unit: (-votes[unit], unit))
                for instance in level:
                    instance.unit = chosen[id(instance)]
                previous = set(chosen)
                following = {}
                for instance in level:
                    for other in backwards(instance):
                        if id(other) in logic and other.unit is None:
                            following[id(other)] = other
                level = list(following.values())
        glue = len(self.units) - 1
        for instance in self.logic:
            if instance.unit is None:
                instance.unit = glue

    def assign_kinds(self):
        forms = {id(i): self.form(i) for i in self.instances}

        def through_buffers(net, forward):
            nets = {net}
            frontier = [net]
            while frontier:
                bit = frontier.pop()
                cells = [load for load, _ in self.loads.get(bit, ())] if forward else \
                    [self.driver[bit][0]] if bit in self.driver else []
                for cell in cells:
                    if cell is not None and forms[id(cell)] in ("buffer", "inverter"):
                        for other in (self.output_nets(cell) if forward else self.input_nets(cell)):
                            if other not in nets:
                                nets.add(other)
                                frontier.append(other)
            return nets

        def root(net):
            polarity = 0
            while net in self.driver and self.driver[net][0] is not None:
                cell = self.driver[net][0]
                if forms[id(cell)] not in ("buffer", "inverter"):
                    break
                polarity ^= forms[id(cell)] == "inverter"
                net = self.input_nets(cell)[0]
            return net, polarity

        # gates that take a signal and its complement, such as an OAI22 on a, b, !a and !b, are
        # judged by their function of the signals
        for instance in self.logic:
            function = self.masters[instance.master].function
            if forms[id(instance)] != "gate" or function is None:
                continue
            literals = {}
            for pin in function.inputs:
                bits = instance.pins.get(pin, [])
                if len(bits) != 1 or bits[0] == "<constant>":
                    break
                literals[pin] = root(bits[0])
            else:
                roots = sorted({net for net, _ in literals.values()})
                if 2 <= len(roots) < len(literals):
                    rows = []
                    for row in range(1 << len(roots)):
                        value = {net: (row >> bit) & 1 for bit, net in enumerate(roots)}
                        rows.append(function.evaluate({pin: value[net] ^ polarity
                                                       for pin, (net, polarity) in literals.items()}))
                    if is_parity(rows, len(roots)):
                        forms[id(instance)] = "parity"

        for instance in self.storage:
            instance.kind = {"flop": "flip-flops", "latch": "latches", "clock gate": "clock gates"}[forms[id(instance)]]
        for instance in self.logic:
            form = forms[id(instance)]
            if form in ("buffer", "inverter"):
                instance.kind = "buffers and inverters"
            elif form == "tie":
                instance.kind = "tie cells"
            elif form == "arithmetic":
                instance.kind = "compare and arithmetic"
            elif form == "parity":
                fed = False
                for net in self.input_nets(instance):
                    driver = self.driver.get(root(net)[0])
                    fed = fed or (driver is not None and driver[0] is not None and forms[id(driver[0])] == "parity")
                feeds = any(load is not None and forms[id(load)] == "parity"
                            for net in self.output_nets(instance) for bit in through_buffers(net, forward=True)
                            for load, _ in self.loads.get(bit, ()))
                instance.kind = "hash logic" if fed or feeds else "compare and arithmetic"

        # enable multiplexers, looked for two gates deep so that a synchronous reset gate after the
        # multiplexer does not hide it
        for flop in self.storage:
            master = self.masters[flop.master]
            if master.form != "flop":
                continue
            own = set()
            for net in self.output_nets(flop):
                own |= through_buffers(net, forward=True)
            data = [bit for pin in (master.next_state or []) for bit in flop.pins.get(pin, [])]
            candidates = []
            for net in data:
                for bit in through_buffers(net, forward=False):
                    driver = self.driver.get(bit)
                    if driver and driver[0] is not None and forms[id(driver[0])] not in ("buffer", "inverter"):
                        candidates.append(driver[0])
            for _ in range(2):
                following = []
                for cell in candidates:
                    if cell.kind is None and forms[id(cell)] == "gate":
                        if own & set(self.input_nets(cell)):
                            cell.kind = "enable multiplexers"
                        else:
                            for net in self.input_nets(cell):
                                for bit in through_buffers(net, forward=False):
                                    driver = self.driver.get(bit)
                                    if driver and driver[0] is not None and forms[id(driver[0])] == "gate":
                                        following.append(driver[0])
                candidates = following

        # read multiplexers
        tags = collections.defaultdict(set)
        gated = {}
        for flop in self.storage:
            key = array_key(register_name(flop.name))
            if key:
                for net in self.output_nets(flop):
                    for bit in through_buffers(net, forward=True):
                        tags[bit].add(key)
        for instance in self.order:
            form = forms[id(instance)]
            inputs = self.input_nets(instance)
            if form in ("buffer", "inverter"):
                for net in self.output_nets(instance):
                    for bit in inputs:
                        tags[net] |= tags.get(bit, set())
                        if bit in gated:
                            gated[net] = gated[bit]
                continue
            if form != "gate" or instance.kind is not None:
                continue
            arrays = collections.defaultdict(lambda: [set(), 0])
            for bit in inputs:
                for array, element in tags.get(bit, set()) | (gated[bit][0] if bit in gated else set()):
                    arrays[array][0].add(element)
                    arrays[array][1] += 1
            selected = {array for array, (elements, count) in arrays.items()
                        if len(elements) >= 2 or ("*" in elements and count >= 2)}
            if selected:
                instance.kind = "read multiplexers"
                for bit in inputs:
                    if bit in gated and gated[bit][1].kind is None:
                        gated[bit][1].kind = "read multiplexers"
                for net in self.output_nets(instance):
                    tags[net] = {(array, "*") for array in selected}
            else:
                direct = [tags[bit] for bit in inputs if tags.get(bit)]
                if len(direct) == 1 and len(direct[0]) == 1:
                    for net in self.output_nets(instance):
                        gated[net] = (direct[0], instance)

        # compare trees and the rest
        for instance in self.order:
            if instance.kind is None:
                compares = sum(1 for n in self.fanin(instance) if n.kind == "compare and arithmetic")
                instance.kind = "compare and arithmetic" if compares >= 2 else "other logic"

    def standard_cells(self):
        return self.storage + self.logic


# layout stages

STAGE_LABELS = {
    "1_floorplan": "floorplan",
    "2_scan": "scan",
    "3_place": "placement",
    "3b_stitch": "stitch",
    "4_cts": "clock tree",
    "5_1_global": "global route",
    "5_route": "route",
    "5b_eco": "ECO",
    "final": "final",
}

GROWTH = [
    ("taps and end caps", r"(PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)\S+$", None),
    ("fill and decap", r"(FILLER|DECAP)_\S+$", r"(FILLER|DECAP)"),
    ("lockup latches", r"scan_lockup_chain\d+_(entry|exit|domain\d+)$", None),
    ("scan-enable tree", r"scan_enable_(buffer\d+_\d+|trunk_buffer\d+|root)$", None),
    ("scan delay cells", r"scan_(enable|input)_delay\d*$", None),
    ("port buffers", r"(input\d+|output\d+|port_input_buffer\d*|scan_out_\d+_buffer)$", None),
    ("tie cells", None, r"TIE(HI|LO)"),
    ("clock tree buffers", r"(clkbuf_\S+|memory_clock_buffer_\d+|partition_clock_(root|north|south|centre|repeater)\d*"
     r"|register_clock_root\d*)$", None),
    ("clock delay chains", r"(register_clock|aclk|clk|tck)_delay_\d+$", None),
    ("hold buffers", r"hold\d+$", None),
    ("ECO cells", r"(clock_repeater|hold_fix)\d*$", None),
    ("repair buffers", r"(rebuffer|load_slew|max_length|split|wire)\d+$", None),
]
OUTSIDE = ("taps and end caps", "fill and decap")


def read_components(path):
    components = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            fields = line.split()
            if not fields or fields[0] == "+":
                continue
            if fields[0] != "-" or len(fields) < 3:
                fail(f"{path}: can't read component line: {line.strip()}")
            components[re.sub(r"\\(.)", r"\1", fields[1])] = fields[2]
    fail(f"{path}: no complete COMPONENTS section")


def growth_kind(name, master):
    for kind, name_pattern, master_pattern in GROWTH:
        if master_pattern and re.match(master_pattern, master):
            return kind
        if name_pattern and re.match(name_pattern, name):
            return kind
    fail(f"inserted cell {name} ({master}) fits no kind of the flow's names")


def growth(design, stage_files):
    synthesized = {i.name: i.master for i in design.instances}
    standard = {i.name for i in design.instances if design.form(i) != "macro"}
    previous = dict(synthesized)
    added = collections.defaultdict(collections.Counter)
    resized = collections.defaultdict(collections.Counter)
    stages = []
    for path in stage_files:
        stage = os.path.basename(path).rsplit(".", 1)[0]
        stages.append(stage)
        current = read_components(path)
        for name, master in current.items():
            if name not in previous:
                added[growth_kind(name, master)][stage] += 1
            elif previous[name] != master:
                old = design.masters.get(previous[name])
                new = design.masters.get(master)
                if old and new and old.form == "flop" and "SE" in new.pins and "SE" not in old.pins:
                    resized["flops swapped to scan twins"][stage] += 1
                elif master.startswith("ICG"):
                    resized["clock gates sized"][stage] += 1
                else:
                    resized["other cells resized"][stage] += 1
        for name, master in previous.items():
            if name not in current:
                kind = "synthesized cells removed" if name in standard else growth_kind(name, master)
                added[kind][stage] -= 1
        previous = current
    routed = sum(1 for name, master in previous.items()
                 if name in standard or (name not in synthesized and growth_kind(name, master) not in OUTSIDE))
    return stages, added, resized, routed


# tables

def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = f"{cell:,}" if isinstance(cell, int) else str(cell)
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines) + "\n"


def unit_table(design, title):
    columns = ["flip-flops", "enable multiplexers", "read multiplexers", "hash logic",
               "compare and arithmetic", "buffers and inverters"]
    counts = collections.defaultdict(collections.Counter)
    for instance in design.standard_cells():
        counts[instance.unit][instance.kind] += 1
    total = sum(sum(counter.values()) for counter in counts.values())
    rows = []
    for index, (unit, modules, _) in enumerate(design.units):
        counter = counts[index]
        cells = sum(counter.values())
        other = cells - sum(counter[kind] for kind in columns)
        rows.append([unit, modules] + [counter[kind] for kind in columns] +
                    [other, cells, f"{100.0 * cells / total:.1f}"])
    sums = [sum(counts[index][kind] for index in counts) for kind in columns]
    rows.append(["total", ""] + sums + [total - sum(sums), total, "100.0"])
    header = ["Unit", "Modules", "Flip-flops", "Enable mux", "Read mux", "Hash", "Compare, arithmetic",
              "Buffers, inverters", "Other", "Cells", "Share (%)"]
    return list_table(title, header, rows)


def kind_table(design, title):
    counts = collections.Counter(i.kind for i in design.standard_cells())
    flops = counts["flip-flops"]
    total = sum(counts.values())
    rows = [[kind, counts[kind], f"{100.0 * counts[kind] / total:.1f}", f"{counts[kind] / flops:.2f}"]
            for kind in KINDS if counts[kind]]
    rows.append(["total", total, "100.0", f"{total / flops:.2f}"])
    return list_table(title, ["Kind", "Cells", "Share (%)", "Per flip-flop"], rows)


def growth_tables(design, stages, added, resized, routed, title):
    synthesized = len(design.standard_cells())
    used = [stage for stage in stages if any(added[kind][stage] for kind in added)]
    order = ["synthesized cells removed"] + [kind for kind, _, _ in GROWTH if kind not in OUTSIDE]
    rows = [["synthesized standard cells"] + [""] * len(used) + [synthesized]]
    for kind in order:
        if any(added[kind].values()):
            rows.append([kind] + [added[kind][stage] for stage in used] + [sum(added[kind].values())])
    grown = sum(sum(added[kind].values()) for kind in order)
    if synthesized + grown != routed:
        fail(f"stage counts don't add up: {synthesized} synthesized and {grown} added, {routed} routed")
    rows.append(["routed standard cells"] + [""] * len(used) + [routed])
    for kind in OUTSIDE:
        rows.append([f"{kind} (not counted above)"] + [added[kind][stage] for stage in used] +
                    [sum(added[kind].values())])
    header = ["Cells"] + [STAGE_LABELS.get(stage, stage) for stage in used] + ["Total"]
    first = list_table(title, header, rows)
    changed = [stage for stage in stages if any(resized[kind][stage] for kind in resized)]
    rows = [[kind] + [resized[kind][stage] for stage in changed] + [sum(resized[kind].values())]
            for kind in ("flops swapped to scan twins", "clock gates sized", "other cells resized") if resized[kind]]
    second = list_table(f"{title}: changes of master",
                        ["Changes"] + [STAGE_LABELS.get(stage, stage) for stage in changed] + ["Total"], rows)
    return first + "\n" + second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--libraries", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of a hardened block")
    parser.add_argument("--layout", help="level's build folder, with pnr/*.def and layout/final.def")
    parser.add_argument("--build", default="", help="name of the build, for the table titles")
    arguments = parser.parse_args()

    try:
        module, ports, instances = read_netlist(arguments.netlist)
        masters = load_masters(arguments.libraries, arguments.liberty, {i.master for i in instances})
        design = Design(module, ports, instances, masters)
        design.classify()
        label = f"{module}, {arguments.build}" if arguments.build else module
        print(unit_table(design, f"{label}: synthesized standard cells by unit"))
        print(kind_table(design, f"{label}: synthesized standard cells by kind"))
        if arguments.layout:
            stage_files = sorted(glob.glob(os.path.join(arguments.layout, "pnr", "*.def")))
            final = os.path.join(arguments.layout, "layout", "final.def")
            if not stage_files or not os.path.exists(final):
                fail(f"no stage DEFs or final.def under {arguments.layout}")
            stages, added, resized, routed = growth(design, stage_files + [final])
            print(growth_tables(design, stages, added, resized, routed, f"{label}: growth from synthesis to routing"))
    except BreakdownError as error:
        print(f"cell_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
