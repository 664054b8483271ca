# Context cache reference model

from aes_key import round_keys

RX = 0
TX = 1

HIT = 0
OUT_OF_ORDER = 1
RESYNC = 2

BANKS = 4
SETS = 32
WAYS = 4
MISS_ENTRIES = 4
OUTSTANDING_TAGS = 16
PIN_MAX = 31
SLOTS = 64
QUEUE_ENTRIES = 8
MASK32 = 0xFFFFFFFF

# record state fields (high bit, low bit)
STATIC_IV = (95, 0)
REC_SEQ = (191, 128)
OFFSET = (207, 192)
NEXT_HDR = (255, 224)
GHASH = (383, 256)
KEY_SIZE = (384, 384)
EXPECTED = (479, 448)
RESYNC_FLAG = (480, 480)

# registers
ID_VALUE = 0x7CC00001
REGISTER_NAMES = {
    0x000: "ID", 0x004: "SCAN_CHAIN", 0x008: "SCAN_IDLE", 0x00C: "STATUS",
    0x010: "HITS", 0x014: "MISSES", 0x018: "EVICTIONS", 0x01C: "WRITE_BACKS",
    0x020: "UPDATES_DROPPED", 0x024: "RESYNC_STARTS", 0x028: "RESYNC_TAKEN",
    0x02C: "RESYNC_REFUSED", 0x030: "RESYNC_CONFIRMED", 0x034: "RESYNC_TIMEOUTS",
    0x038: "FILLS", 0x03C: "RESYNC_RETRIED", 0x040: "COUNTER_CLEAR",
    0x044: "RESYNC_CONN", 0x048: "RESYNC_POS", 0x04C: "RESYNC_POP",
    0x050: "RECORD_LO", 0x054: "RECORD_HI", 0x058: "RECORD_POS", 0x05C: "RESYNC_COMMIT",
}
ADDRESSES = {name: address for address, name in REGISTER_NAMES.items()}
COUNTERS = ["HITS", "MISSES", "EVICTIONS", "WRITE_BACKS", "UPDATES_DROPPED",
            "RESYNC_STARTS", "RESYNC_TAKEN", "RESYNC_REFUSED", "RESYNC_CONFIRMED",
            "RESYNC_TIMEOUTS", "FILLS", "RESYNC_RETRIED"]
WRITE_ONLY = ["COUNTER_CLEAR", "RESYNC_POP", "RESYNC_COMMIT"]
CORE_ACCESS = ["RESYNC_CONN", "RESYNC_POS", "RESYNC_POP", "RESYNC_COMMIT"]


class ProtocolError(Exception):
    pass


def field(value, place):
    high, low = place
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def with_field(value, place, new):
    high, low = place
    mask = ((1 << (high - low + 1)) - 1) << low
    return (value & ~mask) | ((new << low) & mask)


def past(end, position):
    """True when end lies beyond position, in sequence-number order."""
    distance = (end - position) & MASK32
    return 0 < distance < (1 << 31)


def key_beat(key, ghash_key):
    beat = ghash_key << 256
    if len(key) == 32:
        beat |= int.from_bytes(key, "big") | (1 << 384)
    else:
        beat |= int.from_bytes(key, "big") << 128
    return beat


def record_state(static_iv=0, rec_seq=0, offset=0, next_hdr=0, ghash=0, expected=0, resync=0, other=0):
    state = other
    for place, value in ((STATIC_IV, static_iv), (REC_SEQ, rec_seq), (OFFSET, offset), (NEXT_HDR, next_hdr),
                         (GHASH, ghash), (EXPECTED, expected), (RESYNC_FLAG, resync)):
        state = with_field(state, place, value)
    return state


class Line:
    def __init__(self):
        self.valid = False
        self.filling = False
        self.context = None
        self.pins = 0
        self.committed_pins = 0
        self.dirty = False
        self.waiting = False
        self.start_needed = False
        self.state = 0
        self.keys = [0] * 15
        self.ghash_key = 0

    def resident(self, context):
        return self.valid and self.context == context


