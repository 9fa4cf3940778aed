import filecmp
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import gen_cases  # noqa: E402
import hag_model as hm  # noqa: E402


def settled_channel(pedestal, shift, taps=6, options=hm.Options()):
    channel = hm.Channel(0, taps=taps, depth=0, options=options)
    channel.acc = pedestal << hm.BASE_FRAC
    channel.enabled_samples = taps
    return channel


def feed(channel, samples, threshold=20, shift=4, weights=(1,) * 8, start=100, enabled=True):
    hits = []
    for offset, sample in enumerate(samples):
        hits += channel.step(start + offset, sample, enabled, threshold, shift,
                             list(weights)[:channel.taps])
    return hits


# PACKAGE

def test_package_matches_specification():
    package = hm.read_package()
    assert package["TAPS"] == hm.TAPS
    assert 2 <= hm.TAPS <= 8
    assert package["INTEG_STAGES"] == hm.INTEGRATOR_DEPTH
    assert package["RAW_RING_WORDS"] == hm.RAW_RING_WORDS
    assert package["PACKED_RING_WORDS"] == hm.PACKED_RING_WORDS
    assert package["RING_MARGIN"] == hm.RING_MARGIN
    assert package["BURST_MAX"] == hm.BURST_MAX
    assert package["BURST_TAG"] == hm.BURST_TAG
    assert package["DELTA_W"] == hm.DELTA_W
    assert package["SUM_W"] == hm.SUM_W
    assert package["PROD_SHIFT"] == hm.PROD_SHIFT
    assert package["CHARGE_W"] == hm.CHARGE_W
    assert package["TOT_MAX"] == hm.TOT_MAX
    assert package["BASE_FRAC"] == hm.BASE_FRAC
    assert (package["PK_HIT"], package["PK_FULL_TIME"], package["PK_SLICE"]) == (1, 2, 3)
    assert (package["PK_COINC_A"], package["PK_COINC_B"], package["PK_GAP"]) == (4, 5, 6)


def test_missing_package_fails(tmp_path):
    with pytest.raises(FileNotFoundError):
        hm.read_package(tmp_path / "hag_pkg.sv")


# BASELINE RESTORER

def test_baseline_step_response():
    channel = hm.Channel(0, taps=6)
    accumulator = []
    for line in range(300):
        channel.step(line, 100, False, 32, 4, [1] * 6)
        accumulator.append(channel.acc)

    # 6400 - 0 = 6400 >>> 4 = 400, then 6000 >>> 4 = 375, then 5625 >>> 4 = 351
    assert accumulator[:3] == [400, 775, 1126]
    assert 100 - (accumulator[99] >> 6) <= 1
    assert 6400 - 16 < accumulator[-1] <= 6400
    assert accumulator[-1] >> 6 == 99
    assert accumulator[-1] == accumulator[-2]

    for line in range(300, 600):
        channel.step(line, 50, False, 32, 4, [1] * 6)
    assert channel.acc == 50 << 6


def test_baseline_shift_zero_follows_the_sample():
    channel = hm.Channel(0, taps=6)
    channel.step(0, 77, False, 32, 0, [1] * 6)
    assert channel.acc == 77 << 6


# DISCRIMINATOR AND INTEGRATOR

def test_one_sample_pulse():
    channel = hm.Channel(5, taps=6, depth=0)
    weights = [3, -2, 1, 1, 1, 1]
    hits = feed(channel, [50] * 10, shift=0, weights=weights, start=0, enabled=False)
    hits += feed(channel, [50] * 10, shift=0, weights=weights, start=10)
    hits += feed(channel, [150] + [50] * 10, shift=0, weights=weights, start=20)
    assert len(hits) == 1
    hit = hits[0]
    assert (hit.line, hit.tot, hit.saturated, hit.charge, hit.ready) == (20, 1, False, 300, 25)
    assert channel.acc == 50 << 6
    assert hit.word == 20 << 32 | 5 << 27 | 300 << 8 | 1


