# ==============================================================================
# run_units.py  Runs the unit benches and judges their logs
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

# Bench, variant and the plusargs that select the variant
GOOD_RUNS = [
    ("signature", "cold", ["+start=cold"]),
    ("signature", "warm", ["+start=warm"]),
    ("scrub", "parity", []),
    ("walk", "parity", []),
    ("lookup", "parity", []),
    ("probe", "summary", []),
    ("scan", "top", []),
    ("queue", "full", []),
    ("last", "parity", ["+case=parity"]),
    ("last", "clear", ["+case=clear"]),
    ("load", "full", []),
    ("announce", "runaway", ["+case=runaway"]),
    ("announce", "cut", ["+case=cut"]),
    ("announce", "inline", ["+case=inline"]),
    ("pins", "scrub", ["+case=scrub"]),
    ("pins", "install", ["+case=install"]),
    ("pins", "spdp", ["+case=spdp"]),
]

# Each bad run spoils its input and must fail these checks and no other
BAD_RUNS = [
    ("signature", "cold", ["+start=cold"], "signature_right", [
        "participant slots zero but for the signature",
        "endpoint entries zero",
        "permit ways zero",
    ]),
    ("scrub", "parity", [], "no_corruption", [
        "endpoint entry with bad parity cleared",
        "permit way with bad parity cleared",
        "counter 26 counts the four parity clears",
        "counter 27 counts the two stale clears only",
    ]),
    ("walk", "parity", [], "no_corruption", [
        "signature slot with bad parity cleared, generation + 1",
        "slot with bad parity cleared, generation + 1",
        "counter 26 counts the two parity clears",
    ]),
    ("lookup", "parity", [], "no_corruption", [
        "permit way with bad parity does not pass its writer",
        "participant with bad parity is unknown",
    ]),
    ("probe", "summary", [], "summary_zero", [
        "one permit in every group, verdicts",
        "one permit in every group, ways read",
        "empty set after the clearing pass, ways read",
        "one permit in way 0, verdict",
        "one permit in way 0, ways read",
        "permits in ways 0 and 1, verdict",
        "permits in ways 0 and 1, ways read",
        "permits in ways 0 to 2, writer in way 2, verdict",
        "permits in ways 0 to 2, writer in way 2, ways read",
        "permits in ways 0 to 2, writer in way 0, verdict",
        "permits in ways 0 to 2, writer in way 0, ways read",
        "full set, writer in way 2, verdict",
        "full set, writer in way 2, ways read",
        "full set, writer in way 3, verdict",
        "full set, writer in way 3, ways read",
        "empty set beside a permit in way 0, ways read",
        "two permits, owner writer, verdict",
        "two permits, owner writer, ways read",
        "bad parity in a skipped way, owner writer, verdict",
        "bad parity in a skipped way, owner writer, ways read",
        "bad parity in a skipped way, its own writer, ways read",
        "bad parity in a way that is read, ways read",
        "stale way cleared in this pass, still read, verdict",
        "stale way cleared in this pass, still read, ways read",
        "full set after the pass, verdict",
        "full set after the pass, ways read",
        "data held by a disabled macro, verdicts",
        "data held by a disabled macro, ways read",
        "full set refilled, writer in way 3, verdict",
        "full set refilled, writer in way 3, ways read",
        "stale way cleared by the last pass, verdict",
        "stale way cleared by the last pass, ways read",
        "install during the gather, verdict",
        "install during the gather, ways read",
        "empty set after a warm reset, ways read",
        "one permit after a warm reset, verdict",
        "one permit after a warm reset, ways read",
        "one permit in a group the first pass has passed, verdict",
        "one permit in a group the first pass has passed, ways read",
        "empty set in a group the first pass has not reached, ways read",
        "one permit after the first pass, verdict",
        "one permit after the first pass, ways read",
        "ways 0 to 2 live after the first pass, verdict",
        "ways 0 to 2 live after the first pass, ways read",
        "no probe skips a way that holds a live word",
    ]),
    ("probe", "summary", [], "no_gather_raise", [
        "stored code covers the install during the gather",
        "install during the gather, verdict",
        "install during the gather, ways read",
        "no probe skips a way that holds a live word",
    ]),
    ("scan", "top", [], "no_skip", [
        "first endpoint after the start-up clear, wrap without a read",
        "endpoints queued one at a time, each wrap reads below the top",
        "writer's wrap reads every entry below the top",
        "endpoint after the clear, wrap reads below the top",
    ]),
    ("scan", "top", [], "top_zero", [
        "endpoints queued one at a time, each wrap reads below the top",
        "endpoints queued one at a time take the lowest free entries",
        "writer's wrap reads every entry below the top",
        "writer stored above the other entries",
        "writer's permit installed",
        "writer's DATA after its install",
        "counter 24 counts the writer's install",
        "stale entry below the top cleared",
        "endpoint after the clear, wrap reads below the top",
        "endpoint after the clear takes the cleared entry",
        "counter 27 counts the stale entry",
        "wrap after a warm reset reads every entry",
        "writer stored before the reset updated in its entry",
        "counter 19 counts the update in place",
        "counter 18 counts no store after the warm reset",
        "top never below an entry that holds a valid word",
    ]),
    ("queue", "full", [], "no_skip", [
        "no scan read at or above the top",
    ]),
    ("queue", "full", [], "planted", [
        "batch 1, every queued record meets every stored entry",
    ]),
    ("last", "parity", ["+case=parity"], "no_corruption", [
        "warm start leaves the last slot with bad parity as it was",
        "participant in the last slot with bad parity is unknown",
        "permit way in the last set with bad parity does not pass its writer",
        "counter 24 counts the one install",
        "last slot with bad parity cleared by the walk, generation + 1",
        "last entry with a flipped top index bit cleared",
        "permit way in the last set with bad parity cleared",
        "permit way in the last set with a flipped top index bit cleared",
        "counter 26 counts the four parity clears",
    ]),
    ("last", "clear", ["+case=clear"], "short_clear", [
        "last word of both endpoint macros zero",
        "last word of the four permit macros zero",
        "scrub reads zero from the last entry",
        "scrub reads zero from the last set",
    ]),
    ("load", "full", [], "tight_bound", [
        "worst pass under SCRUB_BOUND_CYCLES",
    ]),
    ("announce", "runaway", ["+case=runaway"], "whole_lists", [
        "SEDP parameter past its DATA, records",
        "SEDP parameter past its DATA, counters",
        "SEDP parameter past its DATA, model",
        "SPDP parameter past its DATA, records",
        "SPDP parameter past its DATA, counters",
        "SPDP parameter past its DATA, model",
        "inline QoS list past its DATA, records",
        "inline QoS list past its DATA, counters",
        "inline QoS list past its DATA, model",
        "SEDP parameter past its DATA, SPDP behind it, records",
        "SEDP parameter past its DATA, SPDP behind it, counters",
        "SEDP parameter past its DATA, SPDP behind it, model",
    ]),
    ("announce", "cut", ["+case=cut"], "whole_frames", [
        "runaway SEDP, cut behind a later writer ID, counters",
        "runaway SEDP, cut behind a later writer ID, model",
        "runaway SEDP, cut at the end of its DATA, records",
        "runaway SEDP, cut at the end of its DATA, counters",
        "runaway SEDP, cut at the end of its DATA, model",
        "runaway SEDP, cut inside its DATA, records",
        "runaway SEDP, cut inside its DATA, counters",
        "runaway SEDP, cut inside its DATA, model",
        "runaway inline QoS, cut behind a later writer ID, counters",
        "runaway inline QoS, cut behind a later writer ID, model",
        "submessage past the message, cut behind it, counters",
        "submessage past the message, cut behind it, model",
        "octetsToInlineQos 8, cut behind it, counters",
        "octetsToInlineQos 8, cut behind it, model",
        "IPv4 header with IHL 4, cut, counters",
        "IPv4 header with IHL 4, cut, model",
    ]),
    ("announce", "inline", ["+case=inline"], "unrounded", [
        "inline QoS length 5, little-endian, records",
        "inline QoS length 5, little-endian, counters",
        "inline QoS length 5, little-endian, model",
        "participant of inline QoS length 5 is known, records",
        "participant of inline QoS length 5 is known, model",
        "inline QoS lengths 1 2 3 6, big-endian, odd offset, records",
        "inline QoS lengths 1 2 3 6, big-endian, odd offset, counters",
        "inline QoS lengths 1 2 3 6, big-endian, odd offset, model",
        "participant of inline QoS lengths 1 2 3 6 is known, records",
        "participant of inline QoS lengths 1 2 3 6 is known, model",
    ]),
]

