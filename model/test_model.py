# =============================================================================
# test_model.py
# Self-checks of the reference model
# =============================================================================

from pathlib import Path

import numpy as np
import pytest

import psyllid_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# First ten chips of PRN 1 to 32 in octal, first chip in the leading digit
# (IS-GPS-200, table 3-Ia)
FIRST_CHIPS_OCTAL = (
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
)


def random_block(seed, limit):
    generator = np.random.default_rng(seed)
    re = generator.integers(-limit, limit + 1, model.BLOCK).astype(np.int64)
    im = generator.integers(-limit, limit + 1, model.BLOCK).astype(np.int64)
    return re, im


def rms(values):
    return float(np.sqrt(np.mean(np.abs(values) ** 2)))


# -----------------------------------------------------------------------------
# Code and tables
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("prn", range(1, 33))
def test_ca_code_first_chips(prn):
    chips = model.ca_code(prn)
    first = int("".join(str(chip) for chip in chips[:10]), 2)
    assert len(chips) == model.CODE_CHIPS
    assert first == FIRST_CHIPS_OCTAL[prn - 1], f"PRN {prn}: {first:o}"


def test_code_block_sample_mapping():
    chips = model.ca_code(7)
    re, im = model.code_block(7)
    assert re[0] == re[1] == model.CODE_AMP * (1 - 2 * chips[0])
    assert list(re[2:]) == list(model.CODE_AMP * (1 - 2 * chips[1:]))
    assert not im.any()


def test_nco_tables():
    assert list(model.TABLE_C[:4]) == [31, 31, 30, 29]
    assert list(model.TABLE_S[:4]) == [2, 5, 8, 10]
    assert np.abs(model.TABLE_C).max() == 31
    assert np.abs(model.TABLE_S).max() == 31
    assert list(model.TABLE_C) == list(model.TABLE_C[::-1])
    assert list(model.TABLE_S) == list(-model.TABLE_S[::-1])


def test_twiddles():
    assert (model.TWIDDLE_RE[0], model.TWIDDLE_IM[0]) == (32767, 0)
    assert (model.TWIDDLE_RE[256], model.TWIDDLE_IM[256]) == (0, -32767)
    assert (model.TWIDDLE_RE[128], model.TWIDDLE_IM[128]) == (23170, -23170)


# -----------------------------------------------------------------------------
# Transforms
# -----------------------------------------------------------------------------

# Floor rounding in the butterflies biases a few bins by up to a few hundred
# counts at these sizes, so the comparison uses an RMS bound and a loose peak
# bound. A wrong twiddle or order gives errors of the size of the output.


def test_forward_against_numpy():
    re, im = random_block(1, 300)
    out_re, out_im = model.forward(re, im, 0)
    expected = np.fft.fft(re + 1j * im)[model.BITREV]
    error = out_re + 1j * out_im - expected
    assert rms(error) < 0.01 * rms(expected)
    assert np.abs(error).max() < 1024


def test_inverse_against_numpy():
    re, im = random_block(2, 300)
    out_re, out_im = model.inverse(re, im, 0)
    expected = model.BLOCK * np.fft.ifft((re + 1j * im)[model.BITREV])
    error = out_re + 1j * out_im - expected
    assert rms(error) < 0.01 * rms(expected)
    assert np.abs(error).max() < 1024


@pytest.mark.parametrize("fwd_scale, inv_scale", [(0x155, 0x2AA), (0x0F0, 0x30F), (0x104, 0x2FB)])
def test_forward_then_inverse(fwd_scale, inv_scale):
    re, im = random_block(3, 1000)
    out_re, out_im = model.inverse(*model.forward(re, im, fwd_scale), inv_scale)
    error = (out_re - re) + 1j * (out_im - im)
    assert rms(error) < 0.01 * rms(re + 1j * im)
    assert np.abs(error).max() < 128


def test_saturation():
    re = np.full(model.BLOCK, 1000, dtype=np.int64)
    im = np.zeros(model.BLOCK, dtype=np.int64)
    out_re, _ = model.forward(re, im, 0)
    assert out_re[0] == 32767


