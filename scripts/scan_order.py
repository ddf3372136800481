# ---------------------------------------------------------------------------
# scan_order.py  scan chain order by wire length and hold slack
# ---------------------------------------------------------------------------
#
# Called by the tree stage of the layout flow for one clock, with the built
# tree's arrivals. Each link is priced at its length in um plus a charge for
# the hold slack that it is expected to have in shift mode, at FF and at SS,
# whichever is less. That slack is the launch flop's earliest output arrival
# less the capture flop's late clock arrival, plus the pessimism of their
# common clock path, less the scan input's hold and the hold uncertainty.
#
# Two starts are improved and the cheaper result is kept: chains of flops
# taken by location (columns across the core, each walked as a snake in
# bands of rows, as placement stitched them), and chains of flops taken in
# the tree's order (the order of the flop file). Each chain is improved by
# reversing stretches, by moving runs of up to three flops and by moving a
# leaf's run of flops, within a reach of positions, while the price falls.
#
# usage: scan_order.py FLOPS TREE CHAINS ORDER
#   FLOPS   name x y leaf ff_early ff_late ss_early ss_late ff_output ss_output,
#           in tree order (clock arrivals early and late, earliest output arrival)
#   TREE    net parent crpr_ff crpr_ss (parent "-" at the root)
#   CHAINS  chain head_x head_y tail_x tail_y, one line a chain
#   ORDER   written: "chain N" then the members of chain N, one a line

import sys

# ---------------------------------------------------------------- prices
# The floor stands 2 ps above the 9 ps that judges an order, and the aim
# 4 ps above the 15 ps, since the estimate leaves out the link's own wire
# and the input's slew, and reads a few links more hopefully than the timer.
SLACK_AIM = 19.0     # ps of expected hold slack below which a link is charged
SLACK_FLOOR = 11.0   # ps below which it is charged steeply
CHARGE_SOFT = 2.0    # um per ps between the two
CHARGE_HARD = 30.0   # um per ps below the floor
SCAN_HOLD = 6.0      # ps, the scan input's hold at FF
UNCERTAINTY = 8.0    # ps, the hold uncertainty of the constraints
REACH = 30           # positions that a move of a few flops may span
REACH_LONG = 100     # positions that a reversal or a move of a leaf's run may span
SNAKE_BAND = 5.4     # um, the rows of one snake band, as placement's stitch
PASSES = 50


def read_rows(path, width):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != width:
                raise SystemExit(f"scan_order: {path} line {number}: {len(fields)} fields, expected {width}")
            rows.append(fields)
    if not rows:
        raise SystemExit(f"scan_order: {path} is empty")
    return rows


class Clock:
    def __init__(self, flop_rows, tree_rows):
        self.names = [row[0] for row in flop_rows]
        self.x = [float(row[1]) for row in flop_rows]
        self.y = [float(row[2]) for row in flop_rows]
        self.leaf = [row[3] for row in flop_rows]
        self.ff_early = [float(row[4]) for row in flop_rows]
        self.ff_late = [float(row[5]) for row in flop_rows]
        self.ss_early = [float(row[6]) for row in flop_rows]
        self.ss_late = [float(row[7]) for row in flop_rows]
        self.ff_output = [float(row[8]) for row in flop_rows]
        self.ss_output = [float(row[9]) for row in flop_rows]
        self.parent = {}
        self.crpr = {}
        for net, parent, crpr_ff, crpr_ss in tree_rows:
            self.parent[net] = None if parent == "-" else parent
            self.crpr[net] = (float(crpr_ff), float(crpr_ss))
        for leaf in set(self.leaf):
            if leaf not in self.parent:
                raise SystemExit(f"scan_order: leaf net {leaf} is not in the tree file")
        self.ancestors = {}
        self.common = {}
        self.prices = {}

    def lineage(self, net):
        if net not in self.ancestors:
            chain = []
            current = net
            while current is not None:
                if current in chain:
                    raise SystemExit(f"scan_order: the tree loops at {current}")
                if current not in self.parent:
                    raise SystemExit(f"scan_order: net {current} is not in the tree file")
                chain.append(current)
                current = self.parent[current]
            self.ancestors[net] = chain
        return self.ancestors[net]

    def common_net(self, a, b):
        key = (a, b)
        if key not in self.common:
            upper = set(self.lineage(a))
            found = None
            for net in self.lineage(b):
                if net in upper:
                    found = net
                    break
            self.common[key] = found
            self.common[(b, a)] = found
        return self.common[key]

    def slack(self, launch, capture):
        net = self.common_net(self.leaf[launch], self.leaf[capture])
        crpr_ff, crpr_ss = self.crpr[net] if net is not None else (0.0, 0.0)
        slack_ff = self.ff_output[launch] - self.ff_late[capture] + crpr_ff
        slack_ss = self.ss_output[launch] - self.ss_late[capture] + crpr_ss
        return min(slack_ff, slack_ss) - SCAN_HOLD - UNCERTAINTY

    def price(self, launch, capture, points):
        key = (launch, capture)
        if key in self.prices:
            return self.prices[key]
        ax, ay = points[launch]
        bx, by = points[capture]
        value = abs(ax - bx) + abs(ay - by)
        if launch >= 0 and capture >= 0:
            slack = self.slack(launch, capture)
            value += CHARGE_SOFT * max(0.0, SLACK_AIM - slack) + CHARGE_HARD * max(0.0, SLACK_FLOOR - slack)
            self.prices[key] = value
        return value


