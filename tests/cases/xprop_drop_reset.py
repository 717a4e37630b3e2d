import argparse
import re
import sys
from pathlib import Path

# a bad copy of one RTL file for the four-state check: the reset value of one
# register is taken out, so the register keeps its unknown start value
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("register")
parser.add_argument("target")
arguments = parser.parse_args()

lines = Path(arguments.source).read_text().splitlines(keepends=True)
pattern = re.compile(rf"^\s*{re.escape(arguments.register)}\s*<=\s*(\d*'[bdh][0-9a-fA-F_]+|'0|'1|0|1)\s*;")
matches = [number for number, line in enumerate(lines) if pattern.match(line)]
if len(matches) != 1:
    print(f"expected one reset assignment of {arguments.register}, found {len(matches)}")
    sys.exit(1)

removed = lines.pop(matches[0])
Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.target).write_text("".join(lines))
print(f"removed line {matches[0] + 1} of {arguments.source}: {removed.strip()}")
