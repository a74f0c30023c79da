#!/usr/bin/env python3
"""Formal equivalence of single mutants of a unit against its RTL (Yosys and ABC)."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

UNITS = {
    "psoct_recur": ["clock_gate.sv", "psoct_recur.sv", "psoct_recur_dot.sv"],
    "psoct_diff": ["clock_gate.sv", "psoct_diff.sv", "psoct_diff_cordic.sv", "psoct_diff_normalize.sv"],
}

# The words of flags and normalized load behind different clock gates. An array written on several
# clocks stays a memory that memory_map will not take apart, so these arrays are read as registers,
# and their nets are split by driver so that expose can turn every register round.
FRONT_OPTIONS = {
    "psoct_diff": {"read": "--no-implicit-memories", "split": "splitnets -driver"},
}

# Each mutation names the cell by what it drives, as the mutant draw describes it. "arm" walks the
# chain of multiplexers that drives a net to the one selected by the given bit; "driver" is the
# cell of that type whose output is the net.
CASES = [
    {
        "name": "recur_unmutated",
        "unit": "psoct_recur",
        "mutation": None,
        "expect": "equal",
    },
    # killed by the bench, so the miter must find it
    {
        "name": "recur_unit_c_a1_bit1_stuck1",
        "unit": "psoct_recur",
        "mutation": {"find": "driver", "type": "$xor", "net": "u_unit_c.term_a1",
                     "mode": "const1", "port": "A", "bit": 1},
        "expect": "differ",
    },
    {
        "name": "diff_unmutated",
        "unit": "psoct_diff",
        "mutation": None,
        "expect": "equal",
    },
    # With bit 8 set the index is negative and the select lies outside the word, so d_now is
    # undefined and free here. A two-state simulator drops the high index bits and reads the
    # original ones, which is why the bench cannot kill it.
    {
        "name": "diff_d_now_index_bit8",
        "unit": "psoct_diff",
        "mutation": {"find": "driver", "type": "$shiftx", "net": "d_now",
                     "mode": "inv", "port": "B", "bit": 8, "was": "0"},
        "expect": "differ",
    },
]

# The kit's clock gate is replaced by CLK & (GATE | SCE) on both sides. Every register's clock is
# compared as an output, so a change in a gate's enable still shows.
FRONT = """\
read_verilog <<EOT
module sg13g2_slgcp_1(output GCLK, input CLK, input GATE, input SCE);
  assign GCLK = CLK & (GATE | SCE);
endmodule
EOT
read_slang --top {unit} --ignore-assertions {read} -I{rtl} {sources}
hierarchy -top {unit}
proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
memory
{split}
async2sync
autoname
write_json {json}
"""

# Registers become inputs (Q) and outputs (D, clock) shared by name, so the miter is
# combinational and equal next states and outputs prove the two units equal from any state.
# Undefined bits become free values on each side.
MITER = """\
read_json {json}
rename {unit} gold
copy gold gate
{mutate}
expose -evert-dff -dff
miter -equiv -flatten gold gate miter
hierarchy -top miter
select -assert-none t:$*dff* t:$*latch* t:$mem*
techmap
aigmap
setundef -anyseq
opt_clean
write_aiger miter.aig
"""

PROVE = "read_aiger miter.aig; print_stats; strash; iprove"


def run(command, folder, log, timeout):
    with open(folder / log, "w") as out:
        result = subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} exited with {result.returncode}, see {folder / log}")
    return (folder / log).read_text()


def front_end(unit, rtl, folder, timeout):
    json_path = folder / "rtl.json"
    sources = " ".join(str(rtl / name) for name in UNITS[unit])
    options = FRONT_OPTIONS.get(unit, {"read": "", "split": ""})
    script = FRONT.format(unit=unit, rtl=rtl, sources=sources, json=json_path.name, **options)
    (folder / "front.ys").write_text(script)
    run(["yosys", "-q", "-s", "front.ys"], folder, "front.log", timeout)
    return json.loads(json_path.read_text())["modules"][unit]


def find_cell(module, mutation):
    cells = module["cells"]
    net = module["netnames"][mutation["net"]]["bits"]
    if mutation["find"] == "driver":
        found = [name for name, cell in cells.items()
                 if cell["type"] == mutation["type"] and cell["connections"]["Y"] == net]
        if len(found) != 1:
            raise RuntimeError(f"{len(found)} {mutation['type']} cells drive {mutation['net']}")
        return found[0]

    wire, index = mutation["select"]
    select = [module["netnames"][wire]["bits"][index]]
    drivers = {tuple(cell["connections"]["Y"]): name
               for name, cell in cells.items() if cell["type"] == "$mux"}
    bits = tuple(net)
    while bits in drivers:
        name = drivers[bits]
        if cells[name]["connections"]["S"] == select:
            return name
        bits = tuple(cells[name]["connections"]["A"])
    raise RuntimeError(f"no arm of {mutation['net']} is selected by {wire}[{index}]")


def check_case(case, module, folder, timeout):
    mutate = ""
    mutation = case["mutation"]
    if mutation:
        cell = find_cell(module, mutation)
        if "was" in mutation:
            now = module["cells"][cell]["connections"][mutation["port"]][mutation["bit"]]
            if str(now) != mutation["was"]:
                raise RuntimeError(f"{cell} pin {mutation['port']} bit {mutation['bit']} is {now}")
        mutate = (f"mutate -mode {mutation['mode']} -module gate -cell {cell} "
                  f"-port {mutation['port']} -portbit {mutation['bit']}")
    script = MITER.format(json=(folder.parent / "rtl.json").resolve(), unit=case["unit"],
                          mutate=mutate)
    (folder / "miter.ys").write_text(script)
    run(["yosys", "-q", "-s", "miter.ys"], folder, "miter.log", timeout)
    text = run(["yosys-abc", "-c", PROVE], folder, "prove.log", timeout)

    # iprove prints one verdict line
    if "UNSATISFIABLE" in text:
        return "equal"
    if "SATISFIABLE" in text:
        return "differ"
    raise RuntimeError(f"no verdict in {folder / 'prove.log'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL sources")
    parser.add_argument("--case", action="append", help="run only these cases")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()

    os.environ.setdefault("YOSYS_MAX_THREADS", "4")
    out = Path(args.out).resolve()
    cases = [case for case in CASES if not args.case or case["name"] in args.case]
    if args.case and len(cases) != len(args.case):
        sys.exit(f"unknown case in {args.case}")

    rtl = Path(args.rtl).resolve()
    lines = [f"rtl {rtl}"]
    if rtl == ROOT / "rtl":
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                                capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl"], cwd=ROOT,
                                 capture_output=True, text=True).stdout.rstrip()
        lines.append(f"commit {commit}" + (", with changes in the working tree:" if changed else ""))
        lines += ["  " + line for line in changed.splitlines()]

    modules = {}
    failed = 0
    for case in cases:
        unit = case["unit"]
        folder = out / unit / case["name"]
        folder.mkdir(parents=True, exist_ok=True)
        start = time.monotonic()
        try:
            if unit not in modules:
                modules[unit] = front_end(unit, rtl, folder.parent, args.timeout)
            verdict = check_case(case, modules[unit], folder, args.timeout)
        except (RuntimeError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            verdict = f"error ({error})"
        seconds = time.monotonic() - start
        status = "pass" if verdict == case["expect"] else "FAIL"
        failed += status == "FAIL"
        lines.append(f"{status:4}  {case['name']:30} {verdict:8} expected {case['expect']:6} "
                     f"{seconds:6.1f} s")

    report = "\n".join(lines) + "\n"
    (out / "mutants.txt").write_text(report)
    print(report, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
