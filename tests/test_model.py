import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import cgp_model as model  # noqa: E402

STACK_FRAMES = 128
OVERFLOW_DEPTH_MAX = 65535
COUNTER_MAX = (1 << 32) - 1
FUNCTION_COUNT_MAX = (1 << 32) - 1
FUNCTION_CYCLES_MAX = (1 << 48) - 1
DURATION_MAX = (1 << 32) - 1
CHILD_TOTAL_MAX = (1 << 48) - 1
SITE_COUNT_MAX = (1 << 24) - 1
SITE_CYCLES_MAX = (1 << 40) - 1
SLOTS = 2048

KIND_CALL = 0
KIND_RETURN = 1
KIND_EXCEPTION_ENTRY = 2
KIND_EXCEPTION_RETURN = 3

COMMAND_FREEZE = 1
COMMAND_UNFREEZE = 2
COMMAND_RECORD_CLEAR = 3
COMMAND_STACK_CLEAR = 4
COMMAND_BIST_START = 5

OKAY = 0
SLVERR = 2
DECERR = 3

MAIN = 0x4000_0000_1000
WORKER = 0x4000_0000_2000
HELPER = 0x4000_0000_3000
HANDLER = 0x4000_0000_4000
UNKNOWN = 0x4000_0000_5000
SITE_A = 0x4000_0010_0010
SITE_B = 0x4000_0010_0020
SITE_C = 0x4000_0010_0030

FUNCTION_IDS = {MAIN: 1, WORKER: 2, HELPER: 3, HANDLER: 4}
SITE_IDS = {SITE_A: 5, SITE_B: 6, SITE_C: 7}


@pytest.fixture
def engine():
    engine = model.Engine()
    engine.load(model.load_table(FUNCTION_IDS.items(), SITE_IDS.items()))
    assert engine.command(COMMAND_RECORD_CLEAR) == OKAY
    assert engine.command(COMMAND_STACK_CLEAR) == OKAY
    assert engine.command(COMMAND_UNFREEZE) == OKAY
    return engine


def call(engine, stamp, target, site, core=0, link=0, kind=KIND_CALL):
    engine.event(link, model.event_word(kind, core, stamp, target, site))


def ret(engine, stamp, core=0, link=0, kind=KIND_RETURN):
    engine.event(link, model.event_word(kind, core, stamp))


def function(engine, address, link=0):
    return engine.partitions[link].functions[FUNCTION_IDS.get(address, 0)]


def site(engine, address, link=0):
    return engine.partitions[link].sites[SITE_IDS.get(address, 0)]


def fields(record):
    return (record.count, record.inclusive, record.exclusive, record.minimum, record.maximum)


def test_push_and_pop(engine):
    call(engine, 100, MAIN, SITE_A)
    assert len(engine.partitions[0].stacks[0]) == 1
    ret(engine, 350)
    assert engine.partitions[0].stacks[0] == []
    assert fields(function(engine, MAIN)) == (1, 250, 250, 250, 250)
    assert (site(engine, SITE_A).count, site(engine, SITE_A).cycles) == (1, 250)
    assert fields(function(engine, UNKNOWN)) == (0, 0, 0, 0, 0)


def test_nesting_and_child_totals(engine):
    call(engine, 1000, MAIN, SITE_A)
    call(engine, 1100, WORKER, SITE_B)
    call(engine, 1150, HELPER, SITE_C)
    ret(engine, 1190)
    call(engine, 1200, HELPER, SITE_C)
    ret(engine, 1300)
    assert engine.partitions[0].stacks[0][-1].child_total == 140
    ret(engine, 1500)
    assert engine.partitions[0].stacks[0][-1].child_total == 400
    ret(engine, 2000)

    assert fields(function(engine, HELPER)) == (2, 140, 140, 40, 100)
    assert fields(function(engine, WORKER)) == (1, 400, 260, 400, 400)
    assert fields(function(engine, MAIN)) == (1, 1000, 600, 1000, 1000)
    assert (site(engine, SITE_C).count, site(engine, SITE_C).cycles) == (2, 140)
    assert (site(engine, SITE_B).count, site(engine, SITE_B).cycles) == (1, 400)


def test_exclusive_clamped_at_zero(engine):
    # stamps out of order give a child longer than its parent
    call(engine, 100, MAIN, SITE_A)
    call(engine, 50, WORKER, SITE_B)
    ret(engine, 300)
    ret(engine, 200)
    assert fields(function(engine, WORKER)) == (1, 250, 250, 250, 250)
    assert fields(function(engine, MAIN)) == (1, 100, 0, 100, 100)


