#!/usr/bin/env python3
#------------------------------------------------------------------------------
# spare_plan.py
# Spare cluster sites from the floorplan
#------------------------------------------------------------------------------
"""Derive the spare cluster sites from a floorplan DEF and the settings of
flow/config.tcl, and write them as one line per cluster (id, x, y, region).
The layout flow places a cluster at each site, and scripts/check_floorplan.py
derives the same sites from the final DEF to hold the layout to them."""

import argparse
import heapq
import re
import sys

GRID = 1.08


#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

def last_match(pattern, text, flags):
    matches = list(re.finditer(pattern, text, flags))
    return matches[-1] if matches else None


def read_plan_settings(paths):
    """Spare settings of config.tcl, and of a grade's settings read after
    it, where a later file's setting wins: scalars and the cluster's mix."""
    if isinstance(paths, str):
        paths = [paths]
    path = " and ".join(paths)
    text = "\n".join(open(name).read() for name in paths)
    settings = {}
    for name in ("spare_pitch", "spare_reach", "spare_tie", "spare_ties", "spare_fix_gates",
                 "spare_fix_flops", "macro_halo"):
        match = last_match(r"^\s*set\s+%s\s+(\S+)\s*$" % name, text, re.M)
        if not match:
            raise ValueError(f"no setting {name} in {path}")
        settings[name] = match.group(1)
    # Optional: boxes where the lattice is thinned, each x1 y1 x2 y2, its
    # pitch and its reach, in um
    match = last_match(r"^\s*set\s+spare_thin\s+\{(.*?)\}", text, re.M | re.S)
    words = match.group(1).split() if match else []
    if len(words) % 6:
        raise ValueError("spare_thin must hold x1 y1 x2 y2, a pitch and a reach for each box")
    settings["thin"] = [tuple(float(word) for word in words[index:index + 6]) for index in range(0, len(words), 6)]
    match = last_match(r"^\s*set\s+spare_cluster\s+\{(.*?)\}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no setting spare_cluster in {path}")
    words = match.group(1).split()
    if not words or len(words) % 3:
        raise ValueError("spare_cluster must hold role, master and count for each entry")
    mix = []
    for index in range(0, len(words), 3):
        role, master, count = words[index:index + 3]
        mix.append((role, master, int(count)))
    settings["mix"] = mix
    return settings


#------------------------------------------------------------------------------
# Geometry
#------------------------------------------------------------------------------

