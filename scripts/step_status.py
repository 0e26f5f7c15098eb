import re
import sys

LINE = re.compile(r"^(\S+): (\d+) s, exit (\d+)$")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: step_status.py TIMES STEP...")
    path, steps = sys.argv[1], sys.argv[2:]
    try:
        with open(path) as times:
            lines = times.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")

    exits = {}
    problems = []
    for line in lines:
        match = LINE.match(line)
        if not match:
            problems.append(f"unparsed line: {line!r}")
            continue
        step, _, status = match.groups()
        if step in exits:
            problems.append(f"{step} recorded twice")
        exits[step] = int(status)

    for step in steps:
        if step not in exits:
            problems.append(f"{step} not recorded")
        elif exits[step] != 0:
            problems.append(f"{step} exit {exits[step]}")
    for step in exits:
        if step not in steps:
            problems.append(f"{step} is not a step of make signoff")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(f"make signoff: {len(problems)} step problems in {path}")
    print(f"make signoff: all {len(steps)} steps exit 0")


if __name__ == "__main__":
    main()
