#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# trunk_route.py  --  route clock trunks on met3 and met4 by script
# ---------------------------------------------------------------------------
# Reads the problem that trunk_wire.tcl writes and writes each trunk net's
# wiring: a via stack straight onto every pin, met3 across a row and met4
# up and down a column, at the rule's double width and with the rule's
# double spacing from every other net's met3 and met4.
#
#   trunk_route.py PROBLEM SOLUTION
#
# The routing grid has one met3 track through the middle of each cell row
# and a column every grid step (half a placement site). The row middle
# lies 1.36 um from each rail, which keeps a 0.6 um wire at double spacing
# from the power grid's via pads on the rails. A net owns the nodes that
# its wire covers, and another trunk net keeps enough grid steps away
# on the same row and layer, which holds the wires of two trunk nets at
# least trunk_gap apart (the rule's spacing plus the layer's spacing, so
# that the held wires, grown by the layer's spacing, keep it too).
#
# Nets are routed one by one, short ones first, each as a tree that grows
# from its driver's stack, every other pin searched back to the tree (A*
# on the grid). A net that finds no path goes first in a new attempt.
# Input format, one record per line (lengths in database units):
#   grid STEP X0 NX Y0 ROW_PITCH NROWS HALF_WIDTH GAP TRUNK_GAP
#   obs LAYER XL YL XH YH            shape of another net or a blockage
#   net ID NAME
#   pin ID INDEX NAME                pin INDEX of net ID
#   cand ID INDEX X Y LAYER          a stack point of the pin, best first
# LAYER of a candidate is the pin's layer: li1, met1, or met3 for a port.
# Output format:
#   net ID NAME
#   stack X Y LAYER                  vias from LAYER up to met3 at X Y
#   seg LAYER X0 Y0 X1 Y1            centre line on met3 or met4
#   via3 X Y                         met3 to met4
#   length LAYER DBU
# A net that cannot be routed ends the script with an error.

from array import array
import heapq
import sys
import time

MET3, MET4 = 0, 1


class Blocked(Exception):
    pass
LAYER_NAMES = ("met3", "met4")


def fail(message):
    sys.stderr.write("trunk_route: %s\n" % message)
    sys.exit(1)


