import collections
import re

# UNITS
# Cells are matched by hierarchical prefix. The small crossing, reset and event blocks at the top level are
# left free so that the placer can put them between the units they join. The receive reset synchronizer is
# the exception: its loads are in the receiver and the TU store, but its asynchronous inputs come from the
# control unit on the far side of the device, and left free it was placed there. Its last stage takes the
# name of its output net.
UNIT_PATTERNS = [(f"lane{index}", re.compile(rf"g_lane\[{index}\]\.u_lane\.")) for index in range(6)] + [
    ("packer", re.compile(r"u_core\.u_packer\.")),
    ("core", re.compile(r"u_core\.")),
    ("store", re.compile(r"u_store\.")),
    ("receiver", re.compile(r"u_rx(_phy|_rst)?\.|rx_rst_")),
    ("transmitter", re.compile(r"u_tx(_phy)?\.")),
    ("control", re.compile(r"u_ctl\.")),
]
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BLOCK_TYPES = ("DP16KD", "MULT18X18D")
CLUSTER_SINKS = ("DI", "FCI", "F1", "FXA", "FXB")
VOTE_FANOUT = 32
LANES = {f"lane{index}" for index in range(6)}
SHARED_LANES = 3

# The packer's constant drivers feed every unit, so they join no cluster and take no region.
CONSTANT_CELLS = ("$PACKER_VCC", "$PACKER_GND")

# REGIONS
# Rectangles are inclusive (x0, y0, x1, y1) on the 127 x 96 tile grid, y growing downwards. Logic occupies
# x 2-124 and y 2-93. Block RAM rows are at y 22, 46, 70 and 82, multiplier rows at y 10, 34 and 58.
TOP_LANES = (2, 40)
MIDDLE = (41, 53)
BOTTOM_LANES = (54, 93)
LOGIC_REGIONS = {
    "lane0": (2, TOP_LANES[0], 42, TOP_LANES[1]),
    "lane1": (43, TOP_LANES[0], 83, TOP_LANES[1]),
    "lane2": (84, TOP_LANES[0], 124, TOP_LANES[1]),
    "receiver": (2, MIDDLE[0], 29, MIDDLE[1]),
    "core": (30, MIDDLE[0], 80, MIDDLE[1]),
    "packer": (81, MIDDLE[0], 109, MIDDLE[1]),
    "control": (110, MIDDLE[0], 117, MIDDLE[1]),
    "transmitter": (118, MIDDLE[0], 124, MIDDLE[1]),
    "lane3": (2, BOTTOM_LANES[0], 44, BOTTOM_LANES[1]),
    "lane4": (45, BOTTOM_LANES[0], 84, BOTTOM_LANES[1]),
    "lane5": (85, BOTTOM_LANES[0], 124, BOTTOM_LANES[1]),
    "store": (2, 62, 21, 93),
}

# Neighbouring logic regions overlap by this many tiles to give the legaliser some freedom at the seams. With two
# tiles, strict legalisation of the image at 91% did not finish in an hour; with six it takes minutes.
SEAM = 6

# Block RAM and multipliers may sit outside the logic rectangle. The top lanes reach down to the RAM row at
# y 46 because the row at y 22 holds only 52 block RAMs for their 66. Lane 3 reaches further right, because
# the TU store takes 17 of the 20 block RAMs below its own rectangle.
BLOCK_MARGINS = {
    "lane0": (4, 0, 4, 8),
    "lane1": (4, 0, 4, 8),
    "lane2": (4, 0, 4, 8),
    "lane3": (4, 0, 8, 0),
    "lane4": (4, 0, 4, 0),
    "lane5": (4, 0, 4, 0),
    "core": (10, 0, 10, 18),
    "packer": (4, 0, 4, 0),
    "control": (4, 0, 8, 18),
    "store": (0, 0, 4, 0),
}

# Highest share of a region's sites that its own cells may fill.
LOGIC_LIMIT = 0.97
LEFT, TOP, RIGHT, BOTTOM = 2, 2, 124, 93


