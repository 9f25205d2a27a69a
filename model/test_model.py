"""Tests of the reference model."""

import math
import random
import re
from pathlib import Path

import pytest

import gen_vectors
import hcu_model as model

ENERGY_TOLERANCE = 2.0
RECIPROCAL_TOLERANCE = 1e-4


# Arithmetic

def test_seed_table_ends():
    assert model.SEED[0] == 1016
    assert model.SEED[63] == 514
    assert model.SEED == [round(2**17 / (129 + 2 * i)) for i in range(64)]


def test_reciprocal_accuracy():
    worst = 0.0
    for d in range(1, 1 << 14):
        r1, lz = model.reciprocal(d)
        assert r1 < 1 << 16
        worst = max(worst, abs(r1 * 2**lz / 2**29 * d - 1))
    print(f"worst reciprocal relative error {worst:.3e}")
    assert worst < RECIPROCAL_TOLERANCE


def test_walk_quotient_accuracy():
    p0 = (1 << 20) - 1
    worst = 0.0
    for d in range(1, 1 << 14):
        time, out_of_range = model.walk(d, model.pack_walk(p0, 0, 0), 0)
        quotient = (-time) % 2**32
        error = abs(quotient - p0 / d)
        assert error <= p0 / d * RECIPROCAL_TOLERANCE + 1
        worst = max(worst, error)
    print(f"worst walk error {worst:.2f} fine units at p0 = {p0}")


def float_energy(coef, tot):
    a = coef.a / 1024
    u = tot - coef.b
    return (u + a * coef.t + math.sqrt((u - a * coef.t) ** 2 + 4 * a * coef.c)) / (2 * a)


def test_energy_inverts_surrogate():
    rng = random.Random(7)
    worst = 0.0
    checked = 0
    for _ in range(20000):
        energy_word = gen_vectors.realistic_energy(rng)
        tot = rng.randint(0, 2047)
        energy, out_of_range = model.energy(tot, energy_word)
        exact = float_energy(model.unpack_energy(energy_word), tot)
        if exact > model.ENERGY_MAX:
            assert out_of_range
            continue
        assert not out_of_range
        worst = max(worst, abs(energy - exact))
        checked += 1
    print(f"worst energy error {worst:.3f} over {checked} realistic hits")
    assert checked > 19000
    assert worst <= ENERGY_TOLERANCE


def test_energy_of_a_known_pixel():
    # a = 1.5, b = 20, t = 50, c = 3000, ToT = 400
    word = model.pack_energy(1536, 20, 50, 3000, model.inv2a_for(1536))
    s = model.energy_steps(400, word)
    assert (s.u, s.at, s.ac4, s.v) == (380, 300, 288000, 1220)
    assert (s.root, s.num, s.energy) == (1332, 3152, 263)
    assert not s.range
    assert abs(1.5 * 263 + 20 - 3000 / (263 - 50) - 400) < 1


def test_energy_range_conditions():
    assert model.energy_steps(0, model.pack_energy(4095, 2047, 4095, 0, 256)).v_clamp
    assert model.energy_steps(0, model.pack_energy(4095, 0, 4095, 20000, 256)).disc_clamp
    assert model.energy(0, model.pack_energy(4095, 0, 4095, 0, 256), width=14)[1]
    assert model.energy(2047, model.pack_energy(4095, -2048, 0, 600, 256), width=14)[1]
    assert model.energy(10, model.pack_energy(1024, 50, 0, 0, 1024)) == (0, True)
    assert model.energy(2047, model.pack_energy(2048, -2048, 3750, 0, 4095)) == (16383, True)


def test_wider_root_moves_the_clamp():
    word = model.pack_energy(4095, -2048, 0, 600, 256)
    assert model.energy_steps(2047, word, width=14).disc_clamp
    assert not model.energy_steps(2047, word, width=16).disc_clamp


def test_walk_edges():
    walk_word = model.pack_walk(1000, 300, -7)
    assert model.walk(300, walk_word, 5000) == (5007, True)
    assert model.walk(200, walk_word, 5000) == (5007, True)
    time, out_of_range = model.walk(301, walk_word, 5000)
    assert not out_of_range
    assert time == (5000 - (1000 * 65532 >> 16) + 7) % 2**32
    assert model.walk(0, model.pack_walk(100, 0, 0), 3)[1]
    assert model.walk(16383, model.pack_walk(0, 0, 10), 3) == (2**32 - 7, False)


