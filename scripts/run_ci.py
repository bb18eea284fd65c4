#!/usr/bin/env python3
"""Run the CI test list and print the closing count."""
import subprocess
import sys
import time
from pathlib import Path


def read_tests(folder):
    tests = []
    files = sorted(Path(folder).glob("*.txt"))
    if not files:
        raise SystemExit(f"no test lists in {folder}")
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, sep, command = line.partition(":")
            if not sep or not command.strip():
                raise SystemExit(f"{path}:{number}: expected 'name: command'")
            tests.append((f"{path.stem}/{name.strip()}", command.strip()))
    return tests


def read_misses(path):
    misses = {}
    if not path.exists():
        return misses
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, sep, reason = line.partition(":")
        if not sep or not reason.strip():
            raise SystemExit(f"{path}:{number}: expected 'list/name: reason'")
        misses[name.strip()] = reason.strip()
    return misses


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/ci.d"
    tests = read_tests(folder)
    misses = read_misses(Path(folder).parent / "known_misses.txt")
    unknown = sorted(set(misses) - {name for name, _ in tests})
    if unknown and folder == "tests/ci.d":
        raise SystemExit(f"known misses name no test: {', '.join(unknown)}")
    passed, failed, missed = [], [], []
    log_dir = Path("build/ci")
    log_dir.mkdir(parents=True, exist_ok=True)
    for name, command in tests:
        start = time.time()
        log = log_dir / (name.replace("/", "__") + ".log")
        with log.open("w") as out:
            result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        if name in misses:
            # A known miss still runs. It is reported apart, and a pass fails the run
            # so that the list is kept true.
            if result.returncode == 0:
                print(f"FAIL {name} ({seconds:.0f} s): listed as a known miss but passed", flush=True)
                failed.append(name)
            else:
                print(f"MISS {name} ({seconds:.0f} s): {misses[name]}", flush=True)
                missed.append(name)
            continue
        status = "PASS" if result.returncode == 0 else "FAIL"
        print(f"{status} {name} ({seconds:.0f} s)", flush=True)
        if result.returncode == 0:
            passed.append(name)
        else:
            failed.append(name)
            print("".join(log.read_text().splitlines(keepends=True)[-30:]), flush=True)
    print(f"{len(missed)} known misses (tests/known_misses.txt), not counted below")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
