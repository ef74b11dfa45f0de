#!/usr/bin/env python3
"""Layout builds, sign-off runs and own checks of a release, side by side under a budget of cores and memory."""

import argparse
import datetime
import os
import shlex
import signal
import subprocess
import sys
import time

KINDS = ("build", "signoff", "check")
COLUMNS = ("name", "kind", "run", "out", "threads", "memory_gb", "minutes", "waits_for")
RECORD_COLUMNS = ("name", "kind", "threads", "memory_gb", "start", "end", "start_s", "end_s", "peak_gb", "exit", "verdict")


class TableError(Exception):
    pass


def fail(text, code=1):
    print(f"release_runs: FAIL: {text}")
    sys.exit(code)


# table

def read_table(path, cores, memory_gb, check_files=True):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")

    rows = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        where = f"{path}:{number}"
        if len(fields) != len(COLUMNS):
            raise TableError(f"{where}: unparsed line, {len(fields)} columns where {len(COLUMNS)} are needed")
        row = dict(zip(COLUMNS, fields))
        row["line"] = where
        if row["kind"] not in KINDS:
            raise TableError(f"{where}: kind '{row['kind']}' is none of {', '.join(KINDS)}")
        try:
            row["threads"] = int(row["threads"])
            row["memory_gb"] = float(row["memory_gb"])
            row["minutes"] = float(row["minutes"])
        except ValueError:
            raise TableError(f"{where}: unparsed line, threads, memory_gb and minutes must be numbers")
        if row["threads"] < 1 or row["memory_gb"] <= 0 or row["minutes"] <= 0:
            raise TableError(f"{where}: threads, memory_gb and minutes must be above zero")
        row["waits_for"] = [] if row["waits_for"] == "-" else row["waits_for"].split(",")
        row["targets"] = row["run"].split(",")
        rows.append(row)

    if not rows:
        raise TableError(f"{path}: no runs")

    # names, out folders and prerequisites
    names = {}
    outs = {}
    for row in rows:
        if row["name"] in names:
            raise TableError(f"{row['line']}: {row['name']} is also named at {names[row['name']]['line']}")
        names[row["name"]] = row
        if row["kind"] == "signoff":
            if row["out"] == "-":
                raise TableError(f"{row['line']}: a sign-off run needs its own out folder")
            if row["out"] in outs:
                raise TableError(f"{row['line']}: out folder {row['out']} is also {outs[row['out']]}'s, and a run empties it")
            outs[row["out"]] = row["name"]
            if check_files and not os.path.isfile(row["run"]):
                raise TableError(f"{row['line']}: configuration {row['run']} does not exist")
        elif row["out"] != "-":
            raise TableError(f"{row['line']}: only a sign-off run has an out folder")
    for row in rows:
        for name in row["waits_for"]:
            if name not in names:
                raise TableError(f"{row['line']}: {row['name']} waits for {name}, which is not in the table")
            if name == row["name"]:
                raise TableError(f"{row['line']}: {row['name']} waits for itself")

    # a cycle would leave its runs waiting for ever
    state = {}

    def visit(name, path_names):
        if state.get(name) == "done":
            return
        if state.get(name) == "open":
            cycle = path_names[path_names.index(name):] + [name]
            raise TableError(f"the runs wait for each other in a cycle: {' -> '.join(cycle)}")
        state[name] = "open"
        for other in names[name]["waits_for"]:
            visit(other, path_names + [name])
        state[name] = "done"

    for row in rows:
        visit(row["name"], [])

    # every run must fit the budget alone
    for row in rows:
        if row["threads"] > cores:
            raise TableError(f"{row['line']}: {row['name']} asks for {row['threads']} threads, more than the budget of {cores}")
        if row["memory_gb"] > memory_gb:
            raise TableError(f"{row['line']}: {row['name']} asks for {row['memory_gb']:g} GB, more than the budget of {memory_gb:g} GB")
    return rows


# choice of the next runs

