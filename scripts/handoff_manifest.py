import argparse
import hashlib
import os
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(prog="handoff_manifest")
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--view", action="append", default=[], metavar="VIEW=DATABASE",
                        help="a view, relative to the folder, and the database that it is made from")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN", help="the run of each level's databases")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--manifest", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    runs = dict(item.split("=", 1) for item in args.run)

    # VIEWS AGAINST THEIR DATABASES
    problems = []
    for item in args.view:
        view, database = item.split("=", 1)
        path = folder / view
        if not os.path.isfile(database):
            problems.append(f"{view}: its database {database} is missing")
        elif not path.is_file():
            problems.append(f"{view} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{view} is empty")
        elif path.stat().st_mtime < os.path.getmtime(database):
            problems.append(f"{view} is older than {database}")
    files = sorted(path for path in folder.rglob("*") if path.is_file())
    for level in sorted({path.relative_to(folder).parts[0] for path in files}):
        if not runs.get(level):
            problems.append(f"no run is named for {level}")
    if not args.view:
        problems.append("no view was given")
    if problems:
        for problem in problems:
            print(f"FAIL handoff: {problem}")
        sys.exit(f"handoff: {len(problems)} problems, no manifest written")

    # MANIFEST
    rows = [("file", "bytes", "sha256", "commit", "run")]
    for path in files:
        name = path.relative_to(folder)
        rows.append((str(name), str(path.stat().st_size), sha256(path), args.commit, runs[name.parts[0]]))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    with open(args.manifest, "w") as file:
        for row in rows:
            file.write("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[4] + "\n")
    print(f"handoff: {len(files)} files, {len(args.view)} views checked against their databases, manifest {args.manifest}")


if __name__ == "__main__":
    main()
