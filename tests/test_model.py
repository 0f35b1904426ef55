# Reference model tests

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import dmu_model as dmu  # noqa: E402

LEVELS = [4, 14, 30, 58]


def uniform_rows(plane_offsets, count=dmu.rows_for_lines(dmu.MAX_LINES)):
    """Rows in which every node holds plane_offsets[p] = (R, G, B)."""
    words = [dmu.pack_rgb(*plane_offsets[plane])
             for _ in range(dmu.COLUMNS) for plane in range(dmu.PLANES)]
    return {row: list(words) for row in range(count)}


def set_node(rows, row, column, plane, offsets):
    rows[row][column * dmu.PLANES + plane] = dmu.pack_rgb(*offsets)


def enabled_config(**registers):
    assert len(LEVELS) == dmu.PLANES
    config = dmu.Config()
    config.ctrl = 1
    config.plane_level = list(LEVELS)
    for name, value in registers.items():
        setattr(config, name, value)
    return config


# Plane select

@pytest.mark.parametrize("gray_index, expected", [
    (0, (0, 0)),
    (3, (0, 0)),
    (4, (0, 1)),
    (13, (0, 1)),
    (14, (1, 2)),
    (29, (1, 2)),
    (30, (2, 3)),
    (57, (2, 3)),
    (58, (3, 3)),
    (63, (3, 3)),
])
def test_bracket_ascending(gray_index, expected):
    assert dmu.plane_bracket(LEVELS, gray_index) == expected


def test_bracket_non_ascending_follows_count():
    levels = [40, 10, 50, 20]
    # 30 >= 10 and 20, so n = 2 and the planes are 1 and 2.
    assert dmu.plane_bracket(levels, 30) == (1, 2)
    # 45 >= 40, 10 and 20, so n = 3.
    assert dmu.plane_bracket(levels, 45) == (2, 3)
    assert dmu.plane_bracket(levels, 9) == (0, 0)
    # 50 >= all four, so n = P and the end plane 3 is taken twice.
    assert dmu.plane_bracket(levels, 50) == (3, 3)
    assert dmu.plane_bracket(levels, 63) == (3, 3)


def test_bracket_equal_levels():
    last = dmu.PLANES - 1
    assert dmu.plane_bracket([16] * dmu.PLANES, 15) == (0, 0)
    assert dmu.plane_bracket([16] * dmu.PLANES, 16) == (last, last)
    # n counts both planes of an equal pair, so the pair's second plane is lo.
    assert dmu.plane_bracket([0, 0, 32, 63], 0) == (1, 2)
    assert dmu.plane_bracket([0, 32, 32, 63], 31) == (0, 1)
    assert dmu.plane_bracket([0, 32, 32, 63], 32) == (2, 3)


def test_reset_levels_end_plane():
    last = dmu.PLANES - 1
    assert dmu.plane_bracket(dmu.Config().plane_level, 63) == (last, last)
    assert dmu.plane_bracket(dmu.Config().plane_level, 62) == (last - 1, last)
    assert dmu.plane_bracket(dmu.Config().plane_level, 0) == (0, 1)


# Bilinear interpolation

def test_interpolate_worked_example():
    rows = uniform_rows([(0, 0, 0)] * dmu.PLANES, count=4)
    set_node(rows, 2, 1, 3, (100, 0, 0))
    set_node(rows, 2, 2, 3, (-20, 0, 0))
    set_node(rows, 3, 1, 3, (-512, 0, 0))
    set_node(rows, 3, 2, 3, (511, 0, 0))

    # x = 13 gives column 1 and fx = 5; y = 21 gives block 2 and fy = 5.
    # T0 = 100 * 3 - 20 * 5 = 200, T1 = -512 * 3 + 511 * 5 = 1019,
    # I = 200 * 3 + 1019 * 5 = 5695.
    assert dmu.interpolate(rows, 13, 21, 0, 3) == 5695
    assert dmu.interpolate(rows, 13, 21, 1, 3) == 0
    assert dmu.interpolate(rows, 13, 21, 0, 2) == 0