def pick(rows, finished, running, skipped, cores, memory_gb):
    """Rows that may start now, in table order: every prerequisite done, builds one at a time, and within the budget."""
    busy_cores = sum(row["threads"] for row in running)
    busy_memory = sum(row["memory_gb"] for row in running)
    build_running = any(row["kind"] == "build" for row in running)
    started = {row["name"] for row in running} | set(finished) | set(skipped)
    chosen = []
    for row in rows:
        if row["name"] in started:
            continue
        if not all(name in finished or name in skipped for name in row["waits_for"]):
            continue
        # Builds of different levels share prerequisites (the patched RTL,
        # the lane views), and two makes must never build one file at once.
        if row["kind"] == "build" and build_running:
            continue
        if busy_cores + row["threads"] > cores or busy_memory + row["memory_gb"] > memory_gb:
            continue
        chosen.append(row)
        busy_cores += row["threads"]
        busy_memory += row["memory_gb"]
        build_running = build_running or row["kind"] == "build"
    return chosen


def skip_reason(row, finished, skipped, by_name):
    """An own check whose build failed is left out, since its make would start that build again beside the other builds."""
    if row["kind"] != "check":
        return None
    for name in row["waits_for"]:
        if by_name[name]["kind"] != "build":
            continue
        if name in skipped:
            return f"not run: {name} was not run"
        if finished[name] != 0:
            return f"not run: {name} failed"
    return None


# expected schedule from the minutes column

def plan(rows, cores, memory_gb):
    by_name = {row["name"]: row for row in rows}
    finished = {}
    running = {}
    times = {}
    clock = 0.0
    while len(finished) < len(rows):
        for row in pick(rows, finished, list(running.values()), {}, cores, memory_gb):
            running[row["name"]] = row
            times[row["name"]] = [clock, clock + row["minutes"]]
        if not running:
            raise TableError("no run can start, although the table was accepted")
        clock = min(times[name][1] for name in running)
        for name in [name for name in running if times[name][1] <= clock]:
            del running[name]
            finished[name] = 0

    print(f"Expected schedule on {cores} cores and {memory_gb:g} GB (minutes from the start)")
    print(f"{'run':18} {'kind':8} {'threads':>7} {'GB':>5} {'start':>6} {'end':>6}")
    for name, (start, end) in sorted(times.items(), key=lambda item: (item[1][0], item[0])):
        row = by_name[name]
        print(f"{name:18} {row['kind']:8} {row['threads']:7} {row['memory_gb']:5g} {start:6.0f} {end:6.0f}")

    # thread and memory use between events
    print()
    print(f"{'from':>6} {'to':>6} {'threads':>7} {'GB':>5}  running")
    events = sorted({time_point for pair in times.values() for time_point in pair})
    for start, end in zip(events, events[1:]):
        active = [name for name, pair in times.items() if pair[0] <= start and pair[1] >= end]
        threads = sum(by_name[name]["threads"] for name in active)
        memory = sum(by_name[name]["memory_gb"] for name in active)
        print(f"{start:6.0f} {end:6.0f} {threads:7} {memory:5g}  {' '.join(active)}")
    print(f"whole run: {clock:.0f} min ({clock / 60:.1f} h)")


# memory of a running process group

