"""Transaction-level reference model of the elephant-flow dispatcher."""

from collections import deque
from dataclasses import dataclass

ENGINES = 16
SKETCH_ROWS = 4
REORDER_ENTRIES = 256
TABLE_ENTRIES = 16
TIMEOUT_VERDICT = 15

COUNTER_MASK = 0xFFFF_FFFF
STATUS_MAX = 0xFFFF
CHARGE_MAX = 255
DECAY_PERIOD = 8

RESET_THRESHOLD = 0x0001_0000
RESET_AGE_LIMIT = 0x1000
RESET_SPREAD = 4
RESET_PROMO_CHARGE = 16
RESET_LIMIT = 8
RESET_WEIGHT = 1


def saturating_increment(value, maximum=STATUS_MAX):
    return min(value + 1, maximum)


# Hashes

def rotl8(value, amount):
    amount %= 8
    value &= 0xFF
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def row_index(flow_hash, row):
    h = flow_hash & 0xFF_FFFF
    low = h & 0xFF
    middle = (h >> 8) & 0xFF
    high = (h >> 16) & 0xFF
    return low ^ rotl8(middle, (2 * row + 1) % 8) ^ rotl8(high, (3 * row + 2) % 8)


def row_address(flow_hash, row):
    """Return (word address, half) of the flow's counter in one sketch row."""
    index = row_index(flow_hash, row)
    return index >> 1, index & 1


def default_engine(flow_hash):
    h = flow_hash & 0xFF_FFFF
    engine = 0
    for nibble in range(6):
        engine ^= (h >> (4 * nibble)) & 0xF
    return engine


# Descriptor and word packing

@dataclass(frozen=True)
class Descriptor:
    flow_hash: int
    length: int
    subflow: int
    handle: int

    def pack(self):
        return ((self.flow_hash & 0xFF_FFFF) << 40
                | (self.length & 0x3FFF) << 26
                | (self.subflow & 0x3F) << 20
                | (self.handle & 0xF_FFFF))

    @classmethod
    def unpack(cls, value):
        return cls(flow_hash=(value >> 40) & 0xFF_FFFF,
                   length=(value >> 26) & 0x3FFF,
                   subflow=(value >> 20) & 0x3F,
                   handle=value & 0xF_FFFF)


def pack_dispatch(slice_id, index, gen, handle, length, flow_hash):
    return ((slice_id & 0x7) << 61
            | (index & 0xFF) << 53
            | (gen & 1) << 52
            | (handle & 0xF_FFFF) << 32
            | (length & 0x3FFF) << 18
            | (flow_hash & 0x3_FFFF))


def dispatch_tag(word):
    return (word >> 36) & 0xFFF_FFFF


@dataclass(frozen=True)
class Tag:
    slice_id: int
    index: int
    gen: int
    handle_high: int

    @classmethod
    def unpack(cls, tag):
        return cls(slice_id=(tag >> 25) & 0x7,
                   index=(tag >> 17) & 0xFF,
                   gen=(tag >> 16) & 1,
                   handle_high=tag & 0xFFFF)


def pack_return(tag, verdict):
    return (tag & 0xFFF_FFFF) << 4 | (verdict & 0xF)


def unpack_return(value):
    return (value >> 4) & 0xFFF_FFFF, value & 0xF


def pack_promo_set(engines):
    value = 0
    for rank, engine in enumerate(engines):
        value |= (engine & 0xF) << (4 * rank)
    return value


def unpack_promo_set(value):
    return [(value >> (4 * rank)) & 0xF for rank in range(4)]


def clamp_spread(spread):
    return min(max(spread & 0x7, 1), 4)


def effective_age_limit(age_limit):
    """Cycles until a waiting head times out, or None when the timer is off."""
    age_limit &= 0xFFFF
    if age_limit == 0:
        return None
    return max(age_limit, 16)


# Count-min sketch

