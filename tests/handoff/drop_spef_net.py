"""Copy of a SPEF without the parasitics of one net."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--index", type=int, default=100, help="which *D_NET to drop, counted from 0")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()
sections = [match for match in re.finditer(r"^\*D_NET (\S+).*?^\*END\n", text, re.MULTILINE | re.DOTALL)]
if len(sections) <= arguments.index:
    sys.exit(f"{arguments.source} has only {len(sections)} nets")
dropped = sections[arguments.index]
with open(arguments.target, "w") as handle:
    handle.write(text[:dropped.start()] + text[dropped.end():])
print(f"dropped net {dropped.group(1)} of {len(sections)}")
