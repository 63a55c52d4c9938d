#!/usr/bin/env python3
"""Own tests of the sign-off's surviving mutants: simulation runs and equivalence proofs."""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_LIBERTY = [
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
]
MACRO_LIBERTY = ["fakeram7_64x256.lib", "fakeregfile_128x64.lib", "fakeregfile_64x64.lib"]
MODELS = [
    "tb/macros/fakeram7_64x256.sv",
    "tb/macros/fakeregfile_128x64.sv",
    "tb/macros/fakeregfile_64x64.sv",
    "tb/cells/ICGx1_ASAP7_75t_R.sv",
    "tb/cells/INVx1_ASAP7_75t_R.sv",
    "tb/cells/NAND2x1_ASAP7_75t_R.sv",
    "scripts/cells/BUFx2_ASAP7_75t_R.sv",
    "scripts/cells/TIEHIx1_ASAP7_75t_R.sv",
    "scripts/cells/TIELOx1_ASAP7_75t_R.sv",
]
BENCH = ["tb/sge_clock_gate_check.sv", "tb/sge_counter_preset.sv", "tb/sge_tb.sv"]
OWN_RUNS = ["counter_wrap", "clock_gates", "apb_reset"]

# Survivors of the sign-off's draw, each as one edit of the RTL. The sign-off
# mutates lane 2 alone for the range file; the edit here mutates every lane.
MUTANTS = {
    "lane_test_enable": {
        "draw": "lane 6",
        "file": "rtl/sge_lane.sv",
        "old": "assign test_enable = scan_en || test_mode;",
        "new": "assign test_enable = 1'b0;",
        "runs": ["clock_gates", "apb_reset"],
    },
    "lane_status_bit25": {
        "draw": "lane 10",
        "file": "rtl/sge_lane_status.sv",
        "old": "sts_data <= selected;",
        "new": "sts_data <= selected & 32'hFDFF_FFFF;",
        "runs": ["counter_wrap"],
    },
    "top_drops_bit31": {
        "draw": "top 15",
        "file": "rtl/sge_seg_in.sv",
        "old": "drops <= drops + 1'b1;",
        "new": "drops <= (drops + 1'b1) & 32'h7FFF_FFFF;",
        "runs": ["counter_wrap"],
    },
    "lane_intake_beat": {
        "draw": "lane 103",
        "file": "rtl/sge_intake.sv",
        "old": "    if (seg_valid) begin\n      beat <= seg_data;",
        "new": "    if (1'b1) begin\n      beat <= seg_data;",
        "scope": "sge_lane_memories",
    },
    "top_status_word": {
        "draw": "top 5",
        "file": "rtl/sge_regs.sv",
        "old": "case ({core_read_word, 2'b00})",
        "new": "case ({core_read_word[9:4], 1'b0, core_read_word[2:0], 2'b00})",
        "scope": "sge_regs",
    },
    "lane_range_read": {
        "draw": "top 20",
        "file": "rtl/sge_rf_64x64.sv",
        "old": ".ren_in    (read_enable),",
        "new": ".ren_in    (1'b1),",
        "scope": "sge_lane_memories",
    },
    "top_lane_valid_reset": {
        "draw": "top 32",
        "file": "rtl/sge_sel_decode.sv",
        "old": "    if (!rst_n) begin\n      lane_valid <= '0;\n    end else begin\n"
               "      lane_valid <= send ? lane_mask : '0;\n    end",
        "new": "    lane_valid <= send ? lane_mask : '0;",
        "scope": "sge_top",
    },
}

