# Tables of the trunk keep-out's record (runs/trunk-keepout.rst): the pins of
# other cells near each pin on a clock net above the leaves (table 1), the
# trunk wiring's shapes below M6 by their gap from the net's nearest pin
# (table 2) and the router markers of a signals' route with the trunks held,
# placed against the trunk pin and the signal pin that they meet (table 3).
#   openroad -python -no_init -no_splash runs/trunk_neighbours.py DB NETS [MARKERS]
# DB is a placed database, NETS the clock nets above the leaves one a line
# (flow/clock_nets.tcl writes them), MARKERS a router's marker report.
import odb, re, sys, collections, math
if len(sys.argv) not in (3, 4):
    sys.exit("usage: trunk_neighbours.py DB NETS [MARKERS]")
DB = sys.argv[1]; NETS = sys.argv[2]; RPT = sys.argv[3] if len(sys.argv) > 3 else None
RX, RY = 0.597, 0.953
db = odb.dbDatabase.create(); odb.read_db(db, DB)
b = db.getChip().getBlock(); u = b.getDbUnitsPerMicron()
rx, ry = int(RX*u), int(RY*u)
rows = b.getRows(); rh = rows[0].getBBox().dy(); y0 = min(r.getBBox().yMin() for r in rows)
names = [l.strip() for l in open(NETS) if l.strip()]
if not names or any(b.findNet(n) is None for n in names):
    sys.exit(f"{NETS} is empty or names a net that {DB} does not hold")
trunk = set(names)
def row_of(inst): return int(round((inst.getLocation()[1]-y0)/rh))
def box(t):
    bb = t.getBBox(); return (bb.xMin(), bb.yMin(), bb.xMax(), bb.yMax())
def gap(a, b):
    return (max(0, max(a[0], b[0]) - min(a[2], b[2])), max(0, max(a[1], b[1]) - min(a[3], b[3])))
