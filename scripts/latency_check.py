#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency_check.py    Output beat cycles of a revision against the stepping
# ----------------------------------------------------------------------------
"""Runs the bench runs of a source copy with the latency probe bound in (run), and compares the output beats'
cycles of a revision's runs with those of the stepping's runs of the same name (compare). A beat's cycle is
counted from the first input beat accepted after the core reset before it, because the bench times some resets
from the output. Its lag is its count on the revision less its count on the stepping."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys

BEATS_PER_CELL = 16
CELLS_PER_GATE = 128
BEATS_PER_GATE = BEATS_PER_CELL * CELLS_PER_GATE


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_name(plusargs):
    """File name of a run, as the gate check names its logs."""
    words = [word for word in plusargs.split() if not word.startswith("+cases=")]
    return "_".join(words).replace("+", "").replace("=", "_").replace("/", "_")


def test_name(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):]
    return "smoke"


def bench_runs(design, cases):
    runs = []
    for plusargs in json.load(open(design))["bench"]["plusargs"]:
        words = [word for word in plusargs.split() if not word.startswith("+cases=")]
        runs.append(" ".join(words + ["+cases=" + cases]))
    return runs


def bench_digests(design, cases):
    """Digest of each bench file and vector file of a source copy, by name."""
    digests = {}
    for path in json.load(open(design))["bench"]["files"]:
        digests[os.path.basename(path)] = hashlib.sha256(open(path, "rb").read()).hexdigest()
    for folder, _, names in os.walk(cases):
        for name in names:
            path = os.path.join(folder, name)
            digests["cases/" + os.path.relpath(path, cases)] = hashlib.sha256(open(path, "rb").read()).hexdigest()
    return digests


def run_one(arguments, plusargs):
    name   = run_name(plusargs)
    log    = os.path.join(arguments.out, name + ".log")
    events = os.path.join(arguments.out, name + ".events")
    if os.path.exists(events):
        os.remove(events)
    command = [arguments.binary] + plusargs.split() + arguments.plusarg + ["+verilator+quiet",
                                                                            "+latency_events=" + events]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.limit).returncode
        except subprocess.TimeoutExpired:
            return name, plusargs, "time-out after %d s" % arguments.limit
    lines = [line.rstrip("\n") for line in open(log) if not line.startswith("- ")]
    last  = lines[-1] if lines else "no output"
    if last != "BENCH PASS":
        return name, plusargs, "%s (exit %d)" % (last, status)
    if not os.path.exists(events):
        return name, plusargs, "no event file"
    closing = open(events).read().splitlines()[-1:]
    if not closing or not closing[0].startswith("end "):
        return name, plusargs, "event file not closed"
    return name, plusargs, "BENCH PASS"


def run_command(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    table = os.path.join(arguments.out, "runs.txt")
    if os.path.exists(table):
        os.remove(table)
    runs = bench_runs(arguments.design, arguments.cases)
    if arguments.only:
        runs = [plusargs for plusargs in runs if test_name(plusargs) in arguments.only]
    if not runs:
        print("%s: no runs" % arguments.name)
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(arguments, plusargs), runs))

    with open(os.path.join(arguments.out, "bench.txt"), "w") as output:
        for name, digest in sorted(bench_digests(arguments.design, arguments.cases).items()):
            output.write("%s %s\n" % (digest, name))
    with open(table, "w") as output:
        for name, plusargs, verdict in results:
            output.write("%s\t%s\t%s\n" % (name, plusargs, verdict))
    passed = 0
    for name, plusargs, verdict in results:
        print("%s: %s: %s" % (arguments.name, name, verdict))
        passed += verdict == "BENCH PASS"
    print("%s: %d of %d runs pass" % (arguments.name, passed, len(results)))
    return 0 if passed == len(results) else 1


# ----------------------------------------------------------------------------
# Events of one run
# ----------------------------------------------------------------------------

class Epoch:
    """Stretch of a run from a rising core reset, with its input and output beats."""

    def __init__(self):
        self.reference = None
        self.inputs    = []
        self.gate_ends = []
        self.outputs   = []


def read_events(path):
    """Epochs and ready changes of a probe's event file."""
    epochs  = [Epoch()]
    ready   = []
    closing = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "core_reset":
                if fields[2] == "1":
                    epochs.append(Epoch())
            elif kind == "in":
                cycle = int(fields[2])
                epoch = epochs[-1]
                if epoch.reference is None:
                    epoch.reference = cycle
                epoch.inputs.append(cycle)
                if fields[3][0] == "1":
                    epoch.gate_ends.append(cycle)
            elif kind == "out":
                epochs[-1].outputs.append((int(fields[2]), int(fields[3])))
            elif kind == "ready":
                ready.append((int(fields[1]), fields[2]))
            elif kind == "end":
                closing = [int(field) for field in fields[1:4]]
            elif kind not in ("register_reset", "write_address", "write_data", "read_address"):
                raise ValueError(kind)
        except (IndexError, ValueError):
            raise SystemExit("%s:%d: unreadable event line: %s" % (path, number, line.rstrip()))
    if closing is None:
        raise SystemExit("%s: no closing line" % path)
    if sum(len(epoch.outputs) for epoch in epochs) != closing[2]:
        raise SystemExit("%s: %d output beats read, the closing line counts %d" %
                         (path, sum(len(epoch.outputs) for epoch in epochs), closing[2]))
    epochs = [epoch for epoch in epochs if epoch.inputs or epoch.outputs]
    return epochs, ready


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def lags(stepping, revision):
    """Lag of every output beat, by epoch, as (lag, stepping epoch, revision epoch, beat index)."""
    result = []
    for before, after in zip(stepping, revision):
        for index, ((cycle, _), (cycle_after, _)) in enumerate(zip(before.outputs, after.outputs)):
            result.append(((cycle_after - after.reference) - (cycle - before.reference), before, after, index))
    return result


