#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import pathlib
import re
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from clock_report import INSERTION_LIMIT_PS, SKEW_LIMIT_PS, UNGATED  # noqa: E402

SCRIPT = "scripts/clock_report_doc.py"
CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("core_clk", "hclk")
SRAM_COUNT = 15
LATEST_LEAVES = 3
BANKS = {"amb": "ambient", "flash": "flash"}


class InputError(Exception):
    pass


# INPUTS

def load(path, producer):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"{path} does not exist, so {producer} must run first")
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        raise InputError(f"{path} is not JSON ({error})")


def fields(record, where, **kinds):
    """Checks that a record holds each key with a value of the given kind."""
    if not isinstance(record, dict):
        raise InputError(f"{where} is not a record")
    for key, kind in kinds.items():
        if key not in record:
            raise InputError(f"{where} has no {key}")
        value = record[key]
        if kind == "spread":
            fields(value, f"{where} {key}", count=int, min=float, mean=float, max=float, skew=float)
        elif kind == "optional spread":
            if value is not None:
                fields(value, f"{where} {key}", count=int, min=float, mean=float, max=float, skew=float)
        elif kind is float:
            if isinstance(value, bool) or not isinstance(value, (int, float)):
                raise InputError(f"{where} {key} is not a number")
        elif kind == "optional float":
            if value is not None and (isinstance(value, bool) or not isinstance(value, (int, float))):
                raise InputError(f"{where} {key} is not a number")
        elif not isinstance(value, kind):
            raise InputError(f"{where} {key} is not a {getattr(kind, '__name__', 'valid value')}")


def check_clock_report(report, path):
    if not isinstance(report, list):
        raise InputError(f"{path} is not a list of corners")
    corners = {}
    for result in report:
        fields(result, path, corner=str, odb=str, parasitics=str, clocks=dict, srams=list)
        corners[result["corner"]] = result
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        raise InputError(f"{path} has no {' or '.join(missing)} corner")

    for corner, result in corners.items():
        where = f"{path} {corner}"
        for clock in CLOCKS:
            if clock not in result["clocks"]:
                raise InputError(f"{where} has no clock {clock}")
        for clock, figures in result["clocks"].items():
            fields(figures, f"{where} {clock}", sinks="spread", registers=int, macros=int, branches=list)
            for branch in figures["branches"]:
                fields(branch, f"{where} {clock} branch", root=str, count=int, min=float, max=float, skew=float,
                       gate_arrival="optional float", fine_gates=int, fine_gate_arrival="optional spread",
                       fine_branches=list)
                for leaf in branch["fine_branches"]:
                    fields(leaf, f"{where} {branch['root']} leaf", gate=str, gate_arrival=float, count=int,
                           min=float, max=float, skew=float)
        for sram in result["srams"]:
            fields(sram, f"{where} SRAM", macro=str, clock=str, arrival=float, branch=str)
            if "port_registers" in sram:
                fields(sram, f"{where} {sram['macro']}", port_registers="spread", lead=float)
        if len(result["srams"]) != SRAM_COUNT:
            raise InputError(f"{where} lists {len(result['srams'])} SRAM clock pins, not {SRAM_COUNT}")

    slow, fast = corners["slow"], corners["fast"]
    if slow["odb"] != fast["odb"] or slow["parasitics"] != fast["parasitics"]:
        raise InputError(f"{path} holds corners of different databases or parasitics")
    if {row["macro"] for row in slow["srams"]} != {row["macro"] for row in fast["srams"]}:
        raise InputError(f"{path} lists different SRAMs at its two corners")
    return corners


