#!/usr/bin/env python3
"""Figures and sign-off lines of one level, for the run records."""

import json
import re
import sys
from pathlib import Path


FIGURES = ("setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
           "placed_cells", "cell_area_um2", "utilisation_pct", "router_violations", "power_mw",
           "ir_drop_pct", "bench_slice_cycles", "bench_header_latency_cycles")


def read(path):
    try:
        return Path(path).read_text(errors="replace")
    except FileNotFoundError:
        return None


def last(pattern, text, group=1):
    found = re.findall(pattern, text or "", re.M)
    if not found:
        return "missing"
    match = found[-1]
    return match if isinstance(match, str) else match[group - 1]


def timing_figures(report):
    text = read(report)
    if text is None:
        return [f"  {report}: missing"]
    slacks = re.findall(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)
    loop = slacks[-1] if slacks else "missing"
    skew = re.search(r"rise -> rise.*?latency\n\s+([\d.]+)\s+skew", text, re.S)
    latency = re.search(r"rise -> rise.*?\n\s+([\d.]+)\s+([\d.]+) latency", text, re.S)
    setup_tns = last(r"^tns max (\S+)", text)
    setup_wns = last(r"^wns max (\S+)", text)
    setup_worst = last(r"^worst slack max (\S+)", text)
    if setup_worst == "missing" and slacks:
        setup_worst = min(slacks, key=float)
    hold_tns = last(r"^tns min (\S+)", text)
    hold_worst = last(r"^worst slack min (\S+)", text)
    return [
        f"  setup TNS / WNS      {setup_tns} / {setup_wns} ps, worst slack {setup_worst} ps",
        f"  hold TNS / worst     {hold_tns} / {hold_worst} ps",
        f"  clock latency        {latency.group(1) + ' to ' + latency.group(2) if latency else 'missing'} ps (all clock pins, macros included)",
        f"  clock skew           {skew.group(1) if skew else 'missing'} ps (the same pins, derates included)",
        f"  loop slack           {loop} ps",
    ]


def main():
    level, results, work, signoff = sys.argv[1:5]
    logs = Path(work) / "logs/asap7" / level / "base"
    results = Path(results)
    lines = [f"{level}", ""]

    # flow figures
    grt = read(logs / "5_1_grt.log")
    route = read(logs / "5_2_route.log")
    final = read(logs / "6_report.log")
    lines.append("Flow")
    overflow = last(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", grt)
    violations = last(r"Number of violations = (\d+)", route)
    lines.append(f"  global route         overflow {overflow} (last congestion table)")
    lines.append(f"  router violations    {violations}")
    usage = dict(re.findall(r"^  ([A-Za-z][A-Za-z -]+?)\s{2,}(\d+)\s+[\d.]+$", final or "", re.M))
    if usage:
        cells = int(usage["Total"]) - sum(int(usage.get(kind, 0)) for kind in ("Fill cell", "Tap cell"))
        lines.append(f"  instances            {cells} (fill and taps excluded, macros included)")
    else:
        lines.append("  cells                missing")
    area = last(r"^Design area (.*)$", route)
    lines.append(f"  design area          {area} (cells and macros, from the router)")
    lines.append("")
    lines.append("Setup at SS, after route")
    lines += timing_figures(results / "6_final_ss.rpt")
    lines.append("Hold at FF, after route")
    lines += timing_figures(results / "6_final_ff.rpt")[1:2]
    lines.append("")

    # stage times
    lines.append("Stage times (s)")
    for log in sorted(logs.glob("*.log")):
        elapsed = last(r"Elapsed time: (\S+)\[h:\]min:sec", read(log))
        lines.append(f"  {log.stem:22s} {elapsed}")
    lines.append("")

    # sign-off verdict and failing items
    report = read(Path(signoff) / "report.json")
    if report is None:
        lines.append(f"Sign-off: no report in {signoff}")
        print("\n".join(lines))
        return 1
    data = json.loads(report)
    lines.append(f"Sign-off {data['verdict']}")
    figures = data.get("figures", {})
    shown = [f"{key}={figures[key]}" for key in FIGURES if key in figures]
    if shown:
        lines.append(f"  figures: {' '.join(shown)}")
    if data.get("not_run"):
        lines.append(f"  not run: {', '.join(data['not_run'])}")
    for name, check in data["checks"].items():
        status = check["status"]
        lines.append(f"  {status.upper():5s} {name}")
        if status in ("pass", "n/a", "na"):
            continue
        failing = [item for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
        for item in failing[:4]:
            lines.append(f"        {item['name']}: {item['text'][:200]}")
        if len(failing) > 4:
            lines.append(f"        and {len(failing) - 4} more")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