# Mutants in release 1.3's new logic, each as one edit of a patched tree's RTL and
# each tried on both revisions' trees. The saturation run answers the hold
# conditions, and the errors run, whose REVISION checks are the sign-off
# bench's own, answers the metal revision.
SATURATE_HOLD = "end else if (event_pulse[k] && !(&counter[k])) begin"
DROPS_HOLD = ".request (drop_request && !(&drops)),"
SEL_ERRORS_HOLD = ".request (error_request && !(&errors)),"
SATURATE_MUTANTS = {
    "lane_hold_removed": ("rtl/sge_lane_status.sv", SATURATE_HOLD,
                          "end else if (event_pulse[k]) begin", "saturate"),
    "lane_hold_or": ("rtl/sge_lane_status.sv", SATURATE_HOLD,
                     "end else if (event_pulse[k] || !(&counter[k])) begin", "saturate"),
    "lane_hold_any_bit": ("rtl/sge_lane_status.sv", SATURATE_HOLD,
                          "end else if (event_pulse[k] && !(|counter[k])) begin", "saturate"),
    "lane_hold_counter_0": ("rtl/sge_lane_status.sv", SATURATE_HOLD,
                            "end else if (event_pulse[k] && !(&counter[0])) begin", "saturate"),
    "lane_hold_low_bits": ("rtl/sge_lane_status.sv", SATURATE_HOLD,
                           "end else if (event_pulse[k] && !(&counter[k][30:0])) begin", "saturate"),
    "drops_hold_removed": ("rtl/sge_seg_in.sv", DROPS_HOLD, ".request (drop_request),", "saturate"),
    "drops_hold_or": ("rtl/sge_seg_in.sv", DROPS_HOLD, ".request (drop_request || !(&drops)),", "saturate"),
    "drops_hold_inverted": ("rtl/sge_seg_in.sv", DROPS_HOLD, ".request (drop_request && (&drops)),", "saturate"),
    "drops_hold_low_bits": ("rtl/sge_seg_in.sv", DROPS_HOLD, ".request (drop_request && !(&drops[30:0])),",
                            "counter_wrap"),
    "sel_errors_hold_removed": ("rtl/sge_sel_decode.sv", SEL_ERRORS_HOLD, ".request (error_request),", "saturate"),
    "sel_errors_hold_or": ("rtl/sge_sel_decode.sv", SEL_ERRORS_HOLD, ".request (error_request || !(&errors)),",
                           "saturate"),
    "sel_errors_hold_inverted": ("rtl/sge_sel_decode.sv", SEL_ERRORS_HOLD,
                                 ".request (error_request && (&errors)),", "saturate"),
    "sel_errors_hold_low_bits": ("rtl/sge_sel_decode.sv", SEL_ERRORS_HOLD,
                                 ".request (error_request && !(&errors[30:0])),", "saturate"),
    "metal_bit_0_low": ("rtl/sge_regs.sv", ".VALUE (b == 0)", ".VALUE (1'b0)", "errors"),
    "metal_bits_high": ("rtl/sge_metal_bit.sv", "assign value = VALUE ? high : low;", "assign value = high;",
                        "errors"),
}

# Proof scopes: sources, clocks and the resets held during the reset cycles
SCOPES = {
    "sge_regs": {
        "files": ["rtl/sge_pkg.sv", "rtl/sge_sync.sv", "rtl/sge_regs.sv"],
        "clocks": ["clk", "pclk"],
        "reset": {"apb_rst_n": 0, "core_rst_in_pclk_n": 0, "core_rst_n": 0, "apb_rst_in_clk_n": 0},
        "constants": {},
        "macros": False,
    },
    "sge_lane": {
        "files": json.load(open(os.path.join(ROOT, "designs/sge_lane.json")))["files"],
        "clocks": ["clk"],
        "reset": {"rst_n": 0},
        "constants": {"scan_en": 0, "test_mode": 0},
        "macros": True,
    },
    # The lane with its memories as behavioural models, for mutants that differ at
    # a memory's pins only while it is not written or its output not used
    "sge_lane_memories": {
        "top": "sge_lane",
        "files": json.load(open(os.path.join(ROOT, "designs/sge_lane.json")))["files"],
        "models": MODELS[:3],
        "clocks": ["clk"],
        "reset": {"rst_n": 0},
        "constants": {"scan_en": 0, "test_mode": 0},
        "macros": False,
    },
    "sge_top": {
        "files": json.load(open(os.path.join(ROOT, "designs/sge_top.json")))["files"],
        "clocks": ["clk", "pclk"],
        "reset": {"rst_n": 0, "presetn": 0},
        "constants": {"scan_en": 0, "test_mode": 0},
        "macros": True,
    },
}


def mutate(name, out_dir):
    mutant = MUTANTS[name]
    tree = os.path.join(out_dir, name)
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
    path = os.path.join(tree, mutant["file"])
    text = open(path).read()
    if text.count(mutant["old"]) != 1:
        sys.exit(f"{name}: the edit does not match {mutant['file']} exactly once")
    open(path, "w").write(text.replace(mutant["old"], mutant["new"]))
    return tree


