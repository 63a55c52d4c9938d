#!/usr/bin/env python3
"""Read a hand-off SDC back in a plain timing session with only Liberty and the netlist."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Words that tie a file to something outside it
OUTSIDE = [
    (re.compile(r"(^|[\s\[;])source\s"), "sources another file"),
    (re.compile(r"(^|[\s\[;])(read_sdc|include)\s"), "reads another file"),
    (re.compile(r"\benv\s*\("), "reads an environment variable"),
    (re.compile(r"\bgetenv\b"), "reads an environment variable"),
    (re.compile(r"-reference_pin\b"), "keeps a reference pin instead of a figure"),
]

SESSION = """\
foreach library {{{liberty}}} {{
  read_liberty $library
}}
foreach netlist {{{netlists}}} {{
  read_verilog $netlist
}}
link_design {top}

# Environment and other files are out of reach while the file is read.
trace add variable ::env {{read write}} {{apply {{{{name key operation}} {{
  error "reads the environment variable $key"
}}}}}}
rename source source_outside
proc source {{args}} {{
  error "sources [lindex $args end]"
}}

puts "readback: reading"
if {{[catch {{read_sdc {sdc}}} message]}} {{
  puts "readback: Error: $message"
  exit 1
}}
puts "readback: read"

foreach clock [all_clocks] {{
  puts "readback: clock [get_name $clock] period [get_property $clock period]"
}}
puts "readback: ports [llength [all_inputs]] in, [llength [all_outputs]] out"
puts "readback: done"
"""

MESSAGE = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


def static_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            code = line
            for pattern, what in OUTSIDE:
                if pattern.search(code):
                    faults.append(f"{path}:{number}: {what}: {line.strip()}")
    return faults


def session_faults(output, status):
    faults = []
    lines = output.splitlines()
    if "readback: reading" not in lines:
        return [f"the session stopped before reading the file (exit {status})"]
    start = lines.index("readback: reading")
    end = lines.index("readback: read") if "readback: read" in lines else len(lines)
    for line in lines[start + 1:end + 1]:
        if MESSAGE.search(line):
            faults.append(line.strip())
    if "readback: done" not in lines:
        faults.append(f"the session did not finish (exit {status})")
    elif status != 0:
        faults.append(f"the session ended with exit {status}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--log", help="session log")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in [args.sdc, *args.netlist, *args.liberty]:
        if not os.path.isfile(path):
            print(f"read-sdc: FAIL, {path} is missing")
            return 1

    faults = static_faults(args.sdc)

    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "readback.tcl")
        with open(script, "w") as handle:
            handle.write(SESSION.format(
                liberty=" ".join(os.path.abspath(path) for path in args.liberty),
                netlists=" ".join(os.path.abspath(path) for path in args.netlist),
                top=args.top,
                sdc=os.path.abspath(args.sdc)))
        try:
            run = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", script],
                                 cwd=folder, capture_output=True, text=True, timeout=args.timeout)
            output, status = run.stdout + run.stderr, run.returncode
        except FileNotFoundError:
            print(f"read-sdc: FAIL, the timer {args.sta} is not installed")
            return 1
        except subprocess.TimeoutExpired:
            print(f"read-sdc: FAIL, the session ran past {args.timeout} s")
            return 1

    if args.log:
        with open(args.log, "w") as handle:
            handle.write(output)
    faults += session_faults(output, status)

    for line in output.splitlines():
        if line.startswith("readback: clock") or line.startswith("readback: ports"):
            print(f"read-sdc: {os.path.basename(args.sdc)}: {line[len('readback: '):]}")
    if faults:
        for fault in faults:
            print(f"read-sdc: {fault}")
        print(f"read-sdc: FAIL, {args.sdc} does not stand alone")
        return 1
    print(f"read-sdc: PASS, {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
