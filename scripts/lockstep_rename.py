#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser(description="Copy Verilog sources with a prefix on every module they declare.")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    texts = {}
    names = set()
    for source in args.sources:
        path = Path(source)
        if not path.is_file():
            sys.exit(f"lockstep_rename: {source} is missing")
        texts[path] = path.read_text()
        names.update(MODULE.findall(COMMENT.sub("", texts[path])))
    if not names:
        sys.exit("lockstep_rename: no module declared in the sources")

    # Only names that the sources declare change, so kit cells and macros keep theirs.
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(sorted(names, key=len, reverse=True)) + r")(?![\w$])")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        renamed = pattern.sub(lambda found: args.prefix + found.group(1), text)
        (out / path.name).write_text(renamed)
        print(out / path.name)

    # A declared name that survives the renaming would collide with the other copy.
    for path in texts:
        left = set(MODULE.findall(COMMENT.sub("", (out / path.name).read_text()))) - {args.prefix + name for name in names}
        if left:
            sys.exit(f"lockstep_rename: {path.name} still declares {', '.join(sorted(left))}")


if __name__ == "__main__":
    main()