def test_overflow_depth_drops_matching_returns(engine):
    for frame in range(STACK_FRAMES + 3):
        call(engine, 10 * frame, WORKER if frame == 0 else HELPER, SITE_B)
    partition = engine.partitions[0]
    assert len(partition.stacks[0]) == STACK_FRAMES
    assert partition.overflow_depth[0] == 3
    assert partition.overflow_count == 3
    assert engine.read_register(0x60) == (OKAY, 3)

    for _ in range(3):
        ret(engine, 5000)
    assert partition.overflow_depth[0] == 0
    assert function(engine, HELPER).count == 0

    # the next return pops the innermost frame that was pushed
    ret(engine, 5000)
    assert len(partition.stacks[0]) == STACK_FRAMES - 1
    assert fields(function(engine, HELPER)) == (1, 5000 - 1270, 5000 - 1270, 3730, 3730)

    for _ in range(STACK_FRAMES - 1):
        ret(engine, 6000)
    assert function(engine, WORKER).count == 1
    assert partition.underflow_count == 0
    assert partition.stacks[0] == []


def test_overflow_depth_saturates(engine):
    partition = engine.partitions[0]
    partition.overflow_depth[0] = OVERFLOW_DEPTH_MAX - 1
    partition.stacks[0] = [model.Frame(1, 5, 0, 0, False)] * STACK_FRAMES
    call(engine, 10, MAIN, SITE_A)
    call(engine, 20, MAIN, SITE_A)
    assert partition.overflow_depth[0] == OVERFLOW_DEPTH_MAX
    assert partition.overflow_count == 2
    for _ in range(OVERFLOW_DEPTH_MAX):
        ret(engine, 30)
    assert len(partition.stacks[0]) == STACK_FRAMES
    ret(engine, 30)
    assert len(partition.stacks[0]) == STACK_FRAMES - 1


def test_underflow(engine):
    ret(engine, 100)
    ret(engine, 200, kind=KIND_EXCEPTION_RETURN)
    partition = engine.partitions[0]
    assert partition.underflow_count == 2
    assert partition.mismatch_count == 0
    assert all(record.count == 0 for record in partition.functions)
    assert all(record.count == 0 for record in partition.sites)


def test_mismatch_counted_and_processed(engine):
    call(engine, 100, HANDLER, SITE_A, kind=KIND_EXCEPTION_ENTRY)
    assert engine.partitions[0].stacks[0][-1].exception
    ret(engine, 160)
    call(engine, 200, MAIN, SITE_A)
    ret(engine, 230, kind=KIND_EXCEPTION_RETURN)
    call(engine, 300, HANDLER, SITE_B, kind=KIND_EXCEPTION_ENTRY)
    ret(engine, 310, kind=KIND_EXCEPTION_RETURN)

    assert engine.partitions[0].mismatch_count == 2
    assert fields(function(engine, HANDLER)) == (2, 70, 70, 10, 60)
    assert fields(function(engine, MAIN)) == (1, 30, 30, 30, 30)
    assert (site(engine, SITE_A).count, site(engine, SITE_A).cycles) == (2, 90)


def test_stamp_wraps_modulo_2_to_48(engine):
    call(engine, (1 << 48) - 10, MAIN, SITE_A)
    ret(engine, 5)
    assert fields(function(engine, MAIN)) == (1, 15, 15, 15, 15)


def test_saturation(engine):
    partition = engine.partitions[0]
    main = function(engine, MAIN)
    main.count = FUNCTION_COUNT_MAX
    main.inclusive = FUNCTION_CYCLES_MAX - 5
    main.exclusive = FUNCTION_CYCLES_MAX - 50
    main.minimum = 7
    main.maximum = 9
    sites = site(engine, SITE_A)
    sites.count = SITE_COUNT_MAX
    partition.underflow_count = COUNTER_MAX

    # a duration beyond 32 bits clamps the minimum and maximum, and fills the site cycles
    long_duration = (1 << 40) + 3
    call(engine, 0, MAIN, SITE_A)
    ret(engine, long_duration)
    ret(engine, 0)
    assert fields(main) == (FUNCTION_COUNT_MAX, FUNCTION_CYCLES_MAX,
                            FUNCTION_CYCLES_MAX, 7, DURATION_MAX)
    assert (sites.count, sites.cycles) == (SITE_COUNT_MAX, SITE_CYCLES_MAX)
    assert partition.underflow_count == COUNTER_MAX

    # two children of nearly 2^48 cycles fill the parent's child total
    call(engine, 0, WORKER, SITE_B)
    for _ in range(2):
        call(engine, 1, HELPER, SITE_C)
        ret(engine, (1 << 48) - 1)
    assert partition.stacks[0][-1].child_total == CHILD_TOTAL_MAX
    ret(engine, 100)
    assert fields(function(engine, WORKER)) == (1, 100, 0, 100, 100)
    assert function(engine, HELPER).inclusive == FUNCTION_CYCLES_MAX

    engine.reserved_count[2] = COUNTER_MAX - 1
    engine.event(2, model.event_word(5, 0, 0))
    engine.event(2, model.event_word(6, 0, 0))
    assert engine.reserved_count[2] == COUNTER_MAX


