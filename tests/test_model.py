# ============================================================================
# test_model.py  Directed cases for the reassembler reference model
# ============================================================================

import json
import pathlib
import sys
import zlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from rsm_model import (  # noqa: E402
    ADDR_AGE_LIMIT,
    ADDR_AGE_TICK,
    ADDR_CTRL,
    ADDR_ID,
    ADDR_IRQ_ENABLE,
    ADDR_IRQ_STATUS,
    ADDR_MAX_MSDU,
    ADDR_PB_BASE,
    ADDR_STATUS,
    BODY_BYTES,
    COUNTER_ADDRESS,
    IRQ_CRC_ERROR,
    IRQ_DISCARD,
    IRQ_FRAMING_ERROR,
    IRQ_ICV_ERROR,
    IRQ_READ_ERROR,
    IRQ_WRITE_ERROR,
    PhyBlock,
    Response,
    RsmModel,
    SackRecord,
    StationRecord,
    Verdict,
    WindowEventKind,
    descriptor_location,
    mac_frame,
    pb_words,
    sack_sample_edges,
    segment,
)

CASES = ROOT / "tests" / "cases"


# ---------------------------------------------------------------- common steps
def payload(length, seed):
    return bytes((seed * 7 + index * 13) & 0xFF for index in range(length))


def running_model(stations=64, auto_land=True):
    model = RsmModel(stations=stations, auto_land=auto_land)
    assert model.write(ADDR_CTRL, 0x3F) == Response.OKAY
    return model


def send(model, blocks, station, lane=0, skip=()):
    records = []
    for block in blocks:
        if block.ssn in skip:
            continue
        records.append(model.receive_block(lane, block, station))
    return records


def open_window(model, station, head, accepted_offsets=()):
    bits = 0
    for offset in accepted_offsets:
        bits |= 1 << ((head + offset) % 32)
    model.records[station] = StationRecord(head=head, stamp=model.age_now, active=True, accepted=bits)


def age_past_limit(model):
    model.advance_ticks(model.age_limit + 1)


# ---------------------------------------------------------------- PB and record formats
def test_pb_check_sequence_is_zlib_crc_of_header_and_body():
    body = payload(BODY_BYTES, 1)
    words = pb_words(0x1234, body, offset=300, boundary=True, oldest=True)
    assert len(words) == 130
    assert words[0] == 0x1234 | (300 << 16) | (1 << 25) | (1 << 26)
    raw = b"".join(word.to_bytes(4, "little") for word in words[:129])
    assert words[129] == zlib.crc32(raw)
    assert words[1] == int.from_bytes(body[0:4], "little")


def test_sack_record_bit_layout():
    record = SackRecord(ssn=0xBEEF, head=0x1234, station=0x2A, lane=3, tag=0xC5,
                        verdict=Verdict.NO_WINDOW, active=True)
    value = record.pack()
    assert value == 0xBEEF | (0x1234 << 16) | (0x2A << 32) | (3 << 38) | (0xC5 << 40) | (3 << 48) | (1 << 51)
    assert value >> 52 == 0
    assert SackRecord.unpack(value) == record


def test_mac_frame_layout():
    msdu = payload(5, 2)
    frame = mac_frame(msdu)
    assert frame[:2] == bytes([5, 0])
    assert frame[2:7] == msdu
    assert int.from_bytes(frame[7:], "little") == zlib.crc32(frame[:7])


# ---------------------------------------------------------------- lane checks and verdicts
def test_window_verdict_table():
    table = json.loads((CASES / "window_verdicts.json").read_text())
    for head, offsets, ssn, verdict, head_after in table["cases"]:
        model = running_model(auto_land=False)
        open_window(model, 7, head, offsets)
        record = model.receive_block(0, PhyBlock(ssn, bytes(BODY_BYTES)), 7)
        assert record.verdict == Verdict[verdict], (head, offsets, ssn)
        assert record.head == head_after
        assert record.active


