"""Checks of the reference model and of the committed directed cases."""

import argparse
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
from qb_model import (  # noqa: E402
    Book, CAUSE_CONFLATED, CAUSE_EVICTION, CAUSE_PARITY, CAUSE_QUOTE, DROPPED_WORST, EVICTIONS,
    INSERTS, LATE_BUCKETS, PARITY_DROPS, REG_BANK_BASE, REG_CONFIG, REG_CONTROL, REG_ID,
    REG_PORT_BASE, REG_STATUS, REG_TICK_COUNT, TOB_STALLS, WITHDRAWALS, decode_entry,
    decode_quote, decode_tob, encode_query, encode_quote, encode_tob, is_expired, make_entry,
    parity_bit, parity_ok, row_index, row_word, split_row,
)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def send(book, port=0, tier=0, side=0, instrument=1, dealer=1, price=100, size=10, lifetime=20,
         origin=0):
    word = encode_quote(price=price, size=size, instrument=instrument, side=side, tier=tier,
                        dealer=dealer, lifetime=lifetime, origin=origin)
    return book.quote(port, word)


def ask(book, tier=0, side=0, instrument=1, tag=0):
    _, row = book.query(encode_query(tag, tier, side, instrument))
    return split_row(row)


def dealers(entries):
    return [decode_entry(word)["dealer"] for word in entries if word]


def prices(entries):
    return [decode_entry(word)["price"] for word in entries if word]


def updates(book):
    return [decode_tob(word) for word in book.take_updates()]


# formats
@check
def entry_encoding_and_parity():
    word = make_entry(price=100, size=10, dealer=5, expiry=20)
    assert word == 0x0000_0064_000A_1451, hex(word)
    assert parity_ok(word)
    assert parity_bit(word & ~1) == 1
    assert not parity_ok(word ^ 1)
    assert parity_ok(0)
    assert decode_entry(word) == dict(price=100, size=10, dealer=5, expiry=20, firm=0, parity=1)


@check
def quote_bit_positions():
    word = encode_quote(price=0x1122_3344, size=0x5566, instrument=0x77, side=1, tier=2,
                        dealer=0x3F, lifetime=0x2A, firm=1, origin=0xABCDEF)
    assert word == 0x1122_3344_5566_77DF_D5AB_CDEF, hex(word)
    assert decode_quote(word)["lifetime"] == 0x2A


@check
def query_bit_positions():
    assert encode_query(tag=0x1F, tier=3, side=1, instrument=0xA5) == 0xFFA5
    assert encode_query(tag=1, tier=0, side=0, instrument=0) == 0x0800


@check
def tob_bit_positions():
    word = encode_tob(instrument=0x12, side=1, tier=2, best=1, count=8, cause=3,
                      origin=0x123456, sequence=0xABCDEF)
    assert word == 0x12C0_0000_0000_0000_0063_1234_56AB_CDEF, hex(word)
    assert decode_tob(word)["count"] == 8


@check
def row_layout_and_index():
    assert row_word([1, 2]) == 1 | (2 << 64)
    assert split_row(0xAB << 448)[7] == 0xAB
    assert row_index(side=1, instrument=0x05) == 0x105


@check
def field_overflow_is_refused():
    try:
        encode_quote(price=1 << 32, size=1, instrument=0, side=0, tier=0, dealer=0, lifetime=1)
    except ValueError:
        return
    raise AssertionError("a 33-bit price was packed")


# expiry arithmetic
@check
def expiry_modulo_256():
    assert is_expired(10, 10)
    assert not is_expired(10, 9)
    assert is_expired(10, 11)
    assert not is_expired(5, 200)
    assert is_expired(5, 197)
    assert not is_expired(63, 0)
    assert is_expired(64, 0)


# ranking
@check
def bids_rank_high_first_with_ties_in_arrival_order():
    book = Book()
    send(book, dealer=1, price=100)
    send(book, dealer=2, price=100)
    send(book, dealer=3, price=101)
    send(book, dealer=4, price=99)
    assert dealers(ask(book)) == [3, 1, 2, 4]


@check
def asks_rank_low_first():
    book = Book()
    send(book, side=1, dealer=1, price=100)
    send(book, side=1, dealer=2, price=100)
    send(book, side=1, dealer=3, price=99)
    assert dealers(ask(book, side=1)) == [3, 1, 2]
    assert ask(book, side=0) == [0] * 8


@check
def replacement_goes_behind_equal_prices():
    book = Book()
    send(book, dealer=1, price=100)
    send(book, dealer=2, price=100)
    send(book, dealer=1, price=100, size=3)
    row = ask(book)
    assert dealers(row) == [2, 1]
    assert decode_entry(row[1])["size"] == 3


# withdrawal and rejection
@check
def withdrawal_with_lifetime_zero():
    book = Book()
    send(book, dealer=1, price=100)
    send(book, dealer=2, price=90)
    book.take_updates()
    assert send(book, port=2, dealer=1, size=0, lifetime=0)
    assert dealers(ask(book)) == [2]
    assert book.read_register(REG_PORT_BASE + 8 + 1) == 0
    assert book.read_register(REG_BANK_BASE + WITHDRAWALS) == 1
    [update] = updates(book)
    assert update["cause"] == CAUSE_QUOTE and update["count"] == 1