def histogram(values):
    counts = {}
    for value in values:
        counts[value] = counts.get(value, 0) + 1
    return ", ".join("%+d on %d" % (value, counts[value]) for value in sorted(counts))


def rule_exact(stepping, revision, ready, cycles):
    """Every beat lags by exactly the given cycles."""
    beats  = lags(stepping, revision)
    misses = ["beat %d of epoch %d lags by %+d" % (index, stepping.index(before), lag)
              for lag, before, _, index in beats if lag != cycles]
    return "every beat %+d" % cycles if not misses else histogram(lag for lag, _, _, _ in beats), misses


def rule_input(stepping, revision, ready, cycles):
    """The beats of each range gate share one lag, the given cycles more than the lag of the gate's last input
    beat. For a bench that holds input beats back until earlier output has left, so that the lag carries from
    one load of the run to the next."""
    misses  = []
    figures = []
    for number, (before, after) in enumerate(zip(stepping, revision)):
        gates = len(before.outputs) // BEATS_PER_GATE
        if len(before.outputs) % BEATS_PER_GATE or len(before.gate_ends) < gates or \
           len(after.gate_ends) != len(before.gate_ends):
            misses.append("epoch %d: %d output beats and %d and %d gate ends do not pair into gates" %
                          (number, len(before.outputs), len(before.gate_ends), len(after.gate_ends)))
            continue
        for gate in range(gates):
            input_lag = (after.gate_ends[gate] - after.reference) - (before.gate_ends[gate] - before.reference)
            first     = gate * BEATS_PER_GATE
            gate_lags = set()
            for index in range(first, first + BEATS_PER_GATE):
                lag = (after.outputs[index][0] - after.reference) - (before.outputs[index][0] - before.reference)
                gate_lags.add(lag)
            figures.append((input_lag, min(gate_lags), max(gate_lags)))
            if gate_lags != {input_lag + cycles}:
                misses.append("epoch %d gate %d: its last input beat lags by %+d, its beats by %s" %
                              (number, gate, input_lag, " to ".join("%+d" % lag for lag in sorted(gate_lags))))
    if not figures:
        return "no gates", misses + ["no gate to time"]
    text = "%d gates, beat lags %+d to %+d, lags of the gates' last input beats %+d to %+d" % (
        len(figures), min(low for _, low, _ in figures), max(high for _, _, high in figures),
        min(input_lag for input_lag, _, _ in figures), max(input_lag for input_lag, _, _ in figures))
    return text, misses