def test_verdict_precedence_at_the_lane():
    model = running_model(auto_land=False)
    good = PhyBlock(5, payload(BODY_BYTES, 3), oldest=True).words()
    bad_crc = good[:129] + [good[129] ^ 1]

    model.write(ADDR_CTRL, 0x3E)
    assert model.receive(0, bad_crc[:40], 1).verdict == Verdict.LANE_DISABLED
    model.write(ADDR_CTRL, 0x3F)
    assert model.receive(0, bad_crc[:40], 1).verdict == Verdict.FRAMING_ERROR
    assert model.receive(0, bad_crc, 1).verdict == Verdict.CRC_ERROR
    assert model.receive(0, good, 1).verdict == Verdict.ACCEPTED
    assert model.counters["LANE_DISABLED"] == 1
    assert model.counters["FRAMING_ERROR"] == 1
    assert model.counters["CRC_ERROR"] == 1
    assert model.irq_status == (1 << IRQ_CRC_ERROR) | (1 << IRQ_FRAMING_ERROR)


def test_framing_errors_report_header_fields():
    model = running_model()
    words = PhyBlock(0x0777, payload(BODY_BYTES, 4), oldest=True).words()
    short = model.receive(2, words[:12], 9, tag=0x5A)
    long = model.receive(2, words + [0, 0, 0], 9, tag=0x5B)
    for record in (short, long):
        assert record.verdict == Verdict.FRAMING_ERROR
        assert record.ssn == 0x0777
        assert record.station == 9 and record.lane == 2
        assert not record.active and record.head == 0
    assert short.tag == 0x5A and long.tag == 0x5B
    assert not model.records[9].active


def test_bad_station_with_48_stations():
    model = running_model(stations=48)
    assert model.read(ADDR_ID) == ((0x52534D << 8) | 48, Response.OKAY)
    block = PhyBlock(3, payload(BODY_BYTES, 5), oldest=True)
    record = model.receive_block(1, block, 50)
    assert record.verdict == Verdict.BAD_STATION
    assert (record.station, record.head, record.active) == (50, 0, False)
    corrupt = block.words()
    corrupt[129] ^= 0x80
    assert model.receive(1, corrupt, 50).verdict == Verdict.CRC_ERROR
    assert model.counters["BAD_STATION"] == 1


def test_disabled_lane_stores_nothing():
    model = running_model()
    model.write(ADDR_CTRL, 0x3D)
    record = model.receive_block(1, PhyBlock(0, payload(BODY_BYTES, 6), oldest=True), 4)
    assert record.verdict == Verdict.LANE_DISABLED
    assert not model.records[4].active
    assert model.memory == {}


def test_inactive_station_opens_only_at_oldest_pending():
    model = running_model()
    blocks = segment([payload(100, 7)], 40)
    plain = PhyBlock(40, blocks[0].body, blocks[0].boundary, blocks[0].offset, oldest=False)
    first = model.receive_block(0, plain, 3)
    assert first.verdict == Verdict.NO_WINDOW and not first.active
    second = model.receive_block(0, blocks[0], 3)
    assert second.verdict == Verdict.ACCEPTED and second.active and second.head == 40
    assert model.window_events[-1].kind == WindowEventKind.OPENED
    assert model.window_events[-1].head == 40


def test_pb_address_and_landing():
    model = running_model()
    model.write(ADDR_PB_BASE, 0x12345678)
    assert model.read(ADDR_PB_BASE)[0] == 0x12300000
    block = segment([payload(60, 8)], 37)[0]
    model.receive_block(0, block, 5)
    assert model.memory[0x12300000 + 5 * 16384 + 5 * 512] == block.body
    assert model.counters["LANDED"] == 1


