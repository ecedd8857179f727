# Power by group, clock drivers by level and repair buffers by stage, kind and length, on a finished build

import argparse
import json
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent

STAGES = [
    ("2_floorplan", None),
    ("3_1_place_gp_skip_io", "placement without ports"),
    ("3_2_place_iop", "port placement"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "placement repair"),
    ("3_5_place_dp", "detailed placement"),
    ("4_1_cts", "clock tree"),
    ("5_1_pin_access", "pin access"),
    ("5_1_grt", "global route"),
    ("5_2_route", "detailed route"),
    ("5_3_fillcell", "fill cells"),
    ("6_1_fill", "route ECO"),
    ("6_final", "slew ECO"),
]
REPAIR = re.compile(r"(?:^|[/.])(wire|load_slew|max_cap|fanout|hold|input|output|split|rebuffer|clone|gain|buffer)\d+$")
FLOW_NAMED = re.compile(r"(?:^|[/.])([a-z_]+?)_?\d+$")
PROJECT_CLOCK = re.compile(r"^clock_(root|repeater|trunk|tap|split|memory|ring_root|ring_tap)_")
RESET_SOURCES = re.compile(r"^(core_rst\$|core_reset/|ring_reset/|ring_reset_core/)")
LENGTH_BINS = [10, 25, 50, 100, 150, 200, 300]


def fail(message):
    sys.exit(f"power survey: {message}")


def repair_prefix(name):
    match = REPAIR.search(name)
    return match.group(1) if match else None


def plain(name):
    return name.replace("\\", "")


def table(header, rows):
    """reStructuredText simple table"""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def drive(cell):
    match = re.search(r"x(\d+)", cell.split("_")[0])
    return int(match.group(1)) if match else 0


def cells_of(names, master_of, count=3):
    found = Counter(master_of[name] for name in names)
    text = ", ".join(f"{cell} {number}" for cell, number in found.most_common(count))
    return text + (", others" if len(found) > count else "")


parser = argparse.ArgumentParser()
parser.add_argument("--build", default=str(ROOT / "build"), help="build folder with ric/ and signoff/")
parser.add_argument("--variant", default="base")
parser.add_argument("--out", default=str(ROOT / "build/power_survey"))
arguments = parser.parse_args()
build = Path(arguments.build)
results = build / "ric/results/asap7/ric" / arguments.variant
logs = build / "ric/logs/asap7/ric" / arguments.variant
signoff = build / "signoff"
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
report = []

# Sign-off power
power = {}
with open(signoff / "power/instances.tsv") as stream:
    header = stream.readline().split()
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has an unknown header")
    for line in stream:
        name, _, *values = line.rstrip("\n").split("\t")
        power[name] = [float(value) for value in values]
figures = json.loads((signoff / "report.json").read_text())["figures"]
limits = tomllib.loads((ROOT / "signoff/ric.limits.toml").read_text())
macro_mw = limits["power"]["macro_mw"]
clock_slew_limit = limits["limits"]["clock_slew_ps"]

