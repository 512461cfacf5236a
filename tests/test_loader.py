import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import cgp_hash  # noqa: E402
import cgp_model as model  # noqa: E402

KEY_FUNCTION = 0
KEY_CALL_SITE = 1
MAX_KEYS = 511
GROUPS_PER_KIND = 64
GROUP_ENTRIES = 128
SLOTS = 2048
COMMAND_RECORD_CLEAR = 3
OKAY = 0

FULL_LOADS = 300
SINGLE_HASH_LOADS = 200


def random_key_set(rng, alignment_bits=0):
    pairs = []
    for kind in (KEY_FUNCTION, KEY_CALL_SITE):
        addresses = set()
        while len(addresses) < MAX_KEYS:
            addresses.add(rng.getrandbits(48 - alignment_bits) << alignment_bits)
        order = list(addresses)
        rng.shuffle(order)
        pairs.append([(address, ident) for ident, address in enumerate(order, start=1)])
    return pairs


def assert_every_key_hits(result, functions, call_sites):
    for kind, pairs in ((KEY_FUNCTION, functions), (KEY_CALL_SITE, call_sites)):
        for address, ident in pairs:
            assert model.lookup(result.groups, result.entries, kind, address).ident == ident


def test_fast_hash_matches_generator():
    rng = random.Random(7)
    keys = [rng.getrandbits(cgp_hash.KEY_BITS) for _ in range(2000)]
    keys += [1 << bit for bit in range(cgp_hash.KEY_BITS)]
    for key in keys:
        assert model.group_of(key) == cgp_hash.group_hash(key)
        for selector in range(cgp_hash.HASH_COUNT):
            assert model.base_slots(key)[selector] == cgp_hash.base_hash(selector, key)


@pytest.mark.parametrize("alignment_bits", [0, 4, 12])
def test_full_loads_place_every_key(alignment_bits):
    rng = random.Random(1000 + alignment_bits)
    loads = FULL_LOADS if alignment_bits == 0 else FULL_LOADS // 3
    for _ in range(loads):
        functions, call_sites = random_key_set(rng, alignment_bits)
        result = model.load_table(functions, call_sites)
        assert result.unplaced == []
        assert result.placed == 2 * MAX_KEYS
        assert_every_key_hits(result, functions, call_sites)


def test_single_base_hash_fails_most_full_loads():
    rng = random.Random(2)
    failed_loads = 0
    for _ in range(SINGLE_HASH_LOADS):
        functions, call_sites = random_key_set(rng)
        result = model.load_table(functions, call_sites, selectors=1)
        assert all(model.decode_group(value)[0] == 0 for value in result.groups)
        assert result.placed + len(result.unplaced) == 2 * MAX_KEYS
        if result.unplaced:
            failed_loads += 1

        # a reported key shares its group and base slot with a placed key
        for kind, address, ident in result.unplaced:
            key = cgp_hash.make_key(kind, address)
            probe = model.lookup(result.groups, result.entries, kind, address)
            assert not probe.hit
            _, entry_kind, entry_address, _ = model.decode_entry(result.entries[probe.slot])
            other = cgp_hash.make_key(entry_kind, entry_address)
            assert model.group_of(other) == model.group_of(key)
            assert model.base_slots(other)[0] == model.base_slots(key)[0]

    assert failed_loads > SINGLE_HASH_LOADS // 2


def test_groups_placed_by_size_with_first_choice():
    rng = random.Random(3)
    for _ in range(5):
        functions, call_sites = random_key_set(rng)
        result = model.load_table(functions, call_sites)

        members = [[] for _ in range(GROUP_ENTRIES)]
        for kind, pairs in ((KEY_FUNCTION, functions), (KEY_CALL_SITE, call_sites)):
            for address, _ in pairs:
                key = cgp_hash.make_key(kind, address)
                members[GROUPS_PER_KIND * kind + model.group_of(key)].append(key)
        order = sorted(range(GROUP_ENTRIES), key=lambda index: (-len(members[index]), index))

        # replay the placement and check that no earlier choice would have fitted
        used = set()
        for index in order:
            keys = members[index]
            selector, displacement = model.decode_group(result.groups[index])
            if not keys:
                assert (selector, displacement) == (0, 0)
                continue
            for earlier in range(selector * SLOTS + displacement):
                trial_selector, trial_displacement = divmod(earlier, SLOTS)
                slots = [model.base_slots(key)[trial_selector] ^ trial_displacement for key in keys]
                assert len(set(slots)) < len(slots) or used & set(slots)
            slots = [model.base_slots(key)[selector] ^ displacement for key in keys]
            assert len(set(slots)) == len(slots)
            assert not used & set(slots)
            used |= set(slots)


