#!/usr/bin/env python3
import argparse
import os
import random

# ITU-T H.265, Table 8-11 (beta') and Table 8-12 (tc'), indexed by Q
BETA_TABLE = [0] * 16 + [6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 22, 24, 26, 28, 30, 32,
                         34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54, 56, 58, 60, 62, 64]
TC_TABLE = [0] * 18 + [1] * 9 + [2] * 4 + [3] * 4 + [4] * 3 + [5, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14,
                                                                16, 18, 20, 22, 24]
# ITU-T H.265, Table 8-10, ChromaArrayType 1, qPi 30 to 43
CHROMA_QP_TABLE = [29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37]

assert len(BETA_TABLE) == 52 and len(TC_TABLE) == 54


def clip3(low, high, value):
    return max(low, min(high, value))


def chroma_qp(qpi):
    if qpi < 30:
        return qpi
    if qpi > 43:
        return qpi - 6
    return CHROMA_QP_TABLE[qpi - 30]


class Block:
    def __init__(self, qp, keep, bs, tc_offset, beta_offset):
        self.qp = qp
        self.keep = keep
        self.bs = bs                      # left upper, left lower, top left, top right
        self.tc_offset = tc_offset
        self.beta_offset = beta_offset


class Picture:
    def __init__(self, width8, height8, seed, style, content, disable=False, cb_offset=0, cr_offset=0,
                 keep_rate=0.05):
        self.width8 = width8
        self.height8 = height8
        self.width = width8 * 8
        self.height = height8 * 8
        self.width_ctu = (width8 + 7) // 8
        self.height_ctu = (height8 + 7) // 8
        self.disable = disable
        self.cb_offset = cb_offset
        self.cr_offset = cr_offset
        self.rng = random.Random(seed)
        self.style = style
        self.content = content
        self.keep_rate = keep_rate
        self.groups = []
        self.blocks = {}
        self.make_planes()
        for cy in range(self.height_ctu):
            ctu_offsets = (self.rng.randint(-6, 6), self.rng.randint(-6, 6))
            for cx in range(self.width_ctu):
                if self.rng.random() < 0.3:
                    ctu_offsets = (self.rng.randint(-6, 6), self.rng.randint(-6, 6))
                self.split(cx, cy, cx * 8, cy * 8, 8, ctu_offsets)

    def make_planes(self):
        rng = self.rng
        w, h = self.width, self.height
        planes = []
        for comp, (pw, ph) in enumerate([(w, h), (w // 2, h // 2), (w // 2, h // 2)]):
            bsize = 8 if comp == 0 else 4
            plane = [[0] * pw for _ in range(ph)]
            base = {}
            for by in range(0, ph, bsize):
                for bx in range(0, pw, bsize):
                    if self.content == 'flat':
                        base[(bx, by)] = 128
                    elif self.content == 'steps':
                        base[(bx, by)] = rng.choice([60, 100, 112, 120, 124, 200])
                    else:
                        base[(bx, by)] = clip3(0, 255, 128 + rng.randint(-24, 24))
            for y in range(ph):
                for x in range(pw):
                    b = base[(x - x % bsize, y - y % bsize)]
                    if self.content == 'flat':
                        v = 128
                    elif self.content == 'steps':
                        v = b
                    elif self.content == 'noisy':
                        v = b + rng.randint(-40, 40)
                    else:
                        v = b + rng.randint(-2, 2) + ((x % bsize) - bsize // 2) // 3
                    if self.content == 'extreme':
                        v = rng.choice([0, 255, 0, 255, 3, 252])
                    plane[y][x] = clip3(0, 255, v)
            planes.append(plane)
        self.planes = planes

    def choose_leaf(self, size8):
        style = self.style
        if style == 'tu32':
            return size8 == 4
        if style == 'tu16':
            return size8 == 2
        if style == 'tu8':
            return size8 == 1
        if style == 'tu4':
            return False
        return self.rng.random() < 0.45

    def split(self, cx, cy, x8, y8, size8, offsets):
        if x8 >= self.width8 or y8 >= self.height8:
            return
        inside = x8 + size8 <= self.width8 and y8 + size8 <= self.height8
        if size8 == 1:
            four = self.style == 'tu4' or (self.style == 'mixed' and self.rng.random() < 0.4)
            self.add_group(cx, cy, x8, y8, 1, four, offsets)
            return
        if size8 < 8 and inside and self.choose_leaf(size8):
            self.add_group(cx, cy, x8, y8, size8, False, offsets)
            return
        half = size8 // 2
        for dy in (0, half):
            for dx in (0, half):
                self.split(cx, cy, x8 + dx, y8 + dy, half, offsets)

    def add_group(self, cx, cy, x8, y8, nb, four, offsets):
        rng = self.rng
        qp = rng.randint(15, 51)
        for j in range(nb):
            for i in range(nb):
                bx, by = x8 + i, y8 + j
                if rng.random() < 0.3:
                    qp = rng.randint(15, 51)
                keep = rng.random() < self.keep_rate
                bs = [rng.choice([0, 1, 2, 2]) for _ in range(4)]
                if bx == 0:
                    bs[0] = bs[1] = 0
                if by == 0:
                    bs[2] = bs[3] = 0
                self.blocks[(bx, by)] = Block(qp, keep, bs, offsets[0], offsets[1])
        self.groups.append((cx, cy, x8, y8, nb, four))

    # FRAME-LEVEL REFERENCE: all vertical edges, then all horizontal edges
    def filter_luma(self, lines, bs, qp_p, qp_q, tc_offset, beta_offset, keep_p, keep_q):
        qpl = (qp_q + qp_p + 1) >> 1
        beta = BETA_TABLE[clip3(0, 51, qpl + 2 * beta_offset)]
        tc = TC_TABLE[clip3(0, 53, qpl + 2 * (bs - 1) + 2 * tc_offset)]
        l0, l3 = lines[0], lines[3]
        dp0 = abs(l0[1] - 2 * l0[2] + l0[3])
        dq0 = abs(l0[6] - 2 * l0[5] + l0[4])
        dp3 = abs(l3[1] - 2 * l3[2] + l3[3])
        dq3 = abs(l3[6] - 2 * l3[5] + l3[4])
        if dp0 + dq0 + dp3 + dq3 >= beta:
            return

        def sample_decision(line, dpq):
            return (dpq < (beta >> 2) and abs(line[0] - line[3]) + abs(line[4] - line[7]) < (beta >> 3)
                    and abs(line[3] - line[4]) < ((5 * tc + 1) >> 1))

        strong = sample_decision(l0, 2 * (dp0 + dq0)) and sample_decision(l3, 2 * (dp3 + dq3))
        side_p = (dp0 + dp3) < ((beta + (beta >> 1)) >> 3)
        side_q = (dq0 + dq3) < ((beta + (beta >> 1)) >> 3)
        for line in lines:
            p3, p2, p1, p0, q0, q1, q2, q3 = line
            new = list(line)
            if strong:
                new[3] = clip3(p0 - 2 * tc, p0 + 2 * tc, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3)
                new[2] = clip3(p1 - 2 * tc, p1 + 2 * tc, (p2 + p1 + p0 + q0 + 2) >> 2)
                new[1] = clip3(p2 - 2 * tc, p2 + 2 * tc, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3)
                new[4] = clip3(q0 - 2 * tc, q0 + 2 * tc, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3)
                new[5] = clip3(q1 - 2 * tc, q1 + 2 * tc, (p0 + q0 + q1 + q2 + 2) >> 2)
                new[6] = clip3(q2 - 2 * tc, q2 + 2 * tc, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3)
            else:
                delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
                if abs(delta) >= tc * 10:
                    continue
                delta = clip3(-tc, tc, delta)
                new[3] = clip3(0, 255, p0 + delta)
                new[4] = clip3(0, 255, q0 - delta)
                if side_p:
                    dp = clip3(-(tc >> 1), tc >> 1, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1)
                    new[2] = clip3(0, 255, p1 + dp)
                if side_q:
                    dq = clip3(-(tc >> 1), tc >> 1, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1)
                    new[5] = clip3(0, 255, q1 + dq)
            for k in range(8):
                if (k < 4 and keep_p) or (k >= 4 and keep_q):
                    continue
                line[k] = new[k]

    def filter_chroma(self, line, qp_p, qp_q, tc_offset, offset, keep_p, keep_q):
        qpc = chroma_qp(((qp_q + qp_p + 1) >> 1) + offset)
        tc = TC_TABLE[clip3(0, 53, qpc + 2 + 2 * tc_offset)]
        p1, p0, q0, q1 = line
        delta = clip3(-tc, tc, ((((q0 - p0) << 2) + p1 - q1 + 4) >> 3))
        if not keep_p:
            line[1] = clip3(0, 255, p0 + delta)
        if not keep_q:
            line[2] = clip3(0, 255, q0 - delta)

    def deblocked(self):
        planes = [[row[:] for row in plane] for plane in self.planes]
        if self.disable:
            return planes
        luma = planes[0]
        w, h = self.width, self.height
        blk = self.blocks
        for x in range(8, w, 8):
            for y in range(0, h, 4):
                q = blk[(x // 8, y // 8)]
                p = blk[(x // 8 - 1, y // 8)]
                bs = q.bs[0] if y % 8 < 4 else q.bs[1]
                if bs == 0:
                    continue
                lines = [luma[r][x - 4:x + 4] for r in range(y, y + 4)]
                self.filter_luma(lines, bs, p.qp, q.qp, q.tc_offset, q.beta_offset, p.keep, q.keep)
                for k, r in enumerate(range(y, y + 4)):
                    luma[r][x - 4:x + 4] = lines[k]
        for comp in (1, 2):
            plane = planes[comp]
            offset = self.cb_offset if comp == 1 else self.cr_offset
            for cx in range(8, w // 2, 8):
                for cy in range(h // 2):
                    q = blk[(cx // 4, cy // 4)]
                    p = blk[(cx // 4 - 1, cy // 4)]
                    bs = q.bs[0] if (2 * cy) % 8 < 4 else q.bs[1]
                    if bs != 2:
                        continue
                    line = plane[cy][cx - 2:cx + 2]
                    self.filter_chroma(line, p.qp, q.qp, q.tc_offset, offset, p.keep, q.keep)
                    plane[cy][cx - 2:cx + 2] = line
        for y in range(8, h, 8):
            for x in range(0, w, 4):
                q = blk[(x // 8, y // 8)]
                p = blk[(x // 8, y // 8 - 1)]
                bs = q.bs[2] if x % 8 < 4 else q.bs[3]
                if bs == 0:
                    continue
                lines = [[luma[r][c] for r in range(y - 4, y + 4)] for c in range(x, x + 4)]
                self.filter_luma(lines, bs, p.qp, q.qp, q.tc_offset, q.beta_offset, p.keep, q.keep)
                for k, c in enumerate(range(x, x + 4)):
                    for n, r in enumerate(range(y - 4, y + 4)):
                        luma[r][c] = lines[k][n]
        for comp in (1, 2):
            plane = planes[comp]
            offset = self.cb_offset if comp == 1 else self.cr_offset
            for cy in range(8, h // 2, 8):
                for cx in range(w // 2):
                    q = blk[(cx // 4, cy // 4)]
                    p = blk[(cx // 4, cy // 4 - 1)]
                    bs = q.bs[2] if (2 * cx) % 8 < 4 else q.bs[3]
                    if bs != 2:
                        continue
                    line = [plane[r][cx] for r in range(cy - 2, cy + 2)]
                    self.filter_chroma(line, p.qp, q.qp, q.tc_offset, offset, p.keep, q.keep)
                    for n, r in enumerate(range(cy - 2, cy + 2)):
                        plane[r][cx] = line[n]
        return planes

    # OUTPUT ORDER
    def window_beats(self, planes, comp, x8, y8):
        shift = 4 if comp == 0 else 2
        scale = 8 if comp == 0 else 4
        pw = self.width if comp == 0 else self.width // 2
        x, y = x8 * scale, y8 * scale
        beats = []
        for row in range(y - shift, y + shift):
            if row < 0:
                continue
            beats.append(self.beat(planes[comp], comp, row, x - shift, x + shift, pw))
        return beats

    def beat(self, plane, comp, row, start, end, pw):
        first = max(start, 0)
        last = min(end, pw)
        data = [plane[row][c] for c in range(first, last)]
        return [False, comp, row, first, len(data), data + [0] * (8 - len(data))]

    def expected(self):
        planes = self.deblocked()
        beats = []
        for (cx, cy, x8, y8, nb, four) in self.groups:
            for comp in range(3):
                for j in range(nb):
                    for i in range(nb):
                        beats += self.window_beats(planes, comp, x8 + i, y8 + j)
                        if i == nb - 1 and x8 + i + 1 == self.width8:
                            beats += self.window_beats(planes, comp, self.width8, y8 + j)
        for row in range(self.height - 4, self.height):
            for x in range(0, self.width + 1, 8):
                beats.append(self.beat(planes[0], 0, row, x - 4, x + 4, self.width))
        for comp in (1, 2):
            for row in range(self.height // 2 - 2, self.height // 2):
                for x in range(0, self.width + 1, 8):
                    beats.append(self.beat(planes[comp], comp, row, x // 2 - 2, x // 2 + 2, self.width // 2))
        beats[-1][0] = True
        return beats

    # STIMULUS
    def commands(self):
        cmds = []
        cfg = [(self.width_ctu, 7), (self.width8 - 8 * (self.width_ctu - 1) - 1, 3), (self.height_ctu, 7),
               (self.height8 - 8 * (self.height_ctu - 1) - 1, 3), (int(self.disable), 1),
               (self.cb_offset & 31, 5), (self.cr_offset & 31, 5)]
        cmds.append(pack(0, picture=cfg))
        last_ctu = None
        for (cx, cy, x8, y8, nb, four) in self.groups:
            if (cx, cy) != last_ctu:
                cmds.append(pack(1, ctu=(cx, cy)))
                last_ctu = (cx, cy)
            lx, ly = x8 - 8 * cx, y8 - 8 * cy
            for j in range(nb):
                for i in range(nb):
                    b = self.blocks[(x8 + i, y8 + j)]
                    cmds.append(pack(3, edge=(lx + i, ly + j, b)))
            if four:
                for q in range(4):
                    cmds.append(pack(2, tu=(0, 0, 2 * lx + (q & 1), 2 * ly + (q >> 1))))
                chroma_size = 0
            else:
                size = {1: 1, 2: 2, 4: 3}[nb]
                cmds.append(pack(2, tu=(0, size, 2 * lx, 2 * ly)))
                chroma_size = size - 1
            for comp in (1, 2):
                cmds.append(pack(2, tu=(comp, chroma_size, lx, ly)))
        return cmds

    def samples(self):
        beats = []
        for (cx, cy, x8, y8, nb, four) in self.groups:
            units = []
            if four:
                for q in range(4):
                    units.append((0, x8 * 8 + 4 * (q & 1), y8 * 8 + 4 * (q >> 1), 4))
                units += [(1, x8 * 4, y8 * 4, 4), (2, x8 * 4, y8 * 4, 4)]
            else:
                units.append((0, x8 * 8, y8 * 8, 8 * nb))
                units += [(1, x8 * 4, y8 * 4, 4 * nb), (2, x8 * 4, y8 * 4, 4 * nb)]
            for comp, x, y, n in units:
                plane = self.planes[comp]
                if n == 4:
                    for k in range(2):
                        beats.append(plane[y + 2 * k][x:x + 4] + plane[y + 2 * k + 1][x:x + 4])
                else:
                    for r in range(n):
                        for c in range(0, n, 8):
                            beats.append(plane[y + r][x + c:x + c + 8])
        return beats


def pack(kind, picture=None, ctu=None, tu=None, edge=None):
    fields = [(kind, 2)]
    fields += picture if picture else [(0, 31)]
    fields += [(ctu[0], 6), (ctu[1], 6)] if ctu else [(0, 12)]
    if tu:
        comp, size, x, y = tu
        fields += [(comp, 2), (size, 2), (x, 4), (y, 4), (30, 6), (0, 4)]
    else:
        fields += [(0, 22)]
    if edge:
        x8, y8, b = edge
        fields += [(x8, 3), (y8, 3), (b.bs[0], 2), (b.bs[1], 2), (b.bs[2], 2), (b.bs[3], 2), (b.qp, 6),
                   (int(b.keep), 1), (b.tc_offset & 15, 4), (b.beta_offset & 15, 4)]
    else:
        fields += [(0, 29)]
    value = 0
    for v, w in fields:
        assert 0 <= v < (1 << w)
        value = (value << w) | v
    return value


def beat_word(beat):
    last, comp, y, x, count, data = beat
    pos = (int(last) << 30) | (comp << 28) | (y << 16) | (x << 4) | (count & 15)
    value = 0
    for i in reversed(range(8)):
        value = (value << 8) | data[i]
    return pos, value


CASES = {
    'flat': [dict(width8=8, height8=8, style='mixed', content='flat')],
    'tu32': [dict(width8=16, height8=16, style='tu32', content='smooth')],
    'tu16': [dict(width8=16, height8=8, style='tu16', content='smooth')],
    'tu8': [dict(width8=16, height8=8, style='tu8', content='smooth')],
    'tu4': [dict(width8=8, height8=16, style='tu4', content='smooth')],
    'mixed': [dict(width8=24, height8=16, style='mixed', content='smooth', cb_offset=5, cr_offset=-7)],
    'steps': [dict(width8=16, height8=16, style='mixed', content='steps', keep_rate=0.2)],
    'noisy': [dict(width8=16, height8=12, style='mixed', content='noisy')],
    'extreme': [dict(width8=10, height8=10, style='mixed', content='extreme', cb_offset=12, cr_offset=-12)],
    'odd': [dict(width8=13, height8=11, style='mixed', content='smooth')],
    'wide': [dict(width8=480, height8=1, style='mixed', content='smooth')],
    'disable': [dict(width8=16, height8=16, style='mixed', content='steps', disable=True)],
    'pictures': [dict(width8=16, height8=9, style='mixed', content='steps'),
                 dict(width8=9, height8=16, style='tu4', content='smooth', disable=True),
                 dict(width8=24, height8=8, style='mixed', content='noisy', cb_offset=-3, cr_offset=4)],
    'rate32': [dict(width8=32, height8=8, style='tu32', content='smooth')],
    'rate4': [dict(width8=32, height8=8, style='tu4', content='smooth')],
    'ratemixed': [dict(width8=32, height8=8, style='mixed', content='smooth')],
}


def generate(name, seed, directory):
    os.makedirs(directory, exist_ok=True)
    cmds, smps, outs = [], [], []
    for n, params in enumerate(CASES[name]):
        pic = Picture(seed=seed * 7 + n, **params)
        cmds += pic.commands()
        smps += pic.samples()
        outs += pic.expected()
    with open(os.path.join(directory, 'cmd.hex'), 'w') as f:
        for c in cmds:
            f.write('%024x\n' % c)
    with open(os.path.join(directory, 'smp.hex'), 'w') as f:
        for s in smps:
            value = 0
            for i in reversed(range(8)):
                value = (value << 8) | s[i]
            f.write('%016x\n' % value)
    with open(os.path.join(directory, 'expected.txt'), 'w') as f:
        for b in outs:
            pos, data = beat_word(b)
            f.write('%08x %016x\n' % (pos, data))
    with open(os.path.join(directory, 'meta.hex'), 'w') as f:
        f.write('%08x\n%08x\n%08x\n%08x\n' % (len(cmds), len(smps), len(outs), len(CASES[name])))


def describe(word):
    pos, data = word
    return 'last=%d comp=%d y=%d x=%d count=%d data=%016x' % (
        (pos >> 30) & 1, (pos >> 28) & 3, (pos >> 16) & 4095, (pos >> 4) & 4095, pos & 15, data)


def check(directory):
    def read(path):
        words = []
        with open(path) as f:
            for line in f:
                if line.strip():
                    a, b = line.split()
                    words.append((int(a, 16), int(b, 16)))
        return words
    expected = read(os.path.join(directory, 'expected.txt'))
    actual = read(os.path.join(directory, 'actual.txt'))
    errors = 0
    for k in range(max(len(expected), len(actual))):
        e = expected[k] if k < len(expected) else None
        a = actual[k] if k < len(actual) else None
        if e != a:
            errors += 1
            if errors <= 10:
                print('beat %d: expected %s' % (k, describe(e) if e else 'none'))
                print('beat %d: actual   %s' % (k, describe(a) if a else 'none'))
    print('%d beats expected, %d received, %d mismatches' % (len(expected), len(actual), errors))
    return errors == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['generate', 'check'])
    parser.add_argument('case')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--dir', required=True)
    args = parser.parse_args()
    if args.action == 'generate':
        generate(args.case, args.seed, args.dir)
    else:
        raise SystemExit(0 if check(args.dir) else 1)


if __name__ == '__main__':
    main()
