#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_lattice.py  Centres of the spare groups over the row bands
# ------------------------------------------------------------------
#
# Each band of rows (south and north of the macro row) gets a staggered
# lattice of group centres: n rows of centres, the outer two at a given
# distance from the band's edges and the others evenly between, every
# second row shifted by half the spacing. For each band the lattice
# with the fewest centres is taken for which every point of the band
# lies within the cover radius (Manhattan) of a centre. The group's own
# extent and the legalizer's room are kept out of the radius by the
# caller, so that every cell lies within the plan's bound of every
# member of some group.
#
# Usage: spare_lattice.py --width W --band LO HI [--band LO HI ...]
#            --radius R --margin M
# Prints one "x y" line per centre, in um, band by band, west to east.

import argparse
import bisect
import math
import sys

STEP = 0.25          # sampling step of the coverage check, um


def row_heights(lo, hi, rows, edge):
    if rows == 1:
        return [(lo + hi) / 2.0]
    inner = (hi - lo) - 2.0 * edge
    return [lo + edge + inner * i / (rows - 1) for i in range(rows)]


def centres_of(width, heights, spacing, margin):
    """Centres of a lattice across the band, clamped into the margins."""
    centres = []
    for index, y in enumerate(heights):
        shift = spacing / 2.0 if index % 2 else 0.0
        x = width / 2.0 + shift - spacing * math.ceil((width / 2.0 + shift) / spacing)
        while x <= width + spacing:
            centres.append((min(max(x, margin), width - margin), y))
            x += spacing
    return sorted(set(centres), key=lambda c: (c[1], c[0]))


def uncovered(points, centres, radius):
    """Points of the band further than the radius from every centre."""
    by_x = sorted(centres)
    xs = [c[0] for c in by_x]
    left = []
    for x, y in points:
        start = bisect.bisect_left(xs, x - radius)
        ok = False
        for cx, cy in by_x[start:]:
            if cx > x + radius:
                break
            if abs(cx - x) + abs(cy - y) <= radius:
                ok = True
                break
        if not ok:
            left.append((x, y))
    return left


def band_points(width, lo, hi, step=STEP):
    points = []
    ny = int(math.floor((hi - lo) / step))
    nx = int(math.floor(width / step))
    for j in range(ny + 1):
        y = lo + j * step if j < ny else hi
        for i in range(nx + 1):
            points.append((i * step if i < nx else width, y))
    return points


def prune(points, centres, radius, width):
    """Drops centres, outermost first, that the others make redundant.
    Only the points within the radius of a centre can lose cover."""
    kept = list(centres)
    for centre in sorted(centres, key=lambda c: (-abs(c[0] - width / 2.0), c)):
        trial = [c for c in kept if c != centre]
        near = [p for p in points if abs(p[0] - centre[0]) + abs(p[1] - centre[1]) <= radius]
        if trial and not uncovered(near, trial, radius):
            kept = trial
    return kept


def band_lattice(width, lo, hi, radius, margin):
    height = hi - lo
    points = band_points(width, lo, hi)
    # A coarse sample of one stretch of the band for the search
    sample = band_points(min(width, 4.0 * radius + 8.0), lo, hi, 0.5)
    best = None
    for rows in range(1, 6):
        edges = [0.0] if rows == 1 else [0.5 * k for k in range(int(height / (2 * 0.5)) + 1)]
        for edge in edges:
            heights = row_heights(lo, hi, rows, edge)
            if min(heights) - lo < margin or hi - max(heights) < margin:
                if rows > 1:
                    continue
            # The widest spacing that covers the sample, to 0.125 um
            low, high = 0.0, 2.0 * radius
            while high - low > 0.125:
                middle = (low + high) / 2.0
                if uncovered(sample, centres_of(width, heights, middle, 0.0), radius):
                    high = middle
                else:
                    low = middle
            spacing = math.floor(low / 0.125) * 0.125
            if spacing <= 2.0 or uncovered(sample, centres_of(width, heights, spacing, 0.0), radius):
                continue
            count = rows * (width / spacing)
            if best is None or count < best[0] - 1e-9:
                best = (count, heights, spacing)
    if best is None:
        sys.exit("spare_lattice: no lattice covers the band %.3f-%.3f" % (lo, hi))
    _, heights, spacing = best
    centres = centres_of(width, heights, spacing, margin)
    if uncovered(points, centres, radius):
        sys.exit("spare_lattice: the lattice leaves points of band %.3f-%.3f uncovered" % (lo, hi))
    return prune(points, centres, radius, width), heights, spacing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--band", type=float, nargs=2, action="append", required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    args = parser.parse_args()
    for lo, hi in args.band:
        centres, heights, spacing = band_lattice(args.width, lo, hi, args.radius, args.margin)
        print("# band %.3f-%.3f: %d centres, rows at %s um, spacing %.2f um"
              % (lo, hi, len(centres), " ".join("%.2f" % h for h in heights), spacing))
        for x, y in sorted(centres, key=lambda c: (round(c[1], 3), c[0])):
            print("%.3f %.3f" % (x, y))


if __name__ == "__main__":
    main()
