# ============================================================================
# rsm_model.py  Transaction-level reference model of the reassembler
# ============================================================================

import zlib
from dataclasses import dataclass
from enum import IntEnum

# ---------------------------------------------------------------- format
PB_WORDS = 130
BODY_WORDS = 128
BODY_BYTES = 512
WINDOW_SLOTS = 32
SSN_MODULUS = 1 << 16
AGE_MODULUS = 1 << 12
STATION_SPAN = 16384
BEAT_BYTES = 16
HEADER_BYTES = 2
ICV_BYTES = 4
ID_MAGIC = 0x52534D


class Verdict(IntEnum):
    ACCEPTED = 0
    DUPLICATE = 1
    AHEAD = 2
    NO_WINDOW = 3
    CRC_ERROR = 4
    FRAMING_ERROR = 5
    BAD_STATION = 6
    LANE_DISABLED = 7


class WindowEventKind(IntEnum):
    OPENED = 0
    DISCARDED = 1


class Response(IntEnum):
    OKAY = 0
    SLVERR = 2


# ---------------------------------------------------------------- register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_PB_BASE = 0x008
ADDR_AGE_LIMIT = 0x00C
ADDR_AGE_TICK = 0x010
ADDR_MAX_MSDU = 0x014
ADDR_STATUS = 0x018
ADDR_IRQ_STATUS = 0x01C
ADDR_IRQ_ENABLE = 0x020
ADDR_COUNTERS = 0x040

COUNTER_NAMES = (
    "ACCEPTED",
    "DUPLICATE",
    "AHEAD",
    "NO_WINDOW",
    "CRC_ERROR",
    "FRAMING_ERROR",
    "BAD_STATION",
    "LANE_DISABLED",
    "LANDED",
    "MSDU",
    "ICV_ERROR",
    "FRAME_ERROR",
    "DISCARD",
    "DISCARD_DATA",
    "WRITE_ERROR",
    "READ_ERROR",
)

COUNTER_ADDRESS = {name: ADDR_COUNTERS + 4 * index for index, name in enumerate(COUNTER_NAMES)}

VERDICT_COUNTER = {
    Verdict.ACCEPTED: "ACCEPTED",
    Verdict.DUPLICATE: "DUPLICATE",
    Verdict.AHEAD: "AHEAD",
    Verdict.NO_WINDOW: "NO_WINDOW",
    Verdict.CRC_ERROR: "CRC_ERROR",
    Verdict.FRAMING_ERROR: "FRAMING_ERROR",
    Verdict.BAD_STATION: "BAD_STATION",
    Verdict.LANE_DISABLED: "LANE_DISABLED",
}

IRQ_CRC_ERROR = 0
IRQ_FRAMING_ERROR = 1
IRQ_DISCARD = 2
IRQ_WRITE_ERROR = 3
IRQ_READ_ERROR = 4
IRQ_ICV_ERROR = 5
IRQ_MASK = 0x3F

RESET_AGE_LIMIT = 500
RESET_AGE_TICK = 7499
RESET_MAX_MSDU = 1536


# ---------------------------------------------------------------- PB encoding
def pb_header(ssn, offset=0, boundary=False, oldest=False):
    return (ssn % SSN_MODULUS) | ((offset & 0x1FF) << 16) | (int(boundary) << 25) | (int(oldest) << 26)


def words_to_bytes(words):
    return b"".join((word & 0xFFFFFFFF).to_bytes(4, "little") for word in words)


