#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import hashlib
import json
import os
import sys


def fail(message):
    print("manifest: FAIL: " + message)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List each hand-off file with its checksum, and the command and commit that built it")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--records", required=True, help="folder of the records that the build wrote, one a file")
    parser.add_argument("--layout", required=True, help="the layout's DEF, which every sign-off run must have read")
    parser.add_argument("--runs", nargs="*", default=[], help="reports of the sign-off runs behind the power and drop figures")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Every figure comes from this layout
    if not os.path.isfile(arguments.layout):
        fail("no layout at %s" % arguments.layout)
    layout = digest(arguments.layout)
    print("manifest: layout %s, sha256 %s" % (arguments.layout, layout))
    for path in arguments.runs:
        try:
            inputs = json.load(open(path)).get("inputs", {})
        except (OSError, ValueError) as error:
            fail("cannot read %s: %s" % (path, error))
        read = {name: value for name, value in inputs.items() if name.endswith(".def")}
        if list(read.values()) != [layout]:
            fail("%s was run on %s, not on this layout" % (path, ", ".join("%s %s" % item for item in read.items()) or "no DEF"))
        print("manifest: %s ran on this layout" % path)

    # Pair each file with its record
    files = []
    for folder, _, names in os.walk(arguments.handoff):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), arguments.handoff)
            if os.path.abspath(os.path.join(arguments.handoff, path)) != os.path.abspath(arguments.out):
                files.append(path)
    if not files:
        fail("%s is empty" % arguments.handoff)
    records = {}
    if os.path.isdir(arguments.records):
        for name in os.listdir(arguments.records):
            text = open(os.path.join(arguments.records, name)).read().rstrip("\n").split("\t", 1)
            if len(text) != 2 or not text[1].strip():
                fail("record %s is not 'commit<TAB>command'" % name)
            records[name] = text
    key = {path: path.replace("/", "__") for path in files}
    unrecorded = sorted(path for path in files if key[path] not in records)
    stale = sorted(name for name in records if name not in key.values())
    if unrecorded:
        fail("no record of how %s was built" % ", ".join(unrecorded[:5]))
    if stale:
        fail("records of files that are not in the folder: %s" % ", ".join(stale[:5]))

    # Write one line a file
    with open(arguments.out, "w") as stream:
        stream.write("# file\tbytes\tsha256\tcommit\tcommand\n")
        stream.write("# layout %s sha256 %s\n" % (arguments.layout, layout))
        for path in sorted(files):
            full = os.path.join(arguments.handoff, path)
            commit, command = records[key[path]]
            stream.write("%s\t%d\t%s\t%s\t%s\n" % (path, os.path.getsize(full), digest(full), commit, command))
    print("manifest: wrote %s, %d files" % (arguments.out, len(files)))


if __name__ == "__main__":
    main()
