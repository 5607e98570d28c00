"""Transaction-level model of the tps block: stimulus in, expected egress out."""

import argparse
import sys
from collections import deque

import tps_fixed as fixed

KIND_VECTOR = 0
KIND_COLUMN = 1
KIND_CONFIG = 2
KIND_CONTROL = 3

OPCODE_CLOSE = 0
OPCODE_UE_START = 1
OPCODE_UE_END = 2
OPCODE_BIST = 3

REG_ID = 0x00
REG_LANES = 0x01
REG_FORGET_SHIFT = 0x02
REG_DIAG_LOAD = 0x03
REG_STATUS = 0x04
REG_OVERRUN_COUNT = 0x05
REG_EGRESS_DROP_COUNT = 0x06
REG_PRB_DROP_COUNT = 0x07
REG_ORPHAN_COUNT = 0x08
REG_REJECT_COUNT = 0x09
REG_BIST_FAIL = 0x0A
REG_BIST_CYCLES = 0x0B
REG_BIST_CYCLES_2P = 0x0C
REG_BIST_CYCLES_1P = 0x0D
REG_REFRESH_CYCLES = 0x0E
REG_REFRESH_COUNT = 0x0F
REGISTER_COUNT = 16

ID_VALUE = 0x54505301
FORGET_SHIFT_RESET = 4
DIAG_LOAD_RESET = 512
DIAG_LOAD_MASK = (1 << 30) - 1
COUNTER_MAX = 0xFFFF

STATUS_OVERRUN = 0
STATUS_EGRESS_DROP = 1
STATUS_PRB_DROP = 2
STATUS_ORPHAN = 3
STATUS_REJECT = 4
STATUS_BIST_DONE = 5
STATUS_BIST_FAIL = 6
STATUS_REFRESH_BUSY = 7
STATUS_FACTORS_VALID = 8
STICKY_MASK = 0x1F

FIFO_WORDS = 128
EGRESS_WORDS = 32
REPORT_WORDS = 11

BIST_WORDS_2P = 128
BIST_WORDS_1P = 256
MARCH_OPERATIONS = 10
BIST_CYCLES_LIMIT = 20000
REFRESH_LIMIT = 2400
REPORT_LIMIT = 2000

# cycle estimate
INGRESS_LATENCY = 3
COLUMN_CYCLES = 9
FACTOR_LOAD_CYCLES = 20
LANE_DRAIN_CYCLES = 4
RESET_TREE_CYCLES = 8
PIN_SYNC_CYCLES = 3
PIN_QUIET_CYCLES = 16
BIST_RUN_CYCLES = BIST_WORDS_1P * MARCH_OPERATIONS + 12
REFRESH_NOMINAL = 1000
REPORT_NOMINAL = 200
REPORT_EARLIEST = 10
TOKEN_EARLIEST = 2
TOKEN_LATEST = 100
ABORT_LATEST = 4000

# a close or UE start this close to the last executed close finds its
# refresh running, and this far after it finds the refresh done
OVERRUN_WINDOW = 300
SETTLED_WINDOW = 3000

# out_ready is taken as unknown this long either side of a policy change
POLICY_MARGIN = 64

# with out_ready high the queue holds at most two reports and a readback
STEADY_WORDS = 23


class AmbiguousCase(Exception):
    pass


class CaseError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def make_tag(kind, bits=0):
    return (kind << 14) | bits


def make_word(tag, data=0):
    return (tag << 176) | data


def header_word(ident, first, count, malformed=False, aborted=False, identity=False, floored=False):
    word = ident & 0xFFFF
    word |= (count & 0x1FF) << 39
    word |= (first & 0x1FF) << 48
    word |= int(floored) << 58
    word |= int(identity) << 59
    word |= int(aborted) << 60
    word |= int(malformed) << 61
    return word


def body_word(index, empty=False, floored=False, identity=False, rank=1, tpmi=0, count=0, score=0):
    word = 1 << 62
    word |= index << 58
    if empty:
        return word | (1 << 57)
    word |= int(floored) << 56
    word |= int(identity) << 55
    word |= (rank - 1) << 54
    word |= tpmi << 49
    word |= (count & 0x1FF) << 32
    word |= score & 0xFFFFFFFF
    return word


