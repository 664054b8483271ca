#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import sys

# keep the source folder free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aes_key  # noqa: E402
from tcc_ref import (ADDRESSES, HIT, ID_VALUE, NEXT_HDR, OFFSET, OUT_OF_ORDER, GHASH, REC_SEQ, RESYNC,  # noqa: E402
                     RX, TX, ContextCache, ContextMemory, ProtocolError, Scanner, field, record_state)

KEY_128 = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
KEY_256 = bytes.fromhex("603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4")
GHASH_KEY = 0x66E94BD4EF8A2C3B884CFA59CA342B2E

SCENARIOS = []
NEGATIVE = False


def scenario(function):
    SCENARIOS.append(function)
    return function


class Checks:
    def __init__(self):
        self.failures = []
        self.count = 0

    def expect(self, what, got, expected):
        self.count += 1
        if got != expected:
            self.failures.append("%s: got %s, expected %s" % (what, show(got), show(expected)))


def show(value):
    if isinstance(value, int) and not isinstance(value, bool) and value > 9:
        return hex(value)
    return repr(value)


# bench helpers

def bench():
    cache = ContextCache()
    memory = ContextMemory()
    return cache, memory


def side0(response):
    side = response["side0"]
    return {
        "static_iv": side & ((1 << 96) - 1),
        "rec_seq": (side >> 96) & ((1 << 64) - 1),
        "offset": (side >> 160) & 0xFFFF,
        "next_hdr": (side >> 176) & 0xFFFFFFFF,
        "key_size": (side >> 208) & 1,
        "resync": (side >> 209) & 1,
        "zero": side >> 210,
    }


def last(cache, engine):
    return cache.responses[engine][-1]


def read(cache, name):
    return cache.apb_read(ADDRESSES[name])[0]


def write(cache, name, data):
    return cache.apb_write(ADDRESSES[name], data)


def rx_hit_and_release(cache, conn, seq, length, tag=0):
    cache.lookup(RX, conn, seq, length, tag)
    cache.update(RX, conn, 0, 0, 0, 0, 0)
    return last(cache, RX)


def record_stream(start, headers, lead=0):
    """Bytes from start: lead filler bytes, then a TLS header and body for each length."""
    stream = bytearray(lead)
    positions = []
    for length in headers:
        positions.append(start + len(stream))
        stream += bytes([23, 3, 3, length >> 8, length & 0xFF]) + bytes(length)
    return bytes(stream), positions


def feed(cache, conn, start, stream, word=64):
    for offset in range(0, len(stream), word):
        cache.payload(conn, start + offset, stream[offset:offset + word])


def resync_flow(cache, memory, conn, expected=1000):
    """Bring an RX flow in, then put it into resync with a taken start."""
    memory.provision(conn, RX, KEY_128, GHASH_KEY, record_state(expected=expected, rec_seq=7))
    cache.lookup(RX, conn, expected, 100, 0)
    memory.serve(cache)
    cache.update(RX, conn, 0, 0, 0, 0, 0)
    response = rx_hit_and_release(cache, conn, 5000, 100)
    return response


# scenarios

@scenario
def key_expansion_appendix_a(checks):
    """FIPS-197 Appendix A.1 and A.3 expansion words."""
    words = aes_key.expand_key(KEY_128)
    expected_128 = {4: 0xA0FAFE17, 5: 0x88542CB1, 6: 0x23A33939, 7: 0x2A6C7605,
                    40: 0xD014F9A8, 41: 0xC9EE2589, 42: 0xE13F0CC8, 43: 0xB6630CA6}
    if NEGATIVE:
        expected_128[43] ^= 0x00000001
    for index, value in expected_128.items():
        checks.expect("AES-128 w[%d]" % index, words[index], value)
    checks.expect("AES-128 word count", len(words), 44)

    words = aes_key.expand_key(KEY_256)
    expected_256 = {8: 0x9BA35411, 9: 0x8E6925AF, 10: 0xA51A8B5F, 11: 0x2067FCDE,
                    56: 0xFE4890D1, 57: 0xE6188D0B, 58: 0x046DF344, 59: 0x706C631E}
    for index, value in expected_256.items():
        checks.expect("AES-256 w[%d]" % index, words[index], value)
    checks.expect("AES-256 word count", len(words), 60)
    checks.expect("S-box of 0x00", aes_key.SBOX[0x00], 0x63)
    checks.expect("S-box of 0x53", aes_key.SBOX[0x53], 0xED)


