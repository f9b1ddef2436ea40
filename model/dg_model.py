from dataclasses import dataclass

import numpy as np

TILE = 44
CORE = 32
HALO = 6
PASSES = 6
SWEEPS = 3
GRID = 16
BANDS = 16
CLASSES = 16
DROP_CODES = {None: 0, "geometry": 1, "overrun": 2, "luma": 3}

# (dy, dx, diagonal)
NEIGHBOURS = (
    (-1, -1, True), (-1, 0, False), (-1, 1, True),
    (0, -1, False), (0, 1, False),
    (1, -1, True), (1, 0, False), (1, 1, True),
)


# REGISTERS

REGISTER_DEFAULTS = {
    "ID": 0x44470101,
    "CTRL": 0,
    "STATUS": 0,
    "IRQ_ENABLE": 0,
    "GEOMETRY": 0x043803C0,
    "LAMBDA": 8,
    "RANGE_LO": 0x13579BDF,
    "RANGE_HI": 0,
    "ALPHA": 64,
    "CUES": 0,
    "SCENE_THRESHOLD": 0x8000,
    "LUMA_BASE0": 0,
    "LUMA_BASE1": 0,
    "WORK_BASE0": 0,
    "WORK_BASE1": 0,
    "DEPTH_BASE0": 0,
    "DEPTH_BASE1": 0,
    "DEPTH_LIMITS": 0x03FF0000,
    "WEIGHTS": 0,
    "FRAMES": 0,
    "DEPTH_INDEX": 0,
    "TILE_CYCLES": 0,
}

# Copied at an accepted vid_sof
FRAME_SETTINGS = (
    "GEOMETRY", "LAMBDA", "RANGE_LO", "RANGE_HI", "ALPHA", "CUES", "SCENE_THRESHOLD",
    "LUMA_BASE0", "LUMA_BASE1", "WORK_BASE0", "WORK_BASE1", "DEPTH_BASE0", "DEPTH_BASE1",
    "DEPTH_LIMITS",
)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def range_lut(range_lo, range_hi):
    word = (range_hi & 0xFFFFFFFF) << 32 | (range_lo & 0xFFFFFFFF)
    return tuple((word >> (4 * k)) & 0xF for k in range(16))


def geometry_word(pairs, lines):
    return (lines & 0x7FF) << 16 | (pairs & 0x7FF)


def cues_word(gain_luma, gain_contrast):
    return (gain_contrast & 0xFF) << 8 | (gain_luma & 0xFF)


def limits_word(low, high):
    return (high & 0x3FF) << 16 | (low & 0x3FF)


@dataclass(frozen=True)
class Settings:
    pairs: int
    lines: int
    lam: int
    lut: tuple
    alpha: int
    gain_luma: int
    gain_contrast: int
    threshold: int
    luma_base: tuple
    work_base: tuple
    depth_base: tuple
    depth_min: int
    depth_max: int

    @property
    def width(self):
        return self.pairs

    @property
    def height(self):
        return self.lines // 2

    @classmethod
    def from_registers(cls, registers):
        value = {**REGISTER_DEFAULTS, **registers}
        pairs = value["GEOMETRY"] & 0x7FF
        lines = (value["GEOMETRY"] >> 16) & 0x7FF
        if pairs % 64 or not 64 <= pairs <= 960 or lines % 2 or not 8 <= lines <= 1080:
            raise ValueError(f"unsupported geometry {pairs} pairs x {lines} lines")
        def base(name):
            return value[name] & 0xFFFFF000

        return cls(
            pairs=pairs,
            lines=lines,
            lam=value["LAMBDA"] & 0xF,
            lut=range_lut(value["RANGE_LO"], value["RANGE_HI"]),
            alpha=value["ALPHA"] & 0xFF,
            gain_luma=signed8(value["CUES"]),
            gain_contrast=signed8(value["CUES"] >> 8),
            threshold=value["SCENE_THRESHOLD"] & 0xFFFFF,
            luma_base=(base("LUMA_BASE0"), base("LUMA_BASE1")),
            work_base=(base("WORK_BASE0"), base("WORK_BASE1")),
            depth_base=(base("DEPTH_BASE0"), base("DEPTH_BASE1")),
            depth_min=value["DEPTH_LIMITS"] & 0x3FF,
            depth_max=(value["DEPTH_LIMITS"] >> 16) & 0x3FF,
        )


