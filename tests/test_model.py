#!/usr/bin/env python3
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)
from stereo_model import (Engine, ROOT_TABLE, ROW_LENGTH, INCOMPLETE, DISCARDED,
                          reciprocal_square_root, refine)
from gen_cases import texture, sample, clamp


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def shifted_stripe(rows, disparity, seed, smooth):
    rng = random.Random(seed)
    if smooth:
        base = texture(rng, rows + 7, ROW_LENGTH + 80)
    else:
        base = [[rng.randint(0, 255) for _ in range(ROW_LENGTH + 80)] for _ in range(rows + 7)]
    columns = []
    for y in range(rows):
        for x in range(ROW_LENGTH):
            new, old = base[y + 7], base[y]
            columns.append((y == 0 and x == 0, x == 0, clamp(new[x]), clamp(old[x]),
                            clamp(sample(new, x + disparity)), clamp(sample(old, x + disparity))))
    return columns


def check_reciprocal_square_root():
    assert ROOT_TABLE[64] == 32768 and ROOT_TABLE[256] == 16384
    assert all(0 <= ROOT_TABLE[t] - ROOT_TABLE[t + 1] < 256 for t in range(64, 256))
    assert reciprocal_square_root(0) == (0, 0)

    rng = random.Random(7)
    values = [1, 2, 3, (1 << 28) - 1] + [rng.randrange(1 << bits, 1 << (bits + 1)) for bits in range(28)
                                           for _ in range(200)]
    worst = 0.0
    for value in values:
        root, exponent = reciprocal_square_root(value)
        assert 0 < root < (1 << 16) and 0 <= exponent <= 13
        worst = max(worst, abs(root * 2.0 ** (exponent - 28) * math.sqrt(value) - 1))
    assert worst < 2 ** -12, f"relative error {worst:.2e}"


def check_refine():
    assert refine([None, 100, 200, 150, None]) == (10, 0)
    assert refine([0, 100, 200, 150, 20]) == (10, 3)
    assert refine([20, 150, 200, 100, 0]) == (-10, -3)
    assert refine([None, None, 200, 150, 20]) == (0, 0)
    assert refine([None, 199, 200, 0, 0]) == (-31, 0)
    assert refine([None, 200, 200, 0, 0]) == (-32, 0)


def check_integer_shift():
    engine = Engine()
    checked = 0
    for column in shifted_stripe(8, 17, 11, smooth=False):
        result = engine.column(*column)
        if engine.detail is not None and engine.detail.column >= 17 + 6:
            assert engine.detail.winner == 17, f"winner {engine.detail.winner} at {engine.detail.column}"
            assert abs((result & 0xFFF) - 17 * 64) <= 32 and result >> 12 & 0xFF == 255
            checked += 1
    assert checked == 2 * (ROW_LENGTH - 23)


