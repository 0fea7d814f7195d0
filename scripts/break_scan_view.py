import argparse
import pathlib
import re
import subprocess
import sys

CHECK = pathlib.Path(__file__).resolve().parent / "scan_shift"
RESULT = re.compile(r"chain (\d+) \w+ length \d+ polarity \w+: scan_out (\d+) checks, (\d+) errors, "
                    r"flops (\d+) checks, (\d+) errors")


def restate(text, index, field, change):
    pattern = re.compile(rf"^(chain {index} .*\b{field} )(\S+)(.*)$", re.M)
    found = pattern.search(text)
    if found is None:
        sys.exit(f"break_scan_view: the view has no {field} for chain {index}")
    return text[:found.start()] + found.group(1) + change(found.group(2)) + found.group(3) + text[found.end():]


# BROKEN COPIES
# Each restates one field of one chain line and leaves the flop list as it is. The length moves
# by two, so that the stated polarity still agrees with the stated length's parity.
def length(text, arguments):
    index = arguments.length_chain
    return index, restate(text, index, "length", lambda value: str(int(value) + 2))


def polarity(text, arguments):
    index = arguments.polarity_chain
    return index, restate(text, index, "polarity", lambda value: {"same": "inverted", "inverted": "same"}[value])


BREAKS = {"length": length, "polarity": polarity}


def judge(index, lines, status):
    """Reasons why a run does not show the fault at scan_out of chain index alone."""
    results = {int(match.group(1)): [int(figure) for figure in match.groups()[1:]]
               for match in map(RESULT.fullmatch, lines) if match}
    faults = [line for line in lines if line.startswith("view fault: ")]
    reasons = []
    if status != 1 or not any(line.startswith("SCAN SHIFT FAIL") for line in lines):
        reasons.append(f"scan_shift exit {status} without SCAN SHIFT FAIL")
    if sorted(results) != list(range(8)):
        reasons.append(f"result lines for chains {sorted(results)}, not 0 to 7")
        return reasons
    out_checked, out_errors, _, flop_errors = results[index]
    if out_checked == 0 or out_errors == 0:
        reasons.append(f"chain {index} scan_out: {out_checked} checks, {out_errors} errors")
    if flop_errors:
        reasons.append(f"chain {index} has {flop_errors} flop errors, though its flop list is unchanged")
    for other, (_, other_out, _, other_flops) in results.items():
        if other != index and other_out + other_flops:
            reasons.append(f"chain {other} has {other_out} scan_out and {other_flops} flop errors")
    if any("moved while" in line for line in lines):
        reasons.append("flops of other chains moved")
    if any(not fault.startswith(f"view fault: chain {index} ") for fault in faults):
        reasons.append("view faults on other chains")
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist whose chains the view describes")
    parser.add_argument("--view", required=True, help="scan chain view to break copies of")
    parser.add_argument("--out", required=True, help="folder for the broken copies and their logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--length-chain", type=int, default=3)
    parser.add_argument("--polarity-chain", type=int, default=7)
    arguments = parser.parse_args()

    view = pathlib.Path(arguments.view)
    if not view.is_file():
        print(f"SCAN SHIFT ON BROKEN VIEWS FAIL: {view} does not exist")
        return 1
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    missed = 0
    for name, make_fault in BREAKS.items():
        index, text = make_fault(view.read_text(), arguments)
        copy = out / f"{name}.txt"
        copy.write_text(text)
        result = subprocess.run([str(CHECK), "--netlist", arguments.netlist, "--chains", str(copy),
                                 "--out", str(out / name), "--threads", str(arguments.threads)],
                                capture_output=True, text=True)
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        reasons = judge(index, lines, result.returncode)
        missed += bool(reasons)
        print(f"{name} (chain {index}): scan_shift exit {result.returncode}, "
              f"{'failed at scan_out of that chain alone' if not reasons else 'MISSED'}")
        for line in lines:
            if line.startswith(("view fault: ", f"chain {index} ", "SCAN SHIFT")):
                print(f"  {line[:200]}")
        for reason in reasons:
            print(f"  missed: {reason}")

    print(f"SCAN SHIFT ON BROKEN VIEWS {'PASS' if missed == 0 else 'FAIL'} ({missed} of {len(BREAKS)} missed)")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
