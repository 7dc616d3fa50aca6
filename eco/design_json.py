"""Writes the ECO's design file, run from the repository root: the patched
copy's design.json with its paths into the copy, so that sign-off reads the
patched sources. The output is generated. Edit design.json or eco/tb.patch."""

import json
import os
import sys

PATH_KEYS = ("files", "inc", "spec", "model", "verilog")
BENCH_PATH_KEYS = ("files", "inc", "data")
FLOW_PATH_KEYS = ("config", "sdc")
NEW_TEST = "abort_interrupt"


def prefixed(source, value):
    if isinstance(value, list):
        return [prefixed(source, item) for item in value]
    if value is None:
        return None
    if os.path.exists(os.path.join(source, value)):
        return os.path.join(source, value)

    # Documents are not copied and are read where they are
    if os.path.exists(value):
        return value
    sys.exit(f"design_json: {value} is neither in {source} nor in the repository")


def plusargs_prefixed(source, run):
    words = []
    for word in run.split():
        name, equals, value = word.partition("=")
        if equals and os.path.exists(os.path.join(source, value)):
            word = f"{name}={os.path.join(source, value)}"
        words.append(word)
    return " ".join(words)


def tests_of(run):
    for word in run.split():
        if word.startswith("+test="):
            return word[len("+test="):].split(",")
    return []


def with_new_test(runs):
    if any(NEW_TEST in tests_of(run) for run in runs):
        return runs

    # The bench allows twelve runs, so the new test follows the abort test in its run
    for index, run in enumerate(runs):
        if "abort" in tests_of(run):
            runs[index] = run.replace("+test=abort", f"+test=abort,{NEW_TEST}", 1)
            return runs
    return runs + [f"+test={NEW_TEST}"]


def main():
    source, output = sys.argv[1], sys.argv[2]
    with open(os.path.join(source, "design.json")) as file:
        design = json.load(file)

    for key in PATH_KEYS:
        if key in design:
            design[key] = prefixed(source, design[key])

    lineage = design.get("lineage") or {}
    if "documents" in lineage:
        lineage["documents"] = prefixed(source, lineage["documents"])

    flow = design.get("flow") or {}
    for key in FLOW_PATH_KEYS:
        if key in flow:
            flow[key] = prefixed(source, flow[key])

    bench = design["bench"]
    for key in BENCH_PATH_KEYS:
        if key in bench:
            bench[key] = prefixed(source, bench[key])
    bench["plusargs"] = [plusargs_prefixed(source, run) for run in with_new_test(bench["plusargs"])]

    design = {"generated": f"by eco/design_json.py from {source}/design.json", **design}
    with open(output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


main()
