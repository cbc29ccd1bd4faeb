#!/usr/bin/env python3
# Scan shift simulation of a pchd netlist

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdfrb")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]']+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign"}
ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)]


def net_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS or not cell.startswith("sg13g2_"):
                continue
            name = net_name(name)
            self.cells[name] = cell
            for pin, net in PIN.findall(body):
                net = net_name(net)
                self.pins[name][pin] = net
                self.loads[net].append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.aliases[net_name(source)].append(net_name(target))

    # Follow a net through buffers, inverters and assignments to the pins and ports it feeds
    def reach(self, net, inverted, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [(net, None, None, inverted)]
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if pin == "A" and BUFFER.match(cell) and "X" in self.pins[name]:
                found += self.reach(self.pins[name]["X"], inverted, seen)
            elif pin == "A" and INVERTER.match(cell) and "Y" in self.pins[name]:
                found += self.reach(self.pins[name]["Y"], not inverted, seen)
            else:
                found.append((net, name, pin, inverted))
        for target in self.aliases.get(net, []):
            found += self.reach(target, inverted, seen)
        return found

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]

    # Walk chain i from scan_in[i] through its input gate and the flops' SCD and Q pins
    def walk(self, chain):
        port_out = f"scan_out[{chain}]"
        gate = f"scan_in_gate_{chain}"
        flops = []
        entry = [hit for hit in self.reach(f"scan_in[{chain}]", False) if hit[1:3] == (gate, "A")]
        if not entry:
            return flops, False, f"scan_in[{chain}] does not reach {gate}"
        inverted = entry[0][3]
        net = self.pins[gate].get("X")
        while net is not None:
            hits = self.reach(net, inverted)
            scan_pins = [hit for hit in hits if hit[2] == "SCD"]
            if len(scan_pins) > 1:
                return flops, inverted, f"net {net} feeds {len(scan_pins)} scan inputs"
            if not scan_pins:
                ends = [hit for hit in hits if hit[0] == port_out and hit[1] is None]
                if not ends:
                    last = flops[-1] if flops else gate
                    return flops, inverted, f"chain stops at {last}, which reaches neither a scan input nor {port_out}"
                return flops, ends[0][3], None
            _, flop, _, inverted = scan_pins[0]
            if flop in flops:
                return flops, inverted, f"chain loops at {flop}"
            if not SCAN_FLOP.match(self.cells[flop]):
                return flops, inverted, f"{flop} is a {self.cells[flop]}, not a scan flop"
            flops.append(flop)
            net = self.pins[flop].get("Q")
        return flops, inverted, f"{flops[-1]} has no Q connection"


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def tail(path, count=15):
    print("\n".join(Path(path).read_text().splitlines()[-count:]))


def verdict(path, figures, faults):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(figures) + "\n")
    if faults:
        print(f"scan_shift: FAIL ({'; '.join(faults)})")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default="build/flow/place.v")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--figures", default="build/checks/scan_shift.txt")
    args = parser.parse_args()
    os.chdir(ROOT)
    figures = []
    faults = []

    # Walk the chains
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        print(f"scan_shift: no netlist {netlist_path}")
        print("scan_shift: FAIL")
        return 1
    netlist = Netlist(netlist_path)
    scan_flops = netlist.scan_flops()
    print(f"scan_shift: {netlist_path} has {len(netlist.cells)} cells and {len(scan_flops)} scan flops")
    lengths = []
    inversions = []
    on_chains = []
    for chain in range(CHAINS):
        flops, inverted, fault = netlist.walk(chain)
        on_chains += flops
        lengths.append(len(flops))
        inversions.append(int(inverted))
        if fault:
            faults.append(f"chain {chain}: {fault}")
            print(f"scan_shift: chain {chain} broken after {len(flops)} flops: {fault}")
        else:
            print(f"scan_shift: chain {chain} has {len(flops)} flops{', inverted' if inverted else ''}")
        figures.append(f"scan_chain_{chain}_length {len(flops)}")
    missing = set(scan_flops) - set(on_chains)

    # List the unused spare flops, which stay off the chains with clock, data and scan data tied low
    tied = {netlist.pins[name].get("L_LO") for name, cell in netlist.cells.items() if cell.startswith("sg13g2_tielo")}
    spares = sorted(name for name in missing if name.startswith("spare_")
                    and all(netlist.pins[name].get(pin) in tied for pin in ("CLK", "D", "SCD")))
    for name in spares:
        print(f"scan_shift: {name} is an unused spare flop, off the chains because its clock, data and scan data are tied low")
        figures.append(f"unused_spare_flop {name}")
    missing -= set(spares)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain")
        print(f"scan_shift: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    figures += [f"scan_chains {CHAINS}", f"scan_flops {len(scan_flops)}", f"unused_spare_flops {len(spares)}",
                f"scan_flops_off_chain {len(missing)}"]

    # Model the cells from the Liberty
    cell_models = Path("build/cells/sg13g2_stdcell.v")
    if subprocess.run(["sh", "scripts/cell_models.sh"]).returncode != 0:
        return verdict(args.figures, figures, faults + ["no cell models"])

    # Build the bench, unless these sources were built before
    sources = [Path("tests/scan/pchd_scan_tb.sv"), Path("tests/scan/sg13g2_slgcp_1.sv"), cell_models, netlist_path]
    simulator = os.environ.get("SIM_VERILATE", "verilator").split()
    digest = hashlib.sha256(b"".join(path.read_bytes() for path in sources) + " ".join(simulator).encode()).hexdigest()[:12]
    work = Path("build/scan") / f"{netlist_path.stem}_{digest}"
    binary = work / "obj" / "pchd_scan_tb"
    if not binary.is_file():
        print(f"scan_shift: building in {work}")
        work.mkdir(parents=True, exist_ok=True)
        command = simulator + ["--binary", "--timing", "-j", "4", "--top-module", "pchd_scan_tb",
                               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                               "--x-initial", "unique", "--x-assign", "unique",
                               "-Mdir", str(work / "obj"), "-o", "pchd_scan_tb"] + [str(path) for path in sources + SRAM_MODELS]
        if run(command, work / "build.log") != 0:
            tail(work / "build.log")
            return verdict(args.figures, figures, faults + ["the bench does not build on this netlist"])

    # Shift through all chains at once
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+invert{chain}={inversions[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    log = work / "run.log"
    print(f"scan_shift: running, log in {log}")
    status = run([str(binary)] + plusargs, log)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("scan:") or line.startswith("SCAN"):
            print(line)
    mismatches = sum(int(count) for count in re.findall(r"mismatches (\d+)", text))
    figures.append(f"scan_shift_mismatches {mismatches}")
    if status != 0 or "SCAN PASS" not in text.splitlines():
        faults.append("shift simulation failed")

    # Record the figures and the verdict
    if verdict(args.figures, figures, faults) != 0:
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains of {' '.join(map(str, lengths))} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
