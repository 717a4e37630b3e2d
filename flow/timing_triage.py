import argparse
import collections
import re

parser = argparse.ArgumentParser(description="groups failing setup paths by their start and end registers")
parser.add_argument("report", help="report_checks -format summary output")
parser.add_argument("--top", type=int, default=15)
options = parser.parse_args()

INDEX = re.compile(r"\\?\[\d+\\?\]|\d+")


def group(name):
    name = name.split("/")
    name = name[:-1] if len(name) > 1 and re.match(r"^[A-Z]+$", name[-1]) else name
    return INDEX.sub("*", "/".join(name))


paths = collections.defaultdict(list)
with open(options.report) as stream:
    for line in stream:
        found = re.match(r"^(\S+) \(.*?\)\s+(\S+) \(.*?\)\s+(-?\d+\.\d+)\s*$", line)
        if found and float(found.group(3)) < 0:
            start, end, slack = found.group(1), found.group(2), float(found.group(3))
            paths[(group(start), group(end))].append(slack)

total = sum(len(slacks) for slacks in paths.values())
tns = sum(sum(slacks) for slacks in paths.values())
print("%d failing endpoints, total %.1f ps" % (total, tns))
print("%9s %7s %9s  %s" % ("worst ps", "count", "total ps", "start -> end"))
ranked = sorted(paths.items(), key=lambda item: min(item[1]))
for (start, end), slacks in ranked[:options.top]:
    print("%9.1f %7d %9.1f  %s -> %s" % (min(slacks), len(slacks), sum(slacks), start, end))
