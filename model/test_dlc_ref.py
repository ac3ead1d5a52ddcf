import os
import random
import sys
from itertools import product

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dlc_ref as ref
import gen_vectors


def lane_data(values):
    return gen_vectors.lanes(values)


def group_part(data, group):
    return (data >> (ref.GROUP_BITS * group)) & ((1 << ref.GROUP_BITS) - 1)


def maximum_steps(levels, previous=None):
    found = []
    for p, symbols in enumerate(levels):
        sequence = ([previous[p]] if previous is not None else []) + list(symbols)
        found += [(p, u) for u, (a, b) in enumerate(zip(sequence, sequence[1:])) if ref.maximum_step(a, b)]
    return found


# CODE WORDS

def test_word_tables():
    inner = []
    outer = []
    for word in product(range(4), repeat=4):
        if any({a, b} == {0, 3} for a, b in zip(word, word[1:])):
            continue
        if word[0] in (1, 2):
            inner.append(word)
        elif word[0] == 0:
            outer.append(word)
    assert len(inner) == 100 and len(outer) == 39
    assert list(ref.WORDS7) == inner + outer[:28]
    assert ref.WORDS7[0] == (1, 0, 0, 0) and ref.WORDS7[3] == (1, 0, 1, 0)
    assert ref.WORDS7[100] == (0, 0, 0, 0) and ref.WORDS7[127] == (0, 2, 0, 2)
    values = [ref.base4(word) for word in ref.WORDS7]
    assert values[:100] == sorted(values[:100]) and values[100:] == sorted(values[100:])

    for value, word in enumerate(ref.WORDS7):
        assert ref.decode_word7(word) == value
        if value >= 100:
            assert ref.mirror(word)[0] == 3 and ref.decode_word7(ref.mirror(word)) == value
    assert ref.WORDS3 == ((1, 0), (1, 1), (1, 2), (1, 3), (2, 0), (2, 1), (2, 2), (2, 3))

    for word in outer[28:]:
        assert ref.decode_word7(word) is None and ref.decode_word7(ref.mirror(word)) is None
    assert ref.decode_word7((1, 0, 3, 3)) is None


def test_gray_map():
    assert ref.GRAY == (0b00, 0b01, 0b11, 0b10)
    assert all(ref.LEVEL_OF_GRAY[ref.GRAY[level]] == level for level in range(4))
    assert ref.IDLE_WORD == int('01' * 144, 2)


# CRC

def polynomial_remainder(value, polynomial):
    divisor = polynomial | 0x100
    for shift in reversed(range(value.bit_length() - 8)):
        if (value >> (shift + 8)) & 1:
            value ^= divisor << shift
    return value


def period(polynomial):
    power = 1
    for n in range(1, 256):
        power = polynomial_remainder(power << 1, polynomial)
        if power == 1:
            return n
    return None


def test_crc_is_remainder():
    rng = random.Random(1)
    for _ in range(50):
        data = rng.getrandbits(128)
        expected = polynomial_remainder(ref.CRC_INIT << 128 ^ data << 8, ref.POLYNOMIAL)
        assert ref.crc8(data) == expected


def test_polynomial_periods():
    assert period(ref.POLYNOMIAL) == 255
    assert period(ref.OLD_POLYNOMIAL) == 127


PROTECTED = 136


def flip(data, crc, position):
    if position < 8:
        return data, crc ^ 1 << position
    return data ^ 1 << (position - 8), crc


def missed_errors(polynomial, data=0x0123456789ABCDEF_FEDCBA9876543210):
    crc = ref.crc8(data, polynomial=polynomial)
    missed = []
    patterns = [(a,) for a in range(PROTECTED)]
    patterns += [(a, b) for a in range(PROTECTED) for b in range(a + 1, PROTECTED)]
    for pattern in patterns:
        bad_data, bad_crc = data, crc
        for position in pattern:
            bad_data, bad_crc = flip(bad_data, bad_crc, position)
        if ref.crc8(bad_data, polynomial=polynomial) == bad_crc:
            missed.append(pattern)
    return missed


APART = [(a, a + 127) for a in range(PROTECTED - 127)]


def test_one_and_two_bit_errors_caught():
    assert len(APART) == 9
    assert missed_errors(ref.POLYNOMIAL) == []


def test_old_polynomial_misses_apart_pairs():
    missed = missed_errors(ref.OLD_POLYNOMIAL)
    assert missed
    assert set(APART) <= set(missed)


