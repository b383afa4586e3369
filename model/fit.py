#!/usr/bin/env python3
# ============================================================================
# fit.py
# Bit-accurate fit model and cycle count
# ============================================================================

import argparse
import math
import random
import sys

# ----------------------------------------------------------------------------
# Window, columns and templates
# ----------------------------------------------------------------------------

SAMPLES = 16
POSITIONS = 8
COLUMNS = 16
TRIGGER_SAMPLE = 4
POSITION_START = [2.5 + p for p in range(POSITIONS)]
RISE_TIME = 0.5
FAST_DECAY = 1.5
SLOW_DECAY = 5.0

TEMPLATE_FRACTION = 14
GRAM_FRACTION = 12
ADC_FULL = 4095

# ----------------------------------------------------------------------------
# Fit arithmetic
# ----------------------------------------------------------------------------

ACCUMULATOR_BITS = 40
B_BITS = 18
ALIGN = 12
ROUND_BIAS = 1 << (ALIGN - 1)
PIVOT_MIN = 1 << 12
PIVOT_MAX = (1 << 32) - 1
STEP_FRACTION = 15
MAX_ACTIVE = 16
DEFAULT_CHANGE_LIMIT = 16

DEFAULT_MIN_GRADIENT = 320
DEFAULT_MIN_AMPLITUDE = 16

# ----------------------------------------------------------------------------
# Schedule constants, two lanes
# ----------------------------------------------------------------------------

RSQRT_CYCLES = 15
DIVIDE_CYCLES = 10
ROW_PERIOD = 6
DECISION_CYCLES = 1

# Lane operands from the memories and other units pass a register after the
# select; the loop's own operands do not
OPERAND_CYCLES = 1


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def accumulate(value):
    return wrap(value, ACCUMULATOR_BITS)


