# Scan chain stitching by location, after global placement
import math
import sys

import odb

CHAINS = 8
DOMAINS = ["clk_core", "clk_fabric"]
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
SCAN_TIE = "scan_data_tie"

input_db, output_db, report = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, input_db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"scan_stitch: {message}")
    sys.exit(1)


def driver_of(net):
    return next((t for t in net.getITerms() if t.isOutputSignal()), None)


def loads_of(net):
    return [t for t in net.getITerms() if t.isInputSignal()] + \
        [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]


# Clock domain of each flop, traced back through clock gates and buffers
domain_of_net = {}


def clock_domain(net):
    seen = []
    domain = None
    while net is not None:
        if net.getName() in domain_of_net:
            domain = domain_of_net[net.getName()]
            break
        seen.append(net.getName())
        port = next((b for b in net.getBTerms() if b.getIoType() == "INPUT"), None)
        if port is not None:
            domain = port.getName()
            break
        driver = driver_of(net)
        if driver is None:
            break
        inst = driver.getInst()
        if inst.getMaster().getName().startswith(CLOCK_GATES):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    for name in seen:
        domain_of_net[name] = domain
    return domain


def gate_depth(net):
    """Clock gates between a clock net and its port."""
    depth = 0
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            break
        inst = driver.getInst()
        if inst.getMaster().getName().startswith(CLOCK_GATES):
            depth += 1
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return depth


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


flops = {domain: [] for domain in DOMAINS}
synchronizers = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if inst.findITerm("SCD") is not None:
        domain = clock_domain(inst.findITerm("CLK").getNet())
        if domain not in flops:
            fail(f"{inst.getName()} is clocked from {domain}")
        flops[domain].append(inst)
    elif master.startswith("sg13g2_df"):
        synchronizers.append(inst)
total = sum(len(members) for members in flops.values())
if total == 0:
    fail("no scan flops")

# Chains per domain so that the longest chain is shortest, the core chains first
fabric_chains = min(range(1, CHAINS),
                    key=lambda n: max(math.ceil(len(flops["clk_core"]) / (CHAINS - n)),
                                      math.ceil(len(flops["clk_fabric"]) / n)))
chain_counts = {"clk_core": CHAINS - fabric_chains, "clk_fabric": fabric_chains}


def serpentine(members, count):
    """Cut members into count stripes by y and order each stripe as an even number of
    passes, so that every chain starts and ends at the west edge beside the scan pins."""
    members = sorted(members, key=lambda inst: -centre(inst)[1])
    chains = []
    for k in range(count):
        stripe = members[len(members) * k // count:len(members) * (k + 1) // count]
        xs = [centre(inst)[0] for inst in stripe]
        ys = [centre(inst)[1] for inst in stripe]
        width = max(xs) - min(xs) + 1
        height = max(ys) - min(ys) + 1
        # A pass height of sqrt(3 * area / n) keeps the length of a strip tour lowest
        passes = height / math.sqrt(3 * width * height / len(stripe))
        passes = max(2, 2 * round(passes / 2))
        order = []
        for p in range(passes):
            band = stripe[len(stripe) * p // passes:len(stripe) * (p + 1) // passes]
            band.sort(key=lambda inst: centre(inst)[0], reverse=(p % 2 == 1))
            order.extend(band)
        chains.append(order)
    return chains


# Chain ends
# The first and last flop of a chain are port registers through scan_in and
# scan_out, and port budgets count from the mean clock arrival. The tree
# builder balances the lanes' root-gated branches only coarsely, and they came
# out 0.6 ns either side of the mean, while the registers with at most one
# clock gate sat within 0.2 ns of it. So each chain starts and ends on the
# flop of that kind nearest to its serpentine end.
def settle_ends(members):
    near_mean = [inst for inst in members if gate_depth(inst.findITerm("CLK").getNet()) <= 1]
    if len(near_mean) < 2:
        return members
    first_x, first_y = centre(members[0])
    first = min(near_mean, key=lambda inst: abs(centre(inst)[0] - first_x) + abs(centre(inst)[1] - first_y))
    near_mean.remove(first)
    last_x, last_y = centre(members[-1])
    last = min(near_mean, key=lambda inst: abs(centre(inst)[0] - last_x) + abs(centre(inst)[1] - last_y))
    middle = [inst for inst in members if inst is not first and inst is not last]
    return [first] + middle + [last]


chains = []
for domain in DOMAINS:
    for members in serpentine(flops[domain], chain_counts[domain]):
        chains.append((domain, settle_ends(members)))

# Scan enable on every flop, from the port or its buffers
scan_enable = block.findBTerm("scan_en").getNet()
enable_nets = {scan_enable.getName()}
frontier = [scan_enable]
while frontier:
    net = frontier.pop()
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf"):
            buffered = inst.findITerm("X").getNet()
            if buffered is not None and buffered.getName() not in enable_nets:
                enable_nets.add(buffered.getName())
                frontier.append(buffered)
for domain, members in chains:
    for inst in members:
        enable = inst.findITerm("SCE")
        if enable.getNet() is None or enable.getNet().getName() not in enable_nets:
            enable.connect(scan_enable)


def output_net(inst):
    q_term = inst.findITerm("Q")
    if q_term.getNet() is None:
        net = odb.dbNet_create(block, inst.getName() + ".scan_q")
        q_term.connect(net)
    return q_term.getNet()


# Stitch
lengths = []
for k, (domain, members) in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{k}]")
    scan_out = block.findBTerm(f"scan_out[{k}]")
    if scan_in is None or scan_out is None:
        fail(f"chain {k} has no scan_in[{k}] or scan_out[{k}] port")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{k}]"))
    previous = scan_in.getNet()
    for inst in members:
        inst.findITerm("SCD").connect(previous)
        previous = output_net(inst)
    # The RTL ties scan_out low: move the port onto the chain's last flop
    scan_out.connect(previous)
    length = 0.0
    points = [centre(inst) for inst in members]
    for a, b in zip(points, points[1:]):
        length += abs(a[0] - b[0]) + abs(a[1] - b[1])
    lengths.append(length / dbu)

