#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys


def digest(paths, variables, command):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    for name in variables:
        total.update(f"{name}={os.environ.get(name, '')}\0".encode())
    # The checkout's own path stays out of the digest, so that a result is kept in another checkout of the same files.
    root = os.getcwd()
    total.update("\0".join(word.replace(root, ".") for word in command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--fail-on", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--clean", action="store_true")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.stage}: missing input {' '.join(missing)}")

    stamp = os.path.join(args.dir, "stage.sha256")
    wanted = digest(args.inputs, args.vars, command)
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.stage}: inputs unchanged, kept")
                return

    if args.clean and os.path.isdir(args.dir):
        subprocess.run(["rm", "-rf", args.dir], check=True)
    os.makedirs(args.dir, exist_ok=True)
    if os.path.isfile(stamp):
        os.remove(stamp)
    for path in args.outputs:
        if os.path.isfile(path):
            os.remove(path)

    log_path = os.path.join(args.dir, f"{args.stage}.log")
    print(f"{args.stage}: running, log in {log_path}", flush=True)
    patterns = [re.compile(pattern) for pattern in args.fail_on]
    flagged = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(["timeout", str(args.timeout)] + command,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if any(pattern.search(line) for pattern in patterns):
                flagged.append(line.rstrip())
        code = process.wait()

    if code == 124:
        sys.exit(f"{args.stage}: timed out after {args.timeout} s")
    if code != 0:
        subprocess.run(["tail", "-n", "30", log_path])
        sys.exit(f"{args.stage}: failed with exit code {code}")
    if flagged:
        print("\n".join(flagged[:20]))
        sys.exit(f"{args.stage}: {len(flagged)} log lines match a failure pattern")
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.stage}: did not write {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.stage}: done")


if __name__ == "__main__":
    main()
