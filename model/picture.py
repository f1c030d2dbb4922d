import random
from dataclasses import dataclass, field

import numpy as np

import hevc
import stream


@dataclass
class Slice:
    beta_offset_div2: int = 0
    tc_offset_div2: int = 0
    cb_qp_offset: int = 0  # slice_cb_qp_offset, scaling only
    cr_qp_offset: int = 0


@dataclass
class Style:
    """Probabilities and ranges of a random picture description."""
    cu_split: dict = field(default_factory=lambda: {64: 0.5, 32: 0.5, 16: 0.5})
    tu_split: dict = field(default_factory=lambda: {32: 0.3, 16: 0.3, 8: 0.3})
    intra: float = 0.5
    intra_nxn: float = 0.3
    pcm: float = 0.0
    bypass: float = 0.0
    part_split: float = 0.3
    qp_range: tuple = (22, 37)
    coded: float = 0.7
    large: float = 0.05
    extreme: float = 0.02
    transform_skip: float = 0.1
    flat: float = 0.4
    noise: float = 0.3


@dataclass
class CodingUnit:
    x: int
    y: int
    size: int
    intra: bool = False
    qp: int = 30
    bypass: bool = False
    pcm: bool = False
    nxn: bool = False
    parts: list = field(default_factory=list)  # (x, y, w, h, motion)
    content: list = field(default_factory=list)  # per component: (base, gradient x, gradient y, noise)
    coded: float = None
    levels: str = None  # forced level style
    pattern: object = None  # (component, x, y) -> sample in its plane, in place of content
    transform_skip: float = None


@dataclass
class TransformUnit:
    component: int
    x: int  # samples of its component, in the picture
    y: int
    log2_size: int
    qp: int
    dst: bool
    transform_skip: bool
    bypass: bool
    coded: bool
    levels: np.ndarray
    prediction: np.ndarray
    reconstruction: np.ndarray = None


class PictureSpec:
    """A picture description; hooks let directed cases fix any decision."""

    def __init__(self, width, height, seed, style=None, cb_qp_offset=0, cr_qp_offset=0,
                 deblock_disable=False, pcm_loop_filter_disabled=True):
        self.width = width
        self.height = height
        self.seed = seed
        self.style = style or Style()
        self.cb_qp_offset = cb_qp_offset
        self.cr_qp_offset = cr_qp_offset
        self.deblock_disable = deblock_disable
        self.pcm_loop_filter_disabled = pcm_loop_filter_disabled
        self.slices = {0: Slice()}  # first CTU index -> slice
        self.wrong_address = {}  # CTU index -> address sent in its CTU beat
        self.split_hook = None  # (x, y, size) -> True, False or None
        self.cu_hook = None  # (cu, rng) -> None, adjusts the unit
        self.tu_split_hook = None  # (cu, x, y, size) -> True, False or None

    @property
    def width_ctu(self):
        return (self.width + 63) // 64

    @property
    def height_ctu(self):
        return (self.height + 63) // 64

    def control(self):
        return int(self.deblock_disable)

    def pic_size(self):
        last_column = (self.width - 64 * (self.width_ctu - 1)) // 8 - 1
        last_row = (self.height - 64 * (self.height_ctu - 1)) // 8 - 1
        return self.width_ctu | (last_column << 8) | (self.height_ctu << 16) | (last_row << 24)


