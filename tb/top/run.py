#!/usr/bin/env python3
import argparse
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def names(path):
    result = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            result.append(line)
    return result


# set by the first failure when only a verdict is wanted (a planted fault's check)
stop = threading.Event()


def run(test, args):
    log = Path(args.logs) / f"{test}.log"
    if stop.is_set():
        log.write_text("not run: an earlier test failed\n")
        return test, False, "not run, an earlier test failed", 0.0
    if test == "selftest":
        if not args.selftest:
            return test, False, "no self-test binary given", 0.0
        command = [args.selftest]
    else:
        command = [args.sim, "--test", test]
        if args.coverage:
            command += ["--coverage", str(Path(args.coverage) / f"{test}.dat")]
    start = time.time()
    stopped = False
    try:
        with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT) as process:
            reader = threading.Thread(target=lambda: setattr(process, "output", process.stdout.read()))
            reader.start()
            code = None
            while code is None and time.time() - start < args.timeout:
                if stop.is_set():
                    stopped = True
                    break
                try:
                    code = process.wait(timeout=1)
                except subprocess.TimeoutExpired:
                    pass
            if code is None:
                process.kill()
                process.wait()
            reader.join()
            output = process.output.decode(errors="replace")
        if code is None and not stopped:
            output += f"\ntimed out after {args.timeout} s\n"
        if stopped:
            output += "\nstopped: an earlier test failed\n"
            code = -1
    except OSError as error:
        output = f"cannot run {command[0]}: {error}\n"
        code = -1
    elapsed = time.time() - start
    log.write_text(output)
    lines = output.strip().splitlines()
    if test == "selftest":
        passed = code == 0 and bool(lines) and lines[-1] == "self-test passed"
    else:
        passed = code == 0 and bool(lines) and lines[-1] == f"PASS {test}"
    reason = "" if passed else (lines[-1] if lines else "no output") if code is not None else "timed out"
    if not passed and args.first_failure and test not in args.known_names:
        stop.set()
    return test, passed, reason, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--selftest")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--known", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--coverage")
    parser.add_argument("--first-failure", action="store_true",
                        help="stop at the first failing test, for checks that need only a verdict")
    args = parser.parse_args()

    tests = names(args.cases)
    known = set(names(args.known)) if Path(args.known).exists() and args.known != "/dev/null" else set()
    args.known_names = known
    Path(args.logs).mkdir(parents=True, exist_ok=True)
    Path(args.results).parent.mkdir(parents=True, exist_ok=True)
    if args.coverage:
        Path(args.coverage).mkdir(parents=True, exist_ok=True)

    # longest first, so that the slow tests do not finish last
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = {test: result for test, *result in pool.map(lambda t: run(t, args), tests)}

    failed = []
    with open(args.results, "w") as results:
        for test in tests:
            passed, reason, elapsed = outcomes[test]
            results.write(f"{'PASS' if passed else 'FAIL'} {test}\n")
            note = ""
            if not passed and test in known:
                note = " (known miss)"
            elif passed and test in known:
                note = " (listed as a known miss but passed)"
            print(f"{'PASS' if passed else 'FAIL'} {test} {elapsed:.0f} s{note}{'' if passed else ': ' + reason}")
            if not passed and test not in known:
                failed.append(test)
            if passed and test in known:
                failed.append(test)
    print(f"{len(tests) - len(failed)} of {len(tests)} as expected, logs in {args.logs}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