@scenario
def miss_fill_and_beats(checks):
    """A miss, its fill request and fill, and both beats of an AES-128 context."""
    cache, memory = bench()
    conn = 0x000105
    state = record_state(static_iv=0xA1A2A3A4A5A6A7A8A9AAABAC, rec_seq=9, offset=33, next_hdr=2000,
                         ghash=0, other=1 << 500)
    memory.provision(conn, TX, KEY_128, GHASH_KEY, state)
    checks.expect("miss accepted", cache.lookup(TX, conn, 0, 10, 3), True)
    messages = cache.take_link()
    checks.expect("one fill request", [m["type"] for m in messages], ["fill_request"])
    checks.expect("fill request line", messages[0]["line"], ((conn >> 2) & 31) * 4)
    memory.requests.extend(messages)
    memory.answer(cache)

    response = last(cache, TX)
    keys = aes_key.round_keys(KEY_128)
    checks.expect("tag", response["tag"], 3)
    checks.expect("status", response["status"], HIT)
    for i in range(8):
        checks.expect("beat 0 round key %d" % i, (response["beat0"] >> (128 * i)) & ((1 << 128) - 1), keys[i])
    for i in range(8, 11):
        checks.expect("beat 1 round key %d" % i, (response["beat1"] >> (128 * (i - 8))) & ((1 << 128) - 1), keys[i])
    checks.expect("AES-128 round keys 11 to 14", (response["beat1"] >> 384) & ((1 << 512) - 1), 0)
    checks.expect("GHASH key", response["beat1"] >> 896, GHASH_KEY)
    fields = side0(response)
    checks.expect("static IV", fields["static_iv"], 0xA1A2A3A4A5A6A7A8A9AAABAC)
    checks.expect("record number", fields["rec_seq"], 9)
    checks.expect("offset", fields["offset"], 33)
    checks.expect("next header", fields["next_hdr"], 2000)
    checks.expect("key size", fields["key_size"], 0)
    checks.expect("upper sideband bits", fields["zero"], 0)
    checks.expect("partial GHASH after a fill that brought none", response["side1"], 0)

    cache.lookup(TX, conn, 0, 10, 4)
    checks.expect("second lookup hits", last(cache, TX)["tag"], 4)
    checks.expect("HITS", read(cache, "HITS"), 2)
    checks.expect("MISSES", read(cache, "MISSES"), 1)
    checks.expect("FILLS", read(cache, "FILLS"), 1)
    checks.expect("pins", cache.line_of((conn, TX)).pins, 2)


@scenario
def aes_256_context(checks):
    """Round keys 0 to 14 and the key size of an AES-256 context."""
    cache, memory = bench()
    conn = 0x000A02
    memory.provision(conn, RX, KEY_256, GHASH_KEY, record_state(expected=77))
    cache.lookup(RX, conn, 77, 1, 0)
    memory.serve(cache)
    response = last(cache, RX)
    keys = aes_key.round_keys(KEY_256)
    checks.expect("round key 0", response["beat0"] & ((1 << 128) - 1), int.from_bytes(KEY_256[:16], "big"))
    checks.expect("round key 7", response["beat0"] >> 896, keys[7])
    checks.expect("round key 14", (response["beat1"] >> 768) & ((1 << 128) - 1), keys[14])
    checks.expect("round key 14 of Appendix A.3", keys[14] & 0xFFFFFFFF, 0x706C631E)
    checks.expect("key size", side0(response)["key_size"], 1)
    checks.expect("status in sequence", response["status"], HIT)


@scenario
def expected_sequence(checks):
    """Status hit, out of order and resync, and the expected sequence number."""
    cache, memory = bench()
    conn = 0x000011
    memory.provision(conn, RX, KEY_128, GHASH_KEY, record_state(expected=0xFFFFFFF0))
    cache.lookup(RX, conn, 0xFFFFFFF0, 0x20, 0)
    memory.serve(cache)
    checks.expect("first lookup in sequence", last(cache, RX)["status"], HIT)
    checks.expect("resync bit after a hit", side0(last(cache, RX))["resync"], 0)
    cache.update(RX, conn, 0, 0, 0, 0, 0)

    response = rx_hit_and_release(cache, conn, 0x10, 8)
    checks.expect("in sequence across the wrap", response["status"], HIT)
    checks.expect("expected number after wrap", field(cache.line_of((conn, RX)).state, (479, 448)), 0x18)

    memory.provision(conn, TX, KEY_128, GHASH_KEY, record_state())
    cache.lookup(TX, conn, 0x5555, 8, 1)
    memory.serve(cache)
    checks.expect("TX lookup is a hit whatever seq is", last(cache, TX)["status"], HIT)
    checks.expect("TX lookup leaves the RX context", field(cache.line_of((conn, RX)).state, (479, 448)), 0x18)

    response = rx_hit_and_release(cache, conn, 0x40, 8)
    checks.expect("gap gives out of order", response["status"], OUT_OF_ORDER)
    checks.expect("resync bit after out of order", side0(response)["resync"], 1)
    checks.expect("start sent", read(cache, "RESYNC_STARTS"), 1)
    checks.expect("start taken", read(cache, "RESYNC_TAKEN"), 1)
    response = rx_hit_and_release(cache, conn, 0x48, 8)
    checks.expect("in sequence while in resync", response["status"], RESYNC)
    checks.expect("no second start", read(cache, "RESYNC_STARTS"), 1)


