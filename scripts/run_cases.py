#!/usr/bin/env python3
# ============================================================================
# run_cases.py : run testbench scenarios and check them with the model
# ============================================================================
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_list(path):
    names = []
    with open(path) as handle:
        for text in handle:
            text = text.split("#", 1)[0].strip()
            if text:
                names.append(text.split()[0])
    return names


def read_entries(path):
    """Case names, each with the plusargs that follow it on its line."""
    entries = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            for field in fields[1:]:
                if not field.startswith("+"):
                    sys.exit("%s:%d: '%s' is not a plusarg" % (path, number, field))
            entries.append((fields[0], fields[1:]))
    return entries

# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------


class Runner:
    def __init__(self, arguments):
        self.arguments = arguments
        self.stop = threading.Event()
        self.lock = threading.Lock()
        self.running = {}

    def halt(self):
        # Only the simulations that this runner started are ended.
        with self.lock:
            self.stop.set()
            for process in self.running.values():
                if process.returncode is None:
                    process.kill()

    def run_case(self, name, plusargs):
        arguments = self.arguments
        scenario = os.path.join(ROOT, "tests", "cases", name + ".scn")
        media = os.path.join(ROOT, "tests", "cases", name + ".media")
        log = os.path.join(arguments.out, name + ".log")
        output_path = os.path.join(arguments.out, name + ".out")
        if not os.path.exists(scenario):
            return name, False, "scenario %s missing" % scenario, 0.0, None
        command = [arguments.binary, "+scenario=" + scenario, "+log=" + log] + plusargs
        if os.path.exists(media):
            command.append("+media=" + media)

        # Simulation
        # The child is reaped by wait4 under the lock, for its own cpu time,
        # and Popen is told its exit code there, so no kill can reach a pid
        # that the system has given to another process.
        start = time.time()
        timed_out = threading.Event()
        with self.lock:
            if self.stop.is_set():
                return name, None, "not run, an earlier case failed", 0.0, None
            with open(output_path, "w") as handle:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
            self.running[name] = process

        def time_out():
            timed_out.set()
            with self.lock:
                if process.returncode is None:
                    process.kill()

        timer = threading.Timer(arguments.timeout, time_out)
        timer.start()
        os.waitid(os.P_PID, process.pid, os.WEXITED | os.WNOWAIT)
        timer.cancel()
        with self.lock:
            _, status, usage = os.wait4(process.pid, 0)
            process.returncode = os.waitstatus_to_exitcode(status)
            self.running.pop(name, None)
        seconds = time.time() - start
        cpu = usage.ru_utime + usage.ru_stime
        with open(output_path) as handle:
            output = handle.read()
        if timed_out.is_set():
            return name, False, "simulation time-out after %d s" % arguments.timeout, seconds, cpu
        if process.returncode != 0:
            if self.stop.is_set() and process.returncode < 0:
                return name, None, "stopped, an earlier case failed", seconds, cpu
            tail = output.strip().split("\n")[-2:]
            return name, False, "simulation exit %d: %s" % (process.returncode, " | ".join(tail)), seconds, cpu

        # Model check
        check = subprocess.run([sys.executable, "-m", "khice.check", "--variant", arguments.variant,
                                "--scenario", scenario, "--log", log],
                               capture_output=True, text=True, cwd=ROOT,
                               env=dict(os.environ, PYTHONPATH=os.path.join(ROOT, "refmodel")))
        verdict = (check.stdout + check.stderr).strip().split("\n")[-1]
        return name, check.returncode == 0, verdict, time.time() - start, cpu

    def run_and_stop(self, name, plusargs, misses):
        result = self.run_case(name, plusargs)
        if self.arguments.stop_at_failure and result[1] is False and name not in misses:
            self.halt()
        return result

    def run_group(self, entries, misses):
        results = []
        if not entries:
            return results
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.arguments.jobs) as pool:
            futures = [pool.submit(self.run_and_stop, name, self.arguments.plusargs + own, misses)
                       for name, own in entries]
            for future in concurrent.futures.as_completed(futures):
                results.append(future.result())
        return results


def run_case(binary, name, variant, out_dir, timeout, plusargs):
    """One case on its own, as line_coverage.py runs it."""
    settings = argparse.Namespace(binary=binary, variant=variant, out=out_dir, timeout=timeout)
    return Runner(settings).run_case(name, plusargs)[:4]

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--variant", default="x")
    parser.add_argument("--cases", required=True, help="file listing the case names")
    parser.add_argument("--misses", required=True, help="file listing the known misses")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--first", default="",
                        help="cases run as a group ahead of the rest, separated by spaces or commas")
    parser.add_argument("--stop-at-failure", action="store_true",
                        help="end the run at the first unexpected failure")
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_args()

    if not os.access(arguments.binary, os.X_OK):
        sys.exit("testbench binary %s missing" % arguments.binary)
    entries = read_entries(arguments.cases)
    misses = set(read_list(arguments.misses))
    if not entries:
        sys.exit("no cases listed in %s" % arguments.cases)
    names = [name for name, _ in entries]
    first = [name for name in re.split(r"[\s,]+", arguments.first) if name]
    for name in first:
        if name not in names:
            sys.exit("case %s of --first is not listed in %s" % (name, arguments.cases))
    os.makedirs(arguments.out, exist_ok=True)

    # Leading group
    # The rest starts only after the whole leading group has ended, so a
    # fault that its first case catches costs that case alone.
    leading = [entry for name in first for entry in entries if entry[0] == name]
    rest = [entry for entry in entries if entry[0] not in first]
    runner = Runner(arguments)
    results = runner.run_group(leading, misses)
    results += runner.run_group(rest, misses)

    unexpected = []
    not_run = 0
    for name, passed, verdict, seconds, cpu in sorted(results):
        if passed is None:
            state = "NOT RUN"
            not_run += 1
        elif passed:
            state = "PASS" if name not in misses else "PASS (listed as a miss: remove it from the list)"
        else:
            state = "MISS (listed)" if name in misses else "FAIL"
        if (passed is False and name not in misses) or (passed and name in misses):
            unexpected.append(name)
        cpu_text = "%6.1f s cpu" % cpu if cpu is not None else "     - s cpu"
        print("%-28s %-8s %6.1f s %s  %s" % (name, state, seconds, cpu_text, verdict))
    total_cpu = sum(result[4] for result in results if result[4] is not None)
    if unexpected:
        if not_run:
            print("%d cases not run after the first failure" % not_run)
        sys.exit("unexpected results: " + ", ".join(unexpected))
    if not_run:
        sys.exit("%d cases not run, with no failure to account for it" % not_run)
    print("%d cases, %d listed misses, %.0f s of simulation cpu"
          % (len(results), len([r for r in results if r[1] is False]), total_cpu))


if __name__ == "__main__":
    main()
