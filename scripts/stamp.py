#!/usr/bin/env python3
"""Content stamp for make: rewrite STAMP only when the inputs' content changes.

Usage: stamp.py STAMP [--text WORDS] [--list FILES.f] FILE...
       stamp.py --check STAMP...

The stamp holds one SHA-256 line per input (files by content, words as
given, file lists with each file that they name, also through nested
-f lines). A target that depends on the stamp is then redone when what it
reads changes, not when a file is merely touched or rewritten alike.

With --check, each stamp's lines are compared with what its inputs hold
now, and any difference (or a missing stamp or input) fails. A chain of
stamps that all hold is a chain of stages built from today's inputs.

"""
import hashlib
import pathlib
import sys


def list_files(file_list):
    """A file list and the files it names, one a line, -f for nested lists."""
    found = [file_list]
    for line in pathlib.Path(file_list).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("-f "):
            found += list_files(line[3:].strip())
        else:
            found.append(line)
    return found


def check(stamps):
    stale = 0
    for name in stamps:
        stamp = pathlib.Path(name)
        if not stamp.is_file():
            print(f"stamp.py: missing stamp {name}", file=sys.stderr)
            stale += 1
            continue
        lines = stamp.read_text().splitlines()
        if not lines:
            print(f"stamp.py: empty stamp {name}", file=sys.stderr)
            stale += 1
        for line in lines:
            digest, _, word = line.partition("  ")
            if word.startswith("text:"):
                now = hashlib.sha256(word[5:].encode()).hexdigest()
            elif pathlib.Path(word).is_file():
                now = hashlib.sha256(pathlib.Path(word).read_bytes()).hexdigest()
            else:
                now = "missing"
            if now != digest:
                print(f"stamp.py: {name}: {word} has changed since the stage ran", file=sys.stderr)
                stale += 1
    return 1 if stale else 0


def main(argv):
    if len(argv) > 2 and argv[1] == "--check":
        return check(argv[2:])
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    stamp = pathlib.Path(argv[1])
    lines = []
    args = argv[2:]
    position = 0
    while position < len(args):
        word = args[position]
        if word == "--text":
            text = args[position + 1]
            lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  text:{text}")
            position += 2
            continue
        if word == "--list":
            args[position + 2:position + 2] = list_files(args[position + 1])
            position += 2
            continue
        path = pathlib.Path(word)
        if not path.is_file():
            print(f"stamp.py: missing input {word}", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {word}")
        position += 1
    content = "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == content:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"stamp.py: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
