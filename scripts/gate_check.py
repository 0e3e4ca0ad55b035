#!/usr/bin/env python3
"""Gate-level scan shift and reset checks"""

import argparse
import glob
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 64
HARNESS = {"scan-shift": "scan_shift_tb", "reset-x": "reset_x_tb"}


class CheckError(Exception):
    pass


def command_from(variable):
    command = os.environ.get(variable, "").strip()
    if not command:
        raise CheckError(f"{variable} is not set; run the check through make")
    words = [word for word in shlex.split(command) if not re.match(r"\w+=", word)]
    program = os.path.expandvars(words[0]) if words else ""
    if shutil.which(program) is None and not os.path.isfile(program):
        raise CheckError(f"{program} from {variable} is not installed")
    return command


def run(command, log_path, timeout, extra_env):
    environment = dict(os.environ, **extra_env)
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"time-out after {timeout} s, see {log_path}")
    return status, time.monotonic() - start


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"no {what} at {path}")


# Netlist
def write_netlist(database, netlist, work, timeout):
    require_file(database, "layout database")
    print(f"writing the netlist of {database}", flush=True)
    command = command_from("GATE_NETLIST_COMMAND")
    status, seconds = run(command, os.path.join(work, "netlist.log"), timeout,
                          {"GATE_DATABASE_FILE": database, "GATE_NETLIST_FILE": netlist})
    if status != 0 or not os.path.isfile(netlist):
        raise CheckError(f"the router could not write the netlist (exit {status}), see {work}/netlist.log")
    print(f"  written in {seconds:.1f} s", flush=True)


def module_names(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def prepare_netlist(layout, netlist, models):
    require_file(layout, "netlist")
    with open(layout) as handle:
        text = handle.read()

    # Map the LVT and SLVT cells onto the RVT models, which are the only ones the kit has. Function and pins are
    # the same in every threshold flavour.
    text = re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text)
    with open(netlist, "w") as handle:
        handle.write(text)

    # Check that every cell has a model
    known = module_names(models)
    masters = {}
    for master in re.findall(r"^ (\w+) \S+ +\(", text, re.M):
        masters[master] = masters.get(master, 0) + 1
    missing = sorted(set(masters) - known)
    if missing:
        raise CheckError(f"no model for {len(missing)} cell types: {' '.join(missing[:10])}")
    print(f"  {sum(masters.values())} cells of {len(masters)} types, all with models", flush=True)
    return text


def model_files():
    cells = os.environ.get("GATE_CELL_MODELS", "").split()
    if not cells:
        raise CheckError("GATE_CELL_MODELS names no cell models; run the check through make")
    for path in cells:
        require_file(path, "cell model")
    macros = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    if not macros:
        raise CheckError(f"no macro models in {ROOT}/models")
    return cells + macros


