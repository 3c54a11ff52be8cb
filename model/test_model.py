# ==============================================================================
# test_model.py
# Self-checks of the reference model and case files
# ==============================================================================

import math
import random
import shutil
import sys
from pathlib import Path

import numpy
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import festoon_model as model
import gen_cases

CASES_DIR = gen_cases.DEFAULT_OUT


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def flat_settings(dwell_values, settle_frames=0, branch_offset=0, holds=(), stalled=False):
    entries = [model.ListEntry(0x10000000 + index, index & 0xF, dwell, 3)
               for index, dwell in enumerate(dwell_values)]
    return model.ScanSettings(entries, gen_cases.COEFFICIENTS, gen_cases.GAIN_TABLE, settle_frames,
                              branch_offset, list(holds), stalled)


def run_samples(settings, sample_at, extra=128):
    """Feed sample_at(index) -> (i, q, gain, settle) until the scan ends, plus extra."""
    scan = model.Scan(settings)
    while scan.busy:
        scan.feed(*sample_at(scan.sample_count))
        assert scan.sample_count < 200000
    for _ in range(extra):
        scan.feed(*sample_at(scan.sample_count))
    return scan.finish()


def tone(bin, amplitude=2000):
    def sample_at(index):
        angle = 2 * math.pi * bin * index / 64
        return round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle)), 12, 0
    return sample_at


# ------------------------------------------------------------------------------
# Datapath
# ------------------------------------------------------------------------------

def test_twiddle_table():
    assert model.TWIDDLE[0] == (32767, 0)
    assert model.TWIDDLE[8] == (23170, -23170)
    assert model.TWIDDLE[16] == (0, -32767)
    assert model.TWIDDLE[32] == (-32767, 0)


def test_fft_matches_numpy_within_scaling():
    rng = random.Random(7)
    for _ in range(20):
        frame = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]
        reference = numpy.fft.fft(numpy.array([re + 1j * im for re, im in frame])) / 64
        outputs = model.fft64(frame)
        assert sorted(k for k, _, _ in outputs) == list(range(64))
        for m, (k, re, im) in enumerate(outputs):
            assert k == model.bitrev6(m)
            assert abs(re - reference[k].real) <= 6 and abs(im - reference[k].imag) <= 6


def test_fft_impulse_and_constant():
    impulse = [(32000, 0)] + [(0, 0)] * 63
    assert all(abs(re - 500) <= 1 and abs(im) <= 1 for _, re, im in model.fft64(impulse))
    constant = [(10000, -10000)] * 64
    for k, re, im in model.fft64(constant):
        if k == 0:
            assert abs(re - 10000) <= 6 and abs(im + 10000) <= 6
        else:
            assert abs(re) <= 2 and abs(im) <= 2


def test_channelizer_rounding_and_saturation():
    coefficients = [[0] * 8 for _ in range(64)]
    coefficients[5] = [16384, 0, 0, 0, 0, 0, 0, -16384]
    channelizer = model.Channelizer(coefficients)
    assert channelizer.push(5, 3, -3) == (6, -6)
    for _ in range(6):
        channelizer.push(5, 0, 0)
    assert channelizer.push(5, 8191, -8192) == (16376, -16378)
    assert channelizer.rows[5][7] == (3, -3)

    full = [[32767] * 8 for _ in range(64)]
    channelizer = model.Channelizer(full)
    assert channelizer.push(0, 8191, -8192) == (32763, -32767)
    for _ in range(7):
        result = channelizer.push(0, 8191, -8192)
    assert result == (32767, -32768)


def test_channelizer_rounds_half_up():
    coefficients = [[0] * 8 for _ in range(64)]
    coefficients[0][0] = 1
    channelizer = model.Channelizer(coefficients)
    assert channelizer.push(0, 4096, 4095) == (1, 0)
    assert channelizer.push(0, -4096, -4097) == (0, -1)


def test_coefficients_sum_to_unity():
    for taps in gen_cases.COEFFICIENTS:
        assert abs(sum(taps) - 32768) < 330
        assert max(taps) <= 32767


@pytest.mark.parametrize("bin", [0, 5, 31, 32, 63])
def test_single_tone_lands_in_its_bin(bin):
    scan = run_samples(flat_settings([0]), tone(bin))
    sums = scan.bands[0].raster_map.sums
    for dwell in range(8):
        powers = sums[dwell * 64:dwell * 64 + 64]
        assert powers.index(max(powers)) == bin
        assert max(powers) > 1000 * sorted(powers)[-2]


