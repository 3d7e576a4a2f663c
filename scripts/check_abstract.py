#!/usr/bin/env python3
# ===========================================================================
# check_abstract.py  Keep-out of the top's abstract open to the SoC
# ===========================================================================
# Usage: scripts/check_abstract.py LEF [MACRO]

import re
import sys

OPEN_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}
STRAP_LAYERS = ("TopMetal1", "TopMetal2")
TOLERANCE = 1e-3


def fail(message):
    print("ABSTRACT-ERROR: %s" % message)
    sys.exit(1)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def covered(rects, target):
    """Area of target covered by the union of rects."""
    clipped = [(max(r[0], target[0]), max(r[1], target[1]), min(r[2], target[2]), min(r[3], target[3]))
               for r in rects if overlap(r, target)]
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    ys = sorted({y for r in clipped for y in (r[1], r[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in clipped):
                total += (x1 - x0) * (y1 - y0)
    return total


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

if len(sys.argv) not in (2, 3):
    fail("usage: check_abstract.py LEF [MACRO]")
path = sys.argv[1]
macro = sys.argv[2] if len(sys.argv) == 3 else "stilt_acq"
try:
    text = open(path).read()
except OSError as error:
    fail("cannot read %s: %s" % (path, error))

statements = [s.split() for s in re.sub(r"#[^\n]*", "", text).replace(";", " ;\n").splitlines()]
statements = [s for s in statements if s]

size = None
in_macro = False
section = None
layer = None
shapes = []
for words in statements:
    word = words[0]
    if word == "MACRO":
        in_macro = words[1] == macro
        continue
    if not in_macro:
        continue
    if word == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif word in ("OBS", "PIN"):
        section = word
        layer = None
    elif word == "END" and len(words) == 2 and words[1] == macro:
        in_macro = False
    elif word == "END" and section == "OBS":
        section = None
    elif word == "END" and section == "PIN" and len(words) == 2:
        section = None
    elif word in ("PORT", "END"):
        layer = None
    elif section and word == "LAYER":
        layer = words[1]
    elif section and layer and word == "RECT":
        numbers = [w for w in words[1:] if w != ";"]
        if numbers[0] == "MASK":
            numbers = numbers[2:]
        if len(numbers) != 4:
            fail("unparsed rectangle '%s' on %s" % (" ".join(words), layer))
        shapes.append((section, layer, tuple(float(n) for n in numbers)))
    elif section and layer and word in ("POLYGON", "PATH", "ITERATE", "VIA"):
        fail("unparsed %s on %s in %s: the check reads rectangles only" % (word, layer, section))

if size is None:
    fail("no MACRO %s with a SIZE in %s" % (macro, path))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The keep-out is the square at the north-east corner whose side is a
# quarter of the die height
width, height = size
side = height / 4
die = (0.0, 0.0, width, height)
keep_out = (width - side, height - side, width, height)
print("die %.3f x %.3f um, keep-out x %.3f to %.3f, y %.3f to %.3f um" % (width, height, *keep_out[::2], *keep_out[1::2]))
problems = []

blocked = sorted({(section, layer) for section, layer, rect in shapes
                  if layer in OPEN_LAYERS and overlap(rect, keep_out)})
for section, layer in blocked:
    problems.append("%s shapes on %s over the keep-out" % ("obstruction" if section == "OBS" else "pin", layer))

outline = [rect for section, layer, rect in shapes if section == "OBS" and layer == "OVERLAP"]
if not outline:
    problems.append("no OVERLAP outline, so the SoC cannot place cells in the keep-out")
else:
    if any(overlap(rect, keep_out) for rect in outline):
        problems.append("the OVERLAP outline covers the keep-out")
    if any(r[0] < -TOLERANCE or r[1] < -TOLERANCE or r[2] > width + TOLERANCE or r[3] > height + TOLERANCE
           for r in outline):
        problems.append("the OVERLAP outline leaves the die")
    expected = width * height - side * side
    if abs(covered(outline, die) - expected) > 1.0:
        problems.append("the OVERLAP outline covers %.1f um2, the die less the keep-out is %.1f um2"
                        % (covered(outline, die), expected))

# The strap layers keep their obstruction over the keep-out, as far as
# their obstruction reaches elsewhere
for name in STRAP_LAYERS:
    rects = [rect for _, layer, rect in shapes if layer == name]
    if not rects:
        problems.append("no %s shapes in the abstract" % name)
        continue
    reach = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    target = (max(reach[0], keep_out[0]), max(reach[1], keep_out[1]), min(reach[2], keep_out[2]), min(reach[3], keep_out[3]))
    if not overlap(target, keep_out):
        problems.append("no %s shapes over the keep-out" % name)
        continue
    share = covered(rects, target) / area(target)
    print("%s over the keep-out: %.1f%% of x %.3f to %.3f, y %.3f to %.3f um"
          % (name, 100 * share, target[0], target[2], target[1], target[3]))
    if share < 0.99999:
        problems.append("%s covers %.1f%% of the keep-out, so its straps there are not shown" % (name, 100 * share))

for problem in problems:
    print("ABSTRACT-ERROR: %s" % problem)
if problems:
    print("FAIL abstract keep-out: %d problems in %s" % (len(problems), path))
    sys.exit(1)
print("PASS abstract keep-out: Metal1 to Metal5 open over the keep-out, OVERLAP outline of the die less "
      "the keep-out, TopMetal1 and TopMetal2 kept, in %s" % path)
