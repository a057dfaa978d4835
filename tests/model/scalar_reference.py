# Scalar arithmetic written from the formulas

from functools import lru_cache


def clamp(value, low, high):
    return min(max(value, low), high)


def clamp3(value):
    return clamp(value, 0, 1023)


def sat12(value):
    return clamp(value, -2048, 2047)


def rounded(taps, samples):
    return (sum(tap * sample for tap, sample in zip(taps, samples)) + 32) >> 6


class Scalar:
    def __init__(self, frame, config):
        self.frame = [[int(v) for v in line] for line in frame]
        self.height = len(self.frame)
        self.coef = config.coef
        self.down = config.down
        self.passes = config.passes
        self.strength = config.strength
        self.horizontal = lru_cache(maxsize=None)(self._horizontal)
        self.sample = lru_cache(maxsize=None)(self._sample)

    def pixel(self, y, x):
        return self.frame[clamp(y, 0, self.height - 1)][x]

    def _horizontal(self, y, xb, p):
        return clamp3(rounded(self.coef[p], [self.pixel(y, xb - 1 + t) for t in range(4)]))

    # S(Y, X), with the tap lines first held to a window when one is given
    def _sample(self, y, x, window=None):
        yb, q = divmod(y, 4)
        xb, p = divmod(x, 4)
        lines = [yb - 1 + t for t in range(4)]
        if window:
            lines = [clamp(line, window[0], window[1]) for line in lines]
        return clamp3(rounded(self.coef[q], [self.horizontal(line, xb, p) for line in lines]))

    def source(self, r, c):
        return [[self.pixel(4 * r + i, 16 + 4 * c + j) for j in range(4)] for i in range(4)]

    def search(self, r, c):
        source = self.source(r, c)
        scored = []
        for n in range(768):
            pair, o = divmod(n, 48)
            p, q = divmod(pair, 4)
            iv = o // 16 - 1
            ih = o % 16 - 8
            sad = 0
            for i in range(4):
                for j in range(4):
                    candidate = self.sample(4 * (4 * r + i + iv) + q, 4 * (16 + 4 * c + j + ih) + p)
                    sad += abs(candidate - source[i][j])
            excluded = ((iv == 0 or (iv == -1 and q > 0))
                        and (ih == 0 or (ih == -1 and p > 0)))
            if not excluded:
                scored.append((sad, n, 4 * iv + q, 4 * ih + p))
        scored.sort()
        (s1, n1, dv1, dh1), (s2, n2, dv2, dh2) = scored[0], scored[1]
        total = s1 + s2
        w1 = 32 if total == 0 else (64 * s2 + (total >> 1)) // total
        return dict(s1=s1, s2=s2, n1=n1, n2=n2, dv1=dv1, dh1=dh1, dv2=dv2, dh2=dh2,
                    w1=w1, w2=64 - w1)

    def fuse(self, r, c, match):
        window = (4 * r - 2, 4 * r + 6)
        estimate = []
        for u in range(8):
            row = []
            for v in range(8):
                y0 = 4 * (4 * r) + 2 * u - 1
                x0 = 4 * (16 + 4 * c) + 2 * v - 1
                plain = self.sample(y0, x0)
                first = self.sample(y0 + match["dv1"], x0 + match["dh1"], window)
                second = self.sample(y0 + match["dv2"], x0 + match["dh2"], window)
                blended = (match["w1"] * first + match["w2"] * second + 32) >> 6
                row.append((plain * (64 - self.strength) + blended * self.strength + 32) >> 6)
            estimate.append(row)
        return estimate

    def refine(self, estimate, source):
        d = self.down
        c1, c3 = self.coef[1], self.coef[3]
        estimate = [row[:] for row in estimate]
        for _ in range(self.passes):
            half = [[clamp3(rounded(d, [estimate[u][clamp(2 * j - 1 + t, 0, 7)] for t in range(4)]))
                     for j in range(4)] for u in range(8)]
            low = [[clamp3(rounded(d, [half[clamp(2 * i - 1 + t, 0, 7)][j] for t in range(4)]))
                    for j in range(4)] for i in range(4)]
            residual = [[sat12(source[i][j] - low[i][j]) for j in range(4)] for i in range(4)]
            wide = [[0] * 8 for _ in range(4)]
            for i in range(4):
                for j in range(4):
                    wide[i][2 * j] = sat12(rounded(c3, [residual[i][clamp(j - 2 + t, 0, 3)] for t in range(4)]))
                    wide[i][2 * j + 1] = sat12(rounded(c1, [residual[i][clamp(j - 1 + t, 0, 3)] for t in range(4)]))
            up = [[0] * 8 for _ in range(8)]
            for i in range(4):
                for v in range(8):
                    up[2 * i][v] = sat12(rounded(c3, [wide[clamp(i - 2 + t, 0, 3)][v] for t in range(4)]))
                    up[2 * i + 1][v] = sat12(rounded(c1, [wide[clamp(i - 1 + t, 0, 3)][v] for t in range(4)]))
            estimate = [[clamp3(estimate[u][v] + up[u][v]) for v in range(8)] for u in range(8)]
        return estimate

    def block(self, r, c):
        match = self.search(r, c)
        first = self.fuse(r, c, match)
        return match, first, self.refine(first, self.source(r, c))