# Chains
def read_chains(path):
    require_file(path, "chain file")
    chains = []
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) clock (\w+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]", line)
            if header:
                number, clock, length, scan_in, scan_out = header.groups()
                if not int(number) == int(scan_in) == int(scan_out) == len(chains):
                    raise CheckError(f"chain file {path}: chain {number} is out of order or crosses ports")
                chains.append({"number": int(number), "clock": clock, "length": int(length), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise CheckError(f"chain file {path}: cannot read '{line.strip()}'")
    if len(chains) != CHAINS:
        raise CheckError(f"chain file {path} lists {len(chains)} chains, not {CHAINS}")
    for chain in chains:
        if chain["clock"] not in ("core_clk", "ring_clk"):
            raise CheckError(f"chain {chain['number']} is clocked by {chain['clock']}")
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {chain['number']} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def match_chains(chains, text):
    scan_flops = set(name.lstrip("\\") for name in re.findall(r"^ SDFHx\d_ASAP7_75t_R (\S+) +\(", text, re.M))

    # Spare flops stand off the chains with scan enable held at 0 by their group's tie cell
    spares = {name for name in scan_flops if re.fullmatch(r"spare_r\d+_c\d+_flop", name)}
    for name in spares:
        enable = re.search(rf"^ SDFHx\d_ASAP7_75t_R {name} \([^;]*?\.SE\((\S+?)\)", text, re.M)
        tie = f"{name[:-len('_flop')]}_zero"
        if not enable or enable.group(1) != tie or not re.search(rf"^ TIELOx\d_ASAP7_75t_R \S+ \(\.L\({tie}\)\)", text, re.M):
            raise CheckError(f"spare flop {name} has scan enable on {enable.group(1) if enable else 'no net'}, not on a net of a TIELO cell")
    scan_flops -= spares
    listed = [name for chain in chains for name in chain["flops"]]
    absent = [name for name in listed if name not in scan_flops]
    if absent:
        raise CheckError(f"{len(absent)} chain flops are not in the netlist, first {absent[0]}; "
                         "the chain file belongs to another layout")
    if len(set(listed)) != len(listed):
        raise CheckError("a flop is listed on two chains")
    unlisted = len(scan_flops) - len(listed)
    if unlisted:
        raise CheckError(f"{unlisted} scan flops of the netlist are on no chain")
    print(f"  {len(listed)} scan flops, every one on exactly one chain; {len(spares)} spare flops off the chains, scan enable on their tie nets",
          flush=True)


def write_chain_table(chains, path):
    with open(path, "w") as handle:
        handle.write("// Written by gate_check.py from the chain file: bit 16 ring_clk, bits 15:0 length\n")
        for chain in chains:
            handle.write(f"{(chain['clock'] == 'ring_clk') << 16 | chain['length']:08x}\n")


# Simulation
def simulate(check, work, files, plusargs, timeout):
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = command_from("GATE_SIM_COMMAND")
    log_path = os.path.join(work, "simulation.log")
    print(f"simulating {HARNESS[check]}", flush=True)
    status, seconds = run(command, log_path, timeout, {"GATE_FILE_LIST": file_list, "GATE_TOP": HARNESS[check],
                                                        "GATE_PLUSARGS": " ".join(plusargs)})
    with open(log_path, errors="replace") as handle:
        log = handle.read()
    print(f"  simulator exit {status} after {seconds:.1f} s, log {log_path}", flush=True)
    return status, seconds, log


def judge_scan(chains, status, log):
    rows = {}
    row_pattern = (r"^chain (\d+) clock (\w+) length (\w+) expected (\d+) polarity (\w+) expected (\w+) "
                   r"unknown (\d+) (pass|FAIL)$")
    for match in re.finditer(row_pattern, log, re.M):
        rows[int(match.group(1))] = match.groups()
    summary = re.search(r"^scan shift: (\d+) chains, (\d+) pass, (\d+) fail$", log, re.M)
    if len(rows) != CHAINS or summary is None:
        raise CheckError(f"the simulation gave {len(rows)} chain results of {CHAINS} and "
                         f"{'a' if summary else 'no'} summary (exit {status})")

    print("chain  clock     length  expected  polarity  unknown  result")
    failed = []
    for chain in chains:
        number, clock, seen, expected, polarity, expected_polarity, unknown, verdict = rows[chain["number"]]
        if int(expected) != chain["length"] or clock != chain["clock"]:
            raise CheckError(f"chain {number} was simulated as {clock} {expected}, not as the chain file gives")
        print(f"{number:>5}  {clock:<8}  {seen:>6}  {expected:>8}  {polarity:<8}  {unknown:>7}  {verdict.lower()}")
        if verdict != "pass":
            failed.append(f"chain {number} length {seen} of {expected}, {polarity} ({expected_polarity} expected), "
                          f"{unknown} unknown")
    if failed or status != 0:
        detail = "; ".join(failed) if failed else f"simulator exit {status}"
        return False, f"{len(failed)} of {CHAINS} chains failed: {detail}"
    lengths = [chain["length"] for chain in chains]
    clocks = {clock: sum(chain["clock"] == clock for chain in chains) for clock in ("core_clk", "ring_clk")}
    return True, (f"{CHAINS} of {CHAINS} chains shift ({clocks['core_clk']} on core_clk, {clocks['ring_clk']} on "
                  f"ring_clk), lengths {min(lengths)} to {max(lengths)} with polarity as their parity gives")


def judge_reset(status, log):
    for line in re.findall(r"^miss at .*$", log, re.M):
        print(f"  {line}")
    summary = re.search(r"^reset x: (\d+) core cycles in reset, (\d+) after release, (\d+) ring cycles checked, "
                        r"(\d+) misses$", log, re.M)
    ready = re.search(r"^host_req_ready (rose (\d+) cycles after the release|stayed low .*)$", log, re.M)
    scan = re.search(r"^scan_out unknown on (\d+) of 64 outputs", log, re.M)
    if summary is None or ready is None or scan is None:
        raise CheckError(f"the simulation gave no complete summary (exit {status})")
    in_reset, after, ring, misses = (int(value) for value in summary.groups())
    print(f"  host_req_ready {ready.group(1)}")
    print(f"  scan_out unknown on {scan.group(1)} of 64 outputs in functional mode (not checked)")
    figures = f"{in_reset} core cycles in reset, {after} after release and {ring} ring cycles checked"
    if misses or status != 0:
        return False, f"{misses} unknown or wrong control outputs in {figures} (simulator exit {status})"
    return True, f"no unknown control output in {figures}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(HARNESS))
    parser.add_argument("--work", required=True, help="folder for the netlist, the file list and the logs")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", help="layout database to write the netlist from")
    source.add_argument("--netlist", help="netlist as the router writes it, in place of --database")
    parser.add_argument("--chains", help="chain file of the layout, for scan-shift")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        timeout = int(os.environ.get("GATE_TIMEOUT", "600"))
        os.makedirs(arguments.work, exist_ok=True)
        work = os.path.abspath(arguments.work)
        layout = os.path.abspath(arguments.netlist) if arguments.netlist else os.path.join(work, "layout.v")
        if arguments.database:
            write_netlist(os.path.abspath(arguments.database), layout, work, timeout)

        print(f"preparing {layout}", flush=True)
        models = model_files()
        netlist = os.path.join(work, "netlist.v")
        text = prepare_netlist(layout, netlist, models)
        files = models + [netlist, os.path.join(ROOT, "tb", HARNESS[arguments.check] + ".sv")]

        plusargs = []
        if arguments.check == "scan-shift":
            if not arguments.chains:
                raise CheckError("scan-shift needs --chains")
            chains = read_chains(arguments.chains)
            match_chains(chains, text)
            table = os.path.join(work, "chains.mem")
            write_chain_table(chains, table)
            plusargs.append(f"+chains={table}")
        del text

        status, seconds, log = simulate(arguments.check, work, files, plusargs, timeout)
        if arguments.check == "scan-shift":
            passed, figures = judge_scan(chains, status, log)
        else:
            passed, figures = judge_reset(status, log)
    except CheckError as error:
        print(f"FAIL {arguments.check}: {error}")
        return 1

    total = time.monotonic() - start
    print(f"{'PASS' if passed else 'FAIL'} {arguments.check}: {figures}; simulated in {seconds:.1f} s, "
          f"{total:.1f} s in all")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
