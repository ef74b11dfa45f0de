#!/usr/bin/env python3
"""Write a speed grade's design file from a released one."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("out")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--bench-rtl", help="folder of the RTL that the bench reads beside the design's own files")
    parser.add_argument("--models", help="folder of the SRAM models that the bench reads")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--flow-config", help="the grade's flow configuration")
    parser.add_argument("--flow-sdc", action="append", default=[], help="the grade's constraints for the flow")
    args = parser.parse_args()

    with open(args.released) as source:
        design = json.load(source)

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"FAIL: {args.released} has {len(clocks)} clocks on {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    bench = design["bench"]
    own = set(design["files"])
    files = []
    for name in bench["files"]:
        if args.bench_rtl and name.startswith("rtl/") and name not in own:
            name = args.bench_rtl.rstrip("/") + "/" + name[len("rtl/"):]
        if args.models and name.startswith("tb/models/fakeram"):
            name = args.models.rstrip("/") + "/" + name[len("tb/models/"):]
        files.append(name)
    bench["files"] = files
    if args.define:
        bench["defines"] = sorted(set(bench.get("defines", [])) | set(args.define))

    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc

    with open(args.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
