import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ifg_model as model  # noqa: E402
from gen_cases import beat_line, pixel_beats, q88, read_line, write_line  # noqa: E402

NOISE = q88(4.0)


def flat_chirp(level=NOISE):
    return [level] * model.CHIRP_BINS


def pixel_lines(channel, up, down):
    return [beat_line(beat) for beat in pixel_beats(channel, up, down)]


def target_pixel(channel, pairs):
    up, down = flat_chirp(), flat_chirp()
    for up_bin, down_bin, level in pairs:
        up[up_bin] = q88(level)
        down[down_bin] = q88(level)
    return pixel_lines(channel, up, down)


def decoded(result):
    return [model.decode_word(word) for word in result.words]


# TRACKS

def test_track_first_measurement_loads_edges():
    assert model.track_update(model.CLEARED_TRACK, (300, 420)) == (300, 420, 0, 1)


def test_track_alpha_beta_step():
    # rlo = 30, rhi = 35: edges move by 15 and 17, drift by 65 >> 3 = 8
    assert model.track_update(model.Track(300, 420, 0, 1), (330, 455)) == (315, 437, 8, 2)


def test_track_negative_residuals_truncate_down():
    # plo = 323, phi = 445, rlo = -23, rhi = -15: -23 >>> 1 = -12, -15 >>> 1 = -8, -38 >>> 3 = -5
    assert model.track_update(model.Track(315, 437, 8, 2), (300, 430)) == (311, 437, 3, 3)


def test_track_confidence_saturates_at_three():
    assert model.track_update(model.Track(311, 437, 3, 3), (314, 440)).confidence == 3


def test_track_coasts_without_measurement():
    assert model.track_update(model.Track(311, 437, 3, 2), None) == (314, 440, 3, 1)
    assert model.track_update(model.Track(5, 60, -20, 1), None) == (0, 40, -20, 0)
    assert model.track_update(model.Track(2000, 2040, 20, 1), None) == (2020, 2047, 20, 0)


def test_track_unchanged_without_measurement_or_confidence():
    assert model.track_update(model.Track(100, 200, 5, 0), None) == (100, 200, 5, 0)


def test_track_drift_clamps():
    # rlo = 1700, rhi = 1700: drift 0 + 3400 >>> 3 = 425, clamped to 127
    assert model.track_update(model.Track(0, 100, 0, 1), (1700, 1800)) == (850, 950, 127, 2)
    assert model.track_update(model.Track(1900, 2000, 0, 1), (0, 100)).drift == -128


# HISTORY AND FALLBACK

def test_median_of_the_specification_example():
    own = model.HistoryEntry(True, 100, 120, 25)
    lower = model.HistoryEntry(True, 110, 90, 24)
    upper = model.HistoryEntry(True, 130, 100, 26)
    assert model.history_median(own, lower, upper) == (True, 110, 100, 25)


def test_median_replaces_invalid_entries_with_first_valid():
    upper = model.HistoryEntry(True, 130, 100, 26)
    lower = model.HistoryEntry(True, 110, 90, 24)
    invalid = model.INVALID_ENTRY
    assert model.history_median(invalid, invalid, upper) == upper
    assert model.history_median(invalid, lower, upper) == (True, 110, 90, 24)
    assert model.history_median(invalid, invalid, invalid) == invalid


def test_fallback_pixel_gives_median_word():
    lines = (target_pixel(30, [(110, 90, 12.0)])
             + target_pixel(31, [(100, 120, 12.0)])
             + target_pixel(32, [(130, 100, 12.0)])
             + pixel_lines(31, flat_chirp(), flat_chirp()))
    words = decoded(model.run(lines))
    assert len(words) == 4
    fallback = words[3]
    assert fallback["fallback"] == 1 and fallback["empty"] == 0 and fallback["last"] == 1
    assert fallback["channel"] == 31
    assert fallback["range"] == 210 and fallback["velocity"] == -10
    assert fallback["magnitude"] == q88(12.0)


def test_fallback_without_history_is_empty():
    words = decoded(model.run(pixel_lines(0, flat_chirp(), flat_chirp())))
    assert words == [dict(magnitude=0, velocity=0, range=0, channel=0, fallback=1, empty=1, last=1)]


# PIXEL FRAMING

def test_restart_at_up_beat_100_drops_one_pixel():
    cut = pixel_lines(3, flat_chirp(), flat_chirp())[100:]
    good = target_pixel(3, [(400, 420, 14.0)])
    lines = cut + good + [read_line(model.DROP_COUNT), read_line(model.PIXEL_COUNT),
                          read_line(model.STATUS)]
    result = model.run(lines)
    assert result.reads == [(model.DROP_COUNT, 1), (model.PIXEL_COUNT, 1), (model.STATUS, 1)]
    assert decoded(result) == [dict(magnitude=q88(14.0), velocity=20, range=820, channel=3,
                                    fallback=0, empty=0, last=1)]


