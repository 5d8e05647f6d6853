#!/usr/bin/env python3
"""Content key of a build stage"""

import argparse
import hashlib
import json
import os
import sys
from pathlib import Path

# Files outside the project and large files are hashed again only when their size, dates or inode change. The
# installed kit and flow carry made-up dates, so the status change time and the inode catch a file replaced in place.
LARGE_FILE = 1 << 20
SKIPPED_FOLDERS = {"__pycache__"}


def fail(message):
    print(f"key: {message}", file=sys.stderr)
    sys.exit(1)


def listed_files(inputs, key, dry_run):
    files = []
    missing = []
    for name in inputs:
        path = Path(name)
        if path.is_dir():
            # Take a folder whole, without caches and hidden files
            for folder, subfolders, names in os.walk(path, followlinks=True):
                subfolders[:] = sorted(d for d in subfolders if d not in SKIPPED_FOLDERS and not d.startswith("."))
                files += [Path(folder) / n for n in sorted(names) if not n.startswith(".") and not n.endswith(".pyc")]
        elif path.is_file():
            files.append(path)
        elif dry_run:
            missing.append(name)
        else:
            fail(f"{key.name}: input {name} not found")
    return files, missing


def file_hash(path, stat, cache, cached):
    status = [stat.st_size, stat.st_mtime_ns, stat.st_ctime_ns, stat.st_ino]
    if cached:
        entry = cache.get(str(path))
        if entry and entry[:4] == status:
            return entry[4], False
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if cached:
        cache[str(path)] = status + [digest.hexdigest()]
    return digest.hexdigest(), cached


def write_atomic(path, text):
    temporary = path.with_name(f".{path.name}.{os.getpid()}")
    temporary.write_text(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stage's key file when the content of its inputs changes")
    parser.add_argument("--key", required=True, type=Path, help="key file")
    parser.add_argument("--root", required=True, help="project folder, written as . in the key")
    parser.add_argument("--adopt", action="store_true", help="date a new key 1970, to keep the results already built")
    parser.add_argument("--dry-run", action="store_true",
                        help="make -n: an input that a rule has still to write counts as changed, and no key is written")
    parser.add_argument("inputs", nargs="*", help="files and folders that the stage reads")
    args = parser.parse_args()

    # Settings come through the environment, to keep clear of shell quoting
    values = os.environ.get("KEY_VALUES")
    if values is None:
        fail(f"{args.key.name}: KEY_VALUES not set")
    root = os.path.abspath(args.root).rstrip("/") + "/"

    def local(text):
        return text.replace(root, "./")

    # An input that is not there yet stands for a stage that make -n only printed
    files, missing = listed_files(args.inputs, args.key, args.dry_run)
    if missing:
        shown = ", ".join(local(os.path.abspath(name)) for name in missing[:3])
        print(f"key: {args.key.name} not written in a dry run: {shown} not built yet")
        return

    # Hash every input
    args.key.parent.mkdir(parents=True, exist_ok=True)
    cache_file = args.key.parent / "file_hashes.json"
    try:
        cache = json.loads(cache_file.read_text())
    except (FileNotFoundError, ValueError):
        cache = {}
    cache_changed = False
    lines = [f"values {local(values)}"]
    newest = 0
    for path in files:
        stat = path.stat()
        newest = max(newest, stat.st_mtime_ns)
        absolute = os.path.abspath(path)
        cached = stat.st_size >= LARGE_FILE or not absolute.startswith(root)
        digest, added = file_hash(path, stat, cache, cached)
        cache_changed |= added
        lines.append(f"{digest} {local(absolute)}")
    if cache_changed:
        write_atomic(cache_file, json.dumps(cache, indent=0, sort_keys=True))

    # Compare with the kept key
    body = "\n".join(lines) + "\n"
    text = f"key {hashlib.sha256(body.encode()).hexdigest()}\n{body}"
    try:
        old = args.key.read_text()
    except FileNotFoundError:
        old = None
    if old == text:
        return
    write_atomic(args.key, text)

    # A new key is dated by its newest input, so results from before the key are judged by dates once.
    if old is None and args.adopt:
        os.utime(args.key, ns=(0, 0))
        print(f"key: {args.key.name} written, dated 1970 to keep the results built before it")
        return
    if old is None:
        os.utime(args.key, ns=(newest, newest))
        print(f"key: {args.key.name} written, dated by its inputs")
        return
    before = set(old.splitlines()[1:])
    changed = ["settings" if line.startswith("values ") else line.split(" ", 1)[1]
               for line in lines if line not in before]
    shown = ", ".join(changed[:3]) + (f" and {len(changed) - 3} more" if len(changed) > 3 else "")
    print(f"key: {args.key.name} changed: {shown or 'an input dropped'}")


if __name__ == "__main__":
    main()
