#!/usr/bin/env python3
# =============================================================================
# mutant_proofs.py : equivalence proofs of surviving RTL mutants
# =============================================================================
"""Prove that mutants which no bench run can catch change no output that the
design uses, and that nearby mutants which do change one are refuted.

    mutant_proofs.py [--out build/formal] [--only NAME ..] [--timeout 900]

Each mutant is written as a renamed copy of its RTL module. Yosys builds a
miter of the copy and the original in the surroundings that the miter file
gives them, from a start of zeros, and ABC's sequential equivalence prover
(dprove) proves that no assertion of the miter can fail, or finds a trace in
which one does. Every miter also has a control mutant that must be refuted,
so that a miter that cannot see a difference does not pass. Exit 0 when
every mutant ends as expected, 1 when one does not, 2 when an input is
missing.
"""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
FORMAL = ROOT / "formal"

# -----------------------------------------------------------------------------
# Miters: sources and prover set-up
# -----------------------------------------------------------------------------

MITERS = {
    "lane_port": {
        "module": "sfdec_lane_port",
        "rtl": ["sfdec_pkg.sv", "sfdec_hub.sv", "sfdec_hub_arbiter.sv", "sfdec_bank.sv",
                "sfdec_sram.sv", "sfdec_clkgate.sv", "sfdec_lane_port.sv"],
        "tops": ["sfdec_hub", "sfdec_bank", "sfdec_lane_port"],
        "cells": "cell_boxes.v",
        "cells_read": "read_verilog -lib",
        "miter": "lane_port_miter.sv",
        "cut": "t:RM_IHPSG13_1P_512x32_c2_bm_bist t:sg13g2_slgcp_1",
        "clocking": ["async2sync", "formalff -clk2ff"],
    },
    "keyeq": {
        "module": "sfdec_lane_keyeq",
        "rtl": ["sfdec_pkg.sv", "sfdec_gf_mul.sv", "sfdec_clkgate.sv", "sfdec_lane_keyeq.sv"],
        "tops": ["sfdec_clkgate", "sfdec_lane_keyeq"],
        "cells": "clock_gate_cell.v",
        "cells_read": "read_verilog",
        "miter": "keyeq_miter.sv",
        "cut": "",
        "clocking": ["clk2fflogic"],
    },
}

# -----------------------------------------------------------------------------
# Mutants: one text change each, found exactly once in the module
# -----------------------------------------------------------------------------

KEYEQ_BOUND_ORIGINAL = """\
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      degree   <= 5'(twice_degree >> 1);
      bound_ok <= ~balance[4];
    end
  end
"""

# Register inverted at its output, as the mutation run applies it to the
# register before enables are folded in: the hold path reads the inverted
# value too, so the stored bit flips at every clock that does not load it.
KEYEQ_BOUND_INVERTED = """\
  logic bound_ok_stored;

  assign bound_ok = ~bound_ok_stored;

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      degree          <= 5'(twice_degree >> 1);
      bound_ok_stored <= ~balance[4];
    end else begin
      bound_ok_stored <= bound_ok;
    end
  end
"""

MUTANTS = [
    {
        "name": "owner_count_add_a1_zero",
        "miter": "lane_port",
        "expect": "equivalent",
        "change": "bit 1 of input A of 'owner_count + 2'd1' stuck at 0",
        "find": "owner_count               <= owner_count + 2'd1;",
        "replace": "owner_count               <= {1'b0, owner_count[0]} + 2'd1;",
    },
    {
        "name": "owner_count_add_y0_one",
        "miter": "lane_port",
        "expect": "equivalent",
        "change": "bit 0 of 'owner_count + 2'd1' stuck at 1",
        "find": "owner_count               <= owner_count + 2'd1;",
        "replace": "owner_count               <= (owner_count + 2'd1) | 2'd1;",
    },
    {
        "name": "owner_fix_push_inverted",
        "miter": "lane_port",
        "expect": "refuted",
        "change": "control: request_fix inverted where a granted read is queued",
        "find": "owner_fix[owner_count[0]] <= request_fix;",
        "replace": "owner_fix[owner_count[0]] <= ~request_fix;",
    },
    {
        "name": "bound_ok_inverted",
        "miter": "keyeq",
        "expect": "equivalent",
        "change": "register bound_ok inverted",
        "find": KEYEQ_BOUND_ORIGINAL,
        "replace": KEYEQ_BOUND_INVERTED,
    },
    {
        "name": "bound_ok_input_inverted",
        "miter": "keyeq",
        "expect": "refuted",
        "change": "control: '~balance[4]' inverted where bound_ok is loaded",
        "find": "bound_ok <= ~balance[4];",
        "replace": "bound_ok <= balance[4];",
    },
]


