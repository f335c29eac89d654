"""Violations of the scratch session's router: only a branch's short with its own net may stay.

python3 eco/route_violations.py REPORT BRANCHES
REPORT is detailed_route's -output_drc file, BRANCHES the scratch
session's JSON of extended nets and their branch nets.
"""

import json
import re
import sys


class ReportError(Exception):
    pass


def judge(text, branches):
    """The number of accepted shorts, and the other violations."""
    own = {branch: name for name, branch in branches.items()}
    accepted = 0
    others = []
    if text.strip() and not text.lstrip().startswith("violation type: "):
        raise ReportError(f"unparsed line: {text.strip().splitlines()[0][:80]}")
    for entry in re.split(r"(?m)^violation type: ", text)[1:]:
        lines = entry.rstrip("\n").split("\n")
        kind = lines[0].strip()
        for line in lines[1:]:
            if not re.match(r"\s*(srcs:(\s+\S+)*|bbox = .*)\s*$", line):
                raise ReportError(f"unparsed line: {line.strip()[:80]}")
        sources = re.findall(r"net:(\S+)", entry)
        if not kind or not any(line.strip().startswith("bbox") for line in lines[1:]):
            raise ReportError(f"incomplete violation: {kind or '(no type)'}")
        if kind == "Short" and len(sources) == 2 and (own.get(sources[0]) == sources[1]
                                                      or own.get(sources[1]) == sources[0]):
            accepted += 1
        else:
            others.append(f"{kind} {' '.join(sources)}")
    return accepted, others


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    try:
        text = open(sys.argv[1]).read()
        branches = json.load(open(sys.argv[2]))
        accepted, others = judge(text, branches)
    except (OSError, ValueError, ReportError) as error:
        print(f"route_violations: FAIL: {error}")
        return 1
    if others:
        print(f"route_violations: FAIL: {len(others)} routing violations: {'; '.join(others[:5])}")
        return 1
    print(f"route_violations: PASS, no routing violation but {accepted} shorts of a branch with its own net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