# ---------------------------------------------------------------- design review cases
def test_dr1_four_lanes_advance_and_aging_on_one_station_are_serialised():
    model = running_model()
    msdus = [payload(400, index) for index in range(6)]
    blocks = segment(msdus, 200)
    assert [block.ssn for block in blocks] == [200, 201, 202, 203, 204]
    records = [model.receive_block(lane, blocks[index], 11)
               for lane, index in enumerate((0, 1, 1, 3))]
    assert [record.verdict for record in records] == \
        [Verdict.ACCEPTED, Verdict.ACCEPTED, Verdict.DUPLICATE, Verdict.ACCEPTED]
    assert all(record.head == 200 and record.active for record in records)

    assert [item.data for item in model.release()] == msdus[:2]
    assert model.records[11].head == 201
    assert model.stalled[11]

    age_past_limit(model)
    model.age_scan()
    assert model.records[11].head == 204
    assert model.window_events[-1].kind == WindowEventKind.DISCARDED
    assert model.window_events[-1].head == 204
    late = model.receive_block(0, blocks[2], 11)
    assert late.verdict == Verdict.DUPLICATE and late.head == 204
    assert model.receive_block(1, blocks[4], 11).verdict == Verdict.ACCEPTED


def test_dr2_frame_followed_by_padding_needs_no_later_pb():
    model = running_model()
    msdu = payload(1200, 9)
    blocks = segment([msdu], 200)
    assert [block.ssn for block in blocks] == [200, 201, 202]
    send(model, blocks, 6)
    released = model.release()
    assert [item.data for item in released] == [msdu]
    assert model.records[6].head == 203
    assert not released[0].error


def test_dr2_frame_ending_on_pb_boundary_with_next_pb_lost():
    model = running_model()
    msdu = payload(1024 - 6, 10)
    nxt = payload(50, 11)
    blocks = segment([msdu, nxt], 200)
    assert blocks[2].offset == 0 and blocks[2].boundary
    send(model, blocks, 6, skip={202})
    released = model.release()
    assert [item.data for item in released] == [msdu]
    assert model.records[6].head == 202
    assert not model.stalled[6]


def test_dr4_crc_error_on_first_pb_after_reset():
    model = running_model()
    blocks = segment([payload(700, 12)], 100)
    corrupt = blocks[0].words()
    corrupt[129] ^= 1
    assert model.receive(0, corrupt, 8).verdict == Verdict.CRC_ERROR
    follower = PhyBlock(101, blocks[1].body, blocks[1].boundary, blocks[1].offset, oldest=False)
    assert model.receive_block(0, follower, 8).verdict == Verdict.NO_WINDOW
    assert model.receive_block(0, blocks[0], 8).verdict == Verdict.ACCEPTED
    assert model.receive_block(0, follower, 8).verdict == Verdict.ACCEPTED
    assert [item.data for item in model.release()] == [payload(700, 12)]


def test_dr4_late_hole_after_discard_is_duplicate():
    model = running_model()
    blocks = segment([payload(1500, 13), payload(300, 14)], 100)
    open_window(model, 8, 100)
    send(model, blocks, 8, skip={100})
    assert model.release() == []

    age_past_limit(model)
    model.age_scan()
    record = model.records[8]
    assert record.active and record.head == 104
    assert model.counters["DISCARD"] == 1 and model.counters["DISCARD_DATA"] == 1
    assert model.window_events[-1].kind == WindowEventKind.DISCARDED

    late = model.receive_block(0, blocks[0], 8)
    assert late.verdict == Verdict.DUPLICATE and late.head == 104 and late.active
    following = segment([payload(80, 15)], 104, oldest=False)
    assert model.receive_block(0, following[0], 8).verdict == Verdict.ACCEPTED
    assert [item.data for item in model.release()] == [payload(80, 15)]


