#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import shlex
import subprocess
import sys

STATUSES = (("pass", "passed"), ("fail", "failed"), ("open", "open"), ("n/a", "not applicable"))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def version(command):
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"'{command}' did not run: {error}") from None
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        raise RuntimeError(f"'{command}' gave no version (exit {result.returncode})")
    return lines[0]


def signoff(level, path):
    """Lines of the manifest for one level's sign-off report."""
    try:
        report = json.load(open(path))
        verdict, checks = report["verdict"], report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RuntimeError(f"no verdict for {level} in {path}: {error}") from None
    if report.get("name") != level:
        raise RuntimeError(f"{path} is the report of {report.get('name')}, not of {level}")

    counts = []
    for status, word in STATUSES:
        names = [name for name, check in checks.items() if check.get("status") == status]
        counts.append(f"{len(names)} {word}" + (f" ({', '.join(names)})" if names and status in ("fail", "open") else ""))
    others = [name for name, check in checks.items() if check.get("status") not in dict(STATUSES)]
    not_run = list(report.get("not_run", [])) + others
    counts.append(f"{len(not_run)} not run" + (f" ({', '.join(not_run)})" if not_run else ""))
    lines = [f"sign-off {level}\t{os.path.abspath(path)}",
             f"  verdict {verdict}: {', '.join(counts)}"]

    pending = [(name, item) for name, check in checks.items() for item in check.get("items", []) if "pending" in item]
    for name, item in pending:
        lines.append(f"  pending {level}:{name}:{item['name']} ({item['status']}, {item.get('text', '')}): {item['pending']}")
    if not pending:
        lines.append("  pending: none")

    # The files that the run read, against the same paths now.
    changed = []
    inputs = report.get("inputs", {})
    for input_path, sha in sorted(inputs.items()):
        if not os.path.isfile(input_path) or digest(input_path) != sha:
            changed.append(input_path)
    lines.append(f"  inputs: {len(inputs) - len(changed)} of {len(inputs)} unchanged since the run"
                 + (f", changed: {' '.join(changed)}" if changed else ""))
    return lines


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("--signoff", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT_JSON"))
    parser.add_argument("--version-command", nargs="+", default=[], metavar="COMMAND")
    options = parser.parse_args()

    try:
        reports = [line for level, path in options.signoff for line in signoff(level, path)]
        commit = git("rev-parse", "HEAD").strip()
        dirty = [line[3:] for line in git("status", "--porcelain").splitlines()]
        versions = [f"  {version(command)}" for command in options.version_command]
    except RuntimeError as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    files = []
    for directory, _, names in os.walk(options.folder):
        for name in names:
            path = os.path.join(directory, name)
            relative = os.path.relpath(path, options.folder)
            if relative != "MANIFEST.txt":
                files.append((relative, os.path.getsize(path), digest(path)))
    if not files:
        print(f"handoff_manifest: {options.folder} holds no files", file=sys.stderr)
        return 1

    lines = [f"commit\t{commit}",
             f"tree\t{'dirty, ' + str(len(dirty)) + ' paths changed or untracked' if dirty else 'clean'}"]
    lines += [f"  {path}" for path in dirty]
    lines.append(f"written\t{datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}")
    lines += ["", "versions"] + versions + [""] + reports + ["", "bytes\tsha256\tfile"]
    lines += [f"{size}\t{sha}\t{path}" for path, size, sha in sorted(files)]
    with open(os.path.join(options.folder, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files in {os.path.join(options.folder, 'MANIFEST.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
