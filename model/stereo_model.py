import math
from types import SimpleNamespace

ROW_LENGTH = 512
DISPARITIES = 64
LANES_PER_SLICE = 8
WINDOW = 7
WINDOW_AREA = WINDOW * WINDOW

INCOMPLETE = 0x100000
DISCARDED = 0x900000

CROSS_MASK = (1 << 19) - 1
SUM_MASK = (1 << 11) - 1
SQUARE_MASK = (1 << 19) - 1


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def unsigned_fits(value, bits):
    return 0 <= value < (1 << bits)


# reciprocal square root table, t = 64..256
ROOT_TABLE = [0] * 64 + [(math.isqrt((1 << 38) // t) + 1) >> 1 for t in range(64, 257)]


def reciprocal_square_root(value):
    if value == 0:
        return 0, 0
    exponent = (27 - (value.bit_length() - 1)) // 2
    mantissa = value << (2 * exponent)
    index = mantissa >> 20
    fraction = (mantissa >> 10) & 1023
    step = ROOT_TABLE[index] - ROOT_TABLE[index + 1]
    return ROOT_TABLE[index] - ((step * fraction) >> 10), exponent


def sign(value):
    return (value > 0) - (value < 0)


def qdiv(numerator, denominator):
    return min(32, (32 * numerator) // denominator)


def refine(samples):
    """samples holds c[-2..2] at indices 0..4, None where not available."""
    far_left, left, centre, right, far_right = samples
    if left is None or right is None:
        return 0, 0

    g0 = right - left
    h0 = right - 2 * centre + left
    assert signed_fits(g0, 23) and signed_fits(h0, 23)
    step_one = sign(g0) * qdiv(abs(g0), -h0) if h0 < 0 else 0

    if step_one > 0 and far_right is not None:
        gn = far_right - centre
        hn = far_right - 2 * right + centre
    elif step_one < 0 and far_left is not None:
        gn = centre - far_left
        hn = centre - 2 * left + far_left
    else:
        return step_one, 0

    assert signed_fits(gn - g0, 24) and signed_fits(hn - h0, 24)
    weight = abs(step_one)
    gradient = 64 * g0 + weight * (gn - g0)
    curvature = 64 * h0 + weight * (hn - h0)
    assert signed_fits(gradient, 31) and signed_fits(curvature, 31)
    step_two = sign(gradient) * qdiv(abs(gradient), -curvature) if curvature < 0 else 0
    return step_one, step_two


class Engine:
    def __init__(self, texture=0x020, confidence=0x40, trace=False):
        self.texture = texture
        self.confidence = confidence
        self.trace = trace
        self.reset_core()

    @property
    def texture(self):
        return self._texture

    @texture.setter
    def texture(self, value):
        self._texture = value & 0xFFF

    @property
    def confidence(self):
        return self._confidence

    @confidence.setter
    def confidence(self, value):
        self._confidence = value & 0xFF

    @property
    def framing_error(self):
        return self._framing_error

    def clear_framing_error(self):
        self._framing_error = False

    def reset_core(self):
        self._framing_error = False
        self.column_count = 0
        self.result_count = 0
        self.recovering = True
        self.row = 0
        self.x = 0
        self.detail = None
        self._clear_sums()
        self._clear_row()

    def _clear_sums(self):
        self.left_sum = [0] * ROW_LENGTH
        self.left_square = [0] * ROW_LENGTH
        self.right_sum = [0] * ROW_LENGTH
        self.right_square = [0] * ROW_LENGTH
        self.cross = [[0] * DISPARITIES for _ in range(ROW_LENGTH)]

    def _clear_row(self):
        self.right_new = [0] * ROW_LENGTH
        self.right_old = [0] * ROW_LENGTH
        self.right_window = [None] * ROW_LENGTH

    def _restart(self):
        self.row = 0
        self.x = 0
        self._clear_sums()
        self._clear_row()

    def _next_row(self):
        self.row = min(self.row + 1, 7)
        self.x = 0
        self._clear_row()

    def column(self, stripe_start, row_start, left_new, left_old, right_new, right_old):
        self.column_count = (self.column_count + 1) & 0xFFFFFFFF
        self.result_count = (self.result_count + 1) & 0xFFFFFFFF
        self.detail = None

        # framing
        if self.recovering:
            if not row_start:
                if stripe_start:
                    self._framing_error = True
                return DISCARDED
            self.recovering = False
            self._restart()
        elif row_start:
            if self.x != 0:
                self._framing_error = True
                self._restart()
            elif stripe_start:
                self._restart()
            else:
                self._next_row()
        elif self.x == 0 or stripe_start:
            self._framing_error = True
            self.recovering = True
            return DISCARDED

        result = self._accept(left_new, left_old, right_new, right_old)
        self.x = (self.x + 1) % ROW_LENGTH
        return result

    def _accept(self, left_new, left_old, right_new, right_old):
        x = self.x
        if self.row < 7:
            left_old = 0
            right_old = 0
        self.right_new[x] = right_new
        self.right_old[x] = right_old

        # column sums
        self.left_sum[x] = (self.left_sum[x] + left_new - left_old) & SUM_MASK
        self.left_square[x] = (self.left_square[x] + left_new * left_new - left_old * left_old) & SQUARE_MASK
        self.right_sum[x] = (self.right_sum[x] + right_new - right_old) & SUM_MASK
        self.right_square[x] = (self.right_square[x] + right_new * right_new - right_old * right_old) & SQUARE_MASK
        cross = self.cross[x]
        for d in range(min(x, DISPARITIES - 1) + 1):
            product = left_new * self.right_new[x - d] - left_old * self.right_old[x - d]
            cross[d] = (cross[d] + product) & CROSS_MASK

        if self.row < 6:
            return INCOMPLETE

        # right window ending at right column x, padded with zero left of the stripe
        first = max(0, x - WINDOW + 1)
        right_total = sum(self.right_sum[first:x + 1])
        right_square_total = sum(self.right_square[first:x + 1])
        right_variance = WINDOW_AREA * right_square_total - right_total * right_total
        assert unsigned_fits(right_variance, 28)
        self.right_window[x] = (right_total, *reciprocal_square_root(right_variance))

        if x < WINDOW - 1:
            return INCOMPLETE
        return self._decide(x)

    def _decide(self, x):
        first = x - WINDOW + 1
        left_total = sum(self.left_sum[first:x + 1])
        left_square_total = sum(self.left_square[first:x + 1])
        cross_totals = [sum(column) for column in zip(*self.cross[first:x + 1])]
        left_variance = WINDOW_AREA * left_square_total - left_total * left_total
        assert unsigned_fits(left_variance, 28)
        left_root, left_exponent = reciprocal_square_root(left_variance)

        # scores, lane d valid when x >= d + 6
        scores = [None] * DISPARITIES
        valid = [False] * DISPARITIES
        for d in range(DISPARITIES):
            right_column = x - d
            valid[d] = right_column >= WINDOW - 1
            if not valid[d] and not self.trace:
                break
            if right_column >= 0:
                right_total, right_root, right_exponent = self.right_window[right_column]
            else:
                right_total, right_root, right_exponent = 0, 0, 0
            numerator = WINDOW_AREA * cross_totals[d] - left_total * right_total
            assert signed_fits(numerator, 29)
            scores[d] = (numerator * right_root) >> (22 - right_exponent)
            assert signed_fits(scores[d], 21)

        # winner, smallest disparity on a tie
        best = 0
        for d in range(1, DISPARITIES):
            if valid[d] and scores[d] > scores[best]:
                best = d

        samples = []
        for offset in range(-2, 3):
            d = best + offset
            samples.append(scores[d] if 0 <= d < DISPARITIES and valid[d] else None)
        step_one, step_two = refine(samples)
        disparity = min(max(64 * best + step_one + step_two, 0), 4095)

        confidence = min(max((scores[best] * left_root) >> (26 - left_exponent), 0), 255)
        low_texture = left_variance < (self._texture << 8)
        low_confidence = confidence < self._confidence

        self.detail = SimpleNamespace(
            column=x, row=self.row, winner=best, step_one=step_one, step_two=step_two,
            scores=scores, valid=valid, samples=samples, left_variance=left_variance,
            confidence=confidence)
        return disparity | (confidence << 12) | (low_texture << 21) | (low_confidence << 22)