@scenario
def pins_and_updates(checks):
    """Pins, applied and dropped updates, and a set held by pins."""
    cache, memory = bench()
    base = 0x000003
    for k in range(5):
        memory.provision(base + 128 * k, TX, KEY_128, GHASH_KEY, record_state(rec_seq=k))
    for k in range(4):
        cache.lookup(TX, base + 128 * k, 0, 1, k)
        memory.serve(cache)
    checks.expect("four pinned contexts", [cache.line_of((base + 128 * k, TX)).pins for k in range(4)], [1] * 4)

    cache.lookup(TX, base + 512, 0, 1, 4)
    memory.take(cache)
    checks.expect("fifth context waits without a victim", memory.requests, [])
    checks.expect("its lookup is outstanding", 4 in cache.outstanding[TX], True)

    cache.update(TX, base + 256, 0x1234, 0x5678, 9, 0xABC, 0)
    memory.take(cache)
    checks.expect("release gives a victim", [r["line"] for r in memory.requests], [((base >> 2) & 31) * 4 + 1])
    checks.expect("clean TX line not written back", read(cache, "WRITE_BACKS"), 0)
    checks.expect("eviction counted", read(cache, "EVICTIONS"), 1)
    memory.answer(cache)
    checks.expect("fifth context answered", last(cache, TX)["tag"], 4)

    cache.update(TX, base, 0x1234, 0x5678, 9, 0xABC, 1)
    line = cache.line_of((base, TX))
    checks.expect("update releases its pin", line.pins, 0)
    checks.expect("update writes the record number", field(line.state, REC_SEQ), 0x1234)
    checks.expect("update writes the next header", field(line.state, NEXT_HDR), 0x5678)
    checks.expect("update writes the offset", field(line.state, OFFSET), 9)
    checks.expect("update writes the partial GHASH", field(line.state, GHASH), 0xABC)
    cache.update(TX, base, 1, 1, 1, 1, 1)
    checks.expect("update without a pin dropped", read(cache, "UPDATES_DROPPED"), 1)
    checks.expect("dropped update writes nothing", field(line.state, REC_SEQ), 0x1234)
    cache.update(TX, base + 256, 1, 1, 1, 1, 1)
    checks.expect("update of an evicted context dropped", read(cache, "UPDATES_DROPPED"), 2)

    for _ in range(33):
        cache.lookup(TX, base + 128, 0, 1, 5)
    checks.expect("pin count saturates", cache.line_of((base + 128, TX)).pins, 31)


@scenario
def replacement_order(checks):
    """Tree LRU victims, write-backs and the order of a context's misses."""
    cache, memory = bench()
    base = 0x000004
    set_line = ((base >> 2) & 31) * 4
    for k in range(6):
        memory.provision(base + 128 * k, TX, KEY_128, GHASH_KEY, record_state(rec_seq=k))
    ways = []
    for k in range(4):
        cache.lookup(TX, base + 128 * k, 0, 1, k)
        memory.take(cache)
        ways.append(memory.requests[-1]["line"] - set_line)
        memory.answer(cache)
        cache.update(TX, base + 128 * k, 0, 0, 0, 0, 0)
    checks.expect("fill order of an empty set", ways, [0, 2, 1, 3])

    cache.lookup(TX, base, 0, 1, 4)
    cache.update(TX, base, 0, 0, 0, 0, 0)
    cache.lookup(TX, base + 512, 0, 1, 5)
    cache.lookup(TX, base + 512, 0, 1, 6)
    memory.take(cache)
    checks.expect("victim after a hit on way 0", memory.requests[-1]["line"] - set_line, 2)
    checks.expect("one fill request for two misses", len(memory.requests), 1)
    memory.answer(cache)
    checks.expect("misses of one context in order", [r["tag"] for r in cache.responses[TX][-2:]], [5, 6])
    checks.expect("MISSES counts each lookup", read(cache, "MISSES"), 6)

    cache.lookup(TX, base + 384, 0, 1, 7)
    cache.update(TX, base + 384, 0, 0, 0, 0x77, 1)
    cache.lookup(TX, base + 256, 0, 1, 8)
    cache.update(TX, base + 256, 0, 0, 0, 0, 0)
    cache.lookup(TX, base, 0, 1, 9)
    cache.update(TX, base, 0, 0, 0, 0, 0)
    cache.lookup(TX, base + 640, 0, 1, 10)
    messages = cache.take_link()
    checks.expect("dirty victim written back before the fill request",
                  [m["type"] for m in messages], ["write_back", "fill_request"])
    checks.expect("written-back context", messages[0]["context"], (base + 384, TX))


