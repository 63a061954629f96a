#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_compare.py    Slack from hand-off views against sign-off's
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

CHECKS = ("setup", "hold")
RESULT_LINE = re.compile(r"^(setup|hold) (\w+) (\w+) (-?\d+\.\d+)$")


def signoff_figures(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"views_compare: cannot read the figures of {path}: {error}")
    return path, figures


def signoff_corners(figures, modes):
    pattern = re.compile(r"^(?:setup|hold)_slack_(?:%s)_(\w+)_ns$" % "|".join(map(re.escape, modes)))
    return sorted({match.group(1) for match in map(pattern.match, figures) if match})


def handoff_slacks(results, mode, corner, problems):
    path = os.path.join(results, f"{mode}_{corner}.txt")
    found = {}
    try:
        with open(path) as listing:
            for number, line in enumerate(listing, start=1):
                match = RESULT_LINE.match(line.rstrip("\n"))
                if not match or match.group(2) != mode or match.group(3) != corner:
                    problems.append(f"{path}:{number}: cannot read '{line.rstrip()}'")
                    continue
                found[match.group(1)] = float(match.group(4))
    except OSError:
        problems.append(f"{path}: no result, see {os.path.splitext(path)[0]}.log")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares the view check's slacks with a sign-off run.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--results", required=True, help="folder of the view check's results")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="hand-off corners")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    report, figures = signoff_figures(args.run)
    corners = signoff_corners(figures, args.modes)
    if not corners:
        raise SystemExit(f"views_compare: {report} holds no slack figure of modes {' '.join(args.modes)}")

    problems = []
    matched = {}
    for corner in args.corners:
        names = [name for name in corners if name.startswith(corner + "_")]
        if len(names) != 1:
            problems.append(f"hand-off corner {corner} matches sign-off corners {names or 'none'}")
            continue
        matched[corner] = names[0]

    lines = [f"views_compare: {args.label} hand-off views ({args.results}) against {report}",
             f"{'Mode':8} {'Corner':6} {'Check':6} {'Hand-off':>10} {'Sign-off':>10} {'Diff (ps)':>10}  Result"]
    worst = 0.0
    for mode in args.modes:
        for corner, signoff_corner in matched.items():
            slacks = handoff_slacks(args.results, mode, corner, problems)
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{signoff_corner}_ns"
                handoff = slacks.get(check)
                signoff = figures.get(key)
                if handoff is None or not isinstance(signoff, (int, float)):
                    missing = "hand-off" if handoff is None else f"sign-off {key}"
                    problems.append(f"{mode} {corner} {check}: no {missing} figure")
                    lines.append(f"{mode:8} {corner:6} {check:6} {'-' if handoff is None else f'{handoff:.6f}':>10} "
                                 f"{'-' if signoff is None else signoff:>10} {'-':>10}  MISSING")
                    continue
                difference = (handoff - signoff) * 1000.0
                worst = max(worst, abs(difference))
                verdict = "ok" if abs(difference) <= args.tolerance_ps else "FAIL"
                if verdict == "FAIL":
                    problems.append(f"{mode} {corner} {check}: {difference:+.1f} ps")
                lines.append(f"{mode:8} {corner:6} {check:6} {handoff:10.6f} {signoff:10.6f} {difference:+10.1f}  {verdict}")

    left = [name for name in corners if name not in matched.values()]
    if left:
        lines.append(f"Not compared, no hand-off views: {', '.join(left)}")
    if problems:
        lines += [f"  {problem}" for problem in problems]
        lines.append(f"views_compare: FAIL  {len(problems)} items, tolerance {args.tolerance_ps:g} ps")
    else:
        lines.append(f"views_compare: PASS  largest difference {worst:.1f} ps, tolerance {args.tolerance_ps:g} ps")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