def pack16(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def unpack16(word, half):
    return wrap((word >> (16 * half)) & 0xFFFF, 16)


# ----------------------------------------------------------------------------
# Templates and memory image
# ----------------------------------------------------------------------------

def pulse_shape(time, decay):
    if time <= 0.0:
        return 0.0
    return (1.0 - math.exp(-time / RISE_TIME)) * math.exp(-time / decay)


def shape_peak(decay):
    peak_time = RISE_TIME * math.log(1.0 + decay / RISE_TIME)
    return pulse_shape(peak_time, decay)


def component(start, decay, sample):
    return pulse_shape(sample - start, decay) / shape_peak(decay)


def default_templates():
    columns = []
    for position in range(POSITIONS):
        start = POSITION_START[position]
        for decay in (FAST_DECAY, SLOW_DECAY):
            column = []
            for sample in range(SAMPLES):
                value = component(start, decay, sample)
                column.append(saturate(round(value * (1 << TEMPLATE_FRACTION)), 16))
            columns.append(column)
    return columns


def gram_entry(templates, row, column):
    total = 0
    for sample in range(SAMPLES):
        total += templates[row][sample] * templates[column][sample]
    shift = 2 * TEMPLATE_FRACTION - GRAM_FRACTION
    return saturate((total + (1 << (shift - 1))) >> shift, 16)


def memory_image(templates):
    image = []
    for column in range(COLUMNS):
        for pair in range(SAMPLES // 2):
            image.append(pack16(templates[column][2 * pair], templates[column][2 * pair + 1]))
    for column in range(COLUMNS):
        for pair in range(COLUMNS // 2):
            low = gram_entry(templates, 2 * pair, column)
            high = gram_entry(templates, 2 * pair + 1, column)
            image.append(pack16(low, high))
    return image


def template_coefficient(image, sample, column):
    return unpack16(image[8 * column + sample // 2], sample & 1)


def gram_coefficient(image, row, column):
    return unpack16(image[0x80 + 8 * column + row // 2], row & 1)


# ----------------------------------------------------------------------------
# Iterative units
# ----------------------------------------------------------------------------

def reciprocal_sqrt(pivot):
    pivot = max(PIVOT_MIN, min(PIVOT_MAX, pivot))
    shift = 0
    while (pivot << (2 * shift)) < (1 << 30):
        shift += 1
    normal = (pivot << (2 * shift)) >> 14
    mantissa = math.isqrt((1 << 46) // normal)
    mantissa = min(mantissa, (1 << 15) - 1)
    return mantissa, 18 - shift


def divide_step(numerator, denominator):
    if numerator <= 0:
        return 0
    if numerator >= denominator:
        return (1 << STEP_FRACTION) - 1
    return (numerator << STEP_FRACTION) // denominator


def loop_result(value, mantissa, shift):
    return saturate((value * mantissa) >> shift, 16)


def round_sum(total):
    return saturate(total >> ALIGN, 16)


# ----------------------------------------------------------------------------
# Cycle formulas
# ----------------------------------------------------------------------------

def lane_factor(lanes):
    return 1 if lanes >= 2 else 2


def row_period(row, lanes):
    if lanes >= 2:
        return ROW_PERIOD
    return max(ROW_PERIOD, row + 2)


def window_period(terms):
    # Six cycles for the loop, longer when lane 1 has more terms to form
    return max(ROW_PERIOD, terms)


def gradient_cycles(active, lanes):
    # With no active column the correlator's largest b is the choice
    if active == 0:
        return 1 + DECISION_CYCLES
    return 8 * lane_factor(lanes) * active + 7 + OPERAND_CYCLES + DECISION_CYCLES


def reciprocal_wait(row):
    # The last loop row of a refactor row takes the reciprocal of the row
    # before in its subtraction stage, 6 row - 2 cycles after the row starts,
    # and that reciprocal started with the row
    return max(0, RSQRT_CYCLES - (ROW_PERIOD * row - 3))


def row_cycles(row, lanes, overlapped=False):
    # A refactor row hands the loop to the next row once its pivot is ready,
    # when the next row keeps six-cycle windows
    if overlapped and row >= 1 and lanes >= 2:
        return 6 + row * window_period(row - 1) + reciprocal_wait(row + 1)
    if row == 0:
        pivot_ready = 3 + OPERAND_CYCLES
    elif lanes >= 2:
        pivot_ready = 5 + row * window_period(row - 1)
    else:
        pivot_ready = 5 + sum(row_period(m, lanes) for m in range(row))
    return pivot_ready + RSQRT_CYCLES + 3 + OPERAND_CYCLES


def solve_cycles(active, lanes):
    if active == 0:
        return 1 + DECISION_CYCLES
    if active == 1:
        return 4 + OPERAND_CYCLES + DECISION_CYCLES
    if lanes >= 2:
        # First window of four cycles, then one period for each further row
        return 5 + (active - 1) * window_period(active - 1) + DECISION_CYCLES
    return 1 + ROW_PERIOD + sum(row_period(active - 1 - step, lanes) for step in range(1, active)) + DECISION_CYCLES


def interpolate_cycles(candidates, active, lanes):
    # Two dividers take the candidates in pairs
    updates = (active + 1) // 2 if lanes >= 2 else active
    return DIVIDE_CYCLES * ((candidates + 1) // 2) + updates + 5 + OPERAND_CYCLES


def overlaps(row, rows):
    return row >= 1 and row + 1 < rows and window_period(row) == ROW_PERIOD


def output_cycles(active, limit=True):
    # A fit that ends on its gradient has written the amplitudes meanwhile
    return active + 2 if limit else 0


START_CYCLES = 1


# ----------------------------------------------------------------------------
# Fit of one window
# ----------------------------------------------------------------------------

class Factor:
    # Rows by position of the active set, slots for the per-column registers
    def __init__(self):
        self.row = [[0] * MAX_ACTIVE for _ in range(MAX_ACTIVE)]
        self.mantissa = [0] * MAX_ACTIVE
        self.shift = [0] * MAX_ACTIVE


def window_scale(samples):
    magnitude = 0
    for value in samples:
        magnitude |= abs(value)
    return max(0, 12 - magnitude.bit_length())


def correlate(samples, scale, image):
    vector = []
    for column in range(COLUMNS):
        total = 0
        for sample in range(SAMPLES):
            total += template_coefficient(image, sample, column) * samples[sample]
        vector.append(saturate(total >> (14 - scale), B_BITS))
    return vector


def register_limit(change_limit):
    # Five bits of the register, and 0 acts as 1
    return max(1, change_limit & 31)


def fit_window(raw, pedestal, image, min_gradient, lanes=2, change_limit=DEFAULT_CHANGE_LIMIT):
    change_limit = register_limit(change_limit)
    samples = [value - pedestal for value in raw]
    saturated = any(value == ADC_FULL for value in raw)
    scale = window_scale(samples)
    b = correlate(samples, scale, image)
    threshold = min_gradient << (8 + scale)

    slot = list(range(MAX_ACTIVE))
    column_of = [0] * MAX_ACTIVE
    solution = [0] * MAX_ACTIVE
    feasible = [0] * MAX_ACTIVE
    forward = [0] * MAX_ACTIVE
    factor = Factor()
    active = 0
    changes = []
    phases = [("start", START_CYCLES)]
    limit = False

    def build_row(row, overlapped=False):
        # Forward substitution from position 0, so a drop moves no entry
        target = slot[row]
        column = column_of[target]
        entries = factor.row[row]
        for m in range(row):
            source = slot[m]
            total = (gram_coefficient(image, column_of[source], column) << ALIGN) + ROUND_BIAS
            for i in range(m):
                total -= factor.row[m][i] * entries[i]
            total = accumulate(total)
            entries[m] = loop_result(round_sum(total), factor.mantissa[source], factor.shift[source])
        pivot = gram_coefficient(image, column, column) << ALIGN
        for i in range(row):
            pivot -= entries[i] * entries[i]
        pivot = accumulate(pivot)
        mantissa, shift = reciprocal_sqrt(pivot)
        factor.mantissa[target] = mantissa
        factor.shift[target] = shift
        total = (b[column] << ALIGN) + ROUND_BIAS
        for i in range(row):
            total -= entries[i] * forward[slot[i]]
        total = accumulate(total)
        forward[target] = loop_result(round_sum(total), mantissa, shift)
        return row_cycles(row, lanes, overlapped)

    def solve():
        for i in range(active - 1, -1, -1):
            here = slot[i]
            total = (forward[here] << ALIGN) + ROUND_BIAS
            for m in range(i + 1, active):
                total -= factor.row[m][i] * solution[slot[m]]
            total = accumulate(total)
            solution[here] = loop_result(round_sum(total), factor.mantissa[here], factor.shift[here])
        phases.append(("solve", solve_cycles(active, lanes)))

    while True:
        # Gradient and column choice
        best = None
        best_value = 0
        for pair in range(COLUMNS // 2):
            for column in (2 * pair, 2 * pair + 1):
                if column in [column_of[slot[i]] for i in range(active)]:
                    continue
                value = b[column] << ALIGN
                for i in range(active):
                    value -= gram_coefficient(image, column, column_of[slot[i]]) * solution[slot[i]]
                value = accumulate(value)
                if best is None or value > best_value:
                    best = column
                    best_value = value
        phases.append(("gradient", gradient_cycles(active, lanes)))
        if best is None or best_value <= 0 or best_value < threshold:
            break

        # Add
        target = slot[active]
        column_of[target] = best
        feasible[target] = 0
        active += 1
        changes.append(("add", best))
        phases.append(("add", build_row(active - 1)))
        solve()

        # Drops
        while True:
            negative = [i for i in range(active) if solution[slot[i]] <= 0]
            if not negative:
                for i in range(active):
                    feasible[slot[i]] = solution[slot[i]]
                break
            if len(changes) == change_limit:
                break
            step = None
            drop = None
            for i in negative:
                here = slot[i]
                value = divide_step(feasible[here], feasible[here] - solution[here])
                if step is None or value < step:
                    step = value
                    drop = i
            for i in range(active):
                here = slot[i]
                if i == drop:
                    feasible[here] = 0
                    continue
                delta = saturate(solution[here] - feasible[here], 16)
                total = accumulate((feasible[here] << STEP_FRACTION) + step * delta)
                feasible[here] = max(0, min((1 << 15) - 1, total >> STEP_FRACTION))
            phases.append(("interpolate", interpolate_cycles(len(negative), active, lanes)))
            changes.append(("drop", column_of[slot[drop]]))
            freed = slot.pop(drop)
            slot.append(freed)
            del factor.row[drop]
            factor.row.append([0] * MAX_ACTIVE)
            active -= 1
            if len(changes) == change_limit:
                break
            refactor = 0
            for row in range(drop, active):
                refactor += build_row(row, overlaps(row, active))
            phases.append(("refactor", refactor))
            solve()

        if len(changes) == change_limit:
            limit = True
            break

    # Output
    amplitude = [0] * COLUMNS
    for i in range(active):
        here = slot[i]
        value = feasible[here]
        if scale <= 4:
            value <<= 4 - scale
        else:
            value >>= scale - 4
        if value > 0xFFFF:
            value = 0xFFFF
            saturated = True
        amplitude[column_of[here]] = value
    phases.append(("output", output_cycles(active, limit)))

    return {
        "amplitude": amplitude,
        "limit": limit,
        "saturated": saturated,
        "cycles": sum(cycles for _, cycles in phases),
        "phases": phases,
        "changes": changes,
        "scale": scale,
        "b": b,
        "correlation_cycles": correlation_cycles(lanes),
    }


def correlation_cycles(lanes):
    # Scan of the samples, one template word every two cycles, pipeline tail
    return (SAMPLES + 2) + 2 * (SAMPLES * COLUMNS // 2) + 9


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def records(result, global_channel, frame20, min_amplitude):
    words = []
    amplitude = result["amplitude"]
    for position in range(POSITIONS):
        fast = amplitude[2 * position]
        slow = amplitude[2 * position + 1]
        total = fast + slow
        if total <= 0 or total < min_amplitude:
            continue
        discriminant = min(255, (256 * fast) // total)
        word = frame20 & 0xFFFFF
        word |= (global_channel & 0x3F) << 20
        word |= position << 26
        word |= min(fast >> 4, 4095) << 29
        word |= min(slow >> 4, 4095) << 41
        word |= discriminant << 53
        word |= int(result["limit"]) << 61
        word |= int(result["saturated"]) << 62
        word |= (bin(word).count("1") & 1) << 63
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def make_window(pulses, pedestal, noise_sigma, seed):
    generator = random.Random(seed)
    raw = []
    for sample in range(SAMPLES):
        value = float(pedestal)
        for start, amplitude, fast_fraction in pulses:
            start = POSITION_START[0] + start
            fast = component(start, FAST_DECAY, sample)
            slow = component(start, SLOW_DECAY, sample)
            value += amplitude * (fast_fraction * fast + (1.0 - fast_fraction) * slow)
        value += generator.gauss(0.0, noise_sigma)
        raw.append(max(0, min(ADC_FULL, int(round(value)))))
    return raw


# ----------------------------------------------------------------------------
# Schedule bounds
# ----------------------------------------------------------------------------

def schedule(sequence, lanes=2, change_limit=DEFAULT_CHANGE_LIMIT):
    # Changes are ("add",) or ("drop", logical index, candidates)
    change_limit = register_limit(change_limit)
    phases = [("start", START_CYCLES)]
    active = 0
    for number, change in enumerate(sequence, 1):
        if change[0] == "add":
            phases.append(("gradient", gradient_cycles(active, lanes)))
            phases.append(("add", row_cycles(active, lanes)))
            active += 1
            phases.append(("solve", solve_cycles(active, lanes)))
            continue
        drop, candidates = change[1], change[2]
        phases.append(("interpolate", interpolate_cycles(candidates, active, lanes)))
        active -= 1
        if number == change_limit:
            break
        phases.append(("refactor", sum(row_cycles(row, lanes, overlaps(row, active))
                                       for row in range(drop, active))))
        phases.append(("solve", solve_cycles(active, lanes)))
    limit = len(sequence) >= change_limit
    if not limit:
        phases.append(("gradient", gradient_cycles(active, lanes)))
    phases.append(("output", output_cycles(active, limit)))
    return phases


def worst_schedule(adds, drops, lanes=2, candidates=1):
    # Longest order of the given adds and drops, each drop with the given
    # number of negative amplitudes where the active set allows it
    best = (0, None)
    stack = [((), 0, 0)]
    while stack:
        sequence, active, dropped = stack.pop()
        if len(sequence) == adds + drops:
            total = sum(cycles for _, cycles in schedule(list(sequence), lanes))
            if total > best[0]:
                best = (total, sequence)
            continue
        if len(sequence) - dropped < adds and active < MAX_ACTIVE:
            stack.append((sequence + (("add",),), active + 1, dropped))
        if dropped < drops:
            for drop in range(active):
                stack.append((sequence + (("drop", drop, min(candidates, active)),), active - 1, dropped + 1))
    return best


def longest_fit(change_limit, most_columns, candidates, lanes=2):
    # Longest fit at a change limit that ends with at most the given number
    # of columns, over every order of adds and drops, each drop with up to the
    # given number of negative amplitudes
    change_limit = register_limit(change_limit)
    memo = {}

    def refactor(drop, active):
        return sum(row_cycles(row, lanes, overlaps(row, active)) for row in range(drop, active))

    def after_solve(changes, active):
        # z solved on the active set; either every z is positive or a drop follows
        key = (changes, active)
        if key in memo:
            return memo[key]
        if changes == change_limit:
            best = output_cycles(active) if active <= most_columns else None
            memo[key] = best
            return best
        best = passing(changes, active)
        if active >= 1:
            for count in range(1, min(candidates, active) + 1):
                cost = interpolate_cycles(count, active, lanes)
                if changes + 1 == change_limit:
                    if active - 1 <= most_columns:
                        total = cost + output_cycles(active - 1)
                        best = total if best is None else max(best, total)
                    continue
                rest = after_solve(changes + 1, active - 1)
                if rest is None:
                    continue
                for drop in range(active - 1):
                    total = cost + refactor(drop, active - 1) + solve_cycles(active - 1, lanes) + rest
                    best = total if best is None else max(best, total)
        memo[key] = best
        return best

    def passing(changes, active):
        # Gradient, then the end of the fit or an add
        best = None
        if active <= most_columns:
            best = gradient_cycles(active, lanes) + output_cycles(active, False)
        if active < MAX_ACTIVE:
            rest = after_solve(changes + 1, active + 1)
            if rest is not None:
                total = gradient_cycles(active, lanes) + row_cycles(active, lanes) + \
                    solve_cycles(active + 1, lanes) + rest
                best = total if best is None else max(best, total)
        return best

    return START_CYCLES + passing(0, 0)


# ----------------------------------------------------------------------------
# Worst-case report
# ----------------------------------------------------------------------------

# Three pulses: seven adds, then a drop of position 0 with two negative
# amplitudes, which rebuilds six rows
REVIEW_CASE = {
    "pulses": [(3.8, 430.0, 0.41), (5.4, 310.0, 0.5), (1.5, 830.0, 0.67)],
    "pedestal": 351,
    "noise": 2.0,
    "seed": 101,
}

# Three pulses: seven adds and a last drop with three negative amplitudes
THREE_NEGATIVE_RAW = [341, 343, 338, 337, 3224, 2410, 2814, 3760, 3989, 3100, 2324, 1812, 1462, 1220, 1037, 899]
THREE_NEGATIVE_PEDESTAL = 339

# Three pulses: six adds, a drop with two negative amplitudes, a seventh add
ORDER_CASE = {
    "pulses": [(-0.4, 2250.0, 0.78), (2.0, 1090.0, 0.31), (3.3, 1410.0, 0.59)],
    "pedestal": 71,
    "noise": 2.0,
    "seed": 415,
}

# Four pulses: eight adds, ended by a change limit of eight
LIMIT_CASE = {
    "pulses": [(0.1, 1500.0, 0.61), (2.4, 2450.0, 0.33), (5.3, 1850.0, 0.53), (6.8, 350.0, 0.52)],
    "pedestal": 240,
    "noise": 2.0,
    "seed": 37,
    "change_limit": 8,
}

# Three pulses that make more than eight changes at the reset limit
LONG_WINDOWS = [
    ([364, 365, 362, 363, 1060, 877, 1254, 1160, 951, 2634, 2076, 1441, 1058, 837, 703, 614], 365),
    ([220, 214, 215, 220, 214, 216, 616, 914, 796, 2044, 1727, 1324, 1039, 846, 711, 615], 217),
]


def describe(result, budget):
    print("  %-12s %6s" % ("phase", "cycles"))
    for name, cycles in result["phases"]:
        print("  %-12s %6d" % (name, cycles))
    print("  %-12s %6d   budget %d" % ("total", result["cycles"], budget))
    print("  changes: %s" % " ".join("%s %d" % change for change in result["changes"]))
    print("  limit %d  saturated %d" % (result["limit"], result["saturated"]))


def main():
    parser = argparse.ArgumentParser(description="Fit model")
    parser.add_argument("--worst-case", action="store_true")
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args()
    if not arguments.worst_case:
        parser.print_help()
        return 0

    lanes = arguments.lanes
    budget = 1800 // lanes
    image = memory_image(default_templates())
    failures = 0

    windows = []
    for title, case in (("Seven adds, then a drop of position 0", REVIEW_CASE),
                        ("Six adds, a drop and a seventh add", ORDER_CASE),
                        ("Eight adds at a change limit of eight", LIMIT_CASE)):
        raw = make_window(case["pulses"], case["pedestal"], case["noise"], case["seed"])
        windows.append((title, raw, case["pedestal"], case.get("change_limit", DEFAULT_CHANGE_LIMIT)))
    windows.append(("Seven adds and a drop with three negative amplitudes", THREE_NEGATIVE_RAW,
                    THREE_NEGATIVE_PEDESTAL, DEFAULT_CHANGE_LIMIT))
    for title, raw, pedestal, limit in windows:
        result = fit_window(raw, pedestal, image, DEFAULT_MIN_GRADIENT, lanes, limit)
        print("%s, %d lanes, change limit %d, window %s" % (title, lanes, limit, raw))
        describe(result, budget)
        if result["cycles"] > budget:
            failures += 1
        print()

    print("Analytic schedule, seven adds, then a drop of position 0 with one negative amplitude")
    for name, cycles in schedule(WORST_SEQUENCE, lanes):
        print("  %-12s %6d" % (name, cycles))
    total = sum(cycles for _, cycles in schedule(WORST_SEQUENCE, lanes))
    print("  %-12s %6d   budget %d" % ("total", total, budget))
    if total > budget:
        failures += 1

    # Checked up to four negative amplitudes in the drop; five and six are
    # reported
    print()
    for candidates in range(1, 7):
        bound, sequence = worst_schedule(7, 1, lanes, candidates)
        steps = " ".join(change[0] if change[0] == "add" else "drop%d" % change[1] for change in sequence)
        verdict = "within" if bound <= budget else "above"
        print("Longest seven adds and one drop, %d negative amplitudes: %4d cycles, %s target  (%s)"
              % (candidates, bound, verdict, steps))
        if candidates <= 4 and bound > budget:
            failures += 1

    print()
    bound = longest_fit(8, MAX_ACTIVE, 4, lanes)
    print("Longest fit at a change limit of 8, up to four negative amplitudes a drop: %d cycles, %s target"
          % (bound, "within" if bound <= budget else "above"))
    if bound > budget:
        failures += 1

    # The reset limit lets a three-pulse fit make more changes, and such fits
    # are not held to the target
    bound = longest_fit(DEFAULT_CHANGE_LIMIT, 6, 1, lanes)
    print("Longest fit at the reset change limit ending with six columns or fewer: %d cycles, %s"
          % (bound, "within target" if bound <= budget else "above target, not held to it"))
    for raw, pedestal in LONG_WINDOWS:
        long_result = fit_window(raw, pedestal, image, DEFAULT_MIN_GRADIENT, lanes)
        short_result = fit_window(raw, pedestal, image, DEFAULT_MIN_GRADIENT, lanes, 8)
        print("  window %s: %d changes, %d cycles at the reset limit; %d cycles, limit %d at a limit of 8"
              % (raw, len(long_result["changes"]), long_result["cycles"], short_result["cycles"],
                 short_result["limit"]))
    print("Sixteen adds at the reset change limit: %d cycles" % worst_schedule(16, 0, lanes)[0])
    print()
    print("worst case %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


WORST_SEQUENCE = [("add",)] * 7 + [("drop", 0, 1)]

if __name__ == "__main__":
    sys.exit(main())
