#!/usr/bin/env python3
# =============================================================================
# unit_gate_audit.py : register loads behind closed unit gates
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
BANK_LIB = KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
SIM_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]
COMMON_CONFIG = ROOT / "signoff/sfdec_common.toml"

GATE_CELL = "sg13g2_slgcp_1"
UNIT_GATE = "u_unit_clkgate"
FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}

# State that the audit does not compare, so none may stand in a unit
OTHER_STATE = ("$mem", "$memwr", "$mem_v2", "$memwr_v2", "$dlatch", "$adlatch", "$dlatchsr", "$sr")

# Unit modules, each behind a gate of its own
UNIT_MODULES = ["sfdec_writer", "sfdec_search", "sfdec_sched", "sfdec_bank", "sfdec_lane",
                "sfdec_reader", "sfdec_regs_core"]
UNIT_GATES = 15

RUN_SECONDS = 600


class AuditError(Exception):
    pass


def run(command, log, cwd, timeout):
    """Run a command into a log, and return its exit code."""
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, check=False).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return None


# -----------------------------------------------------------------------------
# RTL modules and their instances
# -----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def rtl_modules(sources):
    """Module name to file, and instance name to module, from the RTL text."""
    files = {}
    for path in sources:
        for name in re.findall(r"^\s*module\s+(\w+)", strip_comments(path.read_text()), re.M):
            files[name] = path

    parameters = r"#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)"
    instance = re.compile(rf"\b(\w+)\s*(?:{parameters})?\s*(\w+)\s*(?:\[[^\]]*\])?\s*\(")
    instances = defaultdict(set)
    for path in sources:
        for module, name in instance.findall(strip_comments(path.read_text())):
            if module in files:
                instances[name].add(module)
    return files, instances


# -----------------------------------------------------------------------------
# Registers behind each unit gate
# -----------------------------------------------------------------------------

def read_netlist(sources, out_dir):
    """Elaborate and flatten the RTL, keeping the registers' names."""
    netlist = out_dir / "parse/sfdec.json"
    netlist.parent.mkdir(parents=True, exist_ok=True)
    for path in (CELL_LIB, BANK_LIB):
        if not path.is_file():
            raise AuditError(f"{path} is missing")
    script = netlist.parent / "read.ys"
    script.write_text("\n".join([
        "plugin -i slang",
        f"read_liberty -lib {CELL_LIB}",
        f"read_liberty -lib {BANK_LIB}",
        "read_slang --top sfdec --single-unit --ignore-assertions --ignore-timing -DFUNCTIONAL "
        + " ".join(str(path) for path in sources),
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]) + "\n")
    code = run(["yosys", "-q", "-s", str(script)], netlist.parent / "read.log", ROOT, 600)
    if code != 0 or not netlist.is_file():
        raise AuditError(f"the RTL was not elaborated, see {netlist.parent / 'read.log'}")
    return json.loads(netlist.read_text())["modules"]["sfdec"]


