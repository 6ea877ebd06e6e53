# Directed tests of the Teide-SGW reference model

import json
import struct
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import teide_sgw_model as sgw  # noqa: E402

CASES = ROOT / "tests" / "cases"
DATA_ID = 0x5EED0003
RING = 0x4000_0000


def load(name):
    return json.loads((CASES / name).read_text())


def configure(model, stream=3, quota=24, credit=8, base=RING, log2_slots=3,
              write_count=0, max_delta=3, timeout=0, counter=None):
    if counter is None:
        counter = sum(result.config for result in model.results)
    records = [(sgw.TARGET_STREAM, stream, sgw.stream_config(DATA_ID + stream - 3, max_delta, timeout)),
               (sgw.TARGET_RING, stream, sgw.ring_config(base, log2_slots, write_count)),
               (sgw.TARGET_CONTROL, stream, sgw.stream_control(quota))]
    result = model.frame(0, sgw.config_frame(records, counter), config=True)
    assert result.code == sgw.CONFIG_APPLIED
    if credit:
        model.credit_return(stream, credit)


def send(model, counter, stream=3, data_size=20, **options):
    data = bytes(index & 0xFF for index in range(data_size))
    cycle = options.pop("cycle", None)
    return model.frame(stream, sgw.data_frame(counter, DATA_ID + stream - 3, data, **options),
                       cycle=cycle)


def image(tlps):
    return b"".join(word.to_bytes(4, "little") for tlp in tlps for word in tlp.data)


# CRC and builder

def test_crc_check_value():
    check = load("model_spec_examples.json")["crc_check"]
    assert sgw.crc32p4(check["text"].encode()) == int(check["crc"], 16)


def test_builder_fields():
    frame = sgw.data_frame(0x1234, 0xA1B2C3D4, b"\x55" * 4, vlan=True, size=40)
    assert len(frame) == 40
    assert frame[12:14] == b"\x81\x00"
    assert frame[18:26] == bytes.fromhex("00101234A1B2C3D4")
    assert int.from_bytes(frame[26:30], "big") == sgw.crc32p4(frame[18:26] + b"\x55" * 4)

    wrong = sgw.data_frame(1, 2, b"", length=3, crc=0xDEADBEEF)
    assert wrong[14:16] == b"\x00\x03" and wrong[22:26] == b"\xDE\xAD\xBE\xEF"

    entry = sgw.record(2, 63, 0x0102030405060708)
    assert entry == bytes([2, 63, 0, 0, 0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 7, 8])


# Padding and slot layout

def test_padded_frame_length_20():
    model = sgw.Model()
    configure(model)
    data = bytes(range(0x40, 0x48))
    frame = sgw.data_frame(7, DATA_ID, data, size=64)
    frame = frame[:34] + b"\xEE" * 30
    result = model.frame(3, frame)
    model.finish()

    assert len(frame) == 64 and result.code == sgw.PASS
    assert result.parsed.payload == data
    assert result.parsed.crc_computed == sgw.crc32p4(struct.pack(">HHI", 20, 7, DATA_ID) + data)

    delivery = result.delivery
    assert delivery.slot == RING
    assert sgw.header_fields(delivery.header) == {
        "length": 8, "counter": 7, "stream": 3, "code": 0, "recheck": 1, "write_count": 0}

    [tlp] = delivery.tlps
    assert tlp.address == RING + 2032 and tlp.length == 4
    assert tlp.header == [0x4000_0004, 0x0000_00FF, RING + 2032]
    assert tlp.data == [0x43424140, 0x47464544, delivery.header & 0xFFFFFFFF, delivery.header >> 32]
    assert [(beat.sop, beat.eop, beat.empty) for beat in tlp.beats] == [
        (True, False, False), (False, False, False), (False, False, False), (False, True, True)]
    assert tlp.beats[0].data == 0x0000_00FF_4000_0004
    assert tlp.beats[1].data == 0x43424140 << 32 | RING + 2032
    assert tlp.beats[3].data == delivery.header >> 32


@pytest.mark.parametrize("case", load("model_spec_examples.json")["splits"],
                         ids=lambda case: str(case["frame_bytes"]))
