#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

RTL = Path(__file__).resolve().parent.parent / "rtl"


def main():
    parser = argparse.ArgumentParser(
        description="RTL files of one level, package first, found from the top by the names that each file uses "
                    "(one module per file, named as the module).")
    parser.add_argument("top")
    parser.add_argument("--boxes", nargs="*", default=[], help="modules whose own file is read but not followed")
    args = parser.parse_args()

    order, queue = [], [args.top]
    while queue:
        name = queue.pop(0)
        if name in order:
            continue
        order.append(name)
        if name in args.boxes:
            continue
        text = re.sub(r"/\*.*?\*/", "", (RTL / f"{name}.sv").read_text(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        for word in sorted(set(re.findall(r"\b(dg_\w+)\b", text)) - {name}):
            if (RTL / f"{word}.sv").exists():
                queue.append(word)
    packages = [name for name in order if name.endswith("_pkg")]
    print(" ".join(str(RTL / f"{name}.sv") for name in packages + [n for n in order if n not in packages]))


if __name__ == "__main__":
    main()