# ---------------------------------------------------------------- starts
def snake(clock, members, east):
    keyed = []
    for flop in members:
        band = -int(clock.y[flop] / SNAKE_BAND)
        keyed.append((band, clock.x[flop], flop))
    ordered = []
    for band in sorted(set(item[0] for item in keyed)):
        row = sorted((item for item in keyed if item[0] == band), key=lambda item: item[1], reverse=not east)
        ordered.extend(item[2] for item in row)
        east = not east
    return ordered


def location_start(clock, count):
    by_x = sorted(range(len(clock.names)), key=lambda flop: clock.x[flop])
    total = len(by_x)
    chains = []
    for chain in range(count):
        members = by_x[total * chain // count: total * (chain + 1) // count]
        chains.append(snake(clock, members, True))
    return chains


def tree_start(clock, count):
    total = len(clock.names)
    return [list(range(total * chain // count, total * (chain + 1) // count)) for chain in range(count)]


# ---------------------------------------------------------------- improvement
def chain_price(clock, order, points):
    return sum(clock.price(order[k], order[k + 1], points) for k in range(len(order) - 1))


def improve(clock, members, head, tail):
    # Pseudo flops -1 and -2 hold the chain's fixed head and tail.
    points = {flop: (clock.x[flop], clock.y[flop]) for flop in members}
    points[-1] = head
    points[-2] = tail
    order = [-1] + list(members) + [-2]
    price = lambda a, b: clock.price(a, b, points)
    size = len(order)
    for _ in range(PASSES):
        better = False

        # reverse order[i..j]
        for i in range(1, size - 2):
            forward = 0.0
            backward = 0.0
            for j in range(i + 1, min(size - 1, i + REACH_LONG)):
                forward += price(order[j - 1], order[j])
                backward += price(order[j], order[j - 1])
                before = price(order[i - 1], order[i]) + forward + price(order[j], order[j + 1])
                after = price(order[i - 1], order[j]) + backward + price(order[i], order[j + 1])
                if after < before - 1e-6:
                    order[i:j + 1] = order[i:j + 1][::-1]
                    better = True
                    break

        # move a run of one to three flops, either way round
        for length in (1, 2, 3):
            i = 1
            while i + length < size:
                run = order[i:i + length]
                left, right = order[i - 1], order[i + length]
                inner = sum(price(run[k], run[k + 1]) for k in range(length - 1))
                inner_back = sum(price(run[k + 1], run[k]) for k in range(length - 1))
                gain = price(left, run[0]) + inner + price(run[-1], right) - price(left, right)
                rest = order[:i] + order[i + length:]
                best = None
                low = max(0, i - REACH)
                high = min(len(rest) - 1, i + REACH)
                for k in range(low, high):
                    if k == i - 1:
                        continue
                    a, b = rest[k], rest[k + 1]
                    base = price(a, b)
                    ahead = price(a, run[0]) + inner + price(run[-1], b) - base
                    back = price(a, run[-1]) + inner_back + price(run[0], b) - base
                    for cost, turned in ((ahead, False), (back, True)):
                        if cost < gain - 1e-6 and (best is None or cost < best[0]):
                            best = (cost, k, turned)
                if best is not None:
                    _, k, turned = best
                    piece = run[::-1] if turned else run
                    order = rest[:k + 1] + piece + rest[k + 1:]
                    better = True
                i += 1
        # move a run of flops on one leaf
        i = 1
        while i < size - 1:
            length = 1
            while i + length < size - 1 and clock.leaf[order[i + length]] == clock.leaf[order[i]]:
                length += 1
            if length < 4 or i + length >= size:
                i += length
                continue
            run = order[i:i + length]
            left, right = order[i - 1], order[i + length]
            inner = sum(price(run[k], run[k + 1]) for k in range(length - 1))
            inner_back = sum(price(run[k + 1], run[k]) for k in range(length - 1))
            gain = price(left, run[0]) + inner + price(run[-1], right) - price(left, right)
            rest = order[:i] + order[i + length:]
            best = None
            for k in range(max(0, i - REACH_LONG), min(len(rest) - 1, i + REACH_LONG)):
                if k == i - 1:
                    continue
                a, b = rest[k], rest[k + 1]
                base = price(a, b)
                ahead = price(a, run[0]) + inner + price(run[-1], b) - base
                back = price(a, run[-1]) + inner_back + price(run[0], b) - base
                for cost, turned in ((ahead, False), (back, True)):
                    if cost < gain - 1e-6 and (best is None or cost < best[0]):
                        best = (cost, k, turned)
            if best is not None:
                _, k, turned = best
                piece = run[::-1] if turned else run
                order = rest[:k + 1] + piece + rest[k + 1:]
                better = True
            i += length

        if not better:
            break
    return order[1:-1], chain_price(clock, order, points)


def summary(clock, chains):
    length = 0.0
    slacks = []
    for order in chains:
        for k in range(len(order) - 1):
            a, b = order[k], order[k + 1]
            length += abs(clock.x[a] - clock.x[b]) + abs(clock.y[a] - clock.y[b])
            slacks.append(clock.slack(a, b))
    under = lambda limit: sum(1 for slack in slacks if slack < limit)
    return length, under(15.0), under(9.0), min(slacks) if slacks else 0.0


def main(argv):
    if len(argv) != 5:
        print("usage: scan_order.py FLOPS TREE CHAINS ORDER")
        return 2
    clock = Clock(read_rows(argv[1], 10), read_rows(argv[2], 4))
    ends = [[float(value) for value in row[1:]] for row in read_rows(argv[3], 5)]
    count = len(ends)
    if len(clock.names) < 2 * count:
        raise SystemExit(f"scan_order: {len(clock.names)} flops for {count} chains")

    results = {}
    starts = (("location", location_start(clock, count)), ("tree", tree_start(clock, count)))
    for start, chains in starts:
        length, soft, hard, worst = summary(clock, chains)
        print(f"scan_order: {start} start: {length:.0f} um, expected hold slack under 15 ps on {soft} links, "
              f"under 9 ps on {hard}, least {worst:.1f} ps")
        improved = []
        total = 0.0
        for chain, members in enumerate(chains):
            head = (ends[chain][0], ends[chain][1])
            tail = (ends[chain][2], ends[chain][3])
            order, price = improve(clock, members, head, tail)
            improved.append(order)
            total += price
        length, soft, hard, worst = summary(clock, improved)
        print(f"scan_order: {start} improved: {length:.0f} um, expected hold slack under 15 ps on {soft} links, "
              f"under 9 ps on {hard}, least {worst:.1f} ps, price {total:.0f}")
        results[start] = (total, improved)

    start = min(results, key=lambda name: results[name][0])
    print(f"scan_order: kept the {start} start")
    with open(argv[4], "w") as stream:
        for chain, order in enumerate(results[start][1]):
            stream.write(f"chain {chain}\n")
            for flop in order:
                stream.write(f"{clock.names[flop]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
