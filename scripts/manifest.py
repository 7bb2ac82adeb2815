#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description="Size and sha256 of every hand-off view, with its origin.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--database", required=True, help="the routed database the views were made from")
    parser.add_argument("--run", required=True, help="the sign-off run whose reports were used")
    parser.add_argument("--layout-run", default="", help="the flow run that made the database, where it is known")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAULT: cannot read the commit: {error}")
        return 1
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(args.database), datetime.timezone.utc)
    lines = [
        f"commit at hand-off: {commit}" + (f" with {len(changed)} changed files ({', '.join(changed)})" if changed else ""),
        f"layout run: {args.layout_run or 'not recorded by the flow'}",
        f"database: {args.database}, sha256 {digest(args.database)}, written {stamp:%Y-%m-%d %H:%M} UTC",
        f"sign-off run: {os.path.normpath(args.run)}",
        f"made: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        f"{'bytes':>12}  {'sha256':64}  view",
    ]
    out = os.path.abspath(args.out)
    count = 0
    for folder, names, files in os.walk(args.dir):
        names.sort()
        for name in sorted(files):
            path = os.path.join(folder, name)
            if os.path.abspath(path) == out:
                continue
            lines.append(f"{os.path.getsize(path):12d}  {digest(path)}  {os.path.relpath(path, args.dir)}")
            count += 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {args.out}, {count} views")
    return 0 if count else 1


if __name__ == "__main__":
    sys.exit(main())
