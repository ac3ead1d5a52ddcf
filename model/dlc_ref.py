import random
from collections import deque, namedtuple
from itertools import product

# LINE FORMAT

PINS = 18
GROUP_PINS = 9
DQ_PINS = 8
DBI = 8
UIS = 10
WORD_UIS = 8
BURST_BITS = 360
WORD_BITS = 288
DATA_BITS = 256
GROUP_BITS = 128
IDLE = 1

GRAY = (0b00, 0b01, 0b11, 0b10)
LEVEL_OF_GRAY = (0, 1, 3, 2)

POLYNOMIAL = 0x1D
OLD_POLYNOMIAL = 0x07
CRC_INIT = 0xFF


def mirror(symbols):
    return tuple(3 - s for s in symbols)


def maximum_step(a, b):
    return a + b == 3 and a in (0, 3)


def legal(symbols):
    return not any(maximum_step(a, b) for a, b in zip(symbols, symbols[1:]))


def base4(symbols):
    value = 0
    for s in symbols:
        value = value * 4 + s
    return value


# CODE WORDS

def build_words7():
    words = sorted((w for w in product(range(4), repeat=4) if legal(w)), key=base4)
    inner = [w for w in words if w[0] in (1, 2)]
    outer = [w for w in words if w[0] == 0]
    assert len(inner) == 100 and len(outer) == 39
    return tuple(inner + outer[:28])


WORDS7 = build_words7()
WORD7_VALUES = {word: value for value, word in enumerate(WORDS7)}
WORDS3 = tuple((1 + (value >> 2), value & 3) for value in range(8))
WORD3_VALUES = {word: value for value, word in enumerate(WORDS3)}


def decode_word7(symbols):
    symbols = tuple(symbols)
    if symbols[0] == 3:
        symbols = mirror(symbols)
    return WORD7_VALUES.get(symbols)


def decode_word3(symbols):
    return WORD3_VALUES.get(tuple(symbols))


# CRC

