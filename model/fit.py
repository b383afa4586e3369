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
OPERAND_STAGE = 1
DIVIDE_CYCLES = 10
ROW_PERIOD = 6
DECISION_CYCLES = 1

# Refactor after a drop: "wavefront" over the positions, or "rows", one row
# after the other
REFACTOR_ORDER = "rows"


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

def row_period(row, lanes):
    if lanes >= 2:
        return window_period(row - 1)
    return max(ROW_PERIOD, row + 2 + OPERAND_STAGE)


def window_period(terms):
    # Six cycles for the loop, longer when lane 1 has more terms to form
    return max(ROW_PERIOD, terms)


def solve_plan(active):
    # Cycles of a solve of k columns at two lanes, counted from its first cycle:
    # when each z is in the result register (z(k - 1) first) and which cycles
    # the solve's own products take on lane 0 (the loop) and lane 1 (the
    # partial sums of the next loop row). The first loop row follows z(k - 1)
    # by six cycles, the others by the solve's period.
    period = window_period(active - 1)
    visible = [4 + OPERAND_STAGE] + [10 + OPERAND_STAGE + (step - 1) * period for step in range(1, active)]
    lane0 = {1 + OPERAND_STAGE}
    lane1 = {1 + OPERAND_STAGE} if active >= 2 else set()
    for step in range(1, active):
        lane0 |= {visible[step] - 6, visible[step] - 3}
        if step <= active - 2:
            lane1 |= {visible[step] - 6 + OPERAND_STAGE + term for term in range(step)}
    return visible, lane0, lane1