def rule_sink(stepping, revision, ready, cycles):
    """While both runs see the same ready pattern, the beats before the first one that waits for ready lag by
    exactly the given cycles, and no later beat leaves earlier than on the stepping. For a sink whose ready
    pattern comes from a random stream that the input driver shares, which parts once the runs take an input
    beat in different cycles."""
    ready_before, ready_after = ready
    same = len(ready_before) if ready_before == ready_after else \
        next(index for index, (one, other) in enumerate(zip(ready_before + [None], ready_after + [None]))
             if one != other)
    ends = [pattern[same][0] for pattern in ready if same < len(pattern)]
    window_end = min(ends) if ends else None

    misses  = []
    timed   = 0
    free    = 0
    waiting = False
    lowest  = None
    highest = None
    for lag, before, after, index in lags(stepping, revision):
        cycle, offer = before.outputs[index]
        cycle_after, offer_after = after.outputs[index]
        if window_end is not None and max(cycle, cycle_after) >= window_end:
            break
        timed  += 1
        lowest  = lag if lowest is None else min(lowest, lag)
        highest = lag if highest is None else max(highest, lag)
        waiting = waiting or cycle != offer or cycle_after != offer_after
        if not waiting:
            free += 1
            if lag != cycles:
                misses.append("beat %d lags by %+d before any beat waited for ready" % (index, lag))
        elif lag < 0:
            misses.append("beat %d leaves %d cycles before the stepping's" % (index, -lag))
    if timed == 0 or free == 0:
        misses.append("no beat left while both runs saw the same sink before a beat waited")
    total = sum(len(epoch.outputs) for epoch in stepping)
    if timed == 0:
        return "no beat timed", misses
    text  = "same sink to cycle %s, %d of %d beats timed with lags %+d to %+d, %+d on the %d before the first " \
            "wait for ready" % (window_end if window_end is not None else "end", timed, total, lowest, highest,
                                cycles, free)
    return text, misses


CHECKS = {"exact": rule_exact, "input": rule_input, "sink": rule_sink}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_runs(folder):
    path = os.path.join(folder, "runs.txt")
    if not os.path.exists(path):
        raise SystemExit("no run table %s" % path)
    runs = {}
    for line in open(path):
        name, plusargs, verdict = line.rstrip("\n").split("\t")
        runs[name] = (plusargs, verdict)
    return runs


def read_digests(folder):
    path = os.path.join(folder, "bench.txt")
    if not os.path.exists(path):
        raise SystemExit("no bench digests %s" % path)
    return dict(reversed(line.split(" ", 1)) for line in open(path).read().splitlines())


def compare_run(arguments, rules, name, plusargs):
    rule = rules.get(test_name(plusargs), "exact")
    stepping, ready_before = read_events(os.path.join(arguments.reference, name + ".events"))
    revision, ready_after  = read_events(os.path.join(arguments.revision, name + ".events"))

    beats = sum(len(epoch.outputs) for epoch in stepping)
    if len(stepping) != len(revision):
        return rule, "%d epochs on the stepping, %d on the revision" % (len(stepping), len(revision)), False
    for number, (before, after) in enumerate(zip(stepping, revision)):
        if len(before.outputs) != len(after.outputs):
            return rule, "epoch %d: %d output beats on the stepping, %d on the revision" % (
                number, len(before.outputs), len(after.outputs)), False
        if before.outputs and (before.reference is None or after.reference is None):
            return rule, "epoch %d: output beats without an input beat before them" % number, False
    if beats == 0:
        return rule, "no output beats, nothing timed", True

    references = ", ".join("%d/%d" % (before.reference, after.reference)
                           for before, after in zip(stepping, revision) if before.outputs)
    text, misses = CHECKS[rule](stepping, revision, (ready_before, ready_after), arguments.cycles)
    summary = "%d beats, %s (first input beat at cycle %s)" % (beats, text, references)
    if misses:
        summary += "; %d misses, first: %s" % (len(misses), misses[0])
    return rule, summary, not misses


