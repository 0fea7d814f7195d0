import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CHECK = pathlib.Path(__file__).resolve().parent / "abstract_check"
VIEW_FILES = ["rukbat_nr.lef", "rukbat_nr_slow.lib", "rukbat_nr_typical.lib", "rukbat_nr_fast.lib"]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("break_views: unbalanced braces in a Liberty group")


def raise_check(path, pin, timing_type, amount):
    # Adds amount (ps) to every value of one check arc of one pin.
    text = path.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"break_views: {path} has no pin {pin}")
    end = group_end(text, start)
    pin_text = text[start:end]
    arc = re.search(rf"timing\s*\(\)\s*{{[^{{}}]*timing_type\s*:\s*{timing_type}\s*;", pin_text)
    if arc is None:
        sys.exit(f"break_views: {pin} has no {timing_type} arc in {path}")
    arc_end = group_end(pin_text, arc.start())
    old = pin_text[arc.start():arc_end]
    new = re.sub(r'values\("([^"]*)"\)',
                 lambda match: 'values("' + ",".join(f"{float(value) + amount:.5f}"
                                                     for value in match.group(1).split(",")) + '")', old)
    path.write_text(text[:start] + pin_text[:arc.start()] + new + pin_text[arc_end:] + text[end:])


def remove_pin(path, pin):
    text = path.read_text()
    cut = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", text, re.M | re.S)
    if cut is None:
        sys.exit(f"break_views: {path} has no pin {pin}")
    path.write_text(text[:cut.start()] + text[cut.end():])


def move_pin_layer(path, pin, layer):
    text = path.read_text()
    cut = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", text, re.M | re.S)
    if cut is None:
        sys.exit(f"break_views: {path} has no pin {pin}")
    moved = re.sub(r"LAYER \w+ ;", f"LAYER {layer} ;", cut.group(0))
    path.write_text(text[:cut.start()] + moved + text[cut.end():])


# BROKEN COPIES
# Each changes one view and names the FAIL lines that the check must give. A check arc is raised
# 20 ps beyond the slack that the unchanged views leave, so that the port misses its budget narrowly.
MISS = 20.0


def slack_of(baseline, check):
    for line in baseline:
        if line.startswith(f"PASS  {check}:"):
            found = re.search(r"slack ([-+][\d.]+) ps with the parent at its budget", line)
            if found:
                return float(found.group(1))
    sys.exit(f"break_views: the unchanged views give no slack for {check}")


def setup(folder, baseline):
    check = "setup at SS through amb_tdata[0]"
    raise_check(folder / "rukbat_nr_slow.lib", "amb_tdata[0]", "setup_rising", slack_of(baseline, check) + MISS)
    return [check]


def hold(folder, baseline):
    check = "hold at FF through hwdata[0]"
    raise_check(folder / "rukbat_nr_fast.lib", "hwdata[0]", "hold_rising", slack_of(baseline, check) + MISS)
    return [check]


def pin(folder, baseline):
    remove_pin(folder / "rukbat_nr.lef", "irq")
    return ["every port of the RTL top has a pin in the abstract"]


def layer(folder, baseline):
    move_pin_layer(folder / "rukbat_nr.lef", "out_tdata[0]", "M5")
    return ["signal pins on their edge and layer"]


BREAKS = {"setup": setup, "hold": hold, "pin": pin, "layer": layer}


def label(line):
    return line.removeprefix("FAIL  ").split(":  ")[0].split(" (")[0]


def matches(line, check):
    line = line.removeprefix("FAIL  ")
    return line == check or line.startswith((check + ":", check + " ("))


def run_check(folder, views, arguments, make_fault, baseline=None):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for view in VIEW_FILES:
        shutil.copy(views / view, folder / view)
    expected = make_fault(folder, baseline) if make_fault else []
    result = subprocess.run([str(CHECK), "--views", str(folder), "--arrivals", str(pathlib.Path(arguments.arrivals).resolve()),
                             "--outline", *arguments.outline, "--out", str(folder / "check")],
                            capture_output=True, text=True)
    (folder / "check.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    failed = [line for line in lines if line.startswith(("FAIL  ", "ABSTRACT CHECK FAIL"))]
    return expected, failed, result.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of good views to break copies of")
    parser.add_argument("--arrivals", required=True, help="folder of the reference arrivals")
    parser.add_argument("--outline", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True, help="folder for the broken copies and their logs")
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views)
    out = pathlib.Path(arguments.out)
    missing = [name for name in VIEW_FILES if not (views / name).is_file()]
    if missing:
        print(f"ABSTRACT CHECK ON BROKEN VIEWS FAIL: {', '.join(missing)} missing in {views}")
        return 1

    # The unchanged copy gives the lines that fail anyway, so that each break is judged on what it
    # changes, and a break whose own line already fails proves nothing.
    _, baseline, status, unchanged = run_check(out / "unchanged", views, arguments, None)
    known = {label(line) for line in baseline}
    print(f"unchanged: check exit {status}, {sum(line.startswith('FAIL  ') for line in baseline)} FAIL lines")
    for line in baseline:
        print(f"  {line[:200]}")

    missed = 0
    for name, make_fault in BREAKS.items():
        expected, failed, status, _ = run_check(out / name, views, arguments, make_fault, unchanged)
        absent = [wanted for wanted in expected + ["ABSTRACT CHECK FAIL"]
                  if not any(matches(line, wanted) for line in failed)]
        already = [wanted for wanted in expected if wanted in known]
        unexpected = [line for line in failed if line.startswith("FAIL  ")
                      and not any(matches(line, wanted) for wanted in expected) and label(line) not in known]
        seen = status == 1 and not absent and not already and not unexpected
        missed += not seen
        print(f"{name}: check exit {status}, {'expected FAIL lines seen' if seen else 'MISSED'}")
        for line in failed:
            if label(line) not in known or any(matches(line, wanted) for wanted in expected):
                print(f"  {line[:200]}")
        for line in absent:
            print(f"  absent: {line}")
        for line in already:
            print(f"  fails on the unchanged views too: {line}")
        for line in unexpected:
            print(f"  also failed: {line[:200]}")

    print(f"ABSTRACT CHECK ON BROKEN VIEWS {'PASS' if missed == 0 else 'FAIL'} ({missed} of {len(BREAKS)} missed)")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