def test_interpolate_on_node_and_channels():
    rows = uniform_rows([(0, 0, 0)] * dmu.PLANES)
    set_node(rows, 1, 7, 0, (3, -4, 5))
    assert [dmu.interpolate(rows, 56, 8, channel, 0) for channel in range(3)] == [192, -256, 320]
    # One pixel either side, the node weighs 7 of 8 columns: 7 * 8 * 3.
    assert dmu.interpolate(rows, 57, 8, 0, 0) == 168
    assert dmu.interpolate(rows, 55, 8, 0, 0) == 168
    # Seven pixels left, it weighs 1 of 8: 1 * 8 * 3.
    assert dmu.interpolate(rows, 49, 8, 0, 0) == 24
    # One line up, it weighs 7 of 8 rows.
    assert dmu.interpolate(rows, 56, 7, 2, 0) == 280


def test_interpolate_extremes_fit_16_bits():
    last = dmu.PLANES - 1
    low = uniform_rows([(-512, -512, -512)] * dmu.PLANES)
    high = uniform_rows([(511, 511, 511)] * dmu.PLANES)
    assert dmu.interpolate(low, 100, 9, 2, last) == -32768
    assert dmu.interpolate(high, 319, 15, 2, last) == 32704


# Gray blend

def test_blend_worked_example():
    # Bf = 5695 * 156 - 1000 * 100 = 788420, (788420 + 512) >> 10 = 770.
    assert dmu.blend(5695, -1000, 100) == 770


def test_blend_weight_ends():
    assert dmu.blend(1024, -1024, 0) == 256
    # w = 255 still leaves 1/256 of the low plane: (1024 - 1024 * 255 + 512) >> 10 = -254.
    assert dmu.blend(1024, -1024, 255) == -254


@pytest.mark.parametrize("low, expected", [
    (-2, 0),     # Bf = -512, exactly -0.5 rounds up to 0
    (-3, -1),    # Bf = -768
    (-6, -1),    # Bf = -1536, exactly -1.5 rounds up to -1
    (-7, -2),    # Bf = -1792
    (2, 1),      # Bf = 512, exactly 0.5 rounds up
    (1, 0),      # Bf = 256
])
def test_blend_rounds_half_up(low, expected):
    assert dmu.blend(low, 0, 0) == expected


def test_blend_range():
    assert dmu.blend(-32768, -32768, 200) == -8192
    assert dmu.blend(32704, 32704, 17) == 8176


def test_range_asserts():
    assert dmu.fits_signed(-32768, 16) and dmu.fits_signed(32767, 16)
    assert not dmu.fits_signed(32768, 16) and not dmu.fits_signed(-32769, 16)
    # Bf = 33024 * 256 = 8454144 trips the 24-bit check before B is formed.
    with pytest.raises(AssertionError, match="^8454144$"):
        dmu.blend(33024, 33024, 0)
    # Bf = 8388096 fits, but B = 8192 does not fit 14 bits.
    with pytest.raises(AssertionError, match="^8192$"):
        dmu.blend(32766, 32766, 0)
    with pytest.raises(AssertionError, match="^25034752$"):
        dmu.mix(65536, 65536, 65536, 127, 127)


def test_interpolate_range_assert(monkeypatch):
    rows = uniform_rows([(0, 0, 0)] * dmu.PLANES, count=2)
    monkeypatch.setattr(dmu, "node_offset", lambda *args: -513)
    with pytest.raises(AssertionError, match="^-32832$"):
        dmu.interpolate(rows, 3, 3, 0, 0)


# Cross-talk mix

def test_xtalk_word_fields():
    assert dmu.xtalk_coefficients(0x80FF) == (-1, -128)
    assert dmu.xtalk_coefficients(0x7F01) == (1, 127)
    assert dmu.xtalk_coefficients(0x00E0) == (-32, 0)