@scenario
def partial_ghash_after_refill(checks):
    """Beat 1 sideband continues the GHASH of a context that was evicted and filled."""
    cache, memory = bench()
    base = 0x000001
    for k in range(5):
        memory.provision(base + 128 * k, RX, KEY_128, GHASH_KEY, record_state(expected=100))
    cache.lookup(RX, base, 100, 50, 0)
    memory.serve(cache)
    checks.expect("GHASH after the first fill", last(cache, RX)["side1"], 0)
    cache.update(RX, base, 3, 400, 50, 0x0123456789ABCDEF0011223344556677, 1)

    for k in range(1, 5):
        cache.lookup(RX, base + 128 * k, 100, 1, k)
        memory.serve(cache)
        cache.update(RX, base + 128 * k, 0, 0, 0, 0, 0)
    checks.expect("context evicted", cache.line_of((base, RX)), None)
    checks.expect("written back with its GHASH", field(memory.states[(base, RX)], GHASH),
                  0x0123456789ABCDEF0011223344556677)

    cache.lookup(RX, base, 150, 50, 5)
    memory.serve(cache)
    response = last(cache, RX)
    checks.expect("partial GHASH on beat 1 after refill", response["side1"], 0x0123456789ABCDEF0011223344556677)
    checks.expect("record number after refill", side0(response)["rec_seq"], 3)
    checks.expect("expected number kept across eviction", response["status"], HIT)


@scenario
def record_number_after_resync(checks):
    """Confirmation, the host's commit, and the record number on the next hit."""
    cache, memory = bench()
    conn = 0x000005
    response = resync_flow(cache, memory, conn)
    checks.expect("flow goes out of order", response["status"], OUT_OF_ORDER)

    stream, positions = record_stream(5100, [30, 40, 20], lead=10)
    feed(cache, conn, 5100, stream)
    confirmed = positions[-1] + 5 + 20
    checks.expect("RESYNC_CONFIRMED", read(cache, "RESYNC_CONFIRMED"), 1)
    checks.expect("RESYNC_CONN", read(cache, "RESYNC_CONN"), 0x80000000 | conn)
    checks.expect("RESYNC_POS", read(cache, "RESYNC_POS"), confirmed)

    response = rx_hit_and_release(cache, conn, 5200, confirmed - 5200)
    checks.expect("waiting flow gets resync", response["status"], RESYNC)
    checks.expect("confirmed next header", side0(response)["next_hdr"], confirmed)
    checks.expect("offset zero", side0(response)["offset"], 0)

    write(cache, "RECORD_LO", 42)
    write(cache, "RECORD_HI", 1)
    write(cache, "RECORD_POS", confirmed)
    checks.expect("commit accepted", write(cache, "RESYNC_COMMIT", conn), False)
    write(cache, "RESYNC_POP", 1)
    checks.expect("queue empty after pop", read(cache, "RESYNC_CONN"), 0)
    checks.expect("commit not dropped", read(cache, "UPDATES_DROPPED"), 0)

    response = rx_hit_and_release(cache, conn, confirmed, 300)
    fields = side0(response)
    checks.expect("next in-sequence lookup hits", response["status"], HIT)
    checks.expect("record number of the confirmed record", fields["rec_seq"], (1 << 32) | 42)
    checks.expect("next header at the confirmed position", fields["next_hdr"], confirmed)
    checks.expect("offset", fields["offset"], 0)
    checks.expect("resync bit", fields["resync"], 0)


@scenario
def resync_writes(checks):
    """An update in resync writes nothing, and a confirmation of a flow in sequence is dropped."""
    cache, memory = bench()
    conn = 0x000009
    resync_flow(cache, memory, conn)
    cache.lookup(RX, conn, 5100, 100, 1)
    cache.update(RX, conn, 0x55, 0x6000, 3, 0xABC, 1)
    line = cache.line_of((conn, RX))
    checks.expect("update in resync releases its pin", line.pins, 0)
    checks.expect("update in resync keeps the record number", field(line.state, REC_SEQ), 7)
    checks.expect("update in resync keeps the partial GHASH", field(line.state, GHASH), 0)
    checks.expect("update in resync not counted as dropped", read(cache, "UPDATES_DROPPED"), 0)

    other = 0x00000D
    memory.provision(other, RX, KEY_128, GHASH_KEY, record_state(expected=2000, rec_seq=3))
    cache.lookup(RX, other, 2000, 100, 2)
    memory.serve(cache)
    cache.update(RX, other, 0, 0, 0, 0, 0)
    before = cache.line_of((other, RX)).state
    cache.confirmation(other, 0x7000)
    checks.expect("confirmation of a flow in sequence dropped", read(cache, "UPDATES_DROPPED"), 1)
    checks.expect("confirmation of a flow in sequence writes nothing", cache.line_of((other, RX)).state, before)
    checks.expect("it still enters the queue", read(cache, "RESYNC_CONN"), 0x80000000 | other)


