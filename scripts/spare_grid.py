#!/usr/bin/env python3
"""Spare cluster places on a staggered grid"""

import argparse
import bisect
import math
import sys
from pathlib import Path


class GridError(Exception):
    pass


def read_table(path, kind, width):
    """Lines of one kind from the placement file, as tuples of numbers and trailing words."""
    items = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] != kind:
            continue
        if len(fields) < width + 1:
            raise GridError(f"{path}:{number}: a {kind} line needs {width} fields: {line.strip()}")
        try:
            items.append(tuple(float(field) for field in fields[1:width + 1]) + tuple(fields[width + 1:]))
        except ValueError as error:
            raise GridError(f"{path}:{number}: {error}") from error
    return items


class Registers:
    """Register centres binned by the reach, so that a search looks at nine bins."""

    def __init__(self, registers, size):
        self.points = [(x, y) for x, y, *_ in registers]
        self.size = size
        self.bins = {}
        for index, (x, y) in enumerate(self.points):
            self.bins.setdefault(self.key(x, y), []).append(index)

    def key(self, x, y):
        return (math.floor(x / self.size), math.floor(y / self.size))

    def near(self, x, y, radius):
        column, row = self.key(x, y)
        reach = max(1, math.ceil(radius / self.size))
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for index in self.bins.get((i, j), ()):
                    rx, ry = self.points[index]
                    if abs(rx - x) + abs(ry - y) <= radius:
                        yield index


class Sites:
    """Places where a cluster of two rows fits: the boundary between two rows that both hold it."""

    def __init__(self, rows, blocks, width):
        by_bottom = {}
        for x0, y0, x1, y1 in rows:
            by_bottom.setdefault(round(y0, 4), []).append((x0, x1, y1))
        self.spans = {}
        half = width / 2
        for x0, y0, x1, y1 in rows:
            for ux0, ux1, _ in by_bottom.get(round(y1, 4), ()):
                low, high = max(x0, ux0) + half, min(x1, ux1) - half
                for bx0, by0, bx1, by1 in blocks:
                    if by0 < y1 + (y1 - y0) and by1 > y0 and bx0 < high + half and bx1 > low - half:
                        low = high + 1
                if low <= high:
                    self.spans.setdefault(round(y1, 4), []).append((low, high))
        if not self.spans:
            raise GridError(f"no pair of rows holds a cluster {width:.3f} um wide")
        self.boundaries = sorted(self.spans)

    def snap(self, x, y):
        start = bisect.bisect_left(self.boundaries, y)
        below, above = start - 1, start
        best = None
        while below >= 0 or above < len(self.boundaries):
            if above >= len(self.boundaries) or (below >= 0 and y - self.boundaries[below] <= self.boundaries[above] - y):
                boundary = self.boundaries[below]
                below -= 1
            else:
                boundary = self.boundaries[above]
                above += 1
            if best is not None and abs(boundary - y) >= best[0]:
                break
            for low, high in self.spans[boundary]:
                px = min(max(x, low), high)
                distance = abs(px - x) + abs(boundary - y)
                if best is None or distance < best[0]:
                    best = (distance, px, boundary)
        return round(best[1], 3), round(best[2], 3)


def plan(registers, sites, args, origin_x, origin_y, radius):
    """Grid points that reach every register within the radius, pruned and padded to the multiple."""
    top = max(y for _, y in registers.points) + args.row_pitch
    right = max(x for x, _ in registers.points) + args.row_step
    bottom = min(y for _, y in registers.points) - args.row_pitch
    left = min(x for x, _ in registers.points) - args.row_step
    points = []
    row = math.floor((bottom - origin_y) / args.row_pitch)
    while origin_y + row * args.row_pitch <= top:
        y = origin_y + row * args.row_pitch
        offset = (row % 2) * args.row_step / 2
        column = math.floor((left - origin_x - offset) / args.row_step)
        while origin_x + offset + column * args.row_step <= right:
            point = sites.snap(origin_x + offset + column * args.row_step, y)
            if point not in points:
                points.append(point)
            column += 1
        row += 1

    # Keep the points that reach a register, then drop those that reach none alone
    covered = {point: list(registers.near(*point, radius)) for point in points}
    points = [point for point in points if covered[point]]
    count = [0] * len(registers.points)
    for point in points:
        for index in covered[point]:
            count[index] += 1
    kept = []
    for point in sorted(points, key=lambda point: (len(covered[point]), point)):
        if all(count[index] > 1 for index in covered[point]):
            for index in covered[point]:
                count[index] -= 1
        else:
            kept.append(point)

    # Add a point at the farthest register until every register is reached, then pad the count
    distances = []
    for x, y in registers.points:
        near = [abs(px - x) + abs(py - y) for px, py in kept if abs(px - x) + abs(py - y) <= radius]
        distances.append(min(near) if near else min(abs(px - x) + abs(py - y) for px, py in kept))
    while True:
        worst = max(range(len(distances)), key=lambda index: (distances[index], -index))
        if distances[worst] <= radius and len(kept) % args.multiple == 0:
            return kept, distances
        point = sites.snap(*registers.points[worst])
        if point in kept:
            raise GridError(f"the register at {registers.points[worst]} is out of reach of its own place")
        kept.append(point)
        px, py = point
        distances = [min(distance, abs(px - x) + abs(py - y))
                     for distance, (x, y) in zip(distances, registers.points)]


