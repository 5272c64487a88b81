#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh : antenna ratios of the GDS with a stricter deck
# ============================================================================
# The kit's deck counts every diffusion on a net, however high the metal that
# joins it, so a gate driven through an SRAM pin or a diode reached only on a
# higher layer passes. The copy made here drops a layer's ratio only where a
# diffusion is joined at or below that layer, and judges every net against
# the limit without a diode.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "ANTENNA FAIL: $*"
  exit 1
}

ANTENNA_GDS=${ANTENNA_GDS:-${FLOW_DIR:-build/flow}/final.gds}
ANTENNA_TOP=${ANTENNA_TOP:-meersburg_se}
ANTENNA_TIMEOUT=${ANTENNA_TIMEOUT:-7200}
build=$(realpath -s -m "${BUILD_DIR:-build/antenna/strict}")
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
command -v klayout > /dev/null || fail "no klayout"
command -v python3 > /dev/null || fail "no python3"
[ -f "$deck_dir/antenna.drc" ] || fail "no kit deck $deck_dir/antenna.drc"
[ -f "$ANTENNA_GDS" ] || fail "no GDS $ANTENNA_GDS"
mkdir -p "$build"
echo "gds      $ANTENNA_GDS (top $ANTENNA_TOP)"

# ============================================================================
# Stricter copy of the kit's deck
# ============================================================================
deck=$build/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$deck" || fail "sed on the kit deck"

# A kit deck of another form would leave the copy as lenient as the original
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
  [ "$(grep -cF "$pattern" "$deck")" -eq 1 ] || fail "kit deck changed, '$pattern' not made exactly once in $deck"
done

# ============================================================================
# Deck run
# ============================================================================
report=$build/antenna_strict.lyrdb
rm -f "$report"
start=$(date +%s)
timeout "$ANTENNA_TIMEOUT" klayout -b -r "$deck" -rd input="$(realpath -s "$ANTENNA_GDS")" -rd topcell="$ANTENNA_TOP" \
  -rd report="$report" -rd threads=2 > "$build/antenna_strict.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "deck     $deck, $seconds s"
[ "$status" -ne 124 ] || fail "deck did not end within $ANTENNA_TIMEOUT s"
[ "$status" -eq 0 ] || { tail -5 "$build/antenna_strict.log"; fail "klayout exit $status"; }
[ -s "$report" ] || fail "no report $report"

# ============================================================================
# Report
# ============================================================================
# Only the cumulative metal rules (Ant.b) carry a ratio that the allowance of
# 220 applies to. Markers of every other rule count as failures.
python3 - "$report" "$build/antenna_markers.txt" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

ALLOWED_RATIO = 220.0
LISTED = 20
RATIO_NAME = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED = (["Ant.a", "Ant.c"] + [f"Ant.b_{metal}" for metal in RATIO_NAME]
            + [f"Ant.d_{via}" for via in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])
PROPERTY = re.compile(r"^\[#?([^\]]+)\]\s+float:\s+(\S+)")

report_path, marker_path = sys.argv[1:]
try:
    root = ET.parse(report_path).getroot()
except (ET.ParseError, OSError) as error:
    print(f"ANTENNA FAIL: report not readable ({error})")
    sys.exit(1)

rules = [category.findtext("name") for category in root.iter("category") if category.find("name") is not None]
missing = [rule for rule in REQUIRED if rule not in rules]
if missing:
    print(f"ANTENNA FAIL: report lacks {', '.join(missing)}")
    sys.exit(1)

# Markers by rule
markers = {rule: [] for rule in rules}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in markers:
        print(f"ANTENNA FAIL: marker of unknown rule '{rule}'")
        sys.exit(1)
    shape = ""
    properties = {}
    for value in item.iter("value"):
        text = value.text or ""
        match = PROPERTY.match(text)
        if match:
            properties[match.group(1)] = float(match.group(2))
        elif not shape:
            shape = text
    markers[rule].append((item.findtext("cell"), shape, properties))

# Judge each marker
failures = []
notes = []
for rule in rules:
    metal = rule[len("Ant.b_"):] if rule.startswith("Ant.b_") else None
    ratios = []
    for cell, shape, properties in markers[rule]:
        ratio = properties.get(RATIO_NAME.get(metal, ""))
        line = f"{rule:16s} {cell} {shape}"
        if ratio is not None:
            ratios.append(ratio)
            line += f" ratio {ratio:.1f}"
        if metal and ratio is not None and ratio <= ALLOWED_RATIO:
            notes.append(line)
        else:
            failures.append(line)
    count = len(markers[rule])
    summary = f"{rule:16s} {count:6d}"
    if ratios:
        summary += f"   ratio {min(ratios):.1f} to {max(ratios):.1f}"
    elif count and metal:
        summary += "   ratio not readable, every marker fails"
    elif count:
        summary += "   every marker fails"
    print(summary)

with open(marker_path, "w") as listing:
    for line in failures:
        listing.write(f"FAIL {line}\n")
    for line in notes:
        listing.write(f"NOTE {line}\n")
for kind, lines in [("NOTE", notes), ("FAIL", failures)]:
    for line in lines[:LISTED]:
        print(f"{kind} {line}")
    if len(lines) > LISTED:
        print(f"{kind} ... {len(lines) - LISTED} more in {marker_path}")

print(f"{len(notes)} markers from 200 to {ALLOWED_RATIO:.0f} stand as notes")
if failures:
    print(f"ANTENNA FAIL: {len(failures)} markers")
    sys.exit(1)
print("ANTENNA PASS")
EOF