def test_dr6_burst_just_before_limit_restarts_the_stamp():
    model = running_model(auto_land=False)
    first = segment([payload(100, 16)], 10)
    model.receive_block(0, first[0], 2)
    model.land_all()
    model.release()
    assert model.records[2].head == 11 and model.records[2].accepted == 0

    model.advance_ticks(model.age_limit)
    burst = segment([payload(1000, 17)], 11, oldest=False)
    model.hold_release(2)
    send(model, burst, 2)
    model.land_all()
    model.advance_ticks(2)
    model.age_scan()
    assert model.records[2].head == 11
    assert model.counters["DISCARD"] == 0

    model.advance_ticks(model.age_limit)
    model.age_scan()
    assert model.records[2].head == 11 and model.counters["DISCARD"] == 0
    model.free_release()
    assert [item.data for item in model.release()] == [payload(1000, 17)]


def test_dr6_stale_stall_mark_does_not_discard_a_complete_window():
    model = running_model(auto_land=False)
    frames = segment([payload(700, 19), payload(1400, 20)], 30)
    send(model, frames[:1], 4)
    model.land_all()
    model.release()
    assert model.stalled[4]

    model.write(ADDR_CTRL, 0x2F)
    send(model, frames[1:], 4)
    model.land_all()
    model.advance_ticks(model.age_limit + 2)
    model.age_scan()
    assert model.counters["DISCARD"] == 0
    model.write(ADDR_CTRL, 0x3F)
    assert [item.data for item in model.release()] == [payload(700, 19), payload(1400, 20)]


def test_dr6_stamp_restarts_when_an_empty_window_accepts():
    model = running_model()
    model.receive_block(0, segment([payload(100, 50)], 10)[0], 3)
    model.release()
    assert model.records[3].head == 11 and model.records[3].stamp == 0

    model.advance_ticks(model.age_limit)
    model.receive_block(0, segment([payload(30, 51)], 12, oldest=False)[0], 3)
    assert model.records[3].stamp == model.age_limit
    model.advance_ticks(2)
    model.age_scan()
    assert model.records[3].head == 11 and model.counters["DISCARD"] == 0

    model.advance_ticks(model.age_limit)
    model.age_scan()
    assert model.records[3].head == 13 and model.counters["DISCARD_DATA"] == 1


def test_dr7_cfg_reset_keeps_configuration_and_counters():
    model = running_model()
    model.write(ADDR_PB_BASE, 0x40000000)
    model.write(ADDR_IRQ_ENABLE, 0x3F)
    blocks = segment([payload(1400, 18)], 0)
    send(model, blocks[:2], 1)
    model.reset_cfg()
    send(model, blocks[2:], 1)
    assert model.read(ADDR_PB_BASE)[0] == 0x40000000
    assert model.read(ADDR_CTRL)[0] == 0x3F
    assert model.counters["ACCEPTED"] == len(blocks)
    assert model.memory[0x40000000 + 16384 + 2 * 512] == blocks[2].body
    assert [item.data for item in model.release()] == [payload(1400, 18)]


def test_dr12_and_second_review_case_6_sack_bounds():
    assert sack_sample_edges([0]) == [6]
    assert sack_sample_edges([0, 0, 0, 0]) == [6, 8, 10, 12]
    assert sack_sample_edges([0, 0, 0, 0], port_free_edge=3) == [7, 9, 11, 13]
    assert sack_sample_edges([0, 1, 2, 3]) == [6, 8, 10, 12]
    assert sack_sample_edges([0, None, None, 40]) == [6, None, None, 46]


# ---------------------------------------------------------------- second review cases
def test_r2_1_landed_head_with_lost_pb_is_discarded():
    model = running_model()
    first = payload(600, 19)
    blocks = segment([first], 10)
    assert [block.ssn for block in blocks] == [10, 11]
    send(model, blocks, 12, skip={11})
    filler = segment([payload(500, 20 + index) for index in range(30)], 12, oldest=False)
    filler = [block for block in filler if block.ssn <= 41]
    send(model, filler, 12)
    assert model.release() == []
    assert model.stalled[12]
    blocked = model.receive_block(0, PhyBlock(42, bytes(BODY_BYTES), True, 0), 12)
    assert blocked.verdict == Verdict.AHEAD

    age_past_limit(model)
    model.hold_release(12)
    model.age_scan()
    assert model.records[12].head == 10
    model.free_release()
    model.age_scan()
    assert model.records[12].head == 42
    assert model.counters["DISCARD_DATA"] == 1
    resumed = segment([payload(90, 21)], 42, oldest=False, start_offset=100)[0]
    body = bytearray(resumed.body)
    body[0:100] = bytes([0xFF] * 100)
    resumed.body = bytes(body)
    assert (resumed.boundary, resumed.offset) == (True, 100)
    assert model.receive_block(0, resumed, 12).verdict == Verdict.ACCEPTED
    assert [item.data for item in model.release()] == [payload(90, 21)]
    assert model.counters["FRAME_ERROR"] == 0