def bytes_to_words(data):
    return [int.from_bytes(data[4 * i:4 * i + 4], "little") for i in range(len(data) // 4)]


def pb_words(ssn, body, offset=0, boundary=False, oldest=False):
    if len(body) != BODY_BYTES:
        raise ValueError("a PB body holds 512 bytes")
    words = [pb_header(ssn, offset, boundary, oldest)] + bytes_to_words(body)
    words.append(zlib.crc32(words_to_bytes(words)))
    return words


@dataclass
class PhyBlock:
    ssn: int
    body: bytes
    boundary: bool = False
    offset: int = 0
    oldest: bool = False

    def words(self):
        return pb_words(self.ssn, self.body, self.offset, self.boundary, self.oldest)


# ---------------------------------------------------------------- MAC frames
def mac_frame(msdu, icv_error=False):
    header = len(msdu).to_bytes(HEADER_BYTES, "little")
    icv = zlib.crc32(header + msdu) ^ (1 if icv_error else 0)
    return header + msdu + icv.to_bytes(ICV_BYTES, "little")


def segment(frames, first_ssn, oldest=True, start_offset=0):
    # Cuts a station's frame sequence into PBs the way a sender does.
    # Frames are MSDU bytes or ready-made frame bytes (tuple ("raw", bytes)).
    bodies = []
    starts = []
    current = bytearray(start_offset)
    first_start = None

    def close_body():
        nonlocal current, first_start
        current.extend(bytes(BODY_BYTES - len(current)))
        bodies.append(bytes(current))
        starts.append(first_start)
        current = bytearray()
        first_start = None

    for item in frames:
        data = item[1] if isinstance(item, tuple) else mac_frame(item)
        if BODY_BYTES - len(current) < HEADER_BYTES:
            close_body()
        if first_start is None:
            first_start = len(current)
        remaining = data
        while remaining:
            room = BODY_BYTES - len(current)
            current.extend(remaining[:room])
            remaining = remaining[room:]
            if len(current) == BODY_BYTES:
                close_body()
    if current or first_start is not None:
        close_body()

    blocks = []
    for index, body in enumerate(bodies):
        start = starts[index]
        blocks.append(PhyBlock(
            ssn=(first_ssn + index) % SSN_MODULUS,
            body=body,
            boundary=start is not None,
            offset=start if start is not None else 0,
            oldest=oldest and index == 0,
        ))
    return blocks


# ---------------------------------------------------------------- records
@dataclass
class SackRecord:
    ssn: int
    head: int
    station: int
    lane: int
    tag: int
    verdict: Verdict
    active: bool

    def pack(self):
        return (
            (self.ssn & 0xFFFF)
            | ((self.head & 0xFFFF) << 16)
            | ((self.station & 0x3F) << 32)
            | ((self.lane & 0x3) << 38)
            | ((self.tag & 0xFF) << 40)
            | ((int(self.verdict) & 0x7) << 48)
            | (int(self.active) << 51)
        )

    @classmethod
    def unpack(cls, value):
        if value >> 52:
            raise ValueError("SACK record bits 63:52 must be zero")
        return cls(
            ssn=value & 0xFFFF,
            head=(value >> 16) & 0xFFFF,
            station=(value >> 32) & 0x3F,
            lane=(value >> 38) & 0x3,
            tag=(value >> 40) & 0xFF,
            verdict=Verdict((value >> 48) & 0x7),
            active=bool((value >> 51) & 1),
        )


@dataclass
class Beat:
    tdata: int
    tkeep: int
    tlast: bool
    tuser: int


@dataclass
class Msdu:
    station: int
    data: bytes
    error: bool

    def beats(self):
        beats = []
        count = (len(self.data) + BEAT_BYTES - 1) // BEAT_BYTES
        for index in range(count):
            chunk = self.data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
            last = index == count - 1
            tuser = self.station | ((1 << 6) if (last and self.error) else 0)
            beats.append(Beat(
                tdata=int.from_bytes(chunk, "little"),
                tkeep=(1 << len(chunk)) - 1,
                tlast=last,
                tuser=tuser,
            ))
        return beats


@dataclass
class WindowEvent:
    kind: WindowEventKind
    station: int
    head: int


@dataclass
class StationRecord:
    head: int = 0
    stamp: int = 0
    active: bool = False
    accepted: int = 0


@dataclass
class ReleaseContext:
    resync: bool = True
    resync_from: int = 0
    offset: int = 0


@dataclass
class InFlight:
    lane: int
    station: int
    ssn: int
    body: bytes


# ---------------------------------------------------------------- descriptors
def descriptor_location(station, slot):
    entry = (station << 5) | slot
    sram = entry >> 10
    word = (entry >> 1) & 0x1FF
    mask = 0b1100 if entry & 1 else 0b0011
    return sram, word, mask


# ---------------------------------------------------------------- SACK schedule
def sack_sample_edges(last_word_edges, port_free_edge=0):
    # One read port, two words a verdict: a verdict whose last word is accepted
    # at edge t may present its head-word address at edge t + 2 at the earliest,
    # its record is valid from the third edge after that address and is sampled
    # one edge later. Ties go to the lowest lane, as after reset.
    pending = sorted((edge + 2, lane) for lane, edge in enumerate(last_word_edges) if edge is not None)
    sampled = [None] * len(last_word_edges)
    free = port_free_edge
    while pending:
        edge = max(free, min(item[0] for item in pending))
        ready = [item for item in pending if item[0] <= edge]
        chosen = min(ready, key=lambda item: item[1])
        pending.remove(chosen)
        sampled[chosen[1]] = edge + 4
        free = edge + 2
    return sampled


# ---------------------------------------------------------------- block model
class RsmModel:

    def __init__(self, stations=64, auto_land=True):
        if not 48 <= stations <= 64:
            raise ValueError("STATIONS must lie between 48 and 64")
        self.stations = stations
        self.auto_land = auto_land

        # SRAM contents and the packet buffer survive a core reset
        self.memory = {}
        self.read_error_beats = set()
        self.descriptor_words = {}
        self.reset_core()

    # ------------------------------------------------------------ resets
    def reset_core(self):
        self.lane_enable = 0
        self.release_enable = False
        self.aging_enable = False
        self.pb_base = 0
        self.age_limit = RESET_AGE_LIMIT
        self.age_tick = RESET_AGE_TICK
        self.max_msdu = RESET_MAX_MSDU
        self.irq_status = 0
        self.irq_enable = 0
        self.counters = {name: 0 for name in COUNTER_NAMES}

        self.age_now = 0
        self.tick_count = 0
        self.records = [StationRecord() for _ in range(self.stations)]
        self.landed = [0] * self.stations
        self.stalled = [False] * self.stations
        self.contexts = [ReleaseContext() for _ in range(self.stations)]
        self.in_flight = []
        self.counted_read_errors = set()
        self.release_hold = None
        self.next_station = 0

        self.sacks = []
        self.msdus = []
        self.window_events = []

    def reset_cfg(self):
        # Only AXI4-Lite channel state, which this model does not hold.
        pass

    # ------------------------------------------------------------ events
    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def _raise(self, bit):
        self.irq_status |= 1 << bit

    @property
    def irq(self):
        return int(bool(self.irq_status & self.irq_enable))

    # ------------------------------------------------------------ registers
    def read(self, address):
        index = address & 0xFFF
        if index == ADDR_ID:
            return (ID_MAGIC << 8) | self.stations, Response.OKAY
        if index == ADDR_CTRL:
            value = self.lane_enable | (int(self.release_enable) << 4) | (int(self.aging_enable) << 5)
            return value, Response.OKAY
        if index == ADDR_PB_BASE:
            return self.pb_base << 20, Response.OKAY
        if index == ADDR_AGE_LIMIT:
            return self.age_limit, Response.OKAY
        if index == ADDR_AGE_TICK:
            return self.age_tick, Response.OKAY
        if index == ADDR_MAX_MSDU:
            return self.max_msdu, Response.OKAY
        if index == ADDR_STATUS:
            # Lanes are idle between transactions, so no lane lacks a slot.
            return 1 << 4, Response.OKAY
        if index == ADDR_IRQ_STATUS:
            return self.irq_status, Response.OKAY
        if index == ADDR_IRQ_ENABLE:
            return self.irq_enable, Response.OKAY
        for name, counter_address in COUNTER_ADDRESS.items():
            if index == counter_address:
                return self.counters[name], Response.OKAY
        return 0, Response.SLVERR

    def write(self, address, data, strobe=0xF, events=()):
        index = address & 0xFFF
        mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                mask |= 0xFF << (8 * byte)

        def merged(old, width_mask):
            return ((old & ~mask) | (data & mask)) & width_mask

        response = Response.OKAY
        if index == ADDR_CTRL:
            value = merged(self.read(ADDR_CTRL)[0], 0x3F)
            self.lane_enable = value & 0xF
            self.release_enable = bool((value >> 4) & 1)
            self.aging_enable = bool((value >> 5) & 1)
        elif index == ADDR_PB_BASE:
            self.pb_base = merged(self.pb_base << 20, 0xFFF00000) >> 20
        elif index == ADDR_AGE_LIMIT:
            self.age_limit = merged(self.age_limit, 0xFFF)
        elif index == ADDR_AGE_TICK:
            self.age_tick = merged(self.age_tick, 0xFFFF)
        elif index == ADDR_MAX_MSDU:
            self.max_msdu = merged(self.max_msdu, 0x3FFF)
        elif index == ADDR_IRQ_STATUS:
            self.irq_status &= ~(data & mask & IRQ_MASK)
        elif index == ADDR_IRQ_ENABLE:
            self.irq_enable = merged(self.irq_enable, IRQ_MASK)
        else:
            response = Response.SLVERR

        # an event in the cycle of a clearing write wins
        for bit in events:
            self._raise(bit)
        return response

    # ------------------------------------------------------------ aging time base
    def run_cycles(self, cycles):
        period = self.age_tick + 1
        total = self.tick_count + cycles
        self.age_now = (self.age_now + total // period) % AGE_MODULUS
        self.tick_count = total % period

    def advance_ticks(self, ticks):
        self.run_cycles(ticks * (self.age_tick + 1))

    # ------------------------------------------------------------ lanes
    def receive(self, lane, words, station, tag=0):
        header = words[0]
        ssn = header & 0xFFFF
        offset = (header >> 16) & 0x1FF
        boundary = bool((header >> 25) & 1)
        oldest = bool((header >> 26) & 1)

        if not (self.lane_enable >> lane) & 1:
            status = Verdict.LANE_DISABLED
        elif len(words) != PB_WORDS:
            status = Verdict.FRAMING_ERROR
        elif zlib.crc32(words_to_bytes(words[:PB_WORDS - 1])) != words[PB_WORDS - 1]:
            status = Verdict.CRC_ERROR
        else:
            status = Verdict.ACCEPTED

        body = words_to_bytes(words[1:1 + BODY_WORDS]) if status == Verdict.ACCEPTED else None
        return self._verdict(lane, status, station & 0x3F, ssn, tag & 0xFF, oldest, boundary, offset, body)

    def receive_block(self, lane, block, station, tag=0):
        return self.receive(lane, block.words(), station, tag)

    # ------------------------------------------------------------ tracker
    def _verdict(self, lane, status, station, ssn, tag, oldest, boundary, offset, body):
        verdict = status
        if status == Verdict.ACCEPTED:
            if station >= self.stations:
                verdict = Verdict.BAD_STATION
            else:
                verdict = self._window_check(station, ssn, oldest)

        if verdict == Verdict.ACCEPTED:
            self._write_descriptor(station, ssn % WINDOW_SLOTS, offset, boundary)
            self.in_flight.append(InFlight(lane, station, ssn, body))

        if station < self.stations and self.records[station].active:
            head, active = self.records[station].head, True
        else:
            head, active = 0, False
        record = SackRecord(ssn, head, station, lane, tag, verdict, active)
        self.sacks.append(record)

        self._count(VERDICT_COUNTER[verdict])
        if verdict == Verdict.CRC_ERROR:
            self._raise(IRQ_CRC_ERROR)
        if verdict == Verdict.FRAMING_ERROR:
            self._raise(IRQ_FRAMING_ERROR)

        if verdict == Verdict.ACCEPTED and self.auto_land:
            self.land(station, ssn)
        return record

    def _window_check(self, station, ssn, oldest):
        record = self.records[station]
        slot = ssn % WINDOW_SLOTS

        if not record.active:
            if not oldest:
                return Verdict.NO_WINDOW
            record.active = True
            record.head = ssn
            record.accepted = 1 << slot
            record.stamp = self.age_now
            self._window_event(WindowEventKind.OPENED, station, ssn)
            return Verdict.ACCEPTED

        offset = (ssn - record.head) % SSN_MODULUS
        if offset < WINDOW_SLOTS:
            if (record.accepted >> slot) & 1:
                return Verdict.DUPLICATE
            if record.accepted == 0:
                record.stamp = self.age_now
            record.accepted |= 1 << slot
            return Verdict.ACCEPTED
        if offset < SSN_MODULUS // 2:
            return Verdict.AHEAD
        return Verdict.DUPLICATE

    def _window_event(self, kind, station, head):
        self.window_events.append(WindowEvent(kind, station, head))
        context = self.contexts[station]
        context.resync = True
        context.resync_from = 0
        context.offset = 0
        self.stalled[station] = False

    def _write_descriptor(self, station, slot, offset, boundary):
        sram, word, mask = descriptor_location(station, slot)
        entry = (offset & 0x1FF) | (int(boundary) << 9)
        old = self.descriptor_words.get((sram, word), 0)
        if mask == 0b0011:
            value = (old & 0xFFFF0000) | entry
        else:
            value = (old & 0x0000FFFF) | (entry << 16)
        self.descriptor_words[(sram, word)] = value

    def descriptor(self, station, slot):
        sram, word, mask = descriptor_location(station, slot)
        value = self.descriptor_words.get((sram, word), 0)
        entry = value & 0xFFFF if mask == 0b0011 else value >> 16
        return entry & 0x1FF, bool((entry >> 9) & 1)

    def _advance(self, station):
        record = self.records[station]
        slot = record.head % WINDOW_SLOTS
        record.accepted &= ~(1 << slot)
        self.landed[station] &= ~(1 << slot)
        record.head = (record.head + 1) % SSN_MODULUS
        record.stamp = self.age_now

    def is_landed(self, station, ssn):
        return bool((self.landed[station] >> (ssn % WINDOW_SLOTS)) & 1)

    # ------------------------------------------------------------ merge and landing
    def pb_address(self, station, slot):
        return (self.pb_base << 20) + station * STATION_SPAN + slot * BODY_BYTES

    def land(self, station, ssn, write_errors=0):
        for index, item in enumerate(self.in_flight):
            if item.station == station and item.ssn == ssn:
                pb = self.in_flight.pop(index)
                break
        else:
            raise AssertionError("no PB of station %d SSN %d is in flight" % (station, ssn))

        record = self.records[station]
        slot = ssn % WINDOW_SLOTS
        assert record.active and (ssn - record.head) % SSN_MODULUS < WINDOW_SLOTS
        assert (record.accepted >> slot) & 1
        assert not (self.landed[station] >> slot) & 1

        address = self.pb_address(station, slot)
        self.memory[address] = pb.body
        self.counted_read_errors = {beat for beat in self.counted_read_errors
                                    if not address <= beat < address + BODY_BYTES}
        self.landed[station] |= 1 << slot
        self._count("LANDED")
        for _ in range(write_errors):
            self._count("WRITE_ERROR")
            self._raise(IRQ_WRITE_ERROR)

    def land_all(self):
        while self.in_flight:
            item = self.in_flight[0]
            self.land(item.station, item.ssn)

    # ------------------------------------------------------------ aging
    def age_scan(self):
        if not self.aging_enable:
            return
        for station in range(self.stations):
            self.age_visit(station)

    def age_visit(self, station):
        record = self.records[station]
        if not record.active:
            return
        if (self.age_now - record.stamp) % AGE_MODULUS <= self.age_limit:
            return

        if record.accepted == 0:
            record.active = False
            self._count("DISCARD")
            self._raise(IRQ_DISCARD)
            return

        if record.accepted & ~self.landed[station]:
            return
        if self.release_hold == station:
            return
        highest = max((slot - record.head) % WINDOW_SLOTS
                      for slot in range(WINDOW_SLOTS) if (record.accepted >> slot) & 1)
        hole = any(not (record.accepted >> ((record.head + offset) % WINDOW_SLOTS)) & 1
                   for offset in range(highest))
        if self.is_landed(station, record.head) and not (self.stalled[station] and hole):
            return

        record.head = (record.head + highest + 1) % SSN_MODULUS
        record.accepted = 0
        self.landed[station] = 0
        record.stamp = self.age_now
        self._window_event(WindowEventKind.DISCARDED, station, record.head)
        self._count("DISCARD")
        self._count("DISCARD_DATA")
        self._raise(IRQ_DISCARD)

    # ------------------------------------------------------------ release
    def hold_release(self, station):
        self.release_hold = station

    def free_release(self):
        self.release_hold = None

    def release(self):
        produced = []
        if not self.release_enable or self.release_hold is not None:
            return produced
        progress = True
        while progress:
            progress = False
            for step in range(self.stations):
                station = (self.next_station + step) % self.stations
                msdus, moved = self._turn(station)
                produced.extend(msdus)
                progress = progress or moved
            self.next_station = (self.next_station + 1) % self.stations
        self.msdus.extend(produced)
        return produced

    def _pb_bytes(self, station, ssn):
        return self.memory[self.pb_address(station, ssn % WINDOW_SLOTS)]

    def _consume(self, station):
        context = self.contexts[station]
        self._advance(station)
        context.offset = 0
        context.resync_from = 0
        self.stalled[station] = False

    def _frame_error(self, station, offset):
        context = self.contexts[station]
        context.resync = True
        context.resync_from = offset + 1
        self._count("FRAME_ERROR")
        self._raise(IRQ_FRAMING_ERROR)

    def _turn(self, station):
        record = self.records[station]
        context = self.contexts[station]
        produced = []
        moved = False

        while record.active and self.is_landed(station, record.head):
            head = record.head

            # resynchronisation at the first frame boundary
            if context.resync:
                offset, boundary = self.descriptor(station, head % WINDOW_SLOTS)
                if boundary and offset >= context.resync_from:
                    context.resync = False
                    context.offset = offset
                else:
                    self._consume(station)
                    moved = True
                    continue

            # fewer than two bytes left: padding
            if BODY_BYTES - context.offset < HEADER_BYTES:
                self._consume(station)
                context.resync = True
                moved = True
                continue

            body = self._pb_bytes(station, head)
            start = context.offset
            length = int.from_bytes(body[start:start + HEADER_BYTES], "little")
            if length == 0:
                self._consume(station)
                context.resync = True
                moved = True
                continue

            end = start + HEADER_BYTES + length + ICV_BYTES
            last_index = (end - 1) // BODY_BYTES
            if length > self.max_msdu or last_index >= WINDOW_SLOTS - 1:
                self._frame_error(station, start)
                moved = True
                continue

            if not all(self.is_landed(station, head + index) for index in range(last_index + 1)):
                self.stalled[station] = True
                break

            # stream the complete frame
            stream = b"".join(self._pb_bytes(station, head + index) for index in range(last_index + 1))
            frame = stream[start:end]
            msdu = frame[HEADER_BYTES:HEADER_BYTES + length]
            icv = int.from_bytes(frame[-ICV_BYTES:], "little")
            icv_error = zlib.crc32(frame[:-ICV_BYTES]) != icv
            read_error = self._read_errors(station, head, start, end)

            produced.append(Msdu(station, msdu, icv_error or read_error))
            self._count("MSDU")
            if icv_error:
                self._count("ICV_ERROR")
                self._raise(IRQ_ICV_ERROR)
            self.stalled[station] = False
            moved = True

            for _ in range(end // BODY_BYTES):
                self._consume(station)
            context.offset = end % BODY_BYTES
            if context.offset == 0:
                context.resync = True

        return produced, moved

    def _read_errors(self, station, head, start, end):
        found = False
        for index in range((end - 1) // BODY_BYTES + 1):
            base = self.pb_address(station, (head + index) % WINDOW_SLOTS)
            first = max(start - index * BODY_BYTES, 0) // BEAT_BYTES
            last = (min(end - index * BODY_BYTES, BODY_BYTES) - 1) // BEAT_BYTES
            for beat in range(first, last + 1):
                address = base + beat * BEAT_BYTES
                if address in self.read_error_beats:
                    found = True
                    if address not in self.counted_read_errors:
                        self.counted_read_errors.add(address)
                        self._count("READ_ERROR")
                        self._raise(IRQ_READ_ERROR)
        return found
