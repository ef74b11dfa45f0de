#!/usr/bin/env python3
# Dumps a case's lane inputs, lane outputs and decisions for unit checks.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rawenc_model import LANES, run_case  # noqa: E402


def sample_hex(value):
    return f"{value & 0x1FFF:04x}"


def write_lane(folder, lane, slices):
    rows = open(os.path.join(folder, f"lane{lane}_rows.txt"), "w")
    rows.write("# slice plane s0..s7 (13-bit two's complement hex), in arrival order\n")
    scale = open(os.path.join(folder, f"lane{lane}_scale.txt"), "w")
    scale.write("# slice reset_epoch tag estimate scale_value candidate0..candidateE-1 (hex)\n")
    words = open(os.path.join(folder, f"lane{lane}_words.txt"), "w")
    words.write("# slice word_last word_data (hex), in word order\n")
    counts = open(os.path.join(folder, f"lane{lane}_counts.txt"), "w")
    counts.write("# slice count_bits count_estimate0..count_estimateE-1 (hex)\n")

    for number, result in slices:
        for transfer in result.transfers:
            if transfer.lane == lane:
                samples = " ".join(sample_hex(s) for s in transfer.samples)
                rows.write(f"{number} {transfer.plane} {samples}\n")
        candidates = " ".join(f"{value:03x}" for value in result.scale.candidates)
        scale.write(f"{number} {result.epoch} {result.scale.tag} {result.scale.estimate} "
                    f"{result.scale.value:03x} {candidates}\n")
        coded = result.lanes[lane]
        for position, word in enumerate(coded.words):
            words.write(f"{number} {int(position == len(coded.words) - 1)} {word:016x}\n")
        estimates = " ".join(f"{value:03x}" for value in coded.estimates)
        counts.write(f"{number} {coded.bits:03x} {estimates}\n")

    for handle in (rows, scale, words, counts):
        handle.close()


def write_top(folder, slices, abandoned):
    with open(os.path.join(folder, "top_rows.txt"), "w") as handle:
        handle.write("# slice transfer lane plane s0..s7 (13-bit two's complement hex), bus order\n")
        for number, result in slices:
            for position, transfer in enumerate(result.transfers):
                samples = " ".join(sample_hex(s) for s in transfer.samples)
                handle.write(f"{number} {position} {transfer.lane} {transfer.plane} {samples}\n")

    with open(os.path.join(folder, "top_decisions.txt"), "w") as handle:
        handle.write("# slice reset_epoch mode index scale_value candidate_indices candidate_values"
                     " | S S_j N F B next_index (decimal; candidates comma-separated)\n")
        for number, result in slices:
            decision = result.decision
            after = result.after
            handle.write(
                f"{number} {result.epoch} {decision.mode} {decision.index} {decision.value} "
                f"{','.join(str(i) for i in decision.candidate_indices)} "
                f"{','.join(str(v) for v in decision.candidate_values)} | "
                f"{after.size} {','.join(str(s) for s in after.estimate_sizes)} {after.net} "
                f"{after.fullness} {after.budget} {after.index}\n")

    with open(os.path.join(folder, "top_headers.txt"), "w") as handle:
        handle.write("# slice header_word0 header_word1 total_words abandoned (hex, hex, decimal, 0/1)\n")
        for number, result in slices:
            handle.write(f"{number} {result.header[0]:016x} {result.header[1]:016x} {result.words} "
                         f"{int(number in abandoned)}\n")


def main():
    parser = argparse.ArgumentParser(description="dump a case for lane and top unit checks")
    parser.add_argument("case", help="case folder, or a run name under tests/cases")
    parser.add_argument("outdir", help="folder for the dump files")
    arguments = parser.parse_args()

    folder = arguments.case
    if not os.path.isdir(folder):
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        folder = os.path.join(root, arguments.case)
    bench = run_case(folder)
    slices = list(enumerate(bench.slices))

    os.makedirs(arguments.outdir, exist_ok=True)
    for lane in range(LANES):
        write_lane(arguments.outdir, lane, slices)
    write_top(arguments.outdir, slices, bench.abandoned)
    print(f"{len(slices)} slices from {folder} into {arguments.outdir}")


if __name__ == "__main__":
    main()