def test_minimum_and_maximum_from_zero_count(engine):
    call(engine, 0, MAIN, SITE_A)
    ret(engine, 500)
    assert (function(engine, MAIN).minimum, function(engine, MAIN).maximum) == (500, 500)
    call(engine, 1000, MAIN, SITE_A)
    ret(engine, 1300)
    call(engine, 2000, MAIN, SITE_A)
    ret(engine, 2900)
    assert (function(engine, MAIN).minimum, function(engine, MAIN).maximum) == (300, 900)


def test_reserved_kinds_counted_per_link(engine):
    call(engine, 0, MAIN, SITE_A, link=1)
    for kind in (4, 5, 6, 7):
        engine.event(1, model.event_word(kind, 0, 50, MAIN, SITE_A))
    engine.event(3, model.event_word(7, 2, 50))
    assert engine.reserved_count == [0, 4, 0, 1]
    assert len(engine.partitions[1].stacks[0]) == 1
    ret(engine, 80, link=1)
    assert fields(function(engine, MAIN, link=1)) == (1, 80, 80, 80, 80)
    assert function(engine, MAIN, link=0).count == 0


def test_reserved_bits_and_return_addresses_ignored(engine):
    word = model.event_word(KIND_CALL, 3, 10, MAIN, SITE_A) | (0x1FF << 7)
    engine.event(0, word)
    engine.event(0, model.event_word(KIND_RETURN, 3, 20, UNKNOWN, UNKNOWN))
    assert fields(function(engine, MAIN)) == (1, 10, 10, 10, 10)
    assert site(engine, SITE_A).count == 1


def test_cores_and_links_independent(engine):
    call(engine, 0, MAIN, SITE_A, core=0, link=0)
    call(engine, 10, WORKER, SITE_B, core=1, link=0)
    call(engine, 20, HELPER, SITE_C, core=0, link=3)
    ret(engine, 100, core=0, link=0)
    ret(engine, 200, core=1, link=0)
    ret(engine, 300, core=0, link=3)
    assert fields(function(engine, MAIN)) == (1, 100, 100, 100, 100)
    assert fields(function(engine, WORKER)) == (1, 190, 190, 190, 190)
    assert fields(function(engine, HELPER, link=3)) == (1, 280, 280, 280, 280)
    assert function(engine, HELPER, link=0).count == 0


def test_misses_use_record_zero(engine):
    call(engine, 0, UNKNOWN, SITE_A)
    call(engine, 5, MAIN, UNKNOWN)
    ret(engine, 25)
    ret(engine, 40)
    assert fields(function(engine, MAIN)) == (1, 20, 20, 20, 20)
    assert fields(function(engine, UNKNOWN)) == (1, 40, 20, 40, 40)
    assert (site(engine, UNKNOWN).count, site(engine, UNKNOWN).cycles) == (1, 20)
    assert (site(engine, SITE_A).count, site(engine, SITE_A).cycles) == (1, 40)


def test_commands(engine):
    call(engine, 0, MAIN, SITE_A)
    call(engine, 10, WORKER, SITE_B)
    ret(engine, 30)
    ret(engine, 40)
    call(engine, 50, HELPER, SITE_C)
    ret(engine, 60, core=4)

    assert engine.command(COMMAND_RECORD_CLEAR) == SLVERR
    assert engine.command(COMMAND_STACK_CLEAR) == SLVERR
    assert engine.command(COMMAND_BIST_START) == SLVERR
    assert function(engine, MAIN).count == 1

    assert engine.command(COMMAND_FREEZE) == OKAY
    with pytest.raises(RuntimeError):
        ret(engine, 70)
    assert engine.command(COMMAND_STACK_CLEAR) == OKAY
    assert engine.partitions[0].stacks[0] == []
    assert function(engine, MAIN).count == 1
    assert engine.partitions[0].underflow_count == 1

    assert engine.command(COMMAND_RECORD_CLEAR) == OKAY
    assert function(engine, MAIN).count == 0
    assert engine.partitions[0].underflow_count == 0

    # a stack clear zeroes the overflow depth too
    engine.command(COMMAND_UNFREEZE)
    for frame in range(STACK_FRAMES + 2):
        call(engine, frame, MAIN, SITE_A)
    engine.command(COMMAND_FREEZE)
    engine.command(COMMAND_STACK_CLEAR)
    engine.command(COMMAND_UNFREEZE)
    assert engine.partitions[0].overflow_depth[0] == 0
    call(engine, 0, WORKER, SITE_B)
    ret(engine, 9)
    assert function(engine, WORKER).count == 1