def test_mix_worked_example():
    # X = 128 * 770 + 128 * 300 + 127 * 41 = 142167, (142167 + 4096) >> 13 = 17.
    assert dmu.mix(770, -300, 41, -128, 127) == 17


@pytest.mark.parametrize("own, expected", [
    (-32, 0),    # X = -4096, exactly -0.5 rounds up
    (-33, -1),   # X = -4224
    (-96, -1),   # X = -12288, exactly -1.5 rounds up
    (-97, -2),   # X = -12416
    (32, 1),     # X = 4096
    (31, 0),     # X = 3968
])
def test_mix_rounds_half_up(own, expected):
    assert dmu.mix(own, 0, 0, 0, 0) == expected


def test_mix_range():
    # X = -1048576 - 2093056 = -3141632 rounds to -383 exactly.
    assert dmu.mix(-8192, 8176, 8176, -128, -128) == -383
    # X = 1046528 + 2097152 = 3143680, 384.25 codes.
    assert dmu.mix(8176, -8192, -8192, -128, -128) == 384


# Add and clamp

@pytest.mark.parametrize("gray, correction, expected", [
    (500, 17, 517),
    (500, -17, 483),
    (5, -17, 0),
    (17, -17, 0),
    (0, -1, 0),
    (1020, 17, 1023),
    (1006, 17, 1023),
    (1023, 1, 1023),
    (1023, -384, 639),
])
def test_add_clamp(gray, correction, expected):
    assert dmu.add_clamp(gray, correction) == expected


# Whole pixel

def whole_pixel_case():
    curve = [0] * 64
    curve[20] = 64
    xtalk = [[0] * 8 for _ in range(3)]
    xtalk[0][2] = 0xE000
    xtalk[1][2] = 0x0040
    config = enabled_config(curve=curve, xtalk=xtalk)
    planes = [(0, 0, 0)] * dmu.PLANES
    planes[1] = (40, -8, 100)
    planes[2] = (-60, 12, -4)
    return config, uniform_rows(planes)


def test_whole_pixel_worked_example():
    config, rows = whole_pixel_case()

    # Gray 330 gives gi 20 (planes 1 and 2, w 64) and band 2.
    # R: Bf = 2560 * 192 - 3840 * 64 = 245760, B = 240.
    # G: Bf = -512 * 192 + 768 * 64 = -49152, B = -48.
    # B: Bf = 6400 * 192 - 256 * 64 = 1212416, B = 1184.
    blended = [dmu.blended_offset(config, rows, 100, 50, channel, 330) for channel in range(3)]
    assert blended == [240, -48, 1184]

    # R takes k2 = -32 on B: X = 30720 - 37888 = -7168, corr = -1.
    # G takes k1 = 64 on R: X = -6144 + 15360 = 9216, corr = 1.
    # B: X = 151552, corr = 19.
    pixel = dmu.pack_rgb(330, 330, 330)
    assert dmu.correct_pixel(config, rows, 100, 50, pixel) == dmu.pack_rgb(329, 331, 349)


def test_disabled_passes_gray():
    config, rows = whole_pixel_case()
    config.ctrl = 0
    pixel = dmu.pack_rgb(330, 0, 1023)
    assert dmu.correct_pixel(config, rows, 100, 50, pixel) == pixel
    assert dmu.correct_pixel(config, {}, 5, 5, pixel) == pixel
    assert dmu.run_frame(config, {}, [pixel] * 640) == [pixel] * 640


def test_clamp_in_pixel():
    config = enabled_config()
    rows = uniform_rows([(-512, -512, -512)] * 2 + [(511, 511, 511)] * 2)
    # Gray 0 uses plane 0 alone: corr = -128 codes. Gray 1023 uses plane 3: +127.75 rounds to 128.
    # Grays 895 and 900 (gi 55 and 56) take plane 2 at w = 0, also 511.
    assert dmu.correct_pixel(config, rows, 0, 0, dmu.pack_rgb(0, 127, 128)) == dmu.pack_rgb(0, 0, 0)
    assert dmu.correct_pixel(config, rows, 0, 0, dmu.pack_rgb(1023, 895, 900)) == dmu.pack_rgb(1023, 1023, 1023)