# LUMA AND DOWNSCALING

def luma(red, green, blue):
    return (77 * red + 150 * green + 29 * blue + 128) >> 8


def downscale(image):
    rgb = image.astype(np.int64)
    y = luma(rgb[..., 0], rgb[..., 1], rgb[..., 2])
    total = y[0::2, 0::2] + y[0::2, 1::2] + y[1::2, 0::2] + y[1::2, 1::2]
    return (total + 2) >> 2


# HISTOGRAMS

def band(row):
    return (row * 121) >> 12


def colour_class(red, green, blue):
    high = np.maximum(np.maximum(red, green), blue)
    low = np.minimum(np.minimum(red, green), blue)
    hue = np.where(high - low < 32, 0,
          np.where((blue >= green) & (blue >= red), 1,
          np.where(green >= red, 2, 3)))
    return hue * 4 + (luma(red, green, blue) >> 6)


def colour_histogram(image):
    rgb = image.astype(np.int64)

    # even pairs of even lines
    first = rgb[0::2, 0::4]
    second = rgb[0::2, 1::4]
    average = (first + second) >> 1
    classes = colour_class(average[..., 0], average[..., 1], average[..., 2])

    rows = np.arange(classes.shape[0])
    bins = band(rows)[:, None] * CLASSES + classes
    return np.bincount(bins.ravel(), minlength=BANDS * CLASSES).reshape(BANDS, CLASSES)


def sobel(lum):
    height, width = lum.shape
    padded = np.pad(lum.astype(np.int64), 1, mode="edge")
    above = padded[0:height]
    middle = padded[1:height + 1]
    below = padded[2:height + 2]
    left = slice(0, width)
    centre = slice(1, width + 1)
    right = slice(2, width + 2)
    gx = (above[:, right] + 2 * middle[:, right] + below[:, right]) \
        - (above[:, left] + 2 * middle[:, left] + below[:, left])
    gy = (below[:, left] + 2 * below[:, centre] + below[:, right]) \
        - (above[:, left] + 2 * above[:, centre] + above[:, right])
    return gx, gy


def edge_histogram(lum):
    height, width = lum.shape
    gx, gy = sobel(lum)
    magnitude = np.abs(gx) + np.abs(gy)

    # even x from 2 to W - 2, rows 1 to H - 2
    counted = magnitude[1:height - 1, 2:width - 1:2]
    classes = np.minimum(15, counted >> 4)

    rows = np.arange(1, height - 1)
    bins = band(rows)[:, None] * CLASSES + classes
    return np.bincount(bins.ravel(), minlength=BANDS * CLASSES).reshape(BANDS, CLASSES)


# SCENE ANALYSIS

def scene_analysis(colour, edge):
    sky = int(colour[0:6, 6:8].sum() + edge[0:6, 0].sum())
    ground = int(edge[10:16, 2:16].sum())
    wall = int(edge[0:10, 2:16].sum() + colour[6:10, 0:4].sum())
    total = sky + ground + wall + 3
    ws = ((sky + 1) * 256) // total
    wg = ((ground + 1) * 256) // total
    ww = 256 - ws - wg
    signature = colour.sum(axis=0)
    return (ws, wg, ww), signature


def scene_change(signature, previous, threshold):
    if previous is None:
        return True
    return int(np.abs(signature - previous).sum()) > threshold


def weights_word(weights):
    ws, wg, ww = weights
    return ww << 20 | wg << 10 | ws


# TEMPLATES AND THE PRIOR

def template_words(templates):
    return [int(sky) | int(ground) << 16 | int(wall) << 32 for sky, ground, wall in templates]


def build_prior(templates, weights):
    ws, wg, ww = weights
    fields = np.asarray(templates, dtype=np.int64)
    return (ws * fields[:, 0] + wg * fields[:, 1] + ww * fields[:, 2] + 128) >> 8


