import argparse
import pathlib
import re
import subprocess
import sys

import odb

CHECK = pathlib.Path(__file__).resolve().parent / "check_floorplan.py"


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            index = int(words[1])
            chains[index] = []
        elif words[:1] == ["flop"]:
            chains[index].append(words[3])
    return chains


def find(block, name):
    # The chain file drops the escapes that the database keeps in bus names.
    inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name)) or block.findInst(name)
    if inst is None:
        sys.exit(f"break_chain: {name} is not in the database")
    return inst


def matches(line, check):
    line = line.removeprefix("FAIL  ")
    return line == check or line.startswith((check + ":", check + " ("))


def move(inst, pin, net):
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)


def chain_net(block, chains, index, position):
    return find(block, chains[index][position]).findITerm("QN").getNet()


def chain_line(index):
    return f"scan chain {index} from scan_in[{index}] to scan_out[{index}]"


# BROKEN COPIES
# Each takes the stitched database, makes one fault and names the FAIL lines it must give.
def swap(block, chains):
    move(find(block, chains[2][1000]), "SI", chain_net(block, chains, 5, 1000))
    return [chain_line(2), chain_line(5), "every scan flop on exactly one chain",
            "core chain lengths within one flop", "chains agree with the chain file"]


def hclk(block, chains):
    before, moved, after = (find(block, name) for name in chains[7][299:302])
    move(after, "SI", before.findITerm("QN").getNet())
    move(moved, "SI", chain_net(block, chains, 0, 1000))
    move(find(block, chains[0][1001]), "SI", moved.findITerm("QN").getNet())
    return ["chains 0 to 6 on core_clk, chain 7 on hclk", "chains agree with the chain file"]


def open_output(block, chains):
    block.findInst("scan_out_3_buffer").findITerm("A").disconnect()
    return [chain_line(3)]


def synchroniser(block, chains):
    first_stage = find(block, "u_ahb_regs/u_sync_core_reset/stage1$_DFF_P_")
    move(first_stage, "SI", chain_net(block, chains, 7, -1))
    move(block.findInst("scan_out_7_buffer"), "A", first_stage.findITerm("QN").getNet())
    return ["synchroniser flops off the chains", "synchroniser scan inputs on their own D or tied",
            "no chain ends on a synchroniser first stage", "chains agree with the chain file"]


BREAKS = {"swap": swap, "hclk": hclk, "open": open_output, "synchroniser": synchroniser}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="stitched placed database")
    parser.add_argument("--synth", required=True, help="synthesized database")
    parser.add_argument("--chains", required=True, help="chain file of the stitched database")
    parser.add_argument("--outline", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="frozen die outline, um")
    parser.add_argument("--out", required=True, help="folder for the broken copies and their logs")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    missed = 0
    for name, make_fault in BREAKS.items():
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        expected = make_fault(db.getChip().getBlock(), chains) + ["FLOORPLAN CHECK FAIL"]
        odb.write_db(db, str(out / f"{name}.odb"))
        odb.dbDatabase.destroy(db)

        result = subprocess.run(["openroad", "-exit", "-no_init", "-python", str(CHECK), "--odb", str(out / f"{name}.odb"),
                                 "--synth", args.synth, "--chains", args.chains, "--outline", *args.outline],
                                capture_output=True, text=True)
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        failed = [line for line in result.stdout.splitlines() if line.startswith(("FAIL  ", "FLOORPLAN CHECK FAIL"))]
        absent = [wanted for wanted in expected if not any(matches(line, wanted) for line in failed)]
        unexpected = [line for line in failed if not any(matches(line, wanted) for wanted in expected)]
        seen = result.returncode != 0 and not absent and not unexpected
        missed += not seen
        print(f"{name}: check exit {result.returncode}, {'expected FAIL lines seen' if seen else 'MISSED'}")
        for line in failed:
            print(f"  {line[:160]}")
        for line in absent:
            print(f"  absent: {line}")
        for line in unexpected:
            print(f"  also failed: {line[:160]}")

    print(f"SCAN CHECK ON BROKEN CHAINS {'PASS' if missed == 0 else 'FAIL'} ({missed} of {len(BREAKS)} missed)")
    sys.exit(1 if missed else 0)


main()