def test_unplaceable_key_is_reported_and_misses():
    rng = random.Random(4)
    functions, call_sites = random_key_set(rng)
    functions[-1] = (functions[0][0], functions[-1][1])
    result = model.load_table(functions, call_sites)
    assert result.unplaced == [(KEY_FUNCTION, functions[0][0], MAX_KEYS)]
    assert result.placed == 2 * MAX_KEYS - 1
    assert model.lookup(result.groups, result.entries, KEY_FUNCTION, functions[0][0]).ident == 1


def test_lookup_misses_give_id_zero():
    rng = random.Random(5)
    functions, call_sites = random_key_set(rng)
    result = model.load_table(functions, call_sites)
    loaded = {address for address, _ in functions}
    misses = 0
    while misses < 1000:
        address = rng.getrandbits(48)
        if address in loaded:
            continue
        assert model.lookup(result.groups, result.entries, KEY_FUNCTION, address).ident == 0
        misses += 1

    # same address, other kind
    for address, _ in call_sites[:50]:
        if address not in loaded:
            assert model.lookup(result.groups, result.entries, KEY_FUNCTION, address).ident == 0


def test_lookup_fields():
    groups = [0] * GROUP_ENTRIES
    entries = [0] * SLOTS
    address = 0x1234_5678_9ABC
    key = cgp_hash.make_key(KEY_CALL_SITE, address)
    group = cgp_hash.group_hash(key)
    groups[64 + group] = model.encode_group(2, 0x5A5)
    slot = cgp_hash.base_hash(2, key) ^ 0x5A5
    entries[slot] = model.encode_entry(KEY_CALL_SITE, address, 300)

    probe = model.lookup(groups, entries, KEY_CALL_SITE, address)
    assert (probe.group_index, probe.selector, probe.displacement) == (64 + group, 2, 0x5A5)
    assert (probe.slot, probe.bank, probe.row) == (slot, slot & 7, slot >> 3)
    assert probe.hit and probe.ident == 300
    assert entries[slot] >> 59 == 0

    # a function key with the same address, steered to the same slot
    function_key = cgp_hash.make_key(KEY_FUNCTION, address)
    groups[cgp_hash.group_hash(function_key)] = model.encode_group(1, cgp_hash.base_hash(1, function_key) ^ slot)
    probe = model.lookup(groups, entries, KEY_FUNCTION, address)
    assert probe.slot == slot
    assert not probe.hit and probe.ident == 0

    # an invalid entry
    entries[slot] &= ~(1 << 58)
    assert model.lookup(groups, entries, KEY_CALL_SITE, address).ident == 0


def test_register_writes_cover_every_slot_and_group():
    rng = random.Random(6)
    functions, call_sites = random_key_set(rng)
    result = model.load_table(functions, call_sites)
    writes = list(model.load_writes(result))
    assert len(writes) == GROUP_ENTRIES + 2 * SLOTS
    assert sorted(address for address, _ in writes[:GROUP_ENTRIES]) == \
        [0x01000 + 4 * index for index in range(GROUP_ENTRIES)]
    assert [address for address, _ in writes[GROUP_ENTRIES:]] == \
        [0x04000 + 4 * word for word in range(2 * SLOTS)]

    # a table full of old content keeps none of it after the load
    engine = model.Engine()
    engine.groups = [rng.getrandbits(13) for _ in range(GROUP_ENTRIES)]
    engine.entries = [rng.getrandbits(64) for _ in range(SLOTS)]
    engine.load(result)
    assert engine.groups == result.groups
    assert engine.entries == result.entries
    engine.command(COMMAND_RECORD_CLEAR)
    for address, data in writes:
        assert engine.read_register(address) == (OKAY, data)


def test_loader_refuses_bad_input():
    with pytest.raises(ValueError):
        model.load_table([(0x1000, 0)], [])
    with pytest.raises(ValueError):
        model.load_table([], [(0x1000, 512)])
    with pytest.raises(ValueError):
        model.load_table([(1 << 48, 1)], [])
    with pytest.raises(ValueError):
        model.load_table([(address, address % 511 + 1) for address in range(512)], [])