def check_leaves(corners, registers, path):
    """The clock net of each named register at both corners, found by the register's name."""
    found = {}
    for register in registers:
        wanted = register.replace("\\", "")
        for corner in CORNERS:
            where = f"{path} {corner}"
            matches = [(clock, leaf) for clock, figures in corners[corner]["clocks"].items()
                       for leaf in figures.get("leaves", []) if isinstance(leaf, dict)
                       and str(leaf.get("register", "")).replace("\\", "") == wanted]
            if not matches:
                raise InputError(f"{where} has no clock net of {register}, so scripts/clock_report.py must run "
                                 f"with --leaf")
            clock, leaf = matches[0]
            fields(leaf, f"{where} leaf of {register}", register=str, net=str, driver=str, driver_cell=str,
                   sinks=list, count=int, min=float, mean=float, max=float, skew=float)
            if "gate" not in leaf:
                raise InputError(f"{where} leaf of {register} has no gate")
            if leaf["gate"] is not None:
                fields(leaf, f"{where} leaf of {register}", gate=str)
            for sink in leaf["sinks"]:
                fields(sink, f"{where} leaf of {register} sink", name=str, kind=str, arrival=float)
            found.setdefault(register, {})[corner] = (clock, leaf)
        (slow_clock, slow), (fast_clock, fast) = found[register]["slow"], found[register]["fast"]
        if (slow_clock, slow["net"], [sink["name"] for sink in slow["sinks"]]) != \
                (fast_clock, fast["net"], [sink["name"] for sink in fast["sinks"]]):
            raise InputError(f"{path} gives the clock net of {register} differently at its two corners")
    return found


