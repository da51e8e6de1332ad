#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [--text WORDS] FILE...")
    stamp = Path(argv[1])
    digest = hashlib.sha256()
    lines = []
    args = argv[2:]
    while args:
        word = args.pop(0)
        if word == "--text":
            text = args.pop(0)
            digest.update(b"text\0" + text.encode() + b"\0")
            lines.append(f"text {text}")
            continue
        path = Path(word)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {word}")
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(word.encode() + b"\0" + content.encode() + b"\0")
        lines.append(f"{content}  {word}")
    record = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"

    # Make compares dates, so the stamp is written only when the hash moves.
    if stamp.is_file() and stamp.read_text().split("\n", 1)[0] == record.split("\n", 1)[0]:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(record)


if __name__ == "__main__":
    main(sys.argv)