def session_memory_kb():
    """Resident memory summed by session, so that each run's whole tree is counted."""
    totals = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        session = int(fields[3])
        totals[session] = totals.get(session, 0) + pages * (os.sysconf("SC_PAGE_SIZE") // 1024)
    return totals


# running

def real_command(row, signoff_flags):
    if row["kind"] == "signoff":
        return ["signoff", "run", row["run"], *signoff_flags, "-j", str(row["threads"]), "--out", row["out"]]
    return ["make", "--no-print-directory", "-j", "1", f"THREADS={row['threads']}", *row["targets"]]


def command_for(row, signoff_flags, stand_in, failing):
    if stand_in is not None:
        seconds = row["minutes"] * stand_in
        code = 1 if row["name"] in failing else 0
        verdict = "FAIL" if code else "PASS"
        text = f"SIGNOFF {verdict} {row['name']}: stand-in" if row["kind"] == "signoff" else f"stand-in {row['name']} exit {code}"
        # the stand-in names the command that it stands for
        stands_for = "stands in for: " + shlex.join(real_command(row, signoff_flags))
        script = f"import sys, time; time.sleep({seconds!r}); print({stands_for!r}); print({text!r}); sys.exit({code})"
        return [sys.executable, "-c", script]
    return real_command(row, signoff_flags)


def verdict_of(row, log_path):
    try:
        with open(log_path, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return None
    if row["kind"] == "signoff":
        verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
        return verdicts[-1] if verdicts else None
    return lines[-1][:200] if lines else ""


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds).strftime("%Y-%m-%d %H:%M:%S")


def write_record(path, entries):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".tmp", "w") as handle:
        handle.write("\t".join(RECORD_COLUMNS) + "\n")
        for entry in sorted(entries, key=lambda item: (float(item["start_s"]), item["name"])):
            handle.write("\t".join(str(entry[column]) for column in RECORD_COLUMNS) + "\n")
    os.replace(path + ".tmp", path)


def run(rows, args):
    by_name = {row["name"]: row for row in rows}
    signoff_flags = shlex.split(args.signoff_flags)
    failing = set(args.fail)
    unknown = failing - set(by_name)
    if unknown:
        fail(f"--fail names {', '.join(sorted(unknown))}, which the table does not have", 2)
    tick = 1.0 if args.stand_in is None else 0.01
    sample_every = 5.0 if args.stand_in is None else 1.0
    os.makedirs(args.logs, exist_ok=True)

    # The rows' make calls start clean, so that a -j or jobserver of the
    # make that called us cannot change their thread counts.
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}

    start_time = time.time()
    running = {}
    finished = {}
    skipped = {}
    entries = []
    stopping = []

    def stop(signum, frame):
        stopping.append(signum)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    def close(name, code, verdict, end):
        job = running.pop(name)
        finished[name] = code
        row = by_name[name]
        entries.append({
            "name": name, "kind": row["kind"], "threads": row["threads"], "memory_gb": f"{row['memory_gb']:g}",
            "start": stamp(job["start"]), "end": stamp(end), "start_s": f"{job['start'] - start_time:.3f}",
            "end_s": f"{end - start_time:.3f}", "peak_gb": f"{job['peak_kb'] / 1048576:.2f}",
            "exit": code, "verdict": verdict,
        })
        write_record(args.record, entries)
        print(f"{stamp(end)} end   {name} exit {code}: {verdict}", flush=True)

    last_sample = 0.0
    while len(finished) + len(skipped) < len(rows):
        state_before = (len(finished), len(skipped), len(running))
        if stopping:
            for job in running.values():
                os.killpg(job["process"].pid, signal.SIGTERM)
            for name, job in list(running.items()):
                job["process"].wait()
                close(name, job["process"].returncode, f"stopped by signal {stopping[0]}", time.time())
            fail(f"stopped by signal {stopping[0]}; the record holds the runs that ended")

        # resident memory of every run's session
        now = time.time()
        if now - last_sample >= sample_every:
            last_sample = now
            totals = session_memory_kb()
            for job in running.values():
                job["peak_kb"] = max(job["peak_kb"], totals.get(job["process"].pid, 0))

        for name, job in list(running.items()):
            code = job["process"].poll()
            if code is None:
                continue
            verdict = verdict_of(by_name[name], job["log"])
            if verdict is None:
                verdict = "no verdict line in " + job["log"]
                code = code or 1
            close(name, code, verdict, time.time())

        # runs whose build failed
        for row in rows:
            name = row["name"]
            if name in finished or name in skipped or name in running:
                continue
            if not all(other in finished or other in skipped for other in row["waits_for"]):
                continue
            reason = skip_reason(row, finished, skipped, by_name)
            if reason:
                skipped[name] = reason
                now = time.time()
                entries.append({
                    "name": name, "kind": row["kind"], "threads": row["threads"], "memory_gb": f"{row['memory_gb']:g}",
                    "start": "-", "end": "-", "start_s": f"{now - start_time:.3f}", "end_s": f"{now - start_time:.3f}",
                    "peak_gb": "0.00", "exit": "-", "verdict": reason,
                })
                write_record(args.record, entries)
                print(f"{stamp(now)} skip  {name}: {reason}", flush=True)

        for row in pick(rows, finished, [by_name[name] for name in running], skipped, args.cores, args.memory_gb):
            command = command_for(row, signoff_flags, args.stand_in, failing)
            log_path = os.path.join(args.logs, row["name"] + ".log")
            now = time.time()
            try:
                with open(log_path, "w") as log:
                    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env, start_new_session=True)
            except OSError as error:
                running[row["name"]] = {"start": now, "peak_kb": 0, "log": log_path}
                close(row["name"], 127, f"could not start {command[0]}: {error.strerror}", now)
                continue
            running[row["name"]] = {"process": process, "start": now, "peak_kb": 0, "log": log_path}
            shown = "stand-in" if args.stand_in is not None else " ".join(shlex.quote(word) for word in command)
            print(f"{stamp(now)} start {row['name']} ({row['threads']} threads, {row['memory_gb']:g} GB): {shown}", flush=True)

        if len(finished) + len(skipped) < len(rows):
            if not running and (len(finished), len(skipped), len(running)) == state_before:
                fail("no run could start, although the table was accepted")
            time.sleep(tick)

    # summary, in table minutes for a stand-in run
    total = time.time() - start_time
    scale = 60.0 if args.stand_in is None else args.stand_in
    failed = sorted(entry["name"] for entry in entries if entry["exit"] != 0)
    print()
    print(f"{'run':18} {'threads':>7} {'start':>7} {'minutes':>7} {'peak GB':>7} {'exit':>4}  verdict")
    for entry in sorted(entries, key=lambda item: float(item["start_s"])):
        start, end = float(entry["start_s"]), float(entry["end_s"])
        print(f"{entry['name']:18} {entry['threads']:7} {start / scale:7.1f} {(end - start) / scale:7.1f} "
              f"{entry['peak_gb']:>7} {str(entry['exit']):>4}  {entry['verdict']}")
    print(f"whole run {total / scale:.1f} min{' of the table' if args.stand_in is not None else ''}, record in {args.record}")
    if failed:
        fail(f"{len(failed)} of {len(rows)} runs failed or were not run: {', '.join(failed)}")
    print(f"release_runs: PASS: {len(rows)} runs")