def crc8(data, width=GROUP_BITS, polynomial=POLYNOMIAL, init=CRC_INIT):
    crc = init
    for i in reversed(range(width)):
        feedback = ((crc >> 7) ^ (data >> i)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= polynomial
    return crc


# INFORMATION BITS

def dq_info(data, crc, pin):
    return (data >> (16 * pin)) & 0xFFFF | ((crc >> pin) & 1) << 16


def dbi_info(flags):
    return flags | (flags & 0x3F) << 8 | (flags >> 6) << 14


def canonical(info):
    return WORDS7[info & 0x7F] + WORDS7[(info >> 7) & 0x7F] + WORDS3[(info >> 14) & 7]


def decode_pin(symbols):
    first = decode_word7(symbols[0:4])
    second = decode_word7(symbols[4:8])
    tail = decode_word3(symbols[8:10])
    if first is None or second is None or tail is None:
        return None
    return first | second << 7 | tail << 14


# CODER

def place(symbols, previous):
    symbols = list(symbols)
    for start in (0, 4):
        before = previous if start == 0 else symbols[3]
        if maximum_step(before, symbols[start]):
            symbols[start:start + 4] = mirror(symbols[start:start + 4])
    return tuple(symbols)


def invert_decision(symbols):
    return symbols.count(0) > 5


def code_group(data, previous, crc=None):
    if crc is None:
        crc = crc8(data)
    flags = 0
    pins = []
    for pin in range(DQ_PINS):
        symbols = canonical(dq_info(data, crc, pin))
        if invert_decision(symbols):
            symbols = mirror(symbols)
            flags |= 1 << pin
        pins.append(symbols)
    pins.append(canonical(dbi_info(flags)))
    return [place(symbols, before) for symbols, before in zip(pins, previous)], flags


def encode_levels(data, previous=None, crcs=(None, None)):
    previous = list(previous) if previous is not None else [IDLE] * PINS
    levels = []
    flags = []
    for group in range(2):
        part = (data >> (GROUP_BITS * group)) & ((1 << GROUP_BITS) - 1)
        pins, group_flags = code_group(part, previous[GROUP_PINS * group:GROUP_PINS * (group + 1)], crcs[group])
        levels += pins
        flags.append(group_flags)
    return levels, flags


def pack(levels):
    burst = 0
    for p, symbols in enumerate(levels):
        for u, level in enumerate(symbols):
            burst |= GRAY[level] << (20 * p + 2 * u)
    return burst


def unpack(burst):
    return [tuple(LEVEL_OF_GRAY[(burst >> (20 * p + 2 * u)) & 3] for u in range(UIS)) for p in range(PINS)]


def encode_burst(data, previous=None):
    levels, _ = encode_levels(data, previous)
    return pack(levels), [symbols[-1] for symbols in levels]


class Coder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.previous = [IDLE] * PINS

    def encode(self, data):
        burst, self.previous = encode_burst(data, self.previous)
        return burst


# DECODER

Decoded = namedtuple('Decoded', 'data ok group_ok')


# DBI info[16] is not checked, because a wrong value there changes no flag and no data bit.
def decode_group(pins):
    ok = True
    flags = 0
    dbi = decode_pin(pins[DBI])
    if dbi is None:
        ok = False
    else:
        flags = dbi & 0xFF
        copies = (dbi >> 8) & 0x3F | ((dbi >> 14) & 3) << 6
        if copies != flags:
            ok = False

    data = 0
    received = 0
    for pin in range(DQ_PINS):
        symbols = pins[pin]
        if (flags >> pin) & 1:
            symbols = mirror(symbols)
        info = decode_pin(symbols)
        if info is None:
            ok = False
            continue
        data |= (info & 0xFFFF) << (16 * pin)
        received |= ((info >> 16) & 1) << pin

    if crc8(data) != received:
        ok = False
    return data, ok


def decode_levels(levels):
    data = 0
    group_ok = []
    for group in range(2):
        part, ok = decode_group(levels[GROUP_PINS * group:GROUP_PINS * (group + 1)])
        data |= part << (GROUP_BITS * group)
        group_ok.append(ok)
    return Decoded(data, all(group_ok), tuple(group_ok))


def decode_burst(burst):
    return decode_levels(unpack(burst))


# FRAMING

def burst_columns(burst):
    columns = []
    for u in range(UIS):
        column = 0
        for p in range(PINS):
            column |= ((burst >> (20 * p + 2 * u)) & 3) << (2 * p)
        columns.append(column)
    return columns


def columns_burst(columns):
    burst = 0
    for u, column in enumerate(columns):
        for p in range(PINS):
            burst |= ((column >> (2 * p)) & 3) << (20 * p + 2 * u)
    return burst


IDLE_COLUMN = sum(GRAY[IDLE] << (2 * p) for p in range(PINS))


def columns_word(columns):
    columns = list(columns) + [IDLE_COLUMN] * (WORD_UIS - len(columns))
    word = 0
    for u, column in enumerate(columns):
        for p in range(PINS):
            word |= ((column >> (2 * p)) & 3) << (16 * p + 2 * u)
    return word


def word_columns(word):
    return [sum(((word >> (16 * p + 2 * u)) & 3) << (2 * p) for p in range(PINS)) for u in range(WORD_UIS)]


def word_levels(word):
    return [[LEVEL_OF_GRAY[(word >> (16 * p + 2 * u)) & 3] for u in range(WORD_UIS)] for p in range(PINS)]


IDLE_WORD = columns_word([])

Command = namedtuple('Command', 'write address burst')
Word = namedtuple('Word', 'data valid first command')


class Gearbox:
    def __init__(self, depth=8, start_wait=4):
        self.depth = depth
        self.start_wait = start_wait
        self.flush()

    def flush(self):
        self.fifo = deque()
        self.pending = deque()
        self.running = False
        self.wait = 0

    def push(self, command):
        if len(self.fifo) >= self.depth:
            return False
        self.fifo.append(command)
        return True

    def pop(self):
        self.wait = 0
        return self.fifo.popleft()

    def cycle(self):
        columns = []
        command = None
        first = False

        # run start
        # The wait count holds the earlier cycles of the head, so a lone write starts in its fifth cycle there.
        if not self.running and self.fifo and self.fifo[0].write:
            if len(self.fifo) >= 2 or self.wait >= self.start_wait:
                self.running = True
                first = True
            else:
                self.wait += 1

        # run words
        if self.running:
            while len(columns) < WORD_UIS:
                if not self.pending:
                    if not self.fifo or not self.fifo[0].write:
                        self.running = False
                        break
                    command = self.pop()
                    self.pending.extend(burst_columns(command.burst))
                columns.append(self.pending.popleft())

        # read command where no burst starts
        # A read that ended the run goes out in that same cycle, since no burst starts there.
        if command is None and self.fifo and not self.fifo[0].write:
            command = self.pop()

        return Word(columns_word(columns), bool(columns), first, command)


class Deframer:
    def __init__(self):
        self.columns = []

    def cycle(self, word, valid, first, status=None):
        events = []
        if first or not valid:
            self.columns = []
        if valid:
            for column in word_columns(word):
                self.columns.append(column)
                if len(self.columns) == UIS:
                    events.append(('burst', columns_burst(self.columns)))
                    self.columns = []
        if status is not None:
            events.append(('status', status))
        return events


# RETRY WINDOW AND CONTROLLER

ADDRESS_MASK = 0xFFFFFFFF
Response = namedtuple('Response', 'tag data error')


def command_word(write, address, tag=0):
    return int(bool(write)) << 39 | (tag & 0x7F) << 32 | address & ADDRESS_MASK


def command_fields(command):
    return bool((command >> 39) & 1), command & ADDRESS_MASK, (command >> 32) & 0x7F


class Entry:
    __slots__ = ('command', 'write', 'address', 'tag', 'slot', 'issued')

    def __init__(self, command, slot):
        self.command = command
        self.write, self.address, self.tag = command_fields(command)
        self.slot = slot
        self.issued = False


COUNTERS = ('crc_errors', 'ack_errors', 'retrains', 'lost_writes')
REPLAY_SLOTS = 256
DOMAINS = ('pclk', 'rclk')


class Channel:
    def __init__(self, depth=128, retry_limit=4, timeout=0x200, train_timeout=0xFFFFF):
        self.depth = depth
        self.retry_limit = retry_limit
        self.timeout = timeout
        self.train_timeout = train_timeout
        self.irq = False
        self.responses = []
        self.replay = [0] * REPLAY_SLOTS
        self.resets = set()
        self.reset()

    # rst_n. A pclk or rclk reset that is still held keeps ready low after it.
    def reset(self):
        self.window = deque()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.streak = 0
        self.failed = False
        self.training = True  # not counted in retrains
        self.reset_retrain = False
        self.reissue = 0
        self.timer = 0
        self.replay_next = 0
        self.replay_oldest = 0
        self.failure_causes = []

    # state

    @property
    def ready(self):
        return not self.training and self.reissue == 0 and not self.resets

    @property
    def listening(self):
        return not self.training and not self.failed and not self.resets

    @property
    def replay_used(self):
        return (self.replay_next - self.replay_oldest) % REPLAY_SLOTS

    @property
    def status(self):
        return int(self.failed) | int(self.training) << 1 | int(self.ready) << 2

    def count(self, name):
        self.counters[name] = min(0xFFFF, self.counters[name] + 1)

    def clear(self, name):
        self.counters[name] = 0

    # requests

    def hazard(self, write, address):
        return any(entry.write != write and entry.address == address for entry in self.window)

    # Writes taken in the failed state get no replay slot, and reads there still wait for rsp_hold.
    def offer(self, command, data=0, rsp_hold=False):
        if not self.ready:
            return False
        write, address, tag = command_fields(command)
        if self.failed:
            if write:
                self.count('lost_writes')
                return True
            if rsp_hold:
                return False
            self.responses.append(Response(tag, 0, True))
            return True
        if len(self.window) >= self.depth or (not write and rsp_hold):
            return False
        if self.hazard(write, address):
            return False
        slot = None
        if write:
            assert self.replay_used < REPLAY_SLOTS - 1, 'replay pair full'
            slot = self.replay_next
            self.replay[slot] = data
            self.replay_next = (slot + 1) % REPLAY_SLOTS
        self.window.append(Entry(command, slot))
        return True

    def issue(self):
        if not self.listening:
            return None
        for position, entry in enumerate(self.window):
            if not entry.issued:
                entry.issued = True
                if position == 0:
                    self.timer = 0
                if self.reissue:
                    self.reissue -= 1
                return entry.command, self.replay[entry.slot] if entry.write else None
        return None

    # answers

    def oldest(self):
        if self.window and self.window[0].issued:
            return self.window[0]
        return None

    def verify(self):
        entry = self.window.popleft()
        if entry.write:
            assert entry.slot == self.replay_oldest, 'replay slot freed out of order'
            self.replay_oldest = (entry.slot + 1) % REPLAY_SLOTS
        self.timer = 0
        self.streak = 0

    # An answer with no issued entry to verify is a failure like any other mismatch.
    def answer_burst(self, data, ok):
        if not self.listening:
            return 'ignored'
        if not ok:
            self.count('crc_errors')
        entry = self.oldest()
        if entry is not None and not entry.write and ok:
            self.verify()
            self.responses.append(Response(entry.tag, data, False))
            return 'verified'
        self.failure('burst' if ok else 'check')
        return 'failure'

    def answer_status(self, error):
        if not self.listening:
            return 'ignored'
        if error:
            self.count('ack_errors')
        entry = self.oldest()
        if entry is not None and entry.write and not error:
            self.verify()
            return 'verified'
        self.failure('error' if error else 'status')
        return 'failure'

    # A time-out setting of zero disables the time-out, here and in train().
    def tick(self):
        if not self.listening or self.oldest() is None:
            return
        self.timer += 1
        if self.timeout and self.timer >= self.timeout:
            self.failure('timeout')

    # failures and retraining

    # The limit is checked before a retraining starts, so a limit of zero fails the link at the
    # first failure. Only failure retrainings count in the streak.
    def failure(self, cause):
        self.failure_causes.append(cause)
        if self.streak >= self.retry_limit:
            self.enter_failed()
            return
        self.streak += 1
        self.count('retrains')
        self.stop()

    def stop(self):
        self.training = True
        self.reissue = 0
        self.timer = 0
        for entry in self.window:
            entry.issued = False

    # A pclk or rclk reset abandons any retraining in progress, and one retraining follows
    # once every reset has ended. It is counted in retrains when it starts, but neither
    # adds to the streak nor clears it. In the link-failed state a reset only holds ready
    # low while it lasts.
    def domain_reset(self, domain='pclk'):
        assert domain in DOMAINS
        self.resets.add(domain)
        if self.failed:
            return
        self.failure_causes.append('reset')
        self.reset_retrain = True
        self.stop()

    def domain_release(self, domain='pclk'):
        self.resets.discard(domain)
        if not self.resets and self.reset_retrain:
            self.reset_retrain = False
            self.count('retrains')

    # The lost writes give their replay slots back here.
    def enter_failed(self):
        for entry in self.window:
            if entry.write:
                self.count('lost_writes')
            else:
                self.responses.append(Response(entry.tag, 0, True))
        self.window.clear()
        self.replay_oldest = self.replay_next
        self.failed = True
        self.training = False
        self.reissue = 0
        self.timer = 0
        self.irq = True

    def train(self, rise, fall):
        assert self.training and not self.resets
        for wait in (rise, fall):
            if self.train_timeout and (wait is None or wait >= self.train_timeout):
                self.enter_failed()
                return False
            if wait is None:
                return False
        self.training = False
        self.reissue = len(self.window)
        return True

    def restart(self):
        if not self.failed:
            return False
        self.failed = False
        self.training = True
        self.streak = 0
        self.count('retrains')
        return True


# PHY AND LINK

def corrupt_symbol(burst, rng):
    p = rng.randrange(PINS)
    u = rng.randrange(UIS)
    shift = 20 * p + 2 * u
    level = LEVEL_OF_GRAY[(burst >> shift) & 3]
    wrong = rng.choice([x for x in range(4) if x != level])
    return burst & ~(3 << shift) | GRAY[wrong] << shift


class Phy:
    def __init__(self, seed=0, latency=24, corrupt=0.0, ack_error=0.0, stall=0.0, rise=20, fall=10, stuck=0.0):
        self.rng = random.Random(seed)
        self.latency = latency
        self.corrupt = corrupt
        self.ack_error = ack_error
        self.stall = stall
        self.rise = rise
        self.fall = fall
        self.stuck = stuck
        self.memory = {}
        self.coder = Coder()
        self.flight = deque()
        self.silent = False
        self.stalls = 0
        self.commands = []

    def command(self, now, write, address, burst=None):
        self.commands.append((write, address))
        if self.silent:
            return
        if self.rng.random() < self.stall:
            self.silent = True
            self.stalls += 1
            return
        if write:
            if self.rng.random() < self.corrupt:
                burst = corrupt_symbol(burst, self.rng)
            decoded = decode_burst(burst)
            error = not decoded.ok
            if not error and self.rng.random() < self.ack_error:
                error = True
                if self.rng.random() < 0.5:
                    self.memory[address] = self.rng.getrandbits(DATA_BITS)
            if not error:
                self.memory[address] = decoded.data
            self.flight.append((now + self.latency, 'status', error))
        else:
            burst = self.coder.encode(self.memory.get(address, 0))
            if self.rng.random() < self.corrupt:
                burst = corrupt_symbol(burst, self.rng)
            self.flight.append((now + self.latency, 'burst', burst))

    def answers(self, now):
        while self.flight and self.flight[0][0] <= now:
            _, kind, value = self.flight.popleft()
            yield kind, value

    def retrain(self):
        self.flight.clear()
        self.silent = False
        self.coder.reset()
        if self.rng.random() < self.stuck:
            return None, None
        return self.rise, self.fall


class Link:
    def __init__(self, channel, phy, issue_interval=1):
        self.channel = channel
        self.phy = phy
        self.issue_interval = issue_interval
        self.coder = Coder()
        self.now = 0

    def retrain(self):
        rise, fall = self.phy.retrain()
        self.coder.reset()
        self.channel.train(rise, fall)

    def cycle(self, request=None, rsp_hold=False):
        channel = self.channel
        if channel.training and not channel.resets:
            self.retrain()

        accepted = request is not None and channel.offer(*request, rsp_hold=rsp_hold)

        if self.now % self.issue_interval == 0:
            issued = channel.issue()
            if issued is not None:
                command, data = issued
                write, address, _ = command_fields(command)
                self.phy.command(self.now, write, address, self.coder.encode(data) if write else None)

        for kind, value in self.phy.answers(self.now):
            if kind == 'burst':
                decoded = decode_burst(value)
                channel.answer_burst(decoded.data, decoded.ok)
            else:
                channel.answer_status(value)

        channel.tick()
        self.now += 1
        return accepted
