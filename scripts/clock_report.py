#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import statistics
import subprocess
import sys
import tempfile

SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0

LIBRARY_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
SCRIPT = pathlib.Path(__file__).resolve()
UNGATED = "(ungated)"


# CORNER SESSION
# Runs inside openroad -python, one process for each corner, so that no figure mixes the libraries
# of two corners.

def read_design(arguments):
    from openroad import Design, Tech

    library_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    tag = LIBRARY_CORNERS[arguments.session]
    # The platform's own selection, since the folder also holds later copies of some libraries.
    stems = ["AO_{}_{}_nldm_211120.lib.gz", "INVBUF_{}_{}_nldm_220122.lib.gz", "OA_{}_{}_nldm_211120.lib.gz",
             "SIMPLE_{}_{}_nldm_211120.lib.gz", "SEQ_{}_{}_nldm_220123.lib"]
    libraries = [str(library_dir / ("asap7sc7p5t_" + stem.format(vt + "VT", tag)))
                 for vt in ("L", "R", "SL") for stem in stems]
    libraries.append(str(library_dir / "fakeram_256x64.lib"))
    missing = [library for library in libraries if not os.path.exists(library)]
    if missing:
        sys.exit(f"Liberty files missing for the {arguments.session} corner: {' '.join(missing)}")

    tech = Tech()
    for library in libraries:
        tech.readLiberty(library)
    # The design keeps a reference to its Tech, which must outlive it.
    design = Design(tech)
    design.tech = tech
    design.readDb(arguments.odb)
    if design.getBlock() is None:
        sys.exit(f"{arguments.odb} holds no design")

    # The SDC takes its port budgets from the built tree.
    commands = ["set ::clock_tree_built 1", f"read_sdc {arguments.sdc}"]
    if arguments.spef:
        commands.append(f"read_spef {arguments.spef}")
    else:
        commands.append(f"source {library_dir.parent.parent}/setRC.tcl")
        commands.extend(f"source {path}" for path in arguments.rc)
        commands.append("estimate_parasitics -placement")
    commands.append("set_propagated_clock [all_clocks]")
    design.evalTclString("\n".join(commands))
    return design


def clock_sources(design):
    listing = design.evalTclString(
        "join [lmap clock [all_clocks] {list [get_name $clock] "
        "[get_full_name [get_property $clock sources]]}] \\n")
    return [tuple(entry.split()) for entry in listing.split("\n") if entry.strip()]


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def walk(design, net, gates, sinks, others):
    # Buffers and inverters pass through, the first gate met is the root gate and the second the
    # fine gate, and any register or macro ends the walk.
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        instance = iterm.getInst()
        master = instance.getMaster()
        if is_clock_gate(master):
            gated = instance.findITerm("GCLK").getNet()
            level = gates + [instance.getName()]
            sinks.append(("gate", iterm, level))
            if gated is not None:
                walk(design, gated, level, sinks, others)
        elif master.isBlock() or master.isSequential():
            sinks.append(("macro" if master.isBlock() else "register", iterm, gates))
        elif design.isBuffer(master) or design.isInverter(master):
            for output in instance.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    walk(design, output.getNet(), gates, sinks, others)
        else:
            others.append(design.getITermName(iterm))


def passes_data(design, master):
    # A scan flop has only QN, so its Q comes through an inverter.
    return design.isBuffer(master) or design.isInverter(master)


def driving_registers(design, iterm):
    # Registers that drive a macro input, through buffers and inverters only.
    found = []
    net = iterm.getNet()
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            break
        instance = driver.getInst()
        if instance.getMaster().isSequential():
            found.append(instance)
            break
        if not passes_data(design, instance.getMaster()):
            break
        net = instance.findITerm("A").getNet()
    return found


def loaded_registers(design, net, found):
    # Registers that a macro output loads, through buffers and inverters only.
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        instance = iterm.getInst()
        if instance.getMaster().isSequential():
            found.append(instance)
        elif passes_data(design, instance.getMaster()):
            output = instance.findITerm("Y").getNet()
            if output is not None:
                loaded_registers(design, output, found)


