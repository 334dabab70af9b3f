"""Command-level reference model of Rotala-ZRWA.

The model has no notion of cycles. It applies commands, copy-descriptor
departures, completions, cleanups and register accesses in the order in which
the caller gives them, and says what the block must answer. Slots are kept as
identities: a staged sector names the UPDATE (by command index) whose slot it
holds, since the block is free to choose the slot number itself.

Where the answer would depend on timing that the ports do not fix, the model
raises Uncertain with the flushes that must be known to be finished first.
"""

OP_LOOKUP = 0x1
OP_UPDATE = 0x2
OP_FLUSH = 0x3

KIND_UNKNOWN = 0x0
KIND_LOOKUP = 0x1
KIND_UPDATE = 0x2
KIND_FLUSH = 0x3
KIND_FLUSH_DONE = 0x4

STATUS_OK = 0
STATUS_BUSY = 1
STATUS_ERROR = 2

AXI_OKAY = 0
AXI_SLVERR = 2

BANKS = 4
ZONES = 512
SECTORS = 64
SLOTS = 8192
FLUSH_ENTRIES = 8
INFLIGHT_DEPTH = 24

# Expected entry forms
ENTRY_ZERO = 0      # all-zero entry
ENTRY_REF = 1       # valid, write tag, slot of UPDATE number ref
ENTRY_EITHER = 2    # ENTRY_REF or zero (LOOKUP of a zone in cleanup)
ENTRY_NEW = 3       # valid, write tag, a slot that no other staged sector holds

# Register offsets
REG_ID = 0x000
REG_CONFIG = 0x004
REG_CONTROL = 0x008
REG_CLEAR = 0x00C
REG_STATUS = 0x010
REG_ERROR_COUNT = 0x014
REG_ERROR_INFO = 0x018
REG_LOOKUP_COUNT = 0x020
REG_UPDATE_COUNT = 0x024
REG_FLUSH_COUNT = 0x028
REG_BUSY_COUNT = 0x02C
REG_COPY_COUNT = 0x030
REG_COMPLETION_COUNT = 0x034

ID_VALUE = 0x5A525741
EVENT_COUNTERS = ("lookup", "update", "flush", "busy", "copy", "completion")
COUNTER_OFFSETS = {
    REG_LOOKUP_COUNT: "lookup",
    REG_UPDATE_COUNT: "update",
    REG_FLUSH_COUNT: "flush",
    REG_BUSY_COUNT: "busy",
    REG_COPY_COUNT: "copy",
    REG_COMPLETION_COUNT: "completion",
}

MASK32 = 0xFFFFFFFF


class Uncertain(Exception):
    """The outcome depends on whether these flushes (command indices) are done,
    and with drain, on whether earlier responses have left."""

    def __init__(self, flushes, drain=False):
        super().__init__(sorted(flushes), drain)
        self.flushes = sorted(flushes)
        self.drain = drain


class ModelError(Exception):
    """The caller asked for an event that cannot take place."""