def unit_registers(top):
    """For every unit gate, the registers clocked behind it: name relative to
    the unit, width and the mask of the bits that are registers."""
    cells = top["cells"]
    nets = top["netnames"]
    bit_names = defaultdict(list)
    for name, net in nets.items():
        for bit in net["bits"]:
            if isinstance(bit, int) and "$" not in name:
                bit_names[bit].append(name)

    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_CELL}
    suffix = f".{UNIT_GATE}.u_cell"
    units = {}
    for gate_name, gate in gates.items():
        if not gate_name.endswith(suffix):
            continue
        prefix = gate_name[:-len(suffix)]

        # Clocks behind the gate, through the gates that it feeds
        behind = {gate["connections"]["GCLK"][0]}
        grown = True
        while grown:
            grown = False
            for cell in gates.values():
                if cell["connections"]["CLK"][0] in behind and cell["connections"]["GCLK"][0] not in behind:
                    behind.add(cell["connections"]["GCLK"][0])
                    grown = True

        flops = [(name, cell) for name, cell in cells.items()
                 if cell["type"] in FLOPS and cell["connections"]["CLK"][0] in behind]
        for name, cell in cells.items():
            if name.removeprefix("$driver$").startswith(prefix + ".") and cell["type"] in OTHER_STATE:
                raise AuditError(f"{name} in {prefix} is a {cell['type']}, which the audit does not compare")
        for name, cell in flops:
            if int(str(cell["parameters"].get("CLK_POLARITY", "0")), 2) != 1:
                raise AuditError(f"{name} behind {gate_name} loads on the falling edge")
        register_bits = {bit for _, cell in flops for bit in cell["connections"]["Q"]}
        if not register_bits:
            raise AuditError(f"no register found behind {gate_name}")

        # Each bit under the variable that the front end names as its driver,
        # else under another name inside the unit, one that holds nothing but
        # registers if there is one
        chosen = defaultdict(set)
        for cell_name, cell in flops:
            variable = cell_name.removeprefix("$driver$")
            for bit in cell["connections"]["Q"]:
                if variable.startswith(prefix + ".") and bit in nets.get(variable, {}).get("bits", []):
                    chosen[variable].add(bit)
                    continue
                names = [name for name in bit_names[bit] if name.startswith(prefix + ".")]
                if not names:
                    raise AuditError(f"a register bit of {cell_name} behind {gate_name} has no name "
                                     f"inside {prefix}")
                whole = [name for name in names if set(nets[name]["bits"]) <= register_bits]
                chosen[min(whole or names, key=lambda name: (name.count("."), len(name), name))].add(bit)

        registers = []
        for name, bits in sorted(chosen.items()):
            all_bits = nets[name]["bits"]
            mask = sum(1 << index for index, bit in enumerate(all_bits) if bit in bits)
            registers.append((name[len(prefix) + 1:], len(all_bits), mask))
        for signal in ("clk", "rst_n", "unit_enable"):
            if f"{prefix}.{signal}" not in nets:
                raise AuditError(f"{prefix} has no signal {signal}")
        units[prefix] = {"registers": registers, "bits": len(register_bits)}
    return units


# -----------------------------------------------------------------------------
# Copy of the RTL with open unit gates and the audit
# -----------------------------------------------------------------------------

def audit_block(registers):
    lines = [
        "",
        "  // ---------------------------------------------------------------------------",
        "  // Audit of the registers behind the unit gate",
        "  // ---------------------------------------------------------------------------",
        "",
        "  // A register that loads at an edge at which unit_enable was low would",
        "  // keep its old value behind the closed gate",
        "  logic audit_closed;",
        "",
    ]
    for index, (name, width, _) in enumerate(registers):
        lines.append(f"  logic [{width - 1}:0] audit_now_{index};")
        lines.append(f"  logic [{width - 1}:0] audit_before_{index};")
    lines.append("")
    for index, (name, width, _) in enumerate(registers):
        lines.append(f"  assign audit_now_{index} = {width}'({name});")
    lines += ["", "  always @(posedge clk) begin", "    audit_closed <= ~unit_enable & rst_n;"]
    for index in range(len(registers)):
        lines.append(f"    audit_before_{index} <= audit_now_{index};")
    lines += ["  end", "", "  always @(negedge clk)", "    if (audit_closed && rst_n) begin"]
    for index, (name, width, mask) in enumerate(registers):
        changed = f"audit_now_{index} != audit_before_{index}"
        if mask != (1 << width) - 1:
            changed = f"((audit_now_{index} ^ audit_before_{index}) & {width}'h{mask:x}) != '0"
        lines.append(f"      if ({changed})")
        lines.append(f'        $display("AUDIT %m: {name} loaded at the clk edge before %0t with '
                     'unit_enable low", $time);')
    lines += ["    end", ""]
    return "\n".join(lines)


