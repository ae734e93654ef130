#!/usr/bin/env python3
"""Runs the releases' sign-offs side by side, as many at once as the memory, disk and cores hold."""

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from datetime import datetime
from pathlib import Path

import signoff_space

# Memory of a run
# Release 3.1's seven runs at two cores each peaked at 9,600 to 11,551 MiB a run (their processes'
# proportional sets), over the 9,000 MiB then budgeted. The budget of a two-core run is the largest
# of those peaks, rounded up. A run's memory grows with its cores, as it runs more tools at once:
# release 1.3's runs at three cores took about 1,040 MiB more than release 3.0's at two, and each
# core more or less adds or takes off 1,100 MiB.
RUN_MEMORY_MIB = 11600
CORE_MEMORY_MIB = 1100

# A run at two cores took about 90 minutes, against about 20 for the release run on all 15, so
# fewer runs at once with more cores each finish sooner than many runs at one or two.
MIN_CORES = 4

# The machine's own share, for the OS, make and this script (an idle machine uses about 800 MiB)
HEADROOM_MIB = 3072

MAX_RUNS = 5
SAMPLE_SECONDS = 10
STOP_SECONDS = 30


def fail_setup(message):
    print(f"FAIL schedule: {message}")
    sys.exit(2)


def clock(moment=None):
    return datetime.fromtimestamp(moment or time.time()).strftime("%Y-%m-%d %H:%M:%S")


def read_meminfo():
    fields = {}
    for line in Path("/proc/meminfo").read_text().splitlines():
        name, value = line.split(":", 1)
        fields[name] = int(value.split()[0]) // 1024
    return fields


def memory_now():
    fields = read_meminfo()
    return (fields["MemTotal"], fields["MemAvailable"], fields["MemTotal"] - fields["MemAvailable"],
            fields["SwapTotal"] - fields["SwapFree"])


