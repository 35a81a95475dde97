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
    # Each round takes the grid point that covers the most cells not yet covered, and places its site on the cell
    # nearest the median of those cells, so that the site stays on rows that the logic uses.
    centres = centres.astype(np.float32)
    distance = np.abs(centres[:, None, 0] - centres[None, :, 0]) + np.abs(centres[:, None, 1] - centres[None, :, 1])
    reach = distance <= args.radius
    uncovered = np.ones(len(centres), dtype=bool)
    sites = []
    while uncovered.any():
        gain = reach[:, uncovered] @ weight[uncovered]
        best = int(np.argmax(gain))
        members = reach[best] & uncovered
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
        chosen = np.vstack([chosen, points[int(np.argmax(nearest))]])
    with open(args.out, "w") as out:
        for x, y in chosen:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"{len(chosen)} sites on a {step:.2f} um grid, every point within {worst:.1f} um of one")


if __name__ == "__main__":
    main()
