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
# Each changes one view and names the FAIL lines that the check must give.
def setup(folder):
    raise_check(folder / "rukbat_nr_slow.lib", "amb_tdata[0]", "setup_rising", 889.0)
    return ["setup at SS through amb_tdata[0]"]


def hold(folder):
    raise_check(folder / "rukbat_nr_fast.lib", "hwdata[0]", "hold_rising", 500.0)
    return ["hold at FF through hwdata[0]"]


def pin(folder):
    remove_pin(folder / "rukbat_nr.lef", "irq")
    return ["every port of the RTL top has a pin in the abstract"]


def layer(folder):
    move_pin_layer(folder / "rukbat_nr.lef", "out_tdata[0]", "M5")
    return ["signal pins on their edge and layer"]


BREAKS = {"setup": setup, "hold": hold, "pin": pin, "layer": layer}


def matches(line, check):
    line = line.removeprefix("FAIL  ")
    return line == check or line.startswith((check + ":", check + " ("))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of good views to break copies of")
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--outline", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True, help="folder for the broken copies and their logs")
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views)
    out = pathlib.Path(arguments.out)
    missing = [name for name in VIEW_FILES if not (views / name).is_file()]
    if missing:
        print(f"ABSTRACT CHECK ON BROKEN VIEWS FAIL: {', '.join(missing)} missing in {views}")
        return 1

    missed = 0
    for name, make_fault in BREAKS.items():
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for view in VIEW_FILES:
            shutil.copy(views / view, folder / view)
        expected = make_fault(folder) + ["ABSTRACT CHECK FAIL"]

        result = subprocess.run([str(CHECK), "--views", str(folder), "--clock-report", arguments.clock_report,
                                 "--outline", *arguments.outline, "--out", str(folder / "check")],
                                capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        failed = [line for line in result.stdout.splitlines() if line.startswith(("FAIL  ", "ABSTRACT CHECK FAIL"))]
        absent = [wanted for wanted in expected if not any(matches(line, wanted) for line in failed)]
        unexpected = [line for line in failed if not any(matches(line, wanted) for wanted in expected)]
        seen = result.returncode == 1 and not absent and not unexpected
        missed += not seen
        print(f"{name}: check exit {result.returncode}, {'expected FAIL lines seen' if seen else 'MISSED'}")
        for line in failed:
            print(f"  {line[:200]}")
        for line in absent:
            print(f"  absent: {line}")
        for line in unexpected:
            print(f"  also failed: {line[:200]}")

    print(f"ABSTRACT CHECK ON BROKEN VIEWS {'PASS' if missed == 0 else 'FAIL'} ({missed} of {len(BREAKS)} missed)")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