def gradient_issue(active, columns=None):
    # Gradient products in the solve's free lane cycles: for each z, the
    # products of the columns that are not active (all 16 when the columns are
    # not given), one Gram word per issue cycle, oldest word first. Both lanes
    # free take the word's remaining products, one free lane takes its first
    # remaining one. Returns the issue cycles and when each z is visible.
    visible, lane0, lane1 = solve_plan(active)
    skip = set(columns or ())
    words = []
    for step in range(active):
        for pair in range(COLUMNS // 2):
            wanted = [column for column in (2 * pair, 2 * pair + 1) if column not in skip]
            if wanted:
                words.append([step, pair, wanted])
    issued = []
    cycle = 0
    while words:
        step, pair, wanted = words[0]
        if visible[step] + OPERAND_STAGE <= cycle:
            free = [lane for lane, busy in ((0, lane0), (1, lane1)) if cycle not in busy]
            count = min(len(free), len(wanted))
            for lane, column in zip(free[:count], wanted[:count]):
                issued.append((cycle, lane, step, column))
            del wanted[:count]
            if not wanted:
                words.pop(0)
        cycle += 1
    return issued, visible


def solve_table(active, columns=None):
    # The solve and its gradient products as a plan, for the RTL's schedule
    plan = Plan()
    visible, lane0, lane1 = solve_plan(active)
    plan.take("lane0", 1 + OPERAND_STAGE, "z(%d) x M" % (active - 1))
    for step in range(active):
        plan.take("result", visible[step] - 1, "z(%d)" % (active - 1 - step))
        if step >= 1:
            row = active - 1 - step
            plan.take("lane0", visible[step] - 6, "L(%d,%d) z(%d)" % (row + 1, row, row + 1))
            plan.take("subtract", visible[step] - 4, "z(%d)" % row)
            plan.take("lane0", visible[step] - 3, "z(%d) x M" % row)
    for cycle in sorted(lane1):
        plan.take("lane1", cycle, "partial sum" if cycle > 1 + OPERAND_STAGE else "z'(%d) init" % (active - 2))
    issued, _ = gradient_issue(active, columns)
    for cycle, lane, step, column in issued:
        plan.take("lane%d" % lane, cycle, "G(%d,%d) z(%d)" % (column, active - 1 - step, active - 1 - step))
        word = "G word %d of z(%d)" % (column // 2, active - 1 - step)
        if plan.use.get(("template", cycle - 2 - OPERAND_STAGE)) != word:
            plan.take("template", cycle - 2 - OPERAND_STAGE, word)
    return plan


GRADIENT = {}


def gradient_cycles(active, lanes, columns=None):
    # With no active column the correlator's largest b is the choice, and
    # with no inactive column there is none to make
    if active == 0 or active == COLUMNS:
        return 1 + DECISION_CYCLES
    if lanes < 2:
        return 16 * active + 7 + OPERAND_STAGE + DECISION_CYCLES
    # The last product's term is in the bank three cycles after its issue, b
    # is added in the next, then the pair and the column choice
    key = (active, OPERAND_STAGE, tuple(sorted(columns)) if columns is not None else None)
    if key not in GRADIENT:
        issued, visible = gradient_issue(active, columns)
        GRADIENT[key] = issued[-1][0] + 5 + DECISION_CYCLES - visible[-1]
        # The worst-case bounds take all 16 products, so no fit may be longer
        if columns is not None and GRADIENT[key] > gradient_cycles(active, lanes):
            raise AssertionError("gradient tail over its bound at %d columns" % active)
    return GRADIENT[key]


def pivot_cycles(row, lanes):
    # From the first cycle of the row to the cycle in which its pivot is ready
    if row == 0:
        return 3 + OPERAND_STAGE
    if lanes >= 2:
        return 5 + row * row_period(row, lanes)
    return 5 + sum(row_period(m, lanes) for m in range(row)) + OPERAND_STAGE


def reciprocal_wait(row):
    # A rebuilt row's last loop row takes the reciprocal of the row before in
    # its subtraction stage, 6 row - 2 cycles after the row starts, and that
    # reciprocal started with the row
    return max(0, RSQRT_CYCLES - (ROW_PERIOD * row - 3))


def row_cycles(row, lanes, overlapped=False):
    # A rebuilt row hands the loop to the next row once its pivot is ready,
    # when the next row keeps six-cycle windows
    if overlapped and row >= 1 and lanes >= 2:
        return 6 + row * row_period(row, lanes) + reciprocal_wait(row + 1)
    return pivot_cycles(row, lanes) + RSQRT_CYCLES + OPERAND_STAGE + 3


def overlaps(row, rows):
    return row >= 1 and row + 1 < rows and row_period(row + 1, 2) == ROW_PERIOD


class Plan:
    # Cycle-by-cycle use of the engine's resources within one phase: lane0,
    # lane1 (multiplier first stage), template and factor (SRAM port),
    # subtract and result (loop stages), rsqrt
    def __init__(self):
        self.use = {}

    def free(self, resource, cycle):
        return (resource, cycle) not in self.use

    def take(self, resource, cycle, work):
        if (resource, cycle) in self.use:
            raise AssertionError("%s in cycle %d: %s and %s" % (resource, cycle, self.use[(resource, cycle)], work))
        self.use[(resource, cycle)] = work

    def first(self, resource, cycle):
        while (resource, cycle) in self.use:
            cycle += 1
        return cycle

    def table(self):
        resources = ("lane0", "lane1", "template", "factor", "subtract", "result", "rsqrt")
        last = max(cycle for _, cycle in self.use)
        lines = []
        for cycle in range(last + 1):
            lines.append("%4d  %s" % (cycle, "  ".join("%-18s" % self.use.get((resource, cycle), "")[:18]
                                                      for resource in resources)))
        return ["cycle " + "  ".join("%-18s" % resource for resource in resources)] + lines


class Stream:
    # Terms that one lane issues in order, each in the lane's first free cycle
    # from its ready cycle. A term may first read its factor word into the
    # lane's row buffer, which waits until the buffer word's previous entries
    # have passed the operand select.
    def __init__(self, plan, lane):
        self.plan = plan
        self.lane = lane
        self.next = 0
        self.selected = {}

    def run(self, terms, start, work, copy=False):
        cycle = max(start, self.next)
        last = None
        for ready, word in terms:
            if word is not None:
                read = self.plan.first("factor", max(ready, self.selected.get(word, -16) - OPERAND_STAGE - 2))
                # A copied word is written to its new row two cycles after its read
                while copy and not self.plan.free("factor", read + 2):
                    read = self.plan.first("factor", read + 1)
                self.plan.take("factor", read, work + " read")
                if copy:
                    self.plan.take("factor", read + 2, work + " copy")
                ready = max(ready, read + 3 + OPERAND_STAGE)
            cycle = self.plan.first("lane%d" % self.lane, max(cycle, ready))
            self.plan.take("lane%d" % self.lane, cycle, work)
            if word is not None:
                self.selected[word] = cycle
            last = cycle
            cycle += 1
        self.next = cycle
        return last


def refactor_plan(drop, active, update=True):
    # Rebuild of rows drop to k - 1 after a drop, as a wavefront over the
    # positions. Step s takes the reciprocal of pivot s and then, one cycle
    # apart, the loop's reciprocal multiply of every target of the step: the
    # entry s of rows s + 1 to k - 1 and z'(s). Meanwhile the lanes form the
    # partial sums of the next step in the bank and the pivot of row s + 1.
    # The interpolation's update of x runs on lane 0 in the first cycles.
    plan = Plan()
    reach = RSQRT_CYCLES + OPERAND_STAGE
    lane = [Stream(plan, 0), Stream(plan, 1)]
    pivot = {}
    ready = {}

    # Update of x, one column a cycle, each stored three cycles after its issue
    if update:
        stored = lane[0].run([(1 + OPERAND_STAGE, None)] * active, 0, "x update") + 3

    # Pivot of the first rebuilt row and the partial sums of its step, each
    # target on the lane that is free first
    plan.take("template", 0, "G(%d,%d)" % (drop, drop))
    targets = list(range(drop + 1, active)) + ["z"]
    if drop == 0:
        lane[1].run([(0, None)], 0, "pivot 0 init")
        pivot[0] = 3 + OPERAND_STAGE
        for index, target in enumerate(targets):
            port = "factor" if target == "z" else "template"
            name = "b(0)" if target == "z" else "G(0,%d)" % target
            cycle = plan.first(port, 1)
            plan.take(port, cycle, name)
            ready[index] = lane[1].run([(cycle, None)], cycle, "init " + name)
    else:
        # Entries before the dropped position stay as they were, and are
        # copied to the row's new words as they are read
        squares = [(0, ("row", i // 4) if i % 4 == 0 else None) for i in range(drop)]
        pivot[drop] = lane[1].run(squares, 0, "L(%d,i)^2" % drop, copy=True) + 3
        for index, target in enumerate(targets):
            terms = [(0, ("target", i // 4) if i % 4 == 0 and target != "z" else None) for i in range(drop)]
            port = "factor" if target == "z" else "template"
            name = "b(%d)" % drop if target == "z" else "G(%d,%d)" % (drop, target)
            cycle = plan.first(port, 0)
            plan.take(port, cycle, name)
            free = min(lane, key=lambda stream: stream.next)
            term = "z'(i)" if target == "z" else "L(%d,i)" % target
            ready[index] = free.run(terms, cycle, "L(%d,i) %s" % (drop, term), copy=True)

    for step in range(drop, active):
        targets = list(range(step + 1, active)) + ["z"]
        for cycle in range(pivot[step], pivot[step] + RSQRT_CYCLES):
            plan.take("rsqrt", cycle, "rsqrt %d" % step)

        # Reciprocal multiplies, once every partial sum is in the bank
        first = max([pivot[step] + reach, lane[0].next] + [ready[index] + 4 - index for index in ready])
        while not all(plan.free("subtract", first - 1 + index) and plan.free("lane0", first + index)
                      and plan.free("result", first + index + 2)
                      and (target == "z" or plan.free("factor", first + index + 3))
                      for index, target in enumerate(targets)):
            first += 1
        for index, target in enumerate(targets):
            name = "z'(%d)" % step if target == "z" else "L(%d,%d)" % (target, step)
            plan.take("subtract", first - 1 + index, name)
            plan.take("lane0", first + index, name + " x M")
            plan.take("result", first + index + 2, name)
            if target != "z":
                plan.take("factor", first + index + 3, "write " + name)
        lane[0].next = max(lane[0].next, first + len(targets))
        if step == active - 1:
            assert not update or stored < first + 3
            return first + 3, plan

        # Pivot of row s + 1: early squares, then the square of its new entry
        row = step + 1
        plan.take("template", plan.first("template", pivot[step]), "G(%d,%d)" % (row, row))
        lane[1].next = max(lane[1].next, pivot[step])
        early = [(pivot[step], ("row", i // 4) if i % 4 == 0 else None) for i in range(step)]
        lane[1].run(early, pivot[step], "L(%d,i)^2" % row)
        last = lane[1].run([(first + 3 + OPERAND_STAGE, None)], first + 3 + OPERAND_STAGE,
                           "L(%d,%d)^2" % (row, step))
        pivot[row] = last + 3

        # Partial sums of step s + 1, targets alternately on the two lanes
        following = {}
        for index in range(1, len(targets)):
            target = targets[index]
            free = first - 2 + index
            terms = [(free, ("target", i // 4) if i % 4 == 0 and target != "z" else None) for i in range(step)]
            terms.append((first + index + 3 + OPERAND_STAGE, None))
            port = "factor" if target == "z" else "template"
            name = "b(%d)" % row if target == "z" else "G(%d,%d)" % (row, target)
            cycle = plan.first(port, free)
            plan.take(port, cycle, name)
            term = "z'(i)" if target == "z" else "L(%d,i)" % target
            following[index - 1] = lane[(index - 1) % 2].run(terms, cycle, "L(%d,i) %s" % (row, term))
        ready = following


REFACTOR = {}


def refactor_cycles(drop, active, lanes):
    if lanes < 2:
        return sum(row_cycles(row, lanes) for row in range(drop, active))
    if drop >= active:
        return 0
    if REFACTOR_ORDER == "rows":
        return sum(row_cycles(row, lanes, overlaps(row, active)) for row in range(drop, active))
    key = (drop, active, RSQRT_CYCLES, OPERAND_STAGE)
    if key not in REFACTOR:
        REFACTOR[key] = refactor_plan(drop, active)[0]
    return REFACTOR[key]


def solve_cycles(active, lanes):
    if active == 0:
        return 1 + DECISION_CYCLES
    if lanes >= 2:
        # Ends on the decision about the last z
        return solve_plan(active)[0][-1] + DECISION_CYCLES
    if active == 1:
        return 4 + OPERAND_STAGE + DECISION_CYCLES
    return 1 + ROW_PERIOD + OPERAND_STAGE + sum(row_period(active - 1 - step, lanes) for step in range(1, active)) \
        + DECISION_CYCLES


def interpolate_cycles(candidates, active, lanes, update=True):
    # Two dividers take the candidates in pairs. The update of x moves into
    # the refactor when rows are rebuilt, and the phase then ends with the
    # compare of the last pair and the decision.
    divides = DIVIDE_CYCLES * ((candidates + 1) // 2)
    if not update:
        return divides + 2
    updates = (active + 1) // 2 if lanes >= 2 else active
    return divides + updates + 5 + OPERAND_STAGE


def update_moves(drop, active, lanes, last):
    # Whether the update of x runs in the refactor after a drop from k + 1
    return REFACTOR_ORDER == "wavefront" and lanes >= 2 and not last and drop < active - 1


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

    def build_row(row):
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
        phases.append(("gradient", gradient_cycles(active, lanes, [column_of[slot[i]] for i in range(active)])))
        if best is None or best_value <= 0 or best_value < threshold:
            break

        # Add
        target = slot[active]
        column_of[target] = best
        feasible[target] = 0
        active += 1
        changes.append(("add", best))
        build_row(active - 1)
        phases.append(("add", row_cycles(active - 1, lanes)))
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
            moved = update_moves(drop, active, lanes, len(changes) + 1 == change_limit)
            phases.append(("interpolate", interpolate_cycles(len(negative), active, lanes, not moved)))
            changes.append(("drop", column_of[slot[drop]]))
            freed = slot.pop(drop)
            slot.append(freed)
            del factor.row[drop]
            factor.row.append([0] * MAX_ACTIVE)
            active -= 1
            if len(changes) == change_limit:
                break
            for row in range(drop, active):
                build_row(row)
            phases.append(("refactor", refactor_cycles(drop, active, lanes)))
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


def three_pulse_window(generator):
    # The engine bench's random window with the pulse count fixed at three
    pulses = []
    for _ in range(3):
        if generator.random() < 0.5:
            position = generator.randrange(POSITIONS)
        else:
            position = round(generator.uniform(-0.5, 7.5), 2)
        amplitude = generator.choice([generator.uniform(20, 300), generator.uniform(300, 3500)])
        pulses.append((position, amplitude, round(generator.uniform(0.05, 0.95), 2)))
    pedestal = generator.randrange(0, 600)
    sigma = generator.choice([0.0, 1.0, 2.0, 4.0])
    return make_window(pulses, pedestal, sigma, generator.randrange(1 << 30)), pedestal


THREE_PULSE_SEED = 1
THREE_PULSE_COUNT = 4096


def three_pulse_set(count=THREE_PULSE_COUNT, seed=THREE_PULSE_SEED):
    generator = random.Random(seed)
    return [three_pulse_window(generator) for _ in range(count)]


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
        moved = update_moves(drop, active, lanes, number == change_limit)
        phases.append(("interpolate", interpolate_cycles(candidates, active, lanes, not moved)))
        active -= 1
        if number == change_limit:
            break
        phases.append(("refactor", refactor_cycles(drop, active, lanes)))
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


def describe(phases, budget):
    print("  %-12s %6s" % ("phase", "cycles"))
    for name, cycles in phases:
        print("  %-12s %6d" % (name, cycles))
    total = sum(cycles for _, cycles in phases)
    print("  %-12s %6d   budget %d" % ("total", total, budget))
    return total


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(fraction * len(ordered))) - 1)]


def reset_limit(windows, image, lanes):
    # A fit that makes its last change at the limit ends flagged, so a fit of
    # c changes converges only at a limit of c + 1 or more
    most = max(len(fit_window(raw, pedestal, image, DEFAULT_MIN_GRADIENT, lanes, 31)["changes"])
               for raw, pedestal in windows)
    return max(8, most + 1)


def main():
    global RSQRT_CYCLES, REFACTOR_ORDER
    parser = argparse.ArgumentParser(description="Fit model")
    parser.add_argument("--worst-case", action="store_true")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--rsqrt-cycles", type=int, default=RSQRT_CYCLES)
    parser.add_argument("--refactor", choices=("wavefront", "rows"), default=REFACTOR_ORDER)
    parser.add_argument("--plan", nargs="+", metavar=("PHASE", "SIZE"),
                        help="cycle table of 'solve K' or 'refactor DROP K'")
    arguments = parser.parse_args()
    RSQRT_CYCLES = arguments.rsqrt_cycles
    REFACTOR_ORDER = arguments.refactor
    if arguments.plan:
        if arguments.plan[0] == "solve":
            plan = solve_table(int(arguments.plan[1]))
        else:
            plan = refactor_plan(int(arguments.plan[1]), int(arguments.plan[2]))[1]
        print("\n".join(plan.table()))
        return 0
    if not arguments.worst_case:
        parser.print_help()
        return 0

    lanes = arguments.lanes
    budget = 1800 // lanes
    image = memory_image(default_templates())
    windows = three_pulse_set()
    limit = reset_limit(windows, image, lanes)
    misses = []
    print("Schedule at %d lanes: RSQRT_CYCLES %d, OPERAND_STAGE %d, DIVIDE_CYCLES %d, %s refactor, budget %d cycles"
          % (lanes, RSQRT_CYCLES, OPERAND_STAGE, DIVIDE_CYCLES, REFACTOR_ORDER, budget))
    print()

    # Named case
    print("Seven adds, then a drop of position 0 with one negative amplitude")
    total = describe(schedule(WORST_SEQUENCE, lanes, limit), budget)
    print()
    for candidates in range(1, 7):
        bound, sequence = worst_schedule(7, 1, lanes, candidates)
        steps = " ".join(change[0] if change[0] == "add" else "drop%d" % change[1] for change in sequence)
        verdict = "within" if bound <= budget else "over"
        print("Longest seven adds and one drop, %d negative amplitudes: %4d cycles, %s  (%s)"
              % (candidates, bound, verdict, steps))
        if bound > budget:
            misses.append("seven adds and one drop with %d negative amplitudes: %d cycles" % (candidates, bound))
    bound = sum(cycles for _, cycles in schedule([("add",)] * 8, lanes, limit))
    print("Eight adds without a drop: %d cycles, %s" % (bound, "within" if bound <= budget else "over"))
    if bound > budget:
        misses.append("eight adds without a drop: %d cycles" % bound)
    print()

    # Random three-pulse set
    cycles = []
    changes = []
    flagged = 0
    over = 0
    for raw, pedestal in windows:
        result = fit_window(raw, pedestal, image, DEFAULT_MIN_GRADIENT, lanes, limit)
        flagged += result["limit"]
        if result["limit"]:
            continue
        cycles.append(result["cycles"])
        changes.append(len(result["changes"]))
        over += result["cycles"] > budget
    print("Random three-pulse set: %d windows, seed %d" % (len(windows), THREE_PULSE_SEED))
    print("Reset change limit: %d (smallest of 8 or more at which every fit of the set converges)" % limit)
    print("  %-8s %6s %6s %6s %6s %6s %6s %10s" % ("", "p50", "p90", "p99", "p99.9", "max", "mean", "over %d" % budget))
    print("  %-8s %6d %6d %6d %6d %6d %6.0f %10d" % ("cycles", percentile(cycles, 0.5), percentile(cycles, 0.9),
                                                   percentile(cycles, 0.99), percentile(cycles, 0.999),
                                                   max(cycles), sum(cycles) / len(cycles), over))
    print("  %-8s %6d %6d %6d %6d %6d %6.1f" % ("changes", percentile(changes, 0.5), percentile(changes, 0.9),
                                              percentile(changes, 0.99), percentile(changes, 0.999),
                                              max(changes), sum(changes) / len(changes)))
    print("  converged %d, flagged %d" % (len(cycles), flagged))
    if over or flagged:
        misses.append("random three-pulse set: %d of %d fits flagged or over %d cycles (%.2f%%), longest %d"
                      % (over + flagged, len(windows), budget, 100.0 * (over + flagged) / len(windows), max(cycles)))
    print()

    for miss in misses:
        print("MISS %s" % miss)
    print("worst case %s" % ("PASS" if not misses else "FAIL"))
    return 1 if misses else 0


WORST_SEQUENCE = [("add",)] * 7 + [("drop", 0, 1)]

if __name__ == "__main__":
    sys.exit(main())