def interpolate_prior(prior, width, height):
    grid = np.asarray(prior, dtype=np.int64).reshape(GRID, GRID)
    x = np.arange(width)
    y = np.arange(height)
    i = x >> 6
    fx = x & 63
    j = y // 36
    fy = ((y % 36) * 455) >> 8

    top = grid[j][:, i] * (64 - fx) + grid[j][:, i + 1] * fx
    bottom = grid[j + 1][:, i] * (64 - fx) + grid[j + 1][:, i + 1] * fx
    return (top * (64 - fy)[:, None] + bottom * fy[:, None] + (1 << 17)) >> 18


# INITIAL DEPTH AND LOCAL CUES

def initial_depth(prior_field, lum, gain_luma, gain_contrast):
    gx, gy = sobel(lum)
    contrast = np.minimum(255, np.abs(gx) + np.abs(gy))
    depth = prior_field + ((gain_luma * (lum - 128)) >> 6) + ((gain_contrast * contrast) >> 6)
    return np.clip(depth, 0, 1023)


def guide(lum):
    return lum >> 2


# DIFFUSION

def diffusion_pass(depth, guide_map, lut, lam):
    height, width = depth.shape
    table = np.asarray(lut, dtype=np.int64)
    depth_padded = np.pad(depth, 1)
    guide_padded = np.pad(guide_map, 1, constant_values=-1)
    total = np.zeros_like(depth)

    for dy, dx, diagonal in NEIGHBOURS:
        rows = slice(1 + dy, 1 + dy + height)
        cols = slice(1 + dx, 1 + dx + width)
        near_guide = guide_padded[rows, cols]
        inside = near_guide >= 0
        weight = table[np.abs(np.where(inside, near_guide, guide_map) - guide_map) >> 2]
        if diagonal:
            weight >>= 1
        weight = np.where(inside, weight, 0)
        total += weight * (depth_padded[rows, cols] - depth)

    return np.clip(depth + ((lam * total + 1024) >> 11), 0, 1023)


def sweep(depth, guide_map, lut, lam):
    for _ in range(PASSES):
        depth = diffusion_pass(depth, guide_map, lut, lam)
    return depth


# TEMPORAL BLEND

def temporal_blend(x, previous, alpha, change):
    target = np.asarray(x, dtype=np.int64) << 6
    if change:
        return target
    diff = target - previous
    product = alpha * diff
    return previous + ((product + 128) >> 8)


# Raised first and lowered second, so MIN above MAX gives 64 MAX + 63 everywhere
def depth_limit(state, low, high):
    return np.minimum(np.maximum(state, low << 6), (high << 6) + 63)


# TILE PHASE

def tile_counts(width, height):
    return width // CORE, -(-height // CORE)


def load_tile(depth, guide_map, tx, ty):
    height, width = depth.shape
    left = CORE * tx - HALO
    top = CORE * ty - HALO
    cols = np.clip(np.arange(TILE) + left, 0, width - 1)
    rows = np.clip(np.arange(TILE) + top, 0, height - 1)
    window = (max(0, -left), min(TILE - 1, width - 1 - left),
              max(0, -top), min(TILE - 1, height - 1 - top))
    block = np.ix_(rows, cols)
    return depth[block].tolist(), guide_map[block].tolist(), window


# PARTITION LINKS

def diffuse_tile(depth, guide_map, window, lut, lam, passes=PASSES):
    x_first, x_last, y_first, y_last = window
    current = [list(row) for row in depth]

    for _ in range(passes):
        updated = [list(row) for row in current]
        for y in range(y_first, y_last + 1):
            for x in range(x_first, x_last + 1):
                total = 0
                for dy, dx, diagonal in NEIGHBOURS:
                    qy = y + dy
                    qx = x + dx
                    if not (y_first <= qy <= y_last and x_first <= qx <= x_last):
                        continue
                    weight = lut[abs(guide_map[qy][qx] - guide_map[y][x]) >> 2]
                    if diagonal:
                        weight >>= 1
                    total += weight * (current[qy][qx] - current[y][x])
                step = (lam * total + 1024) >> 11
                updated[y][x] = min(1023, max(0, current[y][x] + step))
        current = updated

    return current


