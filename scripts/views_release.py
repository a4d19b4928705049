import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load(report):
    with open(report) as stream:
        return json.load(stream)


# every source of a view must be a file that the sign-off run judged, unchanged since
def check_inputs(arguments):
    report = load(arguments.report)
    inputs = report.get("inputs", {})
    failed = 0
    for name in arguments.files:
        if name not in inputs:
            print(f"views: {name} is not among the inputs of {arguments.report}")
            failed += 1
        elif not os.path.isfile(name):
            print(f"views: {name} is missing")
            failed += 1
        elif sha256(name) != inputs[name]:
            print(f"views: {name} has changed since the sign-off run {arguments.report}")
            failed += 1
    print(f"views: {report.get('name')} sign-off {report.get('verdict')}, "
          f"{len(arguments.files) - failed} of {len(arguments.files)} sources as judged")
    return failed == 0


# every view present and not empty, then the record of the release
def write_manifest(arguments):
    missing = [name for name in arguments.views
               if not os.path.isfile(os.path.join(arguments.folder, name))
               or os.path.getsize(os.path.join(arguments.folder, name)) == 0]
    for name in missing:
        print(f"views: {os.path.join(arguments.folder, name)} is missing or empty")
    if missing:
        return False

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.rstrip()
    lines = [f"commit {commit or 'unknown'}{' with uncommitted changes' if changed else ''}"]
    # the sign-off runs and the IR maps write their records into runs/, so
    # a build's own checkout shows those files as changed
    lines += [f"changed: {line[3:]}" for line in changed.splitlines()]
    for path in arguments.report:
        report = load(path)
        lines.append(f"sign-off {report.get('name')}: {report.get('verdict')} ({path}, signoff {report.get('version')})")
    lines.append("")
    for name in arguments.views:
        path = os.path.join(arguments.folder, name)
        lines.append(f"{sha256(path)}  {os.path.getsize(path):>11}  {name}")
    with open(os.path.join(arguments.folder, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"views: {len(arguments.views)} views in {arguments.folder}, listed in its MANIFEST")
    return True


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
inputs = commands.add_parser("inputs")
inputs.add_argument("--report", required=True)
inputs.add_argument("files", nargs="+")
manifest = commands.add_parser("manifest")
manifest.add_argument("--folder", required=True)
manifest.add_argument("--report", action="append", default=[])
manifest.add_argument("views", nargs="+")
arguments = parser.parse_args()
sys.exit(0 if {"inputs": check_inputs, "manifest": write_manifest}[arguments.command](arguments) else 1)
