# ============================================================================
# capture_route.py    Shortest fixed routes from DQ pads to capture
# ============================================================================
# Run by nextpnr-ecp5 --pre-route. The read capture window shrinks by the
# largest pad-to-register route, and the router, which sees no timing on
# these unclocked inputs, once took 1.79 ns for a register beside its pad. Each
# capture net is therefore routed here first, on the path of least delay, and
# locked so that the router neither rips it up nor detours it. The run stops
# when a DQ input has no free path within CAPTURE_ROUTE ns.
import heapq
import os
import re

PAD = re.compile(r"^sdram_dq_io\[(\d+)\]\$tr_io$")
TILE = re.compile(r"^X(\d+)/Y(\d+)/")
DQ_BITS = 32
# Search no further than this many tiles around the pad and its register
WINDOW = 4

if "CAPTURE_ROUTE" not in os.environ:
    raise RuntimeError("capture_route: CAPTURE_ROUTE, the route bound in ns, is not set")
bound = ctx.getDelayFromNS(float(os.environ["CAPTURE_ROUTE"]))


def users(net):
    found = []
    iterator = net.users.__iter__()
    while True:
        try:
            found.append(iterator.__next__())
        except StopIteration:
            return found


def tile(wire):
    match = TILE.match(wire)
    return (int(match.group(1)), int(match.group(2))) if match else None


# Capture nets
nets = {}
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or net.driver.port != "O":
        continue
    match = PAD.match(driver.name)
    if match:
        nets[int(match.group(1))] = net

if sorted(nets) != list(range(DQ_BITS)):
    raise RuntimeError("capture_route: read data nets found for DQ bits %s only" % sorted(nets))

# Least-delay path through free wires, one net at a time
for bit in sorted(nets):
    net = nets[bit]
    sinks = users(net)
    if len(sinks) != 1 or sinks[0].cell.type != "TRELLIS_FF":
        raise RuntimeError("capture_route: DQ bit %d does not drive exactly one register" % bit)
    source = ctx.getBelPinWire(net.driver.cell.bel, "O")
    sink = ctx.getBelPinWire(sinks[0].cell.bel, sinks[0].port)
    ends = [tile(source), tile(sink)]
    low_x = min(end[0] for end in ends) - WINDOW
    high_x = max(end[0] for end in ends) + WINDOW
    low_y = min(end[1] for end in ends) - WINDOW
    high_y = max(end[1] for end in ends) + WINDOW

    best = {source: 0}
    uphill = {}
    queue = [(0, source)]
    while queue:
        delay, wire = heapq.heappop(queue)
        if wire == sink:
            break
        if delay > best[wire]:
            continue
        for pip in ctx.getPipsDownhill(wire):
            pip = str(pip)
            after = ctx.getPipDstWire(pip)
            where = tile(after)
            if where is None or not (low_x <= where[0] <= high_x and low_y <= where[1] <= high_y):
                continue
            if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(after):
                continue
            reached = delay + ctx.getPipDelay(pip).maxDelay()
            if reached <= bound and reached < best.get(after, bound + 1):
                best[after] = reached
                uphill[after] = pip
                heapq.heappush(queue, (reached, after))

    if sink not in uphill:
        raise RuntimeError("capture_route: DQ bit %d has no free route of %.2f ns or less from %s to %s"
                           % (bit, ctx.getDelayNS(bound), source, sink))

    path = []
    wire = sink
    while wire != source:
        path.append(uphill[wire])
        wire = ctx.getPipSrcWire(uphill[wire])
    ctx.bindWire(source, net, STRENGTH_LOCKED)
    for pip in reversed(path):
        ctx.bindPip(pip, net, STRENGTH_LOCKED)

    # The search adds pip delays only, so the bound is checked again on the
    # delay that the timing analysis will use
    routed = ctx.getNetinfoRouteDelay(net, sinks[0])
    print("capture_route: DQ bit %d routed in %.3f ns over %d pips to %s"
          % (bit, ctx.getDelayNS(routed), len(path), sinks[0].cell.name))
    if routed > bound:
        raise RuntimeError("capture_route: DQ bit %d routed in %.3f ns, above the bound of %.2f ns"
                           % (bit, ctx.getDelayNS(routed), ctx.getDelayNS(bound)))