def test_r2_1_frame_longer_than_window_is_a_framing_error():
    model = running_model()
    model.write(ADDR_MAX_MSDU, 16383)
    huge = payload(16380, 22)
    after = payload(64, 23)
    blocks = segment([huge, after], 500)
    assert len(blocks) == 33
    send(model, blocks[:32], 13)
    assert model.release() == []
    assert model.counters["FRAME_ERROR"] == 1
    assert model.irq_status & (1 << IRQ_FRAMING_ERROR)
    assert model.records[13].head == 532
    send(model, blocks[32:], 13)
    assert [item.data for item in model.release()] == [after]


def test_r2_2_descriptor_halves_share_one_word():
    assert descriptor_location(0, 4) == (0, 2, 0b0011)
    assert descriptor_location(0, 5) == (0, 2, 0b1100)
    assert descriptor_location(31, 31) == (0, 511, 0b1100)
    assert descriptor_location(32, 0) == (1, 0, 0b0011)
    assert descriptor_location(63, 31) == (1, 511, 0b1100)

    model = running_model(auto_land=False)
    blocks = segment([payload(500, 24), payload(700, 25)], 4)
    model.receive_block(0, blocks[0], 20)
    model.land_all()
    model.receive_block(1, blocks[1], 20)
    assert model.descriptor(20, 4) == (blocks[0].offset, True)
    assert model.descriptor(20, 5) == (blocks[1].offset, blocks[1].boundary)
    model.land_all()
    model.receive_block(1, blocks[2], 20)
    model.land_all()
    assert [item.data for item in model.release()] == [payload(500, 24), payload(700, 25)]


def test_r2_3_core_reset_drops_bursts_in_flight():
    model = running_model(auto_land=False)
    blocks = segment([payload(900, 26)], 70)
    send(model, blocks, 30)
    model.receive_block(1, segment([payload(100, 27)], 5)[0], 31)
    model.land(31, 5)
    descriptor_before = model.descriptor(30, 70 % 32)
    model.write(ADDR_PB_BASE, 0x10000000)

    model.reset_core()
    assert model.in_flight == []
    assert not any(record.active for record in model.records)
    assert model.read(ADDR_PB_BASE)[0] == 0
    assert model.read(ADDR_CTRL)[0] == 0
    assert all(value == 0 for value in model.counters.values())
    assert model.descriptor(30, 70 % 32) == descriptor_before
    with pytest.raises(AssertionError):
        model.land(30, 70)


def test_r2_4_reopened_window_starts_at_first_boundary():
    model = running_model()
    model.receive_block(0, segment([payload(BODY_BYTES - 6, 28)], 99)[0], 14)
    assert [item.data for item in model.release()] == [payload(BODY_BYTES - 6, 28)]
    assert model.records[14].head == 100

    age_past_limit(model)
    model.age_scan()
    assert not model.records[14].active
    assert model.counters["DISCARD"] == 1 and model.counters["DISCARD_DATA"] == 0

    body = bytearray(payload(BODY_BYTES, 29))
    body[0:2] = (15000).to_bytes(2, "little")
    good = payload(150, 30)
    frame = mac_frame(good)
    body[300:300 + len(frame)] = frame
    body[300 + len(frame):] = bytes(BODY_BYTES - 300 - len(frame))
    reopen = PhyBlock(102, bytes(body), boundary=True, offset=300, oldest=True)
    record = model.receive_block(0, reopen, 14)
    assert record.verdict == Verdict.ACCEPTED and record.head == 102
    released = model.release()
    assert [item.data for item in released] == [good]
    assert model.counters["FRAME_ERROR"] == 0
    assert model.counters["ICV_ERROR"] == 0