def test_power_rounding_and_saturation():
    assert model.frame_power(-32768, -32768, 0xFFFF) == (1 << 24) - 1
    assert model.frame_power(32767, 0, 0x4000) == (32767 * 32767 * 0x4000 + (1 << 21)) >> 22
    assert model.frame_power(1, 0, 1 << 21) == 1
    assert model.frame_power(1, 0, (1 << 21) - 1) == 0
    assert model.frame_power(0, 0, 0xFFFF) == 0


def test_mean_normalization():
    assert model.RECIPROCAL[1] == 1 << 24
    assert model.RECIPROCAL[3] == 5592405
    assert model.mean_power(3000, 3) == 999
    assert model.mean_power(256 * model.POWER_MAX, 256) == model.POWER_MAX
    raster_map = model.RasterMap()
    raster_map.accumulate(2, [10] * 64)
    raster_map.accumulate(2, [20] * 64)
    raster_map.accumulate(5, list(range(64)))
    assert raster_map.count[2] == 2 and raster_map.sums[2 * 64] == 30
    ranked = model.rank_map(raster_map, 64 * 2)
    assert ranked[0] == (63, 5 * 64 + 63, 0, False)
    assert all(entry[1] >> 6 in (2, 5) for entry in ranked)


def test_sorter_insertion_list_matches_sort():
    rng = random.Random(3)
    for depth in (8, 16, 32):
        raster_map = model.RasterMap()
        for dwell in rng.sample(range(8), 5):
            for _ in range(rng.randint(1, 4)):
                raster_map.accumulate(dwell, [rng.choice((0, 7, 7, 100, 2500)) for _ in range(64)])

        # Single compare-and-insert per point, in point order
        slots = []
        for point in range(512):
            dwell = point >> 6
            if not raster_map.written[dwell]:
                continue
            m = model.mean_power(raster_map.sums[point], raster_map.count[dwell])
            position = sum(1 for entry in slots if entry[0] >= m)
            slots.insert(position, (m, point, raster_map.count[dwell] - 1, False))
            del slots[depth:]
        assert slots == model.rank_map(raster_map, depth)


def test_candidate_word_layout():
    word = model.candidate_word(0xBEEF, 31, (0xABCDEF, 0x1FF, 0xFE, True))
    assert word == (0xBEEF << 48) | (31 << 43) | (1 << 41) | (0x1FF << 32) | (0xFE << 24) | 0xABCDEF
    assert model.empty_word(2, 1) == (2 << 48) | (1 << 43) | (1 << 42)
    assert model.list_words(2, 1, []) == [model.empty_word(2, 1)] + [0] * 31


def test_list_entry_and_setup_round_trip():
    entry = model.ListEntry(0x12345678, 0x9, 0xAB, 0xC)
    assert entry.word() == 0xCAB912345678
    assert entry.retune() == 0x9C12345678
    assert model.ListEntry.from_word(entry.word()) == entry
    settings = flat_settings([0, 1, 255], settle_frames=7)
    settings.gain_table = list(range(64))
    parsed = model.ScanSettings.from_setup_writes(settings.setup_writes())
    assert parsed.entries == settings.entries
    assert parsed.coefficients == settings.coefficients
    assert parsed.gain_table == settings.gain_table
    assert parsed.settle_frames == 7


# ------------------------------------------------------------------------------
# Dwell rules
# ------------------------------------------------------------------------------

def test_single_frame_dwell_aligned_ends_on_eighth_frame():
    scan = run_samples(flat_settings([0] * 8), tone(9))
    assert [record.last_sample for record in scan.dwells] == [512 * n + 511 for n in range(8)]
    assert all(record.valid_frames == 1 and not record.short for record in scan.dwells)


def test_single_frame_dwell_from_mid_frame_ends_on_ninth_frame():
    scan = run_samples(flat_settings([0] * 8, branch_offset=21), tone(9))
    first = scan.dwells[0]
    assert first.last_sample == 42 + 8 * 64
    assert first.frames_after_accept == 9
    assert scan.dwells[1].last_sample == first.last_sample + 512


def test_gain_change_restarts_clean_run():
    def sample_at(index):
        return 100, 0, 12 if index < 300 else 13, 0
    scan = run_samples(flat_settings([0] * 8, settle_frames=4), sample_at)
    assert scan.dwells[0].last_sample == 831
    assert scan.dwells[0].frames_after_accept == 13


def test_late_retune_starts_frame_limit_at_acceptance():
    scan = run_samples(flat_settings([0] * 8, holds=[900]), tone(9))
    held = scan.dwells[0]
    assert held.last_sample == 1407
    assert not held.short and held.frames_after_accept == 8 and held.valid_frames == 1
    assert scan.short == 0


