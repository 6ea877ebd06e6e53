# Teide-SGW reference model at the ports, with a frame builder

import struct
from dataclasses import dataclass, field

PASS = 0x0
CRC_ERROR = 0x1
LENGTH_ERROR = 0x2
TRUNCATED = 0x3
DATA_ID_ERROR = 0x4
COUNTER_REPEAT = 0x5
COUNTER_JUMP = 0x6
TIMEOUT = 0x7
UNCONFIGURED = 0x8
NO_ROOM = 0x9
CONFIG_APPLIED = 0xA
CONFIG_REJECTED = 0xB
ABORTED = 0xC

CODES = {
    "PASS": PASS, "CRC_ERROR": CRC_ERROR, "LENGTH_ERROR": LENGTH_ERROR,
    "TRUNCATED": TRUNCATED, "DATA_ID_ERROR": DATA_ID_ERROR,
    "COUNTER_REPEAT": COUNTER_REPEAT, "COUNTER_JUMP": COUNTER_JUMP,
    "TIMEOUT": TIMEOUT, "UNCONFIGURED": UNCONFIGURED, "NO_ROOM": NO_ROOM,
    "CONFIG_APPLIED": CONFIG_APPLIED, "CONFIG_REJECTED": CONFIG_REJECTED,
    "ABORTED": ABORTED,
}

STREAMS = 64
MAX_FRAME = 1522
SLOT_BYTES = 2048
PIECE_BYTES = 256
PAGES = 128
PAGE_BEATS = 32
RESERVED_PAGES = 6
UNCOVERED_PAGES = 58
TICK_CYCLES = 1024
VERDICT_DELAY = 5
FRAME_SPACING = 9
CONFIG_WINDOW = 15
STATE_CODES = (PASS, COUNTER_JUMP, TIMEOUT)

TARGET_STREAM = 1
TARGET_RING = 2
TARGET_CONTROL = 3
TARGET_REGISTER = 4

VLAN_TPIDS = (0x8100, 0x88A8)
ETHERTYPE = 0x88B5


# CRC-32P4

