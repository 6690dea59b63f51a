#!/usr/bin/env python3
"""Pass only if an eqcheck job refuted the proof at the named port or register."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("job", type=pathlib.Path, help="the job's work folder, as eco_run.sh leaves it")
    parser.add_argument("--point", required=True, help="the compare point that the planted fault must show at")
    args = parser.parse_args()
    name = args.job.name

    # Exit status and report
    try:
        status = int((args.job / "exit_status").read_text())
        report = json.loads((args.job / "report.json").read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"refuted: {name}: no readable result: {error}")

    verdict = report.get("verdict")
    comparison = report.get("comparison") or {}
    differences = comparison.get("differences") or []
    if status != 1 or report.get("exit_code") != 1 or verdict != "NOT-EQUIVALENT":
        sys.exit(f"refuted: {name}: eqcheck exit {status}, verdict {verdict}: {report.get('why')}")
    if comparison.get("difference_kind") != "refuted" or not differences:
        sys.exit(f"refuted: {name}: no difference listed ({comparison.get('difference_kind')})")

    # The planted point among the differences
    shown = [d for d in differences if args.point in (d.get("golden"), d.get("candidate"))]
    for difference in differences:
        print(f"refuted: {name}: {difference.get('golden')} against {difference.get('candidate')}"
              f" in frame {difference.get('frames')}")
    if not shown:
        sys.exit(f"refuted: {name}: no difference at {args.point}")
    print(f"refuted: {name}: {report.get('why')}")


if __name__ == "__main__":
    main()
