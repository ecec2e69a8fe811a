import os

import pytest

import gen_cases
import wimble_model as wm

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

BIN0 = [(3, 4), (1, -2), (0, 0), (-5, 0)]
BIN1 = [(0, -1), (1, -1), (2, -1), (3, -1)]
BEAT_VALUES = [26, 7, 5, 35, -4, 9, 1, -2, -14, -23, 3, -1, -1, 8, 7, -1]


def run(config, symbols, transfers):
    beats = []
    for data, count in symbols:
        beats += [(n == 0, data) for n in range(count)]
    return wm.run_case(config, beats, transfers)


def test_log8():
    cases = {0: 0, 1: 0, 2: 8, 3: 12, 25: 36, 0x90: 57, 255: 63, 16025: 111, 2**32 - 1: 255}
    for x, expected in cases.items():
        assert wm.log8(x) == expected


def test_beat_values():
    data = wm.pack_beat([BIN0, BIN1])
    assert wm.unpack_beat(data) == [BIN0, BIN1]
    assert wm.beat_values(data, 6) == BEAT_VALUES
    assert wm.beat_values(data, 2) == BEAT_VALUES[:8] + [0] * 8


def test_group_bytes():
    # group 0 holds 72 beats (T = 5256), group 1 the last 3 (T = 219)
    config = wm.Config(groups=2, last_beats=3, ssb_mask=0)
    data = wm.pack_beat([BIN0, BIN1])
    model = run(config, [(data, 75), (data, 75)], [(1, 0, 0, 3)])
    assert model.map_data[3] == 0x2D2D5252
    assert model.map_mask[3] == 0xF
    assert wm.decode_record(model.symbol_records[1]) == (
        "SYMBOL frame 0 slot 0 symbol 3 aligned 1 ssb 0 index 0 level 82 class 1 groups 2")


def test_signature_and_removal():
    # serving cell 20 (1, j, -1, -j), interferer (1, -1, 1, -1) at unit amplitude
    serving = [(20, 0), (0, 20), (-20, 0), (0, -20)]
    mixed = [(21, 0), (-1, 20), (-19, 0), (-1, -20)]
    config = wm.Config(groups=1, last_beats=1, ssb_first_rb=0, ssb_period=0, ssb_mask=0x01)
    ssb = wm.pack_beat([serving, serving])
    both = wm.pack_beat([mixed, mixed])
    model = run(config, [(0, 1)] * 2 + [(ssb, 1)] * 4 + [(both, 1)] * 2, [(1, 0, 0, 1)])

    expected = [4096] * 4 + [0, -4096, -4096, 0, 0, 4096, 0, -4096, -4096, 0, 0, -4096]
    assert model.signatures[0] == expected
    values = wm.beat_values(both, 6)
    assert sum(values[:4]) == 3208
    assert wm.interference(values, expected, 6) == 8

    # symbol 5 forms the signature, symbol 6 already removes the serving cell
    assert model.map_data[5] & 0xFFFF == 0x4C4C
    assert model.map_data[6] & 0xFFFF == 0x084C
    assert model.map_data[7] & 0xFFFF == 0x084C


def test_signature_from_next_group():
    # ssb groups 0 and 1 of three, so group 2 of the last ssb symbol follows the forming group
    serving = wm.pack_beat([[(20, 0), (0, 20), (-20, 0), (0, -20)]] * 2)
    config = wm.Config(groups=3, last_beats=1, ssb_first_rb=0, ssb_period=0, ssb_mask=0x01)
    model = run(config, [(serving, 145)] * 8, [(1, 0, 0, 1)])
    assert model.signature_valid() == 0x01

    # symbol 4 (word 9) has no signature, symbol 5 forms it in group 1 (word 10)
    assert model.map_data[9] & 0xFFFF == 0x4C4C
    assert model.map_data[10] >> 16 == 0x7E7E
    assert model.map_data[11] & 0xFFFF == 0x004C
    assert model.map_data[12] == 0x007E007E


def test_quotient_saturation():
    assert wm.form_signature([1, 0, 0, 0, 5, -5] + [0] * 10, 1)[:6] == [16384, 0, 0, 0, 32767, -32767]
    assert wm.form_signature([0] * 4 + [7] * 12, 6) is None

    # each ssb group adds 1 to the trace and -2 to CR0 (-17 >> 4), so |S| = 2 tr
    tiny = wm.pack_beat([[(5, 1), (-3, -2), (0, 0), (0, 0)], [(0, 0)] * 4])
    config = wm.Config(groups=1, last_beats=1, ssb_first_rb=0, ssb_period=0, ssb_mask=0x01)
    model = run(config, [(tiny, 1)] * 7, [(1, 0, 0, 1)])
    assert model.signatures[0][:6] == [16384, 0, 0, 0, -32767, 0]


