#!/usr/bin/env python3
# ===========================================================================
# das_model.py   Bit-exact reference model of lane and chip
# ===========================================================================

import argparse
import sys
from collections import namedtuple

# ===========================================================================
# Constants
# ===========================================================================

ATAN_TABLE   = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
LFSR_TAPS    = 0x80200003
LANES        = 4
LANE_DEPTH   = 1024
MAX_GATES    = 4096
MAX_GAUGE    = 32
SAMPLE_BITS  = 12
VECTOR_BITS  = 10
CORDIC_BITS  = 26
PHASE_BITS   = 16
HISTORY_BITS = 24
OUTPUT_BITS  = 16
VECTOR_LIMIT = 1 << (VECTOR_BITS - 1)

Gate = namedtuple("Gate", "first start last alpha addr xi xq yi yq")
Gate.__doc__ = """One gate offered to a lane: flags, cfg_alpha, lane address, sample."""

LaneResult = namedtuple("LaneResult", "start last addr phase")
LaneResult.__doc__ = """One lane result: flags and address passed through, phase = H_new (24-bit unsigned)."""

LaneWord = namedtuple("LaneWord", "J v H")
LaneWord.__doc__ = """Stored state of one lane address: J = (Jxx, Jyy, Jxr, Jxi), v = (v1r, v1i, v2r, v2i), H."""


# ===========================================================================
# Integer arithmetic
# ===========================================================================

def to_signed(value, bits):
    """to_signed(value, bits): reduce value mod 2**bits and read it as two's complement."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    """saturate(value, bits): clamp value to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def check_range(value, bits, name):
    if value != to_signed(value, bits):
        raise OverflowError(f"{name} = {value} does not fit in {bits} bits")