def test_pulse_shorter_than_taps_keeps_integrating():
    channel = settled_channel(50, 4)
    hits = feed(channel, [130, 90, 50, 50, 50, 50, 50, 50], weights=[1, 2, 3, 4, 5, 6])
    assert len(hits) == 1
    assert (hits[0].tot, hits[0].charge, hits[0].ready) == (2, 80 + 2 * 40, 105)


def test_saturating_pulse():
    channel = settled_channel(50, 4)
    hits = feed(channel, [100] * 300 + [50] * 400, weights=[1, 1, 1, 2, 2, 1])
    assert len(hits) == 1
    hit = hits[0]
    assert (hit.line, hit.tot, hit.saturated, hit.charge) == (100, 255, True, 8 * 50)
    assert hit.ready == 100 + 255
    assert channel.state == hm.IDLE


def test_pulse_of_exactly_255_samples_is_not_saturated():
    channel = settled_channel(50, 4)
    hits = feed(channel, [100] * 255 + [50] * 20)
    assert [(h.tot, h.saturated) for h in hits] == [(255, False)]


def test_charge_saturates_at_18_bits():
    high = feed(settled_channel(50, 4), [1023] * 3 + [50] * 10, weights=[127] * 6)
    low = feed(settled_channel(50, 4), [1023] * 3 + [50] * 10, weights=[-128] * 6)
    assert high[0].charge == 131071
    assert low[0].charge == -131072
    assert low[0].word & 0x3FFFF00 == 0x2000000


def test_dead_time_of_taps_samples():
    taps = 6
    channel = settled_channel(50, 4, taps)
    pulses = [50] * 40
    pulses[0] = pulses[taps] = 150
    pulses[20] = pulses[20 + taps - 1] = pulses[20 + taps] = 150
    hits = feed(channel, pulses)
    assert [h.line - 100 for h in hits] == [0, taps, 20, 20 + taps]


def test_disable_clears_the_record_under_construction():
    channel = settled_channel(50, 4)
    hits = feed(channel, [150, 150, 50])
    hits += feed(channel, [50], start=103, enabled=False)
    hits += feed(channel, [50] * 5 + [150] + [50] * 10, start=104)
    hits += feed(channel, [150] + [50] * 10, start=120)
    assert [h.line for h in hits] == [120]


def test_enable_guard_covers_the_integrator_depth():
    channel = hm.Channel(0, taps=4, depth=2)
    channel.acc = 50 << 6
    hits = feed(channel, [150] + [50] * 5 + [150] + [50] * 10)
    assert [(h.line, h.ready) for h in hits] == [(106, 106 + 3 + 2)]


# MERGE

def make_hit(channel, time, charge=100):
    return hm.Hit(channel, time, time, 1, False, charge, time + 5)


def test_merge_order_and_slices():
    hits = [make_hit(9, 20), make_hit(1, 20), make_hit(3, 20), make_hit(2, 10), make_hit(30, 5)]
    streams = hm.partition_streams(hits)
    assert [h.channel for h in streams[0]] == [2, 1, 3]
    items = hm.merge_items(streams, [20, 6])
    order = [("S", i.time) if i.kind == hm.ITEM_SLICE else (i.hit.channel, i.hit.time) for i in items]
    assert order == [(30, 5), ("S", 6), (2, 10), ("S", 20), (1, 20), (3, 20), (9, 20)]


def test_merge_disabled_passes_only_slices():
    config = hm.Config()
    config.ring_enable = 0x1F
    config.channel_enable[0] = True
    samples = [[0] * hm.NUM_PMT for _ in range(40)]
    samples[20][0] = 100
    result = hm.simulate(config, samples, time0=1000, slice_lines=[10])
    assert [h.line for h in result.hits] == [20]
    assert result.rings[0] == [result.hits[0].word]
    assert result.rings[hm.PACKED_RING] == [hm.slice_word(1010)]


