import re
import sys

source, target, instance = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()

# the instance statement runs from its cell and name to the first ");" after them
found = re.search(r"^[ \t]*\w+[ \t]+%s[ \t]*\(.*?\);[ \t]*\n" % re.escape(instance), text, re.M | re.S)
if found is None:
    sys.exit("%s has no instance %s" % (source, instance))
with open(target, "w") as stream:
    stream.write(text[:found.start()] + text[found.end():])
print("%s without %s (%d lines) written to %s" % (source, instance, found.group(0).count("\n"), target))