def test_coefficient_fields_round_trip():
    energy_word = model.pack_energy(4095, -2048, 4095, 65535, 4095)
    assert model.unpack_energy(energy_word) == (4095, -2048, 4095, 65535, 4095)
    assert energy_word == 0xFFFFFFFFFF800FFF
    walk_word = model.pack_walk(0xFFFFF, 0x3FFF, -1)
    assert model.unpack_walk(walk_word) == (0xFFFFF, 0x3FFF, -1)
    assert walk_word >> 50 == 0
    with pytest.raises(ValueError):
        model.pack_walk(1 << 20, 0, 0)
    with pytest.raises(ValueError):
        model.pack_energy(0, 2048, 0, 0, 0)


# Link words and epoch tracking

def test_gray_code():
    for value in range(4096):
        gray = model.binary_to_gray(value)
        assert model.gray_to_binary(gray) == value
        if value:
            assert bin(gray ^ model.binary_to_gray(value - 1)).count("1") == 1


def test_link_word_layout():
    word = model.link_hit(pixel=0x2AB, coarse=0x800, fine=0x15, tot=0x5A5)
    assert word >> 38 == 0b01
    assert model.bits(word, 28, 10) == 0x2AB
    assert model.bits(word, 16, 12) == 0xC00
    assert model.bits(word, 11, 5) == 0x15
    assert model.bits(word, 0, 11) == 0x5A5
    assert model.link_epoch(0x7FFF) == (0b10 << 38) | (0x7FFF << 23)


# (fresh, window bit, seen_high, coarse, epoch offset, flags, (locked, fresh, seen_high) after)
EPOCH_ROWS = [
    (True, True, False, 3072, -1, model.FLAG_LATE, (True, True, False)),
    (True, True, False, 4095, -1, model.FLAG_LATE, (True, True, False)),
    (True, True, False, 1024, 0, 0, (True, False, False)),
    (True, True, False, 3071, 0, 0, (True, False, False)),
    (True, True, False, 0, 0, 0, (True, True, False)),
    (True, True, False, 1023, 0, 0, (True, True, False)),
    (True, False, False, 3072, 0, 0, (True, False, True)),
    (True, False, False, 4095, 0, 0, (True, False, True)),
    (True, False, False, 2000, 0, 0, (True, False, False)),
    (True, False, False, 0, 0, 0, (True, False, False)),
    (True, False, True, 1023, 0, model.FLAG_EPOCH, (False, False, True)),
    (False, True, False, 3072, 0, 0, (True, False, True)),
    (False, True, True, 4095, 0, 0, (True, False, True)),
    (False, True, False, 2000, 0, 0, (True, False, False)),
    (False, True, True, 2000, 0, 0, (True, False, True)),
    (False, True, True, 0, 0, model.FLAG_EPOCH, (False, False, True)),
    (False, True, True, 1023, 0, model.FLAG_EPOCH, (False, False, True)),
    (False, True, False, 0, 0, 0, (True, False, False)),
    (False, True, False, 1023, 0, 0, (True, False, False)),
    (False, False, False, 3500, 0, 0, (True, False, True)),
    (False, False, True, 500, 0, model.FLAG_EPOCH, (False, False, True)),
]


@pytest.mark.parametrize("epoch", [0, 1234, 0x7FFF])
@pytest.mark.parametrize("fresh, window, seen_high, coarse, offset, flags, after", EPOCH_ROWS)
def test_epoch_table(epoch, fresh, window, seen_high, coarse, offset, flags, after):
    tracker = model.EpochTracker()
    tracker.load(epoch)
    assert (tracker.epoch, tracker.locked, tracker.fresh, tracker.seen_high) == (epoch, True, True, False)
    tracker.fresh = fresh
    tracker.seen_high = seen_high

    hit_epoch, hit_flags, lost = tracker.hit(coarse, window)
    assert hit_epoch == (epoch + offset) % 2**15
    assert hit_flags == flags
    assert lost == (flags == model.FLAG_EPOCH)
    assert (tracker.locked, tracker.fresh, tracker.seen_high) == after
    assert tracker.epoch == epoch