def write_mutant(mutant, miter, folder):
    """Write the mutated module under the name MODULE_mutant."""
    module = miter["module"]
    text = (RTL / f"{module}.sv").read_text()
    if text.count(mutant["find"]) != 1:
        raise LookupError(f"{mutant['name']}: the text to mutate is not found exactly once in {module}.sv")
    declaration = f"module {module}\n"
    if text.count(declaration) != 1:
        raise LookupError(f"{mutant['name']}: no single declaration of {module}")
    text = text.replace(mutant["find"], mutant["replace"])
    text = text.replace(declaration, f"module {module}_mutant\n")
    header = f"// Generated by formal/mutant_proofs.py from rtl/{module}.sv: {mutant['change']}\n"
    (folder / f"{module}_mutant.sv").write_text(header + text)


def write_script(mutant, miter, folder):
    """Write the synthesis script that turns the miter into an AIGER model."""
    module = miter["module"]
    tops = " ".join(f"--top {top}" for top in miter["tops"] + [f"{module}_mutant"])
    sources = [str(RTL / name) for name in miter["rtl"]] + [str(folder / f"{module}_mutant.sv")]
    top = Path(miter["miter"]).stem
    lines = [
        f"# Generated by formal/mutant_proofs.py for mutant {mutant['name']}: {mutant['change']}",
        "",
        "plugin -i slang",
        f"{miter['cells_read']} {FORMAL / miter['cells']}",
        f"read_slang --single-unit --ignore-assertions {tops} {' '.join(sources)}",
        f"read_verilog -sv -formal {FORMAL / miter['miter']}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory",
    ]
    if miter["cut"]:
        lines.append(f"delete {miter['cut']}")
    lines += [
        "setundef -undriven -anyseq",
        "setundef -zero -init",
        "opt_clean",
        "chformal -lower",
    ]
    lines += miter["clocking"]
    lines += [
        "opt -fast",
        "techmap",
        "opt -fast",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "check -assert",
        "stat",
        "write_aiger -zinit -map miter.aim miter.aig",
    ]
    script = folder / "miter.ys"
    script.write_text("\n".join(lines) + "\n")
    return script


def run_proof(script, expected_bad, timeout):
    """Build the AIGER model, run the sequential equivalence prover on it and
    return 'equivalent', 'refuted' or why there is no answer."""
    folder = script.parent
    build = subprocess.run(["yosys", "-q", "-l", "miter.log", "-s", script.name], cwd=folder,
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, check=False)
    model = folder / "miter.aig"
    if build.returncode != 0 or not model.exists():
        return "no model"

    # One bad-state property per assertion, and no constraint that could make
    # the prover's answer vacuous
    header = model.read_bytes().split(b"\n", 1)[0].split()
    if len(header) < 8 or header[0] != b"aig":
        return "no model"
    bad, constraints = int(header[6]), int(header[7])
    if bad != expected_bad or constraints != 0 or any(int(field) for field in header[8:]):
        return "bad model"

    # A miter that the prover leaves open is read back in its reduced form,
    # where the bounded check reaches the depth of the key equation stage
    command = "read_aiger miter.aig; strash; print_stats; dprove -u; bmc3 -F 160 -T 600"
    try:
        process = subprocess.Popen(["yosys-abc", "-c", command], cwd=folder, text=True,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return "timeout"
    (folder / "prover.log").write_text(output)
    if "Networks are equivalent." in output:
        return "equivalent"
    if "Networks are not equivalent." in output or " was asserted in frame " in output:
        return "refuted"
    return "undecided"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/formal", help="folder for mutants and prover runs")
    parser.add_argument("--only", nargs="*", help="mutant names to run")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            print(f"ERROR {tool} not found")
            return 2

    selected = [m for m in MUTANTS if not args.only or m["name"] in args.only]
    if args.only and len(selected) != len(set(args.only)):
        print("ERROR unknown mutant name in --only")
        return 2

    out = Path(args.out).resolve()
    failed = 0
    for mutant in selected:
        miter = MITERS[mutant["miter"]]
        folder = out / mutant["name"]
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        try:
            write_mutant(mutant, miter, folder)
        except LookupError as error:
            print(f"ERROR {error}")
            return 2
        script = write_script(mutant, miter, folder)
        started = time.monotonic()
        assertions = (FORMAL / miter["miter"]).read_text().count("assert (")
        verdict = run_proof(script, assertions, args.timeout)
        seconds = time.monotonic() - started

        good = verdict == mutant["expect"]
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {mutant['name']:24s} {verdict:10s} "
              f"expected {mutant['expect']:10s} {seconds:6.1f} s  {miter['module']}: {mutant['change']}")

    print("MUTANT PROOFS PASS" if not failed else f"MUTANT PROOFS FAIL ({failed} of {len(selected)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