def tile_sweep(depth, guide_map, lut, lam):
    height, width = depth.shape
    columns, rows = tile_counts(width, height)
    result = np.zeros_like(depth)

    for ty in range(rows):
        for tx in range(columns):
            tile_depth, tile_guide, window = load_tile(depth, guide_map, tx, ty)
            tile = diffuse_tile(tile_depth, tile_guide, window, lut, lam)
            core = np.array(tile)[HALO:HALO + CORE, HALO:HALO + CORE]
            keep = min(CORE, height - CORE * ty)
            result[CORE * ty:CORE * ty + keep, CORE * tx:CORE * tx + CORE] = core[:keep]

    return result


# FRAME BUFFER LAYOUT

class DepthPlanes:
    def __init__(self):
        self.planes = {}

    def write(self, base, state):
        height, width = state.shape
        plane, written = self.planes.setdefault(
            base, (np.zeros((540, 960), np.int64), np.zeros((540, 960), bool)))
        plane[:height, :width] = state
        written[:height, :width] = True

    def read(self, base, width, height):
        if base not in self.planes:
            raise ValueError(f"D[prev] at {base:#x} was never written")
        plane, written = self.planes[base]
        if not written[:height, :width].all():
            raise ValueError(f"D[prev] at {base:#x} is not written over {width} x {height}")
        return plane[:height, :width].copy()


# TEST IMAGES