def test_unlocked_hit_takes_epoch_flag():
    tracker = model.EpochTracker()
    assert tracker.hit(3500) == (0, model.FLAG_EPOCH, False)
    tracker.load(77)
    assert tracker.unlock()
    assert tracker.hit(2000) == (77, model.FLAG_EPOCH, False)
    assert not tracker.unlock()


def test_epoch_rollover_sequence():
    tracker = model.EpochTracker()
    tracker.load(9)
    sequence = [(3500, 8, model.FLAG_LATE), (200, 9, 0), (2000, 9, 0), (3500, 9, 0),
                (4000, 9, 0)]
    for coarse, epoch, flags in sequence:
        assert tracker.hit(coarse)[:2] == (epoch, flags)
    tracker.load(10)
    assert tracker.hit(4095)[:2] == (9, model.FLAG_LATE)
    assert tracker.hit(5)[:2] == (10, 0)


def test_late_window_bits_from_link_edges():
    hit = model.link_hit(1, 3500, 0, 100)
    arrivals = [(hit, False, 5), (model.link_epoch(9), False, 10), (hit, False, 11),
                (hit, False, 1034), (hit, False, 1035), (model.link_epoch(10), True, 1040),
                (hit, False, 2064), (hit, False, 2065)]
    entries, drops = model.link_fifo_entries(arrivals)
    assert drops == 1
    assert [e.window for e in entries if model.bits(e.word, 38, 2) == model.KIND_HIT] == \
        [False, True, True, False, True, False]
    assert all(e.window for e in model.link_fifo_entries([(hit, False), (hit, False)])[0])


# Lane

def lane_with_pixels(pixels, coef_valid=True, lane_id=0):
    rng = random.Random(3)
    coefficients = {}
    for pixel in pixels:
        energy_word = gen_vectors.realistic_energy(rng)
        coefficients[pixel] = (energy_word, gen_vectors.realistic_walk(rng, energy_word))
    lane = model.Lane(lane_id)
    for pixel, (energy_word, walk_word) in coefficients.items():
        lane.write_coef(pixel, energy_word, walk_word)
    lane.set_coef_valid(coef_valid)
    return lane, coefficients


def test_lane_hit_word():
    lane, coefficients = lane_with_pixels([5], lane_id=2)
    words = [model.link_epoch(300), model.link_hit(5, 2000, 7, 900)]
    hits = lane.run(words)
    assert len(hits) == 1
    hit = model.unpack_hit(hits[0])
    energy_word, walk_word = coefficients[5]
    energy, time, flags = model.calibrate(900, model.timestamp_of(300, 2000, 7), energy_word, walk_word)
    assert hit == (1, 2, 5, time, energy, flags)


def test_sparse_hits_keep_their_epoch():
    # Epoch word 201 at the rollover, then a HIGH hit about 3,400 link
    # cycles later, at most 50 ticks late: it belongs to epoch 201.
    lane, coefficients = lane_with_pixels([7])
    arrivals = [(model.link_epoch(201), False, 0),
                (model.link_hit(7, 700, 3, 300), False, 740),
                (model.link_hit(7, 3398, 6, 300), False, 3420),
                (model.link_epoch(202), False, 4097),
                (model.link_hit(7, 4080, 1, 300), False, 4120),
                (model.link_hit(7, 3100, 2, 300), False, 7200)]
    entries, _ = model.link_fifo_entries(arrivals)
    hits = [model.unpack_hit(h) for h in lane.run(entries)]
    stamps = [(201, 700, 3, 0), (201, 3398, 6, 0), (201, 4080, 1, model.FLAG_LATE), (202, 3100, 2, 0)]
    expected = [model.calibrate(300, model.timestamp_of(epoch, coarse, fine), *coefficients[7])
                for epoch, coarse, fine, _ in stamps]
    assert [h.time for h in hits] == [time for _, time, _ in expected]
    assert [h.flags & ~model.FLAG_RANGE for h in hits] == [flags for *_, flags in stamps]
    assert lane.epoch_lost == 0


