#!/usr/bin/env python3
import argparse
import json


def moved(value, prefix):
    if isinstance(value, str):
        return f"{prefix}/{value}"
    if isinstance(value, list):
        return [moved(item, prefix) for item in value]
    return value


def main():
    parser = argparse.ArgumentParser(
        description="Writes a design description whose RTL, bench and data paths lead into a copy of the tree.")
    parser.add_argument("design", help="the copy's design.json")
    parser.add_argument("prefix", help="the copy's folder, from the project's root")
    args = parser.parse_args()

    design = json.load(open(args.design))
    for key in ("files", "inc"):
        design[key] = moved(design.get(key, []), args.prefix)
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], args.prefix)
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = moved(bench[key], args.prefix)

    # The bench runs from the project's root and finds its vectors by +cases.
    bench["plusargs"] = [f"{run} +cases={args.prefix}/tests/cases" for run in bench.get("plusargs", [])]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