def test_tlp_split(case):
    model = sgw.Model()
    configure(model)
    result = send(model, 1, data_size=case["frame_bytes"] - 26)
    model.finish()

    assert len(result.parsed.payload) == case["payload"]
    assert result.code == sgw.PASS
    tlps = result.delivery.tlps
    assert [tlp.length for tlp in tlps] == case["lengths"]
    assert tlps[0].address == RING + case["first_offset"]
    assert [tlp.address % 256 for tlp in tlps[1:]] == [0] * (len(tlps) - 1)
    assert tlps[-1].address + 4 * tlps[-1].length == RING + 2048
    assert image(tlps) == (result.parsed.payload.ljust(8 * case["words"], b"\0")
                           + result.delivery.header.to_bytes(8, "little"))
    for tlp in tlps:
        count = 3 + tlp.length
        assert len(tlp.beats) == (count + 1) // 2
        assert tlp.beats[-1].empty == bool(count % 2)
        assert not any(beat.empty for beat in tlp.beats[:-1])


def test_three_dw_below_4g():
    model = sgw.Model()
    configure(model, base=0xFFFF_F800, log2_slots=0)
    result = send(model, 1, data_size=8)
    model.finish()
    [tlp] = result.delivery.tlps
    assert tlp.header == [0x4000_0004, 0x0000_00FF, 0xFFFF_FFF0]


def test_single_dw_byte_enables():
    tlp = sgw.make_tlp(0x1000, b"\x01\x02\x03\x04")
    assert tlp.header == [0x4000_0001, 0x0000_000F, 0x1000]
    assert [(beat.data, beat.empty) for beat in tlp.beats] == [(0x0000_000F_4000_0001, False),
                                                             (0x04030201 << 32 | 0x1000, False)]


def test_four_dw_address():
    base = 0x12_3456_7800
    model = sgw.Model()
    configure(model, base=base, log2_slots=0)
    result = send(model, 1, data_size=8)
    model.finish()

    [tlp] = result.delivery.tlps
    assert tlp.address == 0x12_3456_7FF0
    assert tlp.header == [0x6000_0004, 0x0000_00FF, 0x12, 0x3456_7FF0]
    assert len(tlp.beats) == 4 and not tlp.beats[-1].empty
    assert tlp.beats[1].data == 0x3456_7FF0 << 32 | 0x12
    assert tlp.beats[2].data == tlp.data[1] << 32 | tlp.data[0]


# Verdicts

def test_every_verdict_code():
    case = load("model_verdicts.json")
    model = sgw.Model()
    model.run([sgw.event_from_json(item) for item in case["events"]])

    expected = [sgw.CODES[item["expect"]] for item in case["events"] if item["kind"] != "credit"]
    assert [result.code for result in model.results] == expected
    assert set(expected) == set(range(0xC))
    for result in model.results:
        cut = result.start + min(result.last - result.start, 190)
        assert result.verdict_cycle == cut + 5
        assert result.admitted == (result.code <= sgw.TIMEOUT)
    sent = [result for result in model.results if result.sent]
    assert [result.delivery.write_count for result in sent] == list(range(8))
    assert [result.delivery.slot for result in sent] == [0x1000_0000 + 2048 * count for count in range(8)]
    assert model.credit[5] == 0 and not model.results[10].sent

    truncated = model.results[7]
    assert len(truncated.parsed.payload) == 1496
    assert truncated.verdict_cycle == truncated.start + 195
    assert truncated.last == truncated.start + 203
    assert model.results[8].start == 20000
    assert model.results[9].start == model.results[8].last + 2


def test_ingress_spacing():
    model = sgw.Model()
    configure(model, credit=0)
    short = send(model, 1, size=20)
    longer = send(model, 2, size=100)
    after = send(model, 3, size=64)
    assert longer.start == short.start + 9
    assert after.start == longer.last + 2 == longer.start + 14
    assert after.verdict_cycle == after.start + 7 + 5


def test_counter_window_and_state():
    model = sgw.Model()
    configure(model, max_delta=3)
    codes = [send(model, counter, **options).code for counter, options in [
        (100, {}), (103, {}), (107, {}), (107, {}), (108, {"crc": 0}), (108, {}), (108, {})]]
    assert codes == [sgw.PASS, sgw.PASS, sgw.COUNTER_JUMP, sgw.COUNTER_REPEAT,
                     sgw.CRC_ERROR, sgw.PASS, sgw.COUNTER_REPEAT]

    configure(model, max_delta=3, credit=0)
    assert [send(model, counter).code for counter in (108, 65535, 1)] == [
        sgw.PASS, sgw.COUNTER_JUMP, sgw.PASS]


