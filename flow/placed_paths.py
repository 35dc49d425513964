# ============================================================================
# placed_paths.py    Longest register paths of a placed design's SDF
# ============================================================================
# Usage: python3 flow/placed_paths.py DESIGN.sdf CLOCK PERIOD_NS [COUNT]
#
# nextpnr 0.11 lists critical paths only after routing. Its SDF of a placed,
# unrouted design holds the cell delays and its own estimate of every
# connection, so the paths between registers of one clock are traced here.
# Clock pins count from the global buffer edge with no skew, as nextpnr's
# placement estimate does.
import re
import sys
from collections import defaultdict, deque

sdf, clock, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
count = int(sys.argv[4]) if len(sys.argv) > 4 else 10

TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
INSTANCE = re.compile(r"^\s*\(INSTANCE (.*)\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) " + TRIPLE)
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE)
SETUP = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) " + TRIPLE)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin(path):
    cell, port = unescape(path).rsplit("/", 1)
    return cell, port


# ----------------------------------------------------------------------------
# Read the SDF
# ----------------------------------------------------------------------------
edges = defaultdict(list)
checks = []
clock_of = {}
cell = None
with open(sdf) as source:
    for line in source:
        match = INSTANCE.match(line)
        if match:
            cell = unescape(match.group(1))
            continue
        match = INTERCONNECT.match(line)
        if match:
            driver, sink = pin(match.group(1)), pin(match.group(2))
            if driver[0].startswith("$gbuf$"):
                clock_of[sink] = driver[0]
            else:
                edges[driver].append((sink, float(match.group(5)), "net"))
            continue
        match = IOPATH.match(line)
        if match:
            edges[(cell, match.group(1))].append(((cell, match.group(2)), float(match.group(5)), "cell"))
            continue
        match = SETUP.match(line)
        if match:
            checks.append(((cell, match.group(1)), (cell, match.group(2)), float(match.group(5))))

buffers = sorted(set(clock_of.values()))
chosen = [name for name in buffers if re.search(r"\$%s(\$|$)" % re.escape(clock), name)]
if len(chosen) != 1:
    sys.exit("placed_paths: clock %s matches global buffers %s of %s" % (clock, chosen, buffers))
buffer = chosen[0]

# ----------------------------------------------------------------------------
# Latest arrival from every register of the clock
# ----------------------------------------------------------------------------
indegree = defaultdict(int)
for node, targets in edges.items():
    for target, delay, kind in targets:
        indegree[target] += 1

arrival = {}
previous = {}
for node, name in clock_of.items():
    if name == buffer:
        arrival[node] = 0.0

queue = deque(node for node in list(edges) if indegree[node] == 0)
done = 0
while queue:
    node = queue.popleft()
    done += 1
    for target, delay, kind in edges.get(node, ()):
        if node in arrival and arrival[node] + delay > arrival.get(target, -1.0):
            arrival[target] = arrival[node] + delay
            previous[target] = (node, delay, kind)
        indegree[target] -= 1
        if indegree[target] == 0:
            queue.append(target)

left = sum(1 for node in indegree if indegree[node] > 0)
if left:
    sys.exit("placed_paths: %d pins on combinational loops, no arrival computed" % left)

# ----------------------------------------------------------------------------
# Endpoints of the same clock, longest first
# ----------------------------------------------------------------------------
latest = {}
for data, clock_pin, setup in checks:
    if clock_of.get(clock_pin) == buffer and data in arrival:
        latest[data] = max(latest.get(data, (0.0, 0.0)), (arrival[data] + setup, setup))
ends = sorted(((total, setup, data) for data, (total, setup) in latest.items()), reverse=True)
if not ends:
    sys.exit("placed_paths: no register path on %s" % buffer)

worst = ends[0][0] / 1000.0
print("placed_paths: %s worst %.2f ns (%.2f MHz) over %d endpoints" % (clock, worst, 1000.0 / worst, len(ends)))

# Endpoints over the period and the longest path, by group of instances,
# for every group within 80 % of the period
groups = defaultdict(lambda: [0, 0.0])
for total, setup, (cell, port) in ends:
    group = groups[".".join(re.sub(r"\[\d+\]", "", cell).split(".")[:-1][:3])]
    group[0] += total > period * 1000.0
    group[1] = max(group[1], total / 1000.0)
late = sum(number for number, longest in groups.values())
print("placed_paths: %d endpoints over %.2f ns" % (late, period))
print("    %6s  %7s  %s" % ("over", "longest", "group"))
for name, (number, longest) in sorted(groups.items(), key=lambda item: (-item[1][0], -item[1][1])):
    if longest > 0.8 * period:
        print("    %6d  %7.2f  %s" % (number, longest, name))

for total, setup, data in ends[:count]:
    steps = []
    node = data
    while node in previous:
        source, delay, kind = previous[node]
        steps.append((source, node, delay, kind))
        node = source
    steps.reverse()
    routing = sum(delay for source, node, delay, kind in steps if kind == "net")
    print("\npath %.2f ns to %s.%s: logic %.2f ns, routing %.2f ns, setup %.2f ns"
          % (total / 1000.0, data[0], data[1], (total - routing - setup) / 1000.0, routing / 1000.0, setup / 1000.0))
    print("    from  %s.%s" % (steps[0][0] if steps else data))
    for source, node, delay, kind in steps:
        print("    %-5s %5.2f  %s.%s" % (kind, delay / 1000.0, node[0], node[1]))
