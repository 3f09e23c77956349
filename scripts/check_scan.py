"""Scan shift simulation through every chain of the netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
BENCH = os.path.join(ROOT, "tests/scan_shift_tb.sv")
CHAINS = 8
SPREAD = 0.10
MARGIN = 64
TIME_LIMIT = 1800

# Bits shifted after the random part of each chain's pattern
WALKING_ONE = [0] * 16 + [1] + [0] * 16
ALTERNATING = [0, 1] * 32
RANDOM_BITS = 256

# Delay every flip-flop output by 10 ps, so that all flops sample before
# any output moves. The clock gates and clock buffers have no delay, and a
# flop behind them would otherwise see its neighbour's new value.
OUTPUT_DELAY = "#0.01"

STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"check_scan: FAIL {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as handle:
            text = handle.read()
        body = text[text.find(");") + 2:text.rfind("endmodule")]
        self.cells = {}
        self.loads = {}
        self.alias = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.alias[match.group(2).strip()] = match.group(1).strip()
                continue
            match = STATEMENT.match(statement)
            if not match:
                fail(f"cannot read netlist statement: {statement[:120]}")
            master, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def masters(self):
        return sorted({master for master, _ in self.cells.values()})

    def following(self, net, inversions, seen):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        stops = []
        for name, pin in self.loads.get(net, []):
            master, pins = self.cells[name]
            if pin == "SI":
                stops.append(("flop", name, inversions))
            elif pin == "A" and re.match(r"^(BUF|HB|INV|AND2)", master) and name not in seen:
                seen.add(name)
                inverting = 1 if master.startswith("INV") else 0
                stops += self.following(pins.get("Y", ""), inversions + inverting, seen)
        port = self.alias.get(net, net)
        if port.startswith("scan_out["):
            stops.append(("port", port, inversions))
        return stops


def trace(netlist):
    scan = {name for name, (master, pins) in netlist.cells.items() if "SI" in pins}
    visited = set()
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        end = "nothing"
        while True:
            stops = netlist.following(net, 0, set())
            flops = [stop for stop in stops if stop[0] == "flop" and stop[1] not in visited]
            ports = [stop for stop in stops if stop[0] == "port"]
            if len(flops) > 1:
                end = f"a fork after {length} flip-flops"
                break
            if flops:
                _, name, inverted = flops[0]
                visited.add(name)
                length += 1
                inversions += inverted + 1
                net = netlist.cells[name][1].get("QN")
                if net is None:
                    end = f"{name} without a QN net"
                    break
                continue
            if ports:
                end = ports[0][1]
                inversions += ports[0][2]
            break
        chains.append({"length": length, "inverted": inversions % 2, "end": end})
        print(f"check_scan: chain {chain} traced: {length} flip-flops, scan_in[{chain}] to {end}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
    return chains, len(scan), len(scan - visited)


def kit_blocks():
    """Modules and primitives of the kit's behavioural models, by name."""
    modules = {}
    primitives = {}
    names = sorted(name for name in os.listdir(KIT) if name.endswith(".v") and name != "dff.v")
    if not names:
        fail(f"no cell models in {KIT}")
    for file_name in names:
        with open(os.path.join(KIT, file_name)) as handle:
            text = handle.read()
        for kind, table in (("module", modules), ("primitive", primitives)):
            for match in re.finditer(rf"^{kind}\s+(\w+)\b.*?^end{kind}\b", text, re.M | re.S):
                table.setdefault(match.group(1), match.group(0))
    return modules, primitives


