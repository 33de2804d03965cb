"""Transaction-level reference model of the Constance-QB book."""

from collections import deque
from dataclasses import dataclass, field

ROWS = 512
TIERS = 4
PORTS = 4
BUCKETS = 64
MAX_ENTRIES = 8
UPDATE_QUEUE_DEPTH = 4
TOB_BUFFER_DEPTH = 2
ID_VALUE = 0x5142_0001

CAUSE_QUOTE = 0
CAUSE_EVICTION = 1
CAUSE_PARITY = 2
CAUSE_CONFLATED = 3

# bank counter offsets
INSERTS = 0
WITHDRAWALS = 1
DROPPED_WORST = 2
EVICTIONS = 3
PARITY_DROPS = 4
LATE_BUCKETS = 5
TOB_STALLS = 6
BANK_COUNTERS = 7

# register map
REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_TICK_COUNT = 0x003
REG_CONFIG = 0x004
REG_PORT_BASE = 0x010
REG_BANK_BASE = 0x040

# formats, msb first
QUOTE_FIELDS = (
    ("price", 95, 64),
    ("size", 63, 48),
    ("instrument", 47, 40),
    ("side", 39, 39),
    ("tier", 38, 37),
    ("dealer", 36, 31),
    ("lifetime", 30, 25),
    ("firm", 24, 24),
    ("origin", 23, 0),
)

ENTRY_FIELDS = (
    ("price", 63, 32),
    ("size", 31, 16),
    ("dealer", 15, 10),
    ("expiry", 9, 2),
    ("firm", 1, 1),
    ("parity", 0, 0),
)

QUERY_FIELDS = (
    ("tag", 15, 11),
    ("tier", 10, 9),
    ("side", 8, 8),
    ("instrument", 7, 0),
)

TOB_FIELDS = (
    ("instrument", 127, 120),
    ("side", 119, 119),
    ("tier", 118, 117),
    ("best", 116, 54),
    ("count", 53, 50),
    ("cause", 49, 48),
    ("origin", 47, 24),
    ("sequence", 23, 0),
)


def pack(layout, **values):
    word = 0
    names = {name for name, _, _ in layout}
    unknown = set(values) - names
    if unknown:
        raise KeyError(f"unknown fields {sorted(unknown)}")
    for name, msb, lsb in layout:
        value = values.get(name, 0)
        width = msb - lsb + 1
        if value < 0 or value >> width:
            raise ValueError(f"{name}={value} does not fit in {width} bits")
        word |= value << lsb
    return word


def unpack(layout, word):
    return {name: (word >> lsb) & ((1 << (msb - lsb + 1)) - 1) for name, msb, lsb in layout}


def encode_quote(price, size, instrument, side, tier, dealer, lifetime, firm=0, origin=0):
    return pack(QUOTE_FIELDS, price=price, size=size, instrument=instrument, side=side,
                tier=tier, dealer=dealer, lifetime=lifetime, firm=firm, origin=origin)


def decode_quote(word):
    return unpack(QUOTE_FIELDS, word)


def encode_query(tag, tier, side, instrument):
    return pack(QUERY_FIELDS, tag=tag, tier=tier, side=side, instrument=instrument)


def decode_query(word):
    return unpack(QUERY_FIELDS, word)


def encode_tob(**values):
    return pack(TOB_FIELDS, **values)


def decode_tob(word):
    return unpack(TOB_FIELDS, word)


# entries and parity
def parity_bit(word):
    """Bit 0 that makes the XOR of all 64 bits zero."""
    return bin(word >> 1).count("1") & 1


def parity_ok(word):
    return bin(word).count("1") % 2 == 0


def make_entry(price, size, dealer, expiry, firm=0):
    word = pack(ENTRY_FIELDS, price=price, size=size, dealer=dealer, expiry=expiry, firm=firm)
    return word | parity_bit(word)


def decode_entry(word):
    return unpack(ENTRY_FIELDS, word)


def is_expired(expiry, count):
    distance = (expiry - count) % 256
    return distance == 0 or distance >= 64