def expected_columns(first, count):
    order = []
    last = first + count - 1
    for subband in range(fixed.subband_of(first), fixed.subband_of(last) + 1):
        low, high = fixed.subband_range(subband)
        prbs = range(max(low, first), min(high, last) + 1)
        for port in range(fixed.PORTS_UE):
            for prb in prbs:
                order.append((prb, port))
    return order


def bank_factors(factors):
    return fixed.unpack_factor_words(fixed.pack_factor_words(factors))


class Refresh:
    def __init__(self, executed, bank, factors, bank_was_newest):
        self.executed = executed
        self.bank = bank
        self.factors = factors
        self.bank_was_newest = bank_was_newest


class Ue:
    def __init__(self, ident, first, count, factors, identity, bank):
        self.ident = ident
        self.first = first
        self.count = count
        self.factors = factors
        self.identity = identity
        self.bank = bank
        self.expected = expected_columns(first, count)
        self.position = 0
        self.malformed = False
        self.grams = {}
        self.whitened = {}
        self.last_accepted = 0

    def complete(self):
        return self.position == len(self.expected)


class Item:
    def __init__(self, lines, words, lower, upper):
        self.lines = lines
        self.words = words
        self.lower = lower
        self.upper = upper
        self.dropped = False


class Deferred:
    def __init__(self, address, value, time):
        self.address = address
        self.value = value
        self.time = time