def make_image(kind, seed, pairs, lines):
    rng = np.random.default_rng(seed)
    height = lines
    width = 2 * pairs
    rows = np.arange(height)[:, None]
    cols = np.arange(width)[None, :]
    image = np.zeros((height, width, 3), np.int64)

    if kind == "outdoor":
        horizon = (2 * height) // 5
        fade = rows * 40 // max(1, horizon)
        image[..., 0] = 95 + fade
        image[..., 1] = 150 + fade // 2
        image[..., 2] = 235 + fade // 4

        # ground texture
        ground = np.zeros((height, width, 3), np.int64)
        ground[..., 0] = 120 + 30 * ((rows // 6 + cols // 10) % 3)
        ground[..., 1] = 115 + 20 * ((rows // 4) % 2)
        ground[..., 2] = 60
        image = np.where((rows >= horizon)[..., None], ground, image)

        # building with windows
        left, right = width // 3, (2 * width) // 3
        roof = horizon // 3
        wall = (rows >= roof) & (cols >= left) & (cols < right) & (rows < height - height // 5)
        windows = wall & ((rows - roof) % 12 < 6) & ((cols - left) % 16 < 8)
        image = np.where(wall[..., None], np.array([150, 150, 145]), image)
        image = np.where(windows[..., None], np.array([40, 45, 60]), image)

        image = image + rng.integers(-12, 13, size=image.shape)

    elif kind == "indoor":
        image[:] = np.array([200, 110, 60])
        panels = (cols // 24) % 2 == 1
        image = np.where(panels[..., None], np.array([150, 80, 40]), image)
        floor = rows >= (7 * height) // 10
        checker = ((rows // 16) + (cols // 16)) % 2 == 0
        image = np.where((floor & checker)[..., None], np.array([120, 40, 30]), image)
        image = np.where((floor & ~checker)[..., None], np.array([230, 220, 200]), image)
        image = image + rng.integers(-20, 21, size=image.shape)

    elif kind == "constant":
        palette = ((100, 160, 240), (60, 200, 70), (128, 128, 128), (220, 60, 40))
        image[:] = np.array(palette[seed % len(palette)])

    elif kind == "alternate":
        # Counted (even) pairs alternate between classes 6 and 10. Odd pairs are grey
        # and set the edge classes, which alternate between 0 and 15 along a row.
        pair = cols // 2
        choice = ((pair // 2) + (rows // 8)) % 2 == 0
        image = np.where(choice[..., None], np.array([100, 160, 240]), np.array([60, 200, 70]))
        grey = np.where((pair // 4) % 2 == 0, 40, 220)
        image = np.where((pair % 2 == 1)[..., None], np.repeat(grey[..., None], 3, axis=-1), image)

    elif kind == "noise":
        image = rng.integers(0, 256, size=image.shape)

    else:
        raise ValueError(f"unknown image kind {kind}")

    return np.clip(image, 0, 255).astype(np.uint8)


def pair_words(image):
    rgb = image.astype(np.int64)
    pixel = rgb[..., 0] << 16 | rgb[..., 1] << 8 | rgb[..., 2]
    return (pixel[:, 1::2] << 24 | pixel[:, 0::2]).ravel()


# FRAME PROCESSING

@dataclass
class FrameResult:
    kept: bool
    drop: str = None
    scene_change: bool = False
    luma_index: int = 0
    depth_index: int = 0
    weights: tuple = (0, 0, 0)
    luma: np.ndarray = None
    work0: np.ndarray = None
    work1: np.ndarray = None
    depth: np.ndarray = None
    blend: np.ndarray = None
    prior: np.ndarray = None
    colour: np.ndarray = None
    edge: np.ndarray = None
    depth_base: int = None
    previous_base: int = None

    @property
    def flags(self):
        return (int(self.kept) | int(self.scene_change) << 1 | DROP_CODES[self.drop] << 2
                | self.luma_index << 8 | self.depth_index << 9)

    @property
    def weights_word(self):
        return weights_word(self.weights) if self.kept else 0


class DepthGenerator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.luma_index = 0
        self.depth_index = 0
        self.previous_base = None
        self.signature = None
        self.prior = np.zeros(GRID * GRID, np.int64)
        self.templates = np.zeros((GRID * GRID, 3), np.int64)
        self.depth_planes = DepthPlanes()

    def write_templates(self, templates):
        self.templates = np.asarray(templates, dtype=np.int64).reshape(GRID * GRID, 3) & 0xFFFF

    def frame(self, image, registers, drop=None):
        ctrl = registers.get("CTRL", 0)
        if not ctrl & 1:
            return FrameResult(kept=False)
        lock = bool(ctrl & 2)
        settings = Settings.from_registers(registers)
        if image.shape != (settings.lines, 2 * settings.pairs, 3):
            raise ValueError("image does not match GEOMETRY")

        # Drops leave indices, signature and prior alone
        if drop is not None:
            if drop not in DROP_CODES:
                raise ValueError(f"unknown drop reason {drop}")
            return FrameResult(kept=False, drop=drop, luma_index=self.luma_index)

        # video statistics
        lum = downscale(image)
        colour = colour_histogram(image)
        edge = edge_histogram(lum)

        # scene analysis and prior build
        weights, signature = scene_analysis(colour, edge)
        first = self.signature is None
        change = scene_change(signature, self.signature, settings.threshold)
        self.signature = signature
        if first or not lock:
            self.prior = build_prior(self.templates, weights)

        # tile phase
        luma_index = self.luma_index
        self.luma_index ^= 1
        guide_map = guide(lum)
        field = interpolate_prior(self.prior, settings.width, settings.height)
        depth = initial_depth(field, lum, settings.gain_luma, settings.gain_contrast)
        work = []
        for _ in range(SWEEPS):
            depth = sweep(depth, guide_map, settings.lut, settings.lam)
            work.append(depth)

        # temporal blend and depth planes
        previous = None
        if not change:
            previous = self.depth_planes.read(self.previous_base, settings.width, settings.height)
        blend = temporal_blend(work[2], previous, settings.alpha, change)
        state = depth_limit(blend, settings.depth_min, settings.depth_max)
        depth_index = self.depth_index
        base = settings.depth_base[depth_index]
        self.depth_planes.write(base, state)
        result = FrameResult(
            kept=True, scene_change=change, luma_index=luma_index, depth_index=depth_index,
            weights=weights, luma=lum, work0=work[0], work1=work[1], depth=state, blend=blend,
            prior=self.prior.copy(), colour=colour, edge=edge,
            depth_base=base, previous_base=None if change else self.previous_base)
        self.previous_base = base
        self.depth_index ^= 1
        return result


def run_case(templates, frames):
    generator = DepthGenerator()
    generator.write_templates(templates)
    results = []
    for frame in frames:
        if frame.get("templates") is not None:
            generator.write_templates(frame["templates"])
        registers = frame["registers"]
        settings = Settings.from_registers(registers)
        image = frame.get("pixels")
        if image is None:
            kind, seed = frame["image"]
            image = make_image(kind, seed, settings.pairs, settings.lines)
        results.append(generator.frame(image, registers, frame.get("drop")))
    return results