def test_run_frame_positions_and_discard():
    config = enabled_config(lines=16)
    rows = uniform_rows([(0, 0, 0)] * dmu.PLANES)
    set_node(rows, 1, 40, 0, (40, 0, 0))
    pixels = [dmu.pack_rgb(10, 10, 10)] * (17 * dmu.WIDTH)
    output = dmu.run_frame(config, rows, pixels)
    assert len(output) == 16 * dmu.WIDTH
    # Pixel (319, 8): node column 40 weighs 7 x 8, 40 * 56 = 2240 = 8.75 codes, so 19.
    assert dmu.unpack_rgb(output[8 * dmu.WIDTH + 319]) == (19, 10, 10)
    # Pixel (318, 8): 40 * 48 = 1920 = 7.5 codes rounds up to 8.
    assert dmu.unpack_rgb(output[8 * dmu.WIDTH + 318]) == (18, 10, 10)
    # Pixel (319, 1): 40 * 7 = 280, about 1.09 codes.
    assert dmu.unpack_rgb(output[1 * dmu.WIDTH + 319]) == (11, 10, 10)


def test_missing_row_is_an_error():
    with pytest.raises(KeyError):
        dmu.run_frame(enabled_config(lines=16), uniform_rows([(0, 0, 0)] * dmu.PLANES, count=2),
                      [0] * (16 * dmu.WIDTH))


# Gray sweep at one node

def sweep_config(xtalk=None):
    curve = [0] * 64
    for gray_index in range(64):
        low, high = dmu.plane_bracket(LEVELS, gray_index)
        if low != high:
            span = LEVELS[high] - LEVELS[low]
            curve[gray_index] = 256 * (gray_index - LEVELS[low]) // span
    config = enabled_config(curve=curve)
    if xtalk:
        config.xtalk = xtalk
    return config


def sweep_rows():
    planes = [(-400, 300, 17), (-100, -350, 480), (200, 90, -512), (-300, 511, 250)]
    return uniform_rows(planes)


def test_gray_sweep_constant_inside_curve_entry():
    xtalk = [[(band * 37 + channel * 11) % 256 | ((band * 53 + 200) % 256) << 8
              for band in range(8)] for channel in range(3)]
    for config in (sweep_config(), sweep_config(xtalk)):
        rows = sweep_rows()
        for entry in range(64):
            for channel in range(3):
                values = {dmu.correction(config, rows, 11, 21, (gray, gray, gray), channel)
                          for gray in range(16 * entry, 16 * entry + 16)}
                assert len(values) == 1, (entry, channel, values)


def test_gray_sweep_boundary_step():
    config = sweep_config()
    rows = sweep_rows()
    planes = [[dmu.signed(rows[0][plane] >> shift, 10) for plane in range(dmu.PLANES)]
              for shift in dmu.CHANNEL_SHIFTS]
    for channel in range(3):
        # One curve step moves the blend by at most 1/span of the plane
        # difference (offsets in 1/4 code), plus a code for each rounding.
        step = max(abs(planes[channel][plane + 1] - planes[channel][plane])
                   / 4 / (LEVELS[plane + 1] - LEVELS[plane]) for plane in range(dmu.PLANES - 1))
        previous = None
        for gray in range(1024):
            pixel = dmu.pack_rgb(gray, gray, gray)
            output = dmu.unpack_rgb(dmu.correct_pixel(config, rows, 0, 0, pixel))[channel]
            correction = output - gray
            if previous is not None and 0 < output < 1023:
                if gray % 16:
                    assert correction == previous, gray
                else:
                    assert abs(correction - previous) <= step + 2, (channel, gray)
            previous = correction


# Configuration registers

