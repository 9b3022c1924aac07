# ==========================================================================
# abstract.py : merge two abstracts' obstructions by layer
# ==========================================================================
# python3 abstract.py WHOLE.lef SHAPES.lef "LAYER..." OUT.lef
#
# The obstruction of each named layer is taken from SHAPES.lef, the rest
# from WHOLE.lef; pins and everything else come from WHOLE.lef.

import re
import sys

whole_path, shapes_path, names, out_path = sys.argv[1:5]
layers = set(names.split())


def obstructions(text):
    """Layer name to its lines, from the one OBS section of the macro."""
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        sys.exit(f"no OBS section found")
    found = {}
    layer = None
    for line in match.group(1).splitlines():
        heading = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if heading:
            layer = heading.group(1)
            found.setdefault(layer, [])
        elif layer is None:
            sys.exit(f"unparsed line before the first layer: {line}")
        else:
            found[layer].append(line)
    return match, found


whole = open(whole_path).read()
shapes = open(shapes_path).read()
whole_match, whole_layers = obstructions(whole)
_, shape_layers = obstructions(shapes)
missing = layers - set(shape_layers)
if missing:
    sys.exit(f"{shapes_path} has no obstruction on {', '.join(sorted(missing))}")

merged = []
for layer in list(whole_layers) + [name for name in shape_layers if name in layers and name not in whole_layers]:
    lines = shape_layers[layer] if layer in layers else whole_layers[layer]
    merged.append(f"    LAYER {layer} ;")
    merged.extend(lines)
body = "  OBS\n" + "\n".join(merged) + "\n  END\n"
open(out_path, "w").write(whole[:whole_match.start()] + body + whole[whole_match.end():])
for layer in layers:
    print(f"{layer}: {len(shape_layers[layer])} lines from {shapes_path}")