class CountMinSketch:
    """Four rows of 128 words, each word holding two 32-bit counters.

    A word missing from a row's dictionary has its epoch-valid flop clear and
    reads as zero.
    """

    def __init__(self):
        self.epoch = 0
        self._rows = self._empty_rows()
        self._previous_rows = self._empty_rows()

    @staticmethod
    def _empty_rows():
        return [dict() for _ in range(SKETCH_ROWS)]

    def epoch_pulse(self):
        # Keep the ending epoch's words for updates that sampled the old epoch
        # before the pulse. They still see each other through forwarding but
        # never write into the new epoch. A write-back in the pulse cycle is
        # lost as well, because the valid clear wins over the valid set.
        self._previous_rows = self._rows
        self._rows = self._empty_rows()
        self.epoch ^= 1

    def update(self, flow_hash, length, stale=False):
        """Add length to the flow's four counters and return the estimate.

        stale=True is an update whose epoch bit was sampled before the last
        pulse. Its estimate is computed against the ending epoch and its write
        is discarded.
        """
        rows = self._previous_rows if stale else self._rows
        estimate = COUNTER_MASK

        for row in range(SKETCH_ROWS):
            address, half = row_address(flow_hash, row)
            word = list(rows[row].get(address, (0, 0)))
            word[half] = (word[half] + length) & COUNTER_MASK
            rows[row][address] = tuple(word)
            estimate = min(estimate, word[half])

        return estimate

    def counter(self, row, index):
        return self._rows[row].get(index >> 1, (0, 0))[index & 1]

    def word(self, row, address):
        low, high = self._rows[row].get(address, (0, 0))
        return high << 32 | low

    def word_valid(self, row, address):
        return address in self._rows[row]


# Elephant table

@dataclass
class TableEntry:
    flow_hash: int
    engines: tuple
    count: int
    heavy: bool = True


class ElephantTable:

    def __init__(self, entries=TABLE_ENTRIES):
        if not 8 <= entries <= 32:
            raise ValueError(f"ENTRIES must be 8..32, got {entries}")
        self.slots = [None] * entries
        self.pending = None
        self.promo_refused = 0

    def find(self, flow_hash):
        for number, entry in enumerate(self.slots):
            if entry is not None and entry.flow_hash == flow_hash:
                return number
        return None

    @property
    def occupancy(self):
        return sum(entry is not None for entry in self.slots)

    @property
    def full(self):
        return all(entry is not None for entry in self.slots)

    def lookup(self, flow_hash, subflow, estimate, threshold):
        """S5 lookup and update for one descriptor. Returns its engine."""
        flow_hash &= 0xFF_FFFF
        heavy = estimate >= threshold
        number = self.find(flow_hash)

        # hit
        if number is not None:
            entry = self.slots[number]
            if heavy:
                entry.heavy = True
            return entry.engines[subflow % entry.count]

        # miss
        if heavy:
            if self.pending is None and not self.full:
                self.pending = flow_hash
            elif self.full and self.pending != flow_hash:
                self.promo_refused = saturating_increment(self.promo_refused)
        return default_engine(flow_hash)

    def promote(self, promo_set, spread):
        """Promotion on a token. Returns (promo_engines, promo_count) or None.

        A descriptor of the pending flow that is in S5 in the promotion cycle
        must be looked up before this call, because it still misses.
        """
        if self.pending is None:
            return None
        number = self.slots.index(None)
        count = clamp_spread(spread)
        self.slots[number] = TableEntry(flow_hash=self.pending,
                                        engines=tuple(unpack_promo_set(promo_set)),
                                        count=count)
        self.pending = None
        return promo_set & 0xFFFF, count

    def epoch_pulse(self):
        for number, entry in enumerate(self.slots):
            if entry is None:
                continue
            if entry.heavy:
                entry.heavy = False
            else:
                self.slots[number] = None
        self.pending = None


# Reorder buffer

@dataclass
class ReorderEntry:
    alloc: bool = False
    queued: bool = False
    out: bool = False
    done: bool = False
    verdict: int = 0
    gen: int = 0
    in_top: bool = False
    descriptor: int = 0

    @property
    def free(self):
        return not (self.alloc or self.queued or self.out)

    @property
    def quarantined(self):
        return self.out and not self.alloc


@dataclass(frozen=True)
class Release:
    index: int
    descriptor: int
    verdict: int
    timeout_action: str = None


