#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import glob
import json
import os
import random
import re
import sys

MARGIN = 64
PATTERN_SEED = 1


def fail(text):
    print(f"scan_shift: {text}")
    print("scan_shift: FAIL")
    return 1


# Read each chain's length from the stitch's flow notes
def stitch_record(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if "scan stitch:" not in line:
                continue

            # Equal columns: lengths follow from the total, as the stitch cuts them
            even = re.search(r"scan stitch: (\d+) flops in (\d+) chains of (\d+) to (\d+)", line)
            listed = re.search(r"scan stitch: (\d+) (\S+) flops in chains ([\d ]+) of ([\d, ]+)$", line.strip())
            if even:
                total, chains, shortest, longest = map(int, even.groups())
                for chain in range(chains):
                    lengths[chain] = (chain + 1) * total // chains - chain * total // chains
                if min(lengths.values()) != shortest or max(lengths.values()) != longest:
                    raise ValueError(f"the lengths of {total} flops in {chains} chains don't match: {line.strip()}")
            elif listed:
                total = int(listed.group(1))
                chains = [int(chain) for chain in listed.group(3).split()]
                counts = [int(count) for count in listed.group(4).split(",")]
                if len(chains) != len(counts) or sum(counts) != total:
                    raise ValueError(f"unparsed stitch note: {line.strip()}")
                for chain, count in zip(chains, counts):
                    if chain in lengths:
                        raise ValueError(f"chain {chain} is stitched twice")
                    lengths[chain] = count
            else:
                raise ValueError(f"unparsed stitch note: {line.strip()}")
    return lengths


def stage_number(path):
    match = re.match(r"(\d+)_", os.path.basename(path))
    return int(match.group(1)) if match else None


# Find the newest netlist of the stitch's stage or a later one, written after the stitch
def latest_netlist(build, stitch_stage):
    stitched = os.path.join(build, stitch_stage + ".v")
    if not os.path.isfile(stitched):
        return None
    first = stage_number(stitch_stage)
    candidates = [path for path in glob.glob(os.path.join(build, "[0-9]*_*.v")) if stage_number(path) >= first]
    candidates += glob.glob(os.path.join(build, "final.v"))
    fresh = [path for path in candidates if os.path.getmtime(path) >= os.path.getmtime(stitched)]
    for path in sorted(set(candidates) - set(fresh)):
        print(f"scan_shift: {path} is older than the stitch, left out")
    return max(fresh, key=os.path.getmtime)


# Read the name and ports of a netlist's first module
def module_ports(text):
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        return None, []
    end = text.find("endmodule", header.end())
    body = text[header.end():end if end >= 0 else len(text)]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports.append((name.strip(), direction, width))
    return header.group(1), ports


def write_stub(source, path):
    with open(source) as handle:
        name, ports = module_ports(handle.read())
    if not ports:
        raise ValueError(f"no ports read from {source}")
    with open(path, "w") as handle:
        handle.write(f"// Empty {name}, so only the level's own chains are shifted\n")
        handle.write(f"module {name} ({', '.join(port for port, _, _ in ports)});\n")
        for port, direction, width in ports:
            vector = f" [{width - 1}:0]" if width > 1 else ""
            handle.write(f"  {direction}{vector} {port};\n")
        handle.write("endmodule\n")
    return name


def write_bench(path, top, ports, clocks, scan_enable, scan_in, scan_out, width, cycles, pattern_file):
    connections = []
    for port, direction, port_width in ports:
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port == scan_enable:
            connections.append(f"    .{port}(1'b1)")
        elif port == scan_in:
            connections.append(f"    .{port}(scan_data)")
        elif port == scan_out:
            connections.append(f"    .{port}(scan_result)")
        elif direction == "input":
            connections.append(f"    .{port}({port_width}'d0)")
    lines = [
        "// Scan shift bench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_bench;",
        "  reg clock;",
        f"  reg [{width - 1}:0] scan_data;",
        f"  wire [{width - 1}:0] scan_result;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Sample, then set the next bit, then clock it in",
        "  initial begin",
        "    clock = 1'b0;",
        f"    scan_data = {width}'d0;",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1 $display(\"out %0d %b\", cycle, scan_result);",
        "      scan_data = pattern[cycle];",
        "      #4 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        f"    #1 $display(\"out %0d %b\", {cycles}, scan_result);",
        "    $display(\"done\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Read the stitch's record of chain lengths
    if not os.path.isfile(args.record):
        return fail(f"the stitch record {args.record} is missing")
    try:
        lengths = stitch_record(args.record)
    except ValueError as error:
        return fail(f"{args.record}: {error}")
    if not lengths:
        return fail(f"no scan stitch note in {args.record}")
    print(f"scan_shift: {args.record}: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops")
    if args.chains and len(lengths) != args.chains:
        return fail(f"{len(lengths)} chains in the record, the specification's {args.chains}")

    # Take the newest stitched netlist, or the one given
    netlist = args.netlist or latest_netlist(args.build, args.stitch_stage)
    if not netlist or not os.path.isfile(netlist):
        return fail(f"no stitched netlist of {args.build} (given: {args.netlist})")
    print(f"scan_shift: netlist {netlist}")
    with open(netlist) as handle:
        text = handle.read()
    top, ports = module_ports(text)
    if not ports:
        return fail(f"no module ports read from {netlist}")
    widths = {port: width for port, _, width in ports}
    for port in [args.scan_enable, args.scan_in, args.scan_out] + args.clock:
        if port not in widths:
            return fail(f"{top} has no port {port}")
    width = widths[args.scan_in]
    if widths[args.scan_out] != width or max(lengths) >= width:
        return fail(f"{args.scan_in} and {args.scan_out} don't cover chains 0 to {max(lengths)}")

    # Rename LVT and SLVT cells to RVT, the only flavour the kit has models for; the functions are the same
    renamed = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    with open(os.path.join(out, "netlist.v"), "w") as handle:
        handle.write(renamed)
    sources = [os.path.join(out, "netlist.v")]
    if args.stub_from:
        if not os.path.isfile(args.stub_from):
            return fail(f"{args.stub_from} is missing")
        name = write_stub(args.stub_from, os.path.join(out, "stub.v"))
        sources.append(os.path.join(out, "stub.v"))
        print(f"scan_shift: {name} taken as an empty module")

    # Random bits for the margin, then the last row held. Only bits that leave a chain within the run are compared,
    # and a quiet tail keeps the netlist's logic from toggling, which takes most of the run time.
    cycles = max(lengths.values()) + args.margin
    generator = random.Random(PATTERN_SEED)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(args.margin)]
    pattern += [pattern[-1]] * (cycles - args.margin)
    with open(os.path.join(out, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    write_bench(os.path.join(out, "bench.v"), top, ports, args.clock, args.scan_enable, args.scan_in,
                args.scan_out, width, cycles, os.path.join(out, "pattern.mem"))
    sources.append(os.path.join(out, "bench.v"))

    with open(os.path.join(out, "files.f"), "w") as handle:
        for path in args.model + sources:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(out, "expected.json"), "w") as handle:
        json.dump({"netlist": netlist, "width": width, "cycles": cycles, "margin": args.margin,
                   "lengths": {str(chain): length for chain, length in lengths.items()}, "pattern": pattern}, handle)
    print(f"scan_shift: bench of {cycles} shift cycles with {args.scan_enable} high in {out}")
    return 0


# Find the smallest delay d at which every output from cycle d on repeats the input of d cycles before,
# over at least half the margin
def measure(outputs, inputs, cycles, margin, polarity_of):
    for delay in range(1, cycles - margin // 2 + 1):
        if all(outputs[cycle] == inputs[cycle - delay] ^ polarity_of(delay) for cycle in range(delay, cycles + 1)):
            return delay
    return None


def judge(args):
    out = os.path.abspath(args.out)
    try:
        with open(os.path.join(out, "expected.json")) as handle:
            expected = json.load(handle)
    except (OSError, ValueError) as error:
        return fail(f"no bench record in {out} ({error})")
    if args.status != 0:
        if os.path.isfile(args.log):
            with open(args.log) as handle:
                sys.stdout.write("".join("    " + line for line in handle.readlines()[-15:]))
        return fail(f"the simulation ended with exit {args.status}, see {args.log}")

    if not os.path.isfile(args.log):
        return fail(f"{args.log} is missing")

    width = expected["width"]
    cycles = expected["cycles"]
    margin = expected["margin"]
    samples = {}
    done = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"out (\d+) ([01xz]+)$", line.strip())
            if match and len(match.group(2)) == width:
                samples[int(match.group(1))] = match.group(2)
            elif line.startswith("out "):
                return fail(f"unparsed line in {args.log}: {line.strip()}")
            elif line.strip() == "done":
                done = True
    if not done or sorted(samples) != list(range(cycles + 1)):
        return fail(f"the bench printed {len(samples)} of {cycles + 1} samples, see {args.log}")

    broken = 0
    for chain, length in sorted((int(chain), length) for chain, length in expected["lengths"].items()):
        outputs = [samples[cycle][width - 1 - chain] for cycle in range(cycles + 1)]
        values = [int(bit) if bit in "01" else None for bit in outputs]
        inputs = [row[chain] for row in expected["pattern"]]
        known = next((cycle for cycle, value in enumerate(values) if value is not None and
                      all(later is not None for later in values[cycle:])), None)

        # Each scan flop inverts, so a chain of odd length inverts the pattern
        delay = measure(values, inputs, cycles, margin, lambda d: d & 1)
        if delay == length:
            print(f"scan_shift: chain {chain:2d}: {delay} flops, as stitched, known from cycle {known}")
            continue
        broken += 1
        if delay is not None:
            print(f"scan_shift: chain {chain:2d}: {delay} flops, stitched as {length}")
        elif measure(values, inputs, cycles, margin, lambda d: 1 - (d & 1)) is not None:
            print(f"scan_shift: chain {chain:2d}: the pattern comes out with the wrong polarity, stitched as {length}")
        else:
            seen = "never known" if known is None else f"known from cycle {known}"
            print(f"scan_shift: chain {chain:2d}: broken, the pattern never comes out ({seen}), stitched as {length}")

    chains = len(expected["lengths"])
    if broken:
        return fail(f"{broken} of {chains} chains broken or of the wrong length in {expected['netlist']}")
    print(f"scan_shift: PASS, {chains} chains of {expected['netlist']} shift as stitched")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    setup = steps.add_parser("prepare")
    setup.add_argument("--build", required=True, help="the level's build folder")
    setup.add_argument("--record", required=True, help="log of the stage that stitched the chains")
    setup.add_argument("--stitch-stage", required=True, help="name of that stage's netlist, such as 2_gpl")
    setup.add_argument("--netlist", help="a netlist in place of the newest stitched one")
    setup.add_argument("--chains", type=int, default=0, help="chain count that the record must hold")
    setup.add_argument("--clock", action="append", default=[])
    setup.add_argument("--scan-enable", default="scan_en")
    setup.add_argument("--scan-in", default="scan_in")
    setup.add_argument("--scan-out", default="scan_out")
    setup.add_argument("--stub-from", help="netlist of a partition to leave empty")
    setup.add_argument("--model", action="append", default=[], help="cell and macro models")
    setup.add_argument("--margin", type=int, default=MARGIN)
    setup.add_argument("--out", required=True)

    verdict = steps.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)

    args = parser.parse_args()
    if args.step == "prepare":
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
