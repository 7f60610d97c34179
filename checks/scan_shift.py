import argparse
import glob
import os
import re
import sys

CHAINS = 16
FLAVOURS = ("L", "SL")


# CELL MODELS
# The kit ships behavioural models for the regular threshold only; the other flavours have
# the same function, so their models are the same text under their own names.
def write_cells(args):
    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v")))
    if not sources:
        sys.exit(f"scan-shift: no cell models in {args.kit}")
    os.makedirs(args.out, exist_ok=True)
    written = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        name = os.path.basename(source)
        for flavour in ("R",) + FLAVOURS:
            target = os.path.join(args.out, name.replace(".v", f"_{flavour}.v"))
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    # The list is written last, so that make redoes an interrupted run.
    with open(os.path.join(args.out, "cells.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in written) + "\n")
    print(f"scan-shift: {len(written)} model files in {args.out}")


# PATTERNS
# Each chain gets its own stream, so that two chains swapped or joined are told apart:
# zeros to flush the unknown start, a walking one, alternating bits, a pseudo-random run, and
# zeros again until the last bit has left the longest chain.
def segment_length(report):
    return int(max(length for _, length in report.values()) * 1.25) + 16


def chain_stream(chain, segment):
    stream = [0] * segment
    walking = [0] * segment
    walking[8 + 13 * chain] = 1
    stream += walking
    stream += [(k + chain) % 2 for k in range(segment)]
    state = (0xACE1 ^ (chain * 0x9E37)) & 0xFFFF or 1
    for _ in range(segment):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        stream.append(bit)
    stream += [0] * segment
    return stream


def streams_for(report):
    segment = segment_length(report)
    return [chain_stream(chain, segment) for chain in range(CHAINS)], segment


def write_patterns(args):
    report = read_report(args.report)
    streams, segment = streams_for(report)
    cycles = len(streams[0])
    with open(args.out, "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")
    print(f"scan-shift: {cycles} cycles of patterns, segments of {segment}")


# FLOW REPORT
# The stitching step logs one line per chain: "Scan: chain N on CLOCK, M flops".
def read_report(path):
    report = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Scan: chain (\d+) on (\S+), (\d+) flops", line)
            if match:
                report[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(report) != list(range(CHAINS)):
        sys.exit(f"scan-shift: {path} reports chains {sorted(report)}, expected 0 to {CHAINS - 1}")
    return report


# VERDICT
def read_responses(path, cycles):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        sys.exit(f"scan-shift: {path} holds {len(lines)} responses, expected {cycles}")
    # The bench prints scan_out[15] first.
    return [[line[CHAINS - 1 - chain] for line in lines] for chain in range(CHAINS)]


def measure(stream, response, segment):
    """Returns (length, inverted, problem) for one chain."""
    walking = stream.index(1, segment)
    known = [k for k, value in enumerate(response) if value in "01"]
    if not known:
        return None, None, "scan_out never known"
    baseline = response[known[0]]
    odd = [k for k in range(walking, 2 * segment + walking) if k < len(response) and
           response[k] in "01" and response[k] != baseline]
    if not odd:
        return None, None, "walking one never reached scan_out"
    length = odd[0] - walking
    inverted = baseline == "1"
    if length <= 0:
        return None, None, f"scan_out changed {-length} cycles before the walking one was shifted in"
    # Until the first bit arrives, scan_out shows the unknown start of the last flop.
    if known[0] != length:
        return length, inverted, f"scan_out first known at cycle {known[0]}, not at cycle {length}"
    for k in range(length, len(response)):
        expected = str(stream[k - length] ^ int(inverted))
        if response[k] != expected:
            return length, inverted, f"cycle {k}: scan_out {response[k]}, expected {expected}"
    return length, inverted, None


def verify(args):
    report = read_report(args.report)
    streams, segment = streams_for(report)
    responses = read_responses(args.responses, len(streams[0]))

    failures = []
    lengths = {}
    print(f"{'chain':>5} {'clock':>9} {'reported':>8} {'measured':>8} {'inverted':>8}  result")
    for chain in range(CHAINS):
        clock, reported = report[chain]
        length, inverted, problem = measure(streams[chain], responses[chain], segment)
        # Every scan flop has only QN, so a chain of odd length inverts.
        if problem is None and inverted != (length % 2 == 1):
            problem = f"polarity does not match {length} inverting flops"
        if problem is None and length != reported:
            problem = f"{length} flops, the flow reports {reported}"
        if problem is None:
            lengths.setdefault(clock, []).append(length)
        else:
            failures.append(f"chain {chain}: {problem}")
        print(f"{chain:>5} {clock:>9} {reported:>8} {length if length else '-':>8} "
              f"{'-' if inverted is None else ('yes' if inverted else 'no'):>8}  {problem or 'ok'}")

    for clock, values in sorted(lengths.items()):
        spread = (max(values) - min(values)) / max(values)
        print(f"scan-shift: {clock}: {len(values)} chains of {min(values)} to {max(values)} flops, "
              f"spread {100 * spread:.1f}%")
        if spread > args.spread:
            failures.append(f"{clock}: chain lengths differ by {100 * spread:.1f}%")

    for failure in failures:
        print(f"scan-shift: FAIL {failure}")
    print("SCAN-SHIFT PASS" if not failures else "SCAN-SHIFT FAIL")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--out", required=True)
    patterns = commands.add_parser("patterns")
    patterns.add_argument("--report", required=True)
    patterns.add_argument("--out", required=True)
    check = commands.add_parser("verify")
    check.add_argument("--report", required=True)
    check.add_argument("--responses", required=True)
    check.add_argument("--spread", type=float, default=0.10)
    args = parser.parse_args()
    if args.command == "cells":
        write_cells(args)
    elif args.command == "patterns":
        write_patterns(args)
    else:
        sys.exit(verify(args))


if __name__ == "__main__":
    main()
