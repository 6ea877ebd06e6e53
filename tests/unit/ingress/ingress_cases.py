#!/usr/bin/env python3
"""Stimulus, reference model and log check for tb_ingress.

generate writes the stimulus for the testbench and a JSON list of the
frames. check replays the frames through the reference model, using the
cycles in the simulation log for the tick counter, and compares every
logged event with it.
"""

import argparse
import json
import random
import sys

POLY = 0xC8DF352F
MAX_FRAME = 1522

PASS, CRC_ERROR, LENGTH_ERROR, TRUNCATED = 0x0, 0x1, 0x2, 0x3
DATA_ID_ERROR, COUNTER_REPEAT, COUNTER_JUMP, TIMEOUT = 0x4, 0x5, 0x6, 0x7
UNCONFIGURED, NO_ROOM, CONFIG_APPLIED, CONFIG_REJECTED = 0x8, 0x9, 0xA, 0xB

CONFIG_WINDOW = 15
RING_ENTRIES = 8


def crc32p4(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ POLY if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


# Frame builders

def e2e_frame(stream, counter, data_id, payload, vlan=None, length=None,
              crc=None, pad_to=0, config=False, extra=b""):
    eth = bytes([0x02, 0, 0, 0, 0, stream, 0x02, 0, 0, 0, 0, 0x10])
    if vlan is not None:
        eth += vlan.to_bytes(2, "big") + b"\x00\x05"
    eth += b"\x88\xb5"
    if length is None:
        length = len(payload) + 12
    head = length.to_bytes(2, "big") + counter.to_bytes(2, "big") + data_id.to_bytes(4, "big")
    if crc is None:
        crc = crc32p4(head + payload)
    frame = eth + head + crc.to_bytes(4, "big") + payload + extra
    if len(frame) < pad_to:
        frame += bytes([0xA5]) * (pad_to - len(frame))
    user = (stream & 63) | (0x80 if config else 0)
    return frame, user


def record(target, index, value, rng):
    reserved = bytes(rng.randrange(256) for _ in range(6))
    return bytes([target, index]) + reserved + value.to_bytes(8, "big")


def stream_word(data_id, max_delta, timeout):
    return (timeout << 48) | (max_delta << 32) | data_id


def control_word(enable, quota):
    return (enable << 8) | quota


# Reference model

def parse(frame):
    """Length rules and the stored stream of one frame."""
    trunc = len(frame) > MAX_FRAME
    data = frame[:MAX_FRAME]
    total = len(data)
    vlan = total >= 14 and int.from_bytes(data[12:14], "big") in (0x8100, 0x88A8)
    h = 18 if vlan else 14
    head = (data[h:h + 8] + bytes(8))[:8]
    result = {"trunc": trunc, "last_beat": (MAX_FRAME - 1) // 8 if trunc else (len(frame) - 1) // 8}
    if total < h + 12:
        payload = b""
        result.update(len_err=True, length=0, counter=0, data_id=0, rx_crc=None)
    else:
        length = int.from_bytes(data[h:h + 2], "big")
        received = total - h - 12
        short = length < 12
        over = not short and length - 12 > received
        size = 0 if short else min(length - 12, received)
        payload = data[h + 12:h + 12 + size]
        result.update(len_err=short or over, length=size,
                      counter=int.from_bytes(data[h + 2:h + 4], "big"),
                      data_id=int.from_bytes(data[h + 4:h + 8], "big"),
                      rx_crc=int.from_bytes(data[h + 8:h + 12], "big"))
    stored = head + payload
    result["crc_ok"] = result["rx_crc"] == crc32p4(stored)
    stored += bytes((-len(stored)) % 8)
    result["beats"] = [int.from_bytes(stored[i:i + 8], "little") for i in range(0, len(stored), 8)]
    result["payload"] = payload
    return result


class Model:
    def __init__(self):
        self.conf = [None] * 64
        self.state = [(0, 0)] * 64
        self.reset()
        self.ring = []
        self.stalled = False

    def reset(self):
        self.enable = [False] * 64
        self.quota = [0] * 64
        self.valid = [False] * 64
        self.config_id = 0
        self.config_counter = 0
        self.config_known = False

    def drain(self):
        """Records leave the ring in order, a ring record only while cfgr_ready is high."""
        if not self.stalled:
            self.ring = []
            return
        while self.ring and self.ring[0][0] != 2:
            self.ring.pop(0)

    def config_frame(self, info, frame_records):
        ok = not info["trunc"] and not info["len_err"] and info["crc_ok"] \
            and info["data_id"] == self.config_id
        delta = (info["counter"] - self.config_counter) & 0xFFFF
        accept = ok and (not self.config_known or delta != 0)
        passed = accept and (not self.config_known or delta <= CONFIG_WINDOW)
        size = info["length"]
        formed = size % 16 == 0 and 16 <= size <= 128
        self.drain()
        waiting = max(len(self.ring) - 1, 0)
        queued = []
        for target, index, value in frame_records:
            known = (target in (1, 2, 3) and index < 64) or (target == 4 and index == 0)
            if not known:
                formed = False
            elif target in (1, 2, 3):
                if waiting + len(queued) >= RING_ENTRIES:
                    formed = False
                else:
                    queued.append((target, index, value))
        applied = passed and formed
        if applied:
            for target, index, value in frame_records:
                if target == 1:
                    self.conf[index] = value
                    self.valid[index] = False
                elif target == 3:
                    self.enable[index] = bool(value >> 8 & 1)
                    self.quota[index] = value & 0xFF
                    self.valid[index] = False
                elif target == 4:
                    self.config_id = value & 0xFFFFFFFF
            self.ring += queued
        if accept:
            self.config_counter = info["counter"]
            self.config_known = True
        return CONFIG_APPLIED if applied else CONFIG_REJECTED, [r for r in queued] if applied else []

    def data_frame(self, stream, info, room, tick):
        """Verdict code of a data frame, and every check it fails."""
        failed = []
        if not self.enable[stream]:
            failed.append(UNCONFIGURED)
        if not room:
            failed.append(NO_ROOM)
        if info["trunc"]:
            failed.append(TRUNCATED)
        if info["len_err"]:
            failed.append(LENGTH_ERROR)
        if not info["crc_ok"]:
            failed.append(CRC_ERROR)
        word = self.conf[stream]
        if word is None and not failed:
            raise ValueError("stream %d checked without configuration" % stream)
        if word is not None and info["rx_crc"] is not None and not info["len_err"]:
            last_counter, last_tick = self.state[stream]
            delta = (info["counter"] - last_counter) & 0xFFFF
            elapsed = (tick - last_tick) & 0xFFFFFFFF
            timeout = word >> 48
            if info["data_id"] != word & 0xFFFFFFFF:
                failed.append(DATA_ID_ERROR)
            if self.valid[stream] and delta == 0:
                failed.append(COUNTER_REPEAT)
            if self.valid[stream] and delta > (word >> 32 & 0xFFFF):
                failed.append(COUNTER_JUMP)
            if self.valid[stream] and timeout and elapsed > timeout:
                failed.append(TIMEOUT)
        order = [UNCONFIGURED, NO_ROOM, TRUNCATED, LENGTH_ERROR, CRC_ERROR,
                 DATA_ID_ERROR, COUNTER_REPEAT, COUNTER_JUMP, TIMEOUT]
        code = next((c for c in order if c in failed), PASS)
        if code in (PASS, COUNTER_JUMP, TIMEOUT):
            self.state[stream] = (info["counter"], tick)
            self.valid[stream] = True
        return code, failed


# Scenarios

class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.items = []
        self.config_counter = 0
        self.config_id = 0
        self.counters = {}

    def frame(self, frame_user, room=True, idle=0, gaps=None, note=""):
        frame, user = frame_user
        self.items.append({"kind": "frame", "bytes": frame.hex(), "user": user, "room": room,
                           "idle": idle, "gaps": gaps, "note": note})

    def command(self, letter, value):
        self.items.append({"kind": "command", "letter": letter, "value": value})

    def config(self, records, counter=None, data_id=None, idle=0, **kw):
        if counter is None:
            self.config_counter = (self.config_counter + 1) & 0xFFFF
            counter = self.config_counter
        if data_id is None:
            data_id = self.config_id
        payload = b"".join(record(t, i, v, self.rng) for t, i, v in records)
        self.frame(e2e_frame(kw.pop("stream", 63), counter, data_id, payload, config=True, **kw),
                   idle=idle, note="config")

    def data(self, stream, data_id, payload_size=8, counter=None, idle=0, room=True, gaps=None, **kw):
        if counter is None:
            counter = self.counters.get(stream, 0) + 1
        self.counters[stream] = counter
        payload = bytes(self.rng.randrange(256) for _ in range(payload_size))
        self.frame(e2e_frame(stream, counter, data_id, payload, **kw), room=room, idle=idle, gaps=gaps)


IDS = {s: 0x11111111 * s for s in range(1, 8)}
IDS[10] = 0xAAAA0001


def directed(sc):
    rng = sc.rng
    sc.command("W", 10)

    # streams 1 to 5 enabled, 1 to 5 configured
    sc.config([(3, s, control_word(1, 20 + s)) for s in range(1, 6)] +
              [(1, 1, stream_word(IDS[1], 3, 0)), (1, 2, stream_word(IDS[2], 10, 2)),
               (1, 3, stream_word(IDS[3], 5, 0))])
    sc.config([(1, 4, stream_word(IDS[4], 1, 0)), (1, 5, stream_word(IDS[5], 200, 0)),
               (2, 1, 0x1234567800000700), (2, 2, 0x8765432100000305)])

    # every E2E code on stream 1
    sc.data(1, IDS[1], counter=100, idle=3)
    sc.data(1, IDS[1], counter=101)
    sc.data(1, IDS[1], counter=101)
    sc.data(1, IDS[1], counter=105)
    sc.data(1, IDS[1], counter=106)
    sc.data(1, IDS[1], counter=107, crc=0xDEADBEEF)
    sc.data(1, 0x12345678, counter=107)
    sc.data(1, 0x12345678, counter=106)
    sc.data(1, IDS[1], counter=107)
    sc.data(1, IDS[1], counter=108, room=False)
    sc.data(1, IDS[1], counter=108)
    sc.data(9, 0x99999999, counter=1)

    # length rules
    for size in (1, 6, 8, 13, 14, 16, 20, 24, 25):
        frame, user = e2e_frame(1, 110, IDS[1], b"")
        sc.frame((frame[:size], user))
    frame, user = e2e_frame(1, 110, IDS[1], b"", vlan=0x8100)
    for size in (14, 16, 24, 29):
        sc.frame((frame[:size], user))
    sc.data(1, IDS[1], counter=110, length=5)
    sc.data(1, IDS[1], counter=110, payload_size=20, length=100)
    sc.data(1, IDS[1], counter=110, payload_size=21, length=34)
    sc.data(1, IDS[1], counter=110, payload_size=6, length=20, vlan=0x88A8)
    sc.data(1, IDS[1], counter=111, payload_size=MAX_FRAME - 26)
    sc.data(1, IDS[1], counter=112, payload_size=MAX_FRAME - 25)
    sc.data(1, IDS[1], counter=113, payload_size=MAX_FRAME - 20)
    sc.data(1, IDS[1], counter=114, payload_size=40, extra=bytes(1600), gaps=[0] * 100 + [2] * 50)
    sc.data(1, IDS[1], counter=115, payload_size=2000, length=60)
    sc.data(1, IDS[1], counter=116, payload_size=MAX_FRAME - 30, vlan=0x8100)

    # every payload size around the beat edges, with and without a tag
    counter = 120
    for vlan in (None, 0x8100, 0x88A8):
        for size in range(0, 26):
            counter += 1
            sc.data(3, IDS[3], counter=counter, payload_size=size, vlan=vlan)
    for size in range(0, 10):
        counter += 1
        sc.data(3, IDS[3], counter=counter, payload_size=size, pad_to=60, vlan=0x8100 if size & 1 else None)

    # timeout after two ticks
    sc.data(2, IDS[2], counter=1)
    sc.data(2, IDS[2], counter=2, idle=1500)
    sc.data(2, IDS[2], counter=3, idle=2500)
    sc.data(2, IDS[2], counter=4)
    sc.data(2, IDS[2], counter=4, idle=3500)
    sc.data(2, 0x22220000, counter=5)
    sc.data(2, IDS[2], counter=5, crc=0x01020304)
    sc.data(2, IDS[2], counter=5)
    frame, user = e2e_frame(1, 120, IDS[1], b"")
    sc.frame((frame[:12], user), room=False)
    sc.data(1, IDS[1], counter=120, payload_size=1600, room=False)

    # Back to back on one stream: each frame reads its state before the
    # previous frame's verdict writes it.
    sc.data(4, IDS[4], counter=10, payload_size=60, idle=20)
    sc.data(4, IDS[4], counter=11, payload_size=60)
    sc.data(4, IDS[4], counter=12, payload_size=60)
    sc.data(4, IDS[4], counter=12, payload_size=60)
    sc.data(4, IDS[4], counter=13, payload_size=0)
    sc.data(4, IDS[4], counter=14, payload_size=60, idle=10)
    sc.data(4, IDS[4], counter=15, payload_size=60, idle=1)
    sc.data(4, IDS[4], counter=16, payload_size=60, idle=2)
    sc.data(4, IDS[4], counter=16, payload_size=60, vlan=0x8100)
    sc.data(4, IDS[4], counter=17, payload_size=60, room=False)
    sc.data(4, IDS[4], counter=17, payload_size=60)

    # Configuration followed two cycles later by a frame of the changed
    # stream: enable, quota and configuration word take effect at once.
    sc.data(10, IDS[10], counter=1, idle=10)
    sc.config([(3, 10, control_word(1, 7)), (1, 10, stream_word(IDS[10], 2, 0))])
    sc.data(10, IDS[10], counter=1)
    sc.config([(3, 10, control_word(1, 9))])
    frame, user = e2e_frame(10, 2, IDS[10], b"")
    sc.frame((frame[:5], user))
    sc.config([(1, 1, stream_word(0x0BADF00D, 3, 0))])
    sc.data(1, 0x0BADF00D, counter=108)
    sc.data(1, 0x0BADF00D, counter=108)
    sc.config([(3, 5, control_word(0, 0))])
    sc.data(5, IDS[5], counter=1)
    sc.config([(3, 5, control_word(1, 3)), (1, 5, stream_word(IDS[5], 100, 0)),
               (1, 5, stream_word(0x55550000, 100, 0))])
    sc.data(5, 0x55550000, counter=1)
    sc.data(5, IDS[5], counter=2)

    # rejected configuration frames change nothing
    accepted = sc.config_counter + 7
    sc.config([(5, 1, 0)], idle=5)
    sc.config([(0, 1, 0)])
    sc.config([(1, 64, 0)])
    sc.config([(4, 1, 0)])
    sc.config([(3, 11, control_word(1, 1))], extra=b"\x00" * 4, length=32)
    sc.config([])
    sc.config([(3, 11, control_word(1, 1))] * 9)
    sc.config([(3, 11, control_word(1, 1))], crc=0x12345678)
    sc.config([(3, 11, control_word(1, 1))], data_id=0x77)
    sc.config([(3, 11, control_word(1, 1))], counter=accepted)
    sc.config_counter = accepted + 15
    sc.config([(3, 11, control_word(1, 1))])
    sc.data(11, 0x11, counter=1)
    sc.config_counter += 14
    sc.config([(3, 11, control_word(1, 1)), (1, 11, stream_word(0x0B0B0B0B, 5, 0))])
    sc.data(11, 0x0B0B0B0B, counter=1)

    # Eight stream configuration records in one frame, two of them for the
    # stream of the next frame: the newest wins while most still wait for
    # the SRAM.
    sc.config([(1, 3, stream_word(0x30000001, 5, 0)), (1, 4, stream_word(IDS[4], 1, 0)),
               (1, 5, stream_word(0x55550000, 100, 0)), (1, 6, stream_word(IDS[6], 4, 0)),
               (1, 1, stream_word(0x0BADF00D, 3, 0)), (1, 3, stream_word(0x30000002, 5, 0)),
               (1, 12, stream_word(0x0C0C0C0C, 5, 0)), (1, 3, stream_word(IDS[3], 5, 0))], vlan=0x8100)
    sc.data(3, IDS[3], counter=500, payload_size=10)
    sc.data(3, IDS[3], counter=501, payload_size=10, idle=1)
    sc.config([(1, 3, stream_word(0x30000003, 5, 0))], pad_to=80)
    sc.data(3, 0x30000003, counter=502, payload_size=10)
    sc.config([(1, 3, stream_word(IDS[3], 5, 0))], vlan=0x88A8, pad_to=90)
    sc.data(3, IDS[3], counter=503, payload_size=10)

    # new CONFIG_DATA_ID
    sc.config([(4, 0, 0xC0DE0001)])
    sc.config([(3, 12, control_word(1, 4))])
    sc.config_id = 0xC0DE0001
    sc.config([(3, 12, control_word(1, 4)), (1, 12, stream_word(0x0C0C0C0C, 5, 0))])
    sc.data(12, 0x0C0C0C0C, counter=1)

    # Ring writes held up by the builder: a stream configuration record waits
    # behind a ring record, and the next frame finds it in the unit.
    sc.command("K", 0)
    sc.config([(2, 6, 0x0000100000000100), (1, 6, stream_word(IDS[6], 4, 0)),
               (3, 6, control_word(1, 50))], idle=10)
    sc.data(6, IDS[6], counter=1)
    sc.data(6, IDS[6], counter=3, payload_size=60)
    sc.data(6, IDS[6], counter=4, payload_size=2)
    sc.config([(1, 6, stream_word(0x1234ABCD, 4, 0))])
    sc.data(6, 0x1234ABCD, counter=4)
    sc.config([(3, 6, control_word(1, 51))])
    sc.data(6, 0x1234ABCD, counter=5)
    sc.command("K", 1)

    # ring overflow: eight ring records stay in the unit, the next frame
    # with a queued record is turned away
    sc.command("W", 30)
    sc.command("K", 0)
    sc.config([(2, s, s << 11) for s in range(20, 28)], idle=5)
    sc.config([(1, 7, stream_word(IDS[7], 4, 0)), (1, 7, stream_word(IDS[7], 4, 0)),
               (3, 7, control_word(1, 5))])
    sc.data(7, IDS[7], counter=1)
    sc.command("W", 40)
    sc.command("K", 1)
    sc.command("W", 40)
    sc.config([(1, 7, stream_word(IDS[7], 4, 0)), (3, 7, control_word(1, 5))])
    sc.data(7, IDS[7], counter=1)

    # refused port
    sc.command("W", 12)
    sc.command("Q", 20)
    sc.data(1, 0x0BADF00D, counter=109, idle=2)


def random_traffic(sc, count):
    rng = sc.rng
    streams = [1, 3, 4, 5, 6, 7, 9, 12]
    ids = {1: 0x0BADF00D, 3: IDS[3], 4: IDS[4], 5: 0x55550000, 6: 0x1234ABCD, 7: IDS[7],
           9: 0x99999999, 12: 0x0C0C0C0C}
    for n in range(count):
        if rng.random() < 0.06:
            stream = rng.choice([3, 4, 6, 9])
            records = []
            if rng.random() < 0.5:
                ids[stream] = rng.getrandbits(32)
                records.append((1, stream, stream_word(ids[stream], rng.choice([1, 3, 100]), 0)))
            if rng.random() < 0.5:
                records.append((3, stream, control_word(rng.random() < 0.8, rng.randrange(256))))
            if rng.random() < 0.3:
                records.append((2, stream, rng.getrandbits(64)))
            if not records:
                records.append((4, 0, sc.config_id))
            if stream == 9 and not any(t == 1 for t, _, _ in records):
                records.append((1, 9, stream_word(ids[9], 5, 0)))
            sc.config(records, idle=rng.choice([0, 0, 1, 3]))
            continue
        stream = rng.choice(streams)
        size = rng.choice([0, 1, 2, 5, 6, 7, 8, 9, 14, 15, 16, 17, 30, 31, 32, 33, 60, 100, 200])
        kw = {}
        roll = rng.random()
        if roll < 0.08:
            kw["crc"] = rng.getrandbits(32)
        elif roll < 0.12:
            kw["length"] = rng.choice([0, 11, size + 13, size + 100])
        elif roll < 0.15:
            kw["pad_to"] = rng.choice([60, 64, 100])
        vlan = rng.choice([None, None, 0x8100, 0x88A8])
        data_id = ids[stream] if rng.random() < 0.95 else rng.getrandbits(32)
        counter = (sc.counters.get(stream, 0) + rng.choice([1, 1, 1, 2, 0, 5])) & 0xFFFF
        gaps = None
        if rng.random() < 0.1:
            gaps = [rng.choice([0, 0, 0, 1, 3]) for _ in range(40)]
        if rng.random() < 0.03:
            frame, user = e2e_frame(stream, counter, data_id, b"\x00" * size, vlan=vlan)
            sc.frame((frame[:rng.randrange(1, 30)], user), idle=rng.choice([0, 1]))
            continue
        sc.data(stream, data_id, payload_size=size, counter=counter, idle=rng.choice([0, 0, 0, 1, 2, 5]),
                room=rng.random() < 0.92, gaps=gaps, vlan=vlan, **kw)


def accept_cycles(items, after_reset=True):
    """Last-beat cycles of frames after a reset or a tick load, counted from
    that cycle.

    Follows the driver (a beat is offered idle cycles after the previous
    accept) and the tready rule, for frames without gaps inside them, with
    the port idle before the segment.
    """
    now = 0
    previous_last = -1 if after_reset else -2
    last_first = -100
    lasts = []
    for item in items:
        if item["kind"] == "command":
            now += item["value"] if item["letter"] == "W" else 0
            continue
        beats = (len(bytes.fromhex(item["bytes"])) + 7) // 8
        cycle = max(now + item["idle"], int(after_reset), previous_last + 2, last_first + 9)
        last_first = cycle
        previous_last = cycle + beats - 1
        lasts.append(previous_last)
        now = previous_last + 1
    return lasts


def reset_cases(sc):
    sc.command("W", 30)
    sc.command("Z", 8)
    start = len(sc.items)
    sc.command("W", 5)
    sc.data(1, 0x0BADF00D, counter=300)
    sc.config_counter = 40
    sc.config_id = 0
    sc.config([(3, 1, control_word(1, 9)), (3, 2, control_word(1, 9)),
               (1, 2, stream_word(IDS[2], 10, 1))])
    sc.data(1, 0x0BADF00D, counter=300)
    sc.data(1, 0x0BADF00D, counter=300)

    # Tick phase sweep. Verdicts come every 1,025 cycles, so their phase
    # within a tick moves by one cycle per frame; the first lands ten cycles
    # before a tick edge. With a timeout of one tick exactly one frame, the
    # one whose verdict straddles two edges, gets TIMEOUT.
    lasts = accept_cycles(sc.items[start:])
    verdict = lasts[-1] + 5
    first_verdict = (verdict // 1024 + 2) * 1024 + 1014
    idle = first_verdict - 5 - 7 - (lasts[-1] + 1)
    for k in range(20):
        sc.data(2, IDS[2], counter=10 + k, payload_size=38, idle=idle if k == 0 else 1017)

    # Tick halves and wrap: the tick counter is loaded below a carry into
    # its upper half and below its wrap, and the verdicts are placed in
    # chosen ticks.
    for base, ticks in ((0xFFFE, (1, 2, 4)), (0xFFFFFFFE, (1, 2, 3))):
        sc.command("W", 40)
        sc.command("T", base)
        start = len(sc.items)
        for n, tick in enumerate(ticks):
            lasts = accept_cycles(sc.items[start:], after_reset=False)
            previous = lasts[-1] + 1 if lasts else 0
            idle = tick * 1024 + 500 - 5 - 7 - previous
            sc.data(2, IDS[2], counter=40 + n + (0 if base == 0xFFFE else 10), payload_size=38, idle=idle)


def write_stimulus(items, path, rng):
    with open(path, "w") as out:
        for item in items:
            if item["kind"] == "command":
                out.write("%s %d\n" % (item["letter"], item["value"]))
                continue
            frame = bytes.fromhex(item["bytes"])
            if not item["user"] & 0x80:
                out.write("N %d\n" % int(item["room"]))
            beats = (len(frame) + 7) // 8
            for beat in range(beats):
                chunk = frame[8 * beat:8 * beat + 8]
                lanes = len(chunk)
                junk = bytes(rng.randrange(256) for _ in range(8 - lanes))
                data = int.from_bytes(chunk + junk, "little")
                last = beat == beats - 1
                keep = (1 << lanes) - 1 if last else 0xFF
                if not last and rng.random() < 0.2:
                    keep = rng.randrange(256)
                idle = item["idle"] if beat == 0 else 0
                if beat and item["gaps"]:
                    idle = item["gaps"][beat % len(item["gaps"])]
                out.write("B %d %016x %02x %02x %d\n" % (idle, data, keep, item["user"], int(last)))


def generate(args):
    sc = Scenario(args.seed)
    directed(sc)
    random_traffic(sc, args.random)
    reset_cases(sc)
    write_stimulus(sc.items, args.stim, random.Random(args.seed + 1))
    with open(args.cases, "w") as out:
        json.dump(sc.items, out)
    frames = sum(1 for item in sc.items if item["kind"] == "frame")
    print("generated %d frames" % frames)


# Log check

class Checker:
    def __init__(self):
        self.errors = []

    def expect(self, condition, message):
        if not condition and len(self.errors) < 50:
            self.errors.append(message)
        return condition


def read_log(path):
    events = {letter: [] for letter in "ARSVFGMEZYQTX"}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields:
                events[fields[0]].append(fields[1:])
    return events


def levels(changes, end):
    """Per-cycle level from a list of (cycle, value) changes."""
    wave = [0] * (end + 1)
    level, at = 0, 0
    for cycle, value in changes:
        for c in range(at, min(cycle, end + 1)):
            wave[c] = level
        level, at = value, cycle
    for c in range(at, end + 1):
        wave[c] = level
    return wave


def check_ready(events, chk):
    """ing_tready against the throttle rule, cycle by cycle."""
    end = int(events["X"][0][0])
    ready = levels([(int(c), int(v == "1")) for c, v in events["R"]], end)
    refuse = levels([(int(c), int(v)) for c, v in events["Q"]], end)
    releases = [int(z[0]) for z in events["Z"]]
    asserts = [int(y[0]) for y in events["Y"]]
    in_reset = set()
    for start, stop in zip(asserts, releases[1:]):
        in_reset.update(range(start, stop))
    accepts = {int(c): int(last) for c, last in events["A"]}
    in_frame = False
    last_first = -100
    for c in range(releases[0], end):
        if c in in_reset:
            continue
        if c in releases:
            in_frame, last_first = False, -100
            chk.expect(ready[c] == 0, "tready high in the first cycle after reset, %d" % c)
            continue
        previous = c - 1
        ended = False
        if previous in accepts:
            if not in_frame:
                chk.expect(previous >= last_first + 9, "first beats at %d and %d" % (last_first, previous))
                last_first = previous
            in_frame = not accepts[previous]
            ended = accepts[previous] == 1
        expected = not refuse[previous] and not ended and (in_frame or c >= last_first + 9)
        chk.expect(ready[c] == int(expected), "tready %d at cycle %d, expected %d" % (ready[c], c, expected))


def check(args):
    with open(args.cases) as f:
        items = json.load(f)
    events = read_log(args.log)
    chk = Checker()
    chk.expect(not events["E"], "checker fault flag set at cycle %s" % (events["E"][0][0] if events["E"] else ""))
    chk.expect(len(events["X"]) == 1, "simulation did not finish")
    if not events["X"]:
        report(chk, {})
        return
    check_ready(events, chk)

    model = Model()
    accepts = [(int(c), int(last)) for c, last in events["A"]]
    verdicts = [(int(c), int(s), int(code)) for c, s, code in events["V"]]
    fins = [(int(c), int(code), int(length), int(counter), int(crc, 16)) for c, code, length, counter, crc in events["F"]]
    stored = [(int(c), int(d, 16), int(f), int(l), int(s), int(e), int(q)) for c, d, f, l, s, e, q in events["S"]]
    rings = [(int(s), int(d, 16)) for _, s, d in events["G"]]
    writes = [(int(s), int(d, 16)) for _, s, d in events["M"]]
    # Tick bases: a reset starts the counter at zero, a load at its value.
    tick_bases = sorted([(int(z[0]), 0) for z in events["Z"]] + [(int(c), int(v)) for c, v in events["T"]])
    beat_at = verdict_at = fin_at = stored_at = 0
    expected_rings = []
    expected_writes = []
    counts = {}
    offsets = {}
    pairs = {}
    for item in items:
        if item["kind"] == "command":
            if item["letter"] == "K":
                if item["value"]:
                    model.stalled = False
                    model.drain()
                else:
                    model.stalled = True
            elif item["letter"] == "Z":
                model.reset()
                model.ring = []
            continue
        frame = bytes.fromhex(item["bytes"])
        user = item["user"]
        stream = user & 63
        info = parse(frame)
        nbeats = (len(frame) + 7) // 8
        mine = accepts[beat_at:beat_at + nbeats]
        beat_at += nbeats
        if not chk.expect(len(mine) == nbeats, "frame %s: beats missing" % item["note"]):
            break
        chk.expect(mine[-1][1] == 1 and all(l == 0 for _, l in mine[:-1]), "tlast misplaced")
        first = mine[0][0]
        cut = mine[info["last_beat"]][0]
        if not chk.expect(verdict_at < len(verdicts), "missing verdict for frame at %d" % first):
            break
        vcycle, vstream, vcode = verdicts[verdict_at]
        verdict_at += 1
        base_cycle, base_value = [b for b in tick_bases if b[0] <= vcycle][-1]
        tick = (base_value + (vcycle - base_cycle) // 1024) & 0xFFFFFFFF
        config = bool(user & 0x80)
        if config:
            records = []
            payload = info["payload"]
            for r in range(min(len(payload) // 16, 9)):
                rec = payload[16 * r:16 * r + 16]
                records.append((rec[0], rec[1], int.from_bytes(rec[8:16], "big")))
            if len(payload) % 16 or not 16 <= len(payload) <= 128:
                records = records[:8]
            code, queued = model.config_frame(info, records)
            expected_rings += [(i, v) for t, i, v in queued if t == 2]
            expected_writes += [(i, v) for t, i, v in queued if t == 1]
        else:
            enabled, quota = model.enable[stream], model.quota[stream]
            room = item["room"]
            code, failed = model.data_frame(stream, info, room, tick)
            for first_fail in range(len(failed)):
                for second_fail in failed[first_fail + 1:]:
                    pair = (failed[first_fail], second_fail)
                    pairs[pair] = pairs.get(pair, 0) + 1
            # stored beats
            beats = stored[stored_at:stored_at + len(info["beats"])]
            stored_at += len(info["beats"])
            if chk.expect(len(beats) == len(info["beats"]), "stored beats missing at %d" % first):
                for k, (c, data, f, l, s, e, q) in enumerate(beats):
                    chk.expect(data == info["beats"][k], "stored beat %d of frame at %d: %016x, expected %016x"
                               % (k, first, data, info["beats"][k]))
                    chk.expect(f == (k == 0) and l == (k == len(beats) - 1),
                               "st_first/st_last of beat %d, frame at %d" % (k, first))
                    if k == 0:
                        chk.expect((s, e, q) == (stream, int(enabled), quota),
                                   "st_ stream fields (%d %d %d), expected (%d %d %d) at %d"
                                   % (s, e, q, stream, enabled, quota, c))
                        chk.expect(c <= cut + 3, "st_first at %d after the last beat %d" % (c, cut))
                        offsets[c - first] = offsets.get(c - first, 0) + 1
                    if k:
                        chk.expect(c == beats[k - 1][0] + 1 or c > beats[k - 1][0], "stored beat order")
            if enabled and room:
                if chk.expect(fin_at < len(fins), "missing fin at %d" % vcycle):
                    fc, fcode, flen, fcount, fcrc = fins[fin_at]
                    fin_at += 1
                    want = (vcycle, code, info["length"], info["counter"],
                            info["rx_crc"] if info["rx_crc"] is not None else 0)
                    chk.expect((fc, fcode, flen, fcount, fcrc) == want,
                               "fin %s, expected %s" % ((fc, fcode, flen, fcount, fcrc), want))
        chk.expect(vcycle == cut + 5, "verdict at %d, last beat at %d" % (vcycle, cut))
        chk.expect(vstream == stream, "verdict stream %d, expected %d" % (vstream, stream))
        chk.expect(vcode == code, "verdict code %X at %d, expected %X (stream %d, %s)"
                   % (vcode, vcycle, code, stream, item["note"] or "data"))
        counts[code] = counts.get(code, 0) + 1
    chk.expect(verdict_at == len(verdicts), "%d extra verdicts" % (len(verdicts) - verdict_at))
    chk.expect(fin_at == len(fins), "%d extra fin" % (len(fins) - fin_at))
    chk.expect(stored_at == len(stored), "%d extra stored beats" % (len(stored) - stored_at))
    chk.expect(rings == expected_rings, "ring writes %d, expected %d, first difference %s"
               % (len(rings), len(expected_rings),
                  next(((a, b) for a, b in zip(rings, expected_rings) if a != b), None)))
    chk.expect(writes == expected_writes, "configuration writes %d, expected %d" % (len(writes), len(expected_writes)))
    report(chk, {"verdicts": verdict_at, "codes": counts, "st_first_offsets": offsets, "pairs": pairs})


def report(chk, summary):
    for line in chk.errors:
        print("FAIL " + line)
    codes = summary.get("codes", {})
    if codes:
        print("verdict codes: " + ", ".join("%X:%d" % (c, codes[c]) for c in sorted(codes)))
        print("st_first after the first beat (cycles: frames): " +
              ", ".join("%d:%d" % (k, v) for k, v in sorted(summary["st_first_offsets"].items())))
        print("checks failing together (first before second in precedence: frames): " +
              ", ".join("%X>%X:%d" % (a, b, n) for (a, b), n in sorted(summary["pairs"].items())))
    if chk.errors:
        print("FAIL tb_ingress: %d errors" % len(chk.errors))
        sys.exit(1)
    print("PASS tb_ingress: %d frames" % summary["verdicts"])


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate")
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--random", type=int, default=300)
    gen.add_argument("--stim", required=True)
    gen.add_argument("--cases", required=True)
    chk = sub.add_parser("check")
    chk.add_argument("--cases", required=True)
    chk.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