# COINCIDENCE

def coincidence_config(window=16):
    config = hm.Config()
    config.window = window
    config.neighbour[4] = 1 << 5 | 1 << 4
    config.neighbour[5] = 1 << 4
    config.dir_weight[4] = 10 & 0xFF | (-20 & 0xFF) << 8 | 30 << 16
    config.dir_weight[5] = 1 | 1 << 8 | 1 << 16
    return config


def test_coincidence_at_exactly_the_window():
    unit = hm.CoincidenceUnit(coincidence_config(window=16))
    first = unit.hit(5, 1000, 512)
    second = unit.hit(4, 1016, 256)
    assert not first.matched and first.mask == 1 << 5
    assert second.matched and second.mask == 1 << 4 | 1 << 5
    assert second.sums == (10 + 2, -20 + 2, 30 + 2)

    unit = hm.CoincidenceUnit(coincidence_config(window=16))
    unit.hit(5, 1000, 512)
    assert not unit.hit(4, 1017, 256).matched


def test_coincidence_ignores_own_bit_and_wraps():
    unit = hm.CoincidenceUnit(coincidence_config())
    unit.hit(4, 0xFFFFFFF8, 256)
    assert not unit.hit(4, 0xFFFFFFFC, 256).matched
    unit.hit(5, 0xFFFFFFFE, 256)
    assert unit.hit(4, 0x00000004, 256).matched


def test_release_registers():
    assert hm.Config(release="1.3").id_value() == 0x4841_4701
    assert hm.Config(release="1.4").id_value() == 0x4841_4702
    assert hm.Config().id_value() == 0x4841_4703
    assert not hm.Config(release="1.3").has_coinc_count()
    assert hm.Config(release="1.4").has_coinc_count()
    assert not hm.Config().write(hm.COINC_COUNT_ADDRESS, 1)
    with pytest.raises(ValueError):
        hm.Config(release="1.6")


def test_coinc_count_counts_matched_hits_and_saturates():
    config = coincidence_config()
    config.merge_enable = True
    config.channel_enable[4] = config.channel_enable[5] = True
    samples = [[0] * hm.NUM_PMT for _ in range(80)]
    samples[20][5] = 100
    samples[22][4] = 100
    samples[60][4] = 100
    result = hm.simulate(config, samples, time0=1000)
    assert [r.matched for _, r in result.coincidences] == [False, True, False]
    assert result.coinc_count(config) == 1
    assert result.coinc_count(hm.Config(release="1.3")) is None

    matched = [(None, hm.Coincidence(0, True, (0, 0, 0)))] * (hm.COINC_COUNT_MAX + 5)
    saturated = hm.Result([], [], [], matched, [], {})
    assert saturated.coinc_count(config) == hm.COINC_COUNT_MAX


def test_products_shift_arithmetically():
    unit = hm.CoincidenceUnit(coincidence_config())
    assert unit.products_of(4, -300) == (-12, 23, -36)


# PACKER

def test_full_time_every_64_words():
    packer = hm.Packer()
    for k in range(200):
        packer.hit(1000 + k, 0x1000 + k)
    kinds = [w >> 60 for w in packer.words]
    assert [i for i, kind in enumerate(kinds) if kind == hm.PK_FULL_TIME] == [0, 64, 128, 192]
    assert packer.words[0] == 2 << 60 | 1000
    assert packer.words[1] == 1 << 60 | 0x1000
    assert packer.words[2] == 1 << 60 | 1 << 32 | 0x1001
    assert packer.words[65] == 1 << 60 | 0x1000 + 63


