#!/usr/bin/env python3
"""Draw planted faults into the fault table and check that CI catches each one."""
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

TABLE = Path("tests/planted/faults.tsv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "build", "check", "note"]

# FIXED OPERATOR LIST
# Each operator is (name, applies-to suffixes, pattern, replacement function).
OPERATORS = [
    ("relational", (".sv",), re.compile(r"(?<![<>=!])(<|>)(?![<>=])"),
     lambda m: {"<": ">=", ">": "<="}[m.group(1)]),
    ("equality", (".sv",), re.compile(r"(==|!=)"),
     lambda m: {"==": "!=", "!=": "=="}[m.group(1)]),
    ("arithmetic", (".sv",), re.compile(r"(?<=[\w)\]] )([+-])(?= [\w(])"),
     lambda m: {"+": "-", "-": "+"}[m.group(1)]),
    ("bitwise", (".sv",), re.compile(r"(?<=[\w)\]] )([&|^])(?= [\w(~])"),
     lambda m: {"&": "|", "|": "&", "^": "&"}[m.group(1)]),
    ("constant", (".sv",), re.compile(r"(?<![\w'.])(\d+)(?![\w'.])"),
     lambda m: str(int(m.group(1)) + 1)),
    ("frequency", (".lpf",), re.compile(r"(FREQUENCY\s+(?:PORT|NET)\s+\"?[\w\[\]./]+\"?\s+)([\d.]+)"),
     lambda m: m.group(1) + f"{float(m.group(2)) / 2:g}"),
    ("io_type", (".lpf",), re.compile(r"IO_TYPE=LVDS\b"),
     lambda m: "IO_TYPE=LVCMOS25"),
    ("site", (".lpf",), re.compile(r"(LOCATE\s+COMP\s+\"[\w\[\]]+\"\s+SITE\s+\")(\w+)(\")"),
     lambda m: m.group(1) + "A2" + m.group(3)),
]
BY_NAME = {op[0]: op for op in OPERATORS}


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit(f"{TABLE}: unexpected columns {sorted(row)}")
    return rows


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path, operator):
    name, suffixes, pattern, _ = BY_NAME[operator]
    if path.suffix not in suffixes:
        raise SystemExit(f"operator {name} does not apply to {path}")
    found = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        code = text.split("//")[0]
        if not code.strip() or code.lstrip().startswith(("`", "import", "module", "package")):
            continue
        if pattern.search(code):
            found.append((number, text))
    return found


def mutate_line(text, operator):
    _, _, pattern, replace = BY_NAME[operator]
    code, sep, comment = text.partition("//")
    match = pattern.search(code)
    if not match:
        return None
    return code[:match.start()] + replace(match) + code[match.end():] + sep + comment


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    path = Path(args.file)
    operators = args.operator or [op[0] for op in OPERATORS if path.suffix in op[1]]
    rng.shuffle(operators)
    for operator in operators:
        lines = candidates(path, operator)
        if not lines:
            continue
        number, text = rng.choice(lines)
        mutated = mutate_line(text, operator)
        next_id = 1 + max((int(row["id"]) for row in rows), default=0)
        rows.append({"id": str(next_id), "file": str(path), "line": str(number),
                     "operator": operator, "original": text.strip(), "mutated": mutated.strip(),
                     "build": args.build, "check": args.check, "note": ""})
        write_table(rows)
        print(f"drew fault {next_id}: {path}:{number} {operator}")
        return 0
    raise SystemExit(f"no line of {path} takes any of {operators}")


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                           text=True, check=True).stdout.split("\n")
    for name in files:
        if not name or name.startswith("build"):
            continue
        source = Path(name)
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (destination / "build").mkdir()


def run(args):
    rows = read_table()
    if not rows:
        raise SystemExit(f"{TABLE} has no faults")
    selected = [row for row in rows if not args.id or row["id"] in args.id]
    missed = 0
    for row in selected:
        if row["note"].startswith(("equivalent", "does not build", "line gone")):
            print(f"fault {row['id']}: listed as {row['note']}, not run")
            continue
        work = Path("build/planted") / row["id"]
        copy_tree(work)
        target = work / row["file"]
        lines = target.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            print(f"FAIL fault {row['id']}: line {row['file']}:{row['line']} is gone; "
                  "mark it 'line gone' and draw another")
            missed += 1
            continue
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutated"] + "\n"
        target.write_text("".join(lines))
        log = work / "check.log"
        with log.open("w") as out:
            built = subprocess.run(row["build"], shell=True, cwd=work, stdout=out,
                                   stderr=subprocess.STDOUT, timeout=args.timeout)
        if built.returncode != 0:
            print(f"FAIL fault {row['id']}: does not build ({row['build']}); "
                  "mark it 'does not build' and draw another")
            missed += 1
            continue
        with log.open("a") as out:
            result = subprocess.run(row["check"], shell=True, cwd=work, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        if result.returncode == 0:
            print(f"FAIL fault {row['id']} ({row['file']}:{row['line']} {row['operator']}) "
                  f"was not caught by: {row['check']}")
            missed += 1
        else:
            print(f"caught fault {row['id']} ({row['file']}:{row['line']} {row['operator']})")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="add one fault to the table")
    draw_parser.add_argument("--file", required=True)
    draw_parser.add_argument("--build", required=True, help="command that must pass on the fault")
    draw_parser.add_argument("--check", required=True, help="command that must fail on the fault")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--operator", action="append", choices=sorted(BY_NAME))
    run_parser = commands.add_parser("run", help="plant each fault in a copy and run its check")
    run_parser.add_argument("--id", action="append")
    run_parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--table", type=Path, default=TABLE, help="fault table")
    args = parser.parse_args()
    globals()["TABLE"] = args.table
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