def test_masked_dwell_ends_short_on_limit():
    def sample_at(index):
        return 100, 0, 12, index < 768
    scan = run_samples(flat_settings([0] * 8, settle_frames=0), sample_at)
    masked = scan.dwells[0]
    assert masked.short and masked.valid_frames == 0 and masked.last_sample == 767
    assert scan.short == 1
    entries = model.rank_map(scan.bands[0].raster_map, 512)
    assert len(entries) == 7 * 64 and all(entry[1] >= 64 for entry in entries)


def test_short_dwell_keeps_its_frames_and_flag():
    def sample_at(index):
        return 100, 0, 12, 512 <= index < 520
    scan = run_samples(flat_settings([1] * 8), sample_at)
    first = scan.dwells[0]
    assert first.short and first.valid_frames == 1 and first.last_sample == 1023
    ranked = model.rank_map(scan.bands[0].raster_map, 512)
    assert all(entry[3] == (entry[1] < 64) for entry in ranked)
    assert all(entry[2] == 0 for entry in ranked if entry[1] < 64)


def test_count_reached_on_limit_frame_ends_normal():
    def sample_at(index):
        return 100, 0, 12 if index < 512 else 13, 0
    scan = run_samples(flat_settings([1] * 8), sample_at)
    first = scan.dwells[0]
    assert first.last_sample == 1023 and not first.short and scan.coincident_ends == 1


def test_settle_frames_extend_limit():
    def sample_at(index):
        return 100, 0, 12, 1
    scan = run_samples(flat_settings([0] * 8, settle_frames=3), sample_at)
    assert [record.last_sample for record in scan.dwells] == [15 * 64 * n + 959 for n in range(8)]
    assert scan.short == 8 and scan.lists == [(0, 0, [])]


def test_list_length_one():
    settings = flat_settings([0])
    scan = run_samples(settings, tone(20))
    assert scan.retunes == [settings.entries[0].retune()] * 8
    assert scan.band_count == 1 and len(scan.lists) == 1
    sequence, group, entries = scan.lists[0]
    assert (sequence, group) == (0, 0)
    assert [entry[1] for entry in entries[:8]] == [dwell * 64 + 20 for dwell in range(8)]


def test_entries_wrap_around_list():
    settings = flat_settings([0] * 13)
    scan = run_samples(settings, tone(20))
    expected = [settings.entries[(8 * group + dwell) % 13].retune() for group in range(2) for dwell in range(8)]
    assert scan.retunes == expected
    assert [list_[1] for list_ in scan.lists] == [0, 1]


def test_stalled_stream_drops_bands():
    scan = run_samples(flat_settings([0] * 48, stalled=True), tone(20))
    assert scan.dropped == 2 and scan.band_count == 6
    assert [sequence for sequence, _, _ in scan.lists] == [0, 1, 2, 3]
    free = run_samples(flat_settings([0] * 48), tone(20))
    assert free.dropped == 0 and len(free.lists) == 6


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_committed_case_replays(name):
    folder = CASES_DIR / name
    assert folder.is_dir(), f"{folder} is missing; run model/gen_cases.py"
    expected = model.replay(str(folder), name in gen_cases.STALLED_CASES)
    assert model.read_hex(folder / "meta.hex") == expected["meta"]
    assert model.read_hex(folder / "cand.hex") == expected["cand"]
    assert model.read_hex(folder / "rt.hex") == expected["rt"]
    assert model.read_hex(folder / "dwell_end.hex") == expected["dwell_end"]
    assert len(model.read_hex(folder / "rt_hold.hex")) == expected["meta"][4]
    assert (folder / "README.txt").read_text().startswith(gen_cases.README_LINE)


def test_case_tree_size():
    total = sum(path.stat().st_size for path in CASES_DIR.rglob("*") if path.is_file())
    assert 0 < total < 3_000_000


def test_compare_reports_altered_file(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(CASES_DIR, copy)
    assert gen_cases.compare(CASES_DIR, copy) == []
    target = copy / "small" / "cand.hex"
    text = target.read_text()
    target.write_text(("1" if text[0] != "1" else "2") + text[1:])
    assert gen_cases.compare(CASES_DIR, copy) == ["differs: small/cand.hex"]
    (copy / "small" / "extra.hex").write_text("0\n")
    assert "not generated: small/extra.hex" in gen_cases.compare(CASES_DIR, copy)