def test_run_lane_matches_vector_file():
    vectors = gen_vectors.generate()[:64]
    coefficients = {v.pixel: (v.energy_word, v.walk_word) for v in vectors}
    words = []
    epoch = None
    for v in vectors:
        if model.bits(v.timestamp, 17, 15) != epoch:
            epoch = model.bits(v.timestamp, 17, 15)
            words.append(model.link_epoch(epoch))
        words.append(model.link_hit(v.pixel, model.bits(v.timestamp, 5, 12),
                                    model.bits(v.timestamp, 0, 5), v.tot))
    hits = [model.unpack_hit(h) for h in model.run_lane(words, coefficients, True, lane_id=1)]
    assert [(h.pixel, h.time, h.energy, h.flags) for h in hits] == \
        [(v.pixel, v.time, v.energy, v.flags) for v in vectors]


def test_lane_drop_marks_and_counters():
    lane, coefficients = lane_with_pixels([1, 2])
    arrivals = [
        (model.link_epoch(40), False),
        (model.link_hit(1, 1500, 0, 100), False),
        (model.link_hit(2, 1500, 0, 100), True),
        (model.link_error(0b11), False),
        (model.link_hit(1, 1600, 0, 100), False),
        (model.link_hit(2, 1700, 0, 100), False),
        (model.link_epoch(41), True),
        (model.link_hit(2, 1700, 0, 100), False),
    ]
    entries, drops = model.link_fifo_entries(arrivals)
    assert drops == 2
    hits = [model.unpack_hit(h) for h in lane.run(entries)]
    assert [h.flags for h in hits] == [0, model.FLAG_OVF, 0, model.FLAG_OVF | model.FLAG_EPOCH]
    expected_times = [model.calibrate(100, model.timestamp_of(40, coarse, 0), *coefficients[pixel])[1]
                      for pixel, coarse in ((1, 1500), (1, 1600), (2, 1700), (2, 1700))]
    assert [h.time for h in hits] == expected_times
    assert (lane.err_words, lane.epoch_lost, lane.discards) == (1, 1, 0)


def test_lane_discard_and_coef_flag():
    lane, _ = lane_with_pixels([3], coef_valid=False)
    lane.run([model.link_epoch(8)])
    entries = [model.LinkEntry(model.link_hit(3, 2000, 0, 50), discard=True),
               model.LinkEntry(model.link_hit(3, 2000, 0, 50))]
    hits = [model.unpack_hit(h) for h in lane.run(entries)]
    assert [h.flags & ~model.FLAG_RANGE for h in hits] == [model.FLAG_EPOCH | model.FLAG_COEF]
    assert (lane.discards, lane.epoch_lost) == (1, 0)
    lane.set_coef_valid(True)
    lane.leave_bist()
    assert not lane.coef_valid


def test_lane_flushed_drop_mark_sets_ovf():
    lane, _ = lane_with_pixels([4])
    lane.run([model.link_epoch(12)])
    entries = [model.LinkEntry(model.link_error(), drop=True, discard=True),
               model.LinkEntry(model.link_hit(4, 2000, 0, 50))]
    hits = [model.unpack_hit(h) for h in lane.run(entries)]
    assert [h.flags & ~model.FLAG_RANGE for h in hits] == [model.FLAG_OVF | model.FLAG_EPOCH]
    assert (lane.discards, lane.err_words, lane.epoch_lost) == (1, 0, 0)


def test_lane_needs_coefficients():
    lane = model.Lane()
    with pytest.raises(ValueError):
        lane.run([model.link_hit(9, 2000, 0, 50)])


# Configuration packets and registers

def test_check_word():
    words = model.reg_read_packet(0x00)
    assert words[0] == 0xA5300000
    assert words[1] == 0xFFFFFFFF ^ 0xA5300000
    packet = model.coef_write_packet(3, 1023, 0x1122334455667788, 0x0000AABBCCDDEEFF)
    assert packet[:5] == [0xA5140FFF, 0x55667788, 0x11223344, 0xCCDDEEFF, 0x0000AABB]
    assert packet[5] == ~(packet[0] ^ packet[1] ^ packet[2] ^ packet[3] ^ packet[4]) & 0xFFFFFFFF