@scenario
def commit_rules(checks):
    """Commits dropped for the wrong position, a context not waiting, or a waiting flow that passed it."""
    cache, memory = bench()
    conn = 0x000009
    resync_flow(cache, memory, conn)
    write(cache, "SCAN_CHAIN", 1)
    stream, positions = record_stream(5100, [40])
    feed(cache, conn, 5100, stream)
    confirmed = positions[0] + 45
    checks.expect("one header confirms with SCAN_CHAIN 1", read(cache, "RESYNC_POS"), confirmed)

    write(cache, "RECORD_POS", confirmed + 1)
    write(cache, "RESYNC_COMMIT", conn)
    checks.expect("commit at another position dropped", read(cache, "UPDATES_DROPPED"), 1)
    write(cache, "RECORD_POS", confirmed)
    write(cache, "RESYNC_COMMIT", conn + 4)
    checks.expect("commit of an absent context dropped", read(cache, "UPDATES_DROPPED"), 2)

    response = rx_hit_and_release(cache, conn, 5145, 10)
    checks.expect("lookup past the position gets resync", response["status"], RESYNC)
    checks.expect("no start on that lookup", read(cache, "RESYNC_STARTS"), 1)
    write(cache, "RESYNC_COMMIT", conn)
    checks.expect("commit after the wait ended dropped", read(cache, "UPDATES_DROPPED"), 3)
    response = rx_hit_and_release(cache, conn, 5155, 10)
    checks.expect("next lookup sends a new start", read(cache, "RESYNC_STARTS"), 2)
    checks.expect("and is still resync", response["status"], RESYNC)


@scenario
def confirmation_behind_the_flow(checks):
    """A confirmation at a position the flow has passed restarts it, and one at the expected number waits."""
    cache, memory = bench()
    write(cache, "SCAN_CHAIN", 1)

    # confirmation after the lookup that passed the position
    conn = 0x000041
    resync_flow(cache, memory, conn)
    stream, positions = record_stream(5000, [40], lead=10)
    feed(cache, conn, 5000, stream)
    confirmed = positions[0] + 45
    checks.expect("position inside the looked-up segment", confirmed, 5055)
    checks.expect("RESYNC_CONFIRMED", read(cache, "RESYNC_CONFIRMED"), 1)
    checks.expect("confirmation counted as dropped", read(cache, "UPDATES_DROPPED"), 1)
    checks.expect("it still enters the queue", read(cache, "RESYNC_POS"), confirmed)
    checks.expect("flow does not wait", cache.line_of((conn, RX)).waiting, False)
    write(cache, "RECORD_LO", 42)
    write(cache, "RECORD_POS", confirmed)
    write(cache, "RESYNC_COMMIT", conn)
    write(cache, "RESYNC_POP", 1)
    checks.expect("commit for the passed position dropped", read(cache, "UPDATES_DROPPED"), 2)
    response = rx_hit_and_release(cache, conn, 5100, 100)
    checks.expect("next lookup is resync", response["status"], RESYNC)
    checks.expect("and sends a new start", read(cache, "RESYNC_STARTS"), 2)

    # the same confirmation ahead of the lookup that passes it
    other = 0x000045
    resync_flow(cache, memory, other)
    cache.confirmation(other, 5150)
    checks.expect("flow waits for a position ahead", cache.line_of((other, RX)).waiting, True)
    rx_hit_and_release(cache, other, 5100, 100)
    checks.expect("lookup past it ends the wait", cache.line_of((other, RX)).waiting, False)
    write(cache, "RECORD_POS", 5150)
    write(cache, "RESYNC_COMMIT", other)
    write(cache, "RESYNC_POP", 1)
    checks.expect("commit for it dropped as well", read(cache, "UPDATES_DROPPED"), 3)
    response = rx_hit_and_release(cache, other, 5200, 100)
    checks.expect("next lookup is resync in this order too", response["status"], RESYNC)
    checks.expect("and sends a new start in this order too", read(cache, "RESYNC_STARTS"), 4)

    # expected number equal to the position
    third = 0x000049
    resync_flow(cache, memory, third)
    stream, positions = record_stream(5000, [85], lead=10)
    feed(cache, third, 5000, stream)
    checks.expect("position at the expected number", positions[0] + 90, 5100)
    checks.expect("flow at its position waits", cache.line_of((third, RX)).waiting, True)
    checks.expect("that confirmation not dropped", read(cache, "UPDATES_DROPPED"), 3)
    write(cache, "RECORD_POS", 5100)
    write(cache, "RESYNC_COMMIT", third)
    response = rx_hit_and_release(cache, third, 5100, 100)
    checks.expect("commit applied at the expected number", response["status"], HIT)
    checks.expect("record number from the commit", side0(response)["rec_seq"], 42)

    # a lookup past the position ends the wait also with a start pending
    for k in range(64):
        cache.scanner.start(0x100000 + k)
    fourth = 0x00004D
    resync_flow(cache, memory, fourth)
    checks.expect("start refused", read(cache, "RESYNC_REFUSED"), 1)
    cache.confirmation(fourth, 5150)
    starts = read(cache, "RESYNC_STARTS")
    rx_hit_and_release(cache, fourth, 5100, 100)
    checks.expect("wait ended with a start pending", cache.line_of((fourth, RX)).waiting, False)
    checks.expect("start kept for the next lookup", read(cache, "RESYNC_STARTS"), starts)
    write(cache, "RECORD_POS", 5150)
    write(cache, "RESYNC_COMMIT", fourth)
    checks.expect("commit for the passed position dropped again", read(cache, "UPDATES_DROPPED"), 4)


