#!/usr/bin/env python3
"""usage: final_sources.py FOLDER PATCH... --tests TESTS"""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

TREES = ("rtl", "tb", "model")


def apply(folder, patch):
    # an empty patch changes nothing, and patch itself rejects empty input
    text = patch.read_text()
    if not text.strip():
        print(f"{patch}: empty, nothing applied")
        return
    lines = text.splitlines()
    for old, new in zip(lines, lines[1:]):
        if not (old.startswith("--- ") and new.startswith("+++ ")):
            continue
        for header in (old, new):
            path = header[4:].split("\t")[0].strip()
            parts = path.split("/")
            if path != "/dev/null" and (len(parts) < 3 or parts[1] not in TREES):
                sys.exit(f"{patch}: changes {path}, outside {', '.join(TREES)}")
    result = subprocess.run(
        ["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder),
         "-i", str(patch.resolve())],
        capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"{patch}: does not apply to {', '.join(TREES)} without fuzz\n{result.stderr}")


def bench_tests(path):
    tests = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            tests.append(line)
    if not tests:
        sys.exit(f"{path}: no bench runs")
    return tests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--tests", type=pathlib.Path, required=True)
    parser.add_argument("patches", type=pathlib.Path, nargs="*")
    args = parser.parse_args()

    shutil.rmtree(args.folder, ignore_errors=True)
    args.folder.mkdir(parents=True)
    for tree in TREES:
        shutil.copytree(tree, args.folder / tree)
    for patch in args.patches:
        apply(args.folder, patch)

    def moved(path):
        return (args.folder / path).as_posix()

    design = json.loads(pathlib.Path("design.json").read_text())

    # RTL: the package first, then every other file of the patched rtl/
    rtl = sorted(path.name for path in (args.folder / "rtl").glob("*.sv"))
    rtl.remove("fce_pkg.sv")
    design["files"] = [moved("rtl/fce_pkg.sv")] + [moved(f"rtl/{name}") for name in rtl]

    # Bench: the base list in its order without the files that the patch
    # deleted, and compiled files that it added go in ahead of the top, which
    # comes last.
    bench = design["bench"]
    base_files = [name for name in bench["files"] if (args.folder / name).exists()]
    added = sorted(path.relative_to(args.folder).as_posix()
                   for tree in ("tb", "model") for path in (args.folder / tree).rglob("*.sv")
                   if path.relative_to(args.folder).as_posix() not in bench["files"])
    bench["files"] = [moved(name) for name in base_files[:-1] + added + base_files[-1:]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["plusargs"] = bench_tests(args.tests)
    design["model"] = moved(design["model"])

    (args.folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.folder}: {len(design['files'])} RTL files, {len(bench['files'])} bench files, "
          f"{len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
