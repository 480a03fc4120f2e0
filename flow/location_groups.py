# ----------------------------------------------------------------------------
# location_groups.py  --  Pin groups by recursive bisection of location
# ----------------------------------------------------------------------------

import math


def centre(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Bisection along the longer side, down to groups of at most size pins whose
# box is at most span round (half perimeter, database units)
def groups(pins, size, span):
    xs = [centre(pin)[0] for pin in pins]
    ys = [centre(pin)[1] for pin in pins]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if len(pins) <= size and width + height <= span or len(pins) == 1:
        return [pins]
    axis = 0 if width >= height else 1
    ordered = sorted(pins, key=lambda pin: centre(pin)[axis])
    parts = max(2, math.ceil(len(pins) / size))
    cut = (parts // 2) * len(pins) // parts
    return groups(ordered[:cut], size, span) + groups(ordered[cut:], size, span)