def round_half_even(c, sh):
    """round_half_even(c, sh): c / 2**sh rounded to nearest, ties to even, for sh > 0."""
    quotient = c >> sh
    remainder = c - (quotient << sh)
    half = 1 << (sh - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_floor(c, sh):
    """round_floor(c, sh): c >>> sh, kept only to compare against round_half_even."""
    return c >> sh


# ===========================================================================
# Lane arithmetic
# ===========================================================================

def lfsr_next(lfsr):
    """lfsr_next(lfsr): one step of the lane's 32-bit Galois LFSR."""
    return (lfsr >> 1) ^ (LFSR_TAPS if lfsr & 1 else 0)


def coherency(xi, xq, yi, yq):
    """coherency(xi, xq, yi, yq): instantaneous S = (Sxx, Syy, Sxr, Sxi), each floor-shifted by 9."""
    return ((xi * xi + xq * xq) >> 9,
            (yi * yi + yq * yq) >> 9,
            (xi * yi + xq * yq) >> 9,
            (xq * yi - xi * yq) >> 9)


def average(J, S, alpha, lfsr):
    """average(J, S, alpha, lfsr): dithered update T + ((S_T - T + r) >>> alpha) of the four terms."""
    mask = (1 << alpha) - 1
    result = []
    for k, (term, target) in enumerate(zip(J, S)):
        dither = (lfsr >> (8 * k)) & mask
        result.append(term + ((target - term + dither) >> alpha))
    return tuple(result)


def power_step(J, v):
    """power_step(J, v): u = J v with Jyx = conj(Jxy), returned as (u1r, u1i, u2r, u2i)."""
    jxx, jyy, jxr, jxi = J
    v1r, v1i, v2r, v2i = v
    return (jxx * v1r + jxr * v2r - jxi * v2i,
            jxx * v1i + jxr * v2i + jxi * v2r,
            jxr * v1r + jxi * v1i + jyy * v2r,
            jxr * v1i - jxi * v1r + jyy * v2i)


def unit_vector(J):
    """unit_vector(J): reload vector on the larger diagonal term, (511,0,0,0) when Jxx >= Jyy."""
    if J[0] >= J[1]:
        return (VECTOR_LIMIT - 1, 0, 0, 0)
    return (0, 0, VECTOR_LIMIT - 1, 0)


def normalize(u, J, rounding=round_half_even, events=None):
    """normalize(u, J): common-shift normalization of u to 10 bits, or the unit vector when M = 0."""
    magnitude = max(c if c >= 0 else ~c for c in u)
    if magnitude == 0:
        _count(events, "reload_zero_u")
        _count(events, "reload_to_y" if J[0] < J[1] else "reload_to_x")
        return unit_vector(J)

    sh = magnitude.bit_length() - (VECTOR_BITS - 1)
    if sh <= 0:
        _count(events, "shift_exact")
        return tuple(c << -sh for c in u)

    _count(events, "shift_round")
    if events is not None:
        half = 1 << (sh - 1)
        if any((c & ((1 << sh) - 1)) == half for c in u):
            events["round_tie"] += 1
    v = tuple(rounding(c, sh) for c in u)
    if VECTOR_LIMIT in v:
        _count(events, "renormalize")
        v = tuple(rounding(c, sh + 1) for c in u)
    return v


def project(v, xi, xq, yi, yq):
    """project(v, sample): p = conj(v1) sx + conj(v2) sy as (pr, pi)."""
    v1r, v1i, v2r, v2i = v
    pr = v1r * xi + v1i * xq + v2r * yi + v2i * yq
    pi = v1r * xq - v1i * xi + v2r * yq - v2i * yi
    return pr, pi


def cordic(pr, pi, events=None):
    """cordic(pr, pi): vectoring CORDIC, 16 iterations, phase 0..65535 (65,536 per turn)."""
    if pr < 0:
        _count(events, "pr_negative")
        x, y, z = -pr, -pi, 1 << (PHASE_BITS - 1)
    else:
        x, y, z = pr, pi, 0
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        check_range(x, CORDIC_BITS, "cordic x")
        check_range(y, CORDIC_BITS, "cordic y")
    return z & ((1 << PHASE_BITS) - 1)


def unwrap(H, phase):
    """unwrap(H, phase): H + shortest signed 16-bit step to phase, mod 2**24."""
    step = to_signed(phase - H, PHASE_BITS)
    return (H + step) & ((1 << HISTORY_BITS) - 1)


def seed_history(phase):
    """seed_history(phase): first-pulse H, the phase sign-extended to 24 bits."""
    return to_signed(phase, PHASE_BITS) & ((1 << HISTORY_BITS) - 1)


def _count(events, name):
    if events is not None:
        events[name] += 1


# ===========================================================================
# Lane
# ===========================================================================

class LaneState:
    """LaneState: lfsr and the per-address words (J, v, H) of one das_lane."""

    def __init__(self, rounding=round_half_even):
        self.rounding = rounding
        self.memory = {}
        self.reset()

    def reset(self):
        """reset(): lfsr back to 1; the SRAM words survive, as in the lane."""
        self.lfsr = 1


def lane_process(state, gate, events=None):
    """lane_process(state, gate) -> LaneResult: one accepted gate, state updated in place."""
    for value in (gate.xi, gate.xq, gate.yi, gate.yq):
        check_range(value, SAMPLE_BITS, "sample")
    if not 0 <= gate.addr < LANE_DEPTH or not 0 <= gate.alpha < 8:
        raise ValueError(f"bad gate {gate}")

    S = coherency(gate.xi, gate.xq, gate.yi, gate.yq)

    # State update
    if gate.first:
        _count(events, "first")
        J = S
        v = unit_vector(J)
        if events is not None and J[0] < J[1]:
            events["first_to_y"] += 1
    else:
        word = state.memory.get(gate.addr)
        if word is None:
            raise RuntimeError(f"address {gate.addr} read before it was seeded")
        J = average(word.J, S, gate.alpha, state.lfsr)
        u = power_step(J, word.v)
        for c in u:
            check_range(c, CORDIC_BITS, "u")
        v = normalize(u, J, state.rounding, events)
    for c in v:
        check_range(c, VECTOR_BITS, "v")

    # Phase and history
    pr, pi = project(v, gate.xi, gate.xq, gate.yi, gate.yq)
    check_range(pr, 24, "pr")
    check_range(pi, 24, "pi")
    if events is not None:
        if pr == 0 and pi == 0:
            events["p_zero"] += 1
        elif pi == 0 and pr < 0:
            events["p_negative_real"] += 1
    phase = cordic(pr, pi, events)

    if gate.first:
        H = seed_history(phase)
    else:
        previous = state.memory[gate.addr].H
        H = unwrap(previous, phase)
        if events is not None:
            step = to_signed(phase - previous, PHASE_BITS)
            if abs(step) >= 1 << 14:
                events["step_over_quarter_turn"] += 1
            if step == -(1 << 15):
                events["step_half_turn"] += 1
            if (previous + step) >> HISTORY_BITS or previous + step < 0:
                events["history_wrap"] += 1

    state.memory[gate.addr] = LaneWord(J, v, H)
    state.lfsr = lfsr_next(state.lfsr)
    return LaneResult(gate.start, gate.last, gate.addr, H)


def lane_run(gates, events=None, rounding=round_half_even):
    """lane_run(gates) -> [LaneResult]: a gate sequence on a lane fresh from reset (lfsr = 1)."""
    state = LaneState(rounding)
    return [lane_process(state, gate, events) for gate in gates]


# ===========================================================================
# Chip
# ===========================================================================

PulseConfig = namedtuple("PulseConfig", "pulse_period gate_delay gate_count gauge alpha clear")
PulseConfig.__doc__ = """Per-pulse register values, and clear = CONTROL.clear written before this pulse."""


def gauge_difference(history, g, gauge):
    """gauge_difference(history, g, gauge): D of gate g, 4,096 per turn, saturated to 16 bits."""
    if g < gauge:
        return 0
    diff = to_signed(history[g] - history[g - gauge], HISTORY_BITS)
    return saturate((diff + 8) >> 4, OUTPUT_BITS)


class Chip:
    """Chip: four lanes, the distributor's seeded count, reorder and gauge of orbit_das."""

    def __init__(self):
        self.lanes = [LaneState() for _ in range(LANES)]
        self.seeded = 0

    def reset(self):
        """reset(): core soft reset or rst_n; lfsr = 1 and seeded = 0, SRAM words kept."""
        for lane in self.lanes:
            lane.reset()
        self.seeded = 0

    def pulse(self, config, samples, events=None):
        """pulse(config, samples) -> [D]: one pulse, samples[g] = (xi, xq, yi, yq)."""
        count = config.gate_count
        if not 1 <= count <= MAX_GATES or not 1 <= config.gauge <= MAX_GAUGE:
            raise ValueError(f"bad configuration {config}")
        if len(samples) != count:
            raise ValueError("sample count differs from gate count")
        if config.clear:
            self.seeded = 0

        history = []
        for g, sample in enumerate(samples):
            first = g >= self.seeded
            if g == self.seeded:
                self.seeded = g + 1
            gate = Gate(int(first), int(g == 0), int(g == count - 1),
                        config.alpha, g // LANES, *sample)
            result = lane_process(self.lanes[g % LANES], gate, events)
            history.append(result.phase)

        output = [gauge_difference(history, g, config.gauge) for g in range(count)]
        if events is not None:
            events["d_saturated"] += sum(abs(d) >= (1 << 15) - 1 for d in output)
        return output


def chip_run(configs, pulses, events=None):
    """chip_run(configs, pulses) -> [[D]]: expected words per pulse, from a chip fresh out of reset."""
    chip = Chip()
    return [chip.pulse(config, samples, events) for config, samples in zip(configs, pulses)]


# ===========================================================================
# Record packing
# ===========================================================================

def pack_lane_input(gate):
    """pack_lane_input(gate): 64-bit {first, start, last, alpha[2:0], addr[9:0], xi, xq, yi, yq}."""
    word = (gate.first << 63) | (gate.start << 62) | (gate.last << 61)
    word |= gate.alpha << 58
    word |= gate.addr << 48
    return word | pack_sample(gate.xi, gate.xq, gate.yi, gate.yq)


def pack_lane_output(result):
    """pack_lane_output(result): 36-bit {start, last, addr[9:0], phase[23:0]}."""
    return (result.start << 35) | (result.last << 34) | (result.addr << 24) | result.phase


def pack_sample(xi, xq, yi, yq):
    """pack_sample(xi, xq, yi, yq): 48-bit {xi, xq, yi, yq}, 12 bits each."""
    mask = (1 << SAMPLE_BITS) - 1
    return ((xi & mask) << 36) | ((xq & mask) << 24) | ((yi & mask) << 12) | (yq & mask)


def pack_config(config):
    """pack_config(config): 64-bit {PULSE_PERIOD, GATE_DELAY, GATE_COUNT, GAUGE, ALPHA, clear}."""
    return ((config.pulse_period << 48) | (config.gate_delay << 32) | (config.gate_count << 16)
            | (config.gauge << 8) | (config.alpha << 4) | int(config.clear))


# ===========================================================================
# Self-test
# ===========================================================================

def selftest():
    """selftest(): hand-computed checks of the arithmetic; returns the number of failures."""
    failures = 0

    def expect(name, value, low, high=None):
        nonlocal failures
        high = low if high is None else high
        good = low <= value <= high
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} {name:42s} {value}")

    # CORDIC
    # cordic(1000, 0) comes out 12 LSB high. The shifted x is 0 in the last
    # iterations, and y = 0 then takes the positive branch every time.
    expect("cordic(1000, 0)", cordic(1000, 0), 12)
    expect("cordic(0, 1000)", cordic(0, 1000), 16392)
    expect("cordic(-1000, 0)", cordic(-1000, 0), 32780)
    expect("cordic(65536, 0)", cordic(1 << 16, 0), 0)
    expect("cordic(0, 65536)", cordic(0, 1 << 16), 16384)
    expect("cordic(-65536, 0)", cordic(-(1 << 16), 0), 32768)
    expect("cordic(0, -65536)", cordic(0, -(1 << 16)), 49152)
    expect("cordic(65536, 65536)", cordic(1 << 16, 1 << 16), 8190, 8194)
    expect("cordic(-4194304, 0)", cordic(-(1 << 22), 0), 32768)
    expect("cordic(0, 0)", cordic(0, 0), sum(ATAN_TABLE))

    # Unwrap
    expect("unwrap(0x00FFF0, 16)", unwrap(0x00FFF0, 16), 0x010010)
    expect("unwrap(0, 65530)", unwrap(0, 65530), 0xFFFFFA)
    expect("unwrap(0xFFFFFA, 6)", unwrap(0xFFFFFA, 6), 0x000006)
    expect("unwrap(0x123456, 0xB455)", unwrap(0x123456, 0xB455), 0x12B455)
    expect("unwrap(0x123456, 0xB456)", unwrap(0x123456, 0xB456), 0x11B456)
    expect("seed_history(0x8000)", seed_history(0x8000), 0xFF8000)
    expect("seed_history(0x7FFF)", seed_history(0x7FFF), 0x007FFF)

    # Gauge difference
    expect("D of +8 turns", gauge_difference([0, 8 << 16], 1, 1), 32767)
    expect("D of -8 turns", gauge_difference([8 << 16, 0], 1, 1), -32768)
    expect("D of 0x7FFFFF", gauge_difference([0, 0x7FFFFF], 1, 1), 32767)
    expect("D of -0x800000", gauge_difference([0x800000, 0], 1, 1), -32768)
    expect("D of +8", gauge_difference([0, 8], 1, 1), 1)
    expect("D of +7", gauge_difference([0, 7], 1, 1), 0)
    expect("D of -8", gauge_difference([8, 0], 1, 1), 0)
    expect("D of -9", gauge_difference([9, 0], 1, 1), -1)
    expect("D across 2**24", gauge_difference([0xFFFFF0, 0x000010], 1, 1), 2)
    expect("D below gauge", gauge_difference([0, 1 << 20], 1, 2), 0)

    # Rounding and normalization
    expect("round_half_even(3, 1)", round_half_even(3, 1), 2)
    expect("round_half_even(5, 1)", round_half_even(5, 1), 2)
    expect("round_half_even(-3, 1)", round_half_even(-3, 1), -2)
    expect("round_half_even(-5, 1)", round_half_even(-5, 1), -2)
    expect("round_half_even(-6, 2)", round_half_even(-6, 2), -2)
    expect("normalize max = 1023", normalize((1023, 0, 0, 0), (0,) * 4)[0], 256)
    expect("normalize max = 1022", normalize((1022, 0, 0, 0), (0,) * 4)[0], 511)
    expect("normalize min = -1024", normalize((-1024, 0, 0, 0), (0,) * 4)[0], -512)
    expect("normalize exact", normalize((3, -4, 0, 0), (0,) * 4)[1], -512)
    expect("normalize all -1", normalize((-1,) * 4, (0, 1, 0, 0))[2], 511)

    # LFSR and dithered average
    expect("lfsr after 1", lfsr_next(1), 0x80200003)
    expect("average alpha 0", average((5, 5, 5, 5), (9, 1, -3, 0), 0, 0xFFFFFFFF)[2], -3)
    expect("average alpha 4, r = 15", average((0, 0, 0, 0), (1, 0, 0, 0), 4, 0x0F)[0], 1)
    expect("average alpha 4, r = 14", average((0, 0, 0, 0), (1, 0, 0, 0), 4, 0x0E)[0], 0)

    # Lane first pulse
    state = LaneState()
    result = lane_process(state, Gate(1, 1, 0, 4, 7, 0, 1000, 0, 0))
    expect("lane first pulse, sx = j1000", result.phase, 0x003FFE, 0x004002)
    expect("lane lfsr advanced", state.lfsr, 0x80200003)

    print("selftest", "passed" if failures == 0 else f"FAILED ({failures})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Orbit-DAS reference model")
    parser.add_argument("--selftest", action="store_true", help="run the arithmetic checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 1 if selftest() else 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