def test_reset_values():
    config = dmu.Config()
    assert config.ctrl == 0 and config.lines == 2800
    assert config.plane_level == [0, 21, 42, 63]
    assert config.curve == [0] * 64
    assert config.xtalk == [[0] * 8] * 3


def test_register_writes():
    config = dmu.Config()
    config.write(0x00, 3)
    config.write(0x02 + 3, 0xD5)
    config.write(0x10 + 63, 0x1FF)
    config.write(0x50 + 8 * 2 + 7, 0x12345)
    config.write(0x50, 0xFFFF)
    assert config.ctrl == 1
    assert config.plane_level == [0, 21, 42, 0x15]
    assert config.curve[63] == 0xFF
    assert config.xtalk[2][7] == 0x2345
    assert config.xtalk[0][0] == 0xFFFF


def test_lines_range():
    config = dmu.Config()
    for value, expected in [(15, 2800), (16, 16), (2801, 16), (2800, 2800), (0, 2800),
                            (0x1000 + 100, 2800), (1000, 1000)]:
        config.write(0x01, value)
        assert config.lines == expected, value


def test_ignored_addresses():
    config = dmu.Config()
    before = config.copy()
    # Write 37 as well, because 0xFFFFFFFF leaves the top plane level at its reset value of 63.
    for address in [0x02 + dmu.PLANES, 0x07, 0x08, 0x0F, 0x68, 0x7F, 0x80, 0xFF, 0x100]:
        for value in [0xFFFFFFFF, 37]:
            config.write(address, value)
    assert vars(config) == vars(before)


# Packets

def test_header_fields():
    assert dmu.config_header(0x10, 64) == 0x14000010
    assert dmu.row_header(3, 350) == 0x2C00015E
    assert dmu.row_header(1, 0) == 0x24000000


def test_config_round_trip():
    # The last word goes to 0x06, which holds no register at P = 4.
    values = [1, 16, 3, 9, 20, 33, 63]
    parser = dmu.StreamParser().feed_all(dmu.config_packet(0, values))
    assert parser.config.ctrl == 1 and parser.config.lines == 16
    assert parser.config.plane_level == [3, 9, 20, 33]
    assert not parser.busy


def test_config_applies_whole_packet():
    parser = dmu.StreamParser()
    packet = dmu.config_packet(0x10, list(range(1, 65)))
    parser.feed_all(packet[:-1])
    assert parser.busy and parser.config.curve == [0] * 64
    parser.feed(packet[-1])
    assert parser.config.curve == list(range(1, 65))


def test_long_config_packet():
    values = [0] * 0x10 + [index * 3 for index in range(64)] + [0] * 24 + [0xFFFFFFFF] * 56
    stream = dmu.config_packet(0x00, values) + dmu.row_packet(2, 1, [9] * dmu.ROW_WORDS)
    assert stream[0] == 0x1A000000
    parser = dmu.StreamParser().feed_all(stream)
    assert parser.config.curve == [(index * 3) & 0xFF for index in range(64)]
    assert parser.invalid_headers == 0
    assert parser.rows[2][1] == [9] * dmu.ROW_WORDS


def test_config_empty_and_past_end():
    parser = dmu.StreamParser()
    parser.feed_all(dmu.config_packet(0x00, []) + dmu.config_packet(0xFE, [5, 6, 7]))
    assert not parser.busy
    assert vars(parser.config) == vars(dmu.Config())


def test_row_round_trip():
    words = [dmu.pack_rgb(index % 512 - 256, -512, 511) | (index & 3) << 30
             for index in range(dmu.ROW_WORDS)]
    stream = dmu.row_packet(2, 7, words) + dmu.row_packet(0, 350, words)
    parser = dmu.StreamParser().feed_all(stream)
    assert parser.rows[2][7] == [word & 0x3FFFFFFF for word in words]
    assert parser.rows[0][350] == parser.rows[2][7]
    assert parser.rows[1] == {} and parser.rows[3] == {}
    # Column 1, plane 0 is word 4, and column 40, plane 3 the last word, 40 x 4 + 3 = 163.
    assert dmu.node_offset(parser.rows[2], 7, 1, 0, 0) == 4 - 256
    assert dmu.node_offset(parser.rows[2], 7, 40, 3, 0) == 163 % 512 - 256
    assert dmu.node_offset(parser.rows[2], 7, 0, 0, 1) == -512
    assert dmu.node_offset(parser.rows[2], 7, 0, 0, 2) == 511


