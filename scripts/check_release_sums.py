#!/usr/bin/env python3
# Routed layouts against the SHA-256 sums of a release note

import argparse
import hashlib
import os
import re
import sys

SUM = re.compile(r'^\s+([0-9a-f]{64})\s+(\S+)\s*$')


def note_sums(path, after):
    """Sums of the note, or the run of sum lines that follows the marker"""
    sums = []
    started = after is None
    for line in open(path):
        if not started:
            started = after in line
            continue
        match = SUM.match(line)
        if match:
            sums.append((match.group(1), match.group(2)))
        elif sums and after is not None:
            break
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('note', help='release note with the sums')
    parser.add_argument('build', help='build folder that holds the levels')
    parser.add_argument('--after', help='take the sums that follow the first line holding this text')
    parser.add_argument('--only', help='take only the sums of names that start with this folder')
    parser.add_argument('--map', help='FROM=TO: look for a name that starts with FROM under TO instead')
    arguments = parser.parse_args()

    sums = note_sums(arguments.note, arguments.after)
    if arguments.only:
        sums = [(expected, name) for expected, name in sums if name.startswith(arguments.only)]
    if arguments.map:
        old, new = arguments.map.split('=', 1)
        sums = [(expected, new + name[len(old):] if name.startswith(old) else name) for expected, name in sums]
    if not sums:
        print(f'release sums: FAIL, no sums found in {arguments.note}')
        return 1
    failed = 0
    for expected, name in sums:
        path = os.path.join(arguments.build, name)
        if not os.path.exists(path):
            print(f'release sums: {path} is missing  FAIL')
            failed += 1
            continue
        digest = hashlib.sha256()
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                digest.update(block)
        verdict = 'PASS' if digest.hexdigest() == expected else 'FAIL'
        failed += verdict == 'FAIL'
        print(f'release sums: {path} {digest.hexdigest()[:16]} against {expected[:16]} of {arguments.note}  {verdict}')
    print(f'release sums: {len(sums) - failed} of {len(sums)} layouts equal the release note')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