class Grid:
    def __init__(self, step, x0, nx, y0, pitch, rows, half, gap, trunk_gap):
        self.step, self.x0, self.nx = step, x0, nx
        self.y0, self.pitch, self.rows = y0, pitch, rows
        self.half, self.gap, self.trunk_gap = half, gap, trunk_gap
        # Grid steps within which another trunk net's node on the same row
        # and layer is too close: centres at least 2 * half + trunk_gap apart.
        need = 2 * half + trunk_gap
        self.keep = -(-need // step) - 1
        size = rows * nx
        # owner: 0 free, net id, or -1 where two nets' keep-outs meet
        self.owner = [array("i", bytes(4 * size)), array("i", bytes(4 * size))]
        self.blocked = [bytearray(size), bytearray(size)]
        # met4 edge from row r to r + 1 at column i, blocked by an obstacle
        self.edge_blocked = bytearray(size)

    def x(self, i):
        return self.x0 + i * self.step

    def y(self, r):
        return self.y0 + r * self.pitch

    def index(self, r, i):
        return r * self.nx + i

    def column_range(self, lo, hi):
        """Columns whose x lies in [lo, hi]."""
        first = max(0, -(-(lo - self.x0) // self.step))
        last = min(self.nx - 1, (hi - self.x0) // self.step)
        return first, last

    def row_range(self, lo, hi):
        first = max(0, -(-(lo - self.y0) // self.pitch))
        last = min(self.rows - 1, (hi - self.y0) // self.pitch)
        return first, last

    def block(self, layer, xl, yl, xh, yh):
        """Block every node and met4 edge whose wire would come within the
        gap of the shape."""
        reach = self.half + self.gap
        c0, c1 = self.column_range(xl - reach, xh + reach)
        r0, r1 = self.row_range(yl - reach, yh + reach)
        if c1 < c0:
            return
        ones = b"\x01" * (c1 - c0 + 1)
        blocked = self.blocked[layer]
        for r in range(r0, r1 + 1):
            base = r * self.nx
            blocked[base + c0:base + c1 + 1] = ones
        if layer == MET4:
            # the edge from row r to r + 1 spans y(r) .. y(r + 1)
            r0, r1 = self.row_range(yl - reach - self.pitch, yh + reach)
            for r in range(r0, r1 + 1):
                if r + 1 >= self.rows:
                    continue
                if self.y(r + 1) <= yl - reach or self.y(r) >= yh + reach:
                    continue
                base = r * self.nx
                self.edge_blocked[base + c0:base + c1 + 1] = ones

    def free(self, layer, r, i, net):
        k = r * self.nx + i
        if self.blocked[layer][k]:
            return False
        owner = self.owner[layer][k]
        return owner == 0 or owner == net

    def claim(self, layer, r, i, net):
        owner = self.owner[layer]
        base = r * self.nx
        for j in range(max(0, i - self.keep), min(self.nx - 1, i + self.keep) + 1):
            k = base + j
            if owner[k] == 0:
                owner[k] = net
            elif owner[k] != net:
                owner[k] = -1


class Obstacles:
    """Shapes by layer in bins of rows, for the stack and stub checks."""

    def __init__(self, grid):
        self.grid = grid
        self.bins = [{}, {}]

    def add(self, layer, box):
        g = self.grid
        r0 = (box[1] - g.y0) // g.pitch - 1
        r1 = (box[3] - g.y0) // g.pitch + 1
        for r in range(r0, r1 + 1):
            self.bins[layer].setdefault(r, []).append(box)

    def clear(self, layer, box, gap):
        g = self.grid
        r0 = (box[1] - g.y0) // g.pitch - 1
        r1 = (box[3] - g.y0) // g.pitch + 1
        seen = set()
        for r in range(r0, r1 + 1):
            for other in self.bins[layer].get(r, ()):
                if id(other) in seen:
                    continue
                seen.add(id(other))
                if (box[0] - gap < other[2] and other[0] < box[2] + gap and
                        box[1] - gap < other[3] and other[1] < box[3] + gap):
                    return False
        return True


def read_problem(path):
    grid = None
    obstacles = []
    nets = {}
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "grid":
                    grid = Grid(*[int(value) for value in fields[1:10]])
                elif kind == "obs":
                    obstacles.append((LAYER_NAMES.index(fields[1]), tuple(int(v) for v in fields[2:6])))
                elif kind == "net":
                    nets[int(fields[1])] = {"name": fields[2], "pins": {}}
                    order.append(int(fields[1]))
                elif kind == "pin":
                    nets[int(fields[1])]["pins"][int(fields[2])] = {"name": fields[3], "cands": []}
                elif kind == "cand":
                    pin = nets[int(fields[1])]["pins"][int(fields[2])]
                    pin["cands"].append((int(fields[3]), int(fields[4]), fields[5]))
                else:
                    fail("%s:%d: unknown record %s" % (path, number, kind))
            except (IndexError, ValueError, KeyError) as error:
                fail("%s:%d: cannot read %r (%s)" % (path, number, line.strip(), error))
    if grid is None:
        fail("%s: no grid record" % path)
    return grid, obstacles, nets, order


def stub_box(grid, x, y, r):
    """met3 of a stack at (x, y) and its stub to the row's track."""
    h = grid.half
    ym = grid.y(r)
    return (x - h, min(y, ym) - h, x + h, max(y, ym) + h)


def place_stacks(grid, shapes, nets, order):
    """Choose each pin's stack point and claim its met3 node. Two stacks of
    different nets on one row keep the trunk spacing. Pins with the fewest
    legal points choose first, and a pin left without one takes the point
    whose neighbours in its way have the most points of their own and sends
    those back to choose again."""
    need = 2 * grid.half + grid.trunk_gap
    legal = {}
    for net_id in order:
        for index, pin in nets[net_id]["pins"].items():
            points = []
            for x, y, layer in pin["cands"]:
                if (x - grid.x0) % grid.step:
                    continue
                i = (x - grid.x0) // grid.step
                r = (y - grid.y0 + grid.pitch // 2) // grid.pitch
                # a port on the north or south edge lies beyond the last
                # row, and its stub runs on met3 to the nearest row's track
                if layer == "met3":
                    r = min(max(r, 0), grid.rows - 1)
                if not (0 <= i < grid.nx and 0 <= r < grid.rows):
                    continue
                if grid.blocked[MET3][r * grid.nx + i]:
                    continue
                if not shapes.clear(MET3, stub_box(grid, x, y, r), grid.gap):
                    continue
                points.append((x, y, layer, r, i))
            if not points:
                fail("pin %s of %s has no stack point clear of other nets' met3 among %d"
                     % (pin["name"], nets[net_id]["name"], len(pin["cands"])))
            # points under a power strap, where the net must leave along
            # the row to reach met4, come last
            points.sort(key=lambda point: grid.blocked[MET4][point[3] * grid.nx + point[4]])
            legal[(net_id, index)] = points
    by_row = {}

    def blockers(key, point):
        x, r = point[0], point[3]
        return [other for other, other_x in by_row.get(r, {}).items()
                if other[0] != key[0] and abs(other_x - x) < need]

    queue = sorted(legal, key=lambda key: (len(legal[key]), key))
    evictions = {}
    chosen = {}
    while queue:
        key = queue.pop(0)
        # a blocker with few points of its own weighs more
        best = None
        for point in legal[key]:
            weight = sum(1.0 / len(legal[other]) for other in blockers(key, point))
            if best is None or weight < best[0]:
                best = (weight, point)
            if weight == 0:
                break
        weight, point = best
        if weight:
            evictions[key] = evictions.get(key, 0) + 1
            if evictions[key] > 20:
                net_id, index = key
                fail("no free stack point for pin %s of %s" % (nets[net_id]["pins"][index]["name"], nets[net_id]["name"]))
            for other in blockers(key, point):
                del by_row[chosen[other][3]][other]
                del chosen[other]
                queue.append(other)
        chosen[key] = point
        by_row.setdefault(point[3], {})[key] = point[0]
    for (net_id, index), point in chosen.items():
        nets[net_id]["pins"][index]["stack"] = point
        grid.claim(MET3, point[3], point[4], net_id)

    # Each pin keeps a way up to met4: its own node, or under a power strap
    # the nearest node along its row where met4 is free.
    for (net_id, index), point in sorted(chosen.items()):
        r, i = point[3], point[4]
        way = None
        for distance in range(0, 40):
            for j in (i - distance, i + distance):
                if not (0 <= j < grid.nx) or grid.blocked[MET4][r * grid.nx + j]:
                    continue
                span = range(min(i, j), max(i, j) + 1)
                if all(grid.free(MET3, r, k, net_id) for k in span) and grid.free(MET4, r, j, net_id):
                    way = (span, j)
                    break
            if way:
                break
        if way is None:
            fail("pin %s of %s has no way up to met4" % (nets[net_id]["pins"][index]["name"], nets[net_id]["name"]))
        span, j = way
        for k in span:
            grid.claim(MET3, r, k, net_id)
        grid.claim(MET4, r, j, net_id)



def recent_via(came, state, origin, r, i):
    """Whether one of the last few steps before state changed layer on row
    r one to three columns from column i."""
    for _ in range(6):
        if state == origin or state not in came:
            return False
        previous = came[state]
        if previous[0] != state[0] and previous[1] == r and 0 < abs(previous[2] - i) <= 3:
            return True
        state = previous
    return False


def route_net(grid, net_id, net, via_cost, reach):
    """Grow a tree from the driver's node to every other pin's node, each
    pin searched from its own node back to the tree. Returns the set of
    tree nodes and the list of edges.

    A load's met3 that meets the driver only through met4 gathers charge
    from the met3 etch onto the load's gate alone (antenna rule). The
    search therefore runs in three phases: 0 on the load's own row within
    reach columns, 2 on the same row beyond reach, which may end only on
    met3 joined to the driver on met3, and 1 once the path has climbed to
    met4, which may end on any met4 of the tree or on driver-joined met3."""
    pins = [net["pins"][index] for index in sorted(net["pins"])]
    first = pins[0]["stack"]
    tree = {(MET3, first[3], first[4])}
    driver_met3 = {(MET3, first[3], first[4])}
    edges = []
    targets = [(pin["stack"][3], pin["stack"][4]) for pin in pins[1:]]
    pin_nodes = {(MET3, r, i) for r, i in targets}
    nx = grid.nx
    step, pitch = grid.step, grid.pitch
    while targets:
        # nearest target to the tree by grid distance
        best = None
        for target in targets:
            for layer, r, i in tree:
                d = abs(r - target[0]) * pitch + abs(i - target[1]) * step
                if best is None or d < best[0]:
                    best = (d, target)
        target = best[1]
        targets.remove(target)
        if (MET3, target[0], target[1]) in tree:
            continue
        tr, ti = target
        rows = [node[1] for node in tree]
        columns = [node[2] for node in tree]
        low_r, high_r, low_i, high_i = min(rows), max(rows), min(columns), max(columns)

        def estimate(r, i):
            dr = low_r - r if r < low_r else (r - high_r if r > high_r else 0)
            di = low_i - i if i < low_i else (i - high_i if i > high_i else 0)
            return dr * pitch + di * step

        def ends(layer, r, i, phase):
            node = (layer, r, i)
            if node not in tree:
                return False
            if layer == MET4:
                return True
            return node in driver_met3

        start = time.time()
        came = {}
        origin = (MET3, tr, ti, 0)
        cost = {origin: 0}
        heap = [(estimate(tr, ti), 0, origin)]
        found = None
        expanded = 0
        while heap:
            f, g, state = heapq.heappop(heap)
            if g > cost.get(state, 1 << 62):
                continue
            layer, r, i, phase = state
            if state != origin and ends(layer, r, i, phase):
                found = state
                break
            expanded += 1
            moves = []
            if layer == MET3:
                for j in (i - 1, i + 1):
                    if not 0 <= j < nx:
                        continue
                    if phase == 1:
                        moves.append(((MET3, r, j, 1), step))
                    elif abs(j - ti) <= reach and phase == 0:
                        moves.append(((MET3, r, j, 0), step))
                    else:
                        moves.append(((MET3, r, j, 2), step))
                if phase != 2:
                    moves.append(((MET4, r, i, 1), via_cost))
            else:
                if r > 0 and not grid.edge_blocked[(r - 1) * nx + i]:
                    moves.append(((MET4, r - 1, i, 1), pitch))
                if r < grid.rows - 1 and not grid.edge_blocked[r * nx + i]:
                    moves.append(((MET4, r + 1, i, 1), pitch))
                # down again only after a row on met4, since a via up and
                # down at one point leaves the met3 run whole
                if state == origin or came[state][0] == MET4:
                    moves.append(((MET3, r, i, 1), via_cost))
            for nxt, c in moves:
                nl, nr, ni, nphase = nxt
                if not grid.free(nl, nr, ni, net_id):
                    continue
                # met4 of the net's own tree one to three columns away on
                # the same row would leave a gap under the layer's spacing,
                # or via3 cuts too close
                if nl == MET4 and (nl, nr, ni) not in tree and any(
                        (MET4, nr, ni + k) in tree for k in (-3, -2, -1, 1, 2, 3)):
                    continue
                # nor may the path itself climb or drop again within three
                # columns of its last via on the row
                if nl != layer and recent_via(came, state, origin, r, i):
                    continue
                # met3 of the tree that is not joined to the driver on met3
                # is another load's, and is entered only from met4
                if nl == MET3 and (nl, nr, ni) in tree and (nl, nr, ni) not in driver_met3:
                    continue
                # nor does met3 after a climb pass another load's pin, whose
                # gate it would join
                if nl == MET3 and nphase == 1 and (nl, nr, ni) in pin_nodes and (nr, ni) != (tr, ti):
                    continue
                ng = g + c
                if ng < cost.get(nxt, 1 << 62):
                    cost[nxt] = ng
                    came[nxt] = state
                    heapq.heappush(heap, (ng + estimate(nr, ni), ng, nxt))
            if expanded > 3000000:
                break
        if found is None:
            raise Blocked("net %s: no path from the pin node at row %d column %d to the tree (%d nodes searched, %.1f s)"
                          % (net["name"], tr, ti, expanded, time.time() - start))
        # walk back from the tree to the pin
        state = found
        path = [state]
        while state != origin:
            state = came[state]
            path.append(state)
        joined = found[0] == MET3
        for previous, state in zip(path, path[1:]):
            edges.append((previous[:3], state[:3]))
        for state in path:
            if state[0] != MET3:
                joined = False
            elif joined:
                driver_met3.add(state[:3])
            tree.add(state[:3])
    return tree, edges


def claim_tree(grid, net_id, tree):
    for layer, r, i in tree:
        grid.claim(layer, r, i, net_id)


def write_net(out, grid, net_id, net, tree, edges):
    out.write("net %d %s\n" % (net_id, net["name"]))
    for index in sorted(net["pins"]):
        x, y, layer, r, i = net["pins"][index]["stack"]
        out.write("stack %d %d %s\n" % (x, y, layer))
    lengths = [0, 0]
    # stubs from the stack to the row's track
    for index in sorted(net["pins"]):
        x, y, layer, r, i = net["pins"][index]["stack"]
        ym = grid.y(r)
        if y != ym:
            out.write("seg met3 %d %d %d %d\n" % (x, y, x, ym))
            lengths[MET3] += abs(y - ym)
    # planar edges merged into straight runs, vias at layer changes
    planar = {}
    vias = []
    for a, b in edges:
        if a[0] != b[0]:
            vias.append((a[1], a[2]))
            continue
        planar.setdefault(a, set()).add(b)
        planar.setdefault(b, set()).add(a)
    # runs break at pins, vias and branches, so that every such point is a
    # segment end
    stops = set()
    for index in net["pins"]:
        stack = net["pins"][index]["stack"]
        stops.add((MET3, stack[3], stack[4]))
    for r, i in vias:
        stops.add((MET3, r, i))
        stops.add((MET4, r, i))
    for node, neighbours in planar.items():
        if len(neighbours) != 2:
            stops.add(node)
    done = set()
    for a in sorted(planar):
        for b in sorted(planar[a]):
            if (b, a) in done or (a, b) in done:
                continue
            # extend from a through b in the same direction while the
            # middle node has exactly this straight continuation
            run = [a, b]
            done.add((a, b))
            while True:
                last, before = run[-1], run[-2]
                direction = (last[1] - before[1], last[2] - before[2])
                nxt = (last[0], last[1] + direction[0], last[2] + direction[1])
                if last not in stops and nxt in planar.get(last, ()) and (last, nxt) not in done and (nxt, last) not in done:
                    done.add((last, nxt))
                    run.append(nxt)
                else:
                    break
            s, e = run[0], run[-1]
            out.write("seg %s %d %d %d %d\n" % (LAYER_NAMES[s[0]], grid.x(s[2]), grid.y(s[1]), grid.x(e[2]), grid.y(e[1])))
            lengths[s[0]] += abs(grid.x(e[2]) - grid.x(s[2])) + abs(grid.y(e[1]) - grid.y(s[1]))
    for r, i in sorted(set(vias)):
        out.write("via3 %d %d\n" % (grid.x(i), grid.y(r)))
    out.write("length met3 %d\nlength met4 %d\n" % tuple(lengths))
    return lengths


def route_all(problem, solution, first):
    """One attempt: every net, those in first ahead of the rest."""
    started = time.time()
    grid, obstacles, nets, order = read_problem(problem)
    shapes = Obstacles(grid)
    for layer, box in obstacles:
        grid.block(layer, *box)
        shapes.add(layer, box)
    place_stacks(grid, shapes, nets, order)
    via_cost = 4 * grid.pitch
    # met3 of a load that is not joined to the driver on met3, about 25 um
    reach = 25000 // grid.step

    # Short nets first, since a long net can go round them and they cannot
    # go round it.
    def span(net_id):
        points = [net["stack"] for net in nets[net_id]["pins"].values()]
        return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
    ranked = [net_id for net_id in first if net_id in nets]
    ranked += sorted((net_id for net_id in order if net_id not in first), key=span)
    totals = [0, 0]
    with open(solution, "w") as out:
        for net_id in ranked:
            try:
                tree, edges = route_net(grid, net_id, nets[net_id], via_cost, reach)
            except Blocked as error:
                return net_id, str(error)
            claim_tree(grid, net_id, tree)
            lengths = write_net(out, grid, net_id, nets[net_id], tree, edges)
            totals[0] += lengths[0]
            totals[1] += lengths[1]
        out.write("end\n")
    print("trunk_route: %d nets, %d obstacles, grid %d x %d, %d stack points, keep %d steps"
          % (len(nets), len(obstacles), grid.nx, grid.rows, sum(len(net["pins"]) for net in nets.values()), grid.keep))
    print("trunk_route: %d nets routed, met3 %.1f um, met4 %.1f um (%.1f s)"
          % (len(order), totals[0] / 1000.0, totals[1] / 1000.0, time.time() - started))
    return None, ""


# A net that finds no path is routed first in the next attempt, which takes
# the blocking nets' wires away from its pins.
def main():
    if len(sys.argv) != 3:
        fail("usage: trunk_route.py PROBLEM SOLUTION")
    first = []
    for attempt in range(1, 11):
        blocked, text = route_all(sys.argv[1], sys.argv[2], first)
        if blocked is None:
            print("trunk_route: routed in attempt %d, nets taken first: %d" % (attempt, len(first)))
            return
        print("trunk_route: attempt %d: %s" % (attempt, text))
        if blocked in first:
            first.remove(blocked)
        first.insert(0, blocked)
    fail("no complete route in 10 attempts")


if __name__ == "__main__":
    main()