@scenario
def update_owed_before_commit(checks):
    """Updates owed by hits answered before a commit release their pins and write nothing."""
    cache, memory = bench()
    conn = 0x000051
    memory.provision(conn, RX, KEY_128, GHASH_KEY, record_state(expected=1000, rec_seq=7))
    cache.lookup(RX, conn, 1000, 100, 0)
    memory.serve(cache)
    checks.expect("first lookup in sequence", last(cache, RX)["status"], HIT)
    cache.lookup(RX, conn, 5000, 100, 1)
    checks.expect("second lookup out of order", last(cache, RX)["status"], OUT_OF_ORDER)

    write(cache, "SCAN_CHAIN", 1)
    stream, positions = record_stream(5100, [40], lead=10)
    feed(cache, conn, 5100, stream)
    confirmed = positions[0] + 45
    write(cache, "RECORD_LO", 42)
    write(cache, "RECORD_POS", confirmed)
    write(cache, "RESYNC_COMMIT", conn)
    line = cache.line_of((conn, RX))
    checks.expect("commit applied with two updates owed", (line.waiting, line.pins), (False, 2))

    cache.update(RX, conn, 8, 1100, 0, 0x111, 1)
    checks.expect("update of the in-sequence hit keeps the record number", field(line.state, REC_SEQ), 42)
    checks.expect("and the next header", field(line.state, NEXT_HDR), confirmed)
    checks.expect("and the partial GHASH", field(line.state, GHASH), 0)
    cache.update(RX, conn, 9, 5100, 0, 0x222, 1)
    checks.expect("update of the resync hit keeps the record number", field(line.state, REC_SEQ), 42)
    checks.expect("both pins released", line.pins, 0)
    checks.expect("neither counted as dropped", read(cache, "UPDATES_DROPPED"), 0)

    response = rx_hit_and_release(cache, conn, 5100, 100)
    checks.expect("next lookup hits", response["status"], HIT)
    checks.expect("with the committed record number", side0(response)["rec_seq"], 42)
    cache.lookup(RX, conn, 5200, 100, 3)
    cache.update(RX, conn, 43, confirmed + 45, 0, 0x333, 1)
    checks.expect("update of a hit after the commit writes", field(line.state, REC_SEQ), 43)


@scenario
def idle_restart(checks):
    """A slot freed by the idle time restarts the search on the next RX lookup."""
    cache, memory = bench()
    conn = 0x000021
    resync_flow(cache, memory, conn)
    write(cache, "SCAN_IDLE", 0)
    checks.expect("idle time disabled", cache.idle_time(conn), False)
    write(cache, "SCAN_IDLE", 4)
    checks.expect("slot freed by the idle time", cache.idle_time(conn), True)
    checks.expect("RESYNC_TIMEOUTS", read(cache, "RESYNC_TIMEOUTS"), 1)
    response = rx_hit_and_release(cache, conn, 5100, 100)
    checks.expect("resumed flow is resync", response["status"], RESYNC)
    checks.expect("and sends a new start", read(cache, "RESYNC_STARTS"), 2)
    checks.expect("which is taken", read(cache, "RESYNC_TAKEN"), 2)

    other = 0x000025
    memory.provision(other, RX, KEY_128, GHASH_KEY, record_state(expected=10))
    cache.lookup(RX, other, 10, 10, 1)
    memory.serve(cache)
    cache.update(RX, other, 0, 0, 0, 0, 0)
    cache.restart(other)
    response = rx_hit_and_release(cache, other, 20, 10)
    checks.expect("restart of a flow not in resync changes nothing", response["status"], HIT)
    checks.expect("no start for it", read(cache, "RESYNC_STARTS"), 2)


@scenario
def full_confirmation_queue(checks):
    """A confirmation that finds the queue full becomes a restart."""
    cache, memory = bench()
    write(cache, "SCAN_CHAIN", 1)
    flows = [0x000100 + 128 * k for k in range(9)]
    for conn in flows:
        resync_flow(cache, memory, conn)
        stream, _ = record_stream(5100, [40])
        feed(cache, conn, 5100, stream)
    checks.expect("RESYNC_CONFIRMED", read(cache, "RESYNC_CONFIRMED"), 9)
    checks.expect("RESYNC_RETRIED", read(cache, "RESYNC_RETRIED"), 1)
    checks.expect("queue holds eight", len(cache.queue), 8)
    checks.expect("ninth flow not waiting", cache.line_of((flows[8], RX)).waiting, False)
    starts = read(cache, "RESYNC_STARTS")
    rx_hit_and_release(cache, flows[8], 5145, 10)
    checks.expect("ninth flow starts again", read(cache, "RESYNC_STARTS"), starts + 1)
    checks.expect("oldest entry", read(cache, "RESYNC_CONN"), 0x80000000 | flows[0])
    for _ in range(8):
        write(cache, "RESYNC_POP", 1)
    checks.expect("pop of an empty queue changes nothing", write(cache, "RESYNC_POP", 1), False)
    checks.expect("RESYNC_POS when empty", read(cache, "RESYNC_POS"), 0)