class Model:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.per_lane = fixed.entries_per_lane(lanes)
        self.macros = 2 * lanes + 7
        self.sweep_cycles = self.per_lane * fixed.SUBBANDS
        self.policy = 1
        self.now = 0
        self.line_number = 0
        self.ended = False
        self.reset_all()
        self.ready_at = self.now + self.sweep_cycles + RESET_TREE_CYCLES

    # state

    def reset_all(self):
        self.forget_shift = FORGET_SHIFT_RESET
        self.diag_load = DIAG_LOAD_RESET
        self.counters = {name: 0 for name in ("overrun", "prb_drop", "orphan", "reject")}
        self.sticky = 0
        self.bist_done = False
        self.bist_fail = 0
        self.bist_cycles = None
        self.bist_cycles_2p = 0
        self.bist_cycles_1p = 0
        self.refresh_count = 0
        self.refresh_cycles_known = False
        self.fifo = deque(maxlen=FIFO_WORDS)
        self.busy_until = self.now
        self.held_until = None
        self.pin_quiet_until = None
        self.whiten_idle_at = self.now
        self.items = []
        self.policy_changes = [(self.now, self.policy)]
        self.status_clears = []
        self.deferred = []
        self.reset_datapath()

    def reset_datapath(self):
        self.live = [[(0, 0)] * fixed.ENTRIES for _ in range(fixed.SUBBANDS)]
        self.bank_complete = [False, False]
        self.bank_newest = 0
        self.bank_contents = [None, None]
        self.refresh = None
        self.ue = None

    def count(self, name, status_bit):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)
        self.sticky |= 1 << status_bit

    # factor banks

    def newest_complete(self):
        if self.bank_complete[self.bank_newest]:
            return self.bank_newest
        other = 1 - self.bank_newest
        if self.bank_complete[other]:
            return other
        return None

    def refresh_done(self, time, reason):
        if self.refresh is None:
            return True
        gap = time - self.refresh.executed
        if gap < OVERRUN_WINDOW:
            return False
        if gap > SETTLED_WINDOW:
            self.finish_refresh()
            return True
        raise AmbiguousCase(
            f"{reason} {gap} cycles after the close executed at cycle {self.refresh.executed}")

    def finish_refresh(self):
        refresh = self.refresh
        self.bank_contents[refresh.bank] = refresh.factors
        self.bank_complete[refresh.bank] = True
        self.bank_newest = refresh.bank
        self.refresh_count = min(COUNTER_MAX, self.refresh_count + 1)
        self.refresh_cycles_known = True
        self.refresh = None

    # ingress timing

    def accept(self):
        time = max(self.now, self.ready_at)
        if self.held_until is not None and self.now == self.held_until:
            time = self.now
        self.held_until = None
        if self.pin_quiet_until is not None and self.now < self.pin_quiet_until:
            raise AmbiguousCase(f"word presented at cycle {self.now}, too soon after the bist_start pin")
        self.pin_quiet_until = None
        if len(self.fifo) == FIFO_WORDS:
            time = max(time, self.fifo[0])
        self.now = time + 1
        return time

    def dispatch_start(self, accepted):
        start = max(accepted + INGRESS_LATENCY, self.busy_until)
        self.fifo.append(start)
        return start

    # egress

    def offer(self, lines, words, lower, upper):
        if self.items:
            lower = max(lower, self.items[-1].lower)
            upper = max(upper, self.items[-1].upper)
        self.items.append(Item(lines, words, lower, upper))

    def offer_header_only(self, ue, start, malformed=False, aborted=False, upper=None):
        word = header_word(ue.ident, ue.first, ue.count, malformed=malformed, aborted=aborted)
        latest = start + TOKEN_LATEST if upper is None else upper
        self.offer([f"X {word:016x}"], 1, start + TOKEN_EARLIEST, latest)

    def offer_report(self, ue, start):
        words = self.report_words(ue)
        lower = start + REPORT_EARLIEST
        upper = max(ue.last_accepted + REPORT_LIMIT, start + REPORT_NOMINAL)
        self.offer([f"X {word:016x}" for word in words], REPORT_WORDS, lower, upper)
        self.whiten_idle_at = max(self.whiten_idle_at, start + REPORT_NOMINAL)

    def offer_readback(self, address, value, start):
        lower = start + TOKEN_EARLIEST
        upper = start + TOKEN_LATEST
        if isinstance(value, Deferred):
            self.deferred.append((len(self.items), value))
            self.offer([None], 1, lower, upper)
        elif isinstance(value, tuple):
            low, high = value
            self.offer([f"B {address:02x} {low:08x} {high:08x}"], 1, lower, upper)
        else:
            self.offer([f"C {address:02x} {value:08x}"], 1, lower, upper)

    # report

    def report_words(self, ue):
        floored_any = False
        bodies = []
        wide_sum = fixed.empty_gram()
        for subband in range(fixed.SUBBANDS):
            low, high = fixed.subband_range(subband)
            received = max(0, min(high, ue.first + ue.count - 1) - max(low, ue.first) + 1)
            if received == 0:
                bodies.append(body_word(subband, empty=True))
                continue
            gram = ue.grams[subband]
            for key, parts in gram.items():
                wide_sum[key][0] += parts[0]
                wide_sum[key][1] += parts[1]
            floored = any(pivot[2] for pivot in ue.factors[subband]["pivots"])
            floored_any |= floored
            rank, tpmi, score = fixed.best_tpmi(fixed.normalize_gram(gram, received))
            bodies.append(body_word(subband, floored=floored, identity=ue.identity, rank=rank, tpmi=tpmi,
                                    count=received, score=fixed.report_score(score)))
        rank, tpmi, score = fixed.best_tpmi(fixed.normalize_gram(wide_sum, ue.count))
        bodies.append(body_word(9, floored=floored_any, identity=ue.identity, rank=rank, tpmi=tpmi,
                                count=ue.count, score=fixed.report_score(score)))
        header = header_word(ue.ident, ue.first, ue.count, identity=ue.identity, floored=floored_any)
        return [header] + bodies

    # packets

    def word(self, value):
        accepted = self.accept()
        tag = value >> 176
        data = value & ((1 << 176) - 1)
        kind = field(tag, 14, 2)
        if kind == KIND_CONTROL and field(tag, 11, 3) == OPCODE_BIST:
            self.bist_run(accepted + INGRESS_LATENCY)
            self.held_until = accepted + 1
            return
        start = self.dispatch_start(accepted)
        if kind == KIND_VECTOR:
            cost = self.vector(tag, data)
        elif kind == KIND_COLUMN:
            cost = self.column(tag, data, accepted, start)
        elif kind == KIND_CONFIG:
            cost = self.config(tag, data, start)
        else:
            cost = self.control(tag, data, start)
        self.busy_until = start + cost

    def vector(self, tag, data):
        prb = field(tag, 0, 9)
        if prb > fixed.PRB_LAST:
            self.count("prb_drop", STATUS_PRB_DROP)
            return 1
        values = fixed.unpack_iq(data)
        entries = self.live[fixed.subband_of(prb)]
        for entry in range(fixed.ENTRIES):
            entries[entry] = fixed.lane_update(entries[entry], values, entry, self.forget_shift)
        return self.per_lane

    def column(self, tag, data, accepted, start):
        prb = field(tag, 0, 9)
        port = field(tag, 9, 2)
        ue = self.ue
        if prb > fixed.PRB_LAST:
            self.count("prb_drop", STATUS_PRB_DROP)
            return 1
        if ue is None:
            self.count("orphan", STATUS_ORPHAN)
            return 1
        if ue.malformed:
            return 1
        if ue.complete() or ue.expected[ue.position] != (prb, port):
            ue.malformed = True
            return 1
        subband = fixed.subband_of(prb)
        cost = COLUMN_CYCLES
        if subband not in ue.grams:
            ue.grams[subband] = fixed.empty_gram()
            cost += FACTOR_LOAD_CYCLES
        whitened = fixed.whiten_column(fixed.unpack_iq(data), ue.factors[subband])
        stored = [ue.whitened[(prb, earlier)] for earlier in range(port)]
        fixed.gram_add_column(ue.grams[subband], stored, port, whitened)
        if port < fixed.PORTS_UE - 1:
            ue.whitened[(prb, port)] = whitened
        ue.position += 1
        ue.last_accepted = accepted
        self.whiten_idle_at = max(self.whiten_idle_at, start + REPORT_NOMINAL)
        return cost

    def config(self, tag, data, start):
        address = field(tag, 0, 8)
        if field(tag, 13, 1):
            self.offer_readback(address, self.read_register(address, start), start)
            return 1
        value = data & 0xFFFFFFFF
        if address == REG_FORGET_SHIFT:
            self.forget_shift = value & 0xF
        elif address == REG_DIAG_LOAD:
            self.diag_load = value & DIAG_LOAD_MASK
        elif address == REG_STATUS:
            self.sticky &= ~(value & STICKY_MASK)
            if value & (1 << STATUS_EGRESS_DROP):
                self.status_clears.append(start)
        return 1

    def control(self, tag, data, start):
        opcode = field(tag, 11, 3)
        if opcode == OPCODE_CLOSE:
            return self.close(start)
        if opcode == OPCODE_UE_START:
            return self.ue_start(data, start)
        if opcode == OPCODE_UE_END:
            return self.ue_end(start)
        return 1

    def close(self, start):
        if not self.refresh_done(start, "close"):
            self.count("overrun", STATUS_OVERRUN)
            return 1
        # a malformed UE counts as using no bank
        if self.ue is not None and not self.ue.malformed and self.ue.bank is not None:
            bank = 1 - self.ue.bank
        else:
            bank = 1 - self.bank_newest
        bank_was_newest = self.newest_complete() == bank
        self.bank_complete[bank] = False
        factors = [bank_factors(fixed.factor_subband(self.live[subband], self.diag_load))
                   for subband in range(fixed.SUBBANDS)]
        self.refresh = Refresh(start, bank, factors, bank_was_newest)
        return self.per_lane + LANE_DRAIN_CYCLES + self.sweep_cycles

    def ue_start(self, data, start):
        ident = field(data, 0, 16)
        first = field(data, 16, 9)
        count = field(data, 25, 9)
        if count < fixed.UE_MIN_PRBS or count > fixed.UE_MAX_PRBS or first + count > fixed.PRB_COUNT:
            if self.ue is not None:
                self.offer_header_only(self.ue, start, malformed=True)
                self.ue = None
            self.count("reject", STATUS_REJECT)
            return 1
        if self.ue is not None:
            self.offer_header_only(self.ue, start, malformed=True)
            self.ue = None
        if not self.refresh_done(start, "UE start") and self.refresh.bank_was_newest:
            raise AmbiguousCase(f"UE start at cycle {start} while its newest bank is being rewritten")
        bank = self.newest_complete()
        if bank is None:
            factors = [fixed.identity_factors()] * fixed.SUBBANDS
        else:
            factors = self.bank_contents[bank]
        self.ue = Ue(ident, first, count, factors, bank is None, bank)
        return 1

    def ue_end(self, start):
        ue = self.ue
        if ue is None:
            self.count("orphan", STATUS_ORPHAN)
            return 1
        if ue.malformed or not ue.complete():
            self.offer_header_only(ue, start, malformed=True)
        else:
            self.offer_report(ue, start)
        self.ue = None
        return 1

    def bist_run(self, start):
        begin = max(start, self.busy_until, self.whiten_idle_at)
        if self.refresh is not None:
            begin = max(begin, self.refresh.executed + REFRESH_NOMINAL)
            self.finish_refresh()
        if self.ue is not None:
            self.offer_header_only(self.ue, start, malformed=self.ue.malformed, aborted=True,
                                   upper=start + ABORT_LATEST)
        self.reset_datapath()
        self.bist_done = True
        self.bist_fail = 0
        self.bist_cycles = (BIST_WORDS_1P * MARCH_OPERATIONS, BIST_CYCLES_LIMIT)
        self.bist_cycles_2p = BIST_WORDS_2P * MARCH_OPERATIONS
        self.bist_cycles_1p = BIST_WORDS_1P * MARCH_OPERATIONS
        self.busy_until = begin + BIST_RUN_CYCLES + self.sweep_cycles
        self.ready_at = self.busy_until
        self.whiten_idle_at = self.busy_until

    def pin(self, cycles):
        if self.now < self.ready_at:
            raise CaseError(f"bist_start pulsed at cycle {self.now} while a run or a reset is in progress")
        start = self.now + PIN_SYNC_CYCLES
        self.now += cycles
        self.bist_run(start)
        self.pin_quiet_until = start + PIN_QUIET_CYCLES

    def reset(self, cycles):
        self.now += cycles
        self.reset_all()
        self.ready_at = self.now + RESET_TREE_CYCLES + self.sweep_cycles

    # registers

    def read_register(self, address, time):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_LANES:
            return self.lanes
        if address == REG_FORGET_SHIFT:
            return self.forget_shift
        if address == REG_DIAG_LOAD:
            return self.diag_load
        if address == REG_STATUS:
            done = self.refresh_done(time, "STATUS read")
            value = self.sticky & ~(1 << STATUS_EGRESS_DROP)
            value |= int(self.bist_done) << STATUS_BIST_DONE
            value |= int(self.bist_fail != 0) << STATUS_BIST_FAIL
            value |= int(not done) << STATUS_REFRESH_BUSY
            value |= int(any(self.bank_complete)) << STATUS_FACTORS_VALID
            return Deferred(address, value, time)
        if address == REG_OVERRUN_COUNT:
            return self.counters["overrun"]
        if address == REG_EGRESS_DROP_COUNT:
            return Deferred(address, 0, time)
        if address == REG_PRB_DROP_COUNT:
            return self.counters["prb_drop"]
        if address == REG_ORPHAN_COUNT:
            return self.counters["orphan"]
        if address == REG_REJECT_COUNT:
            return self.counters["reject"]
        if address == REG_BIST_FAIL:
            return self.bist_fail
        if address == REG_BIST_CYCLES:
            return 0 if self.bist_cycles is None else self.bist_cycles
        if address == REG_BIST_CYCLES_2P:
            return self.bist_cycles_2p
        if address == REG_BIST_CYCLES_1P:
            return self.bist_cycles_1p
        if address == REG_REFRESH_CYCLES:
            self.refresh_done(time, "REFRESH_CYCLES read")
            return (self.sweep_cycles, REFRESH_LIMIT) if self.refresh_cycles_known else 0
        if address == REG_REFRESH_COUNT:
            self.refresh_done(time, "REFRESH_COUNT read")
            return self.refresh_count
        return 0

    # egress queue

    def policy_over(self, begin, end):
        """The out_ready policy that surely holds over [begin, end), or None."""
        policies = set()
        changes = self.policy_changes
        for index, (time, policy) in enumerate(changes):
            low = time - POLICY_MARGIN if index else None
            high = changes[index + 1][0] + POLICY_MARGIN if index + 1 < len(changes) else None
            if (low is None or low < end) and (high is None or high > begin):
                policies.add(policy)
        return policies.pop() if len(policies) == 1 else None

    def drain(self, begin, end):
        """Words the queue surely drains and may drain over [begin, end)."""
        if end <= begin:
            return 0, 0
        points = {begin, end}
        for time, _ in self.policy_changes[1:]:
            for edge in (time - POLICY_MARGIN, time + POLICY_MARGIN):
                if begin < edge < end:
                    points.add(edge)
        points = sorted(points)
        least = 0
        most = 0
        for low, high in zip(points, points[1:]):
            policy = self.policy_over(low, high)
            if policy == 1:
                least += high - low
            if policy != 0:
                most += high - low
        return least, most

    def resolve_egress(self):
        base = self.policy_changes[0][0]
        lowest = 0
        highest = 0
        steady = False
        drops = []
        for item in self.items:
            high = max(0, highest - self.drain(base, item.lower)[0])
            low = max(0, lowest - self.drain(base, item.upper)[1])
            window = self.policy_over(item.lower, item.upper + 1)
            settled = high == 0 or (steady and self.policy_over(base, item.upper + 1) == 1)
            if window == 1 and settled:
                steady = True
                base = item.upper
                lowest = 0
                highest = STEADY_WORDS
            elif EGRESS_WORDS - high >= item.words:
                steady = False
                base = item.upper
                lowest = low + item.words
                highest = high + item.words
            elif EGRESS_WORDS - low < item.words:
                steady = False
                item.dropped = True
                drops.append((item.lower, item.upper))
            else:
                raise AmbiguousCase(
                    f"egress item offered between cycles {item.lower} and {item.upper} "
                    f"finds between {EGRESS_WORDS - high} and {EGRESS_WORDS - low} words free")
        return drops

    def drops_before(self, drops, time, reason):
        count = 0
        for lower, upper in drops:
            if lower <= time <= upper:
                raise AmbiguousCase(f"{reason} at cycle {time} meets an egress drop between {lower} and {upper}")
            if upper < time:
                count += 1
        return count

    def egress_drop_status(self, drops, time):
        clears = [clear for clear in self.status_clears if clear < time]
        last_clear = clears[-1] if clears else None
        for lower, upper in drops:
            if last_clear is not None and lower <= last_clear <= upper:
                raise AmbiguousCase(f"STATUS clear at cycle {last_clear} meets an egress drop")
        recent = [(lower, upper) for lower, upper in drops if last_clear is None or lower > last_clear]
        return self.drops_before(recent, time, "STATUS read") > 0

    def expected(self):
        drops = self.resolve_egress()
        for index, deferred in self.deferred:
            if deferred.address == REG_EGRESS_DROP_COUNT:
                value = min(COUNTER_MAX, self.drops_before(drops, deferred.time, "EGRESS_DROP_COUNT read"))
            else:
                value = deferred.value
                value |= int(self.egress_drop_status(drops, deferred.time)) << STATUS_EGRESS_DROP
            self.items[index].lines = [f"C {deferred.address:02x} {value:08x}"]
        lines = []
        for item in self.items:
            if not item.dropped:
                lines.extend(item.lines)
        return lines

    # stimulus

    def feed(self, line):
        self.line_number += 1
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            return
        if self.ended:
            raise CaseError(f"line {self.line_number}: command after E")
        try:
            self.command(fields)
        except AmbiguousCase as error:
            raise AmbiguousCase(f"line {self.line_number}: {error}") from None
        except (CaseError, ValueError, IndexError) as error:
            raise CaseError(f"line {self.line_number}: {error}") from None

    def command(self, fields):
        command = fields[0]
        if command == "W":
            if len(fields[1]) != 48:
                raise CaseError("W needs 48 hex digits")
            self.word(int(fields[1], 16))
        elif command == "G":
            self.now += int(fields[1])
        elif command == "P":
            self.pin(int(fields[1]))
        elif command == "R":
            self.reset(int(fields[1]))
        elif command == "O":
            policy = int(fields[1])
            if policy not in (0, 1, 2):
                raise CaseError("O takes 0, 1 or 2")
            if policy != self.policy:
                self.policy = policy
                self.policy_changes.append((self.now, policy))
        elif command == "M":
            if len(fields) != 2:
                raise CaseError("M takes one name")
        elif command == "E":
            self.ended = True
        else:
            raise CaseError(f"unknown command {command}")

    def finish(self):
        if not self.ended:
            raise CaseError("stimulus has no E")
        return self.expected()

    def run(self, lines):
        for line in lines:
            self.feed(line)
        return self.finish()

    # estimate queries for case writers

    def next_dispatch(self):
        return max(max(self.now, self.ready_at) + INGRESS_LATENCY, self.busy_until)

    def refresh_age(self):
        """Cycles from the running refresh's close to the next dispatch, or None."""
        if self.refresh is None:
            return None
        return self.next_dispatch() - self.refresh.executed


def main():
    parser = argparse.ArgumentParser(description="expected egress of a tps stimulus")
    parser.add_argument("stimulus")
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()
    with open(arguments.stimulus) as handle:
        lines = handle.read().splitlines()
    for line in Model(arguments.lanes).run(lines):
        print(line)


if __name__ == "__main__":
    sys.exit(main())
