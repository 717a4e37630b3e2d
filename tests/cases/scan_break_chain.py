import argparse
import re
import sys
from pathlib import Path

# a bad copy of a gate netlist for the scan check: the scan input of one flop
# inside a chain is moved onto the net of its own D input
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--flop", type=int, default=100, help="which scan flop of the file, counted from 0")
arguments = parser.parse_args()

text = Path(arguments.source).read_text()
instance = re.compile(r"^ (SDFH\w+) +(\\\S+ |\S+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
pin = re.compile(r"\.(\w+)\(((?:\\\S+ )|[^()]*?)\)")

candidates = []
for match in instance.finditer(text):
    pins = {name: value.strip() for name, value in pin.findall(match.group(3))}
    if "SI" in pins and "D" in pins and not pins["SI"].startswith("scan_in"):
        candidates.append((match, pins))
if len(candidates) <= arguments.flop:
    print(f"only {len(candidates)} scan flops with a scan input inside a chain in {arguments.source}")
    sys.exit(1)

match, pins = candidates[arguments.flop]
body = match.group(3)
start = body.index(".SI(")
end = body.index(")", start + 4 + len(pins["SI"]))
broken = body[:start] + f".SI({pins['D']} " + body[end:]
text = text[:match.start(3)] + broken + text[match.end(3):]
Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.target).write_text(text)
print(f"{match.group(2).strip()}: SI moved from {pins['SI']} to {pins['D']}")