class Picture:
    """Builds the TUs, reconstruction, edge data and beats of a PictureSpec."""

    def __init__(self, spec):
        self.spec = spec
        self.rng = random.Random(spec.seed)
        width, height = spec.width, spec.height
        assert width % 8 == 0 and height % 8 == 0
        self.planes = [np.zeros((height, width), dtype=np.int64),
                       np.zeros((height // 2, width // 2), dtype=np.int64),
                       np.zeros((height // 2, width // 2), dtype=np.int64)]
        units = (height // 4, width // 4)
        self.unit_tu = np.full(units, -1, dtype=np.int64)
        self.unit_cu = np.full(units, -1, dtype=np.int64)
        self.unit_motion = np.zeros(units, dtype=np.int64)
        self.unit_pu = np.full(units, -1, dtype=np.int64)
        self.tu_coded = []
        self.cus = []
        self.prediction_units = 0
        self.ctus = []  # per CTU: list of groups, a group is (area, list of TUs)
        self.slice_of_ctu = []
        self.build()

    # DESCRIPTION

    def build(self):
        spec = self.spec
        current = spec.slices[0]
        for index in range(spec.width_ctu * spec.height_ctu):
            current = spec.slices.get(index, current)
            self.slice_of_ctu.append(current)
            cx = 64 * (index % spec.width_ctu)
            cy = 64 * (index // spec.width_ctu)
            groups = []
            for cu in self.coding_tree(cx, cy, 64):
                self.setup_cu(cu, current)
                groups += self.transform_tree(cu, cu.x, cu.y, cu.size, current)
            self.ctus.append(groups)
        self.edge_info = self.derive_edges()

    def coding_tree(self, x, y, size):
        spec = self.spec
        if x >= spec.width or y >= spec.height:
            return []
        split = None
        if x + size > spec.width or y + size > spec.height:
            split = True
        elif size == 8:
            split = False
        elif spec.split_hook:
            split = spec.split_hook(x, y, size)
        if split is None:
            split = self.rng.random() < spec.style.cu_split.get(size, 0.0)
        if not split:
            return [CodingUnit(x, y, size)]
        half = size // 2
        units = []
        for dy in (0, half):
            for dx in (0, half):
                units += self.coding_tree(x + dx, y + dy, half)
        return units

    def setup_cu(self, cu, slice_params):
        rng = self.rng
        style = self.spec.style
        cu.intra = rng.random() < style.intra
        cu.qp = rng.randint(*style.qp_range)
        cu.pcm = cu.intra and cu.size <= 32 and rng.random() < style.pcm
        cu.bypass = not cu.pcm and rng.random() < style.bypass
        cu.nxn = cu.intra and cu.size == 8 and rng.random() < style.intra_nxn
        cu.parts = [(cu.x, cu.y, cu.size, cu.size, rng.randint(0, 3))]
        if not cu.intra and cu.size >= 16 and rng.random() < style.part_split:
            half = cu.size // 2
            if rng.random() < 0.5:
                cu.parts = [(cu.x, cu.y, cu.size, half, rng.randint(0, 3)),
                            (cu.x, cu.y + half, cu.size, half, rng.randint(0, 3))]
            else:
                cu.parts = [(cu.x, cu.y, half, cu.size, rng.randint(0, 3)),
                            (cu.x + half, cu.y, half, cu.size, rng.randint(0, 3))]
        cu.content = [self.random_content(component) for component in range(3)]
        if self.spec.cu_hook:
            self.spec.cu_hook(cu, rng)
        if cu.pcm:
            cu.intra = True
        index = len(self.cus)
        self.cus.append(cu)
        u = slice(cu.y // 4, (cu.y + cu.size) // 4), slice(cu.x // 4, (cu.x + cu.size) // 4)
        self.unit_cu[u] = index
        for px, py, pw, ph, motion in cu.parts:
            u = slice(py // 4, (py + ph) // 4), slice(px // 4, (px + pw) // 4)
            self.unit_pu[u] = self.prediction_units
            self.unit_motion[u] = motion
            self.prediction_units += 1

    def random_content(self, component):
        rng = self.rng
        style = self.spec.style
        if rng.random() < style.flat:
            base = rng.choice((100, 112)) if component == 0 else rng.choice((120, 128, 136))
            return (base, 0.0, 0.0, 0)
        base = rng.randint(30, 225) if component == 0 else rng.randint(80, 176)
        noise = rng.choice((1, 2, 3, 12)) if rng.random() < style.noise else 0
        return (base, rng.uniform(-1.5, 1.5), rng.uniform(-1.5, 1.5), noise)

    # TRANSFORM TREE AND TU GROUPS

    def transform_tree(self, cu, x, y, size, slice_params):
        spec = self.spec
        split = None
        if size > 32:
            split = True
        elif cu.pcm:
            split = False
        elif size == 8 and cu.nxn:
            split = True
        elif size == 4:
            split = False
        elif spec.tu_split_hook:
            split = spec.tu_split_hook(cu, x, y, size)
        if split is None:
            split = self.rng.random() < spec.style.tu_split.get(size, 0.0)
        if split and size == 8:
            lumas = [self.make_tu(cu, 0, x + dx, y + dy, 2, slice_params)
                     for dy in (0, 4) for dx in (0, 4)]
            chromas = [self.make_tu(cu, c, x // 2, y // 2, 2, slice_params) for c in (1, 2)]
            return [((x, y, 8), lumas + chromas)]
        if split:
            half = size // 2
            groups = []
            for dy in (0, half):
                for dx in (0, half):
                    groups += self.transform_tree(cu, x + dx, y + dy, half, slice_params)
            return groups
        log2_size = size.bit_length() - 1
        tus = [self.make_tu(cu, 0, x, y, log2_size, slice_params)]
        tus += [self.make_tu(cu, c, x // 2, y // 2, log2_size - 1, slice_params) for c in (1, 2)]
        return [((x, y, size), tus)]

    def make_tu(self, cu, component, x, y, log2_size, slice_params):
        rng = self.rng
        spec = self.spec
        style = spec.style
        size = 1 << log2_size
        if component == 0:
            qp = cu.qp
        elif component == 1:
            qp = hevc.chroma_scaling_qp(cu.qp, spec.cb_qp_offset, slice_params.cb_qp_offset)
        else:
            qp = hevc.chroma_scaling_qp(cu.qp, spec.cr_qp_offset, slice_params.cr_qp_offset)
        coded_probability = style.coded if cu.coded is None else cu.coded
        coded = not cu.pcm and rng.random() < coded_probability
        skip_probability = style.transform_skip if cu.transform_skip is None else cu.transform_skip
        transform_skip = log2_size == 2 and not cu.bypass and rng.random() < skip_probability
        dst = component == 0 and log2_size == 2 and cu.intra
        levels = np.zeros((size, size), dtype=np.int64)
        if coded:
            levels = self.random_levels(cu, size, log2_size, dst)
        prediction = self.prediction(cu, component, x, y, size)
        tu = TransformUnit(component, x, y, log2_size, qp, dst, transform_skip, cu.bypass, coded,
                           levels, prediction)
        residual = hevc.residual(levels, qp, log2_size, dst, transform_skip, cu.bypass)
        tu.reconstruction = hevc.reconstruct(prediction, residual)
        self.planes[component][y:y + size, x:x + size] = tu.reconstruction
        if component == 0:
            index = len(self.tu_coded)
            self.tu_coded.append(coded)
            self.unit_tu[y // 4:(y + size) // 4, x // 4:(x + size) // 4] = index
        return tu

    def random_levels(self, cu, size, log2_size, dst):
        rng = self.rng
        style = self.spec.style
        levels = np.zeros((size, size), dtype=np.int64)
        kind = cu.levels
        if kind is None:
            draw = rng.random()
            kind = "extreme" if draw < style.extreme else "large" if draw < style.extreme + style.large else "small"
        if cu.bypass:
            limit = 300 if kind != "small" else 6
            count = rng.randint(1, size * size)
            for _ in range(count):
                levels[rng.randrange(size), rng.randrange(size)] = rng.randint(-limit, limit)
        elif kind == "extreme":
            # Signs follow the first basis sample, so the column sums reach the intermediate clip.
            matrix = hevc.basis(log2_size, dst)
            magnitude = rng.choice((32767, 20000, 4000))
            for row in range(size):
                for column in range(size):
                    sign = 1 if matrix[row, 0] * matrix[column, 0] >= 0 else -1
                    if rng.random() < 0.1:
                        sign = -sign
                    levels[row, column] = sign * magnitude
        elif kind == "large":
            for _ in range(rng.randint(1, 6)):
                levels[rng.randrange(size), rng.randrange(size)] = rng.choice((-1, 1)) * rng.randint(50, 3000)
        else:
            span = min(size, 4)
            for _ in range(rng.randint(1, 5)):
                row = min(size - 1, int(rng.expovariate(1.0)))
                column = min(size - 1, int(rng.expovariate(1.0)))
                if rng.random() < 0.2:
                    row, column = rng.randrange(span), rng.randrange(size)
                levels[row, column] = rng.choice((-1, 1)) * rng.choice((1, 1, 1, 2, 2, 3, 5, 9))
        if not levels.any():
            levels[0, 0] = 1
        return levels

    def prediction(self, cu, component, x, y, size):
        if cu.pattern:
            return np.array([[hevc.clip1(cu.pattern(component, x + column, y + row)) for column in range(size)]
                             for row in range(size)], dtype=np.int64)
        base, gradient_x, gradient_y, noise = cu.content[component]
        shift = 0 if component == 0 else 1
        ox = cu.x >> shift
        oy = cu.y >> shift
        block = np.zeros((size, size), dtype=np.int64)
        for row in range(size):
            for column in range(size):
                value = base + gradient_x * (x + column - ox) + gradient_y * (y + row - oy)
                if noise:
                    value += self.rng.randint(-noise, noise)
                block[row, column] = hevc.clip1(int(round(value)))
        return block

    # BOUNDARY STRENGTH AND EDGE DATA (CLAUSE 8.7.2.4)

    def boundary_strength(self, p_unit, q_unit):
        p_cu = self.cus[self.unit_cu[p_unit]]
        q_cu = self.cus[self.unit_cu[q_unit]]
        transform_edge = self.unit_tu[p_unit] != self.unit_tu[q_unit]
        prediction_edge = self.unit_pu[p_unit] != self.unit_pu[q_unit] or p_cu is not q_cu
        if not transform_edge and not prediction_edge:
            return 0
        if p_cu.intra or q_cu.intra:
            return 2
        if transform_edge and (self.tu_coded[self.unit_tu[p_unit]] or self.tu_coded[self.unit_tu[q_unit]]):
            return 1
        if self.unit_motion[p_unit] != self.unit_motion[q_unit]:
            return 1
        return 0

    def derive_edges(self):
        spec = self.spec
        info = hevc.EdgeInfo(spec.width, spec.height)
        info.cb_qp_offset = spec.cb_qp_offset
        info.cr_qp_offset = spec.cr_qp_offset
        info.disable = spec.deblock_disable
        for by in range(spec.height // 8):
            for bx in range(spec.width // 8):
                uy, ux = 2 * by, 2 * bx
                cu = self.cus[self.unit_cu[uy, ux]]
                info.qp[by, bx] = cu.qp
                info.no_filter[by, bx] = cu.bypass or (cu.pcm and spec.pcm_loop_filter_disabled)
                ctu = (by // 8) * spec.width_ctu + bx // 8
                info.beta_offset[by, bx] = self.slice_of_ctu[ctu].beta_offset_div2
                info.tc_offset[by, bx] = self.slice_of_ctu[ctu].tc_offset_div2
                for segment in range(2):
                    if bx > 0:
                        info.bs_left[by, bx, segment] = self.boundary_strength(
                            (uy + segment, ux - 1), (uy + segment, ux))
                    if by > 0:
                        info.bs_top[by, bx, segment] = self.boundary_strength(
                            (uy - 1, ux + segment), (uy, ux + segment))
        return info

    # BEATS

    def deblocked(self):
        return hevc.deblock(self.planes, self.edge_info)

    def groups(self):
        return [area for groups in self.ctus for area, _ in groups]

    def beats(self):
        spec = self.spec
        info = self.edge_info
        blk = [stream.picture_beat(spec.cb_qp_offset, spec.cr_qp_offset)]
        coef = []
        pred = []
        rec = []
        for index, groups in enumerate(self.ctus):
            if index in spec.slices:
                params = spec.slices[index]
                blk.append(stream.slice_beat(params.beta_offset_div2, params.tc_offset_div2))
            address = spec.wrong_address.get(index, (index % spec.width_ctu, index // spec.width_ctu))
            blk.append(stream.ctu_beat(*address))
            for (gx, gy, size), tus in groups:
                for x, y in stream.group_blocks((gx, gy, size)):
                    bx, by = x // 8, y // 8
                    blk.append(stream.edge_beat(bx % 8, by % 8, info.bs_left[by, bx], info.bs_top[by, bx],
                                                info.qp[by, bx], info.no_filter[by, bx]))
                for tu in tus:
                    shift = 0 if tu.component == 0 else 1
                    blk.append(stream.tu_beat(tu.component, tu.log2_size,
                                              (tu.x % (64 >> shift)) // 4, (tu.y % (64 >> shift)) // 4,
                                              tu.qp, tu.dst, tu.transform_skip, tu.bypass, tu.coded))
                    if tu.coded:
                        coef += stream.coefficient_beats(tu.levels)
                    pred += stream.sample_beats(tu.prediction)
                    rec += stream.sample_beats(tu.reconstruction)
        out = stream.output_beats(self.deblocked(), self.groups(), spec.width, spec.height)
        return {"blk": blk, "coef": coef, "pred": pred, "rec": rec, "out": out}
