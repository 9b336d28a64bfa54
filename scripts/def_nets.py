#!/usr/bin/env python3
"""Copy a DEF with only the nets whose names match a pattern, and no special nets.

Usage: def_nets.py IN.def PATTERN OUT.def
"""
import fnmatch
import re
import sys


def main():
    source, pattern, target = sys.argv[1:4]
    text = open(source).read()
    nets = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS\n", text, re.S)
    if not nets:
        sys.exit(f"def_nets: no NETS section in {source}")
    kept = [entry for entry in nets.group(2).split(";")
            if entry.split()[:1] == ["-"] and fnmatch.fnmatch(entry.split()[1].replace("\\", ""), pattern)]
    if not kept:
        sys.exit(f"def_nets: no net matches {pattern}")
    body = f"\nNETS {len(kept)} ;" + ";".join(kept) + ";\nEND NETS\n"
    text = text[:nets.start()] + body + text[nets.end():]
    text = re.sub(r"\nSPECIALNETS \d+ ;.*?\nEND SPECIALNETS\n", "\n", text, flags=re.S)
    open(target, "w").write(text)
    print(f"def_nets: {len(kept)} nets kept")


if __name__ == "__main__":
    main()
