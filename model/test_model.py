import math
import pathlib
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dg_model as model

HERE = pathlib.Path(__file__).resolve().parent
DEFAULT_LUT = model.range_lut(0x13579BDF, 0)


def case_registers(pairs=64, lines=64, **changes):
    registers = dict(model.REGISTER_DEFAULTS, CTRL=1, GEOMETRY=model.geometry_word(pairs, lines),
                     LUMA_BASE0=0x00000, LUMA_BASE1=0x10000, WORK_BASE0=0x20000,
                     WORK_BASE1=0x38000, DEPTH_BASE0=0x50000, DEPTH_BASE1=0x68000)
    registers.update(changes)
    return registers


def templates(seed=3):
    return np.random.default_rng(seed).integers(0, 1 << 16, size=(256, 3))


# REGISTERS

def test_register_defaults():
    settings = model.Settings.from_registers(model.REGISTER_DEFAULTS)
    assert model.REGISTER_DEFAULTS["ID"] == 0x44470101
    assert (settings.depth_min, settings.depth_max) == (0, 1023)
    assert "DEPTH_LIMITS" in model.FRAME_SETTINGS
    assert (settings.pairs, settings.lines, settings.width, settings.height) == (960, 1080, 960, 540)
    assert settings.lam == 8 and settings.alpha == 64 and settings.threshold == 0x8000
    assert settings.lut == (15, 13, 11, 9, 7, 5, 3, 1, 0, 0, 0, 0, 0, 0, 0, 0)
    assert model.tile_counts(settings.width, settings.height) == (30, 17)


def test_settings_fields():
    registers = dict(model.REGISTER_DEFAULTS, CUES=0x80FF, LUMA_BASE1=0x12345FFF, RANGE_HI=0xFEDCBA98)
    settings = model.Settings.from_registers(registers)
    assert (settings.gain_luma, settings.gain_contrast) == (-1, -128)
    assert settings.luma_base[1] == 0x12345000
    assert settings.lut[8:] == (8, 9, 10, 11, 12, 13, 14, 15)
    limited = model.Settings.from_registers(dict(registers, DEPTH_LIMITS=0xFDFE_FC05))
    assert (limited.depth_min, limited.depth_max) == (0x005, 0x1FE)
    assert model.limits_word(1023, 7) == 0x0007_03FF
    with pytest.raises(ValueError):
        model.Settings.from_registers(dict(registers, GEOMETRY=model.geometry_word(100, 64)))


# LUMA AND DOWNSCALING

def test_luma_values():
    assert model.luma(255, 255, 255) == 255
    assert model.luma(0, 0, 0) == 0
    assert model.luma(255, 0, 0) == 77
    assert model.luma(0, 255, 0) == 149
    assert model.luma(0, 0, 255) == 29


def test_downscale_rounds_the_block_average():
    image = np.zeros((2, 4, 3), np.uint8)
    image[0, 0] = (255, 255, 255)
    image[1, 1] = (0, 0, 255)
    image[:, 2:] = (0, 255, 0)
    assert model.downscale(image).tolist() == [[(255 + 29 + 2) >> 2, 149]]


# HISTOGRAMS

def test_band_sizes():
    bands = model.band(np.arange(540))
    assert np.bincount(bands).tolist() == [34] * 6 + [33] + [34] * 6 + [33, 34, 32]


def test_colour_classes():
    assert model.colour_class(100, 110, 120) == 0 * 4 + (model.luma(100, 110, 120) >> 6)
    assert model.colour_class(10, 200, 200) == 1 * 4 + (model.luma(10, 200, 200) >> 6)
    assert model.colour_class(10, 200, 100) == 2 * 4 + (model.luma(10, 200, 100) >> 6)
    assert model.colour_class(200, 200, 10) == 2 * 4 + (model.luma(200, 200, 10) >> 6)
    assert model.colour_class(250, 20, 20) == 3 * 4 + (model.luma(250, 20, 20) >> 6)