def test_bist_leaves_tables_and_records_zero(engine):
    call(engine, 0, MAIN, SITE_A)
    call(engine, 10, WORKER, SITE_B)
    ret(engine, 30)
    engine.command(COMMAND_FREEZE)
    assert engine.write_register(0x01000 + 4 * 70, 0x0C01) == OKAY
    groups = list(engine.groups)
    assert engine.read_register(0x0000C) == (OKAY, 0)
    assert engine.command(COMMAND_BIST_START) == OKAY
    assert engine.read_register(0x0000C) == (OKAY, 2573)
    assert engine.entries == [0] * SLOTS
    assert engine.groups == groups
    assert engine.read_register(0x01000 + 4 * 70) == (OKAY, 0x0C01)
    assert engine.partitions[0].stacks[0] == []
    assert function(engine, WORKER).count == 0
    engine.command(COMMAND_UNFREEZE)
    call(engine, 100, MAIN, SITE_A)
    ret(engine, 110)
    assert function(engine, UNKNOWN).count == 1


def test_reset_state():
    engine = model.Engine()
    assert engine.frozen
    assert engine.read_register(0x0) == (OKAY, 0x43475031)
    assert engine.read_register(0x80000) == (OKAY, None)
    assert engine.read_register(0x01000) == (OKAY, 0)
    assert engine.read_register(0x04004 + 8 * 2047) == (OKAY, 0)
    with pytest.raises(RuntimeError):
        engine.event(0, model.event_word(KIND_CALL, 0, 0))


def test_reset_release_cycle():
    last = model.TABLE_INIT_LAST_RUNNING_READ
    assert last == 257
    assert model.Engine.status_after_reset(last) == 0b1111
    assert model.Engine.status_after_reset(last + 1) == 0b0101
    assert model.Engine.status_after_reset(3) == 0b1111


def test_tap_start_held_across_reset():
    engine = model.Engine()
    assert engine.tap_status_flags() == 0
    engine.reset(tap_start_held=True)
    assert engine.tap_status_flags() == model.TAP_STATUS_REFUSED
    assert engine.read_register(0x04000) == (OKAY, 0)

    # after the table initialization a TAP start while frozen is granted, and
    # one while running is refused
    engine.tap_bist_start()
    assert engine.tap_status_flags() == model.TAP_STATUS_GRANTED
    engine.command(COMMAND_UNFREEZE)
    engine.tap_bist_start()
    assert engine.tap_status_flags() == model.TAP_STATUS_REFUSED
    engine.reset()
    assert engine.tap_status_flags() == 0


def test_register_map(engine):
    call(engine, 0, MAIN, SITE_A, link=2)
    ret(engine, (1 << 33) + 7, link=2)
    ret(engine, 5, link=2)

    # records and tables are refused while running
    assert engine.read_register(0xC0000 + 32 * 1) == (SLVERR, 0)
    assert engine.write_register(0x01000, 1) == SLVERR
    assert engine.read_register(0x50 + 8) == (OKAY, 1)
    engine.command(COMMAND_FREEZE)

    duration = (1 << 33) + 7
    value = 1 | (duration << 32) | (duration << 80) | (DURATION_MAX << 128) | (DURATION_MAX << 160)
    base = 0x80000 + 0x20000 * 2 + 32 * 1
    for word in range(6):
        assert engine.read_register(base + 4 * word) == (OKAY, (value >> (32 * word)) & 0xFFFFFFFF)
    assert engine.read_register(base + 4 * 6) == (DECERR, 0)
    value = 1 | (duration << 24)
    base = 0x90000 + 0x20000 * 2 + 8 * 5
    assert engine.read_register(base) == (OKAY, value & 0xFFFFFFFF)
    assert engine.read_register(base + 4) == (OKAY, value >> 32)
    assert engine.read_register(base + 7) == (OKAY, value >> 32)
    assert engine.read_register(0x00028) == (DECERR, 0)
    assert engine.write_register(0x00000, 5) == OKAY
    assert engine.read_register(0x00008) == (OKAY, 0)

    # an entry is written whole by its high word
    assert engine.write_register(0x04000 + 8 * 9, 0x89ABCDEF) == OKAY
    assert engine.read_register(0x04000 + 8 * 9) == (OKAY, engine.entries[9] & 0xFFFFFFFF)
    assert engine.write_register(0x04004 + 8 * 9, 0x01234567) == OKAY
    assert engine.entries[9] == 0x01234567_89ABCDEF
    assert engine.write_register(0x01000 + 4 * 127, 0x1ABC) == OKAY
    assert engine.read_register(0x01000 + 4 * 127) == (OKAY, 0x1ABC)