def test_r2_4_core_reset_between_pbs_of_one_frame():
    model = running_model()
    first = payload(800, 31)
    second = payload(120, 32)
    blocks = segment([first, second], 60)
    send(model, blocks[:1], 15)
    model.reset_core()
    model.write(ADDR_CTRL, 0x3F)
    resumed = PhyBlock(61, blocks[1].body, blocks[1].boundary, blocks[1].offset, oldest=True)
    assert model.receive_block(0, resumed, 15).verdict == Verdict.ACCEPTED
    assert [item.data for item in model.release()] == [second]
    assert model.counters["FRAME_ERROR"] == 0


# ---------------------------------------------------------------- aging
def test_empty_window_timeout_only_closes_the_window():
    model = running_model()
    model.receive_block(0, segment([payload(64, 33)], 7)[0], 16)
    model.release()
    model.advance_ticks(model.age_limit)
    model.age_scan()
    assert model.records[16].active
    model.advance_ticks(1)
    model.write(ADDR_CTRL, 0x1F)
    model.age_scan()
    assert model.records[16].active
    model.write(ADDR_CTRL, 0x3F)
    model.age_scan()
    assert not model.records[16].active
    assert model.irq_status & (1 << IRQ_DISCARD)
    record = model.receive_block(0, PhyBlock(8, bytes(BODY_BYTES)), 16)
    assert record.verdict == Verdict.NO_WINDOW


def test_discard_waits_for_pbs_in_flight():
    model = running_model(auto_land=False)
    blocks = segment([payload(1100, 34)], 300)
    open_window(model, 17, 300)
    send(model, blocks[1:], 17)
    model.land(17, 301)
    age_past_limit(model)
    model.age_scan()
    assert model.records[17].head == 300 and model.counters["DISCARD"] == 0
    model.land(17, 302)
    model.age_scan()
    assert model.records[17].head == 303 and model.counters["DISCARD_DATA"] == 1


def test_tick_counter_and_age_limit():
    model = running_model()
    model.write(ADDR_AGE_TICK, 9)
    model.write(ADDR_AGE_LIMIT, 3)
    model.receive_block(0, segment([payload(20, 35)], 0)[0], 18)
    model.release()
    assert model.records[18].head == 1 and model.records[18].stamp == 0
    model.run_cycles(39)
    model.age_scan()
    assert model.age_now == 3
    assert model.records[18].active
    model.run_cycles(1)
    model.age_scan()
    assert model.age_now == 4
    assert not model.records[18].active
    assert model.counters["DISCARD"] == 1


# ---------------------------------------------------------------- release and MSDU stream
def test_msdu_beats_keep_and_user_bits():
    model = running_model()
    msdus = [payload(length, length) for length in (1, 16, 17, 1500)]
    send(model, segment(msdus, 0), 33)
    released = model.release()
    assert [item.data for item in released] == msdus
    beats = released[3].beats()
    assert len(beats) == 94
    assert all(beat.tkeep == 0xFFFF and not beat.tlast for beat in beats[:-1])
    assert beats[-1].tkeep == 0x0FFF and beats[-1].tlast
    assert all(beat.tuser == 33 for beat in beats)
    assert released[1].beats()[0].tkeep == 0xFFFF
    assert released[0].beats()[0].tkeep == 0x0001
    assert beats[0].tdata == int.from_bytes(msdus[3][:16], "little")
    assert model.counters["MSDU"] == 4