# -----------------------------------------------------------------------------
# Transform store banks
# -----------------------------------------------------------------------------


def test_butterfly_groups_use_four_banks():
    for k in range(model.STAGES):
        partner = k ^ 1
        for index in range(model.BLOCK):
            if (index >> k) & 1 or (index >> partner) & 1:
                continue
            group = (index, index + (1 << k), index + (1 << partner), index + (1 << k) + (1 << partner))
            assert len({model.bank_of(element) for element in group}) == 4, (k, index)


def test_pair_and_old_y_use_four_banks():
    for index in range(0, model.BLOCK, 2):
        banks = {model.x_address(index)[0], model.x_address(index + 1)[0],
                 model.y_address(index)[0], model.y_address(index + 1)[0]}
        assert len(banks) == 4, index


def test_x_and_y_words_never_shared():
    x_words = {model.x_address(index) for index in range(model.BLOCK)}
    y_words = {model.y_address(index) for index in range(model.BLOCK)}
    assert len(x_words) == len(y_words) == model.BLOCK
    assert not x_words & y_words
    assert all(row < 256 for _, row in x_words)
    for index in range(model.BLOCK):
        assert model.x_address(index)[0] != model.y_address(index)[0]


# -----------------------------------------------------------------------------
# Fold
# -----------------------------------------------------------------------------


