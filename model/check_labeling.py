import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tnr_model as tm
import make_cases


class LaneLabeler(tm.Labeler):
    def __init__(self, width, height, capacity, dropped_lane):
        super().__init__(width, height, capacity)
        self.dropped_lane = dropped_lane

    def union_request(self, lane, a, b):
        return None if lane == self.dropped_lane else (a, b)


class SingleLookupTable(tm.MergeTable):
    def union(self, a, b):
        parent_a = self.parent.get(a, a)
        parent_b = self.parent.get(b, b)
        if parent_a != parent_b:
            self.parent[max(parent_a, parent_b)] = min(parent_a, parent_b)
        return 0, 0


def run_labeling(foreground, seeds, broken):
    height = len(foreground)
    width = len(foreground[0])
    capacity = width * height
    if broken in ("lane0", "lane1"):
        labeler = LaneLabeler(width, height, capacity, int(broken[-1]))
    else:
        labeler = tm.Labeler(width, height, capacity)
    merge = SingleLookupTable() if broken == "single-lookup" else tm.MergeTable()
    for y in range(height):
        for k in range(width // 2):
            x = 2 * k
            request, overflow = labeler.label_pair(
                y, k, (foreground[y][x], foreground[y][x + 1]), (seeds[y][x], seeds[y][x + 1]))
            assert not overflow
            if request is not None:
                merge.union(*request)
    roots, count, seed = tm.region_statistics(labeler, merge)
    return labeler, roots, count, seed


def flood_fill(foreground, seeds):
    height = len(foreground)
    width = len(foreground[0])
    component = [[None] * width for _ in range(height)]
    sizes = []
    seeded = []
    for y0 in range(height):
        for x0 in range(width):
            if not foreground[y0][x0] or component[y0][x0] is not None:
                continue
            index = len(sizes)
            component[y0][x0] = index
            stack = [(x0, y0)]
            size = 0
            any_seed = False
            while stack:
                x, y = stack.pop()
                size += 1
                any_seed = any_seed or seeds[y][x]
                for u, v in ((x - 1, y), (x + 1, y), (x, y - 1), (x, y + 1)):
                    if 0 <= u < width and 0 <= v < height and foreground[v][u] and component[v][u] is None:
                        component[v][u] = index
                        stack.append((u, v))
            sizes.append(size)
            seeded.append(any_seed)
    return component, sizes, seeded


def compare(foreground, seeds, broken):
    labeler, roots, count, seed = run_labeling(foreground, seeds, broken)
    component, sizes, seeded = flood_fill(foreground, seeds)
    root_of_component = {}
    component_of_root = {}
    for y, row in enumerate(foreground):
        for x, is_foreground in enumerate(row):
            label = labeler.labels[y][x]
            if is_foreground != (label is not None):
                return "pixel (%d, %d) foreground %d but label %s" % (x, y, is_foreground, label)
            if label is None:
                continue
            root = roots[label]
            region = component[y][x]
            if root_of_component.setdefault(region, root) != root:
                return "region at (%d, %d) carries roots %d and %d" % (x, y, root_of_component[region], root)
            if component_of_root.setdefault(root, region) != region:
                return "root %d spans two regions, one at (%d, %d)" % (root, x, y)
    for region, root in root_of_component.items():
        if count[root] != sizes[region]:
            return "root %d counts %d pixels, region has %d" % (root, count[root], sizes[region])
        if seed[root] != seeded[region]:
            return "root %d seed %d, region seed %d" % (root, seed[root], seeded[region])
    regions = sum(1 for i, r in enumerate(roots) if r == i)
    if regions != len(sizes):
        return "%d roots against %d regions" % (regions, len(sizes))
    return None


def random_mask(rng, width, height, density, seed_density=0.05):
    foreground = [[rng.random() < density for _ in range(width)] for _ in range(height)]
    seeds = [[foreground[y][x] and rng.random() < seed_density for x in range(width)] for y in range(height)]
    return foreground, seeds


def pattern_masks():
    masks = []
    patterns = (("stale parent", make_cases.STALE_PARENT), ("chain", make_cases.CHAIN),
                ("statistics hazards", make_cases.STATISTICS_HAZARDS), ("U shape", make_cases.U_SHAPE),
                ("spiral", make_cases.spiral()))
    for name, art in patterns:
        width = -(-len(art[0]) // 2) * 2
        rows = [line.ljust(width, ".") for line in art]
        masks.append((name + " pattern", [[c != "." for c in row] for row in rows],
                      [[c == "S" for c in row] for row in rows]))
    rows = make_cases.review_patterns()
    masks.append(("review frame", [[c != "." for c in row] for row in rows],
                  [[c == "S" for c in row] for row in rows]))
    rows = make_cases.merge_bars(64)
    masks.append(("bars", [[c != "." for c in row] for row in rows], [[False] * len(rows[0]) for _ in rows]))
    return masks


def main():
    parser = argparse.ArgumentParser(description="compare the labeling of the model with a flood fill")
    parser.add_argument("--break", dest="broken", choices=("lane0", "lane1", "single-lookup"),
                        help="run a variant with one rule removed; the check must then fail")
    parser.add_argument("--masks", type=int, default=60, help="random masks per density")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = pattern_masks()
    for density in (0.1, 0.3, 0.45, 0.55, 0.65, 0.8):
        for n in range(arguments.masks):
            width = rng.choice((16, 32, 64, 128))
            height = rng.choice((8, 16, 32, 64))
            foreground, seeds = random_mask(rng, width, height, density)
            cases.append(("density %.2f #%d (%dx%d)" % (density, n, width, height), foreground, seeds))

    failures = []
    for name, foreground, seeds in cases:
        problem = compare(foreground, seeds, arguments.broken)
        if problem:
            failures.append("%s: %s" % (name, problem))
    variant = "variant " + arguments.broken if arguments.broken else "model"
    if failures:
        print("labeling check FAILED for the %s: %d of %d masks differ; first: %s"
              % (variant, len(failures), len(cases), failures[0]))
        sys.exit(1)
    print("labeling check passed for the %s: %d masks, classes, counts and seeds equal a 4-connected flood fill"
          % (variant, len(cases)))


if __name__ == "__main__":
    main()
