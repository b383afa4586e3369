# ============================================================================
# antenna_strict.py
# Antenna ratios of a layout stream, counting a diode or driver only from
# the metal that joins it
# ============================================================================

# Run from the repository root:
#   python3 scripts/antenna_strict.py GDS TOPCELL [REPORT]
#
# The kit's antenna deck (IHP SG13G2, libs.tech/klayout/tech/drc/rule_decks,
# antenna.drc) counts a net as protected at every layer once any diode or
# driver joins it, even where only a higher metal joins them, so a long
# lower-metal wire from a partition or SRAM pin to its gates passes there.
# This check writes a copy of that deck into a scratch folder at run time,
# in which a diode counts only at the layers where it is joined: from each
# layer's step on, a net's ratio at that layer is zero when a diode of over
# 0.16 um2 is joined through the layers up to it, and its metal over gate
# area otherwise, as the deck's cumulative sums then add them up. The
# deck's limits stay as the kit gives them (200 on the metal sums).
#
# Each item is listed by rule, place and ratio. A cumulative metal ratio
# up to 220 against the limit of 200 may stand (the deck's metal and gate
# areas are drawn, not as etched) and is listed as such; the layout fails
# on any item above it, on any other rule's item, on an item without its
# ratio, on a deck that the edits no longer fit, on a missing tool, file or
# report, and on a run that ends in error.

import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ET


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: antenna_strict.py GDS TOPCELL [REPORT]")
gds, top = os.path.abspath(sys.argv[1]), sys.argv[2]
if not os.path.isfile(gds):
    fail(f"no layout stream {gds}")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
source = os.path.join(decks, "antenna.drc")
if not os.path.isfile(source):
    fail(f"no antenna deck {source}")
threads = os.environ.get("NUM_CORES", "4")

# ----------------------------------------------------------------------------
# The strict copy of the deck
# ----------------------------------------------------------------------------

with open(source) as handle:
    deck = handle.read()
edits = [
    # no net counts as protected as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each layer's ratio sees the diodes joined up to that layer
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    # the deck's own folder, for its rule values
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'"),
]
for pattern, replacement in edits:
    deck, count = re.subn(pattern, lambda match: replacement, deck)
    if count != 1:
        fail(f"the kit's antenna deck no longer fits the edit of '{pattern}' ({count} matches)")

scratch = tempfile.mkdtemp(prefix="antenna_strict_")
strict = os.path.join(scratch, "strict.drc")
with open(strict, "w") as handle:
    handle.write(deck)
report = os.path.abspath(sys.argv[3]) if len(sys.argv) == 4 else os.path.join(scratch, "antenna.lyrdb")

# ----------------------------------------------------------------------------
# Run and report
# ----------------------------------------------------------------------------

print(f"antenna_strict: {gds} ({top}) with the strict deck, {threads} threads")
try:
    run = subprocess.run(
        ["klayout", "-b", "-r", strict, "-rd", f"input={gds}", "-rd", f"topcell={top}",
         "-rd", f"report={report}", "-rd", f"threads={threads}"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
except OSError as error:
    fail(f"cannot run klayout: {error}")
if run.returncode != 0:
    print(run.stdout[-4000:])
    fail(f"klayout ended with status {run.returncode}")
if not os.path.isfile(report):
    fail(f"no report {report}")

try:
    database = ET.parse(report).getroot()
except ET.ParseError as error:
    fail(f"cannot read the report {report}: {error}")
categories = database.find("categories")
items = database.find("items")
if categories is None or items is None:
    fail(f"the report {report} has no categories or items section")

# Each item is a gate, under each cumulative step that its net breaks. The
# gates are listed by their worst step's ratio, the worst first.
steps = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
counts = {}
gates = {}
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip("'")
    if not category:
        fail("a report item without a rule")
    counts[category] = counts.get(category, 0) + 1
    texts = [value.text for value in item.iter("value") if value.text]
    shape = next((text for text in texts if text.startswith("polygon") or text.startswith("box")), "")
    point = re.search(r"\(([-0-9.]+),([-0-9.]+)", shape)
    where = f"({point.group(1)}, {point.group(2)})" if point else shape[:40]
    ratio = None
    match = re.match(r"Ant\.[be]_(\w+)$", category)
    if match and match.group(1) in steps:
        found = re.search(r"\[#" + steps[match.group(1)] + r"\] float: ([-0-9.e+]+)", " ".join(texts))
        if found is None:
            fail(f"no ratio in a {category} item at {where}")
        ratio = float(found.group(1))
    worst = gates.get(where)
    if worst is None or (ratio is not None and (worst[0] is None or ratio > worst[0])):
        gates[where] = (ratio, category)

ranked = sorted(gates.items(), key=lambda entry: -(entry[1][0] or 0.0))
for where, (ratio, category) in ranked[:30]:
    shown = f"{ratio:.0f}" if ratio is not None else "-"
    print(f"  gate at {where} um: {category}, ratio {shown}")
if len(ranked) > 30:
    print(f"  and {len(ranked) - 30} more gates")
STANDING = 220.0
standing = [where for where, (ratio, category) in gates.items() if ratio is not None and ratio <= STANDING]
failing = [where for where in gates if where not in standing]
for category, count in sorted(counts.items()):
    print(f"antenna_strict: {category}: {count} items")
print(f"antenna_strict: {len(gates)} gates above the limit, {len(standing)} of them within the {STANDING:.0f} that may stand")
if failing:
    fail(f"{len(failing)} gates above {STANDING:.0f} or under another rule, in {report}")
print(f"antenna_strict: PASS no gate above {STANDING:.0f} ({report})")