def colour_histogram_by_loop(image):
    counts = np.zeros((16, 16), np.int64)
    lines, columns, _ = image.shape
    for r in range(0, lines, 2):
        for i in range(0, columns // 2, 2):
            first = [int(v) for v in image[r, 2 * i]]
            second = [int(v) for v in image[r, 2 * i + 1]]
            red, green, blue = [(a + b) >> 1 for a, b in zip(first, second)]
            if max(red, green, blue) - min(red, green, blue) < 32:
                hue = 0
            elif blue >= green and blue >= red:
                hue = 1
            elif green >= red:
                hue = 2
            else:
                hue = 3
            counts[((r // 2) * 121) >> 12, hue * 4 + (model.luma(red, green, blue) >> 6)] += 1
    return counts


def edge_histogram_by_loop(lum):
    counts = np.zeros((16, 16), np.int64)
    height, width = lum.shape
    L = lum.tolist()
    for y in range(1, height - 1):
        for x in range(2, width - 1, 2):
            gx = (L[y - 1][x + 1] + 2 * L[y][x + 1] + L[y + 1][x + 1]) \
                - (L[y - 1][x - 1] + 2 * L[y][x - 1] + L[y + 1][x - 1])
            gy = (L[y + 1][x - 1] + 2 * L[y + 1][x] + L[y + 1][x + 1]) \
                - (L[y - 1][x - 1] + 2 * L[y - 1][x] + L[y - 1][x + 1])
            counts[(y * 121) >> 12, min(15, (abs(gx) + abs(gy)) >> 4)] += 1
    return counts


@pytest.mark.parametrize("kind", ["noise", "outdoor"])
def test_histograms_match_loops(kind):
    image = model.make_image(kind, 9, 64, 160)
    lum = model.downscale(image)
    assert (model.colour_histogram(image) == colour_histogram_by_loop(image)).all()
    assert (model.edge_histogram(lum) == edge_histogram_by_loop(lum)).all()


def test_constant_and_alternate_histograms():
    constant = model.make_image("constant", 0, 128, 64)
    colour = model.colour_histogram(constant)
    assert colour[0, 6] == 64 * 32 and colour.sum() == 64 * 32
    assert model.edge_histogram(model.downscale(constant))[0, 0] == 63 * 30

    alternate = model.make_image("alternate", 0, 128, 64)
    colour = model.colour_histogram(alternate)
    assert colour[0, 6] == colour[0, 10] == 32 * 32
    edge = model.edge_histogram(model.downscale(alternate))
    assert edge.sum() == 63 * 30 and edge[0, 0] > 0 and edge[0, 15] > 0


# SCENE ANALYSIS

def test_scene_weights():
    empty = np.zeros((16, 16), np.int64)
    assert model.scene_analysis(empty, empty)[0] == (85, 85, 86)

    colour = np.zeros((16, 16), np.int64)
    edge = np.zeros((16, 16), np.int64)
    colour[2, 7] = 100      # sky
    colour[7, 3] = 40       # wall
    colour[12, 6] = 500     # outside every sum
    edge[3, 0] = 20         # sky
    edge[11, 5] = 60        # ground
    edge[9, 15] = 10        # wall
    edge[12, 1] = 999       # outside every sum
    weights, signature = model.scene_analysis(colour, edge)
    total = 120 + 60 + 50 + 3
    ws = 121 * 256 // total
    wg = 61 * 256 // total
    assert weights == (ws, wg, 256 - ws - wg)
    assert signature[7] == 100 and signature[6] == 500 and signature.sum() == 640
    assert model.weights_word(weights) == (256 - ws - wg) << 20 | wg << 10 | ws


def test_scene_change_threshold():
    previous = np.zeros(16, np.int64)
    signature = previous.copy()
    signature[3] = 60
    signature[9] = -40
    assert model.scene_change(signature, None, 1 << 19)
    assert not model.scene_change(signature, previous, 100)
    assert model.scene_change(signature, previous, 99)


# TEMPLATES AND THE PRIOR

def test_prior_build():
    fields = np.zeros((256, 3), np.int64)
    fields[5] = (1000, 2000, 3000)
    prior = model.build_prior(fields, (100, 50, 106))
    assert prior[5] == (100 * 1000 + 50 * 2000 + 106 * 3000 + 128) >> 8
    assert prior[4] == 0


def test_prior_interpolation():
    prior = np.zeros(256, np.int64)
    prior[0] = 64 * 400
    prior[1] = 64 * 800
    field = model.interpolate_prior(prior, 128, 40)
    assert field[0, 0] == 400 and field[0, 32] == 600 and field[0, 64] == 800
    fy = (18 * 455) >> 8
    assert field[18, 32] == (600 * 64 * 64 * (64 - fy) + (1 << 17)) >> 18
    assert field[36, 0] == 0

    flat = model.interpolate_prior(np.full(256, 64 * 333 + 31), 960, 540)
    assert (flat == 333).all()


# INITIAL DEPTH AND LOCAL CUES

def test_initial_depth():
    lum = np.full((4, 8), 192, np.int64)
    lum[:, 4:] = 0
    field = np.full((4, 8), 500, np.int64)
    depth = model.initial_depth(field, lum, -64, 127)
    contrast = np.minimum(255, np.abs(model.sobel(lum)[0]) + np.abs(model.sobel(lum)[1]))
    assert depth[0, 0] == 500 - 64
    assert depth[0, 7] == 500 + 128
    assert depth[0, 3] == min(1023, 500 - 64 + ((127 * int(contrast[0, 3])) >> 6))
    assert model.initial_depth(field * 0, lum, 127, 0)[0, 5] == 0
    assert (model.guide(lum) == lum >> 2).all()


# DIFFUSION

def test_diffusion_rounding_by_hand():
    lut = (8,) + (0,) * 15
    guide_map = np.zeros((1, 2), np.int64)
    assert model.diffusion_pass(np.array([[0, 16]]), guide_map, lut, 8).tolist() == [[1, 16]]
    assert model.diffusion_pass(np.array([[0, 15]]), guide_map, lut, 8).tolist() == [[0, 15]]
    assert model.diffusion_pass(np.array([[0, 17]]), guide_map, lut, 8).tolist() == [[1, 16]]


def test_diffusion_weights_by_hand():
    lut = tuple(range(15, -1, -1))
    depth = np.zeros((3, 3), np.int64)
    depth[1, 1] = 1000
    guide_map = np.zeros((3, 3), np.int64)
    guide_map[0, 0] = 12          # LUT entry 3, halved on the diagonal
    guide_map[1, 2] = 40          # LUT entry 10
    total = -1000 * (4 * 15 - 15 + 5 + 3 * 7 + 12 // 2)
    expected = 1000 + ((15 * total + 1024) >> 11)
    assert model.diffusion_pass(depth, guide_map, lut, 15)[1, 1] == expected


def test_diffusion_matches_loops():
    rng = np.random.default_rng(4)
    depth = rng.integers(0, 1024, size=(13, 21))
    guide_map = rng.integers(0, 64, size=(13, 21))
    window = (0, 20, 0, 12)
    by_loop = model.diffuse_tile(depth.tolist(), guide_map.tolist(), window, DEFAULT_LUT, 11)
    assert (model.sweep(depth, guide_map, DEFAULT_LUT, 11) == np.array(by_loop)).all()


# TILE PHASE AND PARTITION LINKS

@pytest.mark.parametrize("pairs,lines", [(128, 96), (64, 10)])
def test_tile_sweep_matches_frame_sweep(pairs, lines):
    rng = np.random.default_rng(pairs + lines)
    height = lines // 2
    depth = rng.integers(0, 1024, size=(height, pairs))
    guide_map = rng.integers(0, 64, size=(height, pairs)) // 8 * 8
    frame_level = model.sweep(depth, guide_map, DEFAULT_LUT, 15)
    assert (model.tile_sweep(depth, guide_map, DEFAULT_LUT, 15) == frame_level).all()


def test_tile_window_and_untouched_halo():
    rng = np.random.default_rng(5)
    depth = rng.integers(0, 1024, size=(48, 128))
    guide_map = rng.integers(0, 64, size=(48, 128))
    tile_depth, tile_guide, window = model.load_tile(depth, guide_map, 3, 1)
    assert window == (0, 37, 0, 21)
    assert tile_depth[30][40] == depth[47, 127]
    result = model.diffuse_tile(tile_depth, tile_guide, window, DEFAULT_LUT, 8)
    outside = [(y, x) for y in range(44) for x in range(44) if y > 21 or x > 37]
    assert all(result[y][x] == tile_depth[y][x] for y, x in outside)

    _, _, corner = model.load_tile(depth, guide_map, 0, 0)
    assert corner == (6, 43, 6, 43)


# TEMPORAL BLEND

def blend_state(x, start, alpha, frames):
    state = np.array([start << 6])
    for _ in range(frames):
        state = model.temporal_blend(np.array([x]), state, alpha, False)
    return int(state[0])


def blend_ten_bits(x, start, alpha, frames):
    state = start
    for _ in range(frames):
        state += (alpha * (x - state) + 128) >> 8
    return state


def test_blend_rounding_by_hand():
    x = np.array([600])
    for previous, alpha, expected in ((38400 - 128, 1, 38400 - 127), (38400 - 127, 1, 38400 - 127),
                                      (38400 + 128, 1, 38400 + 128), (38400 + 129, 1, 38400 + 128),
                                      (0, 255, 38250), (65535, 128, 51968)):
        assert model.temporal_blend(x, np.array([previous]), alpha, False)[0] == expected
    assert model.temporal_blend(x, np.array([0]), 16, True)[0] == 38400


def test_blend_converges_within_one_code_at_alpha_16():
    assert abs(blend_state(600, 560, 16, 64) - (600 << 6)) <= 64
    assert blend_ten_bits(600, 560, 16, 64) == 593


def test_blend_follows_first_order_response_at_alpha_1():
    state = np.array([480 << 6])
    ten_bits = 480
    for frame in range(1, 65):
        state = model.temporal_blend(np.array([600]), state, 1, False)
        ten_bits += (600 - ten_bits + 128) >> 8
        exact = 600 - 120 * (255 / 256) ** frame
        assert abs(state[0] / 64 - exact) <= 1
    assert ten_bits == 480
    assert 600 - 120 * (255 / 256) ** 64 - 480 > 25


@pytest.mark.parametrize("alpha,band,ten_bit_error", [(1, 127, 120), (16, 7, 7)])
def test_blend_settles_in_its_dead_band(alpha, band, ten_bit_error):
    frames = math.ceil(256 / alpha * math.log(120 * 64)) + 64
    settled = blend_state(600, 480, alpha, frames)
    assert 0 <= (600 << 6) - settled <= band
    assert blend_state(600, 480, alpha, frames + 1) == settled
    assert 600 - blend_ten_bits(600, 480, alpha, frames) == ten_bit_error

    from_above = blend_state(600, 720, alpha, frames)
    assert 0 <= from_above - (600 << 6) <= band + 1


# DEPTH LIMITS

def test_limit_by_hand():
    state = np.array([0, 64 * 300 - 1, 64 * 300, 64 * 400 + 63, 64 * 400 + 64, 65535])
    assert model.depth_limit(state, 300, 400).tolist() == [19200, 19200, 19200, 25663, 25663, 25663]
    assert model.depth_limit(state, 0, 1023).tolist() == state.tolist()
    assert model.depth_limit(np.arange(65536), 0, 1023).tolist() == list(range(65536))


def test_limit_with_min_equal_to_max():
    state = np.arange(0, 65536, 7)
    limited = model.depth_limit(state, 512, 512)
    assert (limited >> 6 == 512).all()
    inside = (state >= 512 * 64) & (state <= 512 * 64 + 63)
    assert (limited[inside] == state[inside]).all()
    assert set(limited[~inside].tolist()) == {512 * 64, 512 * 64 + 63}


@pytest.mark.parametrize("low,high", [(1, 0), (600, 200), (1023, 0)])
def test_limit_with_min_above_max(low, high):
    state = np.arange(0, 65536, 5)
    assert (model.depth_limit(state, low, high) == 64 * high + 63).all()


def limits_frames(limits, images=(("outdoor", 1), ("outdoor", 2), ("indoor", 3))):
    regs = case_registers(SCENE_THRESHOLD=300, CUES=model.cues_word(36, 28))
    return [{"image": image, "registers": dict(regs, DEPTH_LIMITS=model.limits_word(*pair))}
            for image, pair in zip(images, limits)]


def test_limits_apply_to_plane_d_alone():
    limits = [(500, 560), (520, 550), (480, 600)]
    free = model.run_case(templates(), limits_frames([(0, 1023)] * 3))
    limited = model.run_case(templates(), limits_frames(limits))
    assert [r.scene_change for r in limited] == [True, False, True]
    for index, (low, high) in enumerate(limits):
        result = limited[index]
        assert ((result.depth >= 64 * low) & (result.depth <= 64 * high + 63)).all()
        assert (result.depth == model.depth_limit(result.blend, low, high)).all()
        assert (result.blend != result.depth).any()
    assert (free[0].blend == limited[0].blend).all()
    for before, after in zip(free, limited):
        assert (before.work0 == after.work0).all() and (before.work1 == after.work1).all()
        assert (before.luma == after.luma).all() and (before.prior == after.prior).all()


def test_next_blend_starts_from_the_limited_state():
    results = model.run_case(templates(), limits_frames([(500, 560), (0, 1023)]))
    x = model.sweep(results[1].work1, model.guide(results[1].luma), DEFAULT_LUT, 8)
    assert (results[1].blend == model.temporal_blend(x, results[0].depth, 64, False)).all()
    assert not (results[1].blend == model.temporal_blend(x, results[0].blend, 64, False)).all()


def test_limited_state_may_pass_the_target():
    results = model.run_case(templates(), limits_frames([(500, 560), (540, 545)]))
    x = model.sweep(results[1].work1, model.guide(results[1].luma), DEFAULT_LUT, 8) << 6
    depth = results[1].depth
    assert (depth[depth > x] == 64 * 540).any()
    assert (depth[depth < x] == 64 * 545 + 63).any()


# FRAME PROCESSING

def test_first_frame_after_reset_is_a_scene_change():
    regs = case_registers()
    frames = [{"image": ("outdoor", 1), "registers": regs, "drop": "geometry"},
              {"image": ("outdoor", 2), "registers": regs},
              {"image": ("outdoor", 3), "registers": regs}]
    results = model.run_case(templates(), frames)
    assert [r.scene_change for r in results] == [False, True, False]
    assert [r.flags for r in results] == [0x004, 0x003, 0x301]
    assert results[0].weights_word == 0


def test_plane_indices_skip_dropped_frames():
    regs = case_registers()
    frames = [{"image": ("outdoor", 1), "registers": regs},
              {"image": ("indoor", 2), "registers": regs, "drop": "geometry"},
              {"image": ("outdoor", 3), "registers": regs, "drop": "overrun"},
              {"image": ("outdoor", 4), "registers": regs},
              {"image": ("outdoor", 5), "registers": regs, "drop": "luma"},
              {"image": ("outdoor", 6), "registers": regs},
              {"image": ("outdoor", 7), "registers": dict(regs, CTRL=0)},
              {"image": ("outdoor", 8), "registers": regs}]
    results = model.run_case(templates(), frames)
    assert [r.kept for r in results] == [True, False, False, True, False, True, False, True]
    assert [r.luma_index for r in results] == [0, 1, 1, 1, 0, 0, 0, 1]
    assert [r.depth_index for r in results if r.kept] == [0, 1, 0, 1]
    assert [r.previous_base for r in results if r.kept] == [None, 0x50000, 0x68000, 0x50000]
    assert [r.drop for r in results] == [None, "geometry", "overrun", None, "luma", None, None, None]


def test_previous_depth_comes_from_the_stored_base():
    first = case_registers(CUES=model.cues_word(10, 10))
    second = dict(first, DEPTH_BASE0=0xC0000, DEPTH_BASE1=0xD8000, ALPHA=100, LAMBDA=3)
    frames = [{"image": ("outdoor", 1), "registers": first},
              {"image": ("outdoor", 1), "registers": second}]
    results = model.run_case(templates(), frames)
    assert results[1].previous_base == 0x50000 and results[1].depth_base == 0xD8000
    x = model.sweep(results[1].work1, model.guide(results[1].luma), DEFAULT_LUT, 3)
    assert (results[1].depth == model.temporal_blend(x, results[0].depth, 100, False)).all()


def test_template_lock_keeps_the_prior():
    regs = case_registers(SCENE_THRESHOLD=0)
    locked = dict(regs, CTRL=3)
    frames = [{"image": ("outdoor", 1), "registers": locked},
              {"image": ("indoor", 2), "registers": regs},
              {"image": ("outdoor", 3), "registers": locked, "templates": templates(8)}]
    results = model.run_case(templates(), frames)
    expected = model.build_prior(templates(), results[0].weights)
    assert (results[0].prior == expected).all()
    assert not (results[1].prior == expected).all()
    assert (results[2].prior == results[1].prior).all()
    assert results[2].weights != results[1].weights


def test_reset_restarts_indices_and_scene_change():
    generator = model.DepthGenerator()
    generator.write_templates(templates())
    regs = case_registers()
    image = model.make_image("outdoor", 1, 64, 64)
    generator.frame(image, regs)
    assert not generator.frame(image, regs).scene_change
    generator.reset()
    generator.write_templates(templates())
    result = generator.frame(image, regs)
    assert result.scene_change and result.luma_index == 0 and result.depth_index == 0


# CASE GENERATOR

def test_cases_are_deterministic(tmp_path):
    for folder in ("one", "two"):
        subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--out", str(tmp_path / folder),
                        "--case", "scene", "--case", "drops"], check=True)
    for path in sorted((tmp_path / "one").rglob("*")):
        if path.is_file():
            twin = tmp_path / "two" / path.relative_to(tmp_path / "one")
            assert path.read_bytes() == twin.read_bytes()

    scene = tmp_path / "one" / "scene"
    assert [int(v, 16) for v in (scene / "case.hex").read_text().split()] == [3, 64, 64]
    assert len((scene / "video.hex").read_text().split()) == 3 * 64 * 64
    assert len((scene / "frames.hex").read_text().split()) == 3 * 16
    assert len((scene / "expect_2_depth.hex").read_text().split()) == 64 * 32
    assert (scene / "templates_2.hex").exists()

    pairs = np.array([int(v, 16) for v in (scene / "video.hex").read_text().split()[:64 * 64]])
    pixels = np.stack([pairs & 0xFFFFFF, pairs >> 24], axis=1).reshape(64, 128)
    image = np.stack([pixels >> 16, (pixels >> 8) & 0xFF, pixels & 0xFF], axis=-1)
    luma = [int(v, 16) for v in (scene / "expect_0_luma.hex").read_text().split()]
    assert model.downscale(image).ravel().tolist() == luma
    assert not (tmp_path / "one" / "drops" / "expect_1_depth.hex").exists()


def test_limits_case(tmp_path):
    import make_cases

    subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--out", str(tmp_path), "--case", "limits"],
                   check=True)
    words = [int(v, 16) for v in (tmp_path / "limits" / "limits.hex").read_text().split()]
    case = make_cases.limits()
    frames = case["frames"]
    assert len(words) == 2 * len(frames)
    assert words[0::2] == [frame["registers"]["DEPTH_LIMITS"] for frame in frames]
    assert words[1:-1:2] == words[2::2]
    assert words[-2] == 0x03FF0000 and words[-1] != words[-2]

    results = model.run_case(case["templates"], frames)
    ranges = [((word & 0x3FF), (word >> 16) & 0x3FF) for word in words[0::2]]
    assert any(low == high for low, high in ranges) and any(low > high for low, high in ranges)
    assert [r.scene_change for r in results] == [frame["scene"] for frame in frames]
    for (low, high), result in zip(ranges, results):
        depth = result.depth >> 6
        if low <= high:
            assert ((depth >= low) & (depth <= high)).all()
        else:
            assert (result.depth == 64 * high + 63).all()
    assert not (tmp_path / "workload").exists()


def test_tall_case_fills_every_band():
    import make_cases

    case = make_cases.tall()
    result = model.run_case(case["templates"], case["frames"])[0]
    ws, wg, ww = result.weights
    assert min(ws, wg, ww) > 0
    assert (result.colour.sum(axis=1) > 0).all() and (result.edge.sum(axis=1) > 0).all()
    assert result.depth.shape == (540, 64)
    assert model.tile_counts(64, 540) == (2, 17)

    for row in range(model.GRID):
        prior = np.zeros(model.GRID * model.GRID, np.int64)
        prior[model.GRID * row:model.GRID * (row + 1)] = 1 << 12
        assert model.interpolate_prior(prior, 64, 540).any()
        assert model.interpolate_prior(prior, 64, 48).any() == (row < 3)