def test_icv_error_flags_last_beat():
    model = running_model()
    bad = ("raw", mac_frame(payload(40, 36), icv_error=True))
    send(model, segment([bad, payload(40, 37)], 0), 34)
    released = model.release()
    assert [item.error for item in released] == [True, False]
    assert released[0].beats()[-1].tuser == 34 | (1 << 6)
    assert released[0].beats()[0].tuser == 34
    assert model.counters["ICV_ERROR"] == 1
    assert model.irq_status & (1 << IRQ_ICV_ERROR)


def test_read_error_marks_frames_using_the_beat():
    model = running_model()
    msdus = [payload(20, 38), payload(20, 39), payload(100, 40)]
    blocks = segment(msdus, 0)
    model.read_error_beats.add(35 * 16384 + 16)
    send(model, blocks, 35)
    released = model.release()
    assert [item.error for item in released] == [True, True, False]
    assert model.counters["READ_ERROR"] == 1
    assert model.counters["ICV_ERROR"] == 0
    assert model.irq_status & (1 << IRQ_READ_ERROR)


def test_write_error_still_lands():
    model = running_model(auto_land=False)
    block = segment([payload(30, 41)], 0)[0]
    model.receive_block(0, block, 36)
    model.land(36, 0, write_errors=2)
    assert model.counters["WRITE_ERROR"] == 2 and model.counters["LANDED"] == 1
    assert model.irq_status & (1 << IRQ_WRITE_ERROR)
    assert len(model.release()) == 1


def test_max_msdu_framing_error_resynchronises():
    model = running_model()
    model.write(ADDR_MAX_MSDU, 1000)
    blocks = segment([payload(1001, 42), payload(300, 43), payload(200, 44)], 0)
    send(model, blocks, 37)
    released = model.release()
    assert [item.data for item in released] == [payload(300, 43), payload(200, 44)]
    assert model.counters["FRAME_ERROR"] == 1


def test_framing_error_skips_rest_of_pb_before_boundary():
    model = running_model()
    body = bytearray(BODY_BYTES)
    first = mac_frame(payload(30, 45))
    body[0:len(first)] = first
    body[len(first):len(first) + 2] = (4000).to_bytes(2, "little")
    blocks = [PhyBlock(0, bytes(body), True, 0, True)]
    blocks += segment([payload(60, 46)], 1, oldest=False)
    send(model, blocks, 38)
    released = model.release()
    assert [item.data for item in released] == [payload(30, 45), payload(60, 46)]
    assert model.counters["FRAME_ERROR"] == 1


def test_frame_ending_at_pb_end_resynchronises_at_next_pb():
    model = running_model()
    first = payload(BODY_BYTES - 6, 54)
    second = payload(70, 55)
    blocks = segment([first], 0)
    following = segment([second], 1, oldest=False, start_offset=64)[0]
    body = bytearray(following.body)
    body[0:64] = bytes([0x55] * 64)
    following.body = bytes(body)
    send(model, blocks + [following], 42)
    assert [item.data for item in model.release()] == [first, second]
    assert model.counters["FRAME_ERROR"] == 0


def test_single_byte_after_frame_is_padding():
    model = running_model()
    msdus = [payload(BODY_BYTES - 7, 52), payload(40, 53)]
    blocks = segment(msdus, 0)
    assert (blocks[1].boundary, blocks[1].offset) == (True, 0)
    send(model, blocks, 41)
    assert [item.data for item in model.release()] == msdus
    assert model.records[41].head == 2
    assert model.counters["FRAME_ERROR"] == 0


def test_release_enable_holds_frames():
    model = running_model()
    model.write(ADDR_CTRL, 0x2F)
    send(model, segment([payload(77, 47)], 0), 39)
    assert model.release() == []
    model.write(ADDR_CTRL, 0x3F)
    assert [item.data for item in model.release()] == [payload(77, 47)]