def check_fractional_shift():
    engine = Engine()
    errors = []
    for column in shifted_stripe(8, 10.3, 12, smooth=True):
        result = engine.column(*column)
        if engine.detail is not None and engine.detail.column >= 20:
            errors.append(abs((result & 0xFFF) / 64 - 10.3))
    errors.sort()
    assert errors[len(errors) // 2] < 0.1, f"median error {errors[len(errors) // 2]:.3f}"
    assert errors[int(len(errors) * 0.95)] < 0.3


def check_direct_windows():
    # window sums taken straight from the pixels, against the running column sums
    rows = 10
    columns = shifted_stripe(rows, 23.6, 13, smooth=True)
    left = [[column[2] for column in columns[y * ROW_LENGTH:(y + 1) * ROW_LENGTH]] for y in range(rows)]
    right = [[column[4] for column in columns[y * ROW_LENGTH:(y + 1) * ROW_LENGTH]] for y in range(rows)]

    def window(image, y, x):
        return [image[j][i] if i >= 0 else 0 for j in range(y - 6, y + 1) for i in range(x - 6, x + 1)]

    engine = Engine(trace=True)
    checked = 0
    for index, column in enumerate(columns):
        engine.column(*column)
        y, x = divmod(index, ROW_LENGTH)
        if y < 6 or x < 6 or x % 5:
            continue
        pixels_left = window(left, y, x)
        sum_left = sum(pixels_left)
        variance_left = 49 * sum(p * p for p in pixels_left) - sum_left * sum_left
        assert engine.detail.left_variance == variance_left
        for d in range(64):
            pixels_right = window(right, y, x - d)
            sum_right = sum(pixels_right)
            variance_right = 49 * sum(p * p for p in pixels_right) - sum_right * sum_right
            numerator = 49 * sum(a * b for a, b in zip(pixels_left, pixels_right)) - sum_left * sum_right
            root, exponent = reciprocal_square_root(variance_right)
            assert engine.detail.scores[d] == (numerator * root) >> (22 - exponent), f"lane {d} at {x}, row {y}"
            assert engine.detail.valid[d] == (x >= d + 6)
        checked += 1
    assert checked > 300


def check_framing():
    engine = Engine()
    assert engine.column(False, False, 1, 0, 1, 0) == DISCARDED
    assert not engine.framing_error

    # early row start restarts with its own column
    assert engine.column(True, True, 1, 0, 1, 0) == INCOMPLETE
    for _ in range(9):
        engine.column(False, False, 1, 0, 1, 0)
    assert engine.column(False, True, 1, 0, 1, 0) == INCOMPLETE
    assert engine.framing_error and engine.x == 1 and engine.row == 0

    # missing row start after column 511
    for _ in range(ROW_LENGTH - 1):
        engine.column(False, False, 1, 0, 1, 0)
    engine.clear_framing_error()
    assert engine.column(False, False, 1, 0, 1, 0) == DISCARDED
    assert engine.framing_error
    assert engine.column(True, False, 1, 0, 1, 0) == DISCARDED
    assert engine.column(False, True, 1, 0, 1, 0) == INCOMPLETE

    # stripe start without a row start
    engine.clear_framing_error()
    assert engine.column(True, False, 1, 0, 1, 0) == DISCARDED
    assert engine.framing_error

    # core reset recovers without the framing bit
    engine.reset_core()
    assert engine.column(False, True, 1, 0, 1, 0) == INCOMPLETE
    engine.reset_core()
    assert engine.column(False, False, 1, 0, 1, 0) == DISCARDED
    assert not engine.framing_error and engine.column_count == 1

    # a stripe start without a row start is an error during recovery too
    assert engine.column(True, False, 1, 0, 1, 0) == DISCARDED
    assert engine.framing_error


def check_cases():
    folder = os.path.join(HERE, "cases")
    # bad_metrics holds bad inputs for the own scripts, not bench cases
    names = sorted(name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)) and name != "bad_metrics")
    assert names, "no cases"
    for name in names:
        path = os.path.join(folder, name)
        columns = read_hex(os.path.join(path, "columns.hex"))
        expected = read_hex(os.path.join(path, "results.hex"))
        count, reset_after, texture_threshold, confidence_threshold = read_hex(os.path.join(path, "meta.hex"))
        assert count == len(columns) == len(expected), f"{name}: counts {count} {len(columns)} {len(expected)}"

        engine = Engine(texture_threshold, confidence_threshold)
        for index, word in enumerate(columns):
            result = engine.column(word >> 33 & 1, word >> 32 & 1, word >> 24 & 0xFF, word >> 16 & 0xFF,
                                   word >> 8 & 0xFF, word & 0xFF)
            assert result == expected[index], f"{name}: column {index} gives {result:06x}, file has {expected[index]:06x}"
            if index == reset_after:
                engine.reset_core()


CHECKS = [check_reciprocal_square_root, check_refine, check_direct_windows, check_integer_shift,
          check_fractional_shift, check_framing, check_cases]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"pass  {check.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {check.__name__}: {type(error).__name__} {error}")
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
