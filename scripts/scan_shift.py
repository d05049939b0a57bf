#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

CHAINS = 28
LANES = 6
LANE_CHAINS = 4
SETTLE = 64  # cycles after the last chain is full that are compared too


def chain_lengths(table):
    """Flops of each chain in a scan table written by the layout flow."""
    lengths = collections.Counter()
    with open(table) as lines:
        next(lines)
        for line in lines:
            lengths[int(line.split("\t")[0])] += 1
    return lengths


def expected_chains(lane_table, top_table):
    """Flop count of each of the top's chains. Lane k carries top chains 4k to
    4k+3 on its own chains 0 to 3, and the top's own chains keep their index."""
    lane = chain_lengths(lane_table)
    top = chain_lengths(top_table)
    expected = {}
    for lane_index in range(LANES):
        for chain in range(LANE_CHAINS):
            expected[LANE_CHAINS * lane_index + chain] = lane[chain]
    for chain, length in top.items():
        if chain in expected:
            raise ValueError(f"top chain {chain} is also a lane chain")
        expected[chain] = length
    missing = sorted(set(range(CHAINS)) - set(expected))
    if missing:
        raise ValueError(f"no flops on chains {missing}")
    return expected


def read_trace(path):
    """Per chain, the list of inputs and of outputs, one character a cycle."""
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    with open(path) as lines:
        for line in lines:
            shifted, seen = line.split()
            for chain in range(CHAINS):
                inputs[chain].append(shifted[CHAINS - 1 - chain])
                outputs[chain].append(seen[CHAINS - 1 - chain].lower())
    return inputs, outputs


def judge(expected, inputs, outputs):
    """A fault for each chain that is broken, swapped, of the wrong length or
    of the wrong polarity."""
    faults = []
    cycles = len(inputs[0])
    for chain in range(CHAINS):
        seen = outputs[chain]
        known = [index for index, value in enumerate(seen) if value in "01"]
        if not known or any(value not in "01" for value in seen[known[0]:]):
            faults.append(f"chain {chain}: broken, its output never settles to 0 or 1")
            continue
        delay = known[0]
        source = None
        for candidate in range(CHAINS):
            stream = inputs[candidate]
            inverted = (int(seen[delay]) ^ int(stream[0])) == 1
            if all((int(seen[cycle]) ^ int(stream[cycle - delay])) == int(inverted)
                   for cycle in range(delay, cycles)):
                source = candidate
                break
        if source is None:
            faults.append(f"chain {chain}: its output follows no input")
            continue
        if source != chain:
            faults.append(f"chain {chain}: its output carries the stream of scan_in[{source}]")
            continue
        flops = delay + 1
        if flops != expected[chain]:
            faults.append(f"chain {chain}: {flops} flops, the scan table has {expected[chain]}")
        if inverted != (flops % 2 == 1):
            faults.append(f"chain {chain}: output polarity does not match {flops} inverting flops")
    return faults


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of zdec")
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--lane-table", required=True)
    parser.add_argument("--top-table", required=True)
    parser.add_argument("--work", required=True, help="folder of the file list and the trace")
    parser.add_argument("--source", action="append", default=[], help="netlist or model for the simulator")
    options = parser.parse_args()
    work = pathlib.Path(options.work)

    try:
        expected = expected_chains(options.lane_table, options.top_table)
    except (OSError, ValueError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 2

    if options.step == "prepare":
        work.mkdir(parents=True, exist_ok=True)
        cycles = max(expected.values()) + SETTLE
        lines = options.source + ["scripts/sim/scan_shift_tb.sv", f"+cycles={cycles}",
                                  f"+trace={work / 'trace.txt'}"]
        (work / "files.f").write_text("\n".join(lines) + "\n")
        (work / "trace.txt").unlink(missing_ok=True)
        print(f"scan_shift: {CHAINS} chains of up to {max(expected.values())} flops, {cycles} cycles")
        return 0

    try:
        inputs, outputs = read_trace(work / "trace.txt")
    except (OSError, ValueError) as error:
        print(f"scan_shift: no trace: {error}", file=sys.stderr)
        return 2
    if len(inputs[0]) < max(expected.values()) + SETTLE:
        print(f"scan_shift: the trace ends after {len(inputs[0])} cycles", file=sys.stderr)
        return 2
    faults = judge(expected, inputs, outputs)
    for fault in faults:
        print(f"scan_shift: {fault}", file=sys.stderr)
    if faults:
        print(f"scan_shift: {len(faults)} of {CHAINS} chains fail", file=sys.stderr)
        return 1
    print(f"scan_shift: all {CHAINS} chains shift, {min(expected.values())} to {max(expected.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
