#!/usr/bin/env python3
"""Port-level probes of a partition's mutants

Builds the top testbench with the probe tests of tests/probes/ on the mutated
partition of a sign-off run's mutants check, runs each named test on the
unmutated design and on each named mutant, and compares every run's port trace
with the unmutated run's. A mutant whose runs all pass with the same trace is
not seen at the block's ports by these tests.
"""

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

UNMUTATED = "none"


def fail(message):
    print(f"FAIL mutant_probe: {message}")
    sys.exit(1)


def shell(command, log):
    with open(log, "w") as out:
        status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(pathlib.Path(log).read_text()[-2000:])
        fail(f"exit {status}: see {log}")


# Copy the bench sources and apply the probe patch
def prepare(sources, patch, work):
    shutil.rmtree(work / "tb", ignore_errors=True)
    shutil.copytree(sources / "tb", work / "tb")
    shell(f"patch -p1 -s -d {shlex.quote(str(work))} < {shlex.quote(str(patch))}", work / "patch.log")


# Rebuild the sign-off run's mutant bench with the probed bench files
def build(mutants, sources, work, fault_model):
    command = (mutants / "bench0" / "build.log.cmd").read_text().strip()
    tb_dir = str((sources / "tb").resolve())
    replaced = command.count(tb_dir + "/")
    if replaced == 0:
        fail(f"the bench command in {mutants}/bench0 names no file of {tb_dir}")
    command = command.replace(tb_dir + "/", str((work / "tb").resolve()) + "/")

    # Add the stuck-cell model after the bench package, as make repair-bench does
    if fault_model:
        package = str((work / "tb" / "dmu_tb_pkg.sv").resolve())
        if command.count(package + " ") != 1:
            fail("the bench command does not name the bench package once")
        command = command.replace(package + " ", f"{package} {(work / 'tb' / 'dmu_sram_fault.sv').resolve()} ")
    command = command.replace(f"-I{tb_dir} ", f"-I{(work / 'tb').resolve()} ")
    command, count = re.subn(r"--Mdir \S+", f"--Mdir {(work / 'obj').resolve()}", command)
    if count != 1:
        fail("no --Mdir in the bench command")
    print(f"mutant_probe: building the bench ({replaced} bench files replaced)", flush=True)
    shell(command, work / "build.log")
    compile_command = (mutants / "bench0" / "compile.log.cmd").read_text().strip()
    compile_command = re.sub(r"^cd \S+", f"cd {shlex.quote(str(work.resolve()))}", compile_command)
    shell(compile_command, work / "compile.log")


def run(work, test, mutant, period):
    log = work / "runs" / f"{test}.{mutant}.log"
    arguments = [str((work / "obj" / "bench").resolve()), "+verilator+seed+1", "+verilator+rand+reset+1",
                 f"+test={test}", f"+period_ns={period}"]
    if mutant != UNMUTATED:
        arguments.append(f"+signoff_mutant={mutant}")
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=300)
        text = result.stdout
    except subprocess.TimeoutExpired as timeout:
        text = (timeout.stdout or b"").decode(errors="replace") + "\ntime-out after 300 s\n"
    log.write_text(text)
    verdicts = [line for line in text.splitlines() if re.match(r"BENCH (PASS|FAIL)", line)]
    verdict = "hung or crashed"
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        verdict = "FAIL"
    elif verdicts and verdicts[-1] == "BENCH PASS":
        verdict = "PASS"
    digest = re.search(r"^TRACE digest (\S+) over (\d+)", text, re.MULTILINE)
    return test, mutant, verdict, digest.group(1) if digest else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", required=True, type=pathlib.Path,
                        help="mutants folder of a sign-off run of the partition")
    parser.add_argument("--sources", default="build/repair/src", type=pathlib.Path)
    parser.add_argument("--patch", default="tests/probes/mutant_probe.patch", type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--numbers", nargs="+", required=True, help="mutant numbers")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--expect-caught", nargs="*", default=[],
                        help="mutants that must be caught, as a check of the probe itself")
    parser.add_argument("--period", default="6.061")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fault-model", action="store_true",
                        help="build the bench with the stuck-cell model, which sign-off's runs leave out")
    parser.add_argument("--skip-build", action="store_true",
                        help="run the bench already built in the work folder")
    args = parser.parse_args()

    for path in (args.mutants / "bench0" / "build.log.cmd", args.sources / "tb", args.patch):
        if not path.exists():
            fail(f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "runs").mkdir(exist_ok=True)
    if args.skip_build:
        if not (args.work / "obj" / "bench").exists():
            fail(f"no bench built in {args.work}")
    else:
        prepare(args.sources, args.patch, args.work)
        build(args.mutants, args.sources, args.work, args.fault_model)

    # Run every test on the unmutated design and on each mutant
    mutants = [UNMUTATED] + [number for number in args.numbers if number != UNMUTATED]
    jobs = [(test, mutant) for test in args.tests for mutant in mutants]
    print(f"mutant_probe: {len(jobs)} runs on {args.jobs} threads", flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for test, mutant, verdict, digest in pool.map(lambda job: run(args.work, *job, args.period), jobs):
            results[(test, mutant)] = (verdict, digest)

    # Table of verdicts and traces against the unmutated run
    problems = []
    caught = {mutant: [] for mutant in mutants}
    print(f"{'test':24} {'mutant':>6}  {'verdict':15} trace")
    for test in args.tests:
        reference = results[(test, UNMUTATED)][1]
        if results[(test, UNMUTATED)][0] != "PASS" or reference is None:
            problems.append(f"{test} does not pass on the unmutated design")
        for mutant in mutants:
            verdict, digest = results[(test, mutant)]
            if digest is None:
                trace = "none"
            else:
                trace = "same" if digest == reference else "differs"
            print(f"{test:24} {mutant:>6}  {verdict:15} {trace}")
            if mutant != UNMUTATED and (verdict != "PASS" or trace != "same"):
                caught[mutant].append(f"{test} ({verdict}, trace {trace})")

    print("mutant_probe: per mutant")
    for mutant in mutants[1:]:
        if caught[mutant]:
            print(f"  mutant {mutant}: seen in {', '.join(caught[mutant])}")
        else:
            print(f"  mutant {mutant}: every run passed with the unmutated trace")
    for mutant in args.expect_caught:
        if not caught.get(mutant):
            problems.append(f"mutant {mutant} was expected to be seen and was not")
    if problems:
        fail("; ".join(problems))
    print(f"PASS mutant_probe: {len(jobs)} runs, every test passed on the unmutated design")


if __name__ == "__main__":
    main()