def test_partial_row_not_stored():
    parser = dmu.StreamParser().feed_all(dmu.row_packet(1, 0, [0] * dmu.ROW_WORDS)[:-1])
    assert parser.busy and parser.rows[1] == {}


def test_invalid_headers():
    stream = [0x00000000, 0x30000000]
    stream += dmu.config_packet(0x00, [1])
    stream += [0xF2000001]
    stream += dmu.row_packet(3, 1, [7] * dmu.ROW_WORDS)
    parser = dmu.StreamParser().feed_all(stream)
    assert parser.invalid_headers == 3
    assert parser.config.ctrl == 1
    assert parser.rows[3][1] == [7] * dmu.ROW_WORDS

    parser.feed_all([0x50000000] * 300)
    assert parser.invalid_headers == 255


# Committed vectors

def test_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_vectors.py"), "--out", str(tmp_path)],
                   check=True)
    names = ["stream.hex", "pixels.hex", "expected.hex"]
    for case in ["frame16", "frame16_disabled"]:
        for name in names:
            committed = (ROOT / "tests" / "cases" / case / name).read_bytes()
            assert (tmp_path / case / name).read_bytes() == committed, (case, name)


def read_case(name):
    folder = ROOT / "tests" / "cases" / name
    files = {}
    for stem, digits, count in [("stream", 8, None), ("pixels", 30, 16 * dmu.WIDTH),
                                ("expected", 30, 16 * dmu.WIDTH)]:
        lines = (folder / f"{stem}.hex").read_text().splitlines()
        assert lines[0] == "// generated by scripts/gen_vectors.py"
        assert all(len(line) == digits for line in lines[1:]), stem
        assert count is None or len(lines) == 1 + count, stem
        files[stem] = lines[1:]
    return files


def test_disabled_vectors():
    files = read_case("frame16_disabled")
    assert files["expected"] == files["pixels"]
    parser = dmu.StreamParser().feed_all([int(line, 16) for line in files["stream"]])
    assert parser.config.ctrl == 0 and parser.config.lines == 16


def test_vector_file_format():
    files = read_case("frame16")
    stream, pixels = files["stream"], files["pixels"]

    words = [int(line, 16) for line in stream]
    parser = dmu.StreamParser().feed_all(words)
    assert parser.config.ctrl == 1 and parser.config.lines == 16
    assert [sorted(rows) for rows in parser.rows] == [[0, 1, 2]] * 4

    # Check every gray code per channel and stripe, and the plane ends.
    inputs = [int(line, 16) for line in pixels]
    for stripe in range(4):
        for shift in dmu.CHANNEL_SHIFTS:
            grays = {(word >> (30 * stripe + shift)) & 0x3FF for word in inputs}
            assert grays == set(range(1024))
    assert min(parser.config.plane_level) > 0 and max(parser.config.plane_level) < 63


def test_vectors_match_stream():
    files = read_case("frame16")
    parser = dmu.StreamParser().feed_all([int(line, 16) for line in files["stream"]])
    inputs = [int(line, 16) for line in files["pixels"]]
    expected = [int(line, 16) for line in files["expected"]]
    mask = (1 << 30) - 1
    for stripe in range(4):
        print(f"stripe {stripe}: replaying {len(inputs)} pixels", flush=True)
        pixels = [(word >> (30 * stripe)) & mask for word in inputs]
        output = dmu.run_frame(parser.config, parser.rows[stripe], pixels)
        assert output == [(word >> (30 * stripe)) & mask for word in expected]
