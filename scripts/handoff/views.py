"""Shared pieces of the hand-off views: where a view comes from, port names, writing."""

import argparse
import os
import re
import sys

KEY_LENGTH = 12


class ViewError(Exception):
    pass


def database_key(key_file):
    """The stage key of the ECO database, shortened as the views quote it."""
    try:
        with open(key_file) as stream:
            words = stream.read().split()
    except OSError as error:
        raise ViewError(f'no stage key: {error}')
    if not words or not re.fullmatch(r'[0-9a-f]{64}', words[0]):
        raise ViewError(f'{key_file} holds no stage key')
    return words[0][:KEY_LENGTH]


def read_record(path):
    """The run and commit recorded for one database in handoff/source.txt."""
    record = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 1)
            if len(fields) != 2 or fields[0] not in ('key', 'run', 'commit'):
                raise ViewError(f'{path}:{number}: cannot read {line!r}')
            record[fields[0]] = fields[1]
    missing = {'key', 'run', 'commit'} - set(record)
    if missing:
        raise ViewError(f'{path}: no {", ".join(sorted(missing))}')
    return record


def source_text(key_file, record_file):
    """One line that names the database of the views: its run and commit where recorded."""
    key = database_key(key_file)
    record = read_record(record_file)
    if record['key'] == key:
        return f'run {record["run"]}, commit {record["commit"]} (database key {key})'
    return f'an unrecorded database (key {key}; {record_file} names key {record["key"]})'


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def read_ports(path):
    """Port bits and their directions, as the timing session lists them."""
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or fields[1] not in ('input', 'output', 'inout', 'power', 'ground'):
                raise ViewError(f'{path}:{number}: cannot read {line.strip()!r}')
            ports[fields[0]] = fields[1]
    if not ports:
        raise ViewError(f'{path} lists no ports')
    return ports


def buses(ports):
    """Bus name to its bit names, for every port written as NAME[i]."""
    found = {}
    for name in ports:
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        if match:
            found.setdefault(match.group(1), set()).add(name)
    return found


def write_text(path, text):
    """Writes through a temporary file, so that a stopped run leaves no half view."""
    os.makedirs(os.path.dirname(path) or '.', exist_ok=True)
    temporary = path + '.new'
    with open(temporary, 'w') as stream:
        stream.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description='The line that names the database of the hand-off views.')
    parser.add_argument('--key', required=True, help='stage key file of the ECO database')
    parser.add_argument('--record', required=True, help='handoff/source.txt')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        text = source_text(args.key, args.record)
    except (OSError, ViewError) as error:
        print(f'views: {error}', file=sys.stderr)
        return 1
    write_text(args.out, text + '\n')
    print(f'views of {text}')
    return 0


if __name__ == '__main__':
    raise SystemExit(main())