@check
def withdrawal_of_absent_dealer_sends_nothing():
    book = Book()
    send(book, dealer=1, price=100)
    book.take_updates()
    send(book, dealer=9, size=0)
    assert updates(book) == []
    assert book.read_register(REG_BANK_BASE + WITHDRAWALS) == 1


@check
def rejection_counts_at_the_port():
    book = Book()
    assert not send(book, port=3, dealer=1, size=5, lifetime=0)
    assert ask(book) == [0] * 8
    assert book.read_register(REG_PORT_BASE + 12) == 1
    assert book.read_register(REG_PORT_BASE + 13) == 1
    assert book.read_register(REG_BANK_BASE + INSERTS) == 0
    assert updates(book) == []


# drop worst
@check
def drop_worst_at_entries_4():
    book = Book(entries=4)
    for dealer in range(1, 6):
        send(book, dealer=dealer, price=100 - dealer)
    row = ask(book)
    assert dealers(row) == [1, 2, 3, 4]
    assert row[4:] == [0] * 4
    assert book.read_register(REG_BANK_BASE + DROPPED_WORST) == 1

    send(book, dealer=6, price=200)
    assert dealers(ask(book)) == [6, 1, 2, 3]
    assert book.read_register(REG_BANK_BASE + DROPPED_WORST) == 2
    assert book.read_register(REG_CONFIG) == 4


@check
def entries_range():
    for entries in (3, 9):
        try:
            Book(entries=entries)
        except ValueError:
            continue
        raise AssertionError(f"ENTRIES={entries} accepted")


# expiry and the wheel
@check
def expiry_at_the_tick():
    book = Book()
    send(book, dealer=1, price=100, lifetime=3, origin=0x42)
    [update] = updates(book)
    assert update["origin"] == 0x42 and update["sequence"] == 0

    book.tick()
    book.tick()
    assert dealers(ask(book)) == [1]
    assert updates(book) == []

    book.tick()
    assert ask(book) == [0] * 8
    [update] = updates(book)
    assert update["cause"] == CAUSE_EVICTION and update["origin"] == 3
    assert update["best"] == 0 and update["count"] == 0 and update["sequence"] == 1
    assert book.read_register(REG_BANK_BASE + EVICTIONS) == 1
    assert book.read_register(REG_BANK_BASE + LATE_BUCKETS) == 0


@check
def lifetime_63_and_modulo_wrap():
    book = Book()
    for _ in range(250):
        book.tick()
    send(book, dealer=1, price=100, lifetime=63)
    send(book, dealer=2, price=90, lifetime=10)
    assert decode_entry(ask(book)[1])["expiry"] == 4
    for _ in range(9):
        book.tick()
    assert dealers(ask(book)) == [1, 2]
    book.tick()
    assert dealers(ask(book)) == [1]
    for _ in range(52):
        book.tick()
    assert dealers(ask(book)) == [1]
    book.tick()
    assert ask(book) == [0] * 8
    assert book.read_register(REG_TICK_COUNT) == 313


@check
def query_of_expired_entry_before_eviction():
    book = Book()
    bank = book.banks[0]
    row = row_index(0, 1)
    bank.rows[row] = [make_entry(100, 5, 1, 0), make_entry(90, 5, 2, 40)] + [0] * 6
    before = list(bank.counters)

    entries = ask(book)
    assert dealers(entries) == [2]
    [update] = updates(book)
    assert update["cause"] == CAUSE_EVICTION
    assert bank.counters[EVICTIONS] == before[EVICTIONS] + 1

    assert dealers(ask(book)) == [2]
    assert updates(book) == []
    assert bank.counters[EVICTIONS] == before[EVICTIONS] + 1


@check
def query_of_clean_row_counts_nothing():
    book = Book()
    send(book, dealer=1, price=100)
    book.take_updates()
    counters = list(book.banks[0].counters)
    ask(book)
    ask(book)
    assert book.banks[0].counters == counters
    assert book.banks[0].due == 0
    assert updates(book) == []


# parity
@check
def parity_injection_then_query_then_one_eviction():
    book = Book()
    send(book, tier=2, dealer=1, price=100)
    send(book, tier=2, dealer=2, price=90)
    book.take_updates()

    book.write_register(REG_CONTROL, 0x21)
    send(book, tier=1, dealer=7, price=1)
    assert book.read_register(REG_CONTROL) == 0x21
    send(book, tier=2, dealer=3, price=80)
    assert book.read_register(REG_CONTROL) == 0x20
    assert not parity_ok(book.banks[2].rows[row_index(0, 1)][0])
    assert [u["tier"] for u in updates(book)] == [1]

    assert dealers(ask(book, tier=2)) == [2, 3]
    [update] = updates(book)
    assert update["cause"] == CAUSE_PARITY and update["count"] == 2
    assert dealers(ask(book, tier=2)) == [2, 3]
    assert updates(book) == []
    assert book.read_register(REG_BANK_BASE + 32 + PARITY_DROPS) == 1