def test_timeout_ticks():
    model = sgw.Model()
    configure(model, timeout=2)
    configure(model, stream=4, timeout=0)

    def at_tick(counter, tick, stream=3):
        result = send(model, counter, stream=stream, size=64, cycle=tick * 1024 - 12)
        assert result.verdict_cycle // 1024 == tick
        return result.code

    assert at_tick(1, 10) == sgw.PASS
    assert at_tick(2, 12) == sgw.PASS
    assert at_tick(3, 15) == sgw.TIMEOUT
    assert at_tick(4, 17) == sgw.PASS
    assert at_tick(1, 20, stream=4) == sgw.PASS
    assert at_tick(2, 900, stream=4) == sgw.PASS


def test_length_rules():
    model = sgw.Model()
    configure(model, max_delta=100)

    whole = send(model, 0, data_size=0, size=26)
    assert whole.code == sgw.PASS and whole.parsed.payload == b""
    assert send(model, 0, data_size=0, size=25).code == sgw.LENGTH_ERROR
    assert send(model, 0, data_size=0, size=29, vlan=True).code == sgw.LENGTH_ERROR

    runt = send(model, 1, size=20)
    assert runt.code == sgw.LENGTH_ERROR and runt.parsed.payload == b""
    assert runt.parsed.counter == 1

    assert send(model, 2, length=11).code == sgw.LENGTH_ERROR

    short = send(model, 3, data_size=40, length=12 + 50, size=66)
    assert short.code == sgw.LENGTH_ERROR and len(short.parsed.payload) == 40

    padded = send(model, 4, data_size=20, length=12 + 40)
    assert padded.code == sgw.LENGTH_ERROR and len(padded.parsed.payload) == 34

    cut = send(model, 5, data_size=1600, length=12 + 100)
    assert cut.code == sgw.TRUNCATED and len(cut.parsed.payload) == 100

    tagged = send(model, 6, vlan=True)
    assert tagged.code == sgw.PASS and len(tagged.parsed.payload) == 20

    exact = send(model, 7, data_size=1522 - 26)
    assert exact.code == sgw.PASS
    model.finish()

    [tlp] = runt.delivery.tlps
    assert tlp.address == RING + 3 * 2048 + 2040 and tlp.length == 2
    fields = sgw.header_fields(runt.delivery.header)
    assert (fields["length"], fields["counter"], fields["code"]) == (0, 1, sgw.LENGTH_ERROR)


# Configuration

def test_configuration_frames():
    model = sgw.Model()
    assert send(model, 1).code == sgw.UNCONFIGURED
    configure(model)
    assert send(model, 1).code == sgw.PASS
    assert model.frame(3, sgw.config_frame([(4, 0, 0xC0FFEE)], 5), config=True).code == sgw.CONFIG_APPLIED
    assert model.config_data_id == 0xC0FFEE

    def config(records, counter, data_id=0xC0FFEE, **options):
        return model.frame(0, sgw.config_frame(records, counter, data_id, **options), config=True).code

    assert config([(3, 3, 0)], 6, data_id=0) == sgw.CONFIG_REJECTED
    assert config([(3, 3, 0)], 7, length=12 + 8) == sgw.CONFIG_REJECTED
    assert config([(3, 3, 0)] * 9, 8) == sgw.CONFIG_REJECTED
    assert config([(1, 64, 0)], 9) == sgw.CONFIG_REJECTED
    assert config([(4, 1, 0)], 10) == sgw.CONFIG_REJECTED
    assert config([(0, 3, 0)], 11) == sgw.CONFIG_REJECTED
    assert config([(3, 3, 0)], 40) == sgw.CONFIG_REJECTED
    assert model.enable[3] and model.config_data_id == 0xC0FFEE

    assert config([(3, 3, 0), (3, 3, sgw.stream_control(9))], 41) == sgw.CONFIG_APPLIED
    assert model.enable[3] and model.quota[3] == 9
    assert send(model, 1).code == sgw.PASS
    assert config([(4, 0, 0x77)], 42) == sgw.CONFIG_APPLIED
    assert model.config_data_id == 0x77


@pytest.mark.parametrize("target", [sgw.TARGET_STREAM, sgw.TARGET_CONTROL])
def test_state_invalidated_by_write(target):
    model = sgw.Model()
    configure(model)
    assert [send(model, 5).code, send(model, 5).code] == [sgw.PASS, sgw.COUNTER_REPEAT]
    value = sgw.stream_config(DATA_ID, 3) if target == sgw.TARGET_STREAM else sgw.stream_control(24)
    result = model.frame(0, sgw.config_frame([(target, 3, value)], 5), config=True)
    assert result.code == sgw.CONFIG_APPLIED
    assert send(model, 5).code == sgw.PASS

    result = model.frame(0, sgw.config_frame([(sgw.TARGET_RING, 3, sgw.ring_config(RING, 3))], 6),
                         config=True)
    assert send(model, 5).code == sgw.COUNTER_REPEAT