def test_full_time_counts_coinc_words_and_slices_reset():
    packer = hm.Packer()
    coincidence = hm.Coincidence(mask=0b11, matched=True, sums=(-1, 2, -3))
    packer.slice(500)
    for k in range(61):
        packer.hit(500 + k, k)
    packer.hit(600, 61, coincidence)
    packer.hit(601, 62)
    kinds = [w >> 60 for w in packer.words]
    assert kinds[0] == hm.PK_SLICE and kinds[1] == hm.PK_HIT
    assert kinds[62:] == [hm.PK_HIT, hm.PK_COINC_A, hm.PK_COINC_B, hm.PK_FULL_TIME, hm.PK_HIT]
    assert packer.words[63] == 4 << 60 | 0b11 << 26 | 0x7FFFFF
    assert packer.words[64] == 5 << 60 | 2 << 23 | (-3 & 0x7FFFFF)


def test_full_time_when_the_difference_overflows():
    packer = hm.Packer()
    packer.hit(0x1_0000_0000, 0)
    packer.hit(0x1_0000_0000 + (1 << 28) - 1, 0)
    packer.hit(0x1_0000_0000 + (1 << 29) - 1, 0)
    kinds = [w >> 60 for w in packer.words]
    assert kinds == [hm.PK_FULL_TIME, hm.PK_HIT, hm.PK_HIT, hm.PK_FULL_TIME, hm.PK_HIT]
    assert packer.words[2] >> 32 & 0xFFFFFFF == (1 << 28) - 1
    assert hm.check_packed(packer.words) == []


# STORE AND READOUT

def test_burst_framing():
    rings = {0: list(range(70)), 2: [0x200 + k for k in range(5)], 4: [0x400 + k for k in range(33)]}
    stream = hm.frame(rings)
    headers = [w for w in stream if w >> 56 in range(0xA0, 0xA5)]
    assert headers == [0xA0 << 56 | 32, 0xA2 << 56 | 5, 0xA4 << 56 | 32,
                       0xA0 << 56 | 32, 0xA4 << 56 | 1, 0xA0 << 56 | 6]
    assert len(stream) == 70 + 5 + 33 + 6
    parsed = hm.deframe(stream)
    assert parsed.errors == []
    assert hm.compare_rings(rings, parsed.words) == []


def test_disabled_ring_takes_no_words():
    stream = hm.frame({1: [1, 2, 3], 3: [4]}, ring_enable=0b01000)
    assert stream == [0xA3 << 56 | 1, 4]


def test_raw_ring_overwrite_and_header_count():
    ring = hm.Ring(1)
    for k in range(600):
        ring.write(k)
    assert len(ring.words) == 448 and ring.lost == 152
    burst = ring.burst()
    assert burst[0] == 0xA1 << 56 | 152 << 40 | 32
    assert burst[1] == 152
    assert ring.burst()[0] == 0xA1 << 56 | 32


def test_packed_ring_fillers_up_to_the_next_time_base():
    ring = hm.Ring(hm.PACKED_RING)
    for k in range(2000):
        if k % 60 == 40:
            ring.write(hm.full_time_word(k))
        else:
            ring.write(hm.hit_word(int(k % 60 != 41), k))
    words = []
    while ring.words:
        words += ring.burst()[1:]
    assert ring.lost == 16
    assert words[:24] == [hm.FILLER] * 24
    assert words[24] == hm.full_time_word(40)
    assert hm.check_packed(words) == []


def test_comparison_reports_a_wrong_expectation():
    rings = {0: [1, 2, 3], 4: [hm.full_time_word(7), hm.hit_word(0, 5)]}
    received = hm.deframe(hm.frame(rings)).words
    wrong = {0: [1, 2, 4], 4: list(rings[4])}
    problems = hm.compare_rings(wrong, received)
    assert problems == ["ring 0 word 2: expected 0x0000000000000004, got 0x0000000000000003"]
    short = {0: [1, 2, 3], 4: rings[4][:1]}
    assert hm.compare_rings(short, received) == ["ring 4: expected 1 words, got 2"]