# Instance sets of the stage databases
stage_masters = {}
for stage, _ in STAGES:
    path = results / f"{stage}.odb"
    if not path.exists():
        fail(f"no {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    stage_masters[stage] = {plain(inst.getName()): inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()}
    odb.dbDatabase.destroy(database)
    print(f"read {stage}: {len(stage_masters[stage])} instances", flush=True)

# Final database at the slow corner, with the sign-off's own Liberty list
sta_script = (signoff / "timing/func/SS/sta.tcl").read_text()
libraries = re.findall(r'"([^"]+\.lib(?:\.gz)?)"', re.search(r"set ::so::libs \[list (.*)\]", sta_script).group(1))
tech = Tech()
for library in libraries:
    tech.readLiberty(library)
design = Design(tech)
design.readDb(str(results / "6_final.odb"))
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

instances = {plain(inst.getName()): inst for inst in block.getInsts()}
master_of = {name: inst.getMaster().getName() for name, inst in instances.items()}
if instances.keys() != power.keys():
    fail("the power table and the final database name different instances")


def area(name):
    master = instances[name].getMaster()
    return master.getWidth() * master.getHeight() / micron / micron


def output_iterm(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def input_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def output_ports(net):
    return [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"] if net else []


def is_physical(inst):
    return not any(iterm.isInputSignal() or iterm.isOutputSignal() for iterm in inst.getITerms())


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def passes_through(inst):
    master = inst.getMaster()
    return design.isBuffer(master) or design.isInverter(master)


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Clock tree walk from the clock ports
clock_depth = {}
front = [bterm.getNet() for bterm in block.getBTerms() if bterm.getName() in ("clk_core", "clk_ring")]
depth = 0
while front:
    depth += 1
    following = []
    for net in front:
        for iterm in loads(net):
            inst = iterm.getInst()
            name = plain(inst.getName())
            carries = (is_gate(inst) and iterm.getMTerm().getName() == "CLK") or (passes_through(inst) and not is_gate(inst))
            if not carries or name in clock_depth:
                continue
            clock_depth[name] = depth
            following.append(output_iterm(inst).getNet())
    front = following


def clock_sinks(inst):
    net = output_iterm(inst).getNet()
    return [iterm.getInst() for iterm in loads(net)]


def clock_level(name):
    inst = instances[name]
    match = PROJECT_CLOCK.match(name)
    if match:
        return f"clock_{match.group(1)}"
    if is_gate(inst):
        return "clock gate (ICG)"
    tree = "lane loop" if "lanes[" in name else "ring" if "clock_ring_tap" in name else "core"
    if any(plain(sink.getName()) in clock_depth for sink in clock_sinks(inst)):
        return f"clkbuf upper, {tree}"
    return f"clkbuf leaf, {tree}"


clock_of = {name: clock_level(name) for name in clock_depth}

# Groups
registers = set()
group_of = {}
for name, inst in instances.items():
    master = inst.getMaster()
    if master.isBlock():
        group_of[name] = "memories"
    elif is_physical(inst):
        group_of[name] = "physical"
    elif name in clock_of:
        group_of[name] = "clock"
    elif repair_prefix(name):
        group_of[name] = "repair"
    elif design.isSequential(master):
        group_of[name] = "registers"
        registers.add(name)
    elif name.startswith("scan_enable_"):
        group_of[name] = "scan enable tree"
    elif name.startswith(("scan_in_buffer", "scan_out_buffer")):
        group_of[name] = "scan port buffers"
    else:
        group_of[name] = "logic"
unknown_flow_names = Counter(FLOW_NAMED.search(name).group(1) for name, inst in instances.items()
                             if FLOW_NAMED.search(name) and not repair_prefix(name) and group_of[name] != "physical" and passes_through(inst))

# Unconnected or idle cells
dangling = []
for name, inst in instances.items():
    if group_of[name] in ("physical", "memories"):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    inputs = input_iterms(inst)
    if any(iterm.getNet() is None for iterm in inputs) or all(
            iterm.getNet() is None or (not loads(iterm.getNet()) and not output_ports(iterm.getNet())) for iterm in outputs):
        dangling.append(name)
idle = [name for name in instances if group_of[name] != "physical" and power[name][0] == 0 and power[name][1] == 0]

# Activity of the sustained workload, for register outputs
activity = {}
for key, rate in re.findall(r'^set "::so::activity\(([^)]+)\)" \{(\S+) \S+\}', (signoff / "activity/activity.tcl").read_text(), re.M):
    activity[key.replace("\\", "")] = float(rate)
clock_rate = activity["clk_core"] / 2


def tcl(command):
    design.evalTclString(f"set ::survey_status [catch {{{command}}} ::survey_result]")
    result = design.evalTclString("set ::survey_result")
    if design.evalTclString("set ::survey_status") != "0":
        fail(f"Tcl: {result}")
    return result


# Slews of every clock driver at SS, with the sign-off's SPEF and the mode's SDC
os.environ.update(SIGNOFF_CORNER="SS", SIGNOFF_ROLE="slow", SIGNOFF_MODE="func")
tcl(f"source {{{ROOT / 'constraints/ric_func.sdc'}}}")
tcl("foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }")
spef = signoff / "parasitics/SS.spef"
divider = next(line.split()[1] for line in open(spef) if line.startswith("*DIVIDER"))
tcl(f"sta::set_path_divider {{{divider}}}; read_spef {{{spef}}}; sta::set_path_divider /")
rows = tcl("""
proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
set rows {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {![llength [get_property $pin clocks]]} continue
  set inst [$pin instance]
  set inputs {}
  foreach input [get_pins -of_objects $inst -filter {direction == input}] {
    if {[llength [get_property $input clocks]]} { lappend inputs $input }
  }
  set net_loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter {direction == input}]
  lappend rows [list [get_full_name $inst] [worst_slew $inputs] [get_property $pin slew_max] [worst_slew $net_loads]]
}
join $rows "\n"
""")
slews = {}
for line in rows.splitlines():
    name, in_slew, out_slew, load_slew = line.rsplit(" ", 3)
    slews[plain(name.strip("{}"))] = (float(in_slew), float(out_slew), float(load_slew))
if set(slews) != set(clock_of):
    extra = sorted(set(slews) ^ set(clock_of))
    fail(f"the timer's clock drivers differ from the walk's: {', '.join(extra[:5])}")

# Power by group
total = sum(row[3] for row in power.values())
macro_budget = sum(macro_mw.get(master_of[name], 0) for name in instances if group_of[name] == "memories") / 1e3
lines = []


def add(label, names):
    names = list(names)
    share = [sum(power[name][column] for name in names) for column in range(4)]
    lines.append([label, len(names), mw(share[0]), mw(share[1]), mw(share[2]), mw(share[3])])
    return share[3]


groups = defaultdict(list)
for name, group in group_of.items():
    groups[group].append(name)
by_clock = defaultdict(list)
for name, level in clock_of.items():
    by_clock[level].append(name)
repair_by_prefix = defaultdict(list)
for name in groups["repair"]:
    repair_by_prefix[repair_prefix(name)].append(name)

summed = 0
summed += add("memories, Liberty (estimate)", groups["memories"])
lines.append(["memories, per-macro figure (estimate)", len(groups["memories"]), "", "", "", f"{macro_budget * 1e3:.3f}"])
summed += macro_budget
project_clock = [name for level in by_clock if level.startswith("clock_") for name in by_clock[level]]
summed += add("clock: root, trunk, tap, split, memory and ring buffers", project_clock)
summed += add("clock: gates (ICG)", by_clock["clock gate (ICG)"])
summed += add("clock: tree-builder upper levels (clkbuf)", [name for level in by_clock if level.startswith("clkbuf upper") for name in by_clock[level]])
summed += add("clock: tree-builder leaf level (clkbuf)", [name for level in by_clock if level.startswith("clkbuf leaf") for name in by_clock[level]])
summed += add("registers", groups["registers"])
summed += add("combinational logic", groups["logic"])
summed += add("scan-enable inverters", groups["scan enable tree"])
summed += add("scan port buffers", groups["scan port buffers"])
for prefix in sorted(repair_by_prefix, key=lambda prefix: -len(repair_by_prefix[prefix])):
    summed += add(f"repair buffers: {prefix}*", repair_by_prefix[prefix])
summed += add("filler, decap and tap cells", groups["physical"])
lines.append(["sum of the groups", sum(int(row[1]) for row in lines if row[0] != "memories, per-macro figure (estimate)"), "", "", "", f"{summed * 1e3:.3f}"])
lines.append(["sign-off total (power_mw)", "", "", "", "", f"{figures['power_mw']:.3f}"])
report.append(("power by group (mW)", table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], lines)))
if abs(summed * 1e3 - figures["power_mw"]) > 0.0005:
    fail(f"the groups add up to {summed * 1e3:.4f} mW, the sign-off total is {figures['power_mw']:.4f} mW")

lines = []
for name in sorted(groups["memories"]):
    lines.append([name, master_of[name], mw(power[name][0]), mw(power[name][1]), mw(power[name][2]), mw(power[name][3]),
                  f"{macro_mw.get(master_of[name], 0):.3f}"])
report.append(("memories (mW, estimates)", table(["Instance", "Macro", "Internal", "Switching", "Leakage", "Liberty total", "Per-macro figure"], lines)))

# The sign-off's own three groups and the macros, from the same cells
clock_total = sum(power[name][3] for name in clock_of)
sequential_total = sum(power[name][3] for name in registers)
macro_total = sum(power[name][3] for name in groups["memories"]) + macro_budget
combinational_total = total + macro_budget - clock_total - sequential_total - macro_total
check = [
    ["clock", mw(clock_total), f"{figures['clock_power_mw']:.3f}"],
    ["sequential", mw(sequential_total), f"{figures['sequential_power_mw']:.3f}"],
    ["combinational", mw(combinational_total), f"{figures['combinational_power_mw']:.3f}"],
    ["macro", mw(macro_total), f"{figures['macro_power_mw']:.3f}"],
    ["leakage", mw(sum(row[2] for row in power.values())), f"{figures['leakage_power_mw']:.3f}"],
]
report.append(("sign-off groups (mW)", table(["Sign-off group", "Survey", "report.json"], check)))

# Idle and dangling cells
idle_rows = []
for (group, cell), names in sorted(Counter((group_of[name], master_of[name]) for name in idle).items(), key=lambda item: -item[1]):
    members = [name for name in idle if group_of[name] == group and master_of[name] == cell]
    idle_rows.append([group, cell, len(members), uw(sum(power[name][3] for name in members)), f"{sum(area(name) for name in members):.1f}"])
report.append(("cells with no internal or switching power", table(["Group", "Cell", "Count", "Leakage (uW)", "Area (um2)"], idle_rows[:12])))
report.append(("all cells with no internal or switching power", f"{len(idle)} cells, {uw(sum(power[name][3] for name in idle))} uW, {sum(area(name) for name in idle):.1f} um2\n"))
report.append(("cells with an unconnected input or no load", f"{len(dangling)} cells: {', '.join(sorted(dangling)[:10])}\n"))
report.append(("flow-named cells outside the repair prefixes", f"{dict(unknown_flow_names)}\n"))

# Clock drivers by level
order = ["clock_root", "clock_repeater", "clock_trunk", "clock_tap", "clkbuf upper, core", "clock_split", "clkbuf leaf, core",
         "clock_memory", "clock gate (ICG)", "clkbuf upper, lane loop", "clkbuf leaf, lane loop",
         "clock_ring_root", "clock_ring_tap", "clkbuf upper, ring", "clkbuf leaf, ring"]
lines = []
for level in order + sorted(set(by_clock) - set(order)):
    names = by_clock.get(level)
    if not names:
        continue
    fanouts = [len(loads(output_iterm(instances[name]).getNet())) for name in names]
    depths = sorted(set(clock_depth[name] for name in names))
    share = sum(power[name][3] for name in names)
    lines.append([level, ", ".join(sorted({master_of[name] for name in names})), len(names), f"{depths[0]}-{depths[-1]}" if len(depths) > 1 else depths[0],
                  f"{min(fanouts)}/{statistics.mean(fanouts):.1f}/{max(fanouts)}",
                  f"{max(slews[name][0] for name in names):.1f}", f"{max(slews[name][1] for name in names):.1f}",
                  f"{max(slews[name][2] for name in names):.1f}", uw(share / len(names)), mw(share)])
report.append(("clock drivers by level at SS", table(
    ["Level", "Cell", "Count", "Depth", "Fanout min/mean/max", "In slew (ps)", "Out slew (ps)", "At loads (ps)",
     "Per driver (uW)", "Total (mW)"], lines)))
over = sorted((slews[name][2], name) for name in slews if max(slews[name]) > clock_slew_limit)
report.append((f"clock drivers over {clock_slew_limit} ps", f"{len(over)}: {over[-5:]}\n"))
leaf = [name for level in by_clock if level.startswith("clkbuf leaf") for name in by_clock[level]]

# Repair buffers by stage
repair_final = set(groups["repair"])
lines = []
added_at = {}
previous = stage_masters[STAGES[0][0]]
for stage, label in STAGES[1:]:
    current = stage_masters[stage]
    added = [name for name in current if name not in previous and repair_prefix(name)]
    removed = [name for name in previous if name not in current and repair_prefix(name)]
    for name in added:
        added_at[name] = label
    by_prefix = defaultdict(list)
    for name in added:
        by_prefix[repair_prefix(name)].append(name)
    for prefix, names in sorted(by_prefix.items()):
        kept = [name for name in names if name in repair_final]
        lines.append([label, f"{prefix}*", len(names), len(names) - len(kept), cells_of(kept, master_of, 2),
                      f"{sum(area(name) for name in kept):.1f}", mw(sum(power[name][3] for name in kept))])
    if removed:
        lines.append([label, "removed", len(removed), "", cells_of(removed, previous, 2), "", ""])
    previous = current
lines.append(["all", "", len(added_at), len(added_at) - len(repair_final & set(added_at)), "",
              f"{sum(area(name) for name in repair_final):.1f}", mw(sum(power[name][3] for name in repair_final))])
report.append(("repair buffers by stage", table(
    ["Stage", "Prefix", "Added", "Gone by the end", "Cells in the final layout", "Area (um2)", "Power (mW)"], lines)))
if repair_final - set(added_at):
    fail(f"{len(repair_final - set(added_at))} repair buffers of the final layout appear in no stage")

synchronizers = (results / "sync_instances.txt").read_text().split()
inside = [name for name in repair_final if any(name.startswith(f"{path}/") or name.startswith(f"{path}.") for path in synchronizers)]
report.append(("repair buffers inside synchronizers", f"{len(inside)}: {', '.join(sorted(inside))}\n"))

# Buffered nets: each original net is the set of nets joined through repair buffers
parent = {}


def find(net_id):
    while parent.setdefault(net_id, net_id) != net_id:
        parent[net_id] = parent[parent[net_id]]
        net_id = parent[net_id]
    return net_id


nets = {}
for name in repair_final:
    inst = instances[name]
    ends = [input_iterms(inst)[0].getNet(), output_iterm(inst).getNet()]
    for net in ends:
        nets[net.getId()] = net
    parent[find(ends[1].getId())] = find(ends[0].getId())
components = defaultdict(lambda: {"nets": [], "buffers": []})
for net_id, net in nets.items():
    components[find(net_id)]["nets"].append(net)
for name in repair_final:
    components[find(input_iterms(instances[name])[0].getNet().getId())]["buffers"].append(name)


def origin(net):
    """The first driver upstream that is not a buffer or inverter: ('port', name) or ('cell', inst)"""
    for _ in range(100):
        driver = net.getFirstOutput()
        if driver is None:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ("port", ports[0]) if ports else ("none", None)
        inst = driver.getInst()
        if not passes_through(inst):
            return ("cell", inst)
        net = input_iterms(inst)[0].getNet()
    return ("none", None)


def sinks(net_list):
    """Load pins and output ports downstream, through buffers and inverters"""
    found_pins, found_ports, seen = [], [], set()
    pending = list(net_list)
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        found_ports += output_ports(net)
        for iterm in loads(net):
            inst = iterm.getInst()
            if passes_through(inst) and not is_gate(inst):
                pending.append(output_iterm(inst).getNet())
            else:
                found_pins.append(iterm)
    return found_pins, found_ports


def kind_of(component):
    root = None
    for net in component["nets"]:
        driver = net.getFirstOutput()
        if driver is None or not repair_prefix(plain(driver.getInst().getName())):
            root = net
    component["root"] = root
    source = origin(root) if root else ("none", None)
    pins, ports = sinks(component["nets"])
    component["pins"], component["ports"], component["source"] = pins, ports, source
    source_name = source[1] if source[0] == "port" else plain(source[1].getName()) if source[0] == "cell" else ""
    if source_name in ("scan_en", "scan_mode"):
        return "scan enable" if source_name == "scan_en" else "other"
    if source_name in ("rst_core_n", "rst_ring_n") or RESET_SOURCES.match(source_name):
        return "resets"
    if any(is_gate(iterm.getInst()) and iterm.getMTerm().getName() == "ENA" for iterm in pins):
        return "clock-gate enables"
    if source[0] == "cell" and source[1].getMaster().isBlock():
        return "memory outputs"
    if any(iterm.getInst().getMaster().isBlock() for iterm in pins):
        return "memory inputs"
    if source[0] == "port" or ports:
        return "port nets"
    if pins and all(iterm.getMTerm().getName() == "SI" for iterm in pins):
        return "scan chain links"
    if source[0] == "cell":
        return "register-to-register data"
    return "other"


def extent(component):
    points = []
    driver = component["root"].getFirstOutput() if component["root"] else None
    if driver is not None:
        points.append(centre(driver.getBBox()))
    else:
        points += [centre(bterm.getBBox()) for bterm in component["root"].getBTerms()] if component["root"] else []
    direct = [iterm for net in component["nets"] for iterm in loads(net) if not repair_prefix(plain(iterm.getInst().getName()))]
    points += [centre(iterm.getBBox()) for iterm in direct]
    points += [centre(bterm.getBBox()) for net in component["nets"] for bterm in output_ports(net)]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / micron
    routed = sum(design.getNetRoutedLength(net) for net in component["nets"]) / micron
    return half_perimeter, routed


for component in components.values():
    component["kind"] = kind_of(component)
    component["length"], component["routed"] = extent(component)

# By kind of net
kinds = ["scan enable", "resets", "clock-gate enables", "memory outputs", "memory inputs", "port nets", "scan chain links", "register-to-register data", "other"]
lines = []
for kind in kinds:
    members = [component for component in components.values() if component["kind"] == kind]
    buffers = [name for component in members for name in component["buffers"]]
    if not members:
        lines.append([kind, 0, 0, "", "", "", "", ""])
        continue
    prefixes = Counter(repair_prefix(name) for name in buffers)
    lines.append([kind, len(members), len(buffers), ", ".join(f"{prefix} {count}" for prefix, count in prefixes.most_common()),
                  mw(sum(power[name][3] for name in buffers)), f"{sum(area(name) for name in buffers):.1f}",
                  f"{sum(component['length'] for component in members):.0f}", f"{sum(component['routed'] for component in members):.0f}"])
lines.append(["all", len(components), len(repair_final), "", mw(sum(power[name][3] for name in repair_final)),
              f"{sum(area(name) for name in repair_final):.1f}",
              f"{sum(component['length'] for component in components.values()):.0f}",
              f"{sum(component['routed'] for component in components.values()):.0f}"])
report.append(("repair buffers by kind of net", table(
    ["Kind", "Nets", "Buffers", "By prefix", "Power (mW)", "Area (um2)", "Half-perimeter (um)", "Routed (um)"], lines)))

# Hold buffers whose own loads are scan inputs only
scan_only_hold = []
for name in repair_final:
    if not name.startswith("hold"):
        continue
    pins, ports = sinks([output_iterm(instances[name]).getNet()])
    if pins and not ports and all(iterm.getMTerm().getName() == "SI" for iterm in pins):
        scan_only_hold.append(name)
report.append(("hold buffers that feed scan inputs only", f"{len(scan_only_hold)} of {len(repair_by_prefix['hold'])}, "
               f"{mw(sum(power[name][3] for name in scan_only_hold))} mW, {sum(area(name) for name in scan_only_hold):.1f} um2\n"))

# By length of the buffered net
lines = []
edges = [0] + LENGTH_BINS + [None]
for low, high in zip(edges, edges[1:]):
    members = [component for component in components.values() if component["length"] >= low and (high is None or component["length"] < high)]
    buffers = [name for component in members for name in component["buffers"]]
    by_prefix = Counter(repair_prefix(name) for name in buffers)
    lines.append([f"{low}-{high}" if high else f"{low} and over", len(members), len(buffers),
                  f"{len(buffers) / len(members):.2f}" if members else "",
                  ", ".join(f"{prefix} {count}" for prefix, count in by_prefix.most_common()), mw(sum(power[name][3] for name in buffers))])
report.append(("buffered nets by half-perimeter", table(
    ["Half-perimeter (um)", "Nets", "Buffers", "Buffers per net", "By prefix", "Power (mW)"], lines)))

# Repair buffers by the cell that drives them
lines = []
strengths = [(0, 3, "x1 to x3"), (4, 7, "x4 to x6f"), (8, 12, "x8 to x12f"), (13, 99, "x13 and over")]
for low, high, label in strengths:
    for side in ("repair buffer", "other cell"):
        members = []
        for name in repair_final:
            driver = input_iterms(instances[name])[0].getNet().getFirstOutput()
            if driver is None:
                continue
            driver_name = plain(driver.getInst().getName())
            if (repair_prefix(driver_name) is not None) != (side == "repair buffer"):
                continue
            if low <= drive(master_of[driver_name]) <= high:
                members.append(name)
        if members:
            lines.append([label, side, len(members), mw(sum(power[name][3] for name in members)), f"{sum(area(name) for name in members):.1f}"])
report.append(("repair buffers by the drive of the cell before them", table(
    ["Driver strength", "Driver", "Buffers", "Power (mW)", "Area (um2)"], lines)))

# Registers by output activity
toggles = {}
for name in registers:
    pin = output_iterm(instances[name]).getMTerm().getName()
    toggles[name] = activity.get(f"{name}.{pin}".replace("/", "."), 0) / clock_rate
lines = []
for low, high, label in [(0, 0.0001, "below 0.01%"), (0.0001, 0.01, "0.01% to 1%"), (0.01, 0.1, "1% to 10%"), (0.1, 10, "10% and over")]:
    members = [name for name in registers if low <= toggles[name] < high]
    lines.append([label, len(members), mw(sum(power[name][0] for name in members)), mw(sum(power[name][3] for name in members))])
report.append(("registers by output toggles per clk_core cycle", table(["Toggles per cycle", "Registers", "Internal (mW)", "Total (mW)"], lines)))

# Quiet registers by unit
# Yosys names an enable flop $_DFFE_, $_SDFFE_ or $_SDFFCE_, and such a flop could sit behind a clock gate.
quiet = {name for name in registers if toggles[name] < 0.01}
units = defaultdict(list)
for name in registers:
    units[re.split(r"[./]", name)[0]].append(name)
lines = []
for unit, names in sorted(units.items(), key=lambda item: (-sum(name in quiet for name in item[1]), item[0])) + [("all", sorted(registers))]:
    still = [name for name in names if name in quiet]
    lines.append([unit, len(names), len(still), sum(1 for name in still if re.search(r"\$_S?DFFC?E_", name)),
                  mw(sum(power[name][0] for name in still))])
report.append(("registers toggling in under 1% of cycles, by unit", table(
    ["Unit", "Registers", "Under 1%", "Of them enable flops", "Their internal (mW)"], lines)))

lines = []
for share, label in [(1.0, "all"), (0.75, "three quarters or more"), (0.5, "half or more")]:
    members = []
    for name in leaf:
        driven = [plain(sink.getName()) for sink in clock_sinks(instances[name])]
        if driven and sum(sink in quiet for sink in driven) >= share * len(driven):
            members.append(name)
    lines.append([label, len(members), mw(sum(power[name][3] for name in members))])
report.append(("leaf clock buffers by the share of their registers toggling in under 1% of cycles", table(
    ["Quiet share", "Leaf buffers", "Power (mW)"], lines)))

# The violations that the flow's repair steps counted
patterns = [("slew", r"Found (\d+) slew violations"), ("capacitance", r"Found (\d+) capacitance violations"),
            ("fanout", r"Found (\d+) fanout violations"), ("long wire", r"Found (\d+) long wires"),
            ("buffers", r"Inserted (\d+) buffers in"), ("nets", r"buffers in (\d+) nets"), ("resized", r"Resized (\d+) instances"),
            ("hold endpoints", r"Found (\d+) endpoints with hold violations"), ("hold buffers", r"Inserted (\d+) hold buffers")]
lines = []
for log_name, label in [("3_4_place_resized.log", "placement repair"), ("4_1_cts.log", "clock tree"), ("5_1_grt.log", "global route")]:
    text = (logs / log_name).read_text(errors="replace")
    counts = [sum(int(value) for value in re.findall(pattern, text)) for _, pattern in patterns]
    present = Counter(repair_prefix(name) for name in repair_final if added_at.get(name) == label)
    lines.append([label] + counts + [present["wire"], present["load_slew"], present["hold"]])
report.append(("repair counts of the flow's logs", table(
    ["Stage"] + [label for label, _ in patterns] + ["wire* left", "load_slew* left", "hold* left"], lines)))

# The flow's own repair lines
lines = []
for log_name in ["3_4_place_resized.log", "4_1_cts.log", "5_1_grt.log", "6_1_eco.log", "6_eco.log"]:
    text = (logs / log_name).read_text(errors="replace")
    for line in text.splitlines():
        if re.search(r"RSZ-00(3[0-9]|4[0-9])|long wires|buffers removed|drivers swapped|route ECO: \S+ for", line):
            lines.append(f"{log_name}: {line.strip()}")
report.append(("repair lines of the flow's logs", "\n".join(lines) + "\n"))

# Per-instance table for later questions
with open(out / "instances.tsv", "w") as stream:
    stream.write("instance\tcell\tgroup\tlevel_or_kind\tstage\ttotal_w\n")
    kind_by_buffer = {name: component["kind"] for component in components.values() for name in component["buffers"]}
    for name in sorted(instances):
        detail = clock_of.get(name) or kind_by_buffer.get(name, "")
        stream.write(f"{name}\t{master_of[name]}\t{group_of[name]}\t{detail}\t{added_at.get(name, '')}\t{power[name][3]:.6e}\n")

with open(out / "buffered_nets.tsv", "w") as stream:
    stream.write("root_net\tkind\tsource\tbuffers\tloads\thalf_perimeter_um\trouted_um\n")
    for component in components.values():
        source = component["source"]
        source_name = source[1] if source[0] == "port" else plain(source[1].getName()) + " " + source[1].getMaster().getName() if source[0] == "cell" else ""
        stream.write(f"{plain(component['root'].getName()) if component['root'] else ''}\t{component['kind']}\t{source_name}\t"
                     f"{len(component['buffers'])}\t{len(component['pins']) + len(component['ports'])}\t{component['length']:.1f}\t{component['routed']:.1f}\n")

text = "\n".join(f"{title}\n\n{body}" for title, body in report)
(out / "survey.txt").write_text(text)
print(text)
