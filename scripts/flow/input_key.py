#!/usr/bin/env python3
"""Print one SHA-256 over the contents of the given files and the strings after "--"."""
import hashlib
import pathlib
import sys


def main(arguments):
    if "--" in arguments:
        split = arguments.index("--")
        paths, texts = arguments[:split], arguments[split + 1:]
    else:
        paths, texts = arguments, []
    digest = hashlib.sha256()
    for name in paths:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"input_key: no such file {name}", file=sys.stderr)
            return 1
        digest.update(f"file {name} {path.stat().st_size}\n".encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    for text in texts:
        digest.update(f"text {len(text)}\n{text}".encode())
    print(digest.hexdigest())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
