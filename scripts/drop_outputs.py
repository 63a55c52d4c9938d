#!/usr/bin/env python3
"""Turns output ports of a flat Verilog top into internal wires, in place."""

import argparse
import re


def drop(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        raise SystemExit(f"drop_outputs: no port {', '.join(sorted(missing))}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output\b([^;]*?)\b" + re.escape(port) + r"\s*;\s*\n", re.M)
        found = declaration.search(text)
        if not found:
            raise SystemExit(f"drop_outputs: {port} is declared as no output")
        # Keep one wire declaration, since some writers add their own.
        wired = re.search(r"^\s*wire\b[^;]*\b" + re.escape(port) + r"\s*;", text, re.M)
        replacement = "" if wired else f"{found.group(1)}wire{found.group(2)}{port};\n"
        text = text[:found.start()] + replacement + text[found.end():]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True, help="output to drop, repeatable")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    for path in args.files:
        with open(path) as source:
            text = source.read()
        with open(path, "w") as target:
            target.write(drop(text, args.port))
        print(f"drop_outputs: {', '.join(args.port)} taken off {path}")


if __name__ == "__main__":
    main()
