#!/usr/bin/env python3
"""Lay the drawn pixels of one picture over a dimmed grey copy of another, as a palette PNG."""
import argparse
import sys

import numpy as np

from hag_png_palette import read_rgba, write_palette


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("context")
    parser.add_argument("overlay", help="picture on a black background")
    parser.add_argument("target")
    parser.add_argument("--dim", type=float, default=0.5, help="brightness kept of the context")
    parser.add_argument("--levels", type=int, default=6, help="grey levels of the context")
    parser.add_argument("--colours", nargs="+", default=["ff0000", "00ffff"],
                        help="colours that the overlay's pixels take, by nearest hue")
    args = parser.parse_args()

    context = read_rgba(args.context)
    overlay = read_rgba(args.overlay)
    if context.shape != overlay.shape:
        sys.exit("hag_png_overlay: the pictures differ in size")

    # The context is cut to a few grey levels and the overlay to its legend
    # colours, so the palette holds every colour exactly. The overlay's
    # faint anti-aliased edges take their full colour, which thickens the
    # thin wires a little.
    step = 255 * args.dim / (args.levels - 1)
    grey = np.round(context.mean(axis=2) * args.dim / step) * step
    image = np.repeat(grey[:, :, None], 3, axis=2).astype(np.uint8)

    legend = np.array([[int(colour[i:i + 2], 16) for i in (0, 2, 4)] for colour in args.colours], dtype=float)
    drawn = overlay.any(axis=2)
    pixels = overlay[drawn].astype(float)
    hue = pixels / np.linalg.norm(pixels, axis=1, keepdims=True)
    nearest = (hue @ (legend / np.linalg.norm(legend, axis=1, keepdims=True)).T).argmax(axis=1)
    image[drawn] = legend[nearest].astype(np.uint8)
    write_palette(args.target, image, args.levels + len(legend))


if __name__ == "__main__":
    main()
