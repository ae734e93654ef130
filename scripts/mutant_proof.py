#!/usr/bin/env python3
"""Prove that a mutant changes no output of the part of the block around it, from reset."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Instances left out of a proof are cut away, and their outputs become inputs that both copies
# share. A proof then holds whatever the rest of the block does, while a difference that it finds
# may need inputs that the rest never gives.

# The tone path's control: framing and writer, SRAM pool and context queue, reader
POOL = ["u_core_reset_sync", "u_tone_ingress", "u_tone_buffer", "u_read_control"]

# Everything on clk: the pool, the channel side, the register file, the lanes and the egress
CORE = POOL + ["u_chan_ingress", "u_chan_store", "u_chan_loader", "u_scale_unit",
               "u_work_regfile", "u_lane_0", "u_lane_1", "u_word_pipe", "u_tone_egress"]

# Each mutant as the sign-off's mutant check describes it, with the source change that gives it.
# A register stuck at a value is written into every place that reads it (link_pending has one).
MUTANTS = {
    2: dict(draw="default", file="rtl/tone_ingress.sv", line=290,
            before="(~store | any_free)", after="(~(~store) | any_free)", keep=POOL,
            change="u_tone_ingress.store inverted in '~store' of step_left"),
    95: dict(draw="default", file="rtl/tone_buffer.sv", line=171,
             before="if (link_pending) begin", after="if (1'b1) begin", keep=POOL,
             change="u_tone_buffer.link_pending stuck at 1"),
    25: dict(draw="seed 2", file="rtl/chan_loader.sv", line=338,
             before="load_paired ? store_rdata", after="1'b1 ? store_rdata", keep=CORE,
             change="u_chan_loader.load_paired stuck at 1 as the condition of entry_word"),
    103: dict(draw="default", file="rtl/read_control.sv", line=103,
              before="(~active | last_word)", after="(~1'b0 | last_word)", keep=POOL,
              change="u_read_control.active stuck at 0 in '~active' of claim_start"),
}


def fail(message):
    """Stop on a flow fault, with a code of its own so that no caller takes it for a result."""
    print(message, file=sys.stderr)
    sys.exit(3)


def run(command, log, cwd, seconds=None):
    """Run a tool into its log. A tool stopped at its time limit leaves its log as far as it got."""
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nstopped after {seconds} seconds\n")
            return -1


def mutate(work, mutant, same):
    """Copy the design's RTL, and change the one line of the mutant in the copy."""
    files = json.loads((ROOT / "design.json").read_text())["files"]
    copies = {}
    for variant in ("gold", "gate"):
        folder = work / variant
        folder.mkdir(parents=True)
        for name in files:
            shutil.copy(ROOT / name, folder / Path(name).name)
        copies[variant] = [folder / Path(name).name for name in files]

    if same:
        return copies

    target = work / "gate" / Path(mutant["file"]).name
    lines = target.read_text().split("\n")
    index = mutant["line"] - 1
    if lines[index].count(mutant["before"]) != 1:
        fail(f"{mutant['file']}:{mutant['line']} does not hold '{mutant['before']}' once")
    lines[index] = lines[index].replace(mutant["before"], mutant["after"])
    target.write_text("\n".join(lines))
    return copies


def read_script(variant, files, keep, work):
    sources = " ".join(str(path) for path in files)
    return f"""read_verilog -sv -lib {ROOT}/tests/formal/cells.v
read_slang --top slic --keep-hierarchy --single-unit --ignore-timing --ignore-assertions {sources}
hierarchy -top slic
cd slic
select c:u_*
select -del {' '.join(f"c:{name}" for name in keep)}
expose -evert
cd ..
flatten
cd slic
select t:fakeram_256x128 t:fakeram7_128x64
expose -evert
cd ..
proc
delete t:$scopeinfo
memory -nomap
memory_map
opt_clean
write_json {work}/{variant}.json
"""


