#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# signoff's function checks at both levels (coverage included), then the partition's flow
# through global placement with its equivalence proof, then the early
# constraint checks on what the flow placed, the floorplan targets, the extra bench's sequences at
# write-queue depth 4, and the bad inputs of the hand-off checks, the workload summary and the sequences
GROUPS = [
    [
        ("lock", "signoff lock"),
    ],
    [
        ("signoff-rbc_bank",
         "signoff run signoff/rbc_bank.toml --only lock,design,bench,coverage,mutants"
         " -j 4 --out build/ci/signoff-rbc_bank"),
        ("signoff-crieff_rbc",
         "signoff run signoff/crieff_rbc.toml --only lock,design,bench,coverage,mutants"
         " -j 4 --out build/ci/signoff-crieff_rbc"),
        ("flow-rbc_bank", "make ci-flow"),
    ],
    [
        ("early-rbc_bank", "make ci-early-rbc_bank"),
        ("early-crieff_rbc", "make ci-early-crieff_rbc"),
        ("floorplan-rbc_bank", "make check-floorplan"),
        ("handoff-bad", "make handoff-checks-bad"),
        ("workload-cases", "make check-workload-cases"),
        ("sequences-depth4", "make check-sequences SEQUENCE_DEPTH=4 SEQUENCE_NAME=depth4"),
        ("sequences-bad", "make check-sequences-bad"),
    ],
]


def run(name, command):
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, shell=True, cwd=ROOT, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    return name, command, status, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated check names")
    args = parser.parse_args()
    wanted = set(args.only.split(",")) if args.only else None

    LOGS.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for group in GROUPS:
        jobs = [job for job in group if wanted is None or job[0] in wanted]
        if not jobs:
            continue
        with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
            results = list(pool.map(lambda job: run(*job), jobs))
        for name, command, status, seconds, log in results:
            verdict = "PASS" if status == 0 else "FAIL"
            print(f"{verdict} {name} ({seconds:.0f} s): {command}", flush=True)
            lines = log.read_text(errors="replace").splitlines()
            shown = lines[-40:] if status else [line for line in lines if line.startswith("SIGNOFF ")]
            for line in shown:
                print(f"    {line}")
            if status == 0:
                passed += 1
            else:
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