def test_register_read():
    decoder = model.ConfigDecoder()
    assert decoder.run(model.reg_read_packet(0x00)) == model.read_response(0x00, 0x48435501)
    assert decoder.run(model.reg_read_packet(0x00))[0] == 0x5A310000


def test_bad_check_word_then_resync():
    decoder = model.ConfigDecoder()
    bad = model.reg_write_packet(model.REG_CTRL, 0xF)
    bad[-1] ^= 1
    responses = decoder.run(bad + [0x12345678, 0xDEADBEEF] + model.reg_read_packet(model.REG_CTRL))
    assert responses == model.error_response(model.ERROR_CHECK) + model.read_response(model.REG_CTRL, 0)
    assert decoder.effects == []


def test_truncated_packet_swallows_next_header():
    decoder = model.ConfigDecoder()
    truncated = model.coef_write_packet(0, 1, 5, 6)[:-1]
    words = truncated + model.reg_read_packet(0x00) + model.reg_read_packet(model.REG_STATUS)
    responses = decoder.run(words)
    assert responses == model.error_response(model.ERROR_CHECK) + model.read_response(model.REG_STATUS, 0x1F)
    assert decoder.effects == []


def test_type_and_length_errors_at_header():
    decoder = model.ConfigDecoder()
    assert decoder.feed(model.header(7, 1, 0)) == model.error_response(model.ERROR_TYPE)
    assert decoder.feed(model.header(0, 0, 0)) == model.error_response(model.ERROR_TYPE)
    assert decoder.feed(model.header(model.PACKET_REG_WRITE, 2, 1)) == model.error_response(model.ERROR_LENGTH)
    assert decoder.feed(0x00000001) == []
    assert decoder.run(model.reg_read_packet(model.REG_ID)) == model.read_response(0, model.ID_VALUE)


def test_register_errors():
    decoder = model.ConfigDecoder()
    error = model.error_response(model.ERROR_REGISTER)
    assert decoder.run(model.reg_read_packet(0x05)) == error
    assert decoder.run(model.reg_read_packet(0x20)) == error
    assert decoder.run(model.reg_write_packet(model.REG_ID, 0)) == error
    assert decoder.run(model.reg_write_packet(model.REG_DROPS + 2, 0)) == error
    assert decoder.effects == []


def test_register_writes_and_coefficient_flags():
    decoder = model.ConfigDecoder()
    assert decoder.run(model.reg_write_packet(model.REG_CTRL, 0xFFFFFFFF)) == []
    assert decoder.run(model.reg_read_packet(model.REG_CTRL)) == model.read_response(1, 0x1F)
    assert decoder.run(model.reg_write_packet(model.REG_COEF_VALID, 0b0101)) == []
    assert decoder.effects[-4:] == [("coef_flag", 0, True), ("coef_flag", 1, False),
                                    ("coef_flag", 2, True), ("coef_flag", 3, False)]
    assert decoder.run(model.reg_read_packet(model.REG_COEF_VALID)) == model.read_response(2, 0b0101)


def test_coefficient_write_and_busy():
    decoder = model.ConfigDecoder()
    decoder.blocked_lanes.add(1)
    words = (model.coef_write_packet(1, 7, 1, 2)
             + model.coef_write_packet(2, 700, 0xFEDCBA9876543210, 0x3FFFFFFFFFFFF))
    assert decoder.run(words) == model.error_response(model.ERROR_BUSY)
    assert decoder.effects == [("coef_write", 2, 700, 0xFEDCBA9876543210, 0x3FFFFFFFFFFFF)]