# check of a record against its table and budget

def verify(rows, args):
    by_name = {row["name"]: row for row in rows}
    try:
        with open(args.record) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{args.record}: {error.strerror}")
    if not lines or lines[0].split("\t") != list(RECORD_COLUMNS):
        fail(f"{args.record}: no header line of {len(RECORD_COLUMNS)} columns")
    spans = {}
    exits = {}
    problems = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(RECORD_COLUMNS):
            fail(f"{args.record}:{number}: unparsed line")
        entry = dict(zip(RECORD_COLUMNS, fields))
        if entry["name"] not in by_name:
            problems.append(f"{entry['name']} is not in the table")
            continue
        if entry["name"] in exits:
            problems.append(f"{entry['name']} is recorded twice")
        exits[entry["name"]] = entry["exit"]
        if entry["exit"] != "-":
            spans[entry["name"]] = (float(entry["start_s"]), float(entry["end_s"]))
    for row in rows:
        if row["name"] not in exits:
            problems.append(f"{row['name']} has no record line")

    # order, builds one at a time, and the budget at every start
    for name, (start, end) in spans.items():
        for other in by_name[name]["waits_for"]:
            if other in spans and spans[other][1] > start:
                problems.append(f"{name} started {spans[other][1] - start:.3f} s before {other} ended")
        active = [other for other, (other_start, other_end) in spans.items() if other_start <= start < other_end]
        threads = sum(by_name[other]["threads"] for other in active)
        memory = sum(by_name[other]["memory_gb"] for other in active)
        builds = [other for other in active if by_name[other]["kind"] == "build"]
        if threads > args.cores:
            problems.append(f"at {name}'s start {threads} threads ran, over the budget of {args.cores}: {' '.join(sorted(active))}")
        if memory > args.memory_gb:
            problems.append(f"at {name}'s start {memory:g} GB were booked, over the budget of {args.memory_gb:g}: {' '.join(sorted(active))}")
        if len(builds) > 1:
            problems.append(f"builds ran at once: {' '.join(sorted(builds))}")

    # the exit that each run was expected to give, 0 where none is named
    expected = dict(pair.split("=", 1) for pair in args.expect)
    for row in rows:
        want = expected.get(row["name"], "0")
        if row["name"] in exits and exits[row["name"]] != want:
            problems.append(f"{row['name']} exit {exits[row['name']]}, expected {want}")

    for problem in dict.fromkeys(problems):
        print(f"release_runs: {problem}")
    if problems:
        fail(f"{args.record}: {len(set(problems))} problems")
    print(f"release_runs: PASS: {args.record}: {len(exits)} runs in order and within {args.cores} threads and {args.memory_gb:g} GB")


