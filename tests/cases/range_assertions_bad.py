#!/usr/bin/env python3
# Runs the bench on RTL copies whose array indices or macro enables are broken on purpose, and requires the named assertion to fire on each.
import argparse
import json
import os
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import simulator

MACRO_MODELS = ["models/fakeram_256x64.v", "models/fakeram7_128x64.v", "models/fakeregfile_64x64.v"]
LIMIT_SECONDS = 600

# Each bad copy: name, RTL file, text and its replacement, bench run, simulator, messages required.
# The merge parameters are read only where a neighbour exists, so the component is broken there.
# The range checks run in Verilator, as the sign-off bench does. An unknown enable shows only in
# four states.
BAD_COPIES = [
    ("prefetch_a_bank", "rtl/row_buffer_access.sv",
     "prefetch_a_bank_held[0] <= prefetch_a_bank;", "prefetch_a_bank_held[0] <= 4'd12;",
     "+test=short", "verilator",
     ["RANGE row_buffer_access bank_capture[prefetch_a_bank_held[1]]"]),
    ("prefetch_b_bank", "rtl/row_buffer_access.sv",
     "prefetch_b_bank_held[0] <= prefetch_b_bank;", "prefetch_b_bank_held[0] <= 4'd12;",
     "+test=workload", "verilator",
     ["RANGE row_buffer_access bank_capture[prefetch_b_bank_held[1]]"]),
    ("op_bank", "rtl/row_buffer_access.sv",
     "op_bank_held[0]         <= op_bank;", "op_bank_held[0]         <= 4'd12;",
     "+test=workload", "verilator",
     ["RANGE row_buffer_access bank_capture[op_bank_held[1]]"]),
    ("entry_component", "rtl/sao_decision.sv",
     "entry_component <= stats_component;", "entry_component <= (left_exists && up_exists) ? 2'd3 : stats_component;",
     "+test=short", "verilator",
     ["RANGE sao_decision component_enable[entry_component]",
      "RANGE sao_decision left_params[entry_component]",
      "RANGE sao_decision up_params[entry_component]"]),
    ("replay_band", "rtl/sao_decision.sv",
     "replay_band <= 2'd0;", "replay_band <= 2'd1;",
     "+test=short", "verilator",
     ["RANGE sao_decision first_cost[replay_band]",
      "RANGE sao_decision first_offset[replay_band]"]),
    ("queue_read", "rtl/output_stage.sv",
     "queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1))", "queue_read <= (queue_read == 2'(QUEUE_DEPTH))",
     "+test=stalls +seed=3", "verilator",
     ["RANGE output_stage queue[queue_read]"]),
    ("bank_2_chip_enable", "rtl/source_store.sv",
     "chip_enable = read_b_here && read_b_bank_enable[BANK];",
     "chip_enable = (j == 2) ? 1'bx : read_b_here && read_b_bank_enable[BANK];",
     "+test=short", "four_state",
     ["SRAM-CONTROL source_store g_bank[2].u_ram.chip_enable"]),
    ("bank_2_write_enable", "rtl/source_store.sv",
     "assign write_here  = write_valid && write_half == HALF;",
     "assign write_here  = (j == 2) ? 1'bx : write_valid && write_half == HALF;",
     "+test=short", "four_state",
     ["SRAM-CONTROL source_store g_bank[2].u_ram.write_enable"]),
]


class CannotRun(Exception):
    pass


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def sources(swap=None):
    settings = design()
    files = list(settings["files"])
    if swap:
        original, copy = swap
        if original not in files:
            raise CannotRun(f"{original} is no RTL file of design.json")
        files[files.index(original)] = copy
    return [*settings["bench"]["files"], *files, *MACRO_MODELS, *simulator.seq_models()], settings["bench"]["top"]


def write_copy(original, old, new, target):
    with open(os.path.join(ROOT, original)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise CannotRun(f"{original} holds '{old}' {text.count(old)} times, where once was due")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))


