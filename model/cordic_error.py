#!/usr/bin/env python3
# ===========================================================================
# cordic_error.py   Worst CORDIC phase error per |p| band
# ===========================================================================

import math
import sys
import time

import numpy as np

from das_model import ATAN_TABLE, PHASE_BITS, cordic

TURN = 1 << PHASE_BITS
LSB_PER_RADIAN = TURN / (2.0 * math.pi)
CHUNK_POINTS = 1 << 22

# Rings of |p|, both radii included; every integer p inside is taken
BANDS = (
    (900, 1_100),
    (1_900, 2_100),
    (3_900, 4_100),
    (7_900, 8_100),
    (16_000, 20_000),
    (32_000, 32_500),
    (64_000, 64_250),
)

LIMIT_ANGLES = 20_000_000
CROSS_CHECK_POINTS = 20_000


# ===========================================================================
# Vectoring CORDIC on arrays
# ===========================================================================

def cordic_angle(x, y):
    """cordic_angle(x, y): phase of the 16 iterations for x >= 0, before the wrap."""
    x = x.astype(np.int32)
    y = y.astype(np.int32)
    angle = np.zeros_like(x)
    direction = np.empty_like(x)
    x_shifted = np.empty_like(x)
    y_shifted = np.empty_like(x)

    for index, step in enumerate(ATAN_TABLE):
        # +1 for y >= 0, -1 for y < 0
        np.right_shift(y, 31, out=direction)
        np.bitwise_or(direction, 1, out=direction)

        np.right_shift(x, index, out=x_shifted)
        np.right_shift(y, index, out=y_shifted)
        np.multiply(x_shifted, direction, out=x_shifted)
        np.multiply(y_shifted, direction, out=y_shifted)
        x += y_shifted
        y -= x_shifted
        angle += direction * step

    return angle


def phase_error(x, y):
    """phase_error(x, y): CORDIC phase less atan2, in LSB, wrapped to half a turn."""
    phase = cordic_angle(x, y)
    exact = np.arctan2(y, x) * LSB_PER_RADIAN
    return (phase - exact + TURN / 2) % TURN - TURN / 2


# ===========================================================================
# Bands
# ===========================================================================

def ring_columns(low, high):
    """ring_columns(low, high): (x, y_min, y_max) for x >= 0, y >= 0, low <= |p| <= high."""
    for x in range(high + 1):
        room = high * high - x * x
        y_max = math.isqrt(room)
        floor = low * low - x * x
        y_min = 0 if floor <= 0 else math.isqrt(floor - 1) + 1
        if y_min <= y_max:
            yield x, y_min, y_max


def band_error(low, high):
    """band_error(low, high): (lowest error, highest error, points) over the ring."""
    lowest = math.inf
    highest = -math.inf
    points = 0
    x_parts = []
    y_parts = []
    pending = 0

    def flush():
        nonlocal lowest, highest, points, x_parts, y_parts, pending
        x = np.concatenate(x_parts)
        y = np.concatenate(y_parts)
        error = phase_error(x, y)
        lowest = min(lowest, float(error.min()))
        highest = max(highest, float(error.max()))
        points += len(x)
        x_parts, y_parts, pending = [], [], 0

    # pr < 0 is turned by half a turn before the iterations, which maps it
    # exactly onto -p with -pr > 0, so the half plane pr >= 0 covers all p.
    for x, y_min, y_max in ring_columns(low, high):
        upper = np.arange(y_min, y_max + 1, dtype=np.int32)
        column = np.concatenate((upper, -upper[upper > 0]))
        x_parts.append(np.full(column.shape, x, dtype=np.int32))
        y_parts.append(column)
        pending += len(column)
        if pending >= CHUNK_POINTS:
            flush()
    if pending:
        flush()

    return lowest, highest, points


def limit_error():
    """limit_error(): error range for large |p|, iterating on the exact angle."""
    exact_steps = [math.atan(2.0 ** -index) * LSB_PER_RADIAN for index in range(len(ATAN_TABLE))]
    angle = np.linspace(-TURN / 4, TURN / 4, LIMIT_ANGLES)
    residual = angle.copy()
    phase = np.zeros_like(angle)

    for step, exact_step in zip(ATAN_TABLE, exact_steps):
        direction = np.where(residual >= 0, 1.0, -1.0)
        phase += direction * step
        residual -= direction * exact_step

    error = phase - angle
    rounding = sum(abs(step - exact_step) for step, exact_step in zip(ATAN_TABLE, exact_steps))
    return float(error.min()), float(error.max()), rounding


# ===========================================================================
# Main
# ===========================================================================

def cross_check():
    """cross_check(): the array CORDIC must equal the model's cordic() bit for bit."""
    generator = np.random.default_rng(1)
    x = generator.integers(0, 1 << 22, CROSS_CHECK_POINTS)
    y = generator.integers(-(1 << 22), 1 << 22, CROSS_CHECK_POINTS)
    scale = generator.integers(0, 14, CROSS_CHECK_POINTS)
    x >>= scale
    y >>= scale
    phase = cordic_angle(x, y) % TURN
    for k in range(CROSS_CHECK_POINTS):
        expected = cordic(int(x[k]), int(y[k]))
        if phase[k] != expected:
            print(f"array CORDIC gives {phase[k]} for p = ({x[k]}, {y[k]}), the model {expected}")
            return False
    return True


def main():
    if not cross_check():
        print("cordic_error: FAILED, array CORDIC differs from the model")
        return 1

    start = time.time()
    print("Phase error of the CORDIC against atan2, LSB of 65,536 per turn")
    print()
    print(f"{'|p| from':>10}  {'to':>8}  {'points':>13}  {'lowest':>8}  {'highest':>8}")
    for low, high in BANDS:
        lowest, highest, points = band_error(low, high)
        print(f"{low:>10,}  {high:>8,}  {points:>13,}  {lowest:>+8.2f}  {highest:>+8.2f}")

    lowest, highest, rounding = limit_error()
    print(f"{'limit':>10}  {'':>8}  {'':>13}  {lowest:>+8.2f}  {highest:>+8.2f}")
    print()
    print(f"angle table rounding, summed over all entries: {rounding:.2f} LSB")
    print(f"time {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