def test_occurrence_order():
    # index 0 sub-symbols 0 and 1, all of index 1, then index 0 sub-symbols 2 and 3
    data = wm.pack_beat([[(20, 0), (0, 20), (-20, 0), (0, -20)]] * 2)
    config = wm.Config(groups=1, last_beats=1, ssb_first_rb=0, ssb_period=0, ssb_mask=0x03)
    model = run(config, [(data, 1)] * 11, [(1, 0, 0, 2), (3, 0, 0, 8), (7, 0, 0, 4)])
    assert [(r >> 26) & 0xF for r in model.symbol_records[1:]] == [8, 8, 9, 9, 9, 9, 8, 8, 0, 0]
    assert model.signature_valid() == 0x02


def test_size_clamps():
    data = wm.pack_beat([BIN0, BIN1])
    for groups, last_beats, length, field in ((0, 0, 72, 1), (31, 127, 1656, 23), (23, 73, 1656, 23)):
        config = wm.Config(groups=groups, last_beats=last_beats, ssb_mask=0)
        model = run(config, [(data, length)] * 2, [(1, 0, 0, 3)])
        assert (model.short_symbols, model.extra_beats) == (0, 0)
        assert [r & 0x1F for r in model.symbol_records] == [field] * 2


def test_viterbi_switch():
    config = wm.Config(thr_d=150, thr_u=50, penalty=4, depth=1)
    config.hyp = [(0, 0)] * wm.HYPOTHESES
    config.hyp[1] = (0, 1)
    config.pat = [[0] * 20, [1] * 20] + [[0] * 20] * 6
    config.fmt = [0xAAAAAAA, 0x5555555] + [0] * 14
    tracker = wm.Tracker(config)
    for slot, level in enumerate([200, 200, 100, 100, 100]):
        for symbol in range(14):
            tracker.symbol_done(True, 5, slot, symbol, level)

    decided = [((r >> 35) & 0x1F, (r >> 28) & 0x7F) for r in tracker.records]
    assert decided == [(0, 0), (0, 0), (1, 0), (2, 1), (3, 1)]
    assert tracker.metrics[0] == 18 and tracker.metrics[1] == 0 and tracker.best == 1


def test_slot_queue():
    # steps of 145 cycles (DEPTH 0) against closes 60 cycles apart: the third slot finds both places taken
    tracker = wm.TimedTracker(wm.Config(depth=0))
    closes = [(0, 13, 0.0), (1, 13, 60.0), (2, 13, 120.0), (3, 13, 180.0), (4, 5, 200.0), (5, 13, 240.0)]
    for slot, symbol, time in closes:
        tracker.advance(time)
        tracker.now = time
        tracker.symbol_done(True, 9, slot, symbol, 0)
    tracker.advance(float("inf"))

    # slots 4 and 5 close in one cycle with both places taken, and count as one cycle
    assert tracker.lost == [[120.0, 1], [240.0, 2]]
    assert tracker.slot_times == [145.0, 290.0, 435.0]
    assert [(r >> 35) & 0x1F for r in tracker.records] == [0, 1, 3]


def test_report_counts_a_cycle_once():
    offers = [(20.0 * n, wm.SOURCE_ESTIMATOR, (2 << 60) | n, n) for n in range(12)]
    offers += [(400.0, wm.SOURCE_ESTIMATOR, (2 << 60) | 12, 12),
               (420.0, wm.SOURCE_TRACKER, (1 << 60) | 13, None)]

    # rpt_ready low after record 0: records 1 to 8 fill the queue and 9 to 11 are dropped, 10 in the cycle
    # of a lost slot, then a slot lost in the cycle in which record 12 enters the port register
    report = wm.ReportStream(offers, [[200.0, 1], [400.0, 1]], hold=(0, 300))
    assert report.port_drops == 3 and report.drops == 4 and report.sticky
    assert [record & 0xF for record in report.stream] == [0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 13]
    assert [(record >> 52) & 0xFF for record in report.stream] == [0, 0, 3, 0, 0, 0, 0, 0, 0, 0, 1]
    assert report.losses == [(10, None, 1, True, False), (12, 9, 1, False, True)]


def test_timing_too_close():
    offers = [(0.0, wm.SOURCE_ESTIMATOR, 2 << 60, 0), (10.0, wm.SOURCE_TRACKER, 1 << 60, None)]
    with pytest.raises(ValueError):
        wm.ReportStream(offers, [])


# the settings of the directed runs of short groups, which expand into cases under build/ when they run
SETTINGS_ONLY = {"short_groups"}


def test_committed_cases_match_model():
    names = sorted(set(os.listdir(CASES)) - SETTINGS_ONLY) if os.path.isdir(CASES) else []
    assert names, "no generated cases in tests/cases"
    for name in names:
        text, mismatches = wm.summary(os.path.join(CASES, name))
        assert mismatches == 0, text.splitlines()[-1]


@pytest.mark.parametrize("name", ["reset", "ssb_sweep", "slot_loss"])
def test_generator_rebuilds(name, tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", str(tmp_path))
    gen_cases.GENERATORS[name](6)
    for file_name in sorted(os.listdir(tmp_path / name)):
        with open(tmp_path / name / file_name, "rb") as new, \
                open(os.path.join(CASES, name, file_name), "rb") as old:
            assert new.read() == old.read(), file_name