def row_index(side, instrument):
    return (side << 8) | instrument


def row_word(entries):
    word = 0
    for k, entry in enumerate(entries):
        word |= entry << (64 * k)
    return word


def split_row(word):
    return [(word >> (64 * k)) & ((1 << 64) - 1) for k in range(MAX_ENTRIES)]


def ranks_ahead(new_price, old_price, side):
    if side == 0:
        return new_price > old_price
    return new_price < old_price


def clean_row(row, count):
    """Survivors in order, with the number expired and the number failing parity."""
    survivors = []
    expired = 0
    failed = 0
    for word in row:
        if not parity_ok(word):
            failed += 1
            continue
        entry = decode_entry(word)
        if entry["size"] == 0:
            continue
        if is_expired(entry["expiry"], count):
            expired += 1
            continue
        survivors.append(word)
    return survivors, expired, failed


@dataclass
class RowResult:
    merged: list
    expired: int
    failed: int
    dropped_worst: int


def merge_row(row, count, side, entries, quote=None):
    """One row operation: drops, replacement, insertion at rank, drop beyond entries."""
    survivors, expired, failed = clean_row(row, count)

    if quote is not None:
        survivors = [w for w in survivors if decode_entry(w)["dealer"] != quote["dealer"]]
        if quote["size"] != 0:
            expiry = (count + quote["lifetime"]) % 256
            new = make_entry(quote["price"], quote["size"], quote["dealer"], expiry, quote["firm"])
            position = len(survivors)
            for k, word in enumerate(survivors):
                if ranks_ahead(quote["price"], decode_entry(word)["price"], side):
                    position = k
                    break
            survivors.insert(position, new)

    dropped_worst = max(0, len(survivors) - entries)
    survivors = survivors[:entries]
    merged = survivors + [0] * (entries - len(survivors))
    return RowResult(merged, expired, failed, dropped_worst)


@dataclass
class Bank:
    tier: int
    entries: int
    rows: list = field(default_factory=list)
    wheel: list = field(default_factory=list)
    due: int = 0
    owed: int = 0
    count: int = 0
    sequence: int = 0
    queue: deque = field(default_factory=deque)
    counters: list = field(default_factory=list)

    def __post_init__(self):
        self.rows = [[0] * self.entries for _ in range(ROWS)]
        self.wheel = [0] * BUCKETS
        self.counters = [0] * BANK_COUNTERS

    def bump(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) & 0xFFFF_FFFF

    def entry_count(self, row):
        return sum(1 for word in row if decode_entry(word)["size"] != 0)