def ungate(path):
    """Clock each flip-flop behind a clock gate from the gate's clock, with the gate's enable.

    The gate's test enable is left out, so the proof holds scan_en at 0.
    """
    design = json.loads(path.read_text())
    module = design["modules"]["slic"]
    design["modules"] = {"slic": module}
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "ICGx1_ASAP7_75t_L":
            gates[tuple(cell["connections"]["GCLK"])] = cell["connections"]
            del cells[name]
    if not gates:
        fail(f"{path}: no clock gate found")

    moved = 0
    for name, cell in cells.items():
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        clock = tuple(cell["connections"]["CLK"])
        if clock not in gates:
            continue
        gate = gates[clock]
        connections = cell["connections"]
        connections["CLK"] = gate["CLK"]
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            connections["EN"] = gate["ENA"]
            cell["port_directions"]["EN"] = "input"
        else:
            fail(f"{path}: {name} has an enable behind a clock gate")
        moved += 1

    # no gated clock may be left anywhere
    gated_bits = {bit for clock in gates for bit in clock}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if gated_bits & set(bits):
                fail(f"{path}: gated clock reaches pin {pin} of {name}")
    for name, port in module["ports"].items():
        if gated_bits & set(port["bits"]):
            fail(f"{path}: gated clock reaches port {name}")
    path.write_text(json.dumps(design))
    return moved


def miter_script(work):
    # Both copies start from zeros, which holds the core reset for the synchroniser's first two
    # cycles. Undefined values (an index out of range) are made 0 in both copies alike.
    return f"""read_json {work}/gold.json
rename slic gold
read_json {work}/gate.json
rename slic gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
async2sync
dffunmap
techmap
opt_expr
setundef -zero
opt_clean
aigmap
setundef -zero -init
opt_clean
stat
write_aiger -map {work}/miter.map {work}/miter.aig
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("--frames", type=int, default=60)
    parser.add_argument("--same", action="store_true", help="leave the mutation out, to check the flow")
    args = parser.parse_args()

    mutant = dict(MUTANTS[args.mutant])
    name = f"mutant_{args.mutant}"
    if args.same:
        mutant["change"] = "unchanged design"
        name += "_same"
    work = (ROOT / args.out / name).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    copies = mutate(work, mutant, args.same)

    # both versions with the same cut
    for variant in ("gold", "gate"):
        script = work / f"{variant}.ys"
        script.write_text(read_script(variant, copies[variant], mutant["keep"], work))
        if run(["yosys", "-q", "-s", str(script)], work / f"{variant}.log", work) != 0:
            fail(f"mutant {args.mutant}: reading the {variant} design failed, see {work}/{variant}.log")
        gated = ungate(work / f"{variant}.json")
        print(f"mutant {args.mutant}: {variant}, {gated} flip-flops behind clock gates")

    (work / "miter.ys").write_text(miter_script(work))
    if run(["yosys", "-s", str(work / "miter.ys")], work / "miter.log", work) != 0:
        fail(f"mutant {args.mutant}: building the miter failed, see {work}/miter.log")

    # unbounded proof, then a bounded search if it gives no answer
    prove = (f"read_aiger {work}/miter.aig; strash; dprove; print_status; "
             f"read_aiger {work}/miter.aig; strash; dc2; scorr; pdr -T {args.seconds}; print_status")
    run(["yosys-abc", "-c", prove], work / "prove.log", work, 2 * args.seconds + 600)
    text = (work / "prove.log").read_text()
    proved = re.search(r"Networks are equivalent|Property proved", text)
    differs = re.search(r"was asserted in frame|Networks are not equivalent", text, re.IGNORECASE)
    if proved and differs:
        fail(f"mutant {args.mutant}: the prover gave both answers, see {work}/prove.log")
    if proved:
        print(f"mutant {args.mutant}: PROVED, no output differs from reset on ({mutant['change']})")
        return 0
    if differs:
        print(f"mutant {args.mutant}: DIFFERS, the miter finds a difference ({mutant['change']})")
        return 1

    bounded = f"read_aiger {work}/miter.aig; strash; bmc3 -F {args.frames} -T {args.seconds}; print_status"
    run(["yosys-abc", "-c", bounded], work / "bounded.log", work, args.seconds + 300)
    text = (work / "bounded.log").read_text()
    if re.search(r"was asserted in frame", text):
        print(f"mutant {args.mutant}: DIFFERS, found by the bounded search ({mutant['change']})")
        return 1
    reached = re.findall(r"No output asserted in (\d+) frames", text)
    print(f"mutant {args.mutant}: UNDECIDED, no difference within {reached[-1] if reached else 0} "
          f"cycles from reset ({mutant['change']})")
    return 2


if __name__ == "__main__":
    sys.exit(main())