class ReorderBuffer:
    """Reorder entries with their flops, and the slice's view of its top skid.

    Positions are kept as unbounded counters, so an index is the position
    modulo 256 and tail - head is at most 256.
    """

    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.entries = [ReorderEntry() for _ in range(REORDER_ENTRIES)]
        self.age_limit = RESET_AGE_LIMIT
        self.age = 0
        self._head = 0
        self._tail = 0
        self._in_top = deque()

        self.timeouts = 0
        self.return_drops = 0
        self.late_returns = 0
        self.badtag = 0
        self.badtag_valid = False

    # occupancy
    @property
    def occupancy(self):
        return sum(entry.alloc for entry in self.entries)

    @property
    def quarantined_count(self):
        return sum(entry.quarantined for entry in self.entries)

    @property
    def head_index(self):
        self._settle_head()
        return self._head % REORDER_ENTRIES if self._head < self._tail else None

    def _advance_head(self):
        self._head += 1
        self.age = 0

    def _settle_head(self):
        while self._head < self._tail and not self.entries[self._head % REORDER_ENTRIES].alloc:
            self._advance_head()

    # allocation
    def allocate(self, descriptor):
        """Allocate the tail entry. Returns (index, gen) or None when none is free."""
        while self._tail - self._head < REORDER_ENTRIES:
            index = self._tail % REORDER_ENTRIES
            entry = self.entries[index]
            if entry.quarantined:
                self._tail += 1
                continue
            if not entry.free:
                return None

            entry.alloc = True
            entry.queued = True
            entry.done = False
            entry.in_top = False
            entry.gen ^= 1
            entry.descriptor = descriptor
            self._tail += 1
            return index, entry.gen
        return None

    # dispatch handshake
    def hand_over(self, index):
        """The slice's word for this entry was accepted into the top skid."""
        entry = self.entries[index]
        if not (entry.alloc and entry.queued) or entry.in_top:
            raise ValueError(f"entry {index} has no word waiting in the slice")
        entry.in_top = True
        self._in_top.append(index)

    def grant(self):
        """disp_grant: the oldest word in the top went to its engine."""
        index = self._in_top.popleft()
        entry = self.entries[index]
        entry.queued = False
        entry.in_top = False
        entry.out = True
        return index

    def drop(self):
        """disp_drop: the top removed the oldest word after a cancel."""
        index = self._in_top.popleft()
        entry = self.entries[index]
        if entry.alloc:
            raise ValueError(f"drop of entry {index}, which has no cancel pending")
        entry.queued = False
        entry.in_top = False
        return index

    @property
    def words_in_top(self):
        return list(self._in_top)

    # engine returns
    def receive(self, return_data):
        """Check one engine return. Returns 'done', 'late' or 'dropped'."""
        tag, verdict = unpack_return(return_data)
        fields = Tag.unpack(tag)
        entry = self.entries[fields.index]

        if fields.slice_id == self.slice_id and entry.out and entry.gen == fields.gen:
            entry.out = False
            if entry.alloc:
                entry.done = True
                entry.verdict = verdict
                return "done"
            self.late_returns = saturating_increment(self.late_returns)
            return "late"

        self.return_drops = saturating_increment(self.return_drops)
        self.badtag = tag
        self.badtag_valid = True
        return "dropped"

    # release
    def release(self):
        """Release every done entry at the head, in order."""
        released = []
        self._settle_head()
        while self._head < self._tail:
            index = self._head % REORDER_ENTRIES
            entry = self.entries[index]
            if not entry.done:
                break
            entry.alloc = False
            entry.done = False
            released.append(Release(index, entry.descriptor, entry.verdict))
            self._advance_head()
            self._settle_head()
        return released

    def tick(self, cycles=1):
        """Advance the head-age timer, releasing done heads and timed-out ones."""
        released = []
        for _ in range(cycles):
            released += self.release()
            if self._head == self._tail:
                continue

            self.age += 1
            limit = effective_age_limit(self.age_limit)
            if limit is not None and self.age >= limit:
                released.append(self._time_out())
        return released

    def _time_out(self):
        index = self._head % REORDER_ENTRIES
        entry = self.entries[index]
        entry.alloc = False
        self.timeouts = saturating_increment(self.timeouts)

        if entry.out:
            action = "quarantine"
        elif entry.in_top:
            action = "cancel"
        else:
            action = "remove"
            entry.queued = False

        self._advance_head()
        self._settle_head()
        return Release(index, entry.descriptor, TIMEOUT_VERDICT, action)

    def flush(self):
        for entry in self.entries:
            if entry.quarantined:
                entry.out = False

    def core_reset(self):
        """A core reset alone: every entry and count is cleared, and each entry keeps its gen."""
        gens = [entry.gen for entry in self.entries]
        self.__init__(self.slice_id)
        for entry, gen in zip(self.entries, gens):
            entry.gen = gen

    def cold_reset(self):
        """Both resets at once, as at power-up: the gens restart at 0 as well."""
        self.__init__(self.slice_id)


# Slice

@dataclass(frozen=True)
class Dispatch:
    engine: int
    word: int
    estimate: int
    index: int
    gen: int


