#!/usr/bin/env python3
# ============================================================================
# vectors.py
# Engine unit-bench vectors from the fit model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import fit  # noqa: E402

WORDS_PER_WINDOW = 40


def random_window(generator):
    count = generator.choice([1, 1, 2, 2, 3, 3, 3])
    pulses = []
    for _ in range(count):
        if generator.random() < 0.5:
            position = generator.randrange(8)
        else:
            position = round(generator.uniform(-0.5, 7.5), 2)
        amplitude = generator.choice([generator.uniform(20, 300), generator.uniform(300, 3500)])
        pulses.append((position, amplitude, round(generator.uniform(0.05, 0.95), 2)))
    pedestal = generator.randrange(0, 600)
    sigma = generator.choice([0.0, 1.0, 2.0, 4.0])
    return fit.make_window(pulses, pedestal, sigma, generator.randrange(1 << 30)), pedestal


def spike_templates(side):
    # Independent columns, so that the active set can fill all 16 slots
    columns = []
    for column in range(fit.COLUMNS):
        values = [0] * fit.SAMPLES
        values[column] = 1 << fit.TEMPLATE_FRACTION
        if column + 1 < fit.SAMPLES:
            values[column + 1] = side
        columns.append(values)
    return columns


def spike_window(generator):
    pedestal = generator.randrange(0, 500)
    low = generator.choice([-300, -100, 5])
    return [max(0, min(4095, pedestal + int(generator.uniform(low, 1500)))) for _ in range(16)], pedestal


def twin_templates():
    # Columns 0 and 1 alike, so their b values tie
    columns = fit.default_templates()
    columns[1] = list(columns[0])
    return columns


def twin_special(generator):
    return [fit.make_window([(-0.5, generator.uniform(300, 3000), 0.5)], 100, 1.0, seed) for seed in range(8)]


def wide_special():
    # A drop at position 7 or lower with nine or more columns left, so that
    # refactor row 7 hands over to row 8
    return [([952, 1279, 606, 1769, 1243, 1935, 911, 967, 1658, 1462, 1831, 1869, 794, 1444, 1305, 1790], 438)]


def spike_special():
    # Sixteen adds; and a window that adds and drops at 16 columns until a
    # change limit of 31
    return [([1177, 923, 927, 960, 980, 952, 575, 1465, 1108, 1296, 558, 1401, 1108, 1409, 584, 1125], 330),
            ([1152, 282, 1597, 1145, 318, 1398, 348, 1247, 1754, 1218, 296, 1433, 1311, 1426, 1221, 166], 365)]


def special_windows(generator):
    windows = []
    for case in (fit.REVIEW_CASE, fit.ORDER_CASE, fit.LIMIT_CASE):
        windows.append((fit.make_window(case["pulses"], case["pedestal"], case["noise"], case["seed"]), case["pedestal"]))
    windows.append((fit.THREE_NEGATIVE_RAW, fit.THREE_NEGATIVE_PEDESTAL))
    windows.extend(fit.LONG_WINDOWS)
    windows.append(([300] * 16, 300))
    windows.append(([0] * 16, 0))
    windows.append(([4095] * 16, 0))
    windows.append(([0] * 16, 4095))
    windows.append((fit.make_window([(1, 5000.0, 0.5)], 100, 2.0, 3), 100))
    windows.append((fit.make_window([(0, 4000.0, 0.1), (3, 4000.0, 0.9)], 50, 2.0, 4), 50))
    windows.append((fit.make_window([(2, 60.0, 0.5)], 3000, 1.0, 5), 3000))
    windows.append((fit.make_window([(4, 1000.0, 0.5)], 800, 30.0, 6), 800))
    # With MIN_GRADIENT 0 this noise window adds and drops one column until the
    # limit, so the fit returns to an empty active set four times
    windows.append(([180, 177, 180, 180, 178, 179, 178, 180, 177, 180, 177, 178, 179, 179, 179, 178], 179))
    for seed in range(12):
        windows.append(([generator.randrange(4096) for _ in range(16)], generator.randrange(4096)))
    return windows


def main():
    parser = argparse.ArgumentParser(description="Engine vectors")
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-gradient", type=int, default=fit.DEFAULT_MIN_GRADIENT)
    parser.add_argument("--change-limit", type=int, default=fit.DEFAULT_CHANGE_LIMIT)
    parser.add_argument("--templates", choices=("default", "spike", "wide", "twin"), default="default")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    if arguments.templates in ("spike", "wide"):
        if arguments.templates == "spike":
            image = fit.memory_image(spike_templates(-3000))
            windows = spike_special()
        else:
            image = fit.memory_image(spike_templates(8000))
            windows = wide_special()
        while len(windows) < arguments.count:
            windows.append(spike_window(generator))
    elif arguments.templates == "twin":
        image = fit.memory_image(twin_templates())
        windows = [(raw, 100) for raw in twin_special(generator)]
        while len(windows) < arguments.count:
            windows.append(random_window(generator))
    else:
        image = fit.memory_image(fit.default_templates())
        windows = special_windows(generator)
        while len(windows) < arguments.count:
            windows.append(random_window(generator))
    change_limit = arguments.change_limit

    words = [len(windows), arguments.min_gradient | ((arguments.change_limit & 31) << 16)]
    longest = 0
    statistics = {"limit": 0, "drop": 0, "saturated": 0, "full": 0, "drop_full": 0}
    for number, (raw, pedestal) in enumerate(windows):
        result = fit.fit_window(raw, pedestal, image, arguments.min_gradient, 2, change_limit)
        active = 0
        for change in result["changes"]:
            if change[0] == "drop" and active == fit.MAX_ACTIVE:
                statistics["drop_full"] += 1
            active += 1 if change[0] == "add" else -1
            if active == fit.MAX_ACTIVE:
                statistics["full"] += 1
        longest = max(longest, result["cycles"])
        statistics["limit"] += result["limit"]
        statistics["saturated"] += result["saturated"]
        statistics["drop"] += any(change[0] == "drop" for change in result["changes"])
        block = list(raw)
        block.append(pedestal)
        block.append(number & 15)
        block.append((0x1000 * number + 7) & 0xFFFFFFFF)
        block.extend(result["amplitude"])
        block.append(int(result["limit"]))
        block.append(int(result["saturated"]))
        block.append(result["cycles"])
        block.append(len(result["changes"]))
        block.append(0)
        assert len(block) == WORDS_PER_WINDOW
        words.extend(block)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))
    with open(os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "template.hex"), "w") as handle:
        for word in image:
            handle.write("%08x\n" % word)
    print("%d windows, longest fit %d cycles, %d limited, %d with a drop, %d saturated, "
          "%d times at 16 columns, %d drops at 16 columns"
          % (len(windows), longest, statistics["limit"], statistics["drop"], statistics["saturated"],
             statistics["full"], statistics["drop_full"]))


if __name__ == "__main__":
    main()
