#!/usr/bin/env python3
"""Draw a labelled box round each cell listed in a box file onto a layout picture."""

import argparse
import sys

from PIL import Image, ImageDraw, ImageFont

COLOURS = [
    (255, 230, 0),
    (0, 235, 255),
    (255, 90, 255),
    (255, 150, 0),
    (130, 255, 90),
    (255, 70, 70),
    (120, 150, 255),
    (255, 255, 255),
]


def read_boxes(path):
    boxes = []
    with open(path) as lines:
        for line in lines:
            if not line.strip():
                continue
            name, *corners = line.split()
            if len(corners) != 4:
                sys.exit(f"{path}: expected a name and four pixel corners, got '{line.strip()}'")
            boxes.append((name, tuple(round(float(value)) for value in corners)))
    if not boxes:
        sys.exit(f"{path}: no boxes")
    return boxes


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(rect, width, height):
    return rect[0] >= 0 and rect[1] >= 0 and rect[2] <= width and rect[3] <= height


def place_label(box, size, obstacles, width, height, gap):
    # beside the box, pushed clear of every outline and label already placed, nearest first
    label_width, label_height = size
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    best = None
    for step in range(0, 2 * height // label_height + 2):
        shift = (step + 1) // 2 * label_height * (1 if step % 2 else -1)
        top = round(centre_y - label_height / 2 + shift)
        for side in (1, -1):
            left = box[2] + gap if side > 0 else box[0] - gap - label_width
            while True:
                rect = (left, top, left + label_width, top + label_height)
                if not inside(rect, width, height):
                    rect = None
                    break
                blocking = [other for other in obstacles if overlap(rect, other)]
                if not blocking:
                    break
                if side > 0:
                    left = max(other[2] for other in blocking) + gap
                else:
                    left = min(other[0] for other in blocking) - gap - label_width
            if rect is None:
                continue
            distance = abs((rect[0] + rect[2]) / 2 - centre_x) + abs((rect[1] + rect[3]) / 2 - centre_y)
            if best is None or distance < best[0]:
                best = (distance, rect)
    if best is None:
        sys.exit(f"no room for the label {size} beside box {box}")
    return best[1]


def nearest_point(box, point):
    return (min(max(point[0], box[0]), box[2]), min(max(point[1], box[1]), box[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="PNG to draw on")
    parser.add_argument("boxes", help="one cell a line: name, then left, top, right and bottom in pixels")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--line", type=int, default=4, help="outline width in pixels")
    parser.add_argument("--font", type=int, default=15, help="label height in pixels")
    args = parser.parse_args()

    picture = Image.open(args.picture).convert("RGB")
    draw = ImageDraw.Draw(picture)
    font = ImageFont.load_default(size=args.font)
    boxes = read_boxes(args.boxes)
    width, height = picture.size
    for name, box in boxes:
        if not overlap(box, (0, 0, width, height)):
            sys.exit(f"{name}: box {box} lies outside the {width} x {height} picture")

    # outlines first, dark edged so that they stand out on any layer
    for index, (name, box) in enumerate(boxes):
        colour = COLOURS[index % len(COLOURS)]
        draw.rectangle(box, outline=(0, 0, 0), width=args.line + 2)
        inner = (box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1)
        draw.rectangle(inner, outline=colour, width=args.line)

    padding = 3
    obstacles = [box for _, box in boxes]
    for index, (name, box) in enumerate(boxes):
        colour = COLOURS[index % len(COLOURS)]
        text_box = draw.textbbox((0, 0), name, font=font)
        size = (text_box[2] - text_box[0] + 2 * padding, text_box[3] - text_box[1] + 2 * padding)
        rect = place_label(box, size, obstacles, width, height, gap=args.line + 3)
        obstacles.append(rect)
        # the leader runs on to the cell itself, since the outlines of neighbouring cells overlap
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        end = nearest_point(rect, centre)
        draw.line([centre, end], fill=(0, 0, 0), width=4)
        draw.line([centre, end], fill=colour, width=2)
        draw.ellipse((centre[0] - 3, centre[1] - 3, centre[0] + 3, centre[1] + 3), fill=colour, outline=(0, 0, 0))
        draw.rectangle(rect, fill=(0, 0, 0), outline=colour, width=1)
        draw.text((rect[0] + padding - text_box[0], rect[1] + padding - text_box[1]), name, font=font, fill=colour)

    picture.save(args.output)


if __name__ == "__main__":
    main()