def expand(rect, margins):
    x0, y0, x1, y1 = rect
    left, top, right, bottom = margins
    return (max(LEFT, x0 - left), max(TOP, y0 - top), min(RIGHT, x1 + right), min(BOTTOM, y1 + bottom))


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def unit_of_name(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def net_cells(net):
    cells = []
    if net.driver.cell is not None:
        cells.append(net.driver.cell.name)
    # The user list of the bindings yields an iterator that is not itself iterable, so it is stepped by hand.
    users = iter(net.users)
    while True:
        try:
            cells.append(next(users).cell.name)
        except StopIteration:
            return cells


def classify(ctx):
    unit = {}
    kind = {}
    neighbours = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    parent = {}

    def find(name):
        root = name
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(name, name) != root:
            parent[name], name = root, parent[name]
        return root

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[second] = first

    # NAMED CELLS
    for name, cell in ctx.cells:
        kind[name] = str(cell.type)
        unit[name] = unit_of_name(name)

    # PACKED CLUSTERS
    # Carry chains, wide multiplexers, paired flip-flops and LUT RAM write ports are placed as one cluster,
    # so every member must get the same region or none.
    placeable = LOGIC_TYPES + BLOCK_TYPES
    for name, cell in ctx.cells:
        if kind[name] not in placeable or cell.bel is not None:
            continue
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None:
                continue
            driver = net.driver.cell.name
            if kind.get(driver) not in placeable or driver in CONSTANT_CELLS:
                continue
            if str(port_name) in CLUSTER_SINKS or kind[driver] == "TRELLIS_RAMW":
                join(driver, name)
            if driver == name:
                driven[name].append(net)
            if len(net.users) <= VOTE_FANOUT:
                neighbours[name].append(net)

    groups = collections.defaultdict(list)
    for name in kind:
        if kind[name] in placeable:
            groups[find(name)].append(name)

    def settle(group, votes):
        chosen = votes.most_common(1)[0][0]
        for member in group:
            unit[member] = chosen

    pending = []
    for group in groups.values():
        votes = collections.Counter(unit[member] for member in group if unit[member] is not None)
        if votes:
            settle(group, votes)
        elif all(member.startswith("$") for member in group):
            pending.append(group)

    # UNNAMED CELLS
    # Carry chains that the packer renamed ($nextpnr_CCU2C_*) take the unit of most of their neighbours.
    for _ in range(4):
        remaining = []
        for group in pending:
            members = set(group)
            votes = collections.Counter()
            for member in group:
                for net in neighbours[member]:
                    for other in net_cells(net):
                        if other not in members and unit.get(other) is not None:
                            votes[unit[other]] += 1
            if votes:
                settle(group, votes)
            else:
                remaining.append(group)
        pending = remaining

    # SHARED LOGIC
    # Synthesis merges logic that is identical in every lane, such as the table write decode, into one copy
    # named after one lane that then drives all six. Such groups are left free.
    member_group = {member: root for root, group in groups.items() for member in group}
    for root, group in groups.items():
        if unit[group[0]] is None or not unit[group[0]].startswith("lane"):
            continue
        reached = set()
        for member in group:
            for net in driven[member]:
                for other in net_cells(net):
                    if unit.get(other) is not None and member_group.get(other) != root:
                        reached.add(unit[other])
        if len(reached & LANES) >= SHARED_LANES:
            for member in group:
                unit[member] = None
    return unit, kind


def logic_regions():
    regions = {}
    for name, rect in LOGIC_REGIONS.items():
        regions[name] = expand(rect, (SEAM, SEAM, SEAM, SEAM))
    return regions


def block_regions():
    return {name: expand(rect, BLOCK_MARGINS.get(name, (0, 0, 0, 0))) for name, rect in LOGIC_REGIONS.items()}


def assign_sites(demand, regions, sites):
    # Bipartite matching of block cells to sites by augmenting paths.
    owner = {}
    slots = [unit for unit, count in demand.items() for _ in range(count)]
    allowed = {unit: [site for site in sites if inside(regions[unit], *site)] for unit in demand}

    def augment(unit, seen):
        for site in allowed[unit]:
            if site in seen:
                continue
            seen.add(site)
            if site not in owner or augment(owner[site], seen):
                owner[site] = unit
                return True
        return False

    short = collections.Counter()
    for unit in slots:
        if not augment(unit, set()):
            short[unit] += 1
    return short


def check(demand, sites, log):
    # Logic is counted in tiles. A tile holds 8 LUTs and 8 flip-flops, and a LUT RAM write port takes the
    # two LUTs of slice C.
    failures = []
    logic = logic_regions()
    blocks = block_regions()
    tiles = sites["TRELLIS_COMB"]
    log("region        x0  y0  x1  y1  LUT%  FF%  RAM  MULT")
    for name in LOGIC_REGIONS:
        need = demand[name]
        area = sum(1 for site in tiles if inside(logic[name], *site))
        luts = (need["TRELLIS_COMB"] + 2 * need["TRELLIS_RAMW"]) / (8.0 * area)
        flops = need["TRELLIS_FF"] / (8.0 * area)
        rams = sum(1 for site in sites["DP16KD"] if inside(blocks[name], *site))
        mults = sum(1 for site in sites["MULT18X18D"] if inside(blocks[name], *site))
        x0, y0, x1, y1 = logic[name]
        log(f"{name:12s} {x0:3d} {y0:3d} {x1:3d} {y1:3d} {100 * luts:5.1f} {100 * flops:4.1f} "
            f"{need['DP16KD']:3d}/{rams:<3d} {need['MULT18X18D']:2d}/{mults:<3d}")
        if max(luts, flops) > LOGIC_LIMIT:
            failures.append(f"{name} logic fills {100 * max(luts, flops):.1f}% of its region")

    # Overlapping regions share their seams, so the units that touch are checked together as well.
    for first in LOGIC_REGIONS:
        for second in LOGIC_REGIONS:
            if first >= second:
                continue
            a, b = logic[first], logic[second]
            if a[0] > b[2] or b[0] > a[2] or a[1] > b[3] or b[1] > a[3]:
                continue
            area = sum(1 for site in tiles if inside(a, *site) or inside(b, *site))
            luts = sum(demand[unit]["TRELLIS_COMB"] + 2 * demand[unit]["TRELLIS_RAMW"] for unit in (first, second))
            if luts > LOGIC_LIMIT * 8 * area:
                failures.append(f"{first} and {second} together fill {100 * luts / (8.0 * area):.1f}%")

    for kind in BLOCK_TYPES:
        short = assign_sites({unit: demand[unit][kind] for unit in LOGIC_REGIONS}, blocks, sites[kind])
        for unit, count in short.items():
            failures.append(f"{unit} is {count} {kind} short")
    return failures


def device_sites(ctx):
    # One entry per logic tile, one per block RAM and one per multiplier.
    sites = collections.defaultdict(list)
    tiles = set()
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        location = ctx.getBelLocation(bel)
        if kind == "TRELLIS_COMB":
            tiles.add((location.x, location.y))
        elif kind in BLOCK_TYPES:
            sites[kind].append((location.x, location.y))
    sites["TRELLIS_COMB"] = sorted(tiles)
    return sites


def apply(ctx):
    unit, kind = classify(ctx)
    demand = collections.defaultdict(collections.Counter)
    for name, cell in ctx.cells:
        if unit[name] is not None and kind[name] in LOGIC_TYPES + BLOCK_TYPES and cell.bel is None:
            demand[unit[name]][kind[name]] += 1

    failures = check(demand, device_sites(ctx), print)
    if failures:
        raise RuntimeError("floorplan does not fit: " + "; ".join(failures))

    logic = logic_regions()
    blocks = block_regions()
    for name in LOGIC_REGIONS:
        ctx.createRectangularRegion(name, *logic[name])
        ctx.createRectangularRegion(name + "_blocks", *blocks[name])

    constrained = collections.Counter()
    for name, cell in ctx.cells:
        if unit[name] is None or cell.bel is not None:
            continue
        if kind[name] in LOGIC_TYPES:
            ctx.constrainCellToRegion(name, unit[name])
        elif kind[name] in BLOCK_TYPES:
            ctx.constrainCellToRegion(name, unit[name] + "_blocks")
        else:
            continue
        constrained[unit[name]] += 1
    print("floorplan: constrained " + ", ".join(f"{key} {value}" for key, value in sorted(constrained.items())))


if "ctx" in globals():
    apply(ctx)
