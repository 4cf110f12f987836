#!/usr/bin/env python3
# ============================================================================
# scan_shift.py   Scan shift simulation of the stitched netlist
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
FABRIC_CHAIN = 15
BENCH = ROOT / "tests/scan/curlew_cfe_scan_tb.sv"
OWN_MODELS = sorted((ROOT / "tests/scan").glob("ICG*.v"))
MACRO_MODELS = sorted((ROOT / "tb/models").glob("*.v"))
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class CheckFailed(Exception):
    pass


def run(command, log, timeout=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def shown(path):
    try:
        return str(Path(path).relative_to(ROOT))
    except ValueError:
        return str(path)


def require_tool(name):
    if shutil.which(name) is None:
        raise CheckFailed(f"{name} is not installed")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def write_netlist(database, work):
    require_tool("openroad")
    netlist = work / (database.stem + ".v")
    script = work / f"{database.stem}.write.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    log = work / f"{database.stem}.write.log"
    if run(["openroad", "-no_init", "-exit", "-threads", "2", str(script)], log) != 0 or not netlist.exists():
        raise CheckFailed(f"openroad could not write a netlist from {shown(database)} (see {shown(log)})")
    return netlist


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_instances(netlist):
    text = netlist.read_text()
    if not re.search(r"^\s*module\s+curlew_cfe\b", text, re.M):
        raise CheckFailed(f"{shown(netlist)} holds no module curlew_cfe")
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((master, name.lstrip("\\"), pins))
    return instances


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(chain_file):
    if not chain_file.exists():
        raise CheckFailed(f"no chain file {shown(chain_file)}")
    chains = {}
    for number, line in enumerate(chain_file.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            raise CheckFailed(f"{shown(chain_file)}:{number}: malformed line")
        chain, position, clock, inverted, instance = int(fields[0]), int(fields[1]), fields[2], int(fields[3]), fields[4]
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise CheckFailed(f"{shown(chain_file)}:{number}: chain {chain} position {position} out of order")
        entries.append((clock, inverted, instance))

    if sorted(chains) != list(range(CHAINS)):
        raise CheckFailed(f"{shown(chain_file)} describes chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    table = []
    seen = set()
    for chain in range(CHAINS):
        entries = chains[chain]
        clocks = {clock for clock, _, _ in entries}
        wanted = "hclk" if chain == FABRIC_CHAIN else "clk"
        if clocks != {wanted}:
            raise CheckFailed(f"chain {chain} is clocked by {' and '.join(sorted(clocks))}, not {wanted} alone")
        for _, _, instance in entries:
            if instance in seen:
                raise CheckFailed(f"{instance} stands in the chain file twice")
            seen.add(instance)

        # scan_out carries the last flop's QN, one inversion beyond its state
        inversion = (entries[-1][1] + 1) % 2
        table.append((len(entries), 1 if wanted == "hclk" else 0, inversion))
    return table, seen


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def module_names(path):
    return set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", Path(path).read_text(), re.M))


def write_cell_models(masters, work, stem):
    require_tool("yosys")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    library_dir = flow_home / "platforms/asap7/lib/NLDM"
    suffixes = {m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m}
    libraries = []
    for suffix in sorted(suffixes):
        if suffix not in VT_NAMES:
            raise CheckFailed(f"no Liberty flavor known for cells ending in _{suffix}")
        for group in CELL_GROUPS:
            found = sorted(glob.glob(str(library_dir / f"asap7sc7p5t_{group}_{VT_NAMES[suffix]}_TT_nldm_*.lib*")))
            if not found:
                raise CheckFailed(f"no {group} {VT_NAMES[suffix]} Liberty file in {library_dir}")
            libraries.append(found[0])

    # Yosys turns each cell's Liberty function into a model. It leaves out
    # the ICG cells, which tests/scan models by hand.
    models = work / f"{stem}.cells.v"
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    log = work / f"{stem}.cells.log"
    if run(["yosys", "-q", "-l", str(log), "-p", f"{commands}write_verilog -noattr {models}"], log.with_suffix(".out")) != 0:
        raise CheckFailed(f"yosys could not build cell models from Liberty (see {shown(log)})")
    return models


def write_physical_stubs(instances, known, work, stem):
    # Tap, filler and decap cells have no pins and no function
    stubs = work / f"{stem}.physical.v"
    pinless = {}
    for master, _, pins in instances:
        if master not in known:
            pinless[master] = pinless.get(master, True) and not pins
    missing = sorted(master for master, empty in pinless.items() if not empty)
    if missing:
        raise CheckFailed(f"no simulation model for {', '.join(missing)}")
    stubs.write_text("".join(f"module {master};\nendmodule\n" for master in sorted(pinless)))
    return stubs


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(arguments):
    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    source = Path(arguments.netlist) if arguments.netlist else None
    if source is None:
        final = ROOT / "build/curlew_cfe/6_final.v"
        source = final if final.exists() else ROOT / "build/curlew_cfe/3_place.odb"
    source = ROOT / source

    # The clock tree stage reorders the chains, so a placed database has the
    # stitch's order and every later one the tree stage's.
    if arguments.chains:
        chain_file = ROOT / arguments.chains
    elif source.name.startswith("3_place"):
        chain_file = source.parent / "scan_chains.txt"
    else:
        chain_file = source.parent / "scan_chains_cts.txt"
    if not source.exists():
        raise CheckFailed(f"no netlist or database {shown(source)}")
    for path in [BENCH, *OWN_MODELS, *MACRO_MODELS]:
        if not path.exists():
            raise CheckFailed(f"missing {path}")
    require_tool("verilator")

    netlist = write_netlist(source, work) if source.suffix == ".odb" else source
    instances = read_instances(netlist)
    table, chained = read_chains(chain_file)

    # Every scan flop that drives something must sit in a chain
    scan_flops = {name: pins for master, name, pins in instances if master.startswith("SDF")}
    absent = sorted(chained - scan_flops.keys())
    if absent:
        raise CheckFailed(f"{len(absent)} chain file entries are no scan flip-flop of the netlist, first {absent[0]}")
    outside = sorted(name for name, pins in scan_flops.items() if name not in chained and pins.get("QN"))
    if outside:
        raise CheckFailed(f"{len(outside)} scan flip-flops of the netlist are in no chain, first {outside[0]}")
    unused = len(scan_flops) - len(chained)

    masters = {master for master, _, _ in instances}
    stem = netlist.stem
    cells = write_cell_models(masters, work, stem)
    known = module_names(cells)
    for path in [*OWN_MODELS, *MACRO_MODELS]:
        known |= module_names(path)
    stubs = write_physical_stubs(instances, known, work, stem)

    chains_hex = work / f"{stem}.chains.hex"
    chains_hex.write_text("".join(f"{length:x} {clock:x} {inversion:x}\n" for length, clock, inversion in table))

    # Optimization off in the C++ compiler, because building the model
    # takes minutes and the run well under a second
    objects = work / f"obj_{stem}"
    build_log = work / f"{stem}.build.log"
    start = time.time()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "curlew_cfe_scan_tb", "-j", "2",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(objects), "-o", "scan_sim",
               str(BENCH), *map(str, OWN_MODELS), *map(str, MACRO_MODELS), str(cells), str(stubs), str(netlist)]
    if run(command, build_log) != 0:
        raise CheckFailed(f"Verilator could not build the bench (see {shown(build_log)})")
    build_seconds = time.time() - start

    run_log = work / f"{stem}.sim.log"
    start = time.time()
    status = run([str(objects / "scan_sim"), f"+chains={chains_hex}"], run_log, timeout=300)
    run_seconds = time.time() - start
    lines = run_log.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if status is None:
        raise CheckFailed(f"simulation timed out (see {shown(run_log)})")
    if len(verdicts) != 1:
        raise CheckFailed(f"simulation ended without a verdict (see {shown(run_log)})")
    if verdicts[0].startswith("SCAN PASS") and status != 0:
        raise CheckFailed(f"simulation exited with status {status} (see {shown(run_log)})")
    if verdicts[0].startswith("SCAN FAIL"):
        details = [line.split(":", 1)[1].strip() for line in lines
                   if line.startswith("SCAN   chain") and ":" in line
                   and "bits compared" not in line and "first wrong bit" not in line]
        reason = verdicts[0].split(":", 1)[1].strip()
        if details:
            reason += "; " + "; ".join(details[:4])
        raise CheckFailed(f"{reason} on {shown(netlist)} (see {shown(run_log)})")

    lengths = [length for length, _, _ in table]
    return (f"16 chains of {min(lengths)} to {max(lengths)} flip-flops ({len(chained)} in all, "
            f"{unused} unloaded spares outside) shift correctly on {shown(netlist)} "
            f"(build {build_seconds:.0f} s, run {run_seconds:.1f} s)")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?",
                        help="netlist (.v) or database (.odb); default build/curlew_cfe/6_final.v, "
                             "else build/curlew_cfe/3_place.odb")
    parser.add_argument("--chains", help="chain file; default scan_chains.txt beside a placed database, "
                                          "else scan_chains_cts.txt (the clock tree stage's order)")
    parser.add_argument("--work", default="build/scan", help="folder for the models, bench build and logs")
    arguments = parser.parse_args()
    try:
        message = check(arguments)
    except CheckFailed as failure:
        print(f"FAIL scan_shift: {failure}")
        return 1
    print(f"PASS scan_shift: {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
