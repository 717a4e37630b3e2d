"""Run the metal-gap deck (signoff/decks/metal_gaps.drc) on one GDS and list its markers by rule.

    check_metal_gaps.py GDS TOP_CELL OUT_DIR

Prints 'RULE COUNT' for every rule that the deck declares, then PASS or FAIL; exits 1 on any
marker, and 2 when KLayout fails or leaves no readable report that declares the deck's rules.
signoff runs the same deck on each level's GDS (decks.own); this script holds the deck to the
project's test layouts (make metal-gaps-bad).
"""
import collections
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DECK = os.path.join(ROOT, "signoff", "decks", "metal_gaps.drc")
RULES = ["M1.GAP", "M2.GAP", "M3.GAP"]


def main():
    gds, top, out = sys.argv[1:4]
    os.makedirs(out, exist_ok=True)
    report = os.path.join(out, "metal_gaps.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", "input=" + os.path.abspath(gds),
                          "-rd", "top_cell=" + top, "-rd", "report=" + report],
                         capture_output=True, text=True)
    with open(os.path.join(out, "metal_gaps.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        print("ERROR klayout exited with %d; see %s" % (run.returncode, os.path.join(out, "metal_gaps.log")))
        return 2
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print("ERROR no readable report: %s" % error)
        return 2
    declared = [entry.findtext("name") for entry in root.iterfind(".//categories/category")]
    if sorted(declared) != sorted(RULES) or root.findtext("top-cell") != top:
        print("ERROR the report declares %s on %s, expected %s on %s"
              % (declared, root.findtext("top-cell"), RULES, top))
        return 2
    counts = collections.Counter(item.findtext("category", "").strip("'\"") for item in root.iterfind("items/item"))
    unknown = set(counts) - set(RULES)
    if unknown:
        print("ERROR markers of undeclared rules: %s" % sorted(unknown))
        return 2
    for rule in RULES:
        print("%s %d" % (rule, counts[rule]))
    total = sum(counts.values())
    print("%s metal gaps: %d markers" % ("FAIL" if total else "PASS", total))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