CRC_POLY = int(f"{0xF4ACFB13:032b}"[::-1], 2)


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC_POLY if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32p4(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


# Frame builder

def data_frame(counter, data_id, data=b"", length=None, crc=None, vlan=False,
               size=None, ethertype=ETHERTYPE):
    """Build a frame without FCS. Fields left as None are made correct.

    size pads the frame with zeros or cuts it, and defaults to the natural
    length padded to 60 bytes.
    """
    if length is None:
        length = 12 + len(data)
    header = struct.pack(">HHI", length & 0xFFFF, counter & 0xFFFF, data_id & 0xFFFFFFFF)
    if crc is None:
        crc = crc32p4(header + data)
    frame = bytes(range(1, 13))
    if vlan:
        frame += struct.pack(">HH", VLAN_TPIDS[0], 1)
    frame += struct.pack(">H", ethertype) + header + struct.pack(">I", crc) + data
    if size is None:
        size = max(60, len(frame))
    return frame[:size].ljust(size, b"\0")


def record(target, index, value):
    return bytes([target, index]) + bytes(6) + value.to_bytes(8, "big")


def stream_config(data_id, max_delta, timeout=0):
    return data_id | max_delta << 32 | timeout << 48


def ring_config(base, log2_slots, write_count=0):
    return (base & ~0x7FF) | log2_slots << 8 | write_count


def stream_control(quota, enable=True):
    return quota | int(enable) << 8


def config_frame(records, counter, config_data_id=0, **options):
    data = b"".join(record(*entry) for entry in records)
    return data_frame(counter, config_data_id, data, **options)


def event_from_json(item):
    """Turn a JSON event into a model event, building the frame if needed."""
    kind = item["kind"]
    cycle = item.get("cycle")
    stream = item.get("stream", 0)
    if kind == "credit":
        return {"kind": "credit", "stream": stream, "count": item["count"], "cycle": cycle}

    def number(key):
        return int(str(item[key]), 0) if key in item else None

    if kind == "config":
        records = [(t, i, int(str(v), 0)) for t, i, v in item["records"]]
        frame = config_frame(records, number("counter"), number("data_id") or 0,
                             length=number("length"), crc=number("crc"), size=number("size"))
    elif "bytes" in item:
        frame = bytes.fromhex(item["bytes"])
    else:
        data = bytes(index & 0xFF for index in range(number("data_size") or 0))
        frame = data_frame(number("counter"), number("data_id"), data,
                           length=number("length"), crc=number("crc"),
                           vlan=item.get("vlan", False), size=number("size"))
    return {"kind": "frame", "stream": stream, "config": kind == "config",
            "data": frame, "cycle": cycle}


# Parsing and checks

@dataclass
class Parsed:
    length: int
    counter: int
    data_id: int
    crc_received: int
    crc_computed: int
    payload: bytes
    truncated: bool
    length_error: bool


def parse_frame(frame):
    cut = frame[:MAX_FRAME]
    offset = 18 if int.from_bytes(cut[12:14], "big") in VLAN_TPIDS else 14
    header = cut[offset:offset + 8].ljust(8, b"\0")
    crc_received = int.from_bytes(cut[offset + 8:offset + 12].ljust(4, b"\0"), "big")
    length, counter, data_id = struct.unpack(">HHI", header)
    received = cut[offset + 12:]

    runt = len(cut) < offset + 12
    if runt or length < 12:
        payload = b""
    else:
        payload = received[:length - 12]
    length_error = runt or length < 12 or length - 12 > len(received)

    return Parsed(length, counter, data_id, crc_received, crc32p4(header + payload),
                  payload, len(frame) > MAX_FRAME, length_error)


def e2e_code(parsed, data_id, max_delta, timeout, state, tick):
    if parsed.truncated:
        return TRUNCATED
    if parsed.length_error:
        return LENGTH_ERROR
    if parsed.crc_computed != parsed.crc_received:
        return CRC_ERROR
    if parsed.data_id != data_id:
        return DATA_ID_ERROR
    if state is not None:
        last_counter, last_tick = state
        delta = (parsed.counter - last_counter) % 65536
        if delta == 0:
            return COUNTER_REPEAT
        if delta > max_delta:
            return COUNTER_JUMP
        if timeout and (tick - last_tick) % 2**32 > timeout:
            return TIMEOUT
    return PASS


def config_records(payload):
    """Records of a configuration payload, or None if any is bad."""
    count, rest = divmod(len(payload), 16)
    if rest or not 1 <= count <= 8:
        return None
    records = []
    for position in range(0, len(payload), 16):
        target, index = payload[position], payload[position + 1]
        value = int.from_bytes(payload[position + 8:position + 16], "big")
        if target in (TARGET_STREAM, TARGET_RING, TARGET_CONTROL):
            if index >= STREAMS:
                return None
        elif target != TARGET_REGISTER or index != 0:
            return None
        records.append((target, index, value))
    return records


# Slot and TLPs

def slot_header(length, counter, stream, code, recheck, write_count):
    return (length | counter << 16 | stream << 32 | code << 40
            | int(recheck) << 44 | write_count << 48)


def header_fields(word):
    return {"length": word & 0x7FF, "counter": word >> 16 & 0xFFFF,
            "stream": word >> 32 & 0x3F, "code": word >> 40 & 0xF,
            "recheck": word >> 44 & 1, "write_count": word >> 48 & 0xFF}


@dataclass
class Beat:
    data: int
    sop: bool
    eop: bool
    empty: bool


@dataclass
class Tlp:
    address: int
    header: list
    data: list
    beats: list

    @property
    def length(self):
        return len(self.data)


def make_tlp(address, data):
    words = [int.from_bytes(data[index:index + 4], "little") for index in range(0, len(data), 4)]
    four_dw = address >> 32 != 0
    header = [(0b011 if four_dw else 0b010) << 29 | len(words) & 0x3FF,
              (0 if len(words) == 1 else 0xF) << 4 | 0xF]
    if four_dw:
        header += [address >> 32, address & 0xFFFFFFFC]
    else:
        header += [address & 0xFFFFFFFC]

    sequence = header + words
    beats = []
    for index in range(0, len(sequence), 2):
        pair = sequence[index:index + 2]
        beats.append(Beat(pair[0] | (pair[1] << 32 if len(pair) == 2 else 0),
                          index == 0, index + 2 >= len(sequence), len(pair) == 1))
    return Tlp(address, header, words, beats)


def slot_tlps(slot, payload, header):
    words = (len(payload) + 7) // 8
    image = payload.ljust(8 * words, b"\0") + header.to_bytes(8, "little")
    start = slot + SLOT_BYTES - len(image)
    tlps = []
    position = 0
    while position < len(image):
        address = start + position
        end = min(len(image), position + PIECE_BYTES - address % PIECE_BYTES)
        tlps.append(make_tlp(address, image[position:end]))
        position = end
    return tlps


# Block model

@dataclass
class Delivery:
    cycle: int
    slot: int
    write_count: int
    header: int
    payload: bytes
    tlps: list


@dataclass
class Result:
    index: int
    stream: int
    config: bool
    start: int
    last: int
    verdict_cycle: int
    parsed: Parsed
    code: int = PASS
    admitted: bool = False
    covered: bool = False
    pages: int = 0
    records: list = field(default_factory=list)
    delivery: Delivery = None

    @property
    def sent(self):
        return self.delivery is not None


class Model:
    def __init__(self, entries=32):
        self.entries = entries
        self.config_data_id = 0
        self.config_state = None
        self.stream_config = [(0, 0, 0)] * STREAMS
        self.ring = [[0, 0, 0] for _ in range(STREAMS)]
        self.enable = [False] * STREAMS
        self.quota = [0] * STREAMS
        self.state = [None] * STREAMS
        self.credit = [0] * STREAMS
        self.credit_log = []
        self.results = []
        self.scoreboard = []
        self.ring_writes = []
        self.next_start = 0
        self.event_time = 0
        self.last_verdict = 0
        self.release_cycle = 0

    def run(self, events):
        for event in events:
            if event["kind"] == "credit":
                self.credit_return(event["stream"], event["count"], event.get("cycle"))
            else:
                self.frame(event["stream"], event["data"], event.get("config", False),
                           event.get("cycle"))
        self.finish()
        return self.results

    # Ingress timing and verdict

    def frame(self, stream, data, config=False, cycle=None):
        start = max(cycle or 0, self.next_start, self.event_time)
        beats = max(1, (len(data) + 7) // 8)
        last = start + beats - 1
        cut = start + min(beats, (MAX_FRAME + 7) // 8) - 1
        self.next_start = max(start + FRAME_SPACING, last + 2)
        self.event_time = start
        self.last_verdict = cut + VERDICT_DELAY
        self._advance(start - 1)

        parsed = parse_frame(data)
        result = Result(len(self.results), stream, config, start, last, self.last_verdict, parsed)
        tick = result.verdict_cycle // TICK_CYCLES % 2**32
        if config:
            self._configure(result, tick)
        elif not self.enable[stream]:
            result.code = UNCONFIGURED
        else:
            result.pages = -(-(1 + (len(parsed.payload) + 7) // 8) // PAGE_BEATS)
            if not self._admit(result):
                result.code = NO_ROOM
            else:
                result.admitted = True
                self.scoreboard.append(result)
                data_id, max_delta, timeout = self.stream_config[stream]
                result.code = e2e_code(parsed, data_id, max_delta, timeout, self.state[stream], tick)
                if result.code in STATE_CODES:
                    self.state[stream] = (parsed.counter, tick)
        self.results.append(result)
        return result

    def _configure(self, result, tick):
        parsed = result.parsed
        code = e2e_code(parsed, self.config_data_id, CONFIG_WINDOW, 0, self.config_state, tick)
        if code in STATE_CODES:
            self.config_state = (parsed.counter, tick)
        records = config_records(parsed.payload)
        if code != PASS or records is None:
            result.code = CONFIG_REJECTED
            return

        result.code = CONFIG_APPLIED
        result.records = records
        for target, index, value in records:
            if target == TARGET_STREAM:
                self.stream_config[index] = (value & 0xFFFFFFFF, value >> 32 & 0xFFFF, value >> 48)
                self.state[index] = None
            elif target == TARGET_RING:
                self.ring_writes.append((result.verdict_cycle, index, value))
            elif target == TARGET_CONTROL:
                self.quota[index] = value & 0xFF
                self.enable[index] = bool(value >> 8 & 1)
                self.state[index] = None
            else:
                self.config_data_id = value & 0xFFFFFFFF

    # Admission

    def _admit(self, result):
        stream = result.stream
        own = [entry for entry in self.scoreboard if entry.stream == stream]
        uncovered = [entry for entry in self.scoreboard if not entry.covered]
        result.covered = len(own) < self.credit[stream]

        if len(self.scoreboard) >= self.entries:
            return False
        if PAGES - sum(entry.pages for entry in self.scoreboard) < RESERVED_PAGES:
            return False
        if sum(entry.pages for entry in own) >= self.quota[stream]:
            return False
        if not result.covered:
            if len(uncovered) >= self.entries // 2:
                return False
            if sum(entry.pages for entry in uncovered) > UNCOVERED_PAGES:
                return False
        return True

    # Credit and release

    def credit_return(self, stream, count, cycle=None):
        # A credit without a cycle reaches the counter at the previous frame's
        # verdict. The next frame starts a cycle later so that it sees the release.
        time = max(self.event_time, self.last_verdict if cycle is None else cycle)
        self.event_time = time
        self.next_start = max(self.next_start, time + 1)
        self._advance(time - 1)
        self.credit[stream] = min(255, self.credit[stream] + count)
        self.credit_log.append((time, stream, count, self.credit[stream]))

    def finish(self):
        self._advance(float("inf"))
        self._write_rings(float("inf"))

    def _write_rings(self, cycle):
        for write in [write for write in self.ring_writes if write[0] <= cycle]:
            _, index, value = write
            self.ring[index] = [value & ~0x7FF, value >> 8 & 7, value & 0xFF]
            self.ring_writes.remove(write)

    def _advance(self, limit):
        # A released frame gives back its pages at once. The block frees them
        # as the egress reads them, which differs only near a full buffer.
        while self.scoreboard:
            heads = {}
            for entry in self.scoreboard:
                heads.setdefault(entry.stream, entry)
            ready = [(max(entry.verdict_cycle + 1, self.release_cycle), entry.index, entry)
                     for entry in heads.values() if self.credit[entry.stream] > 0]
            if not ready:
                break
            cycle, _, entry = min(ready, key=lambda item: (item[0], item[1]))
            if cycle > limit:
                break
            self._release(entry, cycle)
            self.release_cycle = cycle + 1
        if limit != float("inf"):
            self.release_cycle = max(self.release_cycle, limit + 1)

    def _release(self, result, cycle):
        # The ring entry is read at release, not when the builder starts the frame.
        self.scoreboard.remove(result)
        self.credit[result.stream] -= 1
        self.credit_log.append((cycle, result.stream, -1, self.credit[result.stream]))

        self._write_rings(cycle)
        ring = self.ring[result.stream]
        base, log2_slots, write_count = ring
        slot = base + (write_count % (1 << log2_slots)) * SLOT_BYTES
        ring[2] = (write_count + 1) % 256

        parsed = result.parsed
        header = slot_header(len(parsed.payload), parsed.counter, result.stream, result.code,
                             parsed.crc_computed == parsed.crc_received, write_count)
        result.delivery = Delivery(cycle, slot, write_count, header, parsed.payload,
                                   slot_tlps(slot, parsed.payload, header))