def test_lane_recurrence_matches_phase():
    freq = model.to_signed(0x0123_4567_89AB, 48)
    accel = -483184
    indices = model.table_indices(freq, accel)
    sample = np.arange(model.SAMPLES, dtype=object)
    phase = (freq * sample + accel * (sample * (sample - 1) // 2)) % (1 << 48)
    expected = np.array([int(value) >> 42 for value in phase]).reshape(model.PERIODS, model.BLOCK)
    assert (indices == expected).all()


def test_eight_lanes_match_sixteen():
    generator = np.random.default_rng(4)
    bits_i = generator.integers(0, 2, model.SAMPLES)
    bits_q = generator.integers(0, 2, model.SAMPLES)
    sixteen = model.fold(bits_i, bits_q, 12345678901, -4321, lanes=16)
    eight = model.fold(bits_i, bits_q, 12345678901, -4321, lanes=8)
    assert (sixteen[0] == eight[0]).all() and (sixteen[1] == eight[1]).all()
    assert np.abs(sixteen[0]).max() <= 992


def test_sample_packing():
    generator = np.random.default_rng(5)
    bits_i = generator.integers(0, 2, model.SAMPLES)
    bits_q = generator.integers(0, 2, model.SAMPLES)
    words = model.pack_samples(bits_i, bits_q)
    assert words[0] == sum((bits_i[q] << (2 * q)) | (bits_q[q] << (2 * q + 1)) for q in range(8))
    unpacked_i, unpacked_q = model.unpack_samples(words)
    assert (unpacked_i == bits_i).all() and (unpacked_q == bits_q).all()


# -----------------------------------------------------------------------------
# Code store and multiply
# -----------------------------------------------------------------------------


def test_code_store_words():
    store_re, store_im = random_block(6, 127)
    words = model.code_store_words(store_re, store_im)
    assert words[3] == ((store_re[3] & 0xFF) | ((store_im[3] & 0xFF) << 8)
                        | ((store_re[515] & 0xFF) << 16) | ((store_im[515] & 0xFF) << 24))


def test_multiply_bins_and_rounding():
    re = np.zeros(model.BLOCK, dtype=np.int64)
    im = np.zeros(model.BLOCK, dtype=np.int64)
    store_re = np.zeros(model.BLOCK, dtype=np.int64)
    store_im = np.zeros(model.BLOCK, dtype=np.int64)
    position = 6
    shift = 1021
    code_bin = (model.bitrev10(position) - shift) % model.BLOCK
    re[position], im[position] = 100, -3
    store_re[code_bin], store_im[code_bin] = 5, 7
    out_re, out_im = model.multiply(re, im, store_re, store_im, shift)
    assert (out_re[position], out_im[position]) == ((500 + 21) // 128, (700 - 15) // 128)
    assert np.count_nonzero(out_re) == 1


# -----------------------------------------------------------------------------
# Surface and candidate list
# -----------------------------------------------------------------------------


def make_surface(metrics_by_phase, accel_index=0, freq_index=0, shift_index=0):
    metric = np.zeros(model.BLOCK, dtype=np.int64)
    for phase, value in metrics_by_phase.items():
        metric[phase] = value
    return model.surface_word(metric, accel_index, freq_index, shift_index)


def test_surface_keeps_earlier_on_equal_metric():
    first = model.search(None, np.full(model.BLOCK, 50, dtype=np.int64), 1, 2, 3, True)
    metric = np.full(model.BLOCK, 50, dtype=np.int64)
    metric[7] = 51
    second = model.search(first, metric, 4, 5, 1, False)
    assert second[6] == model.surface_word(50, 1, 2, 3)
    assert second[7] == model.surface_word(51, 4, 5, 1)


def test_metric_clamp():
    assert model.metrics(np.array([-32768]), np.array([-32768]))[0] == model.METRIC_MAX
    assert model.metrics(np.array([32767]), np.array([-32768]))[0] == 4194176
    assert model.metrics(np.array([-3]), np.array([22]))[0] == (9 + 484) >> 9


def test_candidate_tie_rules():
    surface = make_surface({5: 100, 9: 300, 12: 100, 20: 300, 30: 50, 31: 200,
                            40: 100, 41: 100, 50: 100, 60: 100})
    listed = [(entry.code_phase, entry.metric) for entry in model.candidate_list(surface)]
    assert listed == [(9, 300), (20, 300), (31, 200), (5, 100), (12, 100), (40, 100), (41, 100), (50, 100)]


def test_candidate_equal_metrics_and_eviction():
    surface = make_surface({phase: 7 for phase in range(model.BLOCK)}, 2, 9, 4)
    listed = model.candidate_list(surface)
    assert [entry.code_phase for entry in listed] == list(range(8))
    assert listed[0] == model.Candidate(0, 7, 2, 9, 4)

    surface = make_surface({**{phase: 7 for phase in range(model.BLOCK)}, 1000: 8})
    assert [entry.code_phase for entry in model.candidate_list(surface)] == [1000, 0, 1, 2, 3, 4, 5, 6]


def test_report_words():
    entry = model.Candidate(code_phase=0x2A5, metric=0x3F_1234, accel_index=5, freq_index=11, shift_index=4)
    words = model.report_words(21, [entry] * 8)
    assert len(words) == 25
    assert words[:4] == [0x8015, (4 << 13) | (5 << 10) | 0x2A5, 0x1234, (11 << 12) | 0x3F]


# -----------------------------------------------------------------------------
# Configuration and case files
# -----------------------------------------------------------------------------


def test_register_defaults():
    assert model.Config.from_registers([]) == model.Config()


def test_config_lines_round_trip():
    config = model.Config(prn=21, accel_count=3, freq_count=5, shift_start=-7, code_shift=2,
                          fwd_scale=0x104, inv_scale=0x0AA, code_scale=0x1FF,
                          freq_start=-123456789, freq_step=1 << 34, accel_start=-483184, accel_step=161061)
    lines = config.config_lines()
    assert len(lines) == model.CONFIG_LINES
    assert lines[1] == 0x03_0042
    writes = [(line >> 16, line & 0xFFFF) for line in lines if line != model.CONFIG_UNUSED]
    assert model.Config.from_registers(writes) == config


@pytest.mark.parametrize("case", ["workload", "second", "quick", "grid", "saturate", "last", "first"])
def test_case_files_match_model(case):
    config = model.read_config(CASES / f"{case}.config.hex")
    sample_words = model.read_hex(CASES / f"{case}.samples.hex")
    expected = model.read_hex(CASES / f"{case}.report.hex")
    assert len(sample_words) == model.SAMPLE_WORDS
    assert len(model.read_hex(CASES / f"{case}.config.hex")) == model.CONFIG_LINES
    assert model.run(config, sample_words).report == expected