# Buffers and ties left without a load, from the old scan_out ties and the scan data tie
removed = 0
swept = True
while swept:
    swept = False
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_tielo", "sg13g2_tiehi")):
            continue
        output = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
        net = output.getNet() if output is not None else None
        if net is None or not loads_of(net):
            if net is not None:
                odb.dbNet_destroy(net)
            odb.dbInst_destroy(inst)
            removed += 1
            swept = True
if block.findInst(SCAN_TIE) is not None:
    fail(f"{SCAN_TIE} still drives scan data pins")

# Check
for k, (domain, members) in enumerate(chains):
    net = block.findBTerm(f"scan_in[{k}]").getNet()
    for inst in members:
        if inst.findITerm("SCD").getNet().getName() != net.getName():
            fail(f"chain {k} is broken at {inst.getName()}")
        net = inst.findITerm("Q").getNet()
    if block.findBTerm(f"scan_out[{k}]").getNet().getName() != net.getName():
        fail(f"chain {k} does not end on scan_out[{k}]")

with open(report, "w") as out:
    out.write(f"database {output_db}\n")
    out.write(f"scan flops {total}, chains {len(chains)}, "
              f"clk_core {len(flops['clk_core'])} in {chain_counts['clk_core']}, "
              f"clk_fabric {len(flops['clk_fabric'])} in {chain_counts['clk_fabric']}\n\n")
    first_width = max(len(members[0].getName()) for _, members in chains)
    out.write(f"{'chain':>5} {'domain':<10} {'length':>6} {'wire um':>9}  "
              f"{'first flop':<{first_width}}  last flop\n")
    for k, (domain, members) in enumerate(chains):
        out.write(f"{k:>5} {domain:<10} {len(members):>6} {lengths[k]:>9.0f}  "
                  f"{members[0].getName():<{first_width}}  {members[-1].getName()}\n")
    out.write("\nflops outside the chains (reset synchronizers)\n")
    for inst in sorted(synchronizers, key=lambda i: i.getName()):
        out.write(f"  {inst.getName()} ({inst.getMaster().getName()}, "
                  f"{clock_domain(inst.findITerm('CLK').getNet())})\n")

sizes = [len(members) for _, members in chains]
print(f"scan_stitch: {total} flops in {len(chains)} chains of {min(sizes)} to {max(sizes)}, "
      f"{len(synchronizers)} synchronizer flops left out, {removed} unloaded buffers and ties removed")
odb.write_db(db, output_db)