def port_registers(design, macro):
    found = []
    for iterm in macro.getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            loaded_registers(design, iterm.getNet(), found)
        elif iterm.isInputSignal() and iterm.getMTerm().getName() != "clk":
            found.extend(driving_registers(design, iterm))
    return {instance.getName(): instance for instance in found}


def plain(instance):
    return instance.replace("\\", "")


def leaf_net(design, clock_pin, arrival):
    # Every pin on the net that clocks the register, with the cell or port that drives it.
    net = clock_pin.getNet()
    driver = net.getFirstOutput()
    if driver is not None:
        driver_name, driver_cell = driver.getInst().getName(), driver.getInst().getMaster().getName()
    elif net.getBTerms():
        driver_name, driver_cell = net.getBTerms()[0].getName(), "port"
    else:
        sys.exit(f"the clock net {net.getName()} has no driver")
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if is_clock_gate(master):
            kind = "gate"
        elif master.isBlock():
            kind = "macro"
        elif master.isSequential():
            kind = "register"
        else:
            sys.exit(f"the clock net {net.getName()} also reaches {design.getITermName(iterm)}")
        sinks.append({"name": iterm.getInst().getName(), "kind": kind, "arrival": arrival(iterm)})
    sinks.sort(key=lambda sink: plain(sink["name"]))
    # Skew within the net counts registers and macros, as the clock rows do, and not gate pins.
    clocked = [sink["arrival"] for sink in sinks if sink["kind"] != "gate"]
    return {"net": net.getName(), "driver": driver_name, "driver_cell": driver_cell, "sinks": sinks,
            **spread(clocked)}


def spread(values):
    return {
        "count": len(values),
        "min": min(values),
        "mean": statistics.fmean(values),
        "max": max(values),
        "skew": max(values) - min(values),
    }


def run_session(arguments):
    from openroad import Timing

    design = read_design(arguments)
    timing = Timing(design)
    block = design.getBlock()

    def arrival(iterm):
        value = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
        if timing.isTimeInf(value):
            sys.exit(f"{design.getITermName(iterm)} has no clock arrival")
        return value * 1e12

    clocks = {}
    sram_rows = []
    clocked_registers = {}
    for clock, port in clock_sources(design):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"clock {clock} has no source port {port} in the database")
        sinks, others = [], []
        walk(design, bterm.getNet(), [], sinks, others)
        if others:
            sys.exit(f"clock {clock} reaches logic that is neither buffer nor gate: "
                     + ", ".join(others[:5]))

        leaves = [(kind, iterm, gates, arrival(iterm))
                  for kind, iterm, gates in sinks if kind != "gate"]
        if not leaves:
            sys.exit(f"clock {clock} reaches no register")
        gate_arrivals = {gates[-1]: arrival(iterm)
                         for kind, iterm, gates in sinks if kind == "gate"}

        # GATED BRANCHES
        # A root gate is the cell of a clock_gate wrapper (u_icg) or has gates below it. Gates from
        # synthesis straight on the clock count as fine gates of the ungated branch.
        roots = {gates[0] for kind, iterm, gates, time in leaves
                 if len(gates) > 1 or gates and gates[0].endswith("/u_icg")}
        branches = {}
        for kind, iterm, gates, time in leaves:
            if gates and gates[0] in roots:
                root, fine = gates[0], gates[1:2]
            else:
                root, fine = UNGATED, gates[:1]
            branch = branches.setdefault(root, {"sinks": [], "fine": {}})
            branch["sinks"].append(time)
            if fine:
                branch["fine"].setdefault(fine[0], []).append(time)
        branch_rows = []
        for root, branch in sorted(branches.items()):
            row = {"root": root, **spread(branch["sinks"])}
            row["gate_arrival"] = gate_arrivals.get(root)
            row["fine_gates"] = len(branch["fine"])
            fine_times = [gate_arrivals[name] for name in branch["fine"]]
            row["fine_gate_arrival"] = spread(fine_times) if fine_times else None
            row["fine_branches"] = [{"gate": name, "gate_arrival": gate_arrivals[name],
                                     **spread(times)}
                                    for name, times in sorted(branch["fine"].items())]
            branch_rows.append(row)

        # SRAM CLOCK PINS
        register_clock = {}
        for kind, iterm, gates, time in leaves:
            register_clock[iterm.getInst().getName()] = time
        for kind, iterm, gates, time in leaves:
            if kind != "macro":
                continue
            macro = iterm.getInst()
            registers = [register_clock[name] for name in port_registers(design, macro)
                         if name in register_clock]
            row = {"macro": macro.getName(), "clock": clock, "arrival": time,
                   "branch": gates[0] if gates else UNGATED}
            if registers:
                ports = spread(registers)
                row["port_registers"] = ports
                row["lead"] = ports["mean"] - time
            sram_rows.append(row)

        clocks[clock] = {"sinks": spread([time for kind, iterm, gates, time in leaves]),
                         "registers": sum(1 for leaf in leaves if leaf[0] == "register"),
                         "macros": sum(1 for leaf in leaves if leaf[0] == "macro"),
                         "branches": branch_rows}
        for kind, iterm, gates, time in leaves:
            if kind == "register":
                clocked_registers[plain(iterm.getInst().getName())] = (clock, iterm, gates)

    # NAMED LEAVES
    for register in arguments.leaf:
        if plain(register) not in clocked_registers:
            sys.exit(f"leaf register {register} is not a register on any clock")
        clock, iterm, gates = clocked_registers[plain(register)]
        leaf = leaf_net(design, iterm, arrival)
        leaf["register"] = iterm.getInst().getName()
        leaf["gate"] = gates[-1] if gates else None
        clocks[clock].setdefault("leaves", []).append(leaf)

    # A macro whose clock pin the walk never reached is off the tree.
    clocked = {row["macro"] for row in sram_rows}
    for instance in block.getInsts():
        if instance.getMaster().isBlock() and instance.getName() not in clocked:
            sys.exit(f"{instance.getName()} is on no clock")

    result = {"corner": arguments.session, "odb": arguments.odb,
              "parasitics": arguments.spef or "placement estimate", "clocks": clocks,
              "srams": sram_rows}
    pathlib.Path(arguments.out).write_text(json.dumps(result, indent=1))