class Bank:
    def __init__(self):
        self.lines = [[Line() for _ in range(WAYS)] for _ in range(SETS)]
        self.lru = [0] * SETS
        self.misses = []

    def find(self, context):
        conn = context[0]
        for line in self.lines[(conn >> 2) & (SETS - 1)]:
            if (line.valid or line.filling) and line.context == context:
                return line
        return None

    def touch(self, set_index, way):
        order = self.lru[set_index]
        if way < 2:
            order = (order | 1) & ~2 | (2 if way == 0 else 0)
        else:
            order = (order & ~1) & ~4 | (4 if way == 2 else 0)
        self.lru[set_index] = order

    def eligible(self, line):
        if line.filling or line.pins:
            return False
        return not (line.valid and any(entry["context"] == line.context for entry in self.misses))

    def victim(self, set_index):
        lines = self.lines[set_index]
        free = [self.eligible(line) for line in lines]
        if not any(free):
            return None
        order = self.lru[set_index]

        # walk the tree, taking the older half and way where they are free
        upper = (free[2] or free[3]) if order & 1 else not (free[0] or free[1])
        if upper:
            way = 3 if (free[3] if order & 4 else not free[2]) else 2
        else:
            way = 1 if (free[1] if order & 2 else not free[0]) else 0
        return way


class Scanner:
    def __init__(self):
        self.slots = {}

    def start(self, conn):
        if conn in self.slots:
            self.slots[conn]["chain"] = 0
            return True
        if len(self.slots) == SLOTS:
            return False
        self.slots[conn] = {"chain": 0, "next": 0, "history": b"", "end": None}
        return True

    def free(self, conn):
        return self.slots.pop(conn, None) is not None

    @staticmethod
    def plausible(data, k):
        if not (20 <= data[k] <= 24 and data[k + 1] == 3 and data[k + 2] == 3):
            return None
        length = (data[k + 3] << 8) | data[k + 4]
        if 17 <= length <= 16640:
            return length
        return None

    def word(self, conn, seq, data, chain_target):
        """Take one payload word and return the confirmed position, or None."""
        slot = self.slots.get(conn)
        if slot is None:
            return None
        history = slot["history"] if slot["end"] == seq else b""
        window = history + data
        base = (seq - len(history)) & MASK32
        slot["history"] = data[-4:]
        slot["end"] = (seq + len(data)) & MASK32
        target = max(1, chain_target)
        broke = False

        # start a chain at the lowest plausible header
        if slot["chain"] == 0:
            for k in range(len(window) - 4):
                length = self.plausible(window, k)
                if length is not None:
                    slot["chain"] = 1
                    slot["next"] = (base + k + 5 + length) & MASK32
                    break

        # extend it while its next header can be checked here
        while slot["chain"] > 0 and not broke:
            if slot["chain"] >= target:
                self.slots.pop(conn)
                return slot["next"]
            k = ((slot["next"] - base + (1 << 31)) & MASK32) - (1 << 31)
            if k < 0:
                broke = True
            elif k + 5 <= len(window):
                length = self.plausible(window, k)
                if length is None:
                    broke = True
                else:
                    slot["chain"] += 1
                    slot["next"] = (slot["next"] + 5 + length) & MASK32
            else:
                break
        if broke:
            slot["chain"] = 0
        return None


