#!/usr/bin/env python3
"""Bad input for the bump check: the first VDD point of a bump file moved 2.7 um east, half the
strap pitch, off its VDD strap and onto the VSS strap beside it."""

import re
import sys

text = open(sys.argv[1]).read()
point = re.compile(r'\["M9", ([0-9.]+), ').search(text, text.index("sources.VDD"))
moved = f'["M9", {round(float(point.group(1)) + 2.7, 3)}, '
sys.stdout.write(text[:point.start()] + moved + text[point.end():])
