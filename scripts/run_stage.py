#!/usr/bin/env python3
# =============================================================================
#  run_stage.py   Rerun a flow stage only when its input content changes
# =============================================================================
"""Usage: run_stage.py NAME --in PATH... --out PATH... -- COMMAND...

The stamp is a SHA-256 over the command line, the tool versions named with
--tool, and the bytes of every input file (directories are walked). The stage
is skipped when build/stamps/NAME.sha256 holds the same digest and every
output exists. File dates are never consulted. RUN_STAGE_SESSION, when set,
joins the digest, so that a release runs every stage once and reuses no
result from before it.
"""
import hashlib
import os
import subprocess
import sys


def walk(path):
    if os.path.isdir(path):
        for root, dirs, files in os.walk(path):
            dirs.sort()
            for name in sorted(files):
                yield os.path.join(root, name)
    elif os.path.exists(path):
        yield path
    else:
        sys.exit(f"run_stage: input {path} does not exist")


def main(argv):
    if "--" not in argv:
        sys.exit(__doc__)
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    if not head or not command:
        sys.exit(__doc__)

    name = head[0]
    groups = {"--in": [], "--out": [], "--tool": []}
    current = None
    for item in head[1:]:
        if item in groups:
            current = item
        elif current is None:
            sys.exit(f"run_stage: stray argument {item}")
        else:
            groups[current].append(item)

    digest = hashlib.sha256()
    digest.update(os.environ.get("RUN_STAGE_SESSION", "").encode() + b"\0")
    digest.update("\0".join(command).encode())
    for tool in groups["--tool"]:
        version = subprocess.run([tool, "--version"], capture_output=True, text=True)
        if version.returncode != 0:
            sys.exit(f"run_stage: {tool} --version failed")
        digest.update(version.stdout.encode())
    for path in groups["--in"]:
        for file in walk(path):
            digest.update(file.encode() + b"\0")
            with open(file, "rb") as handle:
                digest.update(hashlib.sha256(handle.read()).digest())
    value = digest.hexdigest()

    stamp = os.path.join("build", "stamps", name + ".sha256")
    outputs_present = all(os.path.exists(out) for out in groups["--out"])
    if outputs_present and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == value:
                print(f"{name}: inputs unchanged, kept {', '.join(groups['--out']) or 'result'}")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"{name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [out for out in groups["--out"] if not os.path.exists(out)]
    if missing:
        print(f"{name}: command passed but did not write {', '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