def bits(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def command_word(opcode, tag, payload):
    return (opcode << 124) | (tag << 108) | payload


def lookup_lane(zone, sector, valid=True):
    return (int(valid) << 15) | (zone << 6) | sector


def lookup_command(tag, lanes):
    """lanes: four 16-bit lane fields (use lookup_lane, or 0 for an idle lane)."""
    payload = 0
    for index, lane in enumerate(lanes):
        payload |= lane << (16 * index)
    return command_word(OP_LOOKUP, tag, payload)


def update_command(tag, zone, sector, wtag):
    return command_word(OP_UPDATE, tag, (wtag << 16) | (zone << 6) | sector)


def flush_command(tag, zone):
    return command_word(OP_FLUSH, tag, zone << 6)


class Expect:
    """What one response must hold. entries: four (form, wtag, ref) triples."""

    def __init__(self, kind, status, tag, mask=0, entries=None):
        self.kind = kind
        self.status = status
        self.tag = tag
        self.mask = mask
        self.entries = entries or [(ENTRY_ZERO, 0, 0)] * 4

    def __repr__(self):
        return "Expect(kind=%d status=%d tag=%04x mask=%x entries=%s)" % (
            self.kind, self.status, self.tag, self.mask, self.entries)


class Descriptor:
    def __init__(self, zone, first, count, last, refs):
        self.zone = zone
        self.first = first
        self.count = count
        self.last = last
        self.refs = refs

    def __repr__(self):
        return "Descriptor(zone=%d first=%d count=%d last=%d refs=%s)" % (
            self.zone, self.first, self.count, self.last, self.refs)


class Flush:
    # States: open (walk or sending), sent (last descriptor has left),
    # cleaning (completion taken, FLUSH_DONE not yet known), done.
    def __init__(self, index, zone, tag, descriptors):
        self.index = index
        self.zone = zone
        self.tag = tag
        self.descriptors = descriptors
        self.state = "open"


class Model:
    def __init__(self, inflight_depth=INFLIGHT_DEPTH):
        self.inflight_depth = inflight_depth
        self.control = 1
        self.axi_in_reset = False
        self.core_reset()

    # Resets

    def core_reset(self):
        # table[bank][(zone index, sector)] = (wtag, ref)
        self.table = [dict() for _ in range(BANKS)]
        self.flushes = {}           # zone -> Flush, for every flush not yet done
        # FLUSHes of flushing zones, counted as open by the top until the bank
        # answers them BUSY. Nothing at the ports says when that is.
        self.busy_in_flight = 0
        self.counters = dict.fromkeys(EVENT_COUNTERS, 0)
        self.error_count = 0
        self.error_info = 0
        self.error_info_known = True

    def axi_reset(self, asserted):
        self.axi_in_reset = asserted
        if asserted:
            self.control = 1

    # Helpers

    def counting(self):
        return self.control == 1 or self.axi_in_reset

    def count(self, name, amount=1):
        if self.counting():
            self.counters[name] = (self.counters[name] + amount) & MASK32

    def error(self, source, opcode, field):
        self.error_count = min(self.error_count + 1, MASK32)
        if not (self.error_info >> 31):
            self.error_info = (1 << 31) | (source << 30) | (opcode << 24) | field

    def open_flushes(self):
        return len(self.flushes)

    def flushes_in(self, bank, states):
        return [f for f in self.flushes.values() if f.zone % BANKS == bank and f.state in states]

    def staged(self, bank):
        return len(self.table[bank])

    def lookup_entry(self, zone, sector):
        bank = zone % BANKS
        found = self.table[bank].get((zone >> 2, sector))
        if found is None:
            return (ENTRY_ZERO, 0, 0)
        flush = self.flushes.get(zone)
        if flush is not None and flush.state == "cleaning":
            return (ENTRY_EITHER, found[0], found[1])
        return (ENTRY_REF, found[0], found[1])

    def walk(self, zone):
        bank = zone % BANKS
        rows = self.table[bank]
        descriptors = []
        for word in range(SECTORS // 8):
            run = None
            for element in range(8):
                sector = word * 8 + element
                entry = rows.get((zone >> 2, sector))
                if entry is None:
                    if run:
                        descriptors.append(run)
                    run = None
                    continue
                if run is None:
                    run = Descriptor(zone, sector, 0, False, [])
                run.count += 1
                run.refs.append(entry[1])
            if run:
                descriptors.append(run)
        if not descriptors:
            descriptors.append(Descriptor(zone, 0, 0, False, []))
        descriptors[-1].last = True
        return descriptors

    # Commands

    def command(self, index, data):
        """Apply command number index. Returns (Expect, Flush or None)."""
        opcode = bits(data, 127, 124)
        tag = bits(data, 123, 108)
        if opcode == OP_LOOKUP:
            reserved = bits(data, 107, 64)
        elif opcode == OP_UPDATE:
            reserved = bits(data, 107, 18) | bits(data, 15, 15)
        elif opcode == OP_FLUSH:
            reserved = bits(data, 107, 15) | bits(data, 5, 0)
        else:
            reserved = None

        if reserved is None or reserved:
            kind = opcode if opcode in (OP_LOOKUP, OP_UPDATE, OP_FLUSH) else KIND_UNKNOWN
            self.error(0, opcode, tag)
            return Expect(kind, STATUS_ERROR, tag), None

        if opcode == OP_LOOKUP:
            return self.lookup(data, tag), None
        if opcode == OP_UPDATE:
            return self.update(index, data, tag), None
        return self.flush(index, data, tag)

    def lookup(self, data, tag):
        mask = 0
        entries = []
        for lane in range(4):
            field = bits(data, 16 * lane + 15, 16 * lane)
            if not field >> 15:
                entries.append((ENTRY_ZERO, 0, 0))
                continue
            mask |= 1 << lane
            entries.append(self.lookup_entry(bits(field, 14, 6), bits(field, 5, 0)))
        self.count("lookup")
        return Expect(KIND_LOOKUP, STATUS_OK, tag, mask, entries)

    def update(self, index, data, tag):
        zone = bits(data, 14, 6)
        sector = bits(data, 5, 0)
        wtag = bits(data, 17, 16)
        bank = zone % BANKS
        flush = self.flushes.get(zone)
        if flush is not None:
            if flush.state == "cleaning":
                raise Uncertain([flush.index])
            self.count("busy")
            return Expect(KIND_UPDATE, STATUS_BUSY, tag)

        key = (zone >> 2, sector)
        present = self.table[bank].get(key)
        if self.staged(bank) < SLOTS:
            self.table[bank][key] = (wtag, index)
            self.count("update")
            return Expect(KIND_UPDATE, STATUS_OK, tag, 0x1, [(ENTRY_NEW, wtag, index)] + [(ENTRY_ZERO, 0, 0)] * 3)

        # Every sector of the bank is staged, so no slot is free. A cleanup
        # under way in this bank could free slots at any moment.
        cleaning = self.flushes_in(bank, ("cleaning",))
        if cleaning:
            raise Uncertain([f.index for f in cleaning])
        if present is None:
            raise ModelError("full bank without the sector staged")
        self.table[bank][key] = (wtag, present[1])
        self.count("update")
        return Expect(KIND_UPDATE, STATUS_OK, tag, 0x1, [(ENTRY_REF, wtag, present[1])] + [(ENTRY_ZERO, 0, 0)] * 3)

    def flush(self, index, data, tag):
        zone = bits(data, 14, 6)
        flush = self.flushes.get(zone)
        settled = [f for f in self.flushes.values() if f.state != "cleaning"]
        cleaning = [f for f in self.flushes.values() if f.state == "cleaning"]
        if flush is not None:
            if flush.state == "cleaning":
                raise Uncertain([flush.index])
            self.count("busy")
            if len(settled) + len(cleaning) + self.busy_in_flight < FLUSH_ENTRIES:
                self.busy_in_flight += 1
            return Expect(KIND_FLUSH, STATUS_BUSY, tag), None
        if len(settled) >= FLUSH_ENTRIES:
            self.count("busy")
            return Expect(KIND_FLUSH, STATUS_BUSY, tag), None
        if len(settled) + len(cleaning) + self.busy_in_flight >= FLUSH_ENTRIES:
            raise Uncertain([f.index for f in cleaning], drain=self.busy_in_flight > 0)
        flush = Flush(index, zone, tag, self.walk(zone))
        self.flushes[zone] = flush
        return Expect(KIND_FLUSH, STATUS_OK, tag), flush

    def drained(self):
        """Every response so far has left."""
        self.busy_in_flight = 0

    # Flash path

    def descriptors_sent(self, zone):
        flush = self.flushes[zone]
        if flush.state != "open":
            raise ModelError("descriptors of zone %d already sent" % zone)
        flush.state = "sent"
        self.count("copy", len(flush.descriptors))

    def completion(self, data, ordered=True):
        """A completion arrives. Returns True when it is taken.

        ordered is False when the completion's time against the errors of
        nearby commands is not fixed, so that the first error is not known.
        """
        zone = bits(data, 8, 0)
        flush = self.flushes.get(zone)
        if bits(data, 31, 9) == 0 and flush is not None and flush.state == "sent":
            flush.state = "cleaning"
            self.count("completion")
            return True
        if not ordered:
            self.error_info_known = False
        self.error(1, 0, zone)
        return False

    def cleanup_done(self, zone):
        """The FLUSH_DONE of zone leaves. Returns its Expect."""
        flush = self.flushes.get(zone)
        if flush is None or flush.state != "cleaning":
            raise ModelError("zone %d is not in cleanup" % zone)
        bank = zone % BANKS
        for sector in range(SECTORS):
            self.table[bank].pop((zone >> 2, sector), None)
        del self.flushes[zone]
        self.count("flush")
        return Expect(KIND_FLUSH_DONE, STATUS_OK, flush.tag, 0, [(ENTRY_ZERO, 0, zone)] + [(ENTRY_ZERO, 0, 0)] * 3)

    # Registers

    def status(self):
        return 1 | (self.open_flushes() << 4)

    def config(self):
        return self.inflight_depth | (BANKS << 8) | (FLUSH_ENTRIES << 12)

    def axi_read(self, address):
        offset = address & 0xFFC
        if offset == REG_ID:
            return AXI_OKAY, ID_VALUE
        if offset == REG_CONFIG:
            return AXI_OKAY, self.config()
        if offset == REG_CONTROL:
            return AXI_OKAY, self.control
        if offset == REG_CLEAR:
            return AXI_OKAY, 0
        if offset == REG_STATUS:
            return AXI_OKAY, self.status()
        if offset == REG_ERROR_COUNT:
            return AXI_OKAY, self.error_count
        if offset == REG_ERROR_INFO:
            return AXI_OKAY, self.error_info
        if offset in COUNTER_OFFSETS:
            return AXI_OKAY, self.counters[COUNTER_OFFSETS[offset]]
        return AXI_SLVERR, 0

    def axi_write(self, address, data, strobe=0xF):
        offset = address & 0xFFC
        if offset == REG_CONTROL:
            if strobe & 1:
                self.control = data & 1
            return AXI_OKAY
        if offset == REG_CLEAR:
            if data & 1:
                self.counters = dict.fromkeys(EVENT_COUNTERS, 0)
            if data & 2:
                self.error_count = 0
                self.error_info = 0
                self.error_info_known = True
            return AXI_OKAY
        if offset in (REG_ID, REG_CONFIG, REG_STATUS, REG_ERROR_COUNT, REG_ERROR_INFO) or offset in COUNTER_OFFSETS:
            return AXI_OKAY
        return AXI_SLVERR


class ResponseOrder:
    """Checks a stream of responses against the order rules.

    Command responses must leave in command order. A FLUSH_DONE may leave
    anywhere after the accept response of its own FLUSH.
    """

    def __init__(self):
        self.expected = []      # tags of commands in acceptance order
        self.accepted_flush = {}  # zone -> tag, accept response seen
        self.pending_flush = {}   # zone -> tag, FLUSH sent, accept not yet seen

    def command(self, tag, flush_zone=None):
        self.expected.append((tag, flush_zone))
        if flush_zone is not None:
            self.pending_flush[flush_zone] = tag

    def response(self, kind, tag, zone=None):
        if kind == KIND_FLUSH_DONE:
            if self.accepted_flush.get(zone) != tag:
                raise ModelError("FLUSH_DONE of zone %d before its accept" % zone)
            del self.accepted_flush[zone]
            return
        if not self.expected:
            raise ModelError("response with no command")
        want, flush_zone = self.expected.pop(0)
        if want != tag:
            raise ModelError("response tag %04x out of order, expected %04x" % (tag, want))
        if flush_zone is not None and kind == KIND_FLUSH:
            self.accepted_flush[flush_zone] = self.pending_flush.pop(flush_zone)
