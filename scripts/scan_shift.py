#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py  --  scan shift simulation through every chain
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.v"
CHAINS = 9
THREADS = 3
SIMULATION_SECONDS = 3600

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
BUFFER_CELL = re.compile(r"__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
SCAN_FLOP = re.compile(r"__s(e)?df\w+_\d+$")
SRAM_MODELS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def fail(message):
    print(f"scan_shift: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, log in {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} failed, log in {log}")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def write_netlist(database, folder):
    netlist = folder / (database.stem + ".v")
    script = folder / "write_netlist.tcl"
    script.write_text(f"set_thread_count {THREADS}\nread_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), str(script)], folder / "write_netlist.log", 600)
    return netlist


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Cells with their pin connections, and the loads and driver of each net."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    cells = {}
    loads = {}
    drivers = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
    for item in text.split(";"):
        match = statement.match(item)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            assign = re.match(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", item)
            if assign:
                target, source = net_name(assign.group(1)), net_name(assign.group(2))
                name = f"assign {target}"
                cells[name] = ("assign", {"A": source, "X": target})
                loads.setdefault(source, []).append((name, "A"))
                drivers[target] = (name, "X")
            continue
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in connection.findall(body):
            if net:
                pins[pin] = net_name(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, drivers


def is_buffer(master):
    return master == "assign" or BUFFER_CELL.search(master) is not None


def scan_targets(net, cells, loads):
    """Scan flops (by their SCD pin) and scan_out bits that a net reaches through buffers."""
    targets = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            targets.append(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SCD":
                targets.append(name)
            elif pin == "A" and is_buffer(master) and "X" in pins:
                pending.append(pins["X"])
    return targets


def scan_source(net, cells, drivers):
    """The scan flop or scan_in bit behind a net, back through buffers."""
    for _ in range(64):
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net
        if net not in drivers:
            return None
        name, pin = drivers[net]
        master, pins = cells[name]
        if pin == "Q" and SCAN_FLOP.search(master):
            return name
        if not is_buffer(master) or "A" not in pins:
            return None
        net = pins["A"]
    return None


def trace_chains(cells, loads, drivers):
    """Each chain's flops from scan_in to scan_out, and the problems found on the way."""
    chains = []
    for index in range(CHAINS):
        flops = []
        problem = ""
        net = f"scan_in[{index}]"
        while True:
            targets = scan_targets(net, cells, loads)
            if len(targets) != 1:
                problem = f"{len(targets)} scan loads after {flops[-1] if flops else net}"
                break
            target = targets[0]
            if target.startswith("scan_out["):
                if target != f"scan_out[{index}]":
                    problem = f"ends at {target}"
                break
            if target in flops:
                problem = f"reaches {target} again"
                break
            flops.append(target)
            net = cells[target][1].get("Q", "")
        # A broken chain is also followed back from its scan_out port, so that
        # the simulation still covers its full length and shows where bits stop.
        tail = []
        if problem:
            net = f"scan_out[{index}]"
            while True:
                source = scan_source(net, cells, drivers)
                if source is None or source.startswith("scan_in[") or source in flops or source in tail:
                    break
                tail.insert(0, source)
                net = cells[source][1].get("SCD", "")
        chains.append({"flops": flops + tail, "problem": problem})
    return chains


# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------
# Icarus rejects the kit's SRAM models as shipped, because the memory array
# is used above its declaration. Run-time copies get the declaration moved
# under the parameters, and their read messages turned off.
def sram_models(folder):
    source = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "verilog"
    copies = []
    for name in SRAM_MODELS:
        original = source / f"{name}.v"
        if not original.exists():
            fail(f"no SRAM model {original}")
        copy = folder / f"{name}.v"
        text = original.read_text()
        declaration = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if not declaration:
            fail(f"memory declaration not found in {original}")
        text = text.replace(declaration.group(0), "")
        text = re.sub(r"(parameter RAM_DEPTH = [^;]+;\n)", r"\1" + declaration.group(0), text, count=1)
        text = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        copy.write_text(text)
        copies.append(copy)
    return copies


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist.")
    parser.add_argument("design", nargs="?", default="build/katowice_cal/8_stitch.odb",
                        help="database (.odb) or netlist (.v)")
    parser.add_argument("--out", default="build/scan", help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    design = ROOT / args.design
    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    if not design.exists():
        fail(f"no design {design}")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    cell_models = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"

    netlist = write_netlist(design, folder) if design.suffix == ".odb" else design
    cells, loads, drivers = read_netlist(netlist)
    chains = trace_chains(cells, loads, drivers)
    scan_flops = {name for name, (master, pins) in cells.items() if SCAN_FLOP.search(master)}
    on_chain = set()
    for chain in chains:
        on_chain.update(chain["flops"])
    off_chain = sorted(scan_flops - on_chain)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"Netlist {netlist}")
    print(f"  scan flops {len(scan_flops)}, on chains {len(on_chain)}, chain lengths {' '.join(map(str, lengths))}")
    for index, chain in enumerate(chains):
        if chain["problem"]:
            print(f"  chain {index} is broken: {chain['problem']}")
    if min(lengths) == 0:
        fail("a chain has no flops, so the netlist is not stitched")

    models = sram_models(folder)
    binary = folder / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", str(binary),
         str(BENCH), str(netlist), str(cell_models / "primitives.v"), str(cell_models / "sky130_fd_sc_hd.v"),
         *map(str, models)], folder / "compile.log", 1800)

    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)] + [f"+seed={args.seed}"]
    log = folder / "simulate.log"
    run(["vvp", "-n", str(binary), *plusargs], log, SIMULATION_SECONDS)

    # Chain results, with the structure found by the trace
    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"chain (\d+) .*(PASS|FAIL)$", line)
        if match:
            results[int(match.group(1))] = match.group(2) == "PASS"
        if line.startswith(("chain ", "  mismatch", "shift ")):
            print(line)
    passed = failed = 0
    for index in range(CHAINS):
        ok = results.get(index, False) and not chains[index]["problem"]
        if index not in results:
            print(f"chain {index} has no result in {log}")
        passed += ok
        failed += not ok
    print(f"scan flops on no chain {len(off_chain)}" + (f", first {off_chain[0]}" if off_chain else ""))
    passed += not off_chain
    failed += bool(off_chain)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
