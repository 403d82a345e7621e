#!/usr/bin/env python3
"""Adds 25 ps to the rising setup constraint of pin din in a timing model (a fault for the top-level run)."""

import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r'pin\("din"\) \{.*?\n    \}\n', text, re.S)
arc = re.search(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)("\);)',
                pin.group(0) if pin else "")
if arc is None:
    sys.exit("no setup arc on pin din")
changed = arc.group(1) + f"{float(arc.group(2)) + 25:.5f}" + arc.group(3)
block = pin.group(0).replace(arc.group(0), changed)
sys.stdout.write(text[:pin.start()] + block + text[pin.end():])
