#!/usr/bin/env python3
"""Rewrite an RGBA picture as an 8-bit palette PNG, nearest colour for the rare ones."""
import argparse
import struct
import zlib
from pathlib import Path

import numpy as np


def read_rgba(path):
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit("%s: not a PNG" % path)
    position, idat = 8, b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            if depth != 8 or colour not in (2, 6):
                raise SystemExit("%s: only 8-bit RGB or RGBA pictures" % path)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    channels = 4 if colour == 6 else 3
    raw = np.frombuffer(zlib.decompress(idat), dtype=np.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = np.zeros((height, stride), dtype=np.int32)

    # PNG row filters: none, sub, up, average, Paeth
    for y in range(height):
        kind, line = rows[y, 0], rows[y, 1:].astype(np.int32)
        above = image[y - 1] if y else np.zeros(stride, dtype=np.int32)
        if kind == 0:
            image[y] = line
        elif kind == 2:
            image[y] = (line + above) & 255
        else:
            out = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                corner = above[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + above[x]) // 2
                else:
                    p = left + above[x] - corner
                    pa, pb, pc = abs(p - left), abs(p - above[x]), abs(p - corner)
                    guess = left if pa <= pb and pa <= pc else above[x] if pb <= pc else corner
                out[x] = (line[x] + guess) & 255
            image[y] = out
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def write_palette(path, image, colours):
    height, width, _ = image.shape
    flat = image.reshape(-1, 3)
    keys = (flat[:, 0].astype(np.int64) << 16) | (flat[:, 1].astype(np.int64) << 8) | flat[:, 2]
    values, counts = np.unique(keys, return_counts=True)
    kept = values[np.argsort(-counts)][:colours]
    palette = np.stack([(kept >> 16) & 255, (kept >> 8) & 255, kept & 255], axis=1)
    index = np.zeros(len(keys), dtype=np.uint8)
    for start in range(0, len(keys), 65536):
        chunk = flat[start:start + 65536].astype(np.int32)
        distance = ((chunk[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        index[start:start + 65536] = distance.argmin(axis=1)
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), index.reshape(height, width)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    Path(path).write_bytes(
        b"\x89PNG\r\n\x1a\n"
        + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
        + chunk(b"PLTE", palette.astype(np.uint8).tobytes())
        + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
        + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colours", type=int, default=32)
    args = parser.parse_args()
    write_palette(args.target, read_rgba(args.source), args.colours)


if __name__ == "__main__":
    main()
