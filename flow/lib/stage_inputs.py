"""Input hashes of the 900 MHz stages, against the record of release 1.3.

A stage's input is the recipe that make would run for it from a clean
folder, with every prerequisite's, and the content of every committed file
that the recipe names, directly or through the files that it names. The
release 1.3 sources (rtl/, tb/, model/, eco/) count for every stage. The
makefiles that the Makefile includes count through the recipes alone.
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

SOURCES = ("rtl/", "tb/", "model/", "eco/")
SUFFIXES = "tcl|sdc|mk|py|sv|v|patch|eco|tsv|json|toml|sh|txt"
PATH = re.compile(r"(?<![\w/.-])((?:\.\.?/)*(?:[\w.-]+/)*[\w.-]+\.(?:%s))(?![\w])" % SUFFIXES)
ASSIGNMENT = re.compile(r"^\s*(?:export\s+|override\s+)?(\w+)\s*[:?]?=\s*\$\((\w+)\)/(\S+)\s*$", re.M)
SCRIPT_JOIN = re.compile(r"\[file join \[file dirname \[info script\]\]((?: [\w.-]+)+)\]")
VARIABLE_JOIN = re.compile(r"\[file join \$\w+ ([\w.-]+)\]")
ROOTS = ("PROJECT_ROOT", "GRADE_ROOT", "CURDIR")


def tracked(root):
    output = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True, check=True).stdout
    return set(output.split())


def recipe(root, target):
    # A database that only the flow writes has no rule of its own, so it
    # stands as an empty file in the scratch copy. Make runs without the
    # caller's settings (CI sets TILE_VIEW_STAGE, for one), as a clean
    # shell would run it.
    environment = {key: os.environ[key] for key in ("PATH", "HOME") if key in os.environ}
    for attempt in range(100):
        result = subprocess.run(["make", "-n", "-B", "--no-print-directory", "MAKE=true", target], cwd=root,
                                capture_output=True, text=True, env=environment)
        missing = re.search(r"No rule to make target '(build/[^']+)'", result.stderr)
        if result.returncode == 0 or not missing:
            break
        os.makedirs(os.path.join(root, os.path.dirname(missing.group(1))), exist_ok=True)
        open(os.path.join(root, missing.group(1)), "w").close()
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"FAIL make -n {target} gave no recipe: {result.stderr.strip()[-300:]}")
    return result.stdout.replace(os.path.abspath(root) + "/", "./")


def scratch_copy(root, files):
    copy = tempfile.mkdtemp(prefix="stage_inputs_")
    for path in files:
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(os.path.join(root, path), os.path.join(copy, path))
    return copy


def references(text, folder, files):
    found = set()
    values = {name: "" for name in ROOTS}
    for name, base, rest in ASSIGNMENT.findall(text):
        if base in values:
            values[name] = os.path.join(values[base], rest)
    for name, value in values.items():
        text = text.replace("$(%s)/" % name, value + "/" if value else "")
    for match in SCRIPT_JOIN.finditer(text):
        found.add(os.path.normpath(os.path.join(folder, *match.group(1).split())))
    for match in VARIABLE_JOIN.finditer(text):
        found.add(os.path.normpath(os.path.join(folder, match.group(1))))
    for match in PATH.finditer(text):
        path = match.group(1)
        found.add(os.path.normpath(path))
        found.add(os.path.normpath(os.path.join(folder, path)))
    return found & files


def included(root):
    with open(os.path.join(root, "Makefile")) as handle:
        return {"Makefile"} | set(re.findall(r"^include (\S+)$", handle.read(), re.M))


def stage_hash(root, target, files):
    text = recipe(root, target)
    files = files - included(root)
    inputs = {path for path in files if path.startswith(SOURCES)}
    queue = sorted(references(text, "", files))
    while queue:
        path = queue.pop()
        if path in inputs:
            continue
        inputs.add(path)
        with open(os.path.join(root, path), errors="replace") as handle:
            queue.extend(references(handle.read(), os.path.dirname(path), files) - inputs)
    digest = hashlib.sha1(text.encode())
    for path in sorted(inputs):
        with open(os.path.join(root, path), "rb") as handle:
            digest.update(("%s %s\n" % (path, hashlib.sha1(handle.read()).hexdigest())).encode())
    return digest.hexdigest(), sorted(inputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".")
    parser.add_argument("--record", help="compare with the hashes of this record")
    parser.add_argument("--list", action="store_true", help="print each stage's files")
    parser.add_argument("stages", nargs="*", help="make targets, when no record is given")
    arguments = parser.parse_args()

    files = tracked(arguments.root)
    expected = {}
    if arguments.record:
        with open(arguments.record) as handle:
            for line in handle:
                match = re.match(r"^([0-9a-f]{40})  (\S+)$", line.strip())
                if match:
                    expected[match.group(2)] = match.group(1)
        if not expected:
            sys.exit(f"FAIL {arguments.record} holds no stage hash")

    failed = 0
    copy = scratch_copy(arguments.root, files)
    for stage in arguments.stages or list(expected):
        digest, inputs = stage_hash(copy, stage, files)
        if arguments.list:
            print("# %s: %s" % (stage, " ".join(inputs)))
        if not expected:
            print("%s  %s" % (digest, stage))
        elif digest == expected[stage]:
            print("PASS %s %s" % (stage, digest[:12]))
        else:
            print("FAIL %s %s, recorded %s" % (stage, digest[:12], expected[stage][:12]))
            failed += 1
    shutil.rmtree(copy)
    if expected:
        print("stage inputs: %d of %d stages as recorded" % (len(expected) - failed, len(expected)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