def test_ssn_wraps_through_zero():
    model = running_model()
    msdus = [payload(900, 48 + index) for index in range(3)]
    blocks = segment(msdus, 65534)
    assert [block.ssn for block in blocks] == [65534, 65535, 0, 1, 2, 3]
    send(model, blocks, 40)
    assert [item.data for item in model.release()] == msdus
    assert model.records[40].head == 4


def test_stations_release_independently():
    model = running_model()
    for station in range(64):
        send(model, segment([payload(100 + station, station)], station * 3), station, lane=station % 4)
    released = model.release()
    assert sorted((item.station, item.data) for item in released) == \
        [(station, payload(100 + station, station)) for station in range(64)]


# ---------------------------------------------------------------- registers and interrupt
def test_register_reset_values():
    model = RsmModel()
    expected = {
        ADDR_ID: (0x52534D << 8) | 64,
        ADDR_CTRL: 0,
        ADDR_PB_BASE: 0,
        ADDR_AGE_LIMIT: 500,
        ADDR_AGE_TICK: 7499,
        ADDR_MAX_MSDU: 1536,
        ADDR_STATUS: 0x10,
        ADDR_IRQ_STATUS: 0,
        ADDR_IRQ_ENABLE: 0,
    }
    for address, value in expected.items():
        assert model.read(address) == (value, Response.OKAY)
    for address in COUNTER_ADDRESS.values():
        assert model.read(address) == (0, Response.OKAY)


def test_register_access_rules():
    model = RsmModel()
    assert model.write(ADDR_ID, 0) == Response.SLVERR
    assert model.write(COUNTER_ADDRESS["MSDU"], 5) == Response.SLVERR
    assert model.write(0x024, 5) == Response.SLVERR
    assert model.read(0x024) == (0, Response.SLVERR)
    assert model.read(0x080) == (0, Response.SLVERR)
    assert model.read(ADDR_CTRL + 1) == (0, Response.SLVERR)
    assert model.write(ADDR_CTRL + 2, 0x3F) == Response.SLVERR
    assert model.read(ADDR_CTRL)[0] == 0
    assert model.write(ADDR_CTRL, 0x3F, strobe=0) == Response.OKAY
    assert model.read(ADDR_CTRL)[0] == 0
    assert model.write(ADDR_AGE_TICK, 0x12345678, strobe=0b0001) == Response.OKAY
    assert model.read(ADDR_AGE_TICK)[0] == (7499 & 0xFF00) | 0x78
    assert model.write(ADDR_CTRL, 0xFFFFFFFF) == Response.OKAY
    assert model.read(ADDR_CTRL)[0] == 0x3F
    model.write(ADDR_PB_BASE, 0xFFFFFFFF, strobe=0b1000)
    assert model.read(ADDR_PB_BASE)[0] == 0xFF000000


def test_irq_w1c_and_same_cycle_event():
    model = running_model()
    corrupt = segment([payload(10, 49)], 0)[0].words()
    corrupt[129] ^= 1
    model.receive(0, corrupt, 0)
    assert model.irq == 0
    model.write(ADDR_IRQ_ENABLE, 1 << IRQ_CRC_ERROR)
    assert model.irq == 1
    model.write(ADDR_IRQ_STATUS, 1 << IRQ_CRC_ERROR, events=[IRQ_CRC_ERROR])
    assert model.read(ADDR_IRQ_STATUS)[0] == 1 << IRQ_CRC_ERROR
    model.write(ADDR_IRQ_STATUS, 1 << IRQ_CRC_ERROR, strobe=0b0010)
    assert model.irq == 1
    model.write(ADDR_IRQ_STATUS, 0xFFFFFFFF)
    assert model.read(ADDR_IRQ_STATUS)[0] == 0 and model.irq == 0


def test_counters_wrap():
    model = running_model()
    model.counters["NO_WINDOW"] = 0xFFFFFFFF
    model.receive_block(0, PhyBlock(3, bytes(BODY_BYTES)), 0)
    assert model.read(COUNTER_ADDRESS["NO_WINDOW"]) == (0, Response.OKAY)