def test_dropped_pixel_changes_no_state():
    interferer = flat_chirp()
    interferer[400:500] = [q88(11.0)] * 100
    broken = pixel_lines(3, interferer, flat_chirp())
    broken[37] ^= 1 << 262
    good = target_pixel(3, [(450, 470, 14.0)])
    assert model.run(good + broken + good).words == model.run(good + good).words


# NOISE FLOOR AND DETECTOR

def test_threshold_saturates_at_ffff():
    assert not any(model.hot_bins([0xFFFF] * model.CHIRP_BINS, [0xFF00] * 32, 0x0300, False))
    assert not any(model.hot_bins([0xFFFF] * model.CHIRP_BINS, [0xFCFF] * 32, 0x0300, False))
    assert all(model.hot_bins([0xFFFF] * model.CHIRP_BINS, [0xFCFE] * 32, 0x0300, False))


def test_window_counts_stop_at_chirp_edges():
    hot = [False] * model.CHIRP_BINS
    for b in (0, 1, 2, 3, 2044, 2045, 2046, 2047):
        hot[b] = True
    counts = model.window_counts(hot)
    assert counts[0] == 4 and counts[11] == 1 and counts[12] == 0
    assert counts[2047] == 4 and counts[2036] == 1 and counts[2035] == 0


def test_target_at_chirp_end_beside_foreign_plateau():
    up, down = flat_chirp(), flat_chirp()
    up[2044:2048] = [q88(9.0), q88(12.0), q88(16.0), q88(12.0)]
    down[1990] = q88(16.0)
    lines = pixel_lines(0, up, down)
    down[0:61] = [q88(11.0)] * 61
    lines += pixel_lines(0, up, down)
    pixel = model.run(lines).pixels[1]
    assert pixel.chirps[0].widest is None
    assert pixel.chirps[1].widest == (0, 60)
    assert not pixel.fallback and pixel.pairs == [model.Pair(2046, 1990, q88(16.0))]


def test_uneven_rise_converges():
    lines = [write_line(model.DET_THRESHOLD, 0x0200)]
    lines += pixel_lines(5, flat_chirp(), flat_chirp())
    risen = [NOISE + q88(4.0)] * 896 + [NOISE + q88(3.0)] * 1152
    for _ in range(8):
        lines += pixel_lines(5, risen, risen)
    pixels = model.run(lines).pixels
    widths = [None if p.chirps[0].widest is None else p.chirps[0].widest[1] - p.chirps[0].widest[0] + 1
              for p in pixels]
    # whole chirp for four pixels, then the lower 896 bins for two, then nothing
    assert widths[1:5] == [2048] * 4
    assert widths[5:7] == [896, 896]
    assert all(p.chirps[0].learning == 1 and p.chirps[0].flagged == 0 for p in pixels[5:7])
    assert widths[7:] == [None, None] and pixels[8].chirps[0].learning == 0

    model_state = model.IfgModel()
    for line in lines:
        model_state.apply(model.parse_line(line))
    floors = model_state.floors[5]
    assert all(floor + 0x0200 >= NOISE + q88(4.0) for floor in floors[:14])


def test_narrow_plateau_while_learning_forms_no_track():
    wide, narrow = flat_chirp(), flat_chirp()
    wide[200:1400] = [q88(11.0)] * 1200
    narrow[600:761] = [q88(11.0)] * 161
    for chirp in (0, 1):
        def pixel(spectrum):
            return pixel_lines(6, spectrum, flat_chirp()) if chirp == 0 else pixel_lines(6, flat_chirp(), spectrum)
        lines = pixel(flat_chirp()) + pixel(wide) + pixel(narrow) + pixel(narrow) + pixel(flat_chirp()) + pixel(narrow)
        results = [p.chirps[chirp] for p in model.run(lines).pixels]
        assert [r.learning for r in results] == [0, 1, 1, 1, 0, 0]
        assert [r.widest for r in results[2:4]] == [(600, 760), (600, 760)]
        # no track until the bit has cleared, then the plateau is measured as before
        assert all(r.track == model.CLEARED_TRACK for r in results[:5])
        assert results[5].track == (600, 760, 0, 1)


# REGISTER MAP

def test_register_strobes_and_status_clear():
    lines = [write_line(model.GUARD, 0x12345678, 0x1), write_line(model.GUARD, 0xFFFFFFFF, 0x2),
             write_line(model.INFO, 0x7), read_line(model.GUARD), read_line(model.INFO)]
    lines += pixel_lines(0, flat_chirp(), flat_chirp())
    lines += [read_line(model.STATUS), write_line(model.STATUS, 0x2, 0x0), read_line(model.STATUS),
              write_line(model.STATUS, 0x2), read_line(model.STATUS)]
    assert [value for _, value in model.run(lines, peaks=5).reads] == [0x78, 5, 2, 2, 0]


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