def process_parents():
    parents = {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            stat = Path(entry.path, "stat").read_text()
        except (FileNotFoundError, ProcessLookupError):
            continue
        parents[int(entry.name)] = int(stat[stat.rindex(")") + 2:].split()[1])
    return parents


def proportional_kb(pid):
    try:
        rollup = Path(f"/proc/{pid}/smaps_rollup").read_text()
    except (FileNotFoundError, ProcessLookupError):
        return 0
    match = re.search(r"^Pss:\s+(\d+) kB", rollup, re.MULTILINE)
    return int(match.group(1)) if match else 0


def measure_runs(running):
    children = {}
    for pid, parent in process_parents().items():
        children.setdefault(parent, []).append(pid)
    for run in running:
        tree = [run.process.pid]
        for pid in tree:
            tree.extend(children.get(pid, []))
        run.use_mib = sum(proportional_kb(pid) for pid in tree) // 1024
        run.peak_mib = max(run.peak_mib, run.use_mib)


class Run:
    def __init__(self, release, config, log):
        self.release = release
        self.config = config
        self.log = log
        self.cores = 0
        self.budget_mib = 0
        self.process = None
        self.start = None
        self.end = None
        self.use_mib = 0
        self.peak_mib = 0
        self.code = None
        self.verdict = "not started"
        self.passed = False

    def finish(self, verdict=None):
        self.end = time.time()
        self.code = self.process.returncode
        lines = self.log.read_text(errors="replace").splitlines()
        last = lines[-1] if lines else ""
        self.verdict = verdict or last or "(empty log)"
        self.passed = (verdict is None and self.code == 0
                       and re.fullmatch(r"SIGNOFF PASS .*", last) is not None)


class Schedule:
    def __init__(self, arguments, runs, limit_mib, copy_size, build, copies):
        self.arguments = arguments
        self.queue = list(runs)
        self.runs = runs
        self.running = []
        self.limit_mib = limit_mib
        self.copy_size = copy_size
        self.build = build
        self.copies = copies
        self.peak_mib = 0
        self.peak_time = None
        self.peak_swap_mib = 0
        self.unadmitted = None
        self.last_wait = None
        self.command = shlex.split(arguments.command)
        self.flags = shlex.split(arguments.signoff_flags)
        self.memory_log = open(arguments.logs / "memory.log", "w")
        self.schedule_log = open(arguments.logs / "schedule.log", "w")
        self.memory_log.write(f"# {datetime.now():%Y-%m-%d}: time, used MiB (MemTotal less MemAvailable), "
                              f"swap used MiB, each run's proportional set in MiB\n")

    def note(self, message):
        line = f"{clock()} {message}"
        print(line, flush=True)
        self.schedule_log.write(line + "\n")
        self.schedule_log.flush()

    def sample(self):
        _, _, used, swap = memory_now()
        measure_runs(self.running)
        if used > self.peak_mib:
            self.peak_mib = used
            self.peak_time = time.time()
        self.peak_swap_mib = max(self.peak_swap_mib, swap)
        uses = " ".join(f"{run.release}:{run.use_mib}" for run in self.running)
        self.memory_log.write(f"{datetime.now():%H:%M:%S} {used} {swap} {uses}".rstrip() + "\n")
        self.memory_log.flush()

    def disk_shortfalls(self, cores):
        copy_count = sum(run.cores for run in self.running) + cores
        needs = signoff_space.space_needs(self.copies, copy_count * self.copy_size, self.build,
                                          (len(self.running) + 1) * signoff_space.OUTPUT_PER_RUN,
                                          self.arguments.reserve_gb * signoff_space.GB)
        return signoff_space.space_shortfalls(needs, quiet=True)

    def admit(self):
        while self.queue:
            run = self.queue[0]
            left = len(self.queue) + len(self.running)
            at_once, cores = plan(left, self.arguments, self.limit_mib)
            if len(self.running) >= at_once:
                return
            budget = run_budget(cores, self.arguments)
            held_cores = sum(other.cores for other in self.running)
            budgeted = sum(other.budget_mib for other in self.running)

            # Running runs keep the part of their budget that they do not use yet.
            measure_runs(self.running)
            reserved = sum(max(0, other.budget_mib - other.use_mib) for other in self.running)
            _, available, _, _ = memory_now()

            reasons = []
            if held_cores + cores > self.arguments.cores:
                reasons.append(f"{held_cores} of {self.arguments.cores} cores held")
            if budgeted + budget > self.limit_mib:
                reasons.append(f"{budgeted:,} MiB budgeted, {self.limit_mib:,} MiB for runs")
            if available - reserved < budget:
                reasons.append(f"{available:,} MiB available less {reserved:,} MiB reserved for running "
                               f"runs, {budget:,} MiB needed")
            reasons += [f"disk: {short}" for short in self.disk_shortfalls(cores)]
            if reasons:
                # With nothing running, nothing will free what the run waits for.
                if not self.running:
                    self.unadmitted = (f"release {run.release} can't start with {cores} cores: "
                                       + "; ".join(reasons))
                    self.note(f"FAIL {self.unadmitted}")
                    for queued in self.queue:
                        queued.verdict = "never started"
                    self.queue = []
                    return
                if self.last_wait != run.release:
                    self.note(f"wait release {run.release}: " + "; ".join(reasons))
                    self.last_wait = run.release
                return

            self.queue.pop(0)
            self.last_wait = None
            run.cores = cores
            run.budget_mib = budget
            run.start = time.time()
            command = self.command + [run.config, "-j", str(cores)] + self.flags
            with open(run.log, "w") as log:
                run.process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                               stdin=subprocess.DEVNULL, start_new_session=True)
            self.running.append(run)
            self.note(f"start release {run.release} with {cores} cores, budget {budget:,} MiB "
                      f"({len(self.running)} running, at most {at_once} at once for {left} left; "
                      f"{held_cores + cores} of {self.arguments.cores} cores; {budgeted + budget:,} of "
                      f"{self.limit_mib:,} MiB budgeted; {available:,} MiB available): {shlex.join(command)}")

    def reap(self):
        ended = False
        for run in list(self.running):
            if run.process.poll() is None:
                continue
            run.finish()
            self.running.remove(run)
            ended = True
            self.note(f"end release {run.release} after {(run.end - run.start) / 60:.1f} min, exit "
                      f"{run.code}, peak {run.peak_mib:,} MiB: {run.verdict}")
        return ended

    def stop(self, reason):
        self.note(f"stop: {reason}; ending {len(self.running)} runs")
        for run in self.running:
            try:
                os.killpg(run.process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        deadline = time.time() + STOP_SECONDS
        for run in self.running:
            try:
                run.process.wait(max(0.1, deadline - time.time()))
            except subprocess.TimeoutExpired:
                try:
                    os.killpg(run.process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
                run.process.wait()
            run.finish(verdict=f"stopped ({reason})")
        self.running = []
        for queued in self.queue:
            queued.verdict = "never started"
        self.queue = []

    def go(self):
        next_sample = 0
        while self.queue or self.running:
            changed = self.reap()
            if time.time() >= next_sample:
                self.sample()
                next_sample = time.time() + self.arguments.interval
                changed = True
            if changed:
                self.admit()
            time.sleep(1)
        self.sample()


def run_budget(cores, arguments):
    return arguments.memory + (cores - 2) * arguments.memory_per_core


def plan(left, arguments, limit_mib):
    at_once = min(arguments.max_runs, left, max(1, arguments.cores // arguments.min_cores))
    while at_once > 1 and at_once * run_budget(arguments.min_cores, arguments) > limit_mib:
        at_once -= 1
    fits = [count for count in range(1, arguments.cores // at_once + 1)
            if at_once * run_budget(count, arguments) <= limit_mib]
    if not fits:
        return 0, 0
    return at_once, max(fits)


def report(schedule, total_mib):
    runs = schedule.runs
    width = max(len(run.config) for run in runs)
    lines = [f"{'release':8} {'configuration':{width}} {'cores':>5} {'start':>8} {'end':>8} {'minutes':>7} "
             f"{'peak MiB':>8}  verdict"]
    for run in runs:
        start = datetime.fromtimestamp(run.start).strftime("%H:%M:%S") if run.start else "-"
        end = datetime.fromtimestamp(run.end).strftime("%H:%M:%S") if run.end else "-"
        minutes = f"{(run.end - run.start) / 60:.1f}" if run.end else "-"
        run_peak = f"{run.peak_mib:,}" if run.start else "-"
        lines.append(f"{run.release:8} {run.config:{width}} {run.cores or '-':>5} {start:>8} {end:>8} "
                     f"{minutes:>7} {run_peak:>8}  {run.verdict}")

    peak = (f"peak memory {schedule.peak_mib:,} MiB of {total_mib:,} MiB at {clock(schedule.peak_time)}, "
            f"peak swap {schedule.peak_swap_mib:,} MiB; {len(runs)} runs, at most "
            f"{schedule.arguments.max_runs} at once, sampled every {schedule.arguments.interval:g} s")
    lines.append(peak)
    (schedule.arguments.logs / "peak_memory.txt").write_text(peak + "\n")

    failures = [f"release {run.release}: {run.verdict}" for run in runs if not run.passed]
    # The machine has no swap for the runs, so a run that needed it did not pass on this machine.
    if schedule.peak_swap_mib > 0:
        failures.append(f"{schedule.peak_swap_mib:,} MiB of swap used")
    if schedule.unadmitted:
        failures.append(schedule.unadmitted)
    passed = sum(run.passed for run in runs)
    if failures:
        lines.append(f"FAIL signoff-all: {len(runs) - passed} of {len(runs)} runs not passed; "
                     + "; ".join(failures))
    else:
        lines.append(f"PASS signoff-all: {passed} of {len(runs)} runs SIGNOFF PASS, no swap used")
    print("\n".join(lines))
    schedule.schedule_log.write("\n".join(lines) + "\n")
    if not failures:
        return 0
    return 1 if any(run.start for run in runs) else 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="RELEASE=CONFIG", help="release and its configuration")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the run logs and memory log")
    parser.add_argument("--cores", type=int, default=os.cpu_count(), help="cores that the runs share")
    parser.add_argument("--max-runs", type=int, default=MAX_RUNS, help="runs at once at most")
    parser.add_argument("--min-cores", type=int, default=MIN_CORES,
                        help="cores of a run, below which fewer runs start at once")
    parser.add_argument("--memory", type=int, default=RUN_MEMORY_MIB, help="budget of a two-core run, MiB")
    parser.add_argument("--memory-per-core", type=int, default=CORE_MEMORY_MIB,
                        help="budget of each core more or less than two, MiB")
    parser.add_argument("--headroom", type=int, default=HEADROOM_MIB, help="memory kept from the runs, MiB")
    parser.add_argument("--reserve-gb", type=float, default=signoff_space.RESERVE_GB,
                        help="disk space left free for the rest of the machine's work")
    parser.add_argument("--interval", type=float, default=SAMPLE_SECONDS, help="seconds between samples")
    parser.add_argument("--signoff-flags", default="", help="options added to every run")
    parser.add_argument("--command", default="signoff run",
                        help="command run as CONFIG -j CORES FLAGS, in place of the sign-off")
    arguments = parser.parse_args()

    # Runs
    runs = []
    for item in arguments.runs:
        release, _, config = item.partition("=")
        if not release or not config:
            fail_setup(f"release {release or item} names no configuration")
        if not Path(config).is_file():
            fail_setup(f"release {release}: no configuration {config}")
        if release in (run.release for run in runs):
            fail_setup(f"release {release} given twice")
        runs.append(Run(release, config, arguments.logs / f"{release}.log"))
    if arguments.cores < 1 or arguments.max_runs < 1 or arguments.min_cores < 1 or arguments.interval <= 0:
        fail_setup("cores, runs at once, cores of a run and the interval must be above 0")
    if run_budget(1, arguments) <= 0:
        fail_setup(f"a one-core run's budget of {run_budget(1, arguments)} MiB is not above 0")
    command = shlex.split(arguments.command)
    if not command or not shutil.which(command[0]):
        fail_setup(f"no command {arguments.command!r}")

    # Memory
    total, available, used, swap = memory_now()
    limit = total - arguments.headroom
    print(f"memory: {total:,} MiB in all, {used:,} MiB used, {available:,} MiB available, {swap:,} MiB "
          f"swapped; runs may hold {limit:,} MiB, {arguments.headroom:,} MiB kept back")
    if proportional_kb(os.getpid()) <= 0:
        fail_setup("can't read a process's proportional set in /proc/PID/smaps_rollup")
    if run_budget(1, arguments) > limit:
        fail_setup(f"a run at one core is budgeted {run_budget(1, arguments):,} MiB, over the "
                   f"{limit:,} MiB that runs may hold on this machine, so no run can start")
    most_cores = 0
    for left in range(len(runs), 0, -1):
        at_once, cores = plan(left, arguments, limit)
        most_cores = max(most_cores, at_once * cores)
        print(f"plan: with {left} {'run' if left == 1 else 'runs'} left, at most {at_once} at once "
              f"with {cores} cores each, {run_budget(cores, arguments):,} MiB budgeted each")

    # Disk
    print(f"space: {len(runs)} runs sharing {arguments.cores} cores keep at most {most_cores} fault copies "
          f"at once")
    try:
        build, copies, copy_size = signoff_space.check_space(Path("."), signoff_space.COPIES_FOLDER,
                                                             most_cores, len(runs), arguments.reserve_gb)
    except SystemExit as stop:
        sys.exit(2 if stop.code else 0)

    # Runs side by side
    arguments.logs.mkdir(parents=True, exist_ok=True)
    schedule = Schedule(arguments, runs, limit, copy_size, build, copies)

    def interrupt(number, frame):
        raise KeyboardInterrupt(signal.Signals(number).name)

    signal.signal(signal.SIGTERM, interrupt)
    try:
        schedule.go()
    except KeyboardInterrupt as stop:
        schedule.stop(f"interrupted by {stop.args[0] if stop.args else 'SIGINT'}")
    sys.exit(report(schedule, total))


if __name__ == "__main__":
    main()