class DispatcherSlice:
    """One slice at transaction level: intake, sketch, table and reorder buffer."""

    def __init__(self, slice_id, entries=TABLE_ENTRIES):
        self.slice_id = slice_id
        self.sketch = CountMinSketch()
        self.table = ElephantTable(entries)
        self.reorder = ReorderBuffer(slice_id)
        self.threshold = RESET_THRESHOLD
        self.spread = RESET_SPREAD

    @property
    def age_limit(self):
        return self.reorder.age_limit

    @age_limit.setter
    def age_limit(self, value):
        self.reorder.age_limit = value & 0xFFFF

    def accept(self, descriptor_word, stale=False):
        """Take one ingress descriptor through S0..S5. None when no reorder entry is free."""
        allocation = self.reorder.allocate(descriptor_word)
        if allocation is None:
            return None
        index, gen = allocation

        fields = Descriptor.unpack(descriptor_word)
        estimate = self.sketch.update(fields.flow_hash, fields.length, stale=stale)
        engine = self.table.lookup(fields.flow_hash, fields.subflow, estimate, self.threshold)
        word = pack_dispatch(self.slice_id, index, gen, fields.handle, fields.length, fields.flow_hash)
        return Dispatch(engine, word, estimate, index, gen)

    def promote(self, promo_set):
        return self.table.promote(promo_set, self.spread)

    def epoch_pulse(self):
        self.sketch.epoch_pulse()
        self.table.epoch_pulse()

    # status port
    def status(self, select):
        reorder = self.reorder
        if select == 0:
            return reorder.timeouts << 16 | reorder.return_drops
        if select == 1:
            return reorder.late_returns << 16 | self.table.promo_refused
        if select == 2:
            return int(reorder.badtag_valid) << 31 | reorder.badtag
        return (self.table.occupancy << 18
                | reorder.quarantined_count << 9
                | reorder.occupancy)

    def clear_status(self, bits):
        if bits & 0x01:
            self.reorder.return_drops = 0
        if bits & 0x02:
            self.reorder.timeouts = 0
        if bits & 0x04:
            self.table.promo_refused = 0
        if bits & 0x08:
            self.reorder.late_returns = 0
        if bits & 0x10:
            self.reorder.badtag_valid = False


# Top credit accounting and ranking

class EngineCredits:
    """Outstanding counts, deficits and the four-lightest selection of the top."""

    def __init__(self):
        self.outstanding = [0] * ENGINES
        self.limit = [RESET_LIMIT] * ENGINES
        self.weight = [RESET_WEIGHT] * ENGINES
        self.charge = [0] * ENGINES
        self.promo_charge = RESET_PROMO_CHARGE
        self.credit_drops = 0
        self.cycle = 0

    def configure(self, engine, eng_cfg):
        self.limit[engine] = eng_cfg & 0xFF
        self.weight[engine] = (eng_cfg >> 8) & 0xF

    def can_grant(self, engine):
        return self.outstanding[engine] < self.limit[engine]

    def deficit(self, engine):
        return (self.outstanding[engine] * self.weight[engine] + self.charge[engine]) & 0x1FFF

    def eng_stat(self, engine):
        return self.deficit(engine) << 8 | self.outstanding[engine]

    def lightest(self):
        ranking = sorted(range(ENGINES), key=lambda engine: (self.deficit(engine), engine))
        return ranking[:4]

    def promo_set(self):
        return pack_promo_set(self.lightest())

    def step(self, grants=(), credits=(), promotions=()):
        """One clk cycle.

        grants and credits are engine numbers, at most one of each per engine.
        promotions are (promo_engines, promo_count) pairs reported by slices.
        """
        for engine in grants:
            if not self.can_grant(engine):
                raise ValueError(f"grant to engine {engine} at outstanding {self.outstanding[engine]}")

        # A credit is checked against the count before this cycle's grant,
        # because the word granted now has not reached the engine yet.
        for engine in credits:
            if self.outstanding[engine] == 0:
                self.credit_drops = saturating_increment(self.credit_drops)
            else:
                self.outstanding[engine] -= 1
        for engine in grants:
            self.outstanding[engine] += 1

        # charge decay, then new charges
        self.cycle += 1
        if self.cycle % DECAY_PERIOD == 0:
            self.charge = [max(charge - 1, 0) for charge in self.charge]
        for promo_engines, promo_count in promotions:
            for engine in unpack_promo_set(promo_engines)[:promo_count]:
                self.charge[engine] = min(self.charge[engine] + self.promo_charge, CHARGE_MAX)
