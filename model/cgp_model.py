"""Reference model of Reindeer-CGP at the level of records and registers, without cycles.

The testbench feeds it the events that each link accepted and the register
accesses that completed, and compares records, counters and table contents.
"""

from dataclasses import dataclass, field

import cgp_hash

LINKS = 4
CORES = 16
STACK_FRAMES = 128
OVERFLOW_DEPTH_MAX = (1 << 16) - 1

ID_BITS = 9
MAX_KEYS = (1 << ID_BITS) - 1
RECORDS = 1 << ID_BITS

GROUPS_PER_KIND = 1 << cgp_hash.GROUP_BITS
GROUP_ENTRIES = 2 * GROUPS_PER_KIND
SLOTS = 1 << cgp_hash.SLOT_BITS
BANK_BITS = 3
DISPLACEMENT_MASK = SLOTS - 1

ADDRESS_MASK = (1 << 48) - 1
STAMP_MASK = (1 << 48) - 1
WORD_MASK = (1 << 32) - 1

KIND_CALL = 0
KIND_RETURN = 1
KIND_EXCEPTION_ENTRY = 2
KIND_EXCEPTION_RETURN = 3

KEY_FUNCTION = 0
KEY_CALL_SITE = 1

# record field widths
FUNCTION_COUNT_MAX = (1 << 32) - 1
FUNCTION_CYCLES_MAX = (1 << 48) - 1
DURATION_MAX = (1 << 32) - 1
SITE_COUNT_MAX = (1 << 24) - 1
SITE_CYCLES_MAX = (1 << 40) - 1
CHILD_TOTAL_MAX = (1 << 48) - 1
COUNTER_MAX = (1 << 32) - 1

# responses
OKAY = 0
SLVERR = 2
DECERR = 3

# register map
IDENT_VALUE = 0x43475031
REG_IDENT = 0x00000
REG_STATUS = 0x00004
REG_COMMAND = 0x00008
REG_BIST_CYCLES = 0x0000C
REG_BIST_RESULT = 0x00010
REG_BIST_MAP = 0x00014
REG_BIST_MAP_TOP = 0x00024
REG_RESERVED_COUNT = 0x00040
REG_UNDERFLOW_COUNT = 0x00050
REG_OVERFLOW_COUNT = 0x00060
REG_MISMATCH_COUNT = 0x00070
REG_GROUP = 0x01000
REG_ENTRY = 0x04000
REG_FUNCTION = 0x80000
REG_SITE = 0x90000
PARTITION_STRIDE = 0x20000

# a STATUS read shows the table initialization (bit 3, with busy in bit 1) up
# to an address handshake this many clk edges after the last edge with rst_n low
TABLE_INIT_LAST_RUNNING_READ = 257

# clk cycles of every complete BIST run, from its grant to its end
BIST_RUN_CYCLES = 2573

STATUS_FROZEN = 1 << 0
STATUS_BUSY = 1 << 1
STATUS_FREEZE_REQUESTED = 1 << 2
STATUS_TABLE_INIT = 1 << 3

TAP_STATUS_REFUSED = 1 << 3
TAP_STATUS_GRANTED = 1 << 4

COMMAND_FREEZE = 1
COMMAND_UNFREEZE = 2
COMMAND_RECORD_CLEAR = 3
COMMAND_STACK_CLEAR = 4
COMMAND_BIST_START = 5


def saturating_add(value, increment, maximum):
    return min(value + increment, maximum)


# hashing