def write_cells(masters, path):
    """Models of the used cells: each threshold flavour from the kit's RVT model."""
    modules, primitives = kit_blocks()
    sequential = 0
    lines = ["`timescale 1ns/10ps", ""]
    lines += [primitives[name] + "\n" for name in sorted(primitives)]
    for master in masters:
        if master.startswith("fakeram"):
            continue
        model = FLAVOUR.sub("_ASAP7_75t_R", master)
        if model not in modules:
            fail(f"no kit model for {master}")
        text = re.sub(rf"\b{model}\b", master, modules[model])
        if re.match(r"^(SDF|DFF)", master):
            text, count = re.subn(r"^(\s*buf)\s*\((QN?),", rf"\1 {OUTPUT_DELAY} (\2,", text, flags=re.M)
            if count != 1:
                fail(f"cannot delay the output of {master}")
            sequential += 1
        lines.append(text + "\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"check_scan: wrote {len(masters)} cell models ({sequential} sequential) to {path}")


def patterns(chains, cycles):
    """Each chain's bits: its own random part, a walking one, alternating bits, then zeros."""
    bits = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        shifted = [generator.randint(0, 1) for _ in range(RANDOM_BITS)] + WALKING_ONE + ALTERNATING
        bits.append(shifted + [0] * (cycles - len(shifted)))
    return bits


def latency(sent, seen):
    """Edges from scan_in to scan_out and the polarity, found from the recorded bits."""
    cycles = len(sent)
    for delay in range(cycles - len(WALKING_ONE) - len(ALTERNATING) - RANDOM_BITS):
        for inverted in (0, 1):
            if all(seen[t] == str(sent[t - delay] ^ inverted) for t in range(delay, cycles)):
                return delay + 1, inverted
    return None, None


def run(command, log, seconds, show=""):
    """Run a tool, keep its output in the log and echo lines that start with show."""
    shown = " ".join(os.path.relpath(part, ROOT) if part.startswith(ROOT) else part for part in command)
    print(f"check_scan: {shown[:400]}", flush=True)
    deadline = time.time() + seconds
    output = []
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    with open(log, "a") as handle:
        for line in process.stdout:
            handle.write(line)
            output.append(line)
            if show and line.startswith(show):
                print(line, end="", flush=True)
            if time.time() > deadline:
                process.kill()
                fail(f"{command[0]} ran past {seconds} s")
    process.wait()
    return process.returncode, "".join(output)


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written from the placed or routed database")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # Trace the chains through the netlist
    print(f"check_scan: netlist {args.netlist}")
    netlist = Netlist(args.netlist)
    chains, scan_count, unchained = trace(netlist)
    print(f"check_scan: {len(netlist.cells)} instances, {scan_count} scan flip-flops, {unchained} on no chain, "
          f"read in {time.time() - start:.1f} s")
    failures = []
    if unchained:
        failures.append(f"{unchained} scan flip-flops on no chain")
    for chain, traced in enumerate(chains):
        if traced["end"] != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends at {traced['end']}")
    lengths = [traced["length"] for traced in chains]
    if min(lengths) == 0:
        failures.append("an empty chain")
    elif max(lengths) / min(lengths) - 1 > SPREAD:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {100 * SPREAD:.0f}%")

    # Build the models and the patterns
    cells = os.path.join(args.out, "cells.v")
    write_cells(netlist.masters(), cells)
    macros = sorted(os.path.join(ROOT, "rtl/models", name) for name in os.listdir(os.path.join(ROOT, "rtl/models"))
                    if name.startswith("fakeram"))
    cycles = max(lengths) + RANDOM_BITS + len(WALKING_ONE) + len(ALTERNATING) + MARGIN
    sent = patterns(chains, cycles)
    pattern_file = os.path.join(args.out, "patterns.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # Compile and shift
    log = os.path.join(args.out, "scan_shift.log")
    open(log, "w").close()
    image = os.path.join(args.out, "scan_shift.vvp")
    status, output = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", cells, *macros,
                          os.path.abspath(args.netlist), BENCH], log, TIME_LIMIT)
    if status != 0:
        print("\n".join(output.splitlines()[:20]))
        fail(f"iverilog stopped with status {status}, log {log}")
    print(f"check_scan: compiled at {time.time() - start:.1f} s")
    output_file = os.path.join(args.out, "scan_out.txt")
    if os.path.exists(output_file):
        os.remove(output_file)
    status, _ = run(["vvp", "-n", image, f"+patterns={pattern_file}", f"+outputs={output_file}", f"+cycles={cycles}"],
                    log, TIME_LIMIT, show="scan_shift:")
    print(f"check_scan: simulated at {time.time() - start:.1f} s")
    if status != 0 or not os.path.isfile(output_file):
        fail(f"vvp status {status}, log {log}")
    with open(output_file) as handle:
        recorded = [line.strip() for line in handle if line.strip()]
    if len(recorded) != cycles or any(len(line) != CHAINS for line in recorded):
        fail(f"{output_file} holds {len(recorded)} of {cycles} cycles")

    # Compare each chain's output with its own pattern
    for chain, traced in enumerate(chains):
        seen = [line[CHAINS - 1 - chain] for line in recorded]
        edges, inverted = latency(sent[chain], seen)
        expected = "inverted" if traced["inverted"] else "true"
        if edges is None:
            unknown = sum(1 for bit in seen[traced["length"]:] if bit not in "01")
            failures.append(f"chain {chain} shows no shifted pattern")
            print(f"check_scan: chain {chain}: length {traced['length']}, no latency found "
                  f"({unknown} unknown bits after {traced['length']} cycles), FAIL")

            # Name the chain whose bits arrive here instead
            for other in range(CHAINS):
                other_edges, other_inverted = latency(sent[other], seen) if other != chain else (None, None)
                if other_edges is not None:
                    print(f"check_scan: scan_out[{chain}] carries the bits of scan_in[{other}] after {other_edges} cycles")
            continue
        passed = edges == traced["length"] and inverted == traced["inverted"]
        if not passed:
            failures.append(f"chain {chain} shifts in {edges} cycles {'inverted' if inverted else 'true'}")
        print(f"check_scan: chain {chain}: length {traced['length']}, latency {edges} cycles, "
              f"{'inverted' if inverted else 'true'} against {expected}, {'PASS' if passed else 'FAIL'}")

    print(f"check_scan: finished in {time.time() - start:.1f} s, log {log}")
    if failures:
        fail("; ".join(failures))
    print(f"check_scan: PASS, {sum(lengths)} flip-flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}")


main()