@scenario
def refused_start(checks):
    """A start refused with every slot in use is sent again on the next lookup."""
    cache, memory = bench()
    for k in range(64):
        cache.scanner.start(0x100000 + k)
    conn = 0x000031
    resync_flow(cache, memory, conn)
    checks.expect("RESYNC_REFUSED", read(cache, "RESYNC_REFUSED"), 1)
    cache.scanner.free(0x100000)
    rx_hit_and_release(cache, conn, 5100, 10)
    checks.expect("new start on the next lookup", read(cache, "RESYNC_STARTS"), 2)
    checks.expect("taken", read(cache, "RESYNC_TAKEN"), 1)


@scenario
def eviction_in_resync(checks):
    """Eviction frees the slot, and the refilled flow waits no more and starts again."""
    cache, memory = bench()
    conn = 0x000002
    resync_flow(cache, memory, conn)
    write(cache, "SCAN_CHAIN", 1)
    stream, positions = record_stream(5100, [40])
    feed(cache, conn, 5100, stream)
    checks.expect("flow waits for its number", cache.line_of((conn, RX)).waiting, True)

    write(cache, "SCAN_CHAIN", 3)
    other = 0x000082
    memory.provision(other, RX, KEY_128, GHASH_KEY, record_state(expected=5000))
    cache.lookup(RX, other, 5000, 1, 1)
    memory.serve(cache)
    cache.update(RX, other, 0, 0, 0, 0, 0)
    cache.scanner.start(conn)
    for k in range(2, 5):
        memory.provision(conn + 128 * k, RX, KEY_128, GHASH_KEY, record_state())
        cache.lookup(RX, conn + 128 * k, 0, 1, k)
        memory.serve(cache)
        cache.update(RX, conn + 128 * k, 0, 0, 0, 0, 0)
    checks.expect("context evicted", cache.line_of((conn, RX)), None)
    checks.expect("slot freed by the eviction", conn in cache.scanner.slots, False)
    checks.expect("resync flag written back", field(memory.states[(conn, RX)], (480, 480)), 1)

    cache.lookup(RX, conn, 5200, 10, 6)
    memory.serve(cache)
    checks.expect("refilled flow is resync", last(cache, RX)["status"], RESYNC)
    checks.expect("fill ends the wait", cache.line_of((conn, RX)).waiting, False)
    checks.expect("refilled flow sends a start", read(cache, "RESYNC_STARTS"), 2)
    write(cache, "RECORD_POS", positions[0] + 45)
    write(cache, "RESYNC_COMMIT", conn)
    checks.expect("commit after refill dropped", read(cache, "UPDATES_DROPPED"), 1)


@scenario
def fill_requested_before_core_reset(checks):
    """A fill requested before a core reset is never taken after it."""
    cache, memory = bench()
    conn = 0x000006
    memory.provision(conn, TX, KEY_128, GHASH_KEY, record_state(rec_seq=5))
    cache.lookup(TX, conn, 0, 1, 0)
    memory.take(cache)
    stale = memory.requests[0]

    cache.core_reset_begin()
    memory.link_down()
    checks.expect("lookup refused in reset", cache.lookup(TX, conn, 0, 1, 1), False)
    checks.expect("fill arriving in reset dropped", cache.fill(conn, TX, stale["line"], memory.keys[(conn, TX)],
                                                               memory.states[(conn, TX)]), False)
    checks.expect("counter read in reset", cache.apb_read(ADDRESSES["HITS"]), (0, True))
    checks.expect("STATUS in reset", read(cache, "STATUS"), 0)
    cache.core_reset_end()
    checks.expect("STATUS after reset", read(cache, "STATUS"), 3)

    try:
        cache.fill(conn, TX, stale["line"], memory.keys[(conn, TX)], memory.states[(conn, TX)])
        checks.expect("stale fill after reset refused", "taken", "ProtocolError")
    except ProtocolError:
        checks.expect("stale fill after reset refused", True, True)
    checks.expect("no response for the voided tag", cache.responses[TX], [])

    cache.lookup(TX, conn, 0, 1, 0)
    memory.serve(cache)
    checks.expect("new fill after reset", read(cache, "FILLS"), 1)
    checks.expect("answered with memory's state", side0(last(cache, TX))["rec_seq"], 5)