RUN_TIMEOUT_S = 300

RUN_LINE = re.compile(r"^UNITS run (\S+) (\S+) seed (\d+) fault (\S+)$")
NOTE_LINE = re.compile(r"^UNITS note  .*$")
CHECK_LINE = re.compile(r"^UNITS check (.+?) +(pass|FAIL)(  .*)?$")
COUNT_LINE = re.compile(r"^UNITS \d+ checks, \d+ failed, \d+ core cycles$")
RESULT_LINE = re.compile(r"^UNITS RESULT (\S+) (\S+) seed (\d+) fault (\S+) (PASS|FAIL)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the unit benches and judge their logs.")
    parser.add_argument("--command", required=True, help="simulator command with its options and design files")
    parser.add_argument("--sources", required=True, help="bench sources shared by every run")
    parser.add_argument("--bench-dir", required=True, help="folder of the ddsfw_BENCH_tb.sv files")
    parser.add_argument("--fail", required=True, help="regular expression of failing simulator lines")
    parser.add_argument("--seeds", required=True, help="seeds of the good runs")
    parser.add_argument("--out", required=True, help="folder for the logs and the summary")
    parser.add_argument("--bad", action="store_true", help="run the bad cases instead")
    return parser.parse_args()


def read_log(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def judge(lines, status, fail_pattern, bench, variant, seed, fault, expected_failures):
    """Returns a list of reasons why the run did not end as it should."""
    reasons = []
    passed = []
    failed = []
    results = []
    started = False
    for line in lines:
        if not line.startswith("UNITS"):
            continue
        match = CHECK_LINE.match(line)
        if match:
            (passed if match.group(2) == "pass" else failed).append(match.group(1))
            continue
        match = RESULT_LINE.match(line)
        if match:
            results.append(match.groups())
            continue
        match = RUN_LINE.match(line)
        if match:
            started = match.groups() == (bench, variant, str(seed), fault)
            continue
        if NOTE_LINE.match(line) or COUNT_LINE.match(line):
            continue
        reasons.append(f"unparsed line: {line}")

    simulator_errors = [line for line in lines if fail_pattern.search(line)]
    verdict = "PASS" if expected_failures is None else "FAIL"
    if not started:
        reasons.append("no run line for this bench, variant, seed and fault")
    if results != [(bench, variant, str(seed), fault, verdict)]:
        reasons.append(f"result lines {results}, expected one {verdict}")
    if not passed and not failed:
        reasons.append("no check ran")

    if expected_failures is None:
        if status != 0:
            reasons.append(f"simulator exit {status}")
        if simulator_errors:
            reasons.append(f"error line: {simulator_errors[0]}")
        if failed:
            reasons.append(f"failed checks: {', '.join(failed)}")
    else:
        if status == 0:
            reasons.append("simulator exit 0")
        if not simulator_errors:
            reasons.append("no error line")
        unexpected = [name for name in failed if name not in expected_failures]
        missing = [name for name in expected_failures if name not in failed]
        if unexpected:
            reasons.append(f"failed for another reason: {', '.join(unexpected)}")
        if missing:
            reasons.append(f"did not fail: {', '.join(missing)}")
    return reasons


def run_one(arguments, fail_pattern, bench, variant, plusargs, seed, fault, expected_failures):
    name = f"{bench}_{variant}_s{seed}" + ("" if fault == "none" else f"_{fault}")
    log_path = os.path.join(arguments.out, name + ".log")
    bench_file = os.path.join(arguments.bench_dir, f"ddsfw_{bench}_tb.sv")
    command = (shlex.split(arguments.command) + shlex.split(arguments.sources) + [bench_file]
               + ["--top", f"ddsfw_{bench}_tb", f"+seed={seed}", f"+fault={fault}"] + plusargs)
    start = time.monotonic()
    problem = None
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = -1
            problem = f"no end after {RUN_TIMEOUT_S} s"
        except OSError as error:
            status = -1
            problem = f"simulator did not start: {error}"
    elapsed = time.monotonic() - start
    reasons = judge(read_log(log_path), status, fail_pattern, bench, variant, seed, fault,
                    expected_failures)
    if problem:
        reasons.insert(0, problem)
    return name, status, elapsed, log_path, reasons


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    fail_pattern = re.compile(arguments.fail)
    seeds = [int(seed) for seed in arguments.seeds.split()]
    if not seeds:
        sys.exit("run_units: no seeds given")

    if arguments.bad:
        runs = [(bench, variant, plusargs, seeds[0], fault, failures)
                for bench, variant, plusargs, fault, failures in BAD_RUNS]
        target = "units-bad"
        summary_path = os.path.join(arguments.out, "units_bad.txt")
    else:
        runs = [(bench, variant, plusargs, seed, "none", None)
                for bench, variant, plusargs in GOOD_RUNS for seed in seeds]
        target = "units"
        summary_path = os.path.join(arguments.out, "units.txt")

    rows = []
    problems = 0
    for bench, variant, plusargs, seed, fault, failures in runs:
        name, status, elapsed, log_path, reasons = run_one(arguments, fail_pattern, bench, variant,
                                                           plusargs, seed, fault, failures)
        if failures is None:
            outcome = "pass" if not reasons else "FAIL"
        else:
            outcome = "failed as expected" if not reasons else "FAIL"
        row = f"{target} {bench:<9} {variant:<7} seed {seed:<3} fault {fault:<15} exit {status:<3} {elapsed:6.2f} s  {outcome}"
        print(row, flush=True)
        rows.append(row)
        for reason in reasons:
            print(f"    {reason}, see {log_path}")
            rows.append(f"    {reason}")
        problems += bool(reasons)

    with open(summary_path, "w") as summary:
        summary.write("\n".join(rows) + "\n")
    if problems:
        sys.exit(f"{target}: {problems} of {len(runs)} runs did not end as expected")
    print(f"{target}: {len(runs)} runs ended as expected, summary in {summary_path}")


if __name__ == "__main__":
    main()
