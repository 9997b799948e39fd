#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_verdict.py : the verdict of an equivalence report
# ----------------------------------------------------------------------------
"""Exit 0 if the equivalence report's verdict is the one named."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equivalence_verdict.py REPORT.json VERDICT")
    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        print(f"equivalence_verdict.py: {sys.argv[1]}: {error}")
        return 1
    verdict = report.get("verdict")
    print(f"equivalence verdict: {verdict} (expected {sys.argv[2]})")
    return 0 if verdict == sys.argv[2] else 1


if __name__ == "__main__":
    sys.exit(main())