def main():
    parser = argparse.ArgumentParser(description="Place spare clusters on a staggered grid so that every register "
                                                 "lies within reach of one.")
    parser.add_argument("placement", type=Path, help="file of register, row and block lines")
    parser.add_argument("--row-pitch", type=float, default=15.0, help="distance between grid rows, um")
    parser.add_argument("--row-step", type=float, default=30.0, help="distance between points along a row, um")
    parser.add_argument("--reach", type=float, default=15.0, help="largest register-to-cluster distance, um")
    parser.add_argument("--margin", type=float, default=0.0, help="reach kept in hand at the grid, um")
    parser.add_argument("--multiple", type=int, default=1, help="the cluster count is a multiple of this")
    parser.add_argument("--width", type=float, required=True, help="width of a cluster's wider row, um")
    parser.add_argument("--out", type=Path, required=True, help="file of cluster places to write")
    args = parser.parse_args()

    try:
        register_lines = read_table(args.placement, "register", 2)
        rows = read_table(args.placement, "row", 4)
        blocks = read_table(args.placement, "block", 4)
        if not register_lines:
            raise GridError(f"{args.placement} lists no register")
        registers = Registers(register_lines, args.reach)
        sites = Sites(rows, blocks, args.width)
        print(f"spare grid: {len(register_lines)} registers, {len(rows)} rows, {len(blocks)} blocks, "
              f"{len(sites.spans)} row pairs that hold a cluster", flush=True)

        # Try grid origins an eighth of the step and a quarter of the pitch apart, and radii up to
        # the reach less the margin. Take the fewest clusters, then the shortest worst reach, which
        # leaves room for the cells that still move as the clusters and repairs are legalized.
        best = None
        for radius in [args.reach - args.margin - 0.25 * step for step in range(4, -1, -1)]:
            for i in range(8):
                for j in range(4):
                    origin_x, origin_y = i * args.row_step / 8, j * args.row_pitch / 4
                    points, distances = plan(registers, sites, args, origin_x, origin_y, radius)
                    score = (len(points), max(distances))
                    if best is None or score < best[0]:
                        best = (score, points, distances, origin_x, origin_y, radius)
        (count, worst), points, distances, origin_x, origin_y, radius = best
        if worst > args.reach:
            raise GridError(f"the best grid leaves a register {worst:.3f} um from a cluster")

        # Name the nearest eligible register of each cluster, whose clock a spare flop takes
        eligible = [index for index, line in enumerate(register_lines) if len(line) > 3 and line[3] == "1"]
        if not eligible:
            raise GridError("no register may lend its clock to a spare flop")
        worst_index = max(range(len(distances)), key=lambda index: distances[index])
        with args.out.open("w") as out:
            out.write(f"# origin {origin_x:.3f} {origin_y:.3f} um, radius {radius:.2f} um, {count} clusters, "
                      f"worst reach {worst:.3f} um at {register_lines[worst_index][2]}\n")
            for x, y in points:
                neighbour = min(eligible, key=lambda index: (abs(register_lines[index][0] - x)
                                                             + abs(register_lines[index][1] - y), index))
                out.write(f"cluster {x:.3f} {y:.3f} {register_lines[neighbour][2]}\n")
        print(f"spare grid: origin ({origin_x:.3f}, {origin_y:.3f}) um, radius {radius:.2f} um, {count} clusters, "
              f"worst reach {worst:.3f} um at {register_lines[worst_index][2]}", flush=True)
    except (GridError, OSError) as error:
        print(f"spare grid: FAILED, {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
