"""Copy of a Liberty model with the constraint values of one pin's arc shifted."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--type", required=True, help="timing_type of the arc, for example setup_rising")
parser.add_argument("--by", type=float, required=True, help="ns added to every value")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()
pin = re.search(r'\n    pin\("' + re.escape(arguments.pin) + r'"\) \{\n.*?\n    \}\n', text, re.DOTALL)
if not pin:
    sys.exit(f"no pin {arguments.pin} in {arguments.source}")
block = pin.group(0)
arc = re.search(r"      timing\(\) \{\n(?:(?!      timing\(\)).)*?timing_type : " + re.escape(arguments.type)
                + r"\s*;.*?\n      \}\n", block, re.DOTALL)
if not arc:
    sys.exit(f"no {arguments.type} arc on {arguments.pin}")


def shift(match):
    values = [float(value) + arguments.by for value in match.group(1).split(",")]
    return 'values("' + ",".join(f"{value:.5f}" for value in values) + '")'


shifted = re.sub(r'values\("([^"]*)"\)', shift, arc.group(0))
block = block[:arc.start()] + shifted + block[arc.end():]
with open(arguments.target, "w") as handle:
    handle.write(text[:pin.start()] + block + text[pin.end():])
print(f"shifted the {arguments.type} arc of {arguments.pin} by {arguments.by} ns")