def test_apart_pairs_caught_on_line():
    rng = random.Random(2)
    for a, b in APART:
        data = rng.getrandbits(ref.DATA_BITS)
        for group in range(2):
            part = group_part(data, group)
            bad_part, bad_crc = flip(*flip(part, ref.crc8(part), a), b)
            bad_data = data & ~(((1 << 128) - 1) << (128 * group)) | bad_part << (128 * group)
            crcs = [None, None]
            crcs[group] = bad_crc
            levels, _ = ref.encode_levels(bad_data, None, crcs)
            decoded = ref.decode_levels(levels)
            assert not decoded.ok and decoded.group_ok[group] is False and decoded.group_ok[1 - group]


# CODER AND DECODER

def special_data(rng):
    yield 0
    yield (1 << 256) - 1
    yield int('55' * 32, 16)
    yield int('aa' * 32, 16)
    for kind in ('threshold', 'outer', 'lane', 'random'):
        for _ in range(4):
            yield gen_vectors.pattern_data(rng, kind)


def test_round_trip():
    rng = random.Random(3)
    data_list = list(special_data(rng)) + [rng.getrandbits(256) for _ in range(300)]
    for data in data_list:
        previous = [rng.randrange(4) for _ in range(ref.PINS)]
        burst, last = ref.encode_burst(data, previous)
        assert last == [symbols[-1] for symbols in ref.unpack(burst)]
        decoded = ref.decode_burst(burst)
        assert decoded.ok and decoded.data == data and decoded.group_ok == (True, True)


def test_information_bits():
    data = lane_data(range(1, 17))
    crc = ref.crc8(group_part(data, 0))
    assert ref.dq_info(group_part(data, 0), crc, 3) == 4 | ((crc >> 3) & 1) << 16
    flags = 0b10100101
    info = ref.dbi_info(flags)
    assert info & 0x7F == flags & 0x7F
    assert (info >> 7) & 1 == flags >> 7
    assert (info >> 8) & 0x3F == flags & 0x3F
    assert (info >> 14) & 3 == flags >> 6
    assert info >> 16 == 0


def test_inversion_threshold():
    rng = random.Random(4)
    for zeros in (4, 5, 6, 7, 8):
        values = [gen_vectors.lane_with_zeros(rng, zeros) for _ in range(16)]
        levels, flags = ref.encode_levels(lane_data(values))
        expected = 0xFF if zeros > 5 else 0
        assert flags == [expected, expected]
        for group in range(2):
            dbi = ref.decode_pin(levels[9 * group + ref.DBI])
            assert dbi == ref.dbi_info(expected)
            for pin in range(ref.DQ_PINS):
                symbols = levels[9 * group + pin]
                if zeros > 5:
                    symbols = ref.mirror(symbols)
                assert ref.decode_pin(symbols) is not None
                assert symbols.count(0) + symbols.count(3) >= zeros


def test_dbi_never_inverted():
    data = 0
    levels, flags = ref.encode_levels(data)
    assert flags == [0xFF, 0xFF]
    for group in range(2):
        assert ref.decode_pin(levels[9 * group + ref.DBI]) == ref.dbi_info(0xFF)


def test_boundary_mirroring():
    data = lane_data([127 | 99 << 7 | 3 << 14] * 16)
    for previous, first in ((3, (3, 1, 3, 1)), (0, (0, 2, 0, 2)), (1, (0, 2, 0, 2)), (2, (0, 2, 0, 2))):
        levels, flags = ref.encode_levels(data, [previous] * ref.PINS)
        assert flags == [0, 0]
        assert levels[0][:8] == first + (2, 3, 3, 3)
        assert ref.decode_levels(levels).data == data

    data = lane_data([99 | 100 << 7 | 3 << 14] * 16)
    levels, flags = ref.encode_levels(data)
    assert flags == [0, 0]
    assert levels[0][:8] == (2, 3, 3, 3, 3, 3, 3, 3)
    assert ref.decode_levels(levels).data == data

    inverted = lane_data([100 | 3 << 14] * 16)
    levels, flags = ref.encode_levels(inverted, [0] * ref.PINS)
    assert flags == [0xFF, 0xFF]
    assert levels[0][:8] == (0, 0, 0, 0, 2, 3, 3, 3)
    assert ref.decode_levels(levels).data == inverted


def test_no_maximum_transition_in_bursts():
    rng = random.Random(5)
    data_list = list(special_data(rng)) + [gen_vectors.pattern_data(rng, 'outer') for _ in range(200)]
    data_list += [rng.getrandbits(256) for _ in range(200)]
    for data in data_list:
        for previous in ([rng.randrange(4) for _ in range(ref.PINS)], [0] * 18, [3] * 18, [1] * 18):
            levels, _ = ref.encode_levels(data, previous)
            assert maximum_steps(levels, previous) == []


