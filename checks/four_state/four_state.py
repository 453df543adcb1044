#!/usr/bin/env python3
# ============================================================================
# four_state.py  Four-state runs of the cluster's control test
# ============================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PASS = 0
MISS = 1
ERROR = 2


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the cluster")
    parser.add_argument("out", help="folder for the file list, logs and summary")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ in the output folder")
    parser.add_argument("--test", default="control")
    parser.add_argument("--seeds", default="1-16", help="first-last")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once, at most 4")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    return parser.parse_args()


def seed_range(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


# ============================================================================
# Sources
# ============================================================================

def copy_sources(patch, out):
    root = out / "src"
    root.mkdir(parents=True)
    shutil.copytree("rtl", root / "rtl")
    with open(patch) as text, open(out / "patch.log", "w") as log:
        applied = subprocess.run(["patch", "-p1", "-d", str(root)], stdin=text, stdout=log,
                                 stderr=subprocess.STDOUT)
    if applied.returncode != 0:
        print((out / "patch.log").read_text(), end="")
        raise RuntimeError(f"{patch} does not apply")
    return root


def write_file_list(design, root, out):
    with open(design) as text:
        settings = json.load(text)
    files = [os.environ["CLOCK_GATE_MODEL"], "macros/fakeregfile_128x64.sv", "macros/fakeram7_64x256.sv"]
    files += [str(root / name) for name in settings["files"]]
    files += settings["bench"]["files"]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise RuntimeError("missing sources: " + " ".join(missing))
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    return file_list, settings["bench"]["top"]


# ============================================================================
# One run
# ============================================================================

def run_seed(seed, file_list, top, test, threads, timeout, out):
    log_path = out / f"seed_{seed}.log"
    environment = dict(os.environ, THREADS=str(threads))
    command = [os.environ["SIMULATE"], str(file_list), top, f"+test={test}", f"+seed={seed}"]
    start = time.time()

    # The simulator runs in its own process group, so that a time-out ends
    # it and not only the wrapper.
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                       start_new_session=True)
        except OSError as error:
            return seed, ERROR, f"could not start: {error}", 0
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return seed, ERROR, f"timed out after {timeout} s", int(time.time() - start)
    seconds = int(time.time() - start)

    lines = log_path.read_text(errors="replace").splitlines()
    started = any(line.startswith(f"run {test}, seed {seed},") for line in lines)
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    closed = any(re.match(rf"BENCH FAIL {re.escape(test)}: ", line) for line in failures)
    passed = "BENCH PASS" in lines

    if not started:
        return seed, ERROR, f"the bench did not start, the simulator exited with {status}", seconds
    if status == 1 and closed:
        return seed, MISS, failures[0], seconds
    if status == 0 and passed and not failures:
        return seed, PASS, "", seconds
    return seed, ERROR, f"no bench result, the simulator exited with {status}", seconds


# ============================================================================
# Summary
# ============================================================================

NAMES = {PASS: "pass", MISS: "miss", ERROR: "error"}


def write_summary(results, path):
    with open(path, "w") as summary:
        summary.write(f"{'seed':<6}{'result':<8}{'seconds':<9}first BENCH FAIL line or fault\n")
        for seed, result, detail, seconds in sorted(results):
            summary.write(f"{seed:<6}{NAMES[result]:<8}{seconds:<9}{detail}\n".rstrip() + "\n")


# A seed without exactly one line in the written summary fails the check,
# whatever the runs returned.
def read_summary(path, seeds):
    found = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split(maxsplit=3)
        if len(fields) < 3 or not fields[0].isdigit() or fields[1] not in NAMES.values():
            print(f"unparsed summary line: {line}")
            return ERROR
        seed = int(fields[0])
        if seed in found:
            print(f"seed {seed} appears twice in the summary")
            return ERROR
        found[seed] = fields[1]
    missing = [seed for seed in seeds if seed not in found]
    if missing:
        print("no summary line for seeds " + " ".join(map(str, missing)))
        return ERROR
    if "error" in found.values():
        return ERROR
    if "miss" in found.values():
        return MISS
    return PASS


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    seeds = seed_range(arguments.seeds)
    jobs = max(1, min(arguments.jobs, 4, int(os.environ.get("THREADS", "4")), len(seeds)))
    threads = max(1, int(os.environ.get("THREADS", "4")) // jobs)
    label = f"{arguments.test} at seeds {arguments.seeds}"
    start = time.time()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    try:
        root = copy_sources(arguments.patch, out) if arguments.patch else Path(".")
        file_list, top = write_file_list(arguments.design, root, out)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"FOUR STATE FAIL {label}: {error}")
        return ERROR

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda seed: run_seed(seed, file_list, top, arguments.test, threads,
                                                      arguments.timeout, out), seeds))
    write_summary(results, out / "summary.txt")
    print((out / "summary.txt").read_text(), end="")
    print(f"{jobs} runs at once, {threads} simulator threads in each, run time {int(time.time() - start)} s")

    verdict = read_summary(out / "summary.txt", seeds)
    if verdict == PASS:
        print(f"FOUR STATE PASS {label}")
    elif verdict == MISS:
        print(f"FOUR STATE FAIL {label}: see {out}/summary.txt")
    else:
        print(f"FOUR STATE FAIL {label}: not every run gave a result, see {out}/summary.txt")
    return verdict


# Python exits with 1 on an uncaught exception, which would read as a miss.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FOUR STATE FAIL: the check crashed")
        sys.exit(ERROR)
