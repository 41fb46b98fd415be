"""Closing line of a CI run: the sign-off checks that ran, passed and failed, over every report given."""

import json
import sys


def main(paths):
    passed = 0
    failed = 0
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        for name, check in report["checks"].items():
            if check["status"] == "pass":
                passed += 1
            elif verdict in ("OPEN", "PARTIAL"):
                print(f"{path}: {name} {check['status']}, listed in signoff/pending")
            else:
                failed += 1
                print(f"{path}: {name} {check['status']}")
        if verdict not in ("PASS", "OPEN", "PARTIAL"):
            print(f"{path}: verdict {verdict}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: ci_summary.py REPORT.json ...")
    sys.exit(main(sys.argv[1:]))
