"""Copy of a LEF abstract with one pin's shapes moved to another layer."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--layer", required=True)
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()
pattern = re.compile(r"(  PIN " + re.escape(arguments.pin) + r"\n.*?  END " + re.escape(arguments.pin) + r"\n)", re.DOTALL)
match = pattern.search(text)
if not match:
    sys.exit(f"no pin {arguments.pin} in {arguments.source}")
moved = re.sub(r"LAYER \S+ ;", f"LAYER {arguments.layer} ;", match.group(1))
with open(arguments.target, "w") as handle:
    handle.write(text[:match.start()] + moved + text[match.end():])
print(f"moved {arguments.pin} to {arguments.layer}")
