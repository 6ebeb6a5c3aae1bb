#!/usr/bin/env python3
"""Writes the design files of both revisions after ECO 1 from design.json, or with --check
fails when they differ."""

import json
import sys

DESIGNS = {
    "designs/jamesonite_eco1.json": "build/eco1/base/src/",
    "designs/jamesonite_drop_eco1.json": "build/eco1/drop/src/",
}

# Runs that go on with the sequences of STATUS.dropped. Sign-off takes twelve runs at most
# and the base bench has twelve, so they ride on existing runs.
CHAINED = {
    "stale": "dropped",
    "ring_reset": "dropped_sweep",
    "registers": "dropped_sweep",
}


def eco1_design(base, source):
    design = json.loads(json.dumps(base))
    design["files"] = [source + name for name in base["files"]]
    design["spec"] = source + base["spec"]
    design["model"] = source + base["model"]

    # The patched bench and its vectors, from the copy
    bench = design["bench"]
    bench["files"] = [source + name for name in base["bench"]["files"]]
    bench["data"] = [source + name for name in base["bench"]["data"]]
    bench["plusargs"] = []
    for arguments in base["bench"]["plusargs"]:
        words = arguments.split()
        if not words or not words[0].startswith("+test="):
            sys.exit(f"eco1 design: run '{arguments}' does not begin with +test=")
        test = words[0][len("+test="):]
        if test in CHAINED:
            words[0] += "," + CHAINED[test]
        bench["plusargs"].append(" ".join(words + ["+cases=" + source + "tests/cases"]))
    return design


def main():
    with open("design.json") as file:
        base = json.load(file)
    texts = {target: json.dumps(eco1_design(base, source), indent=2) + "\n" for target, source in DESIGNS.items()}

    if sys.argv[1:] == ["--check"]:
        for target, text in texts.items():
            try:
                with open(target) as file:
                    written = file.read()
            except OSError as error:
                sys.exit(f"eco1 design: {error}")
            if written != text:
                sys.exit(f"eco1 design: {target} differs from design.json, run make eco1-design")
            print(f"eco1 design: {target} matches design.json")
        return
    if sys.argv[1:]:
        sys.exit("usage: eco/eco1/design.py [--check]")

    for target, text in texts.items():
        with open(target, "w") as file:
            file.write(text)
        print(f"eco1 design: wrote {target}")


if __name__ == "__main__":
    main()
