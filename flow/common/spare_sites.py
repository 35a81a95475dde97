"""Sites for spare clusters: the fewest cell positions, chosen greedily, within a Manhattan radius of every cell."""

import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="x y of every cell to cover, in um, one a line")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--step", type=float, default=1.0, help="grid on which cells are merged for the search")
    parser.add_argument("--most-points", type=int, default=9000, help="largest number of grid points searched")
    parser.add_argument("--exact", action="store_true", help="hold every point, not every grid point, to the radius")
    parser.add_argument("--free", help="x y of free row space where a cluster fits, in um: the only sites allowed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = np.loadtxt(args.cells, ndmin=2)
    if points.size == 0:
        sys.exit("no cells to cover")

    # CELLS MERGED ON A GRID
    # The grid coarsens until the search fits in memory, which a top with its rows sampled needs.
    step = args.step
    while True:
        keys = np.round(points / step).astype(np.int64)
        unique, inverse, weight = np.unique(keys, axis=0, return_inverse=True, return_counts=True)
        if len(unique) <= args.most_points:
            break
        step *= 1.25
    centres = np.zeros((len(unique), 2))
    np.add.at(centres, inverse.ravel(), points)
    centres /= weight[:, None]

    # GREEDY COVER
    # Each round takes the candidate that covers the most cells not yet covered. Without --free the candidates are
    # the grid points themselves, and the site goes on the cell nearest the median of the cells it covers, so that it
    # stays on rows that the logic uses. With --free only free row space is a candidate.
    centres = centres.astype(np.float32)
    if args.free:
        free = np.loadtxt(args.free, ndmin=2)
        _, first = np.unique(np.round(free / step).astype(np.int64), axis=0, return_index=True)
        candidates = free[np.sort(first)].astype(np.float32)
        if candidates.size == 0:
            sys.exit("no free row space for a cluster")
    else:
        candidates = centres
    distance = np.abs(candidates[:, None, 0] - centres[None, :, 0]) + np.abs(candidates[:, None, 1] - centres[None, :, 1])
    reach = distance <= args.radius
    uncovered = np.ones(len(centres), dtype=bool)
    sites = []
    while uncovered.any():
        gain = reach[:, uncovered] @ weight[uncovered]
        best = int(np.argmax(gain))
        if gain[best] == 0:
            sys.exit(f"{int(uncovered.sum())} grid points lie beyond {args.radius} um of every candidate")
        members = reach[best] & uncovered
        if args.free:
            sites.append(candidates[best].astype(float))
            uncovered &= ~reach[best]
            continue
        median = np.median(np.repeat(centres[members], weight[members], axis=0), axis=0)
        inside = np.flatnonzero(members)
        nearest = inside[np.argmin(np.abs(centres[inside] - median).sum(axis=1))]
        site = nearest if reach[nearest][members].all() else best
        sites.append(points[inverse.ravel() == site][0])
        uncovered &= ~reach[site]

    # EXACT POINTS
    # The grid merges points that lie up to a step apart. With --exact, any point still beyond the radius gets a site
    # of its own.
    chosen = np.array(sites)
    while True:
        nearest = np.abs(points[:, None, :] - chosen[None, :, :]).sum(axis=2).min(axis=1)
        worst = nearest.max()
        if worst <= args.radius or not args.exact:
            break
        farthest = points[int(np.argmax(nearest))]
        if args.free:
            gap = np.abs(candidates - farthest).sum(axis=1)
            if gap.min() > args.radius:
                sys.exit(f"no free row space within {args.radius} um of the point at {farthest}")
            farthest = candidates[int(np.argmin(gap))]
        chosen = np.vstack([chosen, farthest])
    with open(args.out, "w") as out:
        for x, y in chosen:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"{len(chosen)} sites on a {step:.2f} um grid, every point within {worst:.1f} um of one")


if __name__ == "__main__":
    main()
