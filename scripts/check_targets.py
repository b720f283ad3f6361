#!/usr/bin/env python3
"""Hold the layouts to the plan's SLVT share, slice channels and feed pin reserve."""

import argparse
import fnmatch
import re
import sys

from check_floorplan import Check, read_def, read_lef, unescape

SLVT_SHARE = 35.0
CHANNEL_LIMIT = 12.0
FEED_RESERVE = 80.0

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_blockages(path):
    boxes = []
    inside = False
    record = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["BLOCKAGES"]:
                inside = True
            elif inside and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside:
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    kind = "placement" if "PLACEMENT" in record else "routing"
                    for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                        x0, y0, x1, y1 = (float(value) for value in rect)
                        boxes.append((kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                    record = ""
    return boxes


def check_slvt(check, design, level):
    logic = [c["master"] for c in design["components"].values()
             if re.search(r"_ASAP7_75t_S?L$", c["master"]) and not PHYSICAL_ONLY.match(c["master"])]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in logic)
    share = 100.0 * slvt / len(logic) if logic else None
    if share is None:
        check.expect(False, "SLVT share of %s cannot be measured: no standard cell in the DEF" % level)
    else:
        check.expect(share <= SLVT_SHARE, "SLVT share of %s %.1f%% at most %.0f%% (%d of %d cells, taps and fill left out)"
                     % (level, share, SLVT_SHARE, slvt, len(logic)))
    return slvt, len(logic)


def slice_boxes(design, sizes):
    dbu = design["dbu"]
    boxes = []
    for name, component in design["components"].items():
        if component["master"] != "lcu_slice":
            continue
        width, height = sizes["lcu_slice"]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        boxes.append((unescape(name), (x, y, x + width, y + height)))
    return sorted(boxes, key=lambda item: item[1][1], reverse=True)


def check_channels(check, boxes):
    check.expect(len(boxes) == 4, "4 slices placed in the top (%d found)" % len(boxes))
    for (upper, upper_box), (lower, lower_box) in zip(boxes, boxes[1:]):
        channel = upper_box[1] - lower_box[3]
        check.expect(0.0 < channel <= CHANNEL_LIMIT, "channel between %s and %s %.2f um, above 0 and at most %.0f"
                     % (upper, lower, channel, CHANNEL_LIMIT))


def check_feed_reserve(check, design, boxes, blockages, pattern):
    dbu = design["dbu"]
    x0, y0, x1, y1 = [value / dbu for value in design["die"]]
    feeds = []
    others = []
    for name, pin in design["pins"].items():
        if pin["special"] or pin["x"] is None:
            continue
        point = (pin["x"] / dbu, pin["y"] / dbu)
        if fnmatch.fnmatchcase(unescape(name), pattern):
            feeds.append((unescape(name), point))
        else:
            others.append((unescape(name), point))
    if not feeds:
        check.expect(False, "feed pin reserve cannot be measured: no pin matches %s" % pattern)
        return
    off_edge = [name for name, (x, y) in feeds if x1 - x > 1.0]
    check.expect(not off_edge, "%d feed pins (%s) on the east edge (%d off it%s)"
                 % (len(feeds), pattern, len(off_edge), ", such as " + off_edge[0] if off_edge else ""))

    # the strip between the slices' east edge and the die edge, from the highest feed pin up by the reserve
    low = min(y for _, (x, y) in feeds)
    high = max(y for _, (x, y) in feeds)
    # on the DEF's grid, so that a blockage that ends at the slices' edge does not count by round-off
    west = round(max(box[2] for _, box in boxes) * dbu) / dbu if boxes else x1 - 1.0
    top = high + FEED_RESERVE
    check.expect(top <= y1, "feed pins span %.2f to %.2f um, so the reserve ends at %.2f um, %.2f um inside the north edge"
                 % (low, high, top, y1 - top))
    intruders = [name for name, (x, y) in others if x >= west and high < y <= top]
    check.expect(not intruders, "no other pin in the reserve from %.2f to %.2f um on the east edge (%d found%s)"
                 % (high, top, len(intruders), ", such as " + intruders[0] if intruders else ""))
    blocked = [(kind, box) for kind, box in blockages
               if box[2] / dbu > west and box[0] / dbu < x1 and box[3] / dbu > high and box[1] / dbu < top]
    check.expect(not blocked, "no blockage in the reserve east of %.2f um (%d found%s)"
                 % (west, len(blocked), ", such as a %s blockage at %s" % (blocked[0][0], " ".join("%.2f" % (value / dbu) for value in blocked[0][1]))
                     if blocked else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="the slice's DEF")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--lef", required=True, help="the slice's LEF view")
    parser.add_argument("--feed-pins", required=True, help="pattern of the array feed-out pins")
    arguments = parser.parse_args()

    check = Check()
    sizes, _ = read_lef([arguments.lef])
    slice_design = read_def(arguments.slice)
    top_design = read_def(arguments.top)

    slice_slvt, slice_cells = check_slvt(check, slice_design, "lcu_slice")
    top_slvt, top_cells = check_slvt(check, top_design, "lcu")
    if slice_cells and top_cells:
        print("      flat: %.1f%% SLVT (%d of %d cells, four slices and the top)"
              % (100.0 * (4 * slice_slvt + top_slvt) / (4 * slice_cells + top_cells),
                 4 * slice_slvt + top_slvt, 4 * slice_cells + top_cells))

    boxes = slice_boxes(top_design, sizes)
    check_channels(check, boxes)
    check_feed_reserve(check, top_design, boxes, read_blockages(arguments.top), arguments.feed_pins)

    if check.misses:
        print("%d misses" % len(check.misses))
        sys.exit(1)
    print("SLVT, channel and feed reserve targets met")


if __name__ == "__main__":
    main()