# REPORT
# The outer process starts one openroad session for each corner, prints the tables and judges the
# limits. Any session that fails makes the report fail.

def format_ps(value):
    return "-" if value is None else f"{value:7.1f}"


def print_corner(result, detail):
    corner = result["corner"]
    print(f"\nCORNER {corner} ({result['parasitics']})")
    for clock, figures in result["clocks"].items():
        sinks = figures["sinks"]
        print(f"\n  clock {clock}: {figures['registers']} registers and {figures['macros']} "
              f"macros, insertion {sinks['min']:.1f} to {sinks['max']:.1f} ps, "
              f"mean {sinks['mean']:.1f}, skew {sinks['skew']:.1f} ps")
        print(f"  {'branch (root gate)':44} {'gate':>7} {'fine':>5} {'fine at':>15} "
              f"{'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
        for row in figures["branches"]:
            fine = row["fine_gate_arrival"]
            fine_range = f"{fine['min']:.0f} to {fine['max']:.0f}" if fine else "-"
            print(f"  {row['root']:44} {format_ps(row['gate_arrival'])} {row['fine_gates']:5d} "
                  f"{fine_range:>15} {row['count']:6d} {format_ps(row['min'])} "
                  f"{format_ps(row['mean'])} {format_ps(row['max'])} {format_ps(row['skew'])}")
            if detail:
                for fine_row in row["fine_branches"]:
                    print(f"    {fine_row['gate']:42} {format_ps(fine_row['gate_arrival'])} "
                          f"{'':21} {fine_row['count']:6d} {format_ps(fine_row['min'])} "
                          f"{format_ps(fine_row['mean'])} {format_ps(fine_row['max'])} "
                          f"{format_ps(fine_row['skew'])}")
        for leaf in figures.get("leaves", []):
            print(f"\n  leaf of {leaf['register']}: net {leaf['net']}, driven by {leaf['driver']} "
                  f"({leaf['driver_cell']}), {'below ' + leaf['gate'] if leaf['gate'] else 'no clock gate above'}")
            for sink in leaf["sinks"]:
                print(f"    {sink['name']:60} {sink['kind']:9} {sink['arrival']:7.1f}")
            print(f"    {leaf['count']} sinks, insertion {leaf['min']:.1f} to {leaf['max']:.1f} ps, "
                  f"mean {leaf['mean']:.1f}, skew {leaf['skew']:.1f} ps")
    if result["srams"]:
        print(f"\n  {'SRAM clock pin':40} {'branch':28} {'clock':>7} {'ports':>6} "
              f"{'ports min':>9} {'mean':>7} {'max':>7} {'lead':>7}")
        for row in result["srams"]:
            ports = row.get("port_registers")
            if ports:
                port_text = (f"{ports['count']:6d} {ports['min']:9.1f} {ports['mean']:7.1f} "
                             f"{ports['max']:7.1f} {row['lead']:7.1f}")
            else:
                port_text = f"{0:6d} {'-':>9} {'-':>7} {'-':>7} {'-':>7}"
            print(f"  {row['macro']:40} {row['branch']:28} {row['arrival']:7.1f} {port_text}")


def judge(results):
    failures = []
    for result in results:
        for clock, figures in result["clocks"].items():
            sinks = figures["sinks"]
            if sinks["skew"] > SKEW_LIMIT_PS:
                failures.append(f"{result['corner']} {clock}: skew {sinks['skew']:.1f} ps "
                                f"over {SKEW_LIMIT_PS:.0f} ps")
            if sinks["max"] > INSERTION_LIMIT_PS:
                failures.append(f"{result['corner']} {clock}: insertion {sinks['max']:.1f} ps "
                                f"over {INSERTION_LIMIT_PS:.0f} ps")
    return failures


def run_report(arguments):
    corners = arguments.corners
    spefs = dict(zip(corners, arguments.spef or []))
    if arguments.spef and len(arguments.spef) != len(corners):
        sys.exit("give one SPEF for each corner")
    if not pathlib.Path(arguments.odb).is_file():
        print(f"clock report: cannot read {arguments.odb}")
        return 2
    # The session reads a missing SPEF without an error and times the tree with no wires at all.
    for spef in spefs.values():
        if not pathlib.Path(spef).is_file():
            print(f"clock report: cannot read {spef}")
            return 2

    results, failures = [], []
    with tempfile.TemporaryDirectory() as scratch:
        for corner in corners:
            out = pathlib.Path(scratch) / f"{corner}.json"
            command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads),
                       "-python", str(SCRIPT), "--session", corner, "--odb", arguments.odb,
                       "--sdc", arguments.sdc, "--out", str(out)]
            if corner in spefs:
                command += ["--spef", spefs[corner]]
            for path in arguments.rc:
                command += ["--rc", path]
            for register in arguments.leaf:
                command += ["--leaf", register]
            try:
                session = subprocess.run(command, capture_output=True, text=True)
            except OSError as error:
                print(f"clock report: cannot start openroad: {error}")
                return 2
            if session.returncode != 0 or not out.is_file():
                lines = (session.stderr.strip() or session.stdout.strip()).splitlines()
                failures.append(f"{corner}: the openroad session failed (exit "
                                f"{session.returncode}): {lines[-1] if lines else 'no output'}")
                continue
            results.append(json.loads(out.read_text()))

    for result in results:
        print_corner(result, arguments.detail)
    if arguments.json:
        pathlib.Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.json).write_text(json.dumps(results, indent=1))

    failures += judge(results)
    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  skew at most {SKEW_LIMIT_PS:.0f} ps and insertion at most "
          f"{INSERTION_LIMIT_PS:.0f} ps at {', '.join(corners)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of a built tree.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"],
                        choices=sorted(LIBRARY_CORNERS))
    parser.add_argument("--spef", nargs="+", help="one extracted SPEF for each corner, in order")
    parser.add_argument("--rc", action="append", default=[],
                        help="Tcl with wire RC, sourced after the platform's for estimates")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--detail", action="store_true", help="list every fine gate")
    parser.add_argument("--leaf", action="append", default=[],
                        help="register whose clock net is reported with all its sinks")
    parser.add_argument("--json")
    parser.add_argument("--session", choices=sorted(LIBRARY_CORNERS), help=argparse.SUPPRESS)
    parser.add_argument("--out", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.session:
        if arguments.spef:
            arguments.spef = arguments.spef[0]
        run_session(arguments)
        return 0
    return run_report(arguments)


if __name__ == "__main__":
    sys.exit(main())