def test_bist_start_rules():
    registers = model.Registers()
    decoder = model.ConfigDecoder(registers)
    refused = model.error_response(model.ERROR_BIST_REFUSED)

    decoder.run(model.reg_write_packet(model.REG_CTRL, 0b0100))
    assert decoder.run(model.bist_packet()) == refused
    decoder.run(model.reg_write_packet(model.REG_CTRL, 0))
    registers.buffer_empty = False
    assert decoder.run(model.bist_packet()) == refused
    registers.buffer_empty = True
    assert decoder.run(model.bist_packet(key=0xB1570002)) == refused

    decoder.run(model.reg_write_packet(model.REG_COEF_VALID, 0xF))
    assert decoder.run(model.bist_packet()) == []
    assert decoder.effects[-1] == ("bist_start",)
    busy = model.error_response(model.ERROR_BUSY)
    assert decoder.run(model.reg_write_packet(model.REG_CTRL, 1)) == busy
    assert decoder.run(model.coef_write_packet(0, 0, 0, 0)) == busy
    assert decoder.run(model.reg_read_packet(model.REG_STATUS)) == model.read_response(3, 0x3F)

    registers.finish_bist(1 << 17)
    assert decoder.run(model.reg_read_packet(model.REG_STATUS)) == model.read_response(3, 0x5F)
    assert decoder.run(model.reg_read_packet(model.REG_BIST_FAIL)) == model.read_response(4, 1 << 17)
    assert decoder.run(model.reg_read_packet(model.REG_COEF_VALID)) == model.read_response(2, 0)


def test_counters_saturate_and_wrap():
    registers = model.Registers()
    registers.count_lane("drops", 3, 70000)
    registers.count_out_hits(2**32 + 5)
    assert registers.read(model.REG_DROPS + 3) == 0xFFFF
    assert registers.read(model.REG_DROPS + 2) == 0
    assert registers.read(model.REG_OUT_HITS) == 5


# Output beats

def test_beat_packing():
    first = model.stamp_lane(model.pack_hit(0, 17, 0xCAFEF00D, 1234, model.FLAG_LATE), 3)
    second = model.stamp_lane(model.pack_hit(3, 18, 1, 2, 0), 1)
    assert model.bits(first, 61, 2) == 3
    assert model.unpack_hit(second).lane == 1
    beat = model.pack_beat(first, second)
    assert beat & (2**64 - 1) == first
    assert model.unpack_beat(beat) == [first, second]
    assert model.pack_beat(first) >> 64 == 0
    assert model.hits_by_lane([beat, model.pack_beat(second)]) == {0: [], 1: [second, second], 2: [], 3: [first]}
    with pytest.raises(ValueError):
        model.unpack_beat(second << 64)
    with pytest.raises(ValueError):
        model.unpack_beat(first | 1 << 64)


# Vector file

def test_vector_file_is_current():
    on_disk = gen_vectors.read_file(gen_vectors.OUTPUT)
    assert on_disk[0] == gen_vectors.HEADER
    assert len(on_disk) == gen_vectors.VECTOR_COUNT + 1
    assert gen_vectors.compare_lines(gen_vectors.file_lines(gen_vectors.generate()), on_disk) == []


def test_vector_lines_agree_with_model():
    lines = gen_vectors.read_file(gen_vectors.OUTPUT)[1:]
    problems = [(number, gen_vectors.check_line(line)) for number, line in enumerate(lines, start=2)]
    assert [p for p in problems if p[1]] == []
    assert sorted(gen_vectors.parse_line(line).pixel for line in lines) == list(range(1024))


def test_vector_coverage():
    reached = gen_vectors.coverage(gen_vectors.generate())
    assert gen_vectors.REQUIRED_COVERAGE <= reached


def test_checks_catch_a_corrupted_line():
    lines = gen_vectors.file_lines(gen_vectors.generate())
    line = lines[10]
    assert gen_vectors.check_line(line) == []

    corrupted = f"{int(line, 16) ^ (1 << 64):064x}"
    assert any(problem.startswith("energy") for problem in gen_vectors.check_line(corrupted))
    stale = lines[:10] + [corrupted] + lines[11:]
    assert gen_vectors.compare_lines(lines, stale) == [f"line 11: {corrupted} instead of {line}"]
    assert gen_vectors.compare_lines(lines, lines[:-1])

    low_coarse = f"{int(line, 16) & ~(0xFFF << 85):064x}"
    assert "outside the MID region" in " ".join(gen_vectors.check_line(low_coarse))


def test_width_matches_rtl_package():
    package = Path(__file__).resolve().parent.parent / "rtl" / "common" / "hcu_pkg.sv"
    found = re.search(r"localparam int SQRT_WIDTH = (\d+);", package.read_text())
    assert found, "SQRT_WIDTH not found in the RTL package"
    assert int(found.group(1)) == model.SQRT_WIDTH