def compare_command(arguments):
    rules = {}
    for pair in arguments.rule:
        test, _, rule = pair.partition("=")
        if rule not in CHECKS:
            raise SystemExit("unknown rule %s for %s" % (rule, test))
        rules[test] = rule

    stepping = read_runs(arguments.reference)
    revision = read_runs(arguments.revision)
    held     = 0
    missing  = 0

    # A revision may bring its own bench, so the runs of one name are then the same stimulus only in part
    digests = read_digests(arguments.reference)
    revised = read_digests(arguments.revision)
    changed = sorted(file for file in set(digests) | set(revised) if digests.get(file) != revised.get(file))
    if changed:
        print("%s: the revision's bench and vectors differ from the stepping's in %s" % (arguments.name,
                                                                                        ", ".join(changed)))
    else:
        print("%s: the revision's bench and vectors are the stepping's" % arguments.name)
    for name, (plusargs, verdict) in revision.items():
        if name not in stepping:
            print("%s: %s: not compared, the stepping has no run of that name (%s)" % (arguments.name, name, verdict))
            missing += 1
            continue
        if verdict != "BENCH PASS":
            print("%s: %s: FAIL, the revision's run: %s" % (arguments.name, name, verdict))
            continue
        if stepping[name][1] != "BENCH PASS":
            print("%s: %s: FAIL, the stepping's run: %s" % (arguments.name, name, stepping[name][1]))
            continue
        rule, summary, passed = compare_run(arguments, rules, name, plusargs)
        print("%s: %s: %s (%s), %s" % (arguments.name, name, "PASS" if passed else "FAIL", rule, summary))
        held += passed

    compared = len(revision) - missing
    passing  = compared > 0 and held == compared
    print("%s: %d of %d runs hold their rule at %+d cycles, %d not compared: %s" % (
        arguments.name, held, compared, arguments.cycles, missing, "PASS" if passing else "FAIL"))
    return 0 if passing else 1


def main():
    parser   = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run a copy's bench runs with the probe")
    run.add_argument("--name", required=True, help="label of the printed lines")
    run.add_argument("--design", required=True, help="design description of the source copy")
    run.add_argument("--cases", required=True, help="vector folder of the source copy")
    run.add_argument("--binary", required=True, help="bench built with the probe")
    run.add_argument("--out", required=True, help="folder of the logs, event files and run table")
    run.add_argument("--jobs", type=int, default=1)
    run.add_argument("--limit", type=int, default=120, help="seconds a run may take")
    run.add_argument("--only", action="append", default=[], metavar="TEST", help="run only this test")
    run.add_argument("--plusarg", action="append", default=[], help="further plusarg for every run")

    compare = commands.add_parser("compare", help="compare a revision's runs with the stepping's")
    compare.add_argument("--name", required=True, help="label of the printed lines")
    compare.add_argument("--reference", required=True, help="the stepping's run folder")
    compare.add_argument("--revision", required=True, help="the revision's run folder")
    compare.add_argument("--cycles", type=int, required=True, help="lag that the datasheet gives")
    compare.add_argument("--rule", action="append", default=[], metavar="TEST=RULE",
                         help="rule of a test other than exact")

    arguments = parser.parse_args()
    return run_command(arguments) if arguments.command == "run" else compare_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
