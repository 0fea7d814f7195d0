import argparse
import json
import pathlib
import re
import sys

import odb

SRAM_MASTER = "fakeram_256x64"
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01    # snapping the core to rows and sites moves it by less
FLUSH = 0.1                     # macro to core edge, um
CHANNEL = 7.5                   # least pin-side channel, um
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_PIN_LAYER = "M9"
MESH_LAYERS = ("M8", "M9")

ORIENTATIONS = {"flash": {"MX", "R180"}, "ambient": {"R0", "MY"}}
PIN_EDGES = [
    (r"core_clk|core_rst_n", "south"),
    (r"amb_t.*|flash_t.*", "west"),
    (r"out_t.*", "east"),
    (r"h.*|irq", "north"),
    (r"scan_en|test_mode|scan_in\[\d\]|scan_out\[\d\]", "south"),
]

CHAIN_CLOCKS = ["core_clk"] * 7 + ["hclk"]
SYNCHRONISER_MODULE = r"(sync_2ff|reset_sync)(\$.*)?"
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
SHOWN = 5                       # offenders named in a FAIL line


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}{':  ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def read_block(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"{path} holds no design")
    return db, db.getChip().getBlock()


def flow_setting(config, name):
    match = re.search(rf"^export\s+{name}\s*=\s*(\S+)", config, re.M)
    if not match:
        sys.exit(f"{name} is not set in the flow configuration")
    return match.group(1)


def rect(box, dbu):
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(box, die, slack=0.01):
    edges = []
    if box[0] <= die[0] + slack:
        edges.append("west")
    if box[2] >= die[2] - slack:
        edges.append("east")
    if box[1] <= die[1] + slack:
        edges.append("south")
    if box[3] >= die[3] - slack:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "corner" if edges else "inside"


def driven_from_port(net, port):
    # Follows a net back through plain buffers to the port that drives it.
    for _ in range(20):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def first(items):
    items = list(items)
    return f"{len(items)}: {'; '.join(items[:SHOWN])}" if items else ""


def plain_name(name):
    return name.replace("\\", "")


def clock_port(net):
    # Same walk as the stitcher: through clock gates, buffers and inverters to a port.
    for _ in range(16):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_sinks(net, inverted):
    """Scan inputs and scan_out ports that a net reaches directly or through buffers and inverters,
    each with the inversion on the way."""
    sinks = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                sinks.append((bterm.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and master.startswith("SDFH"):
                sinks.append((inst, inverted))
            elif pin == "A" and BUFFER.match(master):
                pending.append((inst.findITerm("Y").getNet(), inverted ^ bool(INVERTER.match(master))))
    return sinks


def trace_chain(block, index, functional):
    """Follows chain index from scan_in through SI and QN of each flop. Returns the flops with their
    inversion flags, and the fault that stopped the trace, if any."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return [], f"scan_in[{index}] is missing or unconnected"
    net = port.getNet()
    inverted = False
    flops = []
    seen = set()
    while True:
        # A synchroniser whose SI is its own D sits on a chain net for its function, not as a link.
        sinks = [(sink, flag) for sink, flag in scan_sinks(net, inverted)
                 if isinstance(sink, str) or sink.getName() not in functional]
        after = plain_name(flops[-1][0].getName()) if flops else f"scan_in[{index}]"
        if not sinks:
            return flops, f"ends after {after} without reaching scan_out[{index}]"
        if len(sinks) > 1:
            names = [sink if isinstance(sink, str) else plain_name(sink.getName()) for sink, _ in sinks]
            return flops, f"forks after {after} into {', '.join(names[:SHOWN])}"
        sink, inverted = sinks[0]
        if isinstance(sink, str):
            return flops, None if sink == f"scan_out[{index}]" else f"reaches {sink} after {after}"
        if sink.getName() in seen:
            return flops, f"loops back to {plain_name(sink.getName())}"
        seen.add(sink.getName())
        flops.append((sink, inverted))
        net = sink.findITerm("QN").getNet()
        inverted = not inverted


def read_chain_file(path):
    """Chains as the stitcher wrote them, or the reason they cannot be read."""
    if not pathlib.Path(path).is_file():
        return [], f"cannot read {path}"
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if re.fullmatch(r"chain \d+ clock \w+ length \d+ in \S+ out \S+", " ".join(words)):
            chains.append({"index": int(words[1]), "clock": words[3], "length": int(words[5]),
                           "in": words[7], "out": words[9], "flops": []})
        elif re.fullmatch(r"flop \d+ [01] \S+", " ".join(words)) and chains \
                and int(words[1]) == len(chains[-1]["flops"]):
            chains[-1]["flops"].append((words[3], int(words[2])))
        elif words:
            return [], f"line {number} is not a chain or flop line: {line[:60]}"
    if not chains:
        return [], f"{path} lists no chain"
    return chains, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth", required=True, help="synthesized database, for the starting utilization")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", required=True, help="chain file written by the scan stitch")
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die outline fixed at RTL freeze, um")
    args = parser.parse_args()

    db, block = read_block(args.odb)
    _, synth_block = read_block(args.synth)
    config = pathlib.Path(args.config).read_text()
    dbu = db.getTech().getDbUnitsPerMicron()
    die = rect(block.getDieArea(), dbu)
    core = rect(block.getCoreArea(), dbu)
    report = Report()

    # OUTLINE AND UTILIZATION
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("die aspect 1.6:1", abs(width / height - 1.6) < 0.01, f"{width:.3f} x {height:.3f} um")
    report.check("die is the frozen outline", abs(width - args.outline[0]) < 1e-3 and abs(height - args.outline[1]) < 1e-3,
                 f"{width:.3f} x {height:.3f} um against {args.outline[0]:.3f} x {args.outline[1]:.3f} um")
    macro_area = 0.0
    cell_area = 0.0
    for inst in synth_block.getInsts():
        area = inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
        if inst.getMaster().isBlock():
            macro_area += area
        else:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    report.check(f"starting utilization {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%",
                 abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, f"{100 * utilization:.2f}%")

    # MACROS
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    banks = {"flash": [inst for inst in srams if "flash" in inst.getName()],
             "ambient": [inst for inst in srams if "amb" in inst.getName()]}
    report.check("15 SRAMs, 8 flash and 7 ambient", len(srams) == 15 and len(banks["flash"]) == 8
                 and len(banks["ambient"]) == 7, f"{len(banks['flash'])} flash, {len(banks['ambient'])} ambient")
    boxes = {}
    for bank, insts in banks.items():
        insts.sort(key=lambda inst: inst.getLocation()[0])
        for inst in insts:
            boxes[inst.getName()] = rect(inst.getBBox(), dbu)
            orientation = inst.getOrient()
            report.check(f"{inst.getName()} orientation", orientation in ORIENTATIONS[bank],
                         f"{orientation}, {bank} bank allows {' or '.join(sorted(ORIENTATIONS[bank]))}")
            report.check(f"{inst.getName()} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                         inst.getPlacementStatus())
        rows = [boxes[inst.getName()] for inst in insts]
        if not rows:
            continue
        if bank == "flash":
            flush = all(abs(box[3] - core[3]) <= FLUSH for box in rows)
        else:
            flush = all(abs(box[1] - core[1]) <= FLUSH for box in rows)
        report.check(f"{bank} bank in one row on the {'north' if bank == 'flash' else 'south'} core edge", flush)
        report.check(f"{bank} bank starts at the west core edge", abs(rows[0][0] - core[0]) <= FLUSH,
                     f"first macro at x = {rows[0][0]:.3f} um")
        # Pins face east in MY and R180, west in R0 and MX.
        gaps = []
        for index, inst in enumerate(insts):
            box = boxes[inst.getName()]
            east = inst.getOrient() in ("MY", "R180")
            if east:
                neighbour = boxes[insts[index + 1].getName()][0] if index + 1 < len(insts) else core[2]
                gaps.append(neighbour - box[2])
            else:
                neighbour = boxes[insts[index - 1].getName()][2] if index > 0 else core[0]
                gaps.append(box[0] - neighbour)
        report.check(f"{bank} pin-side channels at least {CHANNEL} um", min(gaps) >= CHANNEL,
                     f"narrowest {min(gaps):.2f} um")
    inside = all(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]
                 for box in boxes.values())
    report.check("SRAMs inside the core", inside)
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("SRAMs do not overlap", not clashes, " ".join(f"{a}/{b}" for a, b in clashes))

    # KEEP-OUTS
    halo_missing = [inst.getName() for inst in srams if inst.getHalo() is None]
    report.check("every SRAM has a halo", not halo_missing, " ".join(halo_missing))
    keepouts = {}
    for inst in srams:
        halo = inst.getHalo()
        box = boxes[inst.getName()]
        if halo is not None:
            box = (box[0] - halo.xMin() / dbu, box[1] - halo.yMin() / dbu,
                   box[2] + halo.xMax() / dbu, box[3] + halo.yMax() / dbu)
        keepouts[inst.getName()] = box
    row_hits = [row.getName() for row in block.getRows()
                if any(overlaps(rect(row.getBBox(), dbu), box) for box in keepouts.values())]
    report.check("no row under an SRAM or its halo", not row_hits, f"{len(row_hits)} rows")

    # PINS
    flash_end = max((boxes[inst.getName()][2] for inst in banks["flash"]), default=core[2])
    ambient_end = max((boxes[inst.getName()][2] for inst in banks["ambient"]), default=core[2])
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern, name)), None)
        pins = bterm.getBPins()
        if expected is None or not pins or not pins[0].getBoxes():
            wrong.append(f"{name} (no edge or no pin)")
            continue
        box = rect(pins[0].getBoxes()[0], dbu)
        edge = pin_edge(box, die)
        if edge != expected:
            wrong.append(f"{name} {edge} not {expected}")
        elif re.fullmatch(r"h.*|irq", name) and box[0] < flash_end:
            wrong.append(f"{name} west of the flash bank end")
        elif re.fullmatch(r"core_rst_n|scan_.*|test_mode", name) and box[0] < ambient_end:
            wrong.append(f"{name} west of the ambient bank end")
        elif name == "core_clk":
            ambient = sorted(boxes[inst.getName()] for inst in banks["ambient"])
            middle = (box[0] + box[2]) / 2
            in_gap = any(left[2] <= box[0] and box[2] <= right[0] for left, right in zip(ambient, ambient[1:]))
            if not in_gap or abs(middle - (die[0] + die[2]) / 2) > 0.15 * width:
                wrong.append(f"core_clk at x = {middle:.2f} um is not in a mid-south gap of the ambient bank")
    report.check("every pin on its edge", not wrong, "; ".join(wrong[:8]))

    # LAYERS
    tech = db.getTech()
    low, high = (tech.findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS)
    report.check("flow routes signals on M2 to M7",
                 (flow_setting(config, "MIN_ROUTING_LAYER"), flow_setting(config, "MAX_ROUTING_LAYER")) == SIGNAL_LAYERS)
    block_levels = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    report.check("database routing layers M2 to M7", block_levels == (low, high), f"levels {block_levels}")
    off_layer = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()
                 if not low <= box.getTechLayer().getRoutingLevel() <= high]
    report.check("signal pins on M2 to M7", not off_layer, " ".join(off_layer[:5]))
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            report.check(f"{net_name} grid", False, "no such net")
            continue
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        report.check(f"{net_name} pins on {SUPPLY_PIN_LAYER}", pin_layers == {SUPPLY_PIN_LAYER}, " ".join(sorted(pin_layers)))
        wire_layers = {shape.getTechLayer().getName() for swire in net.getSWires() for shape in swire.getWires()
                       if not shape.isVia()}
        report.check(f"{net_name} mesh on {' and '.join(MESH_LAYERS)}", set(MESH_LAYERS) <= wire_layers,
                     " ".join(sorted(wire_layers)))
        unconnected = [inst.getName() for inst in block.getInsts()
                       for iterm in inst.getITerms() if iterm.getSigType() == net.getSigType() and iterm.getNet() is None]
        report.check(f"every {net_name} pin connected", not unconnected, " ".join(unconnected[:5]))

    # SCAN
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF(HQN|HQ|LQN|LQ)x", inst.getMaster().getName())]
    report.check("no plain flops", not plain, f"{len(plain)}: {' '.join(plain[:5])}")
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    report.check("scan flops present", len(scan) > 0, f"{len(scan)} flops")
    loose = [inst.getName() for inst in scan if not driven_from_port(inst.findITerm("SE").getNet(), "scan_en")]
    report.check("every scan enable on scan_en", not loose, f"{len(loose)}: {' '.join(loose[:5])}")
    open_inputs = [inst.getName() for inst in scan if inst.findITerm("SI").getNet() is None]
    report.check("every scan input connected", not open_inputs, f"{len(open_inputs)}")
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    loose = [inst.getName() for inst in gates if not driven_from_port(inst.findITerm("SE").getNet(), "scan_en")]
    report.check("every clock gate test enable on scan_en", not loose, f"{len(loose)}: {' '.join(loose[:5])}")

    # SYNCHRONISERS
    # Their flops are found by hierarchy, and a first stage is one whose D does not come from a flop
    # of its own synchroniser.
    prefixes = [module.getModInst().getHierarchicalName() + "/" for module in block.getModules()
                if re.fullmatch(SYNCHRONISER_MODULE, module.getName()) and module.getModInst() is not None]
    report.check("synchronisers found in the hierarchy", bool(prefixes), f"{len(prefixes)} instances")
    synchroniser_of = {}
    for inst in block.getInsts():
        prefix = next((prefix for prefix in prefixes if inst.getName().startswith(prefix)), None)
        if prefix is not None and inst.getMaster().isSequential():
            synchroniser_of[inst.getName()] = prefix
    first_stages = set()
    for name, prefix in synchroniser_of.items():
        net = block.findInst(name).findITerm("D").getNet()
        source = None
        for _ in range(4):
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
            if len(drivers) != 1 or not BUFFER.match(drivers[0].getMaster().getName()):
                source = drivers[0] if len(drivers) == 1 else None
                break
            net = drivers[0].findITerm("A").getNet()
        if source is None or synchroniser_of.get(source.getName()) != prefix:
            first_stages.add(name)
    synchroniser_scan = [inst for inst in scan if inst.getName() in synchroniser_of]
    unsafe = []
    for inst in synchroniser_scan:
        scan_input = inst.findITerm("SI").getNet()
        drivers = [iterm.getInst().getMaster().getName() for iterm in scan_input.getITerms()
                   if iterm.isOutputSignal()] if scan_input else []
        tied = len(drivers) == 1 and drivers[0].startswith("TIE")
        if scan_input is None or not (scan_input == inst.findITerm("D").getNet() or tied):
            unsafe.append(f"{plain_name(inst.getName())} SI on {scan_input.getName() if scan_input else 'nothing'}")
    functional = {inst.getName() for inst in synchroniser_scan
                  if inst.findITerm("SI").getNet() == inst.findITerm("D").getNet()}

    # CHAINS
    file_chains, file_fault = read_chain_file(args.chains)
    ports_in = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
    ports_out = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())]
    count = len(CHAIN_CLOCKS)
    report.check(f"exactly {count} scan chains",
                 len(ports_in) == len(ports_out) == len(file_chains) == count,
                 f"{len(ports_in)} scan_in, {len(ports_out)} scan_out, {len(file_chains)} in the chain file")
    chains = []
    for index in range(count):
        flops, fault = trace_chain(block, index, functional)
        chains.append(flops)
        report.check(f"scan chain {index} from scan_in[{index}] to scan_out[{index}]", fault is None,
                     fault or f"{len(flops)} flops")

    membership = {}
    for index, flops in enumerate(chains):
        for position, (inst, _) in enumerate(flops):
            membership.setdefault(inst.getName(), []).append(f"{index}.{position}")
    missing = [plain_name(inst.getName()) for inst in scan
               if inst.getName() not in synchroniser_of and inst.getName() not in membership]
    repeated = [f"{plain_name(name)} at {' and '.join(places)}" for name, places in membership.items() if len(places) > 1]
    report.check("every scan flop on exactly one chain", not missing and not repeated,
                 f"{len(membership)} on chains, {len(synchroniser_scan)} synchroniser flops left out"
                 if not missing and not repeated else
                 "; ".join(part for part in (f"off every chain {first(missing)}" if missing else "",
                                            f"on two chains {first(repeated)}" if repeated else "") if part))

    on_chain = [f"{plain_name(name)} in chain {membership[name][0]}" for name in synchroniser_of if name in membership]
    report.check("synchroniser flops off the chains", not on_chain,
                 f"{len(synchroniser_of)} under sync_2ff or reset_sync, {len(synchroniser_scan)} of them scan flops"
                 if not on_chain else first(on_chain))
    report.check("synchroniser scan inputs on their own D or tied", not unsafe, first(unsafe))
    ends = [f"chain {index} ends on {plain_name(flops[-1][0].getName())}" for index, flops in enumerate(chains)
            if flops and flops[-1][0].getName() in first_stages]
    report.check("no chain ends on a synchroniser first stage", not ends and bool(first_stages),
                 first(ends) if ends else f"{len(first_stages)} first stages")

    strays = []
    for index, flops in enumerate(chains):
        for position, (inst, _) in enumerate(flops):
            port = clock_port(inst.findITerm("CLK").getNet())
            if port != CHAIN_CLOCKS[index]:
                strays.append(f"chain {index} position {position} {plain_name(inst.getName())} on {port or 'no port'}")
    report.check("chains 0 to 6 on core_clk, chain 7 on hclk", not strays, first(strays))

    # The stitcher cuts the core flops into strips of equal count, one a chain, so the core chains
    # differ by one flop at most. The hclk chain takes every hclk flop and is not balanced with them.
    core_lengths = [len(chains[index]) for index, clock in enumerate(CHAIN_CLOCKS) if clock == "core_clk"]
    report.check("core chain lengths within one flop", max(core_lengths) - min(core_lengths) <= 1,
                 f"{min(core_lengths)} to {max(core_lengths)} flops, hclk chain {len(chains[-1])}")

    differences = [file_fault] if file_fault else []
    listed_indices = sorted(entry["index"] for entry in file_chains)
    if file_chains and listed_indices != list(range(count)):
        differences.append(f"chains listed as {' '.join(map(str, listed_indices))}")
    for entry in file_chains:
        index = entry["index"]
        if not 0 <= index < count:
            differences.append(f"chain {index} has no ports")
            continue
        expected = (CHAIN_CLOCKS[index], f"scan_in[{index}]", f"scan_out[{index}]")
        if (entry["clock"], entry["in"], entry["out"]) != expected:
            differences.append(f"chain {index} is listed on {entry['clock']}, {entry['in']} to {entry['out']}")
        traced = [(plain_name(inst.getName()), int(flag)) for inst, flag in chains[index]]
        if not entry["length"] == len(entry["flops"]) == len(traced):
            differences.append(f"chain {index} length {entry['length']} listed with {len(entry['flops'])} flops, "
                               f"{len(traced)} traced")
        for position, (listed, found) in enumerate(zip(entry["flops"], traced)):
            if listed != found:
                differences.append(f"chain {index} position {position} listed {listed[0]} flag {listed[1]}, "
                                   f"traced {found[0]} flag {found[1]}")
                break
    report.check("chains agree with the chain file", not differences, first(differences))

    print(f"FLOORPLAN CHECK {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


main()
