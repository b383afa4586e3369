# ============================================================================
# gds_check_probe.py
# Layout stream check seen to fail on broken copies
# ============================================================================

# Run from the repository root:
#   klayout -b -r tests/cases/scripts/gds_check_probe.py -rd gds=build/flow/psd_fit/final.gds
# Each case writes a copy of the stream with one fault and expects the
# check to fail on it.

import os
import subprocess
import sys

import klayout.db as db

probe_dir = "build/scripts/probes/gds_check"
check = "scripts/gds_check.py"
os.makedirs(probe_dir, exist_ok=True)
stream = globals().get("gds", "")
if not os.path.isfile(stream):
    print(f"gds_check_probe: FAIL cannot read '{stream}'")
    sys.exit(1)
results = []


def expect_failure(case, path, pattern):
    log = os.path.join(probe_dir, f"{case}.log")
    run = subprocess.run(["klayout", "-b", "-r", check, "-rd", f"gds={path}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(run.stdout)
    lines = run.stdout.splitlines()
    if run.returncode == 0:
        print(f"gds_check_probe: {case} FAIL the check passed ({log})")
        results.append(False)
        return
    for line in lines:
        if pattern in line:
            print(f'gds_check_probe: {case} ok, "{line}"')
            results.append(True)
            return
    print(f"gds_check_probe: {case} FAIL the check failed, but not on the fault ({log})")
    results.append(False)


def broken_copy(case, layer, datatype, in_child):
    layout = db.Layout()
    layout.read(stream)
    top = layout.top_cells()[0]
    cell = top
    if in_child:
        children = [layout.cell(index) for index in top.each_child_cell()]
        cell = max(children, key=lambda child: child.bbox().area())
    index = layout.layer(layer, datatype)
    cell.shapes(index).insert(db.DBox(10.0, 10.0, 40.0, 80.0))
    path = os.path.join(probe_dir, f"{case}.gds")
    layout.write(path)
    print(f"gds_check_probe: {case} puts a 30 x 70 um box on {layer}/{datatype} into {cell.name}")
    return path


# ============================================================================
# Cases
# ============================================================================

# The unbroken stream must pass first, so that each failure below is the fault's
run = subprocess.run(["klayout", "-b", "-r", check, "-rd", f"gds={stream}"],
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if run.returncode != 0:
    print(run.stdout)
    print("gds_check_probe: FAIL the unbroken stream does not pass")
    sys.exit(1)

expect_failure("drawing", broken_copy("drawing", 134, 0, False), "TopMetal2 or TopVia2 shapes")
expect_failure("pin_in_child", broken_copy("pin_in_child", 134, 2, True), "shapes on layer 134/2")
expect_failure("via", broken_copy("via", 133, 0, False), "shapes on layer 133/0")

truncated = os.path.join(probe_dir, "truncated.gds")
with open(stream, "rb") as source, open(truncated, "wb") as target:
    target.write(source.read(4096))
expect_failure("truncated", truncated, "FAIL cannot read")
expect_failure("missing", os.path.join(probe_dir, "missing.gds"), "FAIL cannot read")

# ============================================================================
# Verdict
# ============================================================================

passed = sum(results)
print(f"gds_check_probe: {passed} passed, {len(results) - passed} failed")
sys.exit(0 if passed == len(results) else 1)