# a table of a record for the release's run record

def summary(record, stand_in):
    try:
        with open(record) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{record}: {error.strerror}")
    if not lines or lines[0].split("\t") != list(RECORD_COLUMNS):
        fail(f"{record}: no header line of {len(RECORD_COLUMNS)} columns")
    scale = 60.0 if stand_in is None else stand_in
    table = [("Run", "Threads", "Start, min", "Minutes", "Peak GB", "Exit", "Verdict")]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(RECORD_COLUMNS):
            fail(f"{record}:{number}: unparsed line")
        entry = dict(zip(RECORD_COLUMNS, fields))
        words = entry["verdict"].split()
        verdict = " ".join(words[:2]) if entry["kind"] == "signoff" and words[:1] == ["SIGNOFF"] else "-"
        if entry["exit"] == "-":
            verdict = "not run"
        start, end = float(entry["start_s"]), float(entry["end_s"])
        table.append((entry["name"], entry["threads"], f"{start / scale:.0f}", f"{(end - start) / scale:.0f}",
                      entry["peak_gb"], entry["exit"], verdict))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=("run", "plan", "verify", "summary"))
parser.add_argument("table", help="the table of runs, or for summary the record")
parser.add_argument("--cores", type=int)
parser.add_argument("--memory-gb", type=float)
parser.add_argument("--record", default="build/signoff/release_schedule.tsv")
parser.add_argument("--logs", default="build/signoff/release_logs")
parser.add_argument("--signoff-flags", default="")
parser.add_argument("--stand-in", type=float, metavar="SECONDS", help="run a sleep of SECONDS per table minute in place of each run")
parser.add_argument("--fail", action="append", default=[], metavar="NAME", help="with --stand-in, this run's stand-in exits 1")
parser.add_argument("--expect", action="append", default=[], metavar="NAME=EXIT", help="with verify, the exit of NAME where it is not 0 ('-' if not run)")
args = parser.parse_args()

if args.action == "summary":
    summary(args.table, args.stand_in)
    sys.exit(0)
if args.cores is None or args.memory_gb is None:
    fail(f"{args.action} needs --cores and --memory-gb, the budget", 2)

try:
    table = read_table(args.table, args.cores, args.memory_gb, check_files=args.action == "run" and args.stand_in is None)
    if args.action == "plan":
        plan(table, args.cores, args.memory_gb)
    elif args.action == "verify":
        verify(table, args)
    else:
        run(table, args)
except TableError as error:
    fail(f"table refused: {error}", 2)
