import argparse
import json
import math
import re
import sys

TOTAL_SHARE = 3.0
TOP_SHARE = 2.0
PARTITION_SHARE = 1.0
SUPPLY_AGREEMENT = 0.05
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DROP_TEXT = re.compile(r"^(" + NUMBER + r") % \(at most [^)]*\), (" + NUMBER + r") mV\b")

failures = []


def check(name, passed, detail):
    print("%-6s %-34s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def read_level(path):
    """The level's name and {rail: (percent, millivolts)}, or None where the report can't give them."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        check("report " + path, False, str(error))
        return None, None
    name = report.get("name") or path
    figures = report.get("figures") or {}
    percent = figures.get("ir_drop_pct")
    millivolts = figures.get("ir_drop_mv")
    check("figures " + name, is_number(percent) and is_number(millivolts),
          "ir_drop_pct %s, ir_drop_mv %s" % tuple("%.5g" % value if is_number(value) else repr(value)
                                                 for value in (percent, millivolts)))

    # one item for each rail
    items = ((report.get("checks") or {}).get("ir") or {}).get("items") or []
    rails = {}
    for item in items:
        if not str(item.get("name", "")).startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        found = DROP_TEXT.match(str(item.get("text", "")))
        check("rail %s %s read" % (name, rail), found is not None, repr(item.get("text")))
        if found:
            rails[rail] = (float(found.group(1)), float(found.group(2)))
    check("rails " + name, bool(rails), " ".join(sorted(rails)) or "no drop item in the ir check")
    if not rails or not is_number(percent):
        return name, None

    # the figure is the worst rail, so a report whose items disagree with it is not trusted
    worst = max(value[0] for value in rails.values())
    check("worst rail " + name, abs(worst - percent) <= 1e-4 * max(1.0, percent),
          "items %.5g %%, figure %.5g %%" % (worst, percent))
    return name, rails


parser = argparse.ArgumentParser(description="holds each level's static IR drop to its share of the limit")
parser.add_argument("--top", required=True, help="the top's report.json")
parser.add_argument("--partition", action="append", required=True, help="a partition's report.json")
options = parser.parse_args()

top_name, top_rails = read_level(options.top)
partitions = [read_level(path) for path in options.partition]
names = [name for name, _ in partitions]
check("levels", top_name not in names and len(set(names)) == len(names),
      "top %s, partitions %s" % (top_name, " ".join(map(str, names))))

if top_rails is not None:
    print()
    print("%-12s %-6s %9s %9s %9s" % ("level", "rail", "drop (%)", "drop (mV)", "share (%)"))
    for rail, (percent, millivolts) in sorted(top_rails.items()):
        print("%-12s %-6s %9.3f %9.3g %9.1f" % (top_name, rail, percent, millivolts, TOP_SHARE))
    for name, rails in partitions:
        for rail, (percent, millivolts) in sorted((rails or {}).items()):
            print("%-12s %-6s %9.3f %9.3g %9.1f" % (name, rail, percent, millivolts, PARTITION_SHARE))
    print()

    for rail, (percent, millivolts) in sorted(top_rails.items()):
        check("share %s %s" % (top_name, rail), percent <= TOP_SHARE, "%.3f %% (at most %.1f)" % (percent, TOP_SHARE))
    for name, rails in partitions:
        if rails is None:
            continue
        check("rails %s against %s" % (name, top_name), set(rails) == set(top_rails),
              "%s against %s" % (" ".join(sorted(rails)), " ".join(sorted(top_rails))))
        for rail in sorted(set(rails) & set(top_rails)):
            percent, millivolts = rails[rail]
            check("share %s %s" % (name, rail), percent <= PARTITION_SHARE,
                  "%.3f %% (at most %.1f)" % (percent, PARTITION_SHARE))
            total = percent + top_rails[rail][0]
            check("sum %s+%s %s" % (top_name, name, rail), total <= TOTAL_SHARE,
                  "%.3f %% (at most %.1f)" % (total, TOTAL_SHARE))

            # percentages add only over one supply, which each level's own figures imply
            if percent > 0 and top_rails[rail][0] > 0:
                supply = 0.1 * millivolts / percent
                top_supply = 0.1 * top_rails[rail][1] / top_rails[rail][0]
                check("supply %s %s" % (name, rail), abs(supply - top_supply) <= SUPPLY_AGREEMENT * top_supply,
                      "%.3f V against the top's %.3f V" % (supply, top_supply))

print("IR SPLIT %s" % ("FAIL, %d checks failed" % len(failures) if failures else "PASS"))
sys.exit(1 if failures else 0)
