import argparse
import json
import re
import sys

# KIT FIGURES
METAL5_PITCH = 0.42
METAL5_WIDTH = 0.20
METAL5_SPACING = 0.21
RESERVED_EVERY = 4
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def fail(message):
    print("top_abstract_lef: FAIL %s" % message)
    sys.exit(1)


def outside_keepout(die, keepout):
    """Rectangles that cover the die but the keep-out square at its corner."""
    x0, y0, x1, y1 = die
    kx0, ky0, kx1, ky1 = keepout
    if (kx1, ky1) != (x1, y1):
        fail("the keep-out %s is not at the die's northeast corner" % (keepout,))
    return [(x0, y0, x1, ky0), (x0, ky0, kx0, y1)]


def between_reserved(die, keepout):
    """Metal5 rectangles between the reserved tracks, each a minimum spacing
    clear of a minimum-width wire on the track, outside the keep-out."""
    x0, y0, x1, y1 = die
    pitch = RESERVED_EVERY * METAL5_PITCH
    clear = METAL5_WIDTH / 2 + METAL5_SPACING
    tracks = []
    y = y0 + pitch
    while y < y1:
        tracks.append(y)
        y += pitch
    edges = [y0 - clear] + tracks + [y1 + clear]
    boxes = []
    for low, high in zip(edges, edges[1:]):
        bottom, top = max(y0, low + clear), min(y1, high - clear)
        if top <= bottom:
            continue
        for box in outside_keepout(die, keepout):
            b0, b1 = max(bottom, box[1]), min(top, box[3])
            if b1 > b0:
                boxes.append((box[0], b0, box[2], b1))
    return tracks, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    die, keepout = plan["die"], plan["keepout"]
    text = open(args.lef).read()
    found = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not found:
        fail("no OBS section in %s" % args.lef)
    layers = re.findall(r"LAYER (\S+) ;", found.group(1))
    if not layers:
        fail("the OBS section names no layer")

    # The SoC routes on the reserved Metal5 tracks and places its process
    # monitor in the keep-out, so the abstract blocks neither.
    tracks, metal5 = between_reserved(die, keepout)
    lines = ["  OBS"]
    for layer in layers:
        lines.append("    LAYER %s ;" % layer)
        if layer == "Metal5":
            boxes = metal5
        elif layer in KEEPOUT_LAYERS:
            boxes = outside_keepout(die, keepout)
        else:
            boxes = [tuple(die)]
        for box in boxes:
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % box)
    lines.append("  END")
    text = text[:found.start()] + "\n" + "\n".join(lines) + "\n" + text[found.end():]
    open(args.lef, "w").write(text)
    print("top_abstract_lef: %d reserved Metal5 tracks and the keep-out %s left open" % (len(tracks), keepout))


main()