# all signal pins of cells, bucketed by 1 um
B = 1000
buckets = collections.defaultdict(list)
tpins = []
tcells = {}
for inst in b.getInsts():
    m = inst.getMaster()
    for it in inst.getITerms():
        n = it.getNet()
        if n is None or n.getSigType() in ("POWER", "GROUND"): continue
        bx = box(it)
        if n.getName() in trunk:
            tpins.append((n.getName(), inst, it, bx))
            tcells[inst.getName()] = m.getName()
        else:
            for gx in range(bx[0]//B, bx[2]//B+1):
                for gy in range(bx[1]//B, bx[3]//B+1):
                    buckets[(gx, gy)].append((inst, it, bx, n.getName()))
def near(bx, gx_, gy_):
    seen = set(); out = []
    for gx in range((bx[0]-gx_)//B, (bx[2]+gx_)//B+1):
        for gy in range((bx[1]-gy_)//B, (bx[3]+gy_)//B+1):
            for e in buckets.get((gx, gy), ()):
                k = id(e[1])
                if k in seen: continue
                seen.add(k); out.append(e)
    return out
print(f"trunk nets {len(names)}, trunk pins {len(tpins)}, trunk cells {len(tcells)}, row height {rh/u:.3f} um")
print("trunk cell masters:", collections.Counter(tcells.values()).most_common(12))
# table 1: other cells' signal pins within reach of each trunk pin
xb = [0.0, 0.1, 0.2, 0.3, 0.45, 0.6]
def xbin(d):
    for i in range(len(xb)-1):
        if d <= xb[i+1]*u: return f"{xb[i]:.2f}-{xb[i+1]:.2f}" if d > 0 else "0 (overlap)"
    return ">0.6"
t1 = collections.Counter(); t1b = collections.Counter(); perpin = []
for name, inst, it, bx in tpins:
    r0 = row_of(inst); c = 0
    for oinst, oit, obx, oname in near(bx, rx, ry):
        if oinst.getName() == inst.getName(): continue
        dx, dy = gap(bx, obx)
        if dx <= rx and dy <= ry:
            dr = abs(row_of(oinst) - r0)
            t1[(min(dr, 4), xbin(dx))] += 1; c += 1
            if oinst.getName() in tcells: t1b[(min(dr, 4), xbin(dx))] += 1
    perpin.append(c)
print("TABLE 1: other cells' signal pins within the reach of a trunk pin, by row offset and x gap (um)")
bins = ["0 (overlap)"] + [f"{xb[i]:.2f}-{xb[i+1]:.2f}" for i in range(1, len(xb)-1)] 
bins = ["0 (overlap)", "0.00-0.10", "0.10-0.20", "0.20-0.30", "0.30-0.45", "0.45-0.60"]
print("rows   " + " ".join(f"{x:>12}" for x in bins) + "        all")
for dr in range(5):
    vals = [t1[(dr, x)] for x in bins]
    print(f"{dr if dr<4 else '4+':>4}   " + " ".join(f"{v:>12}" for v in vals) + f" {sum(vals):>10}")
print("  of which pins of other trunk cells (leaf nets, enables):")
for dr in range(3):
    vals = [t1b[(dr, x)] for x in bins]
    print(f"{dr:>4}   " + " ".join(f"{v:>12}" for v in vals) + f" {sum(vals):>10}")
print(f"pins per trunk pin: mean {sum(perpin)/len(perpin):.1f}, max {max(perpin)}, trunk pins with none {perpin.count(0)}")
# table 2: the trunk's own low shapes, their gap from the nearest pin of the net
t2 = collections.Counter(); low = 0
maxg = [0, 0]
for name in names:
    n = b.findNet(name); w = n.getWire()
    if w is None: continue
    pins = [box(t) for t in n.getITerms()] + [box(t) for t in n.getBTerms()]
    itr = odb.dbWirePathItr(); itr.begin(w); p = odb.dbWirePath(); ps = odb.dbWirePathShape()
    while itr.getNextPath(p):
        while itr.getNextShape(ps):
            s = ps.shape; L = ps.layer
            if L.getRoutingLevel() == 0 or L.getRoutingLevel() >= 6: continue
            sb = (s.xMin(), s.yMin(), s.xMax(), s.yMax())
            gx, gy = min((gap(sb, pb) for pb in pins), key=lambda g: max(g[0]/rx, g[1]/ry))
            maxg = [max(maxg[0], gx), max(maxg[1], gy)]
            t2[(L.getName(), min(4, int(gx/(0.15*u))), min(4, int(gy/(0.15*u))))] += 1; low += 1
print(f"TABLE 2: {low} trunk shapes on M1-M5, largest gap from the nearest own pin {maxg[0]/u:.3f} um in x, {maxg[1]/u:.3f} um in y")
lay = collections.Counter()
for (L, gx, gy), v in t2.items(): lay[(L, 'x', gx)] += v; lay[(L, 'y', gy)] += v
for L in ["M1", "M2", "M3", "M4", "M5"]:
    print(f"  {L} x gap bins of 0.15 um: " + " ".join(str(lay[(L, 'x', i)]) for i in range(5)) + " | y gap bins: " + " ".join(str(lay[(L, 'y', i)]) for i in range(5)))
# table 3: markers
if RPT:
    txt = open(RPT).read()
    found = len(re.findall(r"violation type:", txt))
    ms = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", txt)
    if len(ms) != found:
        sys.exit(f"{RPT}: {found} markers, {len(ms)} of them parsed")
    t3 = collections.Counter(); rows3 = []
    for typ, srcs, x1, y1, x2, y2, L in ms:
        nets = [s[4:] for s in srcs.split() if s.startswith("net:")]
        tn = [n for n in nets if n in trunk]; sn = [n for n in nets if n not in trunk]
        mb = tuple(int(float(v)*u) for v in (x1, y1, x2, y2))
        if not tn: t3[("no trunk",)] += 1; continue
        tnet = b.findNet(tn[0])
        tp = min(((box(t), t) for t in tnet.getITerms()), key=lambda e: max(gap(mb, e[0])[0]/rx, gap(mb, e[0])[1]/ry))
        tg = gap(mb, tp[0])
        if sn:
            snet = b.findNet(sn[0]) or b.findNet(sn[0].replace("\\", ""))
            if snet is None: sys.exit(f"{RPT} names net {sn[0]}, which {DB} does not hold")
            sp = min(((box(t), t) for t in snet.getITerms()), key=lambda e: max(gap(mb, e[0])[0]/rx, gap(mb, e[0])[1]/ry), default=None)
            sg = gap(mb, sp[0]) if sp else None
            srow = abs(row_of(sp[1].getInst()) - row_of(tp[1].getInst())) if sp else None
            pg = gap(sp[0], tp[0]) if sp else None
            at_pin = sg is not None and sg[0] <= 0.05*u and sg[1] <= 0.05*u
            inreach = pg is not None and pg[0] <= rx and pg[1] <= ry
            t3[("signal pin at marker" if at_pin else "marker away from signal pin", f"signal pin row offset {min(srow,4)}" if srow is not None else "-", f"pin x gap {xbin(pg[0])}" if pg else "-")] += 1
            rows3.append((typ, L, tg[0]/u, tg[1]/u, sg[0]/u if sg else -1, sg[1]/u if sg else -1, srow, pg[0]/u if pg else -1, pg[1]/u if pg else -1))
        else:
            t3[("trunk against fixed or rail",)] += 1
    print(f"TABLE 3: {len(ms)} markers")
    for k, v in sorted(t3.items(), key=lambda kv: -kv[1]): print(f"  {v:5d}  {' / '.join(k)}")
    if rows3:
        for q in (2, 3):
            vals = sorted(r[q] for r in rows3)
            print(f"  marker gap from nearest trunk pin in {'x' if q==2 else 'y'}: median {vals[len(vals)//2]:.3f}, 90% {vals[int(len(vals)*.9)]:.3f}, max {vals[-1]:.3f} um")
        for q in (7, 8):
            vals = sorted(r[q] for r in rows3 if r[q] >= 0)
            print(f"  signal pin gap from that trunk pin in {'x' if q==7 else 'y'}: median {vals[len(vals)//2]:.3f}, 90% {vals[int(len(vals)*.9)]:.3f}, max {vals[-1]:.3f} um")