def test_deframe_rejects_bad_headers():
    assert hm.deframe([0xA0 << 56 | 1, 5]).errors == []
    assert hm.deframe([0xA0 << 56 | 0]).errors == ["word 0: burst of 0 words"]
    assert hm.deframe([0xA5 << 56 | 1, 5]).errors
    assert hm.deframe([0xA0 << 56 | 1 << 16 | 1, 5]).errors
    assert hm.deframe([0xA0 << 56 | 3, 5]).errors


def test_check_command(tmp_path):
    rings = {0: [0x10], 4: [hm.full_time_word(3), hm.hit_word(0, 9)]}
    expect = tmp_path / "expect.hex"
    expect.write_text("".join(f"{r:x}{w:016x}\n" for r in rings for w in rings[r]))
    stream = tmp_path / "stream.hex"
    stream.write_text("".join(f"{w:016x}\n" for w in hm.frame(rings)))
    assert hm.main(["check", str(expect), str(stream)]) == 0

    corrupted = hm.frame(rings)
    corrupted[-1] ^= 1
    stream.write_text("".join(f"{w:016x}\n" for w in corrupted))
    assert hm.main(["check", str(expect), str(stream)]) == 1
    with pytest.raises(FileNotFoundError):
        hm.main(["check", str(expect), str(tmp_path / "missing.hex")])


# INVARIANTS

def test_invariant_checks_catch_bad_streams():
    good = [make_hit(1, 10).word, make_hit(2, 10).word, make_hit(0, 11).word]
    assert hm.check_raw_ring(0, good) == []
    assert hm.check_raw_ring(0, [good[1], good[0]])
    assert hm.check_raw_ring(1, good)

    packer = hm.Packer()
    packer.hit(50, 1 << 27)
    packer.hit(60, 2 << 27)
    assert hm.check_packed(packer.words) == []
    assert hm.check_packed(packer.words[1:])[0] == "word 0: HIT without a time base"
    swapped = [packer.words[0], hm.hit_word(5, 1 << 27), hm.hit_word(0, 2 << 27)]
    assert hm.check_packed(swapped)

    assert hm.check_counts({0: 10}, {0: 8}, {0: 2}) == []
    assert hm.check_counts({0: 10}, {0: 8}, {0: 1})
    assert hm.check_counts({0: 10}, {0: 8}, {0: 2}, ring_lost=[3, 0, 0, 0, 0])


# REGISTERS

def test_register_decode():
    config = hm.Config()
    assert config.write(0x004, 0x11F)
    assert config.write(0xB00, 0xFF)
    assert config.write(0x800 + 0x20 + 0x10 * 3, 0xFFFF_FC21)
    assert config.write(0x900 + 0x2C + 0x10 * 7, 0x80FF_7F01)
    assert config.write(0x088, 0xFFFF_FFFF)
    assert config.write(0x104, 0x0080_FF7F)
    assert not config.write(0x0FC, 1)
    assert not config.write(0xC00, 1)
    assert (config.ring_enable, config.merge_enable) == (0x1F, True)
    assert config.channel_enable[24:31] == [True] * 7 and len(config.channel_enable) == 32
    assert config.channel_enable[31] is False
    assert config.threshold[3] == 0x021
    assert config.weights[15][4:] == [1, 127, -1, -128]
    assert config.neighbour[2] == 0x7FFF_FFFF
    assert config.direction_weights(1) == (127, -1, -128)


# GENERATED CASE

@pytest.fixture(scope="module")
def case():
    return gen_cases.build_case(1)


def test_case_is_light_and_consistent(case):
    result = case.result
    assert hm.light_load_hazards(result, case.slice_lines) == []
    for part in range(hm.NUM_PART):
        assert hm.check_raw_ring(part, result.rings[part]) == []
    assert hm.check_packed(result.rings[hm.PACKED_RING]) == []
    assert sum(len(result.rings[p]) for p in range(4)) == len(result.hits)
    assert len(case.samples) <= 6000 and 150 <= len(result.hits) <= 500
    assert all(h.line >= gen_cases.RAMP + 600 for h in result.hits)
    assert not [h for h in result.hits if h.channel in gen_cases.DISABLED]


