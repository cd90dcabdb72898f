#!/usr/bin/env python3
"""Copies the hand-off files named in a list into the hand-off folder and writes its manifest."""

import argparse
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_list(path):
    # kind, file in the hand-off folder, source, database, design: one a line, tab-separated
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("copy", "written", "signoff") or not fields[4]:
            sys.exit(f"manifest: {path} line {number} unreadable: {line}")
        rows.append(fields)
    if not rows:
        sys.exit(f"manifest: {path} names no file")
    return rows


def signoff_problem(source, database):
    # Sign-off empties its folder on every run, so its parasitics must come from a run on this very database
    report = pathlib.Path(source).parent.parent / "report.json"
    if not report.is_file():
        return f"no {report} beside {source}"
    inputs = json.loads(report.read_text()).get("inputs", {})
    # The run names its inputs from the project's root, or in full where a link leads out of it
    wanted = pathlib.Path(database).resolve()
    digests = [digest for name, digest in inputs.items() if pathlib.Path(name).resolve() == wanted]
    if not digests:
        return f"the sign-off run in {report.parent} did not read {database}"
    if digests[0] != sha256(database):
        return f"the sign-off run in {report.parent} read another {database}"
    return None


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + (" (dirty: the working tree differs from this commit)" if changes.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("list")
    parser.add_argument("--design", action="append", default=[], metavar="NAME=TEXT",
                        help="what a design named in the list is, for the manifest's head")
    parser.add_argument("--check", action="store_true", help="only check that every source is there")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    rows = read_list(args.list)
    designs = {}
    for item in args.design:
        name, separator, text = item.partition("=")
        if not separator or not name or name in designs:
            sys.exit(f"manifest: --design '{item}' must be NAME=TEXT, once for each design")
        designs[name] = text

    problems = []
    names = [row[1] for row in rows]
    problems += [f"{name} is named twice in {args.list}" for name in sorted(set(names)) if names.count(name) > 1]
    for kind, name, source, database, design in rows:
        found = []
        if kind != "written" and not pathlib.Path(source).is_file():
            found.append(f"missing file {source}")
        if database != "-" and not pathlib.Path(database).is_file():
            found.append(f"missing file {database}")
        if kind == "signoff" and not found:
            found.append(signoff_problem(source, database))
        if kind == "written" and not args.check and not (folder / name).is_file():
            found.append(f"missing file {folder / name}, written from {source}")
        problems += [problem for problem in found if problem]
    if problems:
        for problem in dict.fromkeys(problems):
            print(f"handoff: {problem}")
        sys.exit(1)
    if args.check:
        return

    lines = [f"# fst_top hand-off, commit {commit()}"]
    lines += [f"# {name}: {text}" for name, text in designs.items()]
    lines.append("file,design,sha256,source,database,database_sha256")
    for kind, name, source, database, design in rows:
        target = folder / name
        if kind != "written":
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
        database_hash = sha256(database) if database != "-" else "-"
        lines.append(",".join([name, design, sha256(target), source, database, database_hash]))
    (folder / "manifest.csv").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {folder}, manifest {folder / 'manifest.csv'}")


if __name__ == "__main__":
    main()
