#!/usr/bin/env python3
import argparse
import json
import sys

ORDER = ["pass", "open", "fail", "n/a"]
WORDS = {"pass": "passed", "open": "open", "fail": "failed", "n/a": "not applicable"}


def summarize(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
        name = report["name"]
        verdict = report["verdict"]
        checks = report["checks"]
        not_run = report["not_run"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"release_verdicts: {path} cannot be read as a sign-off report ({error})")

    # Only a whole run counts; a PARTIAL run or a FAIL is no release.
    if not_run:
        raise SystemExit(f"release_verdicts: {path} is not a whole run ({len(not_run)} checks not run)")
    if verdict not in ("PASS", "OPEN"):
        raise SystemExit(f"release_verdicts: {path} has the verdict {verdict}")

    names = {}
    for check, result in checks.items():
        names.setdefault(result["status"], []).append(check)
    statuses = ORDER + sorted(set(names) - set(ORDER))
    counts = ", ".join(f"{len(names[status])} {WORDS.get(status, status)}" for status in statuses if status in names)
    lists = []
    for status in statuses:
        if status in names and status != "pass":
            entries = []
            for check in names[status]:
                items = [item["name"] for item in checks[check].get("items", [])
                         if item.get("status") not in ("pass", "n/a")]
                entries.append(f"{check} ({', '.join(items)})" if items else check)
            lists.append(f"  {WORDS.get(status, status)}: {', '.join(entries)}")
    return name, f"SIGNOFF {verdict} {name}: {counts}", lists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    summaries = [summarize(path) for path in arguments.reports]
    for _, line, _ in summaries:
        print(line)
    for (name, _, lists), path in zip(summaries, arguments.reports):
        print()
        print(f"{name} ({path})")
        print("\n".join(lists) if lists else "  every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
