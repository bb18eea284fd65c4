#!/usr/bin/env python3
"""Run the CI test lists and print the closing count."""
import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path


def read_tests(folder):
    lists = {}
    files = sorted(Path(folder).glob("*.txt"))
    if not files:
        raise SystemExit(f"no test lists in {folder}")
    for path in files:
        tests = lists.setdefault(path.stem, [])
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, sep, command = line.partition(":")
            if not sep or not command.strip():
                raise SystemExit(f"{path}:{number}: expected 'name: command'")
            tests.append((f"{path.stem}/{name.strip()}", command.strip()))
    return lists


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


# KNOWN FAILURES
# A known miss counts as such only when it fails with exactly the FAIL lines listed for it, so
# a new failure, a harness error or a crash in a listed test still fails the run.
def failures_folder(folder):
    return Path(folder).parent / "cases" / "misses"


def failures_file(folder, name):
    return failures_folder(folder) / f"{name}.txt"


def read_failures(path):
    if not path.exists():
        return None
    return {line.strip() for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")}


def compare_failures(expected, returncode, text):
    """Differences from a failure with exactly the EXPECTED lines, empty if there are none."""
    if returncode == 0:
        return ["listed as a known miss but passed"]
    seen = {line.strip() for line in text.splitlines() if line.startswith("FAIL")}
    problems = [] if 0 < returncode < 128 else [f"ended with status {returncode}"]
    problems += [f"new: {line}" for line in sorted(seen - expected)]
    problems += [f"gone: {line}" for line in sorted(expected - seen)]
    return problems


class Results:
    def __init__(self, misses, expected):
        self.misses = misses
        self.expected = expected
        self.passed, self.failed, self.missed = [], [], []
        self.lock = threading.Lock()

    def record(self, name, returncode, seconds, log, message=""):
        with self.lock:
            text = log.read_text(errors="replace") if log else message
            tail = "".join(text.splitlines(keepends=True)[-30:])
            if name in self.misses:
                # A known miss still runs. It is reported apart, and a pass or any other
                # outcome fails the run so that the list is kept true.
                path, expected = self.expected[name]
                problems = compare_failures(expected, returncode, text)
                if not problems:
                    print(f"MISS {name} ({seconds:.0f} s): {self.misses[name]}", flush=True)
                    self.missed.append(name)
                    return
                print(f"FAIL {name} ({seconds:.0f} s): listed as a known miss, "
                      f"but not with exactly the failures in {path}", flush=True)
                shown = "".join(f"  {problem}\n" for problem in problems[:40])
                if len(problems) > 40:
                    shown += f"  ... {len(problems) - 40} more\n"
                print(shown + tail, flush=True)
                self.failed.append(name)
                return
            status = "PASS" if returncode == 0 else "FAIL"
            print(f"{status} {name} ({seconds:.0f} s)", flush=True)
            if returncode == 0:
                self.passed.append(name)
            else:
                self.failed.append(name)
                print(tail, flush=True)


def run_list(tests, results, log_dir):
    for name, command in tests:
        start = time.time()
        log = log_dir / (name.replace("/", "__") + ".log")
        with log.open("w") as out:
            result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        results.record(name, result.returncode, time.time() - start, log)


def match(folder, name, log):
    """Compare the FAIL lines of one log with those listed for the known miss NAME."""
    path = failures_file(folder, name)
    expected = read_failures(path)
    if not expected:
        print(f"FAIL no FAIL lines listed for {name} in {path}")
        return 1
    problems = compare_failures(expected, 1, Path(log).read_text(errors="replace"))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL {log}: {len(problems)} differences from the failures listed for {name}")
        return 1
    print(f"{log}: exactly the failures listed for {name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="tests/ci.d")
    parser.add_argument("--match", nargs=2, metavar=("LIST/NAME", "LOG"),
                        help="only compare LOG with the failures listed for a known miss")
    parser.add_argument("--jobs", type=int, default=1, help="lists run side by side")
    parser.add_argument("--after", action="append", default=[], metavar="LIST=EARLIER",
                        help="LIST starts only when EARLIER has finished")
    parser.add_argument("--early", action="append", default=[], metavar="LIST",
                        help="long lists that take the first free slots")
    args = parser.parse_args()
    if args.match:
        return match(args.folder, *args.match)

    lists = read_tests(args.folder)
    misses = read_misses(Path(args.folder).parent / "known_misses.txt")
    names = {name for tests in lists.values() for name, _ in tests}
    unknown = sorted(set(misses) - names)
    if unknown and args.folder == "tests/ci.d":
        raise SystemExit(f"known misses name no test: {', '.join(unknown)}")
    expected = {}
    for name in misses:
        path = failures_file(args.folder, name)
        expected[name] = (path, read_failures(path))
        # An empty list would let any failure without FAIL lines pass as the miss
        if not expected[name][1]:
            raise SystemExit(f"known miss {name} has no FAIL lines listed in {path}")
    folder = failures_folder(args.folder)
    stale = sorted(str(path) for path in folder.rglob("*.txt")
                   if str(path.relative_to(folder).with_suffix("")) not in misses)
    if stale and args.folder == "tests/ci.d":
        raise SystemExit(f"failure lists of no known miss: {', '.join(stale)}")
    after = {}
    for pair in args.after:
        later, sep, earlier = pair.partition("=")
        if not sep or later not in lists or earlier not in lists:
            raise SystemExit(f"--after {pair}: expected LIST=EARLIER with two test lists")
        after.setdefault(later, []).append(earlier)

    results = Results(misses, expected)
    log_dir = Path("build/ci")
    log_dir.mkdir(parents=True, exist_ok=True)

    # The prepare list builds what several lists share, so it runs alone and first. The other
    # lists write only their own build folders and run side by side, in the order of --after.
    if "prepare" in lists:
        run_list(lists.pop("prepare"), results, log_dir)
    finished = {name: threading.Event() for name in lists}
    slots = threading.Semaphore(max(1, args.jobs))

    def worker(name):
        try:
            for earlier in after.get(name, []):
                finished[earlier].wait()
            with slots:
                run_list(lists[name], results, log_dir)
        except Exception as error:
            results.record(f"{name}/(runner)", 1, 0.0, None, str(error))
        finally:
            finished[name].set()

    # Threads queue on the slots in the order they start
    order = [name for name in args.early if name in lists]
    order += sorted(set(lists) - set(order), key=lambda name: -len(lists[name]))
    threads = [threading.Thread(target=worker, args=(name,)) for name in order]
    for thread in threads:
        thread.start()
        time.sleep(0.05)
    for thread in threads:
        thread.join()

    print(f"{len(results.missed)} known misses (tests/known_misses.txt), not counted below")
    print(f"{len(results.passed)} passed, {len(results.failed)} failed")
    return 0 if not results.failed else 1


if __name__ == "__main__":
    sys.exit(main())