def check_power(summary, path):
    fields(summary, path, odb=str, spef=(str, type(None)), liberty=str, pins=int, stimuli=dict, ratio=float,
           limit=float, verdict=str)
    for name in ("full load", "idle"):
        if name not in summary["stimuli"]:
            raise InputError(f"{path} has no {name} figure")
        stimulus = summary["stimuli"][name]
        where = f"{path} {name}"
        fields(stimulus, where, run=str, description=str, window_ns=list, cells_mw=float, macros_mw=float,
               annotated_pins=int, case=str, tables=dict, pixels=(dict, type(None)))
        window = stimulus["window_ns"]
        if len(window) != 2 or not all(isinstance(value, (int, float)) for value in window):
            raise InputError(f"{where} window_ns is not a start and an end")
        fields(stimulus["tables"], f"{where} tables", range_shift=int, shadow_thr=int, specular_thr=int, range=list)
        if not stimulus["tables"]["range"]:
            raise InputError(f"{where} tables have an empty range table")
        if stimulus["pixels"] is not None:
            fields(stimulus["pixels"], f"{where} pixels", ambient=dict, flash=dict)
            for side, figures in stimulus["pixels"].items():
                fields(figures, f"{where} {side} pixels", neighbour_difference=float, bits_per_beat=float)
    if summary["stimuli"]["full load"]["cells_mw"] <= 0:
        raise InputError(f"{path} gives no full-load power")
    return summary


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def database(corners, power, inputs):
    """Path and sha256 of the database, once both inputs are known to come from it."""
    odb = corners["slow"]["odb"]
    if not same_file(odb, power["odb"]):
        raise InputError(f"the clock figures come from {odb} and the power figures from {power['odb']}")
    parasitics = corners["slow"]["parasitics"]
    spef = power["spef"]
    if (spef is None) != (parasitics == "placement estimate") or spef and not same_file(spef, parasitics):
        raise InputError(f"the clock figures use {parasitics.replace('estimate', 'estimates')} and the power "
                         f"figures {spef or 'placement estimates'}")
    if not os.path.isfile(odb):
        raise InputError(f"{odb} does not exist, so the report cannot name its database")
    for path in inputs:
        if os.path.getmtime(path) < os.path.getmtime(odb):
            raise InputError(f"{path} is older than {odb}, so it was not taken from this database")
    digest = hashlib.sha256()
    with open(odb, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return odb, digest.hexdigest()


# FORMATTING

def ps(value):
    return "-" if value is None else f"{value:.1f}"


def name(instance):
    return "``" + instance.replace("\\", "") + "``"


def span(spread):
    return "-" if spread is None else f"{spread['min']:.1f} to {spread['max']:.1f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return [line.rstrip() for line in lines] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 100, break_long_words=False, break_on_hyphens=False) + [""]


def verdict(sinks):
    misses = []
    if sinks["max"] > INSERTION_LIMIT_PS:
        misses.append(f"insertion {sinks['max'] - INSERTION_LIMIT_PS:.1f} ps over")
    if sinks["skew"] > SKEW_LIMIT_PS:
        misses.append(f"skew {sinks['skew'] - SKEW_LIMIT_PS:.1f} ps over")
    return "FAIL, " + " and ".join(misses) if misses else "pass"


def root_label(clock, root):
    return f"none, ``{clock}``" if root == UNGATED else name(root)


def unit_of(gate):
    """The leaf gate's module instance, two levels deep, with generate indices folded."""
    parent = gate.replace("\\", "").rpartition("/")[0]
    return re.sub(r"\[\d+\]", "[*]", "/".join(parent.split("/")[:2])) or "top level"


def sram_bank(macro):
    found = re.search(r"u_(amb|flash)_ram_(\d+)", macro)
    if not found:
        raise InputError(f"cannot tell the bank of SRAM {macro}")
    return BANKS[found.group(1)], int(found.group(2))


# SECTIONS

def opening(corners, parasitics):
    core = corners["slow"]["clocks"]["core_clk"]
    hclk = corners["slow"]["clocks"]["hclk"]
    roots = [branch for branch in core["branches"] if branch["root"] != UNGATED]
    free = sum(branch["count"] for branch in core["branches"] if branch["root"] == UNGATED)
    hclk_leaves = sum(branch["fine_gates"] for branch in hclk["branches"])
    if parasitics == "placement estimate":
        source = "with parasitics estimated from placement, so every figure is an estimate"
    else:
        source = f"with the parasitics extracted from the routed design ({os.path.relpath(parasitics)})"
    return paragraph(
        f"``core_clk`` reaches {core['registers']:,} registers and {core['macros']} SRAM clock pins. A root gate",
        f"for each of {len(roots)} units stops the whole unit, and the leaf gates that synthesis added on",
        "register enables sit below the root gates.",
        f"The free clock reaches {free} registers with no gate above them." if free else
        "Every register sits below a root gate.",
        f"``hclk`` has no root gate and reaches {hclk['registers']:,} registers,",
        f"through {hclk_leaves} leaf gates from synthesis." if hclk_leaves else "with no gate between.",
        "Insertion is the late arrival of the rising edge at a register or SRAM clock pin, measured from",
        f"the clock port, at the SS and FF corners {source}.")


def limits_section(corners):
    lines = heading("Insertion and skew", "-")
    lines += paragraph(
        f"The specification limits insertion to {INSERTION_LIMIT_PS:.0f} ps and skew to {SKEW_LIMIT_PS:.0f} ps",
        "across all flops and SRAM clock pins. The ``core_clk`` rows cover every flop and SRAM clock pin of",
        "the core clock. ``hclk`` is asynchronous to it, so its registers are taken alone.")
    rows = []
    for clock in CLOCKS:
        for corner, label in CORNERS.items():
            figures = corners[corner]["clocks"][clock]
            sinks = figures["sinks"]
            rows.append([f"``{clock}``", label, f"{sinks['count']:,}", ps(sinks["min"]), ps(sinks["mean"]),
                         ps(sinks["max"]), ps(sinks["skew"]), verdict(sinks)])
    lines += table(["clock", "corner", "sinks", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)", "verdict"], rows)
    lines += paragraph(
        "Sign-off's clock figures (``clock_latency_ns`` and ``clock_skew_ns``) differ from these, because",
        "they count only the standard-cell registers of this level, leaving the SRAM clock pins out, and",
        "give the mean arrival as the latency rather than the largest.")
    return lines


def sram_section(corners):
    lines = heading("SRAM clock pins", "-")
    slow = {row["macro"]: row for row in corners["slow"]["srams"]}
    fast = {row["macro"]: row for row in corners["fast"]["srams"]}
    branches = sorted({row["branch"] for row in slow.values()})
    where = (f"All {len(slow)} SRAM clock pins hang on the branch of {name(branches[0])}."
             if len(branches) == 1 else f"The SRAM clock pins hang on the branches of {len(branches)} root gates.")
    lines += paragraph(
        where, "The port registers of a macro are the registers that drive its inputs or load its outputs",
        "through buffers and inverters only. The lead is their mean arrival less the arrival at the clock",
        "pin, so a positive lead clocks the macro early. That helps the setup of the read paths and the",
        "macro's own hold, and costs hold on the read paths at FF. The SRAM Liberty model has a typical",
        "view only, so the arrivals at the SRAM clock pins rest on a typical pin load and are estimates.")

    def ports(row):
        registers = row.get("port_registers")
        if not registers:
            return ["0", "-", "-"]
        return [str(registers["count"]), f"{registers['min']:.1f} / {registers['mean']:.1f} / {registers['max']:.1f}",
                ps(row["lead"])]

    rows = []
    for macro in sorted(slow, key=sram_bank):
        bank, index = sram_bank(macro)
        ss_ports, ff_ports = ports(slow[macro]), ports(fast[macro])
        rows.append([name(macro), bank, str(index), ss_ports[0], ps(slow[macro]["arrival"]), *ss_ports[1:],
                     ps(fast[macro]["arrival"]), *ff_ports[1:]])
    lines += table(["instance", "bank", "index", "port registers", "SS pin (ps)", "SS registers min / mean / max",
                    "SS lead", "FF pin (ps)", "FF registers min / mean / max", "FF lead"], rows)
    return lines


def fast_leaves(corners, clock, root):
    for branch in corners["fast"]["clocks"][clock]["branches"]:
        if branch["root"] == root:
            return {leaf["gate"]: leaf for leaf in branch["fine_branches"]}
    return {}


def branch_section(corners, clock_path):
    lines = heading("Gated branches", "-")
    lines += paragraph(
        "Each row is one root gate with every register and SRAM clock pin below it. Leaf gates are the",
        "gates that synthesis added below a root gate, and their arrival is taken at the gate's clock pin.",
        "Registers clocked straight from a root gate count in its row but under no leaf gate.")
    for corner, label in CORNERS.items():
        rows = []
        for clock in CLOCKS:
            for branch in corners[corner]["clocks"][clock]["branches"]:
                rows.append([root_label(clock, branch["root"]), ps(branch["gate_arrival"]), str(branch["fine_gates"]),
                             span(branch["fine_gate_arrival"]), f"{branch['count']:,}", ps(branch["min"]),
                             ps(branch["max"]), ps(branch["skew"])])
        lines += heading(f"Branches at {label}", "~")
        lines += table(["root gate", "root at (ps)", "leaf gates", "leaves at (ps)", "sinks", "min (ps)",
                        "max (ps)", "skew (ps)"], rows)

    # Leaf gates by unit
    lines += heading("Leaf gates by unit", "~")
    lines += paragraph(
        "Leaf gates are grouped by the module instance that holds them, two levels deep, with the",
        "indices of generated instances folded. Every leaf gate is listed one by one in",
        f"``{clock_path}``.")
    rows = []
    for clock in CLOCKS:
        for branch in corners["slow"]["clocks"][clock]["branches"]:
            groups = {}
            fast = fast_leaves(corners, clock, branch["root"]).values()
            for leaves, corner in ((branch["fine_branches"], "slow"), (fast, "fast")):
                for leaf in leaves:
                    group = groups.setdefault(unit_of(leaf["gate"]), {"slow": [], "fast": []})
                    group[corner].append(leaf)
            first = True
            for unit, group in sorted(groups.items()):
                row = [root_label(clock, branch["root"]) if first else "", f"``{unit}``", str(len(group["slow"])),
                       f"{sum(leaf['count'] for leaf in group['slow']):,}"]
                for corner in CORNERS:
                    leaves = group[corner]
                    if not leaves:
                        raise InputError(f"{unit} under {branch['root']} has leaf gates at one corner only")
                    low = min(leaf["min"] for leaf in leaves)
                    high = max(leaf["max"] for leaf in leaves)
                    row += [ps(low), ps(high), ps(high - low)]
                rows.append(row)
                first = False
    lines += table(["root gate", "unit", "leaf gates", "sinks", "SS min", "SS max", "SS skew", "FF min", "FF max",
                    "FF skew"], rows)

    # Latest leaf gates
    lines += heading("Latest leaf gates", "~")
    lines += paragraph(
        f"These are the {LATEST_LEAVES} leaf gates of each root gate whose last sink is latest at SS, with",
        "the same gates at FF. Times are in ps.")
    rows = []
    for clock in CLOCKS:
        for branch in corners["slow"]["clocks"][clock]["branches"]:
            fast = fast_leaves(corners, clock, branch["root"])
            latest = sorted(branch["fine_branches"], key=lambda leaf: leaf["max"], reverse=True)[:LATEST_LEAVES]
            for position, leaf in enumerate(latest):
                if leaf["gate"] not in fast:
                    raise InputError(f"leaf gate {leaf['gate']} has no FF figures")
                other = fast[leaf["gate"]]
                rows.append([root_label(clock, branch["root"]) if position == 0 else "", name(leaf["gate"]),
                             str(leaf["count"]), ps(leaf["gate_arrival"]), ps(leaf["max"]),
                             ps(other["gate_arrival"]), ps(other["max"])])
    lines += table(["root gate", "leaf gate", "sinks", "SS gate at", "SS last sink", "FF gate at",
                    "FF last sink"], rows)
    return lines


def leaf_section(register, leaf):
    slow_clock, slow = leaf["slow"]
    fast = leaf["fast"][1]
    if slow["gate"]:
        above = f"The register sits below the clock gate {name(slow['gate'])}."
    else:
        above = f"No clock gate stands between the register and the ``{slow_clock}`` port."
    lines = heading(f"Clock net of {name(register)}", "~")
    lines += paragraph(
        f"The register is clocked by ``{slow_clock}`` through the net {name(slow['net'])}, which is driven",
        f"by {name(slow['driver'])} ({slow['driver_cell']}). {above} The net has {len(slow['sinks'])} sinks,",
        "and the skew below is the spread of their arrivals alone.")
    if any(sink["kind"] == "gate" for sink in slow["sinks"]):
        lines += paragraph("Clock gates on the net are listed with the arrival at their clock pin but left",
                           "out of its skew, as they are in the rows above.")
    rows = [[label, str(figures["count"]), ps(figures["min"]), ps(figures["mean"]), ps(figures["max"]),
             ps(figures["skew"])] for label, figures in (("SS", slow), ("FF", fast))]
    lines += table(["corner", "sinks", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)"], rows)
    fast_arrival = {sink["name"]: sink["arrival"] for sink in fast["sinks"]}
    rows = [[name(sink["name"]), sink["kind"], ps(sink["arrival"]), ps(fast_arrival[sink["name"]])]
            for sink in slow["sinks"]]
    lines += table(["sink", "kind", "SS (ps)", "FF (ps)"], rows)
    return lines


def tables_text(tables):
    values = tables["range"]
    nonzero = sum(1 for value in values if value)
    shape = f"flat at {values[0]}" if len(set(values)) == 1 else \
        f"{values[0]} to {values[-1]}, {nonzero} of {len(values)} entries nonzero"
    return (f"``RANGE_SHIFT`` {tables['range_shift']}, ``RANGE`` {shape}, ``SHADOW_THR`` {tables['shadow_thr']}, "
            f"``SPECULAR_THR`` {tables['specular_thr']}")


def pixel_text(pixels, key):
    if not pixels:
        return "no input valid"
    return " / ".join(f"{pixels[side][key]:.1f}" for side in ("ambient", "flash"))


def power_section(power):
    lines = heading("Idle and full-load power", "-")
    if power["spef"]:
        source = f"the parasitics of {os.path.relpath(power['spef'])}"
    else:
        source = "parasitics estimated from placement"
    full, idle = power["stimuli"]["full load"], power["stimuli"]["idle"]
    lines += paragraph(
        f"Standard-cell power is taken with the {power['liberty']} Liberty and {source}, from gate-level runs of",
        "the testbench on the netlist of the same database, each over the window that its run prints. The",
        "simulation has zero delay, so glitch power is left out. The SRAM power comes from the SRAM",
        "Liberty model, which has a typical view only, so it is an estimate. It is listed beside the cells",
        "but lies outside the limit, which counts standard cells alone.")
    # The power report gives three significant figures, so the table keeps no more.
    rows = []
    for label, stimulus in (("full load", full), ("idle", idle)):
        start, end = stimulus["window_ns"]
        rows.append([label, f"``{stimulus['run']}``", f"{start:,.0f} to {end:,.0f}", f"{stimulus['cells_mw']:.3g}",
                     f"{stimulus['macros_mw']:.3g}", f"{stimulus['annotated_pins']:,} of {power['pins']:,}"])
    lines += table(["figure", "testbench run", "window (ns)", "standard cells (mW)",
                    "SRAMs, outside the limit (mW)", "annotated pins"], rows)
    word = "within" if power["ratio"] <= power["limit"] else "over"
    lines += paragraph(
        f"Idle standard-cell power is {100 * power['ratio']:.1f}% of full load, {word} the specification's",
        f"limit of {100 * power['limit']:.0f}% (IDLE POWER {power['verdict']}).")

    lines += paragraph(
        "The stimuli are listed below. The tables are the registers that each run programs before its",
        "stripe. The pixel figures are the mean difference of horizontal neighbours and the ``tdata[59:0]``",
        "bits changed per beat over the stripe, ambient / flash.")
    rows = []
    for label, stimulus in (("full load", full), ("idle", idle)):
        rows.append([label, f"{stimulus['description']} (case ``{stimulus['case']}``)", tables_text(stimulus["tables"]),
                     pixel_text(stimulus["pixels"], "neighbour_difference"),
                     pixel_text(stimulus["pixels"], "bits_per_beat")])
    lines += table(["figure", "stimulus", "tables", "neighbour difference", "bits changed per beat"], rows)
    return lines


def document(corners, power, odb, digest, clock_path, run, leaves):
    parasitics = corners["slow"]["parasitics"]
    source = "placement estimates" if parasitics == "placement estimate" else os.path.relpath(parasitics)
    lines = [f".. Generated by {SCRIPT} from the final database of {run}, {os.path.relpath(odb)} (sha256 {digest[:12]}),",
             f"   and {source}, do not edit.", ""]
    lines += ["=" * 12, "Clock report", "=" * 12, ""]
    lines += opening(corners, parasitics)
    lines += limits_section(corners)
    lines += sram_section(corners)
    lines += branch_section(corners, clock_path)
    for register, leaf in leaves.items():
        lines += leaf_section(register, leaf)
    lines += power_section(power)
    while lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the clock report document from the clock and power results.")
    parser.add_argument("--clock", default="build/clock_report.json", help="JSON of scripts/clock_report.py")
    parser.add_argument("--power", default="build/idle_power/idle_power.json", help="JSON of scripts/idle_power")
    parser.add_argument("--out", default="doc/clock_report.rst")
    parser.add_argument("--run", default="an unnamed run", help="name of the run in the runs table")
    parser.add_argument("--leaf", action="append", default=[],
                        help="register whose clock net, as scripts/clock_report.py --leaf gave it, is shown")
    arguments = parser.parse_args()

    try:
        corners = check_clock_report(load(arguments.clock, "make clock-report"), arguments.clock)
        leaves = check_leaves(corners, arguments.leaf, arguments.clock)
        power = check_power(load(arguments.power, "make idle-power"), arguments.power)
        odb, digest = database(corners, power, [arguments.clock, arguments.power])
        text = document(corners, power, odb, digest, arguments.clock, arguments.run, leaves)
    except InputError as error:
        print(f"CLOCK REPORT DOCUMENT FAIL: {error}")
        return 1

    # Written beside the target and renamed, so that a failed run leaves the last document whole.
    out = pathlib.Path(arguments.out)
    partial = out.with_name(out.name + ".partial")
    partial.write_text(text)
    partial.replace(out)
    print(f"clock report document: {out} from {odb} (sha256 {digest[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