def run(command, log, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, time.time() - start


# Simulation

def simulate_one(tree, test, log, threads):
    files = json.load(open(os.path.join(ROOT, "designs/sge_top.json")))["files"]
    file_list = log.replace(".log", ".f")
    with open(file_list, "w") as handle:
        for path in files:
            handle.write(os.path.join(tree, path) + "\n")
        for path in MODELS + BENCH:
            handle.write(os.path.join(ROOT, path) + "\n")
    status, seconds = run(["poppy", "sim", "--threads", str(threads), "--build-threads", str(threads),
                           "-f", file_list, "--top", "sge_tb", "--seed", "1", f"+test={test}"], log)
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    return passed, seconds


def simulate(args):
    os.makedirs(args.out, exist_ok=True)
    rows = []
    good = True
    for test in OWN_RUNS:
        passed, seconds = simulate_one(ROOT, test, os.path.join(args.out, f"design.{test}.log"), args.threads)
        rows.append(("design", test, "pass" if passed else "FAIL", "pass", seconds))
        good &= passed
    for name, mutant in MUTANTS.items():
        if "runs" not in mutant:
            continue
        tree = mutate(name, args.out)
        for test in mutant["runs"]:
            passed, seconds = simulate_one(tree, test, os.path.join(args.out, f"{name}.{test}.log"), args.threads)
            rows.append((name, test, "pass" if passed else "fail", "fail", seconds))
            good &= not passed
    for design, test, result, wanted, seconds in rows:
        print(f"mutant-tests: {design:20s} {test:14s} {result:5s} (wanted {wanted}) {seconds:6.1f} s")
    print(f"mutant-tests: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


# Mutants of the saturating counters, on the patched trees

def simulate_tree(rtl, tree, design, test, lane_counters, log, threads):
    files = json.load(open(os.path.join(ROOT, design)))["files"]
    file_list = log.replace(".log", ".f")
    models = sorted(glob.glob(os.path.join(tree, "tb/macros/*.sv")) + glob.glob(os.path.join(tree, "tb/cells/*.sv"))
                    + glob.glob(os.path.join(ROOT, "scripts/cells/*.sv")))
    bench = [os.path.join(tree, path) for path in BENCH] + [os.path.join(ROOT, "scripts/saturate_load_rtl.sv")]
    with open(file_list, "w") as handle:
        for path in files:
            handle.write(os.path.join(rtl, os.path.basename(path)) + "\n")
        for path in models + bench:
            handle.write(path + "\n")
    status, seconds = run(["poppy", "sim", "--threads", str(threads), "--build-threads", str(threads),
                           "-f", file_list, "--top", "sge_tb", "--seed", "1",
                           f"+define+SATURATE_LANE_COUNTERS={lane_counters}", f"+test={test}", "+max_cycles=2000000",
                           f"+cases={os.path.join(ROOT, 'tests/cases')}"], log)
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    return passed, seconds


def saturate(args):
    os.makedirs(args.out, exist_ok=True)
    trees = [("base", args.tree, "designs/sge_top_saturate.json", 6),
             ("coalesce", args.coalesce_tree, "designs/sge_top_coalesce_saturate.json", 7)]
    rows = []
    good = True
    for revision, tree, design, lane_counters in trees:
        for test in sorted({mutant[3] for mutant in SATURATE_MUTANTS.values()}):
            log = os.path.join(args.out, f"{revision}.design.{test}.log")
            passed, seconds = simulate_tree(os.path.join(tree, "rtl"), tree, design, test, lane_counters, log,
                                            args.threads)
            rows.append((revision, "design", test, "pass" if passed else "FAIL", "pass", seconds))
            good &= passed
        for name, (path, old, new, test) in SATURATE_MUTANTS.items():
            copy = os.path.join(args.out, f"{revision}.{name}")
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(os.path.join(tree, "rtl"), os.path.join(copy, "rtl"))
            source = os.path.join(copy, path)
            text = open(source).read()
            if text.count(old) != 1:
                sys.exit(f"{name}: the edit does not match {path} of the {revision} tree exactly once")
            open(source, "w").write(text.replace(old, new))
            log = os.path.join(args.out, f"{revision}.{name}.{test}.log")
            passed, seconds = simulate_tree(os.path.join(copy, "rtl"), tree, design, test, lane_counters, log,
                                            args.threads)
            rows.append((revision, name, test, "pass" if passed else "fail", "fail", seconds))
            good &= not passed
    for revision, name, test, result, wanted, seconds in rows:
        print(f"mutant-tests-saturate: {revision:8s} {name:24s} {test:12s} {result:5s} (wanted {wanted}) "
              f"{seconds:6.1f} s")
    print(f"mutant-tests-saturate: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


# Proofs

def write_job(path, golden, candidate, boxes, top, scope, mode, hints, budget, threads):
    liberty = [os.path.join(LIBRARY_DIR, lib) for lib in CELL_LIBERTY]
    if scope["macros"]:
        liberty += [os.path.join(LIBRARY_DIR, lib) for lib in MACRO_LIBERTY]
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    mapping = lambda values: "{" + ", ".join(f"{key}: {value}" for key, value in values.items()) + "}"
    lines = [
        "input_paths:",
        f"  - ['{golden}', '{boxes}']",
        f"  - ['{candidate}', '{boxes}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(liberty)}",
        f"mode: {mode}",
        "coarse_cells: true",
        "golden_x: free",
        f"clock: {quoted(scope['clocks'])}",
        f"budget_wall_s: {budget}",
        f"threads: {threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(scope["clocks"]) > 1:
        lines += ["control_rule: off", "crossings: best_effort"]
    # Registers that no reset sets (the read address, the hold register) may take
    # any value after the reset.
    lines += [f"reset: {mapping(scope['reset'])}", "reset_cycles: 4"]
    if mode != "replace":
        lines.append("unset_registers: chosen_after_reset")
    if scope["constants"]:
        lines.append(f"constants: {mapping(scope['constants'])}")
    if hints:
        lines.append(f"hints: ['{hints}']")
    open(path, "w").write("\n".join(lines) + "\n")


VERDICTS = {0: "proved", 1: "differs", 2: "undecided"}


def prove_one(name, args):
    mutant = MUTANTS[name]
    scope = SCOPES[mutant["scope"]]
    top = scope.get("top", mutant["scope"])
    tree = mutate(name, args.out)
    work = os.path.join(args.out, name, "work")
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    liberty = []
    for lib in CELL_LIBERTY + (MACRO_LIBERTY if scope["macros"] else []):
        liberty += ["--lib", os.path.join(LIBRARY_DIR, lib)]

    # references of both designs, and a netlist of the mutant
    for label, base in (("design", ROOT), ("mutant", tree)):
        sources = [os.path.join(base, path) for path in scope["files"]]
        sources += [os.path.join(ROOT, path) for path in scope.get("models", [])]
        status, _ = run(["gatesyn", "ref", "--top", top, "--threads", str(args.threads),
                         "-o", os.path.join(inputs, f"{label}.v"),
                         "--findings", os.path.join(inputs, f"{label}.findings")] + liberty + sources,
                        os.path.join(work, f"ref_{label}.log"))
        if status != 0:
            return "error", f"reference of the {label} failed", 0.0
    sources = [os.path.join(tree, path) for path in scope["files"]]
    sources += [os.path.join(ROOT, path) for path in scope.get("models", [])]
    # memory models are built from registers, the largest of 16,384 bits
    memories = ["--mem-max-bits", "16384"] if "models" in scope else []
    status, _ = run(["gatesyn", "--top", top, "--threads", str(args.threads), "--same-polarity",
                     "--dont-use", "*x1p*_ASAP7*", "--dont-use", "*xp*_ASAP7*", "--dont-use", "SDF*",
                     "--stages", os.path.join(inputs, "stages"), "-o", os.path.join(inputs, "netlist.v")]
                    + memories + liberty + sources, os.path.join(work, "synthesis.log"))
    if status != 0:
        return "error", "synthesis of the mutant failed", 0.0

    # The mutant's netlist against the mutant, then against the design. The checker
    # refuses inputs in its own folder, so each job runs one folder above them.
    results = []
    total = 0.0
    for label, golden, mode, hints in (("mutant", "in/mutant.v", "replace", "in/stages"),
                                       ("design", "in/design.v", "reset", None)):
        job = os.path.join(work, f"{label}.yaml")
        write_job(job, golden, "in/netlist.v", golden + ".boxes", top, scope, mode, hints, args.budget,
                  args.threads)
        status, seconds = run(["eqcheck", "--config", os.path.basename(job)],
                              os.path.join(work, f"eqcheck_{label}.out"), cwd=os.path.realpath(work))
        total += seconds
        results.append((label, VERDICTS.get(status, f"error {status}"), seconds))
    verdict = "proved" if all(result == "proved" for _, result, _ in results) else results[-1][1]
    if results[0][1] != "proved":
        verdict = f"netlist of the mutant {results[0][1]}"
    detail = ", ".join(f"against the {label}: {result} in {seconds:.0f} s" for label, result, seconds in results)
    return verdict, detail, total


def prove(args):
    os.makedirs(args.out, exist_ok=True)
    names = args.mutant or [name for name, mutant in MUTANTS.items() if "scope" in mutant]
    good = True
    for name in names:
        verdict, detail, seconds = prove_one(name, args)
        print(f"mutant-proofs: {name:22s} {MUTANTS[name]['draw']:9s} {verdict} ({detail})")
        good &= verdict == "proved"
    print(f"mutant-proofs: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["simulate", "prove", "saturate"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--mutant", action="append", help="prove only these")
    parser.add_argument("--tree", help="patched tree of the saturating counters, base revision")
    parser.add_argument("--coalesce-tree", help="patched tree of the saturating counters, coalesce revision")
    args = parser.parse_args()
    args.out = os.path.realpath(args.out)
    if args.step == "saturate":
        if not args.tree or not args.coalesce_tree:
            parser.error("saturate needs --tree and --coalesce-tree")
        return saturate(args)
    return simulate(args) if args.step == "simulate" else prove(args)


if __name__ == "__main__":
    sys.exit(main())
