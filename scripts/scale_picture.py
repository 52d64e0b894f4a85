#!/usr/bin/env python3
"""Scale a layout picture down by area averaging and write it with a short palette."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np
import klayout.lay as lay


def read_picture(path):
    """Height x width x RGB, as floats."""
    data = lay.PixelBuffer.read_png(str(path)).to_bytes()
    width, height = struct.unpack("<II", data[:8])
    if len(data) != 8 + 4 * width * height:
        sys.exit(f"scale_picture: {path}: {len(data)} bytes for {width} x {height} pixels")
    # ARGB32 words, stored little-endian as B, G, R, A
    pixels = np.frombuffer(data, dtype=np.uint8, offset=8).reshape(height, width, 4)
    return pixels[:, :, 2::-1].astype(np.float64)


def box_weights(source, target):
    """Share of each source pixel in each target pixel, by overlap."""
    step = source / target
    weights = np.zeros((target, source))
    for index in range(target):
        start, end = index * step, (index + 1) * step
        for pixel in range(int(start), min(int(np.ceil(end)), source)):
            weights[index, pixel] = min(end, pixel + 1) - max(start, pixel)
    return weights / weights.sum(axis=1, keepdims=True)


def resize(pixels, width):
    height = max(1, round(pixels.shape[0] * width / pixels.shape[1]))
    rows = box_weights(pixels.shape[0], height)
    columns = box_weights(pixels.shape[1], width)
    scaled = np.tensordot(rows, pixels, axes=(1, 0))
    scaled = np.tensordot(scaled, columns, axes=(1, 1))
    return np.clip(np.rint(scaled.transpose(0, 2, 1)), 0, 255).astype(np.uint8)


def palette_of(pixels, colors, rounds=12):
    """A palette from k-means over the picture's colours, started from the most frequent ones."""
    found, inverse, counts = np.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True, return_counts=True)
    inverse = inverse.reshape(-1)
    points = found.astype(np.float64)
    if len(found) <= colors:
        return found, inverse
    centres = points[np.argsort(-counts, kind="stable")[:colors]].copy()
    for _ in range(rounds):
        nearest = np.argmin(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2), axis=1)
        for index in range(colors):
            members = nearest == index
            if members.any():
                centres[index] = np.average(points[members], axis=0, weights=counts[members])
    palette = np.clip(np.rint(centres), 0, 255).astype(np.uint8)
    nearest = np.argmin(((points[:, None, :] - palette[None, :, :].astype(np.float64)) ** 2).sum(axis=2), axis=1)
    return palette, nearest[inverse]


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_indexed_png(path, indices, palette):
    height, width = indices.shape
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), indices.astype(np.uint8)])
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", palette.tobytes())
                           + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="PNG")
    parser.add_argument("--width", type=int, required=True, help="pixels")
    parser.add_argument("--colors", type=int, default=32)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if not 2 <= arguments.colors <= 256:
        sys.exit("scale_picture: --colors must lie between 2 and 256")

    pixels = read_picture(arguments.picture)
    scaled = resize(pixels, arguments.width)
    palette, indices = palette_of(scaled, arguments.colors)
    write_indexed_png(arguments.output, indices.reshape(scaled.shape[:2]), palette)
    print(f"{arguments.output}: {scaled.shape[1]} x {scaled.shape[0]} from {pixels.shape[1]} x {pixels.shape[0]}, "
          f"{len(palette)} colours")


if __name__ == "__main__":
    main()