def inside(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def floorplan_shapes(design, sizes, classes):
    macros = []
    for component in design["components"]:
        if classes.get(component["master"], "").startswith("BLOCK") and component["x"] is not None:
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    fences = {name: region["boxes"][0] for name, region in design["regions"].items()}
    return macros, fences


class Floorplan:
    def __init__(self, design, sizes, classes, settings):
        self.core = design["core"]
        self.macros, self.fences = floorplan_shapes(design, sizes, classes)
        if "passthru_stage2" not in self.fences:
            raise ValueError("the floorplan has no fence passthru_stage2")
        self.halo = float(settings["macro_halo"])
        self.pitch = float(settings["spare_pitch"])
        self.reach = float(settings["spare_reach"])
        self.thin = settings.get("thin", [])
        low, high = self.fences["passthru_stage2"][1], self.fences["passthru_stage2"][3]
        self.header = sorted(box for box in self.macros if box[3] <= low)
        self.payload = sorted(box for box in self.macros if box[1] >= high)
        self.stage2 = (low, high)

    # A cluster needs half a grid step of free rows around its site.
    def legal(self, x, y):
        x1, y1, x2, y2 = self.core
        if not (x1 + GRID <= x <= x2 - GRID and y1 + GRID <= y <= y2 - GRID):
            return False
        if any(inside(x, y, box, self.halo + GRID / 2) for box in self.macros):
            return False
        return not any(inside(x, y, box, GRID / 2) for box in self.fences.values())

    def thin_box(self, x, y):
        """The thinned box that holds a point, or None."""
        for box in self.thin:
            if inside(x, y, box[:4]):
                return box
        return None

    def local_pitch(self, x, y):
        box = self.thin_box(x, y)
        return box[4] if box else self.pitch

    def local_reach(self, x, y):
        box = self.thin_box(x, y)
        return box[5] if box else self.reach

    def in_rows(self, x, y):
        return not any(inside(x, y, box, self.halo) for box in self.macros)

    # Grid points from edge to edge of the core, the last ones on the edge
    def points(self):
        x1, y1, x2, y2 = self.core
        columns = int((x2 - x1) / GRID + 1 - 1e-9) + 1
        rows = int((y2 - y1) / GRID + 1 - 1e-9) + 1
        for j in range(rows):
            for i in range(columns):
                yield i, j, min(x1 + i * GRID, x2), min(y1 + j * GRID, y2)

    def region(self, x, y):
        """Band and column of a point: west and east of the macro rows,
        the channels between macros in the header band, and the middle of
        the payload band."""
        if y < self.stage2[0]:
            band, macros = "header", self.header
        else:
            band, macros = "payload", self.payload
        if not macros or x < macros[0][0]:
            return f"{band}_west"
        if x > macros[-1][2]:
            return f"{band}_east"
        if band == "payload":
            return "payload_middle"
        channel = 0
        for left, right in zip(macros, macros[1:]):
            if right[0] - left[2] > 2 * self.halo:
                channel += 1
                if left[2] <= x <= right[0]:
                    return f"header_channel_{channel}"
        return "header_top"


#------------------------------------------------------------------------------
# Sites
#------------------------------------------------------------------------------

def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def plan_sites(floorplan):
    """A checkerboard lattice of the pitch covers every point within the
    pitch. Lattice points on a macro or a fence move to the nearest legal
    point within half the pitch, and clusters are then added where rows
    are still out of reach, each where it covers the most of them."""
    pitch = floorplan.pitch
    x1, y1, x2, y2 = floorplan.core
    candidates = {}
    samples = []
    for i, j, x, y in floorplan.points():
        if floorplan.legal(x, y):
            candidates[(i, j)] = (x, y)
        if floorplan.in_rows(x, y):
            samples.append((x, y))
    if not candidates:
        raise ValueError("no legal spare site in the floorplan")
    ordered = sorted(candidates.items(), key=lambda item: (item[1][1], item[1][0]))

    # The lattice of the block's pitch outside the thinned boxes, and in
    # each box a lattice of its own pitch from the box's corner
    sites = []
    lattices = [(x1, y1, x2, y2, pitch, None)] + [(*box[:5], box) for box in floorplan.thin]
    for lx1, ly1, lx2, ly2, step, owner in lattices:
        i = 0
        while lx1 + step / 2 + i * step < lx2:
            j = 0
            while ly1 + step / 2 + j * step < ly2:
                node = (lx1 + step / 2 + i * step, ly1 + step / 2 + j * step)
                if (i + j) % 2 == 0 and floorplan.thin_box(*node) is owner:
                    if floorplan.legal(*node):
                        site = node
                    else:
                        site = min((manhattan(point, node), index) for index, (_, point) in enumerate(ordered))
                        site = ordered[site[1]][1] if site[0] <= step / 2 else None
                    if site and site not in sites:
                        sites.append(site)
                j += 1
            i += 1
    lattice = len(sites)

    # Rows still out of reach, by grid cell
    def covered(point):
        return any(manhattan(point, site) <= floorplan.local_pitch(*point) + 1e-9 for site in sites)

    open_samples = {index for index, point in enumerate(samples) if not covered(point)}
    pitch = max([pitch] + [box[4] for box in floorplan.thin])
    reach = int(pitch / GRID + 1e-9)
    cover = {}
    for index in open_samples:
        x, y = samples[index]
        ci = round((x - x1) / GRID)
        cj = round((y - y1) / GRID)
        for di in range(-reach, reach + 1):
            for dj in range(-(reach - abs(di)), reach - abs(di) + 1):
                key = (ci + di, cj + dj)
                if key in candidates and manhattan(candidates[key], (x, y)) <= floorplan.local_pitch(x, y) + 1e-9:
                    cover.setdefault(key, set()).add(index)
    order = {key: rank for rank, (key, _) in enumerate(ordered)}
    heap = [(-len(members), order[key], key) for key, members in cover.items()]
    heapq.heapify(heap)
    while open_samples:
        if not heap:
            raise ValueError(f"{len(open_samples)} row points are out of reach of every legal site")
        gain, rank, key = heapq.heappop(heap)
        current = len(cover[key] & open_samples)
        if current == 0:
            continue
        if current < -gain:
            heapq.heappush(heap, (-current, rank, key))
            continue
        sites.append(candidates[key])
        open_samples -= cover[key]

    sites.sort(key=lambda site: (round(site[1], 3), round(site[0], 3)))
    return [(index, x, y, floorplan.region(x, y)) for index, (x, y) in enumerate(sites)], lattice


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import check_floorplan

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF")
    parser.add_argument("--config", action="append", required=True,
                        help="flow/config.tcl, then any grade's settings, which win")
    parser.add_argument("--lef", action="append", required=True, help="macro LEF files")
    parser.add_argument("--out", required=True, help="site list to write")
    args = parser.parse_args()

    settings = read_plan_settings(args.config)
    sizes, classes = check_floorplan.read_lef_sizes(args.lef)
    design = check_floorplan.read_def(args.def_file)
    sites, lattice = plan_sites(Floorplan(design, sizes, classes, settings))

    regions = {}
    for _, _, _, region in sites:
        regions[region] = regions.get(region, 0) + 1
    with open(args.out, "w") as out:
        out.write(f"# Spare cluster sites, written by scripts/spare_plan.py from {args.def_file}\n")
        out.write("# cluster        x         y  region\n")
        for index, x, y, region in sites:
            out.write(f"{index:9d} {x:9.3f} {y:9.3f}  {region}\n")
    print(f"spare_plan: {len(sites)} clusters, {lattice} on the lattice and {len(sites) - lattice} added")
    for region in sorted(regions):
        print(f"spare_plan: {region:<18} {regions[region]:4d}")


if __name__ == "__main__":
    main()