def run_verilator(files, top, plusargs, folder, threads):
    build_log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(threads), "--Mdir", os.path.join(folder, "obj"), "--top-module", top, "-o", "bench",
               "-Irtl", "-Itb", *files]
    with open(build_log, "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=LIMIT_SECONDS)
    if built.returncode != 0:
        raise CannotRun(f"Verilator exit {built.returncode}, log {build_log}")

    # Every assertion of a copy must be seen, so the run goes on past the first error.
    log_path = os.path.join(folder, "run.log")
    command = [os.path.join(folder, "obj", "bench"), *plusargs.split(), "+period_ns=0.68", "+verilator+error+limit+1000"]
    with open(log_path, "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=LIMIT_SECONDS)
    with open(log_path) as log:
        return done.returncode, log.read(), log_path


def run_four_state(files, top, plusargs, folder, threads):
    return simulator.run(top, [os.path.join(ROOT, path) for path in files], folder,
                         plusargs=[*plusargs.split(), "+period_ns=0.68"], threads=threads, timeout=LIMIT_SECONDS)


def run_bench(kind, files, top, plusargs, folder, threads):
    os.makedirs(folder, exist_ok=True)
    if kind == "verilator":
        return run_verilator(files, top, plusargs, folder, threads)
    return run_four_state(files, top, plusargs, folder, threads)


def assertion_lines(text):
    return [line for line in text.splitlines() if "RANGE " in line or "SRAM-CONTROL " in line]


# PLAIN RUNS
# Every bench run of design.json in four states on the RTL as it stands, where the enables can
# be unknown. No assertion may fire, and each run must end in BENCH PASS.
def plain(out, threads):
    files, top = sources()
    failed = 0
    for plusargs in design()["bench"]["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",")
        status, text, log_path = run_bench("four_state", files, top, plusargs, os.path.join(out, name), threads)
        fired = assertion_lines(text)
        last = text.strip().splitlines()[-1] if text.strip() else ""
        if status == 0 and last == "BENCH PASS" and not fired and "BENCH FAIL" not in text:
            print(f"PASS range_assertions {name}")
        else:
            failed += 1
            print(f"FAIL range_assertions {name}: exit {status}, {len(fired)} assertion lines, last line '{last}' (log {log_path})")
            for line in fired[:5]:
                print(f"    {line.strip()}")
    return 1 if failed else 0


# BAD COPIES
def bad(out, threads, only):
    missed = 0
    for name, original, old, new, plusargs, kind, messages in BAD_COPIES:
        if only and name not in only:
            continue
        folder = os.path.join(out, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        copy = os.path.join(folder, os.path.basename(original))
        write_copy(original, old, new, copy)
        files, top = sources((original, copy))
        status, text, log_path = run_bench(kind, files, top, plusargs, folder, threads)
        fired = assertion_lines(text)
        for message in messages:
            seen = [line for line in fired if message in line]
            if seen:
                print(f"fired {name}: {seen[0].strip()}")
            else:
                missed += 1
                print(f"FAIL range_assertions_bad {name}: no '{message}' (exit {status}, log {log_path})")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/range_assertions_bad", help="scratch folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--plain", action="store_true", help="run the RTL as it stands, in four states")
    parser.add_argument("--only", action="append", default=[], metavar="NAME", help="one bad copy by name")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.chdir(ROOT)
    unknown = set(args.only) - {copy[0] for copy in BAD_COPIES}
    if unknown:
        print(f"FAIL range_assertions: can't run, no bad copy {', '.join(sorted(unknown))}")
        return 2
    try:
        if args.plain:
            return plain(out, args.threads)
        status = bad(out, args.threads, args.only)
        if status == 0:
            print("every assertion fired on its bad copy")
        return status
    except (CannotRun, FileNotFoundError, OSError) as error:
        print(f"FAIL range_assertions: can't run, {error}")
        return 2
    except subprocess.TimeoutExpired as error:
        print(f"FAIL range_assertions: can't run, {error.cmd[0]} took over {LIMIT_SECONDS} s")
        return 2


if __name__ == "__main__":
    sys.exit(main())