class Book:
    """The block at transaction level: every command completes before the next."""

    def __init__(self, entries=MAX_ENTRIES):
        if not 4 <= entries <= MAX_ENTRIES:
            raise ValueError("ENTRIES must be 4..8")
        self.entries = entries
        self.banks = [Bank(tier, entries) for tier in range(TIERS)]
        self.accepted = [0] * PORTS
        self.rejected = [0] * PORTS
        self.tick_count = 0
        self.inject_arm = 0
        self.inject_bank = 0
        self.tob_ready = True
        self.tob_buffer = deque()
        self.delivered = []

    # quote port
    def quote(self, port, word):
        quote = decode_quote(word)
        self.accepted[port] = (self.accepted[port] + 1) & 0xFFFF_FFFF
        if quote["size"] != 0 and quote["lifetime"] == 0:
            self.rejected[port] = (self.rejected[port] + 1) & 0xFFFF_FFFF
            return False

        bank = self.banks[quote["tier"]]
        row = row_index(quote["side"], quote["instrument"])
        if quote["size"] != 0:
            bucket = (bank.count + quote["lifetime"]) % BUCKETS
            bank.wheel[bucket] |= 1 << row
            bank.bump(INSERTS)
        else:
            bank.bump(WITHDRAWALS)
        self._row_operation(bank, row, quote)
        return True

    # tick strobe
    def tick(self):
        self.tick_count = (self.tick_count + 1) & 0xFF_FFFF
        for bank in self.banks:
            bank.count = (bank.count + 1) & 0xFF_FFFF
            bucket = bank.count % BUCKETS
            bank.due |= bank.wheel[bucket]
            bank.wheel[bucket] = 0
            self._evict_due(bank)

    # query port
    def query(self, word):
        query = decode_query(word)
        bank = self.banks[query["tier"]]
        row = row_index(query["side"], query["instrument"])
        survivors, expired, failed = clean_row(bank.rows[row], bank.count % 256)
        if expired or failed:
            bank.due |= 1 << row
        answer = row_word(survivors)
        self._evict_due(bank)
        return query["tag"], answer

    # register port
    def write_register(self, address, value):
        if address == REG_CONTROL:
            self.inject_arm = value & 1
            self.inject_bank = (value >> 4) & 3

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.inject_arm | (self.inject_bank << 4)
        if address == REG_STATUS:
            return 1
        if address == REG_TICK_COUNT:
            return self.tick_count
        if address == REG_CONFIG:
            return self.entries
        if REG_PORT_BASE <= address < REG_PORT_BASE + 4 * PORTS:
            port, k = divmod(address - REG_PORT_BASE, 4)
            return (self.accepted[port], self.rejected[port], 0, 0)[k]
        if REG_BANK_BASE <= address < REG_BANK_BASE + 16 * TIERS:
            tier, k = divmod(address - REG_BANK_BASE, 16)
            if k < BANK_COUNTERS:
                return self.banks[tier].counters[k]
        return 0

    # top-of-book port
    def set_tob_ready(self, ready):
        self.tob_ready = bool(ready)
        if not self.tob_ready:
            return

        self.delivered.extend(self.tob_buffer)
        self.tob_buffer.clear()
        while any(bank.queue for bank in self.banks):
            for bank in self.banks:
                if bank.queue:
                    self.delivered.append(bank.queue.popleft())

        for bank in self.banks:
            while bank.owed:
                row = (bank.owed & -bank.owed).bit_length() - 1
                self._row_operation(bank, row, None, owed=True)

    def take_updates(self):
        updates = self.delivered
        self.delivered = []
        return updates

    # row operations
    def _evict_due(self, bank):
        while bank.due:
            row = (bank.due & -bank.due).bit_length() - 1
            bank.due &= bank.due - 1
            self._row_operation(bank, row, None)

    def _row_operation(self, bank, row, quote, owed=False):
        side = row >> 8
        read = bank.rows[row]
        result = merge_row(read, bank.count % 256, side, self.entries, quote)
        bank.bump(EVICTIONS, result.expired)
        bank.bump(PARITY_DROPS, result.failed)
        bank.bump(DROPPED_WORST, result.dropped_worst)

        written = list(result.merged)
        if self.inject_arm and self.inject_bank == bank.tier:
            written[0] ^= 1
            self.inject_arm = 0
        bank.rows[row] = written

        if owed:
            cause = CAUSE_CONFLATED
        elif (read[0] >> 1) == (result.merged[0] >> 1):
            return
        elif quote is not None:
            cause = CAUSE_QUOTE
        elif result.failed:
            cause = CAUSE_PARITY
        else:
            cause = CAUSE_EVICTION

        origin = quote["origin"] if cause == CAUSE_QUOTE else bank.count
        update = dict(instrument=row & 0xFF, side=side, tier=bank.tier,
                      best=result.merged[0] >> 1, count=bank.entry_count(result.merged),
                      cause=cause, origin=origin)
        self._send(bank, row, update, owed)

    def _send(self, bank, row, update, owed):
        if self.tob_ready:
            target = self.delivered
        elif len(self.tob_buffer) < TOB_BUFFER_DEPTH:
            target = self.tob_buffer
        elif len(bank.queue) < UPDATE_QUEUE_DEPTH:
            target = bank.queue
        else:
            target = None

        if target is None:
            bank.owed |= 1 << row
            bank.bump(TOB_STALLS)
            return

        target.append(encode_tob(sequence=bank.sequence, **update))
        bank.sequence = (bank.sequence + 1) & 0xFF_FFFF
        if owed:
            bank.owed &= ~(1 << row)