@scenario
def scanner_headers(checks):
    """Header plausibility, headers across words and chain breaks."""
    scanner = Scanner()
    checks.expect("lowest length", Scanner.plausible(bytes([23, 3, 3, 0, 17]), 0), 17)
    checks.expect("highest length", Scanner.plausible(bytes([20, 3, 3, 0x41, 0x00]), 0), 16640)
    checks.expect("length 16", Scanner.plausible(bytes([24, 3, 3, 0, 16]), 0), None)
    checks.expect("length 16641", Scanner.plausible(bytes([23, 3, 3, 0x41, 0x01]), 0), None)
    checks.expect("type 25", Scanner.plausible(bytes([25, 3, 3, 0, 40]), 0), None)
    checks.expect("type 19", Scanner.plausible(bytes([19, 3, 3, 0, 40]), 0), None)

    scanner.start(1)
    header = bytes([23, 3, 3, 0, 20])
    checks.expect("header split across words", scanner.word(1, 100, bytes(61) + header[:3], 1), None)
    checks.expect("found with the carried bytes", scanner.word(1, 164, header[3:] + bytes(10), 1), 161 + 25)

    scanner.start(2)
    scanner.word(2, 100, bytes(61) + header[:3], 1)
    checks.expect("no carry across a gap", scanner.word(2, 170, header[3:] + bytes(10), 1), None)

    scanner.start(3)
    scanner.word(3, 0, header[:2], 1)
    checks.expect("short word carries its own bytes", scanner.word(3, 2, header[2:] + bytes(10), 0), 25)

    scanner.start(4)
    stream, positions = record_stream(0, [30, 40], lead=3)
    broken = bytearray(stream)
    broken[positions[1]] = 0
    checks.expect("broken chain confirms nothing", scanner.word(4, 0, bytes(broken[:64]), 2), None)
    checks.expect("chain cleared", scanner.slots[4]["chain"], 0)

    scanner.start(5)
    stream, positions = record_stream(0, [40, 40, 40])
    scanner.word(5, 0, stream[:64], 3)
    checks.expect("chain of two waits for its third header", scanner.slots[5]["chain"], 2)
    checks.expect("lowered SCAN_CHAIN confirms at the next header", scanner.word(5, 64, stream[64:128], 2),
                  positions[2])


@scenario
def registers(checks):
    """Register access rules and reset values."""
    cache = ContextCache()
    expected = {"ID": ID_VALUE, "SCAN_CHAIN": 3, "SCAN_IDLE": 0x100, "STATUS": 3, "RESYNC_CONN": 0,
                "RECORD_LO": 0}
    for name, value in expected.items():
        checks.expect("reset value of %s" % name, cache.apb_read(ADDRESSES[name]), (value, False))
    checks.expect("write to ID", write(cache, "ID", 1), True)
    checks.expect("write to a counter", write(cache, "HITS", 1), True)
    checks.expect("write to RESYNC_POS", write(cache, "RESYNC_POS", 1), True)
    checks.expect("unlisted read", cache.apb_read(0x060), (0, True))
    checks.expect("unlisted write", cache.apb_write(0x100, 5), True)
    write(cache, "SCAN_CHAIN", 0xFF)
    write(cache, "SCAN_IDLE", 0x12345)
    checks.expect("SCAN_CHAIN bits 2:0", read(cache, "SCAN_CHAIN"), 7)
    checks.expect("SCAN_IDLE bits 15:0", read(cache, "SCAN_IDLE"), 0x2345)
    write(cache, "RECORD_HI", 0xDEADBEEF)

    cache.core_reset_begin()
    checks.expect("RESYNC_POP in core reset", write(cache, "RESYNC_POP", 1), True)
    checks.expect("RESYNC_COMMIT in core reset", write(cache, "RESYNC_COMMIT", 1), True)
    checks.expect("RECORD_HI kept in core reset", cache.apb_read(ADDRESSES["RECORD_HI"]), (0xDEADBEEF, False))
    cache.core_reset_end()
    checks.expect("SCAN_CHAIN kept across core reset", read(cache, "SCAN_CHAIN"), 7)

    cache.apb_reset()
    checks.expect("APB reset clears RECORD_HI", read(cache, "RECORD_HI"), 0)
    checks.expect("APB reset restores SCAN_IDLE", read(cache, "SCAN_IDLE"), 0x100)

    cache.count("FILLS")
    write(cache, "COUNTER_CLEAR", 1)
    checks.expect("COUNTER_CLEAR", read(cache, "FILLS"), 0)


def main():
    global NEGATIVE
    parser = argparse.ArgumentParser(description="Run the reference model's directed scenarios.")
    parser.add_argument("--self-check-negative", action="store_true",
                        help="corrupt one Appendix A word, so the run must fail")
    arguments = parser.parse_args()
    NEGATIVE = arguments.self_check_negative

    failed = 0
    for function in SCENARIOS:
        checks = Checks()
        try:
            function(checks)
        except Exception as error:  # a crash is a failure
            checks.failures.append("raised %s: %s" % (type(error).__name__, error))
        verdict = "PASS" if not checks.failures else "FAIL"
        print("refmodel: %-34s %3d checks  %s" % (function.__name__, checks.count, verdict))
        for failure in checks.failures:
            print("refmodel:   %s" % failure)
        failed += bool(checks.failures)

    print("refmodel: %d scenarios, %d passed, %d failed" % (len(SCENARIOS), len(SCENARIOS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