# top-of-book update rule
@check
def update_only_when_the_best_changes():
    book = Book()
    send(book, dealer=1, price=100)
    assert len(updates(book)) == 1
    send(book, dealer=2, price=90)
    assert updates(book) == []
    send(book, dealer=1, price=100, size=11)
    [update] = updates(book)
    assert update["cause"] == CAUSE_QUOTE and update["count"] == 2
    assert update["best"] == make_entry(100, 11, 1, 20) >> 1


@check
def sequence_numbers_per_tier():
    book = Book()
    send(book, tier=0, dealer=1, price=100)
    send(book, tier=1, dealer=1, price=100)
    send(book, tier=0, dealer=1, price=101)
    assert [(u["tier"], u["sequence"]) for u in updates(book)] == [(0, 0), (1, 0), (0, 1)]


@check
def conflation_through_the_owed_map():
    book = Book()
    book.set_tob_ready(False)
    for instrument in range(8):
        send(book, instrument=instrument, dealer=1, price=200 + instrument)
    send(book, instrument=6, dealer=2, price=300)
    send(book, instrument=0, dealer=2, price=301)
    assert updates(book) == []
    assert book.read_register(REG_BANK_BASE + TOB_STALLS) == 4
    assert dealers(ask(book, instrument=6)) == [2, 1]

    book.set_tob_ready(True)
    seen = updates(book)
    assert [u["sequence"] for u in seen] == list(range(9))
    assert [u["instrument"] for u in seen] == [0, 1, 2, 3, 4, 5, 0, 6, 7]
    assert [u["cause"] for u in seen] == [CAUSE_QUOTE] * 6 + [CAUSE_CONFLATED] * 3
    assert seen[6]["best"] == make_entry(301, 10, 2, 20) >> 1
    assert seen[6]["origin"] == 0
    assert book.banks[0].owed == 0


# register map
@check
def register_map():
    book = Book()
    assert book.read_register(REG_ID) == 0x5142_0001
    assert book.read_register(REG_STATUS) == 1
    assert book.read_register(REG_CONFIG) == 8
    assert book.read_register(0x005) == 0
    assert book.read_register(REG_BANK_BASE + 7) == 0
    book.write_register(REG_ID, 0)
    assert book.read_register(REG_ID) == 0x5142_0001


@check
def counters_wrap_at_32_bits():
    book = Book()
    book.banks[0].counters[INSERTS] = 0xFFFF_FFFF
    send(book, dealer=1)
    assert book.read_register(REG_BANK_BASE + INSERTS) == 0


# committed cases
CASE_LINE = {
    "quote": re.compile(r"quote [0-3] [0-9a-f]{24}$"),
    "tick": re.compile(r"tick$"),
    "query": re.compile(r"query [0-9a-f]{4}( [0-9a-f]{16}){8}$"),
    "tob": re.compile(r"tob [0-9a-f]{32}$"),
    "tob_ready": re.compile(r"tob_ready [01]$"),
    "write": re.compile(r"write [0-9a-f]{3} [0-9a-f]{8}$"),
    "read": re.compile(r"read [0-9a-f]{3} [0-9a-f]{8}$"),
}


def case_checks(case_dir):
    fresh = make_cases.generate()
    results = []
    committed = sorted(p.name for p in case_dir.glob("*.txt")) if case_dir.is_dir() else []
    for name in sorted(set(committed) - set(fresh)):
        results.append((f"case file {name}", f"{name} is not generated by make_cases.py"))

    for name, text in sorted(fresh.items()):
        path = case_dir / name
        label = f"case file {name}"
        if not path.is_file():
            results.append((label, f"{path} is missing"))
            continue
        lines = path.read_text().splitlines()
        problem = None
        if not lines or lines[0] != make_cases.HEADER:
            problem = "first line is not the generator's header"
        for number, line in enumerate(lines, 1):
            if problem or name == "index.txt" or line.startswith("//"):
                continue
            pattern = CASE_LINE.get(line.split(" ")[0])
            if pattern is None or not pattern.match(line):
                problem = f"line {number} does not parse: {line[:60]}"
        expected = text.splitlines()
        if problem is None and lines != expected:
            pairs = zip(lines + [""] * len(expected), expected + [""] * len(lines))
            first = next(n for n, (seen, wanted) in enumerate(pairs, 1) if seen != wanted)
            problem = f"differs from a fresh run of make_cases.py at line {first}"
        results.append((label, problem))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=make_cases.DEFAULT_OUT)
    args = parser.parse_args()

    results = []
    for function in CHECKS:
        try:
            function()
            results.append((function.__name__, None))
        except Exception:
            results.append((function.__name__, traceback.format_exc(limit=2).strip()))
    results.extend(case_checks(args.cases))

    failed = [(name, why) for name, why in results if why]
    for name, why in failed:
        print(f"FAIL {name}: {why}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
