#!/usr/bin/env python3
# ============================================================================
# spare_places.py   Places of the spare groups by greedy cover
# ============================================================================

import argparse
import heapq
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="logic cell origins, x y in um a line")
    parser.add_argument("blocked", help="macro and keep-out boxes, x0 y0 x1 y1 in um a line")
    parser.add_argument("core", help="core box x0,y0,x1,y1 in um")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--step", type=float, default=20.0)
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--extra", help="further candidate places, x y in um a line")
    parser.add_argument("--occupancy", help="cell area share of 10 um bins, x0 y0 share a line: a candidate "
                        "needs room for a group round it")
    parser.add_argument("--room", type=float, default=0.35,
                        help="largest mean share of the bins round a candidate")
    parser.add_argument("--dilate", type=float, default=0.0,
                        help="um: free bins this near a bin of logic count as logic")
    args = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in args.core.split(","))
    size = args.bin

    def key(x, y):
        return int((x - x0) // size), int((y - y0) // size)

    bins = set()
    for line in open(args.cells):
        x, y = (float(value) for value in line.split())
        bins.add(key(x, y))
    if not bins:
        sys.exit("FAIL: no logic cells")

    blocked = [tuple(float(value) for value in line.split()) for line in open(args.blocked) if line.strip()]

    def free(x, y):
        return all(not (bx0 - args.margin < x < bx1 + args.margin and by0 - args.margin < y < by1 + args.margin)
                   for bx0, by0, bx1, by1 in blocked)

    # The rows near the logic take the buffers that later stages put beside
    # it: free bins within the dilation (Manhattan, in whole bins) join the
    # bins to cover
    reach = int(args.dilate // size)
    if reach > 0:
        near = set()
        for column, row in bins:
            for i in range(-reach, reach + 1):
                for j in range(-(reach - abs(i)), reach - abs(i) + 1):
                    near.add((column + i, row + j))
        for column, row in near - bins:
            centre_x, centre_y = x0 + (column + 0.5) * size, y0 + (row + 0.5) * size
            if x0 < centre_x < x1 and y0 < centre_y < y1 and free(centre_x, centre_y):
                bins.add((column, row))

    # A bin counts as covered by a place when every point of it is in reach
    half = size  # Manhattan way from a bin's centre to its corners
    steps = int(args.radius // size) + 1

    def covered_bins(cx, cy):
        column, row = key(cx, cy)
        found = []
        for i in range(column - steps, column + steps + 1):
            for j in range(row - steps, row + steps + 1):
                if (i, j) in bins:
                    centre_x = x0 + (i + 0.5) * size
                    centre_y = y0 + (j + 0.5) * size
                    if abs(centre_x - cx) + abs(centre_y - cy) + half <= args.radius:
                        found.append((i, j))
        return found

    # A group takes two rows of about 30 um from 14 um left of its place;
    # where the bins round a place are full, legalization scatters it
    occupancy = {}
    if args.occupancy:
        for line in open(args.occupancy):
            bin_x, bin_y, share = (float(value) for value in line.split())
            occupancy[(round(bin_x / 10), round(bin_y / 10))] = share

    def roomy(x, y):
        if not args.occupancy:
            return True
        shares = [occupancy.get((i, j), 0.0)
                  for i in range(int((x - 15) // 10), int((x + 25) // 10) + 1)
                  for j in range(int((y - 5) // 10), int((y + 10) // 10) + 1)]
        return sum(shares) / len(shares) <= args.room

    # Crowded candidates serve only bins that no roomy one reaches
    candidates = []
    crowded = []
    y = y0 + args.step / 2
    while y < y1:
        x = x0 + args.step / 2
        while x < x1:
            if free(x, y):
                cover = covered_bins(x, y)
                if cover:
                    (candidates if roomy(x, y) else crowded).append(((x, y), set(cover)))
            x += args.step
        y += args.step

    if args.extra:
        for line in open(args.extra):
            x, y = (float(value) for value in line.split())
            cover = covered_bins(x, y)
            if cover:
                candidates.append(((x, y), set(cover)))

    # Lazy greedy: a stale count is only ever too high
    uncovered = set(bins)
    places = []

    def greedy(pool):
        nonlocal uncovered
        heap = [(-len(cover), index) for index, (_, cover) in enumerate(pool)]
        heapq.heapify(heap)
        while uncovered and heap:
            count, index = heapq.heappop(heap)
            place, cover = pool[index]
            fresh = len(cover & uncovered)
            if fresh == 0:
                continue
            if heap and fresh < -heap[0][0]:
                heapq.heappush(heap, (-fresh, index))
                continue
            places.append((place, cover))
            uncovered -= cover

    greedy(candidates)
    if uncovered:
        greedy(crowded)
        candidates += crowded
    if uncovered:
        first = sorted(uncovered)[0]
        sys.exit(f"FAIL: {len(uncovered)} bins of logic have no free place within {args.radius} um, "
                 f"first at ({x0 + first[0] * size:.0f}, {y0 + first[1] * size:.0f})")

    # A place whose bins all have another place is dropped, latest first
    counts = {}
    for _, cover in places:
        for item in cover:
            counts[item] = counts.get(item, 0) + 1
    kept = []
    for place, cover in reversed(places):
        if all(counts[item] > 1 for item in cover):
            for item in cover:
                counts[item] -= 1
        else:
            kept.append((place, cover))

    # Two nearby places give way to one candidate that covers every bin
    # that only they cover, until no pair can be merged
    merged = True
    while merged:
        merged = False
        for first in range(len(kept)):
            for second in range(first + 1, len(kept)):
                (ax, ay), a_cover = kept[first]
                (bx, by), b_cover = kept[second]
                if abs(ax - bx) + abs(ay - by) > 2 * args.radius:
                    continue
                alone = {item for item in a_cover | b_cover
                         if counts[item] - (item in a_cover) - (item in b_cover) == 0}
                middle_x, middle_y = (ax + bx) / 2, (ay + by) / 2
                for place, cover in candidates:
                    if abs(place[0] - middle_x) + abs(place[1] - middle_y) <= args.radius and alone <= cover:
                        for item in a_cover:
                            counts[item] -= 1
                        for item in b_cover:
                            counts[item] -= 1
                        for item in cover:
                            counts[item] = counts.get(item, 0) + 1
                        kept = [entry for index, entry in enumerate(kept) if index not in (first, second)]
                        kept.append((place, cover))
                        merged = True
                        break
                if merged:
                    break
            if merged:
                break
    kept = [place for place, _ in reversed(kept)]
    for x, y in reversed(kept):
        print(f"{x:.2f} {y:.2f}")


if __name__ == "__main__":
    main()