def test_single_symbol_errors():
    rng = random.Random(6)
    data_list = list(special_data(rng))[:12] + [rng.getrandbits(256) for _ in range(8)]
    harmless = {(ref.DBI, 8, 2), (ref.GROUP_PINS + ref.DBI, 8, 2)}
    for data in data_list:
        previous = [rng.randrange(4) for _ in range(ref.PINS)]
        levels, _ = ref.encode_levels(data, previous)
        silent = set()
        for p in range(ref.PINS):
            for u in range(ref.UIS):
                for wrong in range(4):
                    if wrong == levels[p][u]:
                        continue
                    bad = [list(symbols) for symbols in levels]
                    bad[p][u] = wrong
                    decoded = ref.decode_levels(bad)
                    if decoded.ok:
                        assert decoded.data == data
                        silent.add((p, u, wrong))
                    else:
                        assert decoded.group_ok[p // 9] is False and decoded.group_ok[1 - p // 9]
        assert silent == harmless


def test_decoder_failure_conditions():
    rng = random.Random(7)
    data = rng.getrandbits(256)
    levels, flags = ref.encode_levels(data)
    assert ref.decode_levels(levels).ok

    for word in ((1, 0, 3, 2), (0, 3, 3, 3), (2, 1, 0, 3)):
        bad = gen_vectors.with_word(levels, 4, 4, word)
        assert ref.decode_levels(bad).group_ok == (False, True)
    bad = gen_vectors.with_word(levels, 12, 0, gen_vectors.UNUSED_WORDS[0])
    assert ref.decode_levels(bad).group_ok == (True, False)
    for tail in gen_vectors.BAD_TAILS:
        bad = gen_vectors.with_word(levels, 17, 8, tail)
        assert ref.decode_levels(bad).group_ok == (True, False)

    for bit in range(8):
        bad = list(levels)
        copies = flags[0] ^ 1 << bit
        bad[ref.DBI] = ref.place(ref.canonical(flags[0] | copies << 8), ref.IDLE)
        assert ref.decode_levels(bad).group_ok == (False, True)

    part = group_part(data, 1)
    bad, _ = ref.encode_levels(data, None, (None, ref.crc8(part) ^ 0x10))
    assert ref.decode_levels(bad).group_ok == (True, False)


# FRAMING

def random_burst(rng, coder):
    return coder.encode(rng.getrandbits(256))


def run_gearbox(entries, rng, gaps=True, extra=80):
    gearbox = ref.Gearbox()
    queue = list(entries)
    words = []
    wait = 0
    while queue or gearbox.fifo or gearbox.running or extra > 0:
        if not queue and not gearbox.fifo and not gearbox.running:
            extra -= 1
        if queue and wait == 0:
            if gearbox.push(queue[0]):
                queue.pop(0)
                wait = rng.choice((0, 0, 0, 1, 2, 3, 5, 8, 13)) if gaps else 0
        elif wait:
            wait -= 1
        if queue and wait == 0 and rng.random() < 0.5 and gaps:
            if gearbox.push(queue[0]):
                queue.pop(0)
        words.append(gearbox.cycle())
        assert len(words) < 100000
    return words


def check_trace(words, entries):
    deframer = ref.Deframer()
    bursts = []
    starts = []
    tentative = []
    commands = []
    run_ui = None
    for cycle, word in enumerate(words):
        if word.valid:
            if word.first:
                run_ui = 0
                tentative = []
            assert run_ui is not None
            tentative += [cycle for u in range(8) if (run_ui + u) % 10 == 0]
            run_ui += 8
        else:
            assert word.data == ref.IDLE_WORD and not word.first
            run_ui = None
            tentative = []
        for kind, value in deframer.cycle(word.data, word.valid, word.first):
            bursts.append(value)
            starts.append(tentative.pop(0))
        if word.command is not None:
            commands.append((cycle, word.command))
    assert [command for _, command in commands] == list(entries)
    assert bursts == [entry.burst for entry in entries if entry.write]
    assert [cycle for cycle, command in commands if command.write] == starts
    assert not {cycle for cycle, command in commands if not command.write} & set(starts)
    return bursts


def idle_tail_check(words):
    for word in words:
        columns = ref.word_columns(word.data)
        if word.valid:
            continue
        assert all(column == ref.IDLE_COLUMN for column in columns)


def random_entries(rng, count, read_share=0.3):
    coder = ref.Coder()
    entries = []
    for index in range(count):
        if rng.random() < read_share:
            entries.append(ref.Command(False, index, None))
        else:
            entries.append(ref.Command(True, index, random_burst(rng, coder)))
    return entries


def test_framing_round_trip_random_gaps():
    rng = random.Random(8)
    for trial in range(12):
        entries = random_entries(rng, 60, read_share=(0.0, 0.2, 0.5)[trial % 3])
        words = run_gearbox(entries, rng)
        check_trace(words, entries)
        idle_tail_check(words)


def test_framing_back_to_back():
    rng = random.Random(9)
    entries = random_entries(rng, 40, read_share=0.0)
    words = run_gearbox(entries, rng, gaps=False)
    check_trace(words, entries)
    valid = [word.valid for word in words]
    assert sum(word.first for word in words) == 1
    assert sum(valid) == 50


def test_lone_burst_waits_four_cycles():
    rng = random.Random(10)
    gearbox = ref.Gearbox()
    entry = ref.Command(True, 1, random_burst(rng, ref.Coder()))
    gearbox.push(entry)
    words = [gearbox.cycle() for _ in range(8)]
    assert [word.first for word in words] == [False] * 4 + [True] + [False] * 3
    assert words[4].command == entry
    assert [word.valid for word in words] == [False] * 4 + [True, True] + [False] * 2

    gearbox = ref.Gearbox()
    gearbox.push(entry)
    gearbox.push(ref.Command(True, 2, entry.burst))
    assert gearbox.cycle().first


def test_read_ends_run():
    rng = random.Random(11)
    coder = ref.Coder()
    w = [ref.Command(True, n, random_burst(rng, coder)) for n in range(4)]
    read = ref.Command(False, 9, None)
    gearbox = ref.Gearbox()
    for entry in (w[0], w[1], read, w[2]):
        gearbox.push(entry)
    words = [gearbox.cycle() for _ in range(12)]
    assert [word.command for word in words[:3]] == [w[0], w[1], read]
    assert [word.valid for word in words[:4]] == [True, True, True, False]
    assert ref.word_columns(words[2].data)[4:] == [ref.IDLE_COLUMN] * 4
    assert [word.first for word in words].index(True, 1) == 7
    check_trace(words, [w[0], w[1], read, w[2]])


def test_read_inside_run():
    rng = random.Random(12)
    coder = ref.Coder()
    w = [ref.Command(True, n, random_burst(rng, coder)) for n in range(5)]
    read = ref.Command(False, 9, None)
    gearbox = ref.Gearbox()
    order = w[:4] + [read, w[4]]
    for entry in order:
        gearbox.push(entry)
    words = [gearbox.cycle() for _ in range(10)]
    assert [word.command for word in words[:6]] == order
    assert [word.first for word in words[:7]] == [True] + [False] * 6
    assert all(word.valid for word in words[:7]) and not words[7].valid
    check_trace(words, order)


def test_deframer_status_order():
    rng = random.Random(13)
    coder = ref.Coder()
    entries = [ref.Command(True, n, random_burst(rng, coder)) for n in range(4)]
    gearbox = ref.Gearbox()
    for entry in entries:
        gearbox.push(entry)
    deframer = ref.Deframer()
    events = []
    for cycle in range(6):
        word = gearbox.cycle()
        events += deframer.cycle(word.data, word.valid, word.first, status=cycle)
    expected = [0, 1, 2, 3, 4, 5]
    for index, entry in zip((1, 2, 3, 4), entries):
        expected.insert(expected.index(index), entry.burst)
    assert [value for _, value in events] == expected


def line_steps(words):
    found = []
    last = [ref.IDLE] * ref.PINS
    for cycle, word in enumerate(words):
        levels = ref.word_levels(word.data)
        for p in range(ref.PINS):
            for u, level in enumerate(levels[p]):
                if ref.maximum_step(last[p], level):
                    found.append((cycle, p, u))
                last[p] = level
    return found


def line_run(rng, count):
    coder = ref.Coder()
    entries = []
    for index in range(count):
        if rng.random() < 0.15:
            entries.append(ref.Command(False, index, None))
            continue
        kind = rng.choice(('outer', 'outer', 'threshold', 'random', 'zeros', 'ones'))
        entries.append(ref.Command(True, index, coder.encode(gen_vectors.pattern_data(rng, kind))))
    return entries


def test_no_maximum_transition_on_line():
    rng = random.Random(14)
    for gaps in (False, True, True):
        entries = line_run(rng, 150)
        words = run_gearbox(entries, rng, gaps=gaps)
        check_trace(words, entries)
        assert line_steps(words) == []
    columns = [sum(ref.GRAY[level] << (2 * p) for p in range(ref.PINS)) for level in (0, 3)]
    assert line_steps([ref.Word(ref.columns_word(columns), True, True, None)]) == \
        [(0, p, 1) for p in range(ref.PINS)]


def test_line_check_finds_missing_mirroring():
    rng = random.Random(15)
    saved = ref.place
    ref.place = lambda symbols, previous: tuple(symbols)
    try:
        entries = line_run(rng, 60)
    finally:
        ref.place = saved
    words = run_gearbox(entries, rng, gaps=False)
    assert line_steps(words) != []


def test_framing_then_decode():
    rng = random.Random(16)
    coder = ref.Coder()
    data = [rng.getrandbits(256) for _ in range(30)]
    entries = [ref.Command(True, n, coder.encode(value)) for n, value in enumerate(data)]
    words = run_gearbox(entries, rng)
    bursts = check_trace(words, entries)
    assert [ref.decode_burst(burst).data for burst in bursts] == data


# RETRY

def read(address, tag=0):
    return ref.command_word(False, address, tag)


def write(address, tag=0):
    return ref.command_word(True, address, tag)


def trained(channel):
    assert channel.train(10, 10)
    return channel


def issue_all(channel):
    issued = []
    while True:
        item = channel.issue()
        if item is None:
            return issued
        issued.append(item)


def test_reset_needs_training():
    channel = ref.Channel()
    assert channel.training and not channel.ready
    assert not channel.offer(read(1))
    trained(channel)
    assert channel.ready and channel.status == 0b100
    assert channel.counters['retrains'] == 0
    assert channel.offer(read(1))


def test_hazards():
    channel = trained(ref.Channel())
    assert channel.offer(write(5), 0x55)
    assert not channel.offer(read(5))
    assert channel.offer(read(6))
    assert not channel.offer(write(6), 1)
    assert channel.offer(write(5), 0x56)
    assert channel.offer(read(6))
    issue_all(channel)
    assert channel.answer_status(False) == 'verified'
    assert not channel.offer(read(5))
    assert channel.answer_burst(7, True) == 'verified'
    assert not channel.offer(write(6), 2)
    assert channel.answer_status(False) == 'verified'
    assert channel.offer(read(5))
    assert channel.answer_burst(8, True) == 'verified'
    assert channel.offer(write(6), 2)


def test_window_full_and_rsp_hold():
    channel = trained(ref.Channel(depth=4))
    for address in range(4):
        assert channel.offer(write(address), address)
    assert not channel.offer(write(9), 9)
    issue_all(channel)
    channel.answer_status(False)
    assert not channel.offer(read(20), rsp_hold=True)
    assert channel.offer(write(9), 9, rsp_hold=True)
    channel.answer_status(False)
    assert channel.offer(read(20))


def test_answer_kinds():
    cases = [
        ([read(1)], lambda c: c.answer_status(False), 'status'),
        ([write(1)], lambda c: c.answer_burst(0, True), 'burst'),
        ([read(1)], lambda c: c.answer_burst(0, False), 'check'),
        ([write(1)], lambda c: c.answer_status(True), 'error'),
        ([], lambda c: c.answer_status(False), 'status'),
    ]
    for commands, answer, cause in cases:
        channel = trained(ref.Channel())
        for command in commands:
            channel.offer(command)
        issue_all(channel)
        assert answer(channel) == 'failure'
        assert channel.failure_causes == [cause] and channel.training
        assert channel.counters['retrains'] == 1
        assert channel.counters['crc_errors'] == (cause == 'check')
        assert channel.counters['ack_errors'] == (cause == 'error')
        assert channel.answer_burst(0, False) == 'ignored'
        assert channel.answer_status(True) == 'ignored'
        assert channel.counters['crc_errors'] == (cause == 'check')


def test_go_back_n_keeps_write_order():
    channel = trained(ref.Channel())
    memory = {}
    channel.offer(write(7, 1), 0xD1)
    channel.offer(write(7, 2), 0xD2)
    for command, data in issue_all(channel):
        memory[command & ref.ADDRESS_MASK] = data
    assert channel.answer_status(True) == 'failure'
    assert channel.answer_status(False) == 'ignored'
    assert not channel.offer(read(7))
    assert channel.train(5, 5)
    assert not channel.ready and not channel.offer(read(8))
    reissued = issue_all(channel)
    assert [(command >> 32) & 0x7F for command, _ in reissued] == [1, 2]
    assert [data for _, data in reissued] == [0xD1, 0xD2]
    for command, data in reissued:
        memory[command & ref.ADDRESS_MASK] = data
    assert channel.ready
    channel.answer_status(False)
    channel.answer_status(False)
    assert channel.offer(read(7, 3))
    assert memory[7] == 0xD2


def test_timeout():
    channel = trained(ref.Channel(timeout=10))
    channel.offer(read(1, 1))
    channel.offer(read(2, 2))
    channel.tick()
    assert channel.timer == 0
    issue_all(channel)
    for _ in range(9):
        channel.tick()
    assert not channel.training
    assert channel.answer_burst(11, True) == 'verified'
    for _ in range(9):
        channel.tick()
    assert not channel.training
    channel.tick()
    assert channel.training and channel.failure_causes == ['timeout']
    assert channel.responses == [ref.Response(1, 11, False)]


def test_verified_reads_not_timed():
    channel = trained(ref.Channel(timeout=5))
    channel.offer(read(1))
    issue_all(channel)
    channel.answer_burst(3, True)
    for _ in range(20):
        channel.tick()
    assert not channel.training and channel.failure_causes == []


def test_retry_limit_and_link_failed():
    channel = trained(ref.Channel(retry_limit=2))
    channel.irq = False
    channel.offer(read(1, 1))
    channel.offer(write(2, 2), 0x22)
    channel.offer(read(3, 3))
    channel.offer(write(4, 4), 0x44)
    for attempt in range(3):
        issue_all(channel)
        assert channel.answer_burst(0, False) == 'failure'
        if attempt < 2:
            assert channel.training and not channel.failed
            trained(channel)
    assert channel.failed and channel.irq and not channel.training
    assert channel.status == 0b101
    assert channel.responses == [ref.Response(1, 0, True), ref.Response(3, 0, True)]
    assert channel.counters == {'crc_errors': 3, 'ack_errors': 0, 'retrains': 2, 'lost_writes': 2}

    assert channel.offer(write(5, 5), 1)
    assert not channel.offer(read(6, 6), rsp_hold=True)
    assert channel.offer(read(6, 6))
    assert channel.counters['lost_writes'] == 3
    assert channel.responses[-1] == ref.Response(6, 0, True)
    assert channel.issue() is None


def test_streak_cleared_by_verification():
    channel = trained(ref.Channel(retry_limit=1))
    channel.offer(read(1))
    channel.offer(read(2))
    issue_all(channel)
    channel.answer_burst(0, False)
    trained(channel)
    issue_all(channel)
    assert channel.answer_burst(5, True) == 'verified'
    channel.answer_burst(0, False)
    assert channel.training and not channel.failed
    trained(channel)
    issue_all(channel)
    channel.answer_burst(0, False)
    assert channel.failed


def test_retry_limit_zero():
    channel = trained(ref.Channel(retry_limit=0))
    channel.offer(read(1))
    issue_all(channel)
    channel.answer_burst(0, False)
    assert channel.failed and channel.counters['retrains'] == 0


def test_restart():
    channel = trained(ref.Channel())
    assert not channel.restart()
    channel.retry_limit = 0
    channel.offer(read(1))
    issue_all(channel)
    channel.answer_status(True)
    assert channel.failed
    assert channel.restart()
    assert channel.training and not channel.failed and not channel.offer(read(2))
    assert channel.counters['retrains'] == 1
    trained(channel)
    assert channel.offer(read(2, 2))
    issue_all(channel)
    assert channel.answer_burst(9, True) == 'verified'
    assert channel.responses[-1] == ref.Response(2, 9, False)


def test_train_timeout():
    for rise, fall in ((100, 1), (1, 100), (None, 1), (1, None)):
        channel = ref.Channel(train_timeout=100)
        assert not channel.train(rise, fall)
        assert channel.failed and channel.irq
    channel = ref.Channel(train_timeout=100)
    assert channel.train(99, 99) and channel.ready


def test_reset_clears_state_keeps_irq():
    channel = trained(ref.Channel(retry_limit=0))
    channel.offer(write(1), 3)
    issue_all(channel)
    channel.answer_status(True)
    assert channel.failed and channel.counters['lost_writes'] == 1
    channel.reset()
    assert channel.irq and not channel.failed and channel.training
    assert channel.counters == dict.fromkeys(ref.COUNTERS, 0)
    assert len(channel.window) == 0 and channel.streak == 0


def test_domain_reset_is_failure():
    channel = trained(ref.Channel())
    channel.offer(write(1), 3)
    issue_all(channel)
    channel.domain_reset()
    assert channel.training and channel.failure_causes == ['reset']
    channel.domain_release()
    trained(channel)
    assert issue_all(channel)[0][1] == 3


def test_domain_reset_not_counted_in_streak():
    channel = trained(ref.Channel(retry_limit=0))
    channel.offer(write(1), 3)
    issue_all(channel)
    channel.domain_reset('rclk')
    assert not channel.failed and not channel.ready and channel.issue() is None
    assert channel.answer_status(False) == 'ignored'
    try:
        channel.train(10, 10)
    except AssertionError:
        pass
    else:
        raise AssertionError('retraining ran while a domain was in reset')
    assert channel.counters['retrains'] == 0
    channel.domain_release('rclk')
    assert channel.counters['retrains'] == 1 and channel.streak == 0
    trained(channel)
    assert issue_all(channel)[0][1] == 3
    assert channel.answer_status(False) == 'verified'


def test_domain_reset_abandons_retraining():
    channel = trained(ref.Channel(retry_limit=1))
    channel.offer(read(1, 1))
    issue_all(channel)
    assert channel.answer_burst(0, False) == 'failure'
    assert channel.training and channel.streak == 1

    # both domains in reset at once give one retraining
    channel.domain_reset('pclk')
    channel.domain_reset('rclk')
    channel.domain_release('pclk')
    assert not channel.ready and channel.counters['retrains'] == 1
    channel.domain_release('rclk')
    assert channel.counters['retrains'] == 2 and channel.streak == 1
    assert not channel.failed

    trained(channel)
    issue_all(channel)
    assert channel.answer_burst(0, False) == 'failure'
    assert channel.failed and channel.counters['retrains'] == 2
    assert channel.failure_causes == ['check', 'reset', 'reset', 'check']


def test_domain_reset_in_link_failed():
    channel = trained(ref.Channel(retry_limit=0))
    channel.offer(read(1, 1))
    issue_all(channel)
    channel.answer_burst(0, False)
    assert channel.failed and channel.status == 0b101
    causes = list(channel.failure_causes)

    channel.domain_reset('pclk')
    assert channel.failed and not channel.training and channel.status == 0b001
    assert not channel.offer(read(2, 2)) and not channel.offer(write(2, 3), 5)
    channel.domain_release('pclk')
    assert channel.failed and channel.ready and not channel.training
    assert channel.counters['retrains'] == 0 and channel.failure_causes == causes
    assert channel.offer(read(2, 4))
    assert channel.responses[-1] == ref.Response(4, 0, True)

    # rst_n clears the failed state, but a reset still held keeps ready low
    channel.domain_reset('rclk')
    channel.reset()
    assert not channel.failed and channel.training and not channel.ready
    channel.domain_release('rclk')
    assert channel.counters['retrains'] == 0
    trained(channel)
    assert channel.ready and channel.offer(read(2, 5))


def test_link_failed_frees_replay_slots():
    channel = trained(ref.Channel(depth=8, retry_limit=0))
    for address in range(6):
        assert channel.offer(write(address, address), 0x10 + address)
    assert channel.replay_used == 6
    issue_all(channel)
    assert channel.answer_status(False) == 'verified'
    assert channel.replay_used == 5
    channel.answer_status(True)
    assert channel.failed and channel.replay_used == 0
    assert channel.counters['lost_writes'] == 5

    assert channel.offer(write(9, 9), 0x99)
    assert channel.replay_used == 0
    channel.restart()
    trained(channel)
    assert channel.offer(write(9, 10), 0x9A)
    assert channel.replay_used == 1
    assert issue_all(channel) == [(write(9, 10), 0x9A)]
    assert channel.answer_status(False) == 'verified'
    assert channel.replay_used == 0


def test_counters_saturate_and_clear():
    channel = trained(ref.Channel(retry_limit=0))
    channel.failed = True
    for _ in range(0x10005):
        channel.offer(write(1), 0)
    assert channel.counters['lost_writes'] == 0xFFFF
    channel.clear('lost_writes')
    assert channel.counters['lost_writes'] == 0


def traffic(link, cycles, rng, addresses=16, load=0.7, write_share=0.5, hold=0.0, resets=()):
    expect = {}
    reads = []
    pending = None
    tag = 0
    for now in range(cycles):
        for start, domain, length in resets:
            if now == start:
                link.channel.domain_reset(domain)
            if now == start + length:
                link.channel.domain_release(domain)
        if pending is None and rng.random() < load:
            address = rng.randrange(addresses)
            if rng.random() < write_share:
                data = rng.getrandbits(256)
                pending = (ref.command_word(True, address, tag), data)
            else:
                pending = (ref.command_word(False, address, tag), 0)
            tag = (tag + 1) & 0x7F
        if link.cycle(pending, rsp_hold=rng.random() < hold):
            write, address, request_tag = ref.command_fields(pending[0])
            if write:
                expect[address] = pending[1]
            else:
                reads.append(ref.Response(request_tag, expect.get(address, 0), False))
            pending = None
    for _ in range(4000):
        link.cycle()
        if not link.channel.window and not link.channel.training:
            break
    return expect, reads


def test_link_clean():
    rng = random.Random(20)
    link = ref.Link(ref.Channel(), ref.Phy(seed=1))
    expect, reads = traffic(link, 3000, rng)
    assert link.channel.responses == reads and len(reads) > 200
    assert link.phy.memory == expect
    assert link.channel.counters == dict.fromkeys(ref.COUNTERS, 0)
    assert link.channel.failure_causes == []


def test_link_with_errors():
    rng = random.Random(21)
    phy = ref.Phy(seed=2, corrupt=0.03, ack_error=0.02, stall=0.003)
    link = ref.Link(ref.Channel(retry_limit=15, timeout=200), phy)
    expect, reads = traffic(link, 12000, rng, hold=0.1)
    channel = link.channel
    assert not channel.failed
    assert channel.responses == reads
    assert phy.memory == expect
    causes = set(channel.failure_causes)
    assert {'check', 'error', 'timeout'} <= causes
    assert channel.failure_causes.count('timeout') <= phy.stalls
    assert channel.counters['retrains'] == len(channel.failure_causes)
    assert channel.counters['crc_errors'] > 0 and channel.counters['ack_errors'] > 0


def test_link_without_hazard_check_goes_wrong():
    rng = random.Random(21)
    phy = ref.Phy(seed=2, corrupt=0.03, ack_error=0.02, stall=0.003)
    channel = ref.Channel(retry_limit=15, timeout=200)
    channel.hazard = lambda write, address: False
    link = ref.Link(channel, phy)
    expect, reads = traffic(link, 12000, rng, hold=0.1)
    assert channel.responses != reads


def test_link_domain_resets():
    rng = random.Random(24)
    phy = ref.Phy(seed=5)
    link = ref.Link(ref.Channel(retry_limit=0), phy)
    resets = [(500, 'pclk', 6), (1200, 'rclk', 4), (1900, 'pclk', 8), (1903, 'rclk', 9)]
    expect, reads = traffic(link, 3000, rng, resets=resets)
    channel = link.channel
    assert not channel.failed
    assert channel.responses == reads and len(reads) > 200
    assert phy.memory == expect
    assert channel.counters['retrains'] == 3
    assert channel.failure_causes == ['reset'] * 4


def test_link_failed_end_to_end():
    rng = random.Random(22)
    phy = ref.Phy(seed=3, stuck=1.0)
    link = ref.Link(ref.Channel(), phy)
    link.cycle()
    assert link.channel.failed
    phy.stuck = 0.0
    for _ in range(10):
        link.cycle((read(1, 5), 0))
        link.cycle((write(1, 6), 7))
    assert link.channel.responses == [ref.Response(5, 0, True)] * 10
    assert link.channel.counters['lost_writes'] == 10
    link.channel.restart()
    expect, reads = traffic(link, 2000, rng)
    assert link.channel.responses[10:] == reads


def test_link_retry_limit_reached():
    rng = random.Random(23)
    phy = ref.Phy(seed=4, corrupt=1.0)
    link = ref.Link(ref.Channel(retry_limit=3), phy)
    traffic(link, 400, rng, write_share=0.0)
    channel = link.channel
    assert channel.failed
    assert channel.counters['retrains'] == 3
    assert any(response.error for response in channel.responses)
    assert all(response.data == 0 for response in channel.responses if response.error)


# VECTORS

def test_vector_files_current():
    for name, text in gen_vectors.files().items():
        path = os.path.join(gen_vectors.ROOT, 'tests', 'cases', name)
        with open(path) as handle:
            assert handle.read() == text, '%s is out of date, run %s' % (path, gen_vectors.COMMAND)
        assert text.startswith('// generated by %s' % gen_vectors.COMMAND)


def test_vector_files_decode():
    coder_path = os.path.join(gen_vectors.ROOT, 'tests', 'cases', gen_vectors.CODER_FILE)
    decoder_path = os.path.join(gen_vectors.ROOT, 'tests', 'cases', gen_vectors.DECODER_FILE)
    total = os.path.getsize(coder_path) + os.path.getsize(decoder_path)
    assert total < 200000

    previous = [ref.IDLE] * ref.PINS
    coder_lines = [line for line in open(coder_path) if not line.startswith('//')]
    assert len(coder_lines) >= 200
    for line in coder_lines:
        value = int(line, 16)
        burst = value & ((1 << 360) - 1)
        data = (value >> 360) & ((1 << 256) - 1)
        levels = value >> 616
        assert [(levels >> (2 * p)) & 3 for p in range(ref.PINS)] == previous
        expected, previous = ref.encode_burst(data, previous)
        assert burst == expected

    decoder_lines = [line for line in open(decoder_path) if not line.startswith('//')]
    assert len(decoder_lines) >= 200
    outcomes = set()
    for line in decoder_lines:
        value = int(line, 16)
        flags = value & 0xF
        data = (value >> 4) & ((1 << 256) - 1)
        decoded = ref.decode_burst(value >> 260)
        assert flags == decoded.group_ok[1] << 2 | decoded.group_ok[0] << 1 | decoded.ok
        if decoded.ok:
            assert data == decoded.data
        outcomes.add(flags)
    assert outcomes == {0b000, 0b010, 0b100, 0b111}


if __name__ == '__main__':
    failed = 0
    names = [name for name in sorted(globals()) if name.startswith('test_')]
    for name in names:
        try:
            globals()[name]()
            print('pass', name)
        except Exception as error:
            failed += 1
            print('FAIL', name, repr(error))
    print('%d passed, %d failed' % (len(names) - failed, failed))
    sys.exit(1 if failed else 0)