# Admission

def test_quota():
    model = sgw.Model()
    configure(model, quota=2, credit=0)
    configure(model, stream=4, quota=2, credit=0)
    codes = [send(model, counter).code for counter in (1, 2, 3)]
    assert codes == [sgw.PASS, sgw.PASS, sgw.NO_ROOM]
    assert send(model, 1, stream=4).code == sgw.PASS

    model.credit_return(3, 1)
    assert send(model, 3).code == sgw.PASS


def test_uncovered_share():
    model = sgw.Model()
    for stream in (3, 4, 5):
        configure(model, stream=stream, quota=255, credit=0)
    model.credit_return(4, 1)

    codes = [send(model, counter).code for counter in range(1, 18)]
    assert codes == [sgw.PASS] * 16 + [sgw.NO_ROOM]
    assert send(model, 1, stream=4).covered
    assert model.results[-1].code == sgw.PASS
    assert send(model, 1, stream=5).code == sgw.NO_ROOM

    model = sgw.Model()
    configure(model, quota=255, credit=0)
    codes = [send(model, counter, data_size=1496).code for counter in range(1, 12)]
    assert codes == [sgw.PASS] * 10 + [sgw.NO_ROOM]
    assert sum(result.pages for result in model.scoreboard) == 60


@pytest.mark.parametrize("held, code", [
    ([1] * 31, sgw.PASS), ([1] * 32, sgw.NO_ROOM),
    ([6] * 20 + [1, 1], sgw.PASS), ([6] * 20 + [1, 1, 1], sgw.NO_ROOM)])
def test_entries_and_reservation(held, code):
    # A released frame frees its pages at once here, so a full buffer can
    # only be set up by hand.
    model = sgw.Model()
    configure(model)
    for index, pages in enumerate(held):
        model.scoreboard.append(sgw.Result(-1 - index, 7, False, 0, 0, 0, None,
                                           admitted=True, covered=True, pages=pages))
    assert send(model, 1).code == code


# Release and credit

def test_release_order_and_credit():
    model = sgw.Model()
    configure(model, stream=1, credit=0, base=RING)
    configure(model, stream=2, credit=0, base=RING + 0x10000)
    first = send(model, 1, stream=1)
    other = send(model, 1, stream=2)
    second = send(model, 2, stream=1)

    model.credit_return(2, 1)
    model.credit_return(1, 3, cycle=5000)
    model.finish()

    assert other.delivery.cycle < first.delivery.cycle == 5000 < second.delivery.cycle
    assert (first.delivery.slot, second.delivery.slot) == (RING, RING + 2048)
    assert model.credit[1] == 1 and model.credit[2] == 0
    assert (5000, 1, 3, 3) in model.credit_log and (5000, 1, -1, 2) in model.credit_log

    model.credit_return(1, 200)
    model.credit_return(1, 100)
    assert model.credit[1] == 255


def test_oldest_first_and_write_count():
    model = sgw.Model()
    configure(model, stream=1, credit=0, log2_slots=1, write_count=254)
    configure(model, stream=2, credit=0, base=RING + 0x10000)
    results = [send(model, counter, stream=1) for counter in (1, 2)]
    late = send(model, 1, stream=2)
    results.append(send(model, 3, stream=1))

    model.credit_return(2, 1, cycle=3000)
    model.credit_return(1, 3, cycle=3000)
    model.finish()

    assert [result.delivery.cycle for result in results] == [3000, 3001, 3003]
    assert late.delivery.cycle == 3002
    assert [result.delivery.write_count for result in results] == [254, 255, 0]
    assert [result.delivery.slot for result in results] == [RING, RING + 2048, RING]
    assert [sgw.header_fields(result.delivery.header)["write_count"] for result in results] == [254, 255, 0]
    assert model.ring[1][2] == 1


def test_ring_write_at_verdict():
    model = sgw.Model()
    configure(model)
    before = send(model, 1)
    records = [(sgw.TARGET_RING, 3, sgw.ring_config(RING + 0x8000, 2, 3))]
    change = model.frame(0, sgw.config_frame(records, 5), config=True)
    after = send(model, 2)
    model.finish()

    assert change.code == sgw.CONFIG_APPLIED
    assert before.delivery.cycle < change.verdict_cycle < after.delivery.cycle
    assert (before.delivery.slot, before.delivery.write_count) == (RING, 0)
    assert (after.delivery.slot, after.delivery.write_count) == (RING + 0x8000 + 3 * 2048, 3)
    assert model.ring[3] == [RING + 0x8000, 2, 4]