def _hash_tables():
    # every hash bit is linear in the key, so the 50 output bits of a key are
    # the XOR of one precomputed vector per key byte
    masks = list(cgp_hash.GROUP_MASKS)
    for base in cgp_hash.BASE_MASKS:
        masks.extend(base)
    tables = []
    for position in range((cgp_hash.KEY_BITS + 7) // 8):
        table = []
        for value in range(256):
            key = value << (8 * position)
            vector = 0
            for bit, mask in enumerate(masks):
                vector |= cgp_hash.parity(key & mask) << bit
            table.append(vector)
        tables.append(table)
    return tables


_HASH_TABLES = _hash_tables()


def hash_vector(key):
    vector = 0
    for table in _HASH_TABLES:
        vector ^= table[key & 0xFF]
        key >>= 8
    return vector


def group_of(key):
    return hash_vector(key) & (GROUPS_PER_KIND - 1)


def base_slots(key):
    vector = hash_vector(key) >> cgp_hash.GROUP_BITS
    return tuple((vector >> (cgp_hash.SLOT_BITS * selector)) & DISPLACEMENT_MASK
                 for selector in range(cgp_hash.HASH_COUNT))


# table entries and group entries

def encode_entry(kind, address, ident):
    return (address & ADDRESS_MASK) | (ident << 48) | (kind << 57) | (1 << 58)


def decode_entry(entry):
    valid = (entry >> 58) & 1
    kind = (entry >> 57) & 1
    ident = (entry >> 48) & MAX_KEYS
    address = entry & ADDRESS_MASK
    return valid, kind, address, ident


def encode_group(selector, displacement):
    return (selector << cgp_hash.SLOT_BITS) | displacement


def decode_group(value):
    return (value >> cgp_hash.SLOT_BITS) & 3, value & DISPLACEMENT_MASK


@dataclass(frozen=True)
class LookupResult:
    group: int
    group_index: int
    selector: int
    displacement: int
    slot: int
    bank: int
    row: int
    hit: bool
    ident: int


def lookup(groups, entries, kind, address):
    key = cgp_hash.make_key(kind, address)
    vector = hash_vector(key)
    group = vector & (GROUPS_PER_KIND - 1)
    group_index = GROUPS_PER_KIND * kind + group
    selector, displacement = decode_group(groups[group_index])
    base = (vector >> (cgp_hash.GROUP_BITS + cgp_hash.SLOT_BITS * selector)) & DISPLACEMENT_MASK
    slot = base ^ displacement
    valid, entry_kind, entry_address, ident = decode_entry(entries[slot])
    hit = bool(valid) and entry_kind == kind and entry_address == (address & ADDRESS_MASK)
    return LookupResult(group=group,
                        group_index=group_index,
                        selector=selector,
                        displacement=displacement,
                        slot=slot,
                        bank=slot & ((1 << BANK_BITS) - 1),
                        row=slot >> BANK_BITS,
                        hit=hit,
                        ident=ident if hit else 0)


# loader

@dataclass(frozen=True)
class LoadKey:
    kind: int
    address: int
    ident: int
    bases: tuple


@dataclass
class LoadResult:
    groups: list
    entries: list
    unplaced: list
    placed: int


def _first_choice(members, used, selectors):
    for selector in range(selectors):
        bases = [member.bases[selector] for member in members]
        if len(set(bases)) < len(bases):
            continue
        for displacement in range(SLOTS):
            if not any(used[base ^ displacement] for base in bases):
                return selector, displacement
    return None


def load_table(functions, call_sites, selectors=cgp_hash.HASH_COUNT):
    """Compute every group entry and table slot for the given (address, ID) pairs.

    Groups of both kinds are placed in order of decreasing size, equal sizes
    in order of group index (64 * kind + group). When no choice places a whole
    group, its keys are taken in the order given, and a key that no choice can
    place together with the keys kept before it is reported and left out.
    `selectors` below 4 restricts the search to the first base hashes.
    """
    members_by_group = [[] for _ in range(GROUP_ENTRIES)]
    for kind, pairs in ((KEY_FUNCTION, functions), (KEY_CALL_SITE, call_sites)):
        pairs = list(pairs)
        if len(pairs) > MAX_KEYS:
            raise ValueError(f"{len(pairs)} keys of kind {kind}, at most {MAX_KEYS}")
        for address, ident in pairs:
            if not 0 <= address <= ADDRESS_MASK:
                raise ValueError(f"address {address:#x} is wider than 48 bits")
            if not 1 <= ident <= MAX_KEYS:
                raise ValueError(f"ID {ident} outside 1 to {MAX_KEYS}")
            key = cgp_hash.make_key(kind, address)
            index = GROUPS_PER_KIND * kind + group_of(key)
            members_by_group[index].append(LoadKey(kind, address, ident, base_slots(key)))

    groups = [0] * GROUP_ENTRIES
    entries = [0] * SLOTS
    used = [False] * SLOTS
    unplaced = []
    placed = 0
    order = sorted(range(GROUP_ENTRIES), key=lambda index: (-len(members_by_group[index]), index))

    for index in order:
        members = members_by_group[index]
        if not members:
            continue
        choice = _first_choice(members, used, selectors)
        if choice is None:
            kept = []
            for member in members:
                if _first_choice(kept + [member], used, selectors) is None:
                    unplaced.append((member.kind, member.address, member.ident))
                else:
                    kept.append(member)
            members = kept
            choice = _first_choice(members, used, selectors)
        selector, displacement = choice
        groups[index] = encode_group(selector, displacement)
        for member in members:
            slot = member.bases[selector] ^ displacement
            used[slot] = True
            entries[slot] = encode_entry(member.kind, member.address, member.ident)
        placed += len(members)

    return LoadResult(groups=groups, entries=entries, unplaced=unplaced, placed=placed)


def load_writes(result):
    """Register writes (address, data) that load a table, group entries first."""
    for index, value in enumerate(result.groups):
        yield REG_GROUP + 4 * index, value
    for slot, entry in enumerate(result.entries):
        yield REG_ENTRY + 8 * slot, entry & WORD_MASK
        yield REG_ENTRY + 8 * slot + 4, entry >> 32


# events

def event_word(kind, core, stamp, target=0, return_address=0):
    return ((kind & 7)
            | ((core & 15) << 3)
            | ((stamp & STAMP_MASK) << 16)
            | ((target & ADDRESS_MASK) << 64)
            | ((return_address & ADDRESS_MASK) << 112))


@dataclass
class Frame:
    function: int
    site: int
    entry_stamp: int
    child_total: int
    exception: bool


@dataclass
class FunctionRecord:
    count: int = 0
    inclusive: int = 0
    exclusive: int = 0
    minimum: int = 0
    maximum: int = 0

    def update(self, duration, exclusive):
        clamped = min(duration, DURATION_MAX)
        if self.count == 0:
            self.minimum = clamped
            self.maximum = clamped
        else:
            self.minimum = min(self.minimum, clamped)
            self.maximum = max(self.maximum, clamped)
        self.count = saturating_add(self.count, 1, FUNCTION_COUNT_MAX)
        self.inclusive = saturating_add(self.inclusive, duration, FUNCTION_CYCLES_MAX)
        self.exclusive = saturating_add(self.exclusive, exclusive, FUNCTION_CYCLES_MAX)

    def value(self):
        return (self.count
                | (self.inclusive << 32)
                | (self.exclusive << 80)
                | (self.minimum << 128)
                | (self.maximum << 160))


@dataclass
class SiteRecord:
    count: int = 0
    cycles: int = 0

    def update(self, duration):
        self.count = saturating_add(self.count, 1, SITE_COUNT_MAX)
        self.cycles = saturating_add(self.cycles, duration, SITE_CYCLES_MAX)

    def value(self):
        return self.count | (self.cycles << 24)


@dataclass
class Partition:
    stacks: list = field(default_factory=lambda: [[] for _ in range(CORES)])
    overflow_depth: list = field(default_factory=lambda: [0] * CORES)
    functions: list = field(default_factory=lambda: [FunctionRecord() for _ in range(RECORDS)])
    sites: list = field(default_factory=lambda: [SiteRecord() for _ in range(RECORDS)])
    records_defined: bool = False
    underflow_count: int = 0
    overflow_count: int = 0
    mismatch_count: int = 0

    def push(self, core, kind, stamp, function, site):
        stack = self.stacks[core]
        if self.overflow_depth[core] != 0 or len(stack) == STACK_FRAMES:
            self.overflow_depth[core] = saturating_add(self.overflow_depth[core], 1, OVERFLOW_DEPTH_MAX)
            self.overflow_count = saturating_add(self.overflow_count, 1, COUNTER_MAX)
            return
        stack.append(Frame(function=function,
                           site=site,
                           entry_stamp=stamp,
                           child_total=0,
                           exception=(kind == KIND_EXCEPTION_ENTRY)))

    def pop(self, core, kind, stamp):
        stack = self.stacks[core]
        if self.overflow_depth[core] != 0:
            self.overflow_depth[core] -= 1
            return
        if not stack:
            self.underflow_count = saturating_add(self.underflow_count, 1, COUNTER_MAX)
            return

        frame = stack.pop()
        if frame.exception != (kind == KIND_EXCEPTION_RETURN):
            self.mismatch_count = saturating_add(self.mismatch_count, 1, COUNTER_MAX)

        duration = (stamp - frame.entry_stamp) & STAMP_MASK
        exclusive = max(duration - frame.child_total, 0)
        if stack:
            parent = stack[-1]
            parent.child_total = saturating_add(parent.child_total, duration, CHILD_TOTAL_MAX)
        self.functions[frame.function].update(duration, exclusive)
        self.sites[frame.site].update(duration)

    def clear_records(self):
        self.functions = [FunctionRecord() for _ in range(RECORDS)]
        self.sites = [SiteRecord() for _ in range(RECORDS)]
        self.records_defined = True
        self.underflow_count = 0
        self.overflow_count = 0
        self.mismatch_count = 0

    def clear_stacks(self):
        self.stacks = [[] for _ in range(CORES)]
        self.overflow_depth = [0] * CORES


class Engine:
    """The whole engine after `rst_n`, driven by accepted events and completed accesses."""

    def __init__(self):
        self.reset()

    def reset(self, tap_start_held=False):
        """rst_n. A TAP BIST start updated while rst_n was low (tap_start_held)
        crosses once the clk domain has left reset, during the table
        initialization, and is refused."""
        self.frozen = True
        self.groups = [0] * GROUP_ENTRIES
        self.entries = [0] * SLOTS
        self.entry_staging = 0
        self.partitions = [Partition() for _ in range(LINKS)]
        self.reserved_count = [0] * LINKS
        self.tap_granted = False
        self.tap_refused = tap_start_held
        self.bist_cycles = 0

    @staticmethod
    def status_after_reset(handshake_edges):
        """STATUS bits 3:0 for a read whose address handshake falls this many clk
        edges after the last edge with rst_n low, before any command."""
        status = STATUS_FROZEN | STATUS_FREEZE_REQUESTED
        if handshake_edges <= TABLE_INIT_LAST_RUNNING_READ:
            status |= STATUS_BUSY | STATUS_TABLE_INIT
        return status

    def tap_bist_start(self):
        """A BIST start from the TAP, once the table initialization has ended."""
        if self.frozen:
            self.command(COMMAND_BIST_START)
        self.tap_granted = self.frozen
        self.tap_refused = not self.frozen

    def tap_status_flags(self):
        """Bits 4:3 of the TAP's BIST status: last TAP start granted, refused."""
        return (TAP_STATUS_GRANTED if self.tap_granted else 0) | (TAP_STATUS_REFUSED if self.tap_refused else 0)

    # trace links

    def event(self, link, word):
        if self.frozen:
            raise RuntimeError(f"link {link} does not accept events while frozen")
        kind = word & 7
        core = (word >> 3) & 15
        stamp = (word >> 16) & STAMP_MASK
        target = (word >> 64) & ADDRESS_MASK
        return_address = (word >> 112) & ADDRESS_MASK
        partition = self.partitions[link]

        if kind in (KIND_CALL, KIND_EXCEPTION_ENTRY):
            function = self.lookup(KEY_FUNCTION, target).ident
            site = self.lookup(KEY_CALL_SITE, return_address).ident
            partition.push(core, kind, stamp, function, site)
        elif kind in (KIND_RETURN, KIND_EXCEPTION_RETURN):
            partition.pop(core, kind, stamp)
        else:
            self.reserved_count[link] = saturating_add(self.reserved_count[link], 1, COUNTER_MAX)

    def lookup(self, kind, address):
        return lookup(self.groups, self.entries, kind, address)

    # commands

    def command(self, code):
        if code == COMMAND_FREEZE:
            self.frozen = True
            return OKAY
        if code == COMMAND_UNFREEZE:
            self.frozen = False
            return OKAY
        if code not in (COMMAND_RECORD_CLEAR, COMMAND_STACK_CLEAR, COMMAND_BIST_START):
            return OKAY
        if not self.frozen:
            return SLVERR
        if code == COMMAND_RECORD_CLEAR:
            for partition in self.partitions:
                partition.clear_records()
            self.reserved_count = [0] * LINKS
        elif code == COMMAND_STACK_CLEAR:
            for partition in self.partitions:
                partition.clear_stacks()
        else:
            # every macro ends the march with zeros; group entries and counters are registers
            self.bist_cycles = BIST_RUN_CYCLES
            self.entries = [0] * SLOTS
            for partition in self.partitions:
                partition.functions = [FunctionRecord() for _ in range(RECORDS)]
                partition.sites = [SiteRecord() for _ in range(RECORDS)]
                partition.records_defined = True
                partition.clear_stacks()
        return OKAY

    def load(self, result):
        for address, data in load_writes(result):
            response = self.write_register(address, data)
            if response != OKAY:
                raise RuntimeError(f"load write to {address:#x} answered {response}")

    # registers

    def _decode(self, address):
        address &= 0xFFFFC
        if address in (REG_IDENT, REG_STATUS, REG_COMMAND, REG_BIST_CYCLES, REG_BIST_RESULT, REG_BIST_MAP_TOP):
            return ("control", address)
        if REG_BIST_MAP <= address < REG_BIST_MAP + 16:
            return ("control", address)
        if REG_RESERVED_COUNT <= address < REG_MISMATCH_COUNT + 16:
            return ("counter", address)
        if REG_GROUP <= address < REG_GROUP + 4 * GROUP_ENTRIES:
            return ("group", (address - REG_GROUP) // 4)
        if REG_ENTRY <= address < REG_ENTRY + 8 * SLOTS:
            return ("entry", (address - REG_ENTRY) // 8, (address >> 2) & 1)
        if address >= REG_FUNCTION:
            partition, offset = divmod(address - REG_FUNCTION, PARTITION_STRIDE)
            if offset < 32 * RECORDS:
                record, word = divmod(offset // 4, 8)
                if word < 6:
                    return ("function", partition, record, word)
            elif 0x10000 <= offset < 0x10000 + 8 * RECORDS:
                record, word = divmod((offset - 0x10000) // 4, 2)
                return ("site", partition, record, word)
        return None

    def read_register(self, address):
        """Returns (response, data). Data is None where the model does not predict it."""
        target = self._decode(address)
        if target is None:
            return DECERR, 0
        area = target[0]
        if area == "control":
            if target[1] == REG_IDENT:
                return OKAY, IDENT_VALUE
            if target[1] == REG_COMMAND:
                return OKAY, 0
            if target[1] == REG_BIST_CYCLES:
                return OKAY, self.bist_cycles
            # status and BIST results depend on timing
            return OKAY, None
        if area == "counter":
            return OKAY, self._counter(target[1])
        if not self.frozen:
            return SLVERR, 0
        if area == "group":
            return OKAY, self.groups[target[1]]
        if area == "entry":
            return OKAY, (self.entries[target[1]] >> (32 * target[2])) & WORD_MASK
        partition = self.partitions[target[1]]
        if not partition.records_defined:
            return OKAY, None
        if area == "function":
            value = partition.functions[target[2]].value()
        else:
            value = partition.sites[target[2]].value()
        return OKAY, (value >> (32 * target[3])) & WORD_MASK

    def _counter(self, address):
        block, index = divmod(address - REG_RESERVED_COUNT, 16)
        index //= 4
        if block == 0:
            return self.reserved_count[index]
        partition = self.partitions[index]
        return (partition.underflow_count, partition.overflow_count, partition.mismatch_count)[block - 1]

    def write_register(self, address, data):
        target = self._decode(address)
        if target is None:
            return DECERR
        area = target[0]
        if area == "control":
            if target[1] == REG_COMMAND:
                return self.command(data)
            return OKAY
        if area == "counter":
            return OKAY
        if not self.frozen:
            return SLVERR
        if area == "group":
            self.groups[target[1]] = data & ((1 << (cgp_hash.SLOT_BITS + 2)) - 1)
        elif area == "entry":
            if target[2] == 0:
                self.entry_staging = data & WORD_MASK
            else:
                self.entries[target[1]] = ((data & WORD_MASK) << 32) | self.entry_staging
        return OKAY