class ContextCache:
    def __init__(self):
        self.scan_chain = 3
        self.scan_idle = 0x100
        self.record_lo = 0
        self.record_hi = 0
        self.record_pos = 0
        self.core_reset_begin()
        self.core_reset_end()

    # core reset

    def core_reset_begin(self):
        self.in_reset = True
        self.banks = [Bank() for _ in range(BANKS)]
        self.scanner = Scanner()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.queue = []
        self.link_out = []
        self.outstanding = [set(), set()]
        self.responses = [[], []]

    def core_reset_end(self):
        self.in_reset = False

    def apb_reset(self):
        self.scan_chain = 3
        self.scan_idle = 0x100
        self.record_lo = 0
        self.record_hi = 0
        self.record_pos = 0

    # helpers

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    def bank_of(self, conn):
        return self.banks[conn & (BANKS - 1)]

    def line_of(self, context):
        line = self.bank_of(context[0]).find(context)
        if line is not None and line.valid:
            return line
        return None

    # lookups

    def lookup(self, engine, conn, seq, length, tag):
        """Offer a lookup. Returns False when it is not accepted."""
        if self.in_reset:
            return False
        if tag in self.outstanding[engine]:
            raise ProtocolError("tag %d is still outstanding" % tag)
        if len(self.outstanding[engine]) == OUTSTANDING_TAGS:
            raise ProtocolError("more than 16 lookups outstanding")
        bank = self.bank_of(conn)
        if len(bank.misses) == MISS_ENTRIES:
            return False
        context = (conn, engine)
        self.outstanding[engine].add(tag)
        request = {"context": context, "seq": seq & MASK32, "length": length, "tag": tag}
        line = bank.find(context)
        waiting = any(entry["context"] == context for entry in bank.misses)
        if line is not None and line.valid and not waiting:
            self.answer(request, line)
        else:
            self.count("MISSES")
            bank.misses.append(request)
            self.progress()
        return True

    def answer(self, request, line):
        conn, engine = request["context"]
        state = line.state
        status = HIT
        send_start = False
        if engine == RX:
            end = (request["seq"] + request["length"]) & MASK32
            if field(state, RESYNC_FLAG):
                status = RESYNC
                if line.waiting and past(end, field(state, NEXT_HDR)):
                    line.waiting = False
                    line.start_needed = True
                elif line.start_needed:
                    line.start_needed = False
                    send_start = True
            elif request["seq"] != field(state, EXPECTED):
                status = OUT_OF_ORDER
                send_start = True
            resync = 0 if status == HIT else 1
            line.state = with_field(with_field(state, EXPECTED, end), RESYNC_FLAG, resync)
            line.dirty = True
        else:
            resync = field(state, RESYNC_FLAG)

        side0 = (field(state, STATIC_IV) | (field(state, REC_SEQ) << 96) | (field(state, OFFSET) << 160)
                 | (field(state, NEXT_HDR) << 176) | (field(state, KEY_SIZE) << 208) | (resync << 209))
        beat0 = 0
        for i in range(8):
            beat0 |= line.keys[i] << (128 * i)
        beat1 = line.ghash_key << 896
        for i in range(8, 15):
            beat1 |= line.keys[i] << (128 * (i - 8))
        self.responses[engine].append({
            "conn": conn, "tag": request["tag"], "status": status,
            "beat0": beat0, "side0": side0, "beat1": beat1, "side1": field(state, GHASH)})

        line.pins = min(PIN_MAX, line.pins + 1)
        bank = self.bank_of(conn)
        set_index = (conn >> 2) & (SETS - 1)
        bank.touch(set_index, bank.lines[set_index].index(line))
        self.count("HITS")
        self.outstanding[engine].discard(request["tag"])
        if send_start:
            self.start(conn, line)

    # replays of the miss tables, until nothing more can proceed

    def progress(self):
        moved = True
        while moved:
            moved = False
            for bank in self.banks:
                for entry in list(bank.misses):
                    context = entry["context"]
                    if any(other["context"] == context for other in bank.misses[:bank.misses.index(entry)]):
                        continue
                    line = bank.find(context)
                    if line is not None and line.valid:
                        bank.misses.remove(entry)
                        self.answer(entry, line)
                        moved = True
                    elif line is None and self.allocate(bank, context):
                        moved = True

    def allocate(self, bank, context):
        conn, engine = context
        set_index = (conn >> 2) & (SETS - 1)
        way = bank.victim(set_index)
        if way is None:
            return False
        line = bank.lines[set_index][way]
        if line.valid:
            self.count("EVICTIONS")
            if line.dirty:
                self.count("WRITE_BACKS")
                self.link_out.append({"type": "write_back", "context": line.context, "data": line.state})
            if line.context[1] == RX:
                self.scanner.free(line.context[0])
        replacement = Line()
        replacement.filling = True
        replacement.context = context
        bank.lines[set_index][way] = replacement
        self.link_out.append({"type": "fill_request", "context": context, "line": set_index * WAYS + way})
        return True

    # context link

    def take_link(self):
        messages = self.link_out
        self.link_out = []
        return messages

    def fill(self, conn, engine, line_index, key, state):
        """A fill's key beat and state beat. Returns False when dropped in reset."""
        if self.in_reset:
            return False
        bank = self.bank_of(conn)
        set_index, way = divmod(line_index, WAYS)
        line = bank.lines[set_index][way]
        if not (line.filling and line.context == (conn, engine)):
            raise ProtocolError("fill of line %d for a context that is not filling there" % line_index)
        aes256 = field(key, KEY_SIZE)
        if aes256:
            raw = field(key, (255, 0)).to_bytes(32, "big")
        else:
            raw = field(key, (255, 128)).to_bytes(16, "big")
        keys = round_keys(raw)
        line.keys = keys + [0] * (15 - len(keys))
        line.ghash_key = field(key, (383, 256))
        line.state = with_field(state, KEY_SIZE, aes256)
        line.start_needed = bool(field(state, RESYNC_FLAG))
        line.waiting = False
        line.filling = False
        line.valid = True
        bank.touch(set_index, way)
        self.count("FILLS")
        self.progress()
        return True

    # record-advance updates

    def update(self, engine, conn, rec_seq, next_hdr, offset, ghash, flags):
        if self.in_reset:
            return False
        line = self.line_of((conn, engine))
        if line is None or line.pins == 0:
            self.count("UPDATES_DROPPED")
            return True
        line.pins -= 1

        # the first updates after a commit release the pins held at it
        held = line.committed_pins > 0
        if held:
            line.committed_pins -= 1
        if flags & 1 and not held and not (engine == RX and field(line.state, RESYNC_FLAG)):
            state = line.state
            for place, value in ((REC_SEQ, rec_seq), (NEXT_HDR, next_hdr), (OFFSET, offset), (GHASH, ghash)):
                state = with_field(state, place, value)
            line.state = state
            line.dirty = True
        self.progress()
        return True

    # resync

    def start(self, conn, line):
        self.count("RESYNC_STARTS")
        if self.scanner.start(conn):
            self.count("RESYNC_TAKEN")
        else:
            self.count("RESYNC_REFUSED")
            line.start_needed = True

    def payload(self, conn, seq, data):
        if self.in_reset:
            return
        if not 1 <= len(data) <= 64:
            raise ProtocolError("payload word of %d bytes" % len(data))
        position = self.scanner.word(conn, seq & MASK32, bytes(data), self.scan_chain)
        if position is not None:
            self.confirmation(conn, position)

    def idle_time(self, conn):
        """The idle time of conn's slot has passed."""
        if self.scan_idle == 0 or not self.scanner.free(conn):
            return False
        self.count("RESYNC_TIMEOUTS")
        self.restart(conn)
        return True

    def confirmation(self, conn, position):
        self.count("RESYNC_CONFIRMED")
        if len(self.queue) == QUEUE_ENTRIES:
            self.count("RESYNC_RETRIED")
            self.restart(conn)
            return
        self.queue.append((conn, position))
        line = self.line_of((conn, RX))
        if line is None or not field(line.state, RESYNC_FLAG):
            self.count("UPDATES_DROPPED")
            return

        # a flow already past the position restarts instead of waiting
        if past(field(line.state, EXPECTED), position):
            self.count("UPDATES_DROPPED")
            self.restart(conn)
            return
        line.state = with_field(with_field(line.state, NEXT_HDR, position), OFFSET, 0)
        line.waiting = True
        line.dirty = True

    def restart(self, conn):
        line = self.line_of((conn, RX))
        if line is not None and field(line.state, RESYNC_FLAG):
            line.start_needed = True
            line.waiting = False

    def commit(self, conn, rec_seq, position):
        line = self.line_of((conn, RX))
        if line is None or not line.waiting or field(line.state, NEXT_HDR) != position:
            self.count("UPDATES_DROPPED")
            return
        state = with_field(line.state, REC_SEQ, rec_seq)
        state = with_field(with_field(state, NEXT_HDR, position), OFFSET, 0)
        line.state = with_field(state, RESYNC_FLAG, 0)
        line.waiting = False
        line.start_needed = False
        line.committed_pins = line.pins
        line.dirty = True

    # registers

    def apb_read(self, address):
        """Returns (prdata, pslverr)."""
        name = REGISTER_NAMES.get(address)
        if name is None:
            return 0, True
        if self.in_reset and (name in COUNTERS or name in CORE_ACCESS):
            return 0, True
        if name in COUNTERS:
            return self.counters[name], False
        values = {
            "ID": ID_VALUE, "SCAN_CHAIN": self.scan_chain, "SCAN_IDLE": self.scan_idle,
            "STATUS": 0 if self.in_reset else 3,
            "RESYNC_CONN": ((1 << 31) | self.queue[0][0]) if self.queue else 0,
            "RESYNC_POS": self.queue[0][1] if self.queue else 0,
            "RECORD_LO": self.record_lo, "RECORD_HI": self.record_hi, "RECORD_POS": self.record_pos,
        }
        return values.get(name, 0), False

    def apb_write(self, address, data):
        """Returns pslverr."""
        name = REGISTER_NAMES.get(address)
        if name is None or name in COUNTERS or name in ("ID", "STATUS", "RESYNC_CONN", "RESYNC_POS"):
            return True
        if self.in_reset and name in CORE_ACCESS:
            return True
        data &= MASK32
        if name == "SCAN_CHAIN":
            self.scan_chain = data & 7
        elif name == "SCAN_IDLE":
            self.scan_idle = data & 0xFFFF
        elif name == "RECORD_LO":
            self.record_lo = data
        elif name == "RECORD_HI":
            self.record_hi = data
        elif name == "RECORD_POS":
            self.record_pos = data
        elif name == "COUNTER_CLEAR" and data & 1:
            self.counters = dict.fromkeys(COUNTERS, 0)
        elif name == "RESYNC_POP" and data & 1 and self.queue:
            self.queue.pop(0)
        elif name == "RESYNC_COMMIT":
            self.commit(data & 0xFFFFFF, (self.record_hi << 32) | self.record_lo, self.record_pos)
        return False


class ContextMemory:
    """Context memory at the other end of the link, answering fills on request."""

    def __init__(self):
        self.keys = {}
        self.states = {}
        self.requests = []

    def provision(self, conn, engine, key, ghash_key, state=0):
        self.keys[(conn, engine)] = key_beat(key, ghash_key)
        self.states[(conn, engine)] = state

    def take(self, cache):
        for message in cache.take_link():
            if message["type"] == "write_back":
                self.states[message["context"]] = message["data"]
            else:
                self.requests.append(message)

    def answer(self, cache, count=None):
        answered = 0
        while self.requests and (count is None or answered < count):
            request = self.requests.pop(0)
            conn, engine = request["context"]
            cache.fill(conn, engine, request["line"], self.keys[request["context"]], self.states[request["context"]])
            answered += 1
            self.take(cache)
        return answered

    def serve(self, cache):
        self.take(cache)
        self.answer(cache)

    def link_down(self):
        self.requests = []