def shown(path):
    """A path relative to the checkout where it lies inside it."""
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def write_copy(sources, rtl_dir, out_dir, unit_modules, units):
    copy_dir = out_dir / "rtl"
    if copy_dir.exists():
        shutil.rmtree(copy_dir)
    copy_dir.mkdir(parents=True)

    patched = {}
    for module, prefixes in unit_modules.items():
        lists = {tuple(units[prefix]["registers"]) for prefix in prefixes}
        if len(lists) != 1:
            raise AuditError(f"the instances of {module} ({', '.join(prefixes)}) differ in their registers")
        patched[module] = list(lists.pop())

    files, _ = rtl_modules(sources)
    copies = []
    for path in sources:
        text = path.read_text()
        modules = [module for module in patched if files.get(module) == path]
        if modules:
            module = modules[0]
            start = re.search(rf"\bsfdec_clkgate\s+{UNIT_GATE}\s*\(", text)
            if not start or len(re.findall(rf"\bsfdec_clkgate\s+{UNIT_GATE}\b", text)) != 1:
                raise AuditError(f"{path.name}: no single instance {UNIT_GATE}")
            end = text.index(");", start.end()) + 2
            gate = text[start.start():end]
            if len(re.findall(r"\.enable\s*\(\s*unit_enable\s*\)", gate)) != 1 \
                    or len(re.findall(r"\.gclk\s*\(\s*unit_clk\s*\)", gate)) != 1:
                raise AuditError(f"{path.name}: {UNIT_GATE} does not turn unit_enable into unit_clk")
            indent = text[text.rfind("\n", 0, start.start()) + 1:start.start()]
            closed = re.sub(r"\.gclk(\s*)\(\s*unit_clk\s*\)", r".gclk\1(audit_gated_clk)", gate)
            opened = re.sub(r"\.enable(\s*)\(\s*unit_enable\s*\)", r".enable\1(1'b1)", gate)
            opened = opened.replace(UNIT_GATE, "u_audit_open_clkgate", 1)
            text = (text[:start.start()]
                    + "// The unit gate keeps its enable, and an open gate clocks the unit\n"
                    + f"{indent}logic audit_gated_clk;\n\n{indent}{closed}\n\n{indent}{opened}"
                    + text[end:])
            last = text.rstrip().rfind("endmodule")
            text = text[:last] + audit_block(patched[module]).lstrip("\n") + "\n" + text[last:]
            text = (f"// Generated by scripts/unit_gate_audit.py from {shown(path)}: the unit clocked by\n"
                    f"// an open gate, and every load of its {len(patched[module])} registers checked "
                    "against unit_enable\n" + text)
        target = copy_dir / path.name
        target.write_text(text)
        copies.append(target)
    return copies, patched


# -----------------------------------------------------------------------------
# Bench builds and runs
# -----------------------------------------------------------------------------

def benches(design):
    """Both testbenches with their files and runs, from the design description
    and the sign-off configuration's extra bench."""
    period = design["clocks"][0]["period_ns"]
    locked = design["bench"]
    found = [{"top": locked["top"], "files": locked["files"], "plusargs": locked["plusargs"]}]
    extra = tomllib.loads(COMMON_CONFIG.read_text()).get("extra_bench", [])
    if not extra:
        raise AuditError(f"{COMMON_CONFIG.relative_to(ROOT)} names no extra bench")
    for bench in extra:
        found.append({"top": bench["top"], "files": bench["files"], "plusargs": bench["plusargs"]})
    for bench in found:
        bench["plusargs"] = [f"{plusargs} +period_ns={period}" for plusargs in bench["plusargs"]]
    return found


def build(bench, copies, out_dir, jobs):
    obj = out_dir / f"obj_{bench['top']}"
    if obj.exists():
        shutil.rmtree(obj)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
               "--top-module", bench["top"], "-j", str(jobs), "-Mdir", str(obj), "-o", bench["top"],
               *map(str, SIM_MODELS), *map(str, copies), *(str(ROOT / name) for name in bench["files"])]
    log = out_dir / f"build_{bench['top']}.log"
    code = run(command, log, ROOT, 1800)
    if code != 0 or not (obj / bench["top"]).is_file():
        raise AuditError(f"{bench['top']} was not built on the copy, see {log}")
    return obj / bench["top"]