def test_case_designed_events(case):
    hits = {(h.channel, h.line): h for h in case.result.hits}
    outcome = {(h.channel, h.line): c for h, c in case.result.coincidences}
    taps = case.taps
    assert hits[(gen_cases.SINGLE, 1500)].tot == 1
    assert hits[(gen_cases.CHARGE_HIGH, 1620)].charge == 131071
    assert hits[(gen_cases.CHARGE_LOW, 1660)].charge == -131072
    assert (hits[(gen_cases.TOT_LIMIT, 2000)].tot, hits[(gen_cases.TOT_LIMIT, 2000)].saturated) == (255, True)
    assert (hits[(gen_cases.TOT_EXACT, 2420)].tot, hits[(gen_cases.TOT_EXACT, 2420)].saturated) == (255, False)
    assert hits[(gen_cases.STEP_UP, 2800)].saturated
    assert not [h for h in case.result.hits if h.channel == gen_cases.STEP_DOWN and 2900 <= h.line < 3400]
    assert (gen_cases.DEAD_TIME, 3150 + taps) in hits
    if taps > 2:
        assert (gen_cases.DEAD_TIME, 3250 + taps - 1) not in hits
        assert (gen_cases.DEAD_TIME, 3250 + taps) in hits
    assert not outcome[(gen_cases.OWN_BIT, 3300 + taps)].matched
    assert outcome[(15, 3400 + gen_cases.WINDOW)].matched
    assert not outcome[(19, 3450 + gen_cases.WINDOW + 1)].matched
    assert outcome[(8, 3500)].mask == 1 << 7 | 1 << 8
    assert outcome[(1, 3550)].mask == 1 << 0 | 1 << 1
    assert outcome[(29, 3653)].matched and not outcome[(25, 3693)].matched

    order = [(i.kind, i.hit.channel if i.hit else i.time) for i in case.result.items]
    at_3500 = order.index((hm.ITEM_SLICE, (case.time0 + 3500) & hm.TIME_MASK))
    assert order[at_3500 + 1:at_3500 + 3] == [(hm.ITEM_HIT, 7), (hm.ITEM_HIT, 8)]
    full_time = [w for w in case.result.packed if w >> 60 == hm.PK_FULL_TIME]
    assert len(full_time) >= 2


def test_case_is_deterministic_and_committed_case_is_current(case, tmp_path):
    gen_cases.write_case(case, tmp_path)
    again = tmp_path / "again"
    gen_cases.write_case(gen_cases.build_case(1), again)
    committed = gen_cases.CASES
    for name in ("model_cfg.hex", "model_adc.hex", "model_time.hex", "model_slice.hex",
                 "model_expect.hex", "model_summary.txt"):
        assert filecmp.cmp(tmp_path / name, again / name, shallow=False), name
        assert (committed / name).is_file(), f"{name} missing; run model/gen_cases.py"
        assert filecmp.cmp(tmp_path / name, committed / name, shallow=False), \
            f"{name} is stale; run model/gen_cases.py"


def test_case_file_formats():
    cases = gen_cases.CASES
    assert all(len(line) == 11 for line in (cases / "model_cfg.hex").read_text().split())
    adc = (cases / "model_adc.hex").read_text().split()
    assert all(len(line) == 78 for line in adc)
    assert max(int(line, 16) for line in adc) < 1 << 310
    assert [len(line) for line in (cases / "model_time.hex").read_text().split()] == [12]
    assert all(len(line) == 8 for line in (cases / "model_slice.hex").read_text().split())
    assert all(len(line) == 17 and line[0] in "01234"
               for line in (cases / "model_expect.hex").read_text().split())
    assert (cases / "model_summary.txt").read_text().startswith("Generated by model/gen_cases.py")
