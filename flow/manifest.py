#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder", type=pathlib.Path, help="hand-off folder")
parser.add_argument("--run", required=True, help="run whose routed builds are handed off")
parser.add_argument("--source", action="append", default=[], metavar="FILE=ORIGIN",
                    help="what made a file of the folder, by its path in the folder")
parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                    help="sign-off report of a level")
parser.add_argument("--output", type=pathlib.Path, required=True)
arguments = parser.parse_args()

# Read the commit, marked dirty when the work tree differs from it
commit = git("rev-parse", "HEAD")
changes = [line for line in git("status", "--porcelain").splitlines() if line]
if changes:
    commit += f" dirty ({len(changes)} paths differ from the commit)"

# Read each level's sign-off verdict
verdicts = []
for entry in arguments.signoff:
    level, report = entry.split("=", 1)
    try:
        verdict = json.loads(pathlib.Path(report).read_text())["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"manifest: no verdict in {report}: {error}")
    verdicts.append(f"{level} {verdict} ({report})")

# List every file of the folder with its origin
sources = dict(entry.split("=", 1) for entry in arguments.source)
files = sorted(path for path in arguments.folder.rglob("*")
               if path.is_file() and path.resolve() != arguments.output.resolve())
names = [path.relative_to(arguments.folder).as_posix() for path in files]
unknown = [name for name in names if name not in sources]
missing = [name for name in sources if name not in names]
if unknown or missing:
    for name in unknown:
        print(f"manifest: {name} has no origin")
    for name in missing:
        print(f"manifest: {name} is missing")
    sys.exit(1)

rows = []
for path, name in zip(files, names):
    print(f"manifest: {name}")
    rows.append((sha256(path), str(path.stat().st_size), name, sources[name]))
width = max(len(row[1]) for row in rows)
written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

lines = [
    "Mimetite-IMD hand-off views",
    "",
    f"commit    {commit}",
    f"run       {arguments.run}",
    f"written   {written}, by make handoff",
    f"sign-off  {'; '.join(verdicts) if verdicts else 'no report given'}",
    "",
    f"{'sha256':64}  {'bytes':>{width}}  file, origin",
]
lines += [f"{digest}  {size:>{width}}  {name}, {origin}" for digest, size, name, origin in rows]
arguments.output.write_text("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} files written to {arguments.output}")