def simulate(binary, name, plusargs, out_dir):
    """One run: its verdict, its AUDIT lines and its time."""
    log = out_dir / "runs" / f"{name}.log"
    started = time.monotonic()
    code = run([str(binary), *plusargs.split(), "+verilator+rand+reset+2", "+verilator+seed+1"], log, ROOT,
               RUN_SECONDS)
    seconds = time.monotonic() - started
    lines = log.read_text(errors="replace").splitlines()
    audits = [line for line in lines if line.startswith("AUDIT ")]
    verdict_lines = [line for line in lines if line and not line.startswith(("- ", "AUDIT "))]
    failed = code != 0 or not verdict_lines or verdict_lines[-1].strip() != "BENCH PASS" \
        or any(word in line for line in lines for word in ("%Error", "BENCH FAIL", "Assertion failed"))
    if code is None:
        verdict = "timed out"
    elif failed:
        verdict = "failed"
    else:
        verdict = "passed"
    return {"name": name, "verdict": verdict, "audits": audits, "seconds": seconds, "log": log}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Both testbenches on a copy of the RTL whose units run on "
                                                 "open gates and flag every register that loads while their "
                                                 "enable is low.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder to copy (default rtl)")
    parser.add_argument("--out", default="build/unit_gate_audit")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    rtl_dir = (ROOT / args.rtl).resolve()
    out_dir = (ROOT / args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "runs").mkdir(exist_ok=True)
    started = time.monotonic()

    try:
        design = json.loads((ROOT / "design.json").read_text())
        sources = []
        for name in design["files"]:
            path = rtl_dir / Path(name).name
            if not path.is_file():
                raise AuditError(f"{path} is missing")
            sources.append(path)

        # Registers behind each unit gate
        top = read_netlist(sources, out_dir)
        units = unit_registers(top)
        _, instances = rtl_modules(sources)
        unit_modules = defaultdict(list)
        for prefix in sorted(units):
            name = re.sub(r"\[\d+\]$", "", prefix.rsplit(".", 1)[-1])
            if len(instances.get(name, ())) != 1:
                raise AuditError(f"no single module is instantiated as {name}")
            unit_modules[next(iter(instances[name]))].append(prefix)
        missing = [module for module in UNIT_MODULES if module not in unit_modules]
        if missing:
            raise AuditError(f"no unit gate with registers behind it found in {', '.join(missing)}")
        if len(units) != UNIT_GATES:
            raise AuditError(f"{len(units)} unit gates found, {UNIT_GATES} expected")

        listing = [f"# Generated by scripts/unit_gate_audit.py from {shown(rtl_dir)}: registers behind each "
                   "unit gate",
                   "# unit module, instances, register bits, then one register a line with its width"]
        for module, prefixes in sorted(unit_modules.items()):
            listing.append(f"{module} {' '.join(prefixes)} {units[prefixes[0]]['bits']}")
            listing += [f"  {name} {width}" for name, width, _ in units[prefixes[0]]["registers"]]
        (out_dir / "registers.txt").write_text("\n".join(listing) + "\n")
        for module, prefixes in sorted(unit_modules.items()):
            print(f"unit-gate-audit: {module:<16} {len(prefixes):2d} gates  "
                  f"{units[prefixes[0]]['bits']:5d} register bits  "
                  f"{len(units[prefixes[0]]['registers']):3d} registers")

        # Copy and builds
        copies, _ = write_copy(sources, rtl_dir, out_dir, unit_modules, units)
        found = benches(design)
        build_jobs = max(1, args.jobs // len(found))
        with ThreadPoolExecutor(max_workers=len(found)) as pool:
            binaries = list(pool.map(lambda bench: build(bench, copies, out_dir, build_jobs), found))

        # Runs
        work = []
        for bench, binary in zip(found, binaries):
            for plusargs in bench["plusargs"]:
                name = bench["top"] + "." + ",".join(part.lstrip("+") for part in plusargs.split()
                                                     if not part.startswith("+period_ns"))
                work.append((binary, name, plusargs))
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda item: simulate(item[0], item[1], item[2], out_dir), work))
    except AuditError as error:
        print(f"unit-gate-audit: FAIL: {error}")
        return 1

    # Verdict
    total = Counter()
    for result in results:
        print(f"unit-gate-audit: {result['verdict']:<9} {len(result['audits']):6d} AUDIT lines "
              f"{result['seconds']:6.1f} s  {result['name']}")
        for line in result["audits"]:
            total[re.sub(r" at the clk edge before \d+ .*", "", line)] += 1
    for line, count in total.most_common(20):
        print(f"unit-gate-audit: {count:6d} x {line}")
    bad = [result for result in results if result["verdict"] != "passed"]
    for result in bad:
        print(f"unit-gate-audit: {result['name']} {result['verdict']}, see {result['log']}")
    print(f"unit-gate-audit: {len(results)} runs, {len(bad)} not passed, {sum(total.values())} AUDIT lines, "
          f"{time.monotonic() - started:.0f} s")
    if bad or total:
        print("unit-gate-audit: FAIL")
        return 1
    print("unit-gate-audit: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
