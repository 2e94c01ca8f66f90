#!/usr/bin/env python3
"""Every Tcl file that a flow stage sources must be one of the stage's make inputs."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
SCRIPT = re.compile(r"(?<![\w/.-])(flow/[\w/.-]+\.tcl)\b")
KIT = "<kit>"


def make_database(directory, makefile):
    command = ["make", "-C", str(directory), "-pnq", "-f", makefile, "stage-inputs-no-such-target"]
    result = subprocess.run(command, capture_output=True, text=True)
    if "# Files" not in result.stdout:
        sys.exit(f"FAIL make printed no database ({' '.join(command)}): {result.stderr.strip()}")
    rules = {}
    target = None
    for line in result.stdout.split("# Files", 1)[1].splitlines():
        if line.startswith("\t"):
            if target is not None:
                rules[target][1].append(line.strip())
            continue
        match = re.match(r"^([^#\s:][^:=]*?)\s*:(?!=)\s*(.*)$", line)
        if match and not line.startswith("."):
            target = match.group(1).strip()
            prerequisites = match.group(2).replace("|", " ").split()
            rules.setdefault(target, ([], []))[0].extend(prerequisites)
        elif not line.strip():
            target = None
    return rules


def resolve(expression, script, level):
    text = expression.replace("[file dirname [file normalize [info script]]]", str(script.parent))
    text = text.replace("[file dirname $level_dir]", "flow").replace("[file dirname $flow_lib]", "flow")
    for name, value in (("$::env(LEVEL)", level), ("$::flow_lib", "flow/lib"), ("$flow_lib", "flow/lib"),
                        ("$level_dir", f"flow/{level}"), ("$level", level)):
        text = text.replace(name, value)
    if text.startswith(("$platform_dir", "$::platform_dir")):
        return KIT
    if "$" in text or "[" in text:
        return None
    return Path(text)


def sourced(root, script, level, seen, problems):
    if script in seen:
        return
    seen.add(script)
    path = root / script
    if not path.is_file():
        problems.append(f"{script}: no such file")
        return
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SOURCE.match(line)
        if not match:
            if re.match(r"^\s*source\b", line):
                problems.append(f"{script}:{number}: unparsed source line: {line.strip()}")
            continue
        target = resolve(match.group(1), script, level)
        if target is None:
            problems.append(f"{script}:{number}: unparsed source path: {match.group(1)}")
        elif target != KIT:
            sourced(root, normal(target), level, seen, problems)


def normal(path):
    parts = []
    for part in path.parts:
        if part == "..":
            parts.pop()
        elif part != ".":
            parts.append(part)
    return Path(*parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default=".", help="project folder")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--build", default="build", help="the make variable BUILD")
    args = parser.parse_args()
    root = Path(args.dir)
    rules = make_database(root, args.makefile)

    stages = 0
    problems = []
    for target, (prerequisites, recipe) in sorted(rules.items()):
        if not target.startswith(args.build + "/"):
            continue
        scripts = sorted({Path(name) for line in recipe for name in SCRIPT.findall(line)})
        if not scripts:
            continue
        stages += 1
        level = Path(target).parts[1]
        # A stage split in two sessions (the second reads the first's database) counts the
        # first's inputs as its own.
        inputs = set()
        pending = list(prerequisites)
        while pending:
            name = pending.pop()
            if name in inputs:
                continue
            inputs.add(name)
            before, steps = rules.get(name, ([], []))
            same = {Path(found) for line in steps for found in SCRIPT.findall(line)} & set(scripts)
            if name.endswith(".md5") or same:
                pending.extend(before)
        for script in scripts:
            seen = set()
            sourced(root, normal(script), level, seen, problems)
            for name in sorted(seen):
                if str(name) not in inputs:
                    problems.append(f"{target}: {script} sources {name}, which is not among its inputs")

    if stages == 0:
        problems.append("no stage target runs a flow script")
    problems = list(dict.fromkeys(problems))
    for problem in problems:
        print("FAIL", problem)
    print(f"{stages} stage targets read, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
