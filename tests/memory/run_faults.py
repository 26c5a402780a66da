#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

MACROS = ["u_fb_bank0", "u_fb_bank1", "u_sl_bank0", "u_sl_bank1", "u_acc_ping", "u_acc_pong"]
WORDS = {"u_fb_bank0": 512, "u_fb_bank1": 512, "u_sl_bank0": 512, "u_sl_bank1": 512,
         "u_acc_ping": 256, "u_acc_pong": 256}
TEST_CYCLES = 20483
STATES = {0: "NONE", 1: "RUNNING", 2: "DONE", 3: "ABORTED", 4: "NOT_STARTED"}

COUPLING = ["aggressor_word", "aggressor_bit", "victim_word", "victim_bit"]
CLASSES = {
    "stuck_at": ["word", "bit", "value"],
    "transition": ["word", "bit", "direction"],
    "address_none": ["address"],
    "address_multiple": ["address", "other"],
    "address_other": ["address", "other"],
    "coupling_inversion": COUPLING + ["direction"],
    "coupling_idempotent": COUPLING + ["direction", "value"],
    "coupling_state": COUPLING + ["state", "value"],
    "open_pin": ["pin", "value"],
}
PIN_WIDTHS = {"A_ADDR": None, "A_DIN": 64, "A_BM": 64, "A_WEN": 0, "A_REN": 0, "A_MEN": 0}

MODELS = [HERE / "sram_macro_model.sv", HERE / "RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
          HERE / "RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]
BENCH = HERE / "dce_memory_tb.sv"


class ListError(Exception):
    pass


def check_parameters(macro, fault_class, parameters):
    words = WORDS[macro]
    required = list(CLASSES[fault_class])
    if fault_class == "open_pin" and parameters.get("pin") in ("A_ADDR", "A_DIN", "A_BM"):
        required.append("index")
    missing = [key for key in required if key not in parameters]
    extra = [key for key in parameters if key not in required]
    if missing:
        raise ListError(f"{fault_class} needs {', '.join(missing)}")
    if extra:
        raise ListError(f"{fault_class} takes no {', '.join(extra)}")

    limits = {"word": words, "address": words, "other": words, "aggressor_word": words, "victim_word": words,
              "bit": 64, "aggressor_bit": 64, "victim_bit": 64, "value": 2, "state": 2}
    if fault_class == "open_pin":
        pin = parameters["pin"]
        if pin not in PIN_WIDTHS:
            raise ListError(f"pin {pin} is not a functional input")
        limits["index"] = (words.bit_length() - 1) if pin == "A_ADDR" else PIN_WIDTHS[pin]
    for key, value in parameters.items():
        if key == "direction":
            if value not in ("up", "down"):
                raise ListError(f"direction={value} is neither up nor down")
        elif key in limits:
            if not re.fullmatch(r"\d+", value) or int(value) >= limits[key]:
                raise ListError(f"{key}={value} is not a number from 0 to {limits[key] - 1}")

    if fault_class in ("address_multiple", "address_other") and parameters["address"] == parameters["other"]:
        raise ListError("other equals address")
    if fault_class.startswith("coupling_") and (parameters["aggressor_word"], parameters["aggressor_bit"]) == \
            (parameters["victim_word"], parameters["victim_bit"]):
        raise ListError("aggressor and victim are the same cell")


def read_list(path):
    faults = []
    names = set()
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ListError(f"{path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        try:
            fields = text.split()
            if len(fields) < 3:
                raise ListError("a line needs a name, a macro and a class")
            name, macro, fault_class = fields[:3]
            if not re.fullmatch(r"[A-Za-z0-9_]+", name):
                raise ListError(f"name {name} is not a plain identifier")
            if name in names or name == "fault_free":
                raise ListError(f"name {name} is used twice or is the fault-free run's")
            if macro not in MACROS:
                raise ListError(f"macro {macro} is not one of {', '.join(MACROS)}")
            if fault_class not in CLASSES:
                raise ListError(f"class {fault_class} is not one of {', '.join(CLASSES)}")
            parameters = {}
            for field in fields[3:]:
                key, equals, value = field.partition("=")
                if not equals or not key or not value or key in parameters:
                    raise ListError(f"parameter {field} is not a single key=value")
                parameters[key] = value
            check_parameters(macro, fault_class, parameters)
        except ListError as error:
            raise ListError(f"{path}:{number}: {error}") from None
        names.add(name)
        faults.append({"name": name, "macro": macro, "class": fault_class, "parameters": parameters})
    if not faults:
        raise ListError(f"{path}: no fault")
    return faults


def build(args, folder):
    if args.netlist:
        design = [str(path) for path in args.cells] + [args.netlist]
    else:
        config = json.loads(Path(args.design).read_text())
        design = [str(path) for path in sorted((ROOT / "tests/models").glob("*.v"))]
        design += [str(ROOT / name) for name in config["files"]]
    # The clock gate model's latch is intended. Lint of the design is not this step's, so any other warning is
    # logged in build.log and does not stop the build.
    command = ["verilator", "--binary", "--timing", "--top-module", "dce_memory_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-LATCH", "--Mdir", str(folder / "obj"), "-o", "dce_memory_tb",
               "--build-jobs", str(args.build_jobs)]
    command += [str(path) for path in MODELS] + design + [str(BENCH)]
    (folder / "build.command").write_text(" ".join(command) + "\n")
    start = time.time()
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    seconds = time.time() - start
    if status != 0:
        print("".join((folder / "build.log").read_text().splitlines(True)[-20:]), end="")
        raise SystemExit(f"MEMORY FAULTS FAIL: the bench did not build (status {status}, {folder / 'build.log'})")
    return folder / "obj" / "dce_memory_tb", seconds


def run(binary, folder, fault, timeout):
    if fault is None:
        name = "fault_free"
        plusargs = ["+fault_name=fault_free"]
        expected = 0
    else:
        name = fault["name"]
        plusargs = [f"+fault_name={name}", f"+fault_macro={fault['macro']}", f"+fault_class={fault['class']}"]
        plusargs += [f"+fault_{key}={value}" for key, value in fault["parameters"].items()]
        expected = 1 << MACROS.index(fault["macro"])
    log_path = folder / "runs" / f"{name}.log"
    start = time.time()
    try:
        completed = subprocess.run([str(binary)] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=timeout, cwd=folder)
        output = completed.stdout
        status = completed.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = None
    seconds = time.time() - start
    log_path.write_text(output)

    outcome, detail = judge(output, status, fault, expected)
    detail = detail.removeprefix(f"{name}: ")
    return {"name": name, "fault": fault, "outcome": outcome, "detail": detail, "seconds": seconds}


def flagged(fail):
    names = [macro for index, macro in enumerate(MACROS) if fail >> index & 1]
    return " ".join(names) if names else "none"


def judge(output, status, fault, expected):
    if status is None:
        return "unfinished", "time-out"
    planted = len(re.findall(r"^fault planted: ", output, re.M))
    if planted != (0 if fault is None else 1):
        return "error", f"planted in {planted} instances"
    match = re.search(r": MEMORY_RESULT ([0-9a-fA-F]{8}) ", output)
    verdict = re.search(r"^MEMORY FAULT (PASS|FAIL): (.*)$", output, re.M)
    if match is None:
        reason = verdict.group(2) if verdict else f"no result (exit {status})"
        return "unfinished", reason
    result = int(match.group(1), 16)
    state = result & 7
    fail = result >> 8 & 0x3F
    cycles = result >> 16
    if state != 2:
        return "unfinished", f"STATE {STATES.get(state, state)}"
    if cycles != TEST_CYCLES:
        return "cycles", f"CYCLES {cycles}, flagged {flagged(fail)}"
    if fail & ~expected:
        return "other macro", f"flagged {flagged(fail)}"
    if fail != expected:
        return "missed", "flagged none"
    if status != 0 or verdict is None or verdict.group(1) != "PASS":
        return "error", f"bench did not pass (exit {status})"
    return "pass", f"flagged {flagged(fail)}"


def main():
    parser = argparse.ArgumentParser(description="planted memory faults against the memory test of dce")
    parser.add_argument("--list", default=str(ROOT / "tests/cases/memory_faults/faults.txt"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--netlist", help="synthesized or final netlist (.v) in place of the RTL")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models for the netlist")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds a run may take")
    args = parser.parse_args()

    try:
        faults = read_list(Path(args.list))
    except ListError as error:
        print(f"MEMORY FAULTS FAIL: {error}")
        return 2
    if args.netlist and (not args.netlist.endswith(".v") or not Path(args.netlist).is_file()):
        print(f"MEMORY FAULTS FAIL: {args.netlist} is not a Verilog netlist (.v)")
        return 2
    if args.netlist and not args.cells:
        print("MEMORY FAULTS FAIL: a netlist needs its cell models (--cells)")
        return 2

    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "runs").mkdir(exist_ok=True)
    for old in (folder / "runs").glob("*.log"):
        old.unlink()
    source = args.netlist if args.netlist else f"RTL of {args.design}"
    print(f"memory faults: {len(faults)} from {args.list} on {source}")

    binary, build_seconds = build(args, folder)
    print(f"build {build_seconds:.0f} s")

    start = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run, binary, folder, fault, args.timeout) for fault in [None] + faults]
        for job in jobs:
            result = job.result()
            results.append(result)
            fault = result["fault"]
            described = "no fault" if fault is None else f"{fault['macro']:<10} {fault['class']:<19}"
            print(f"{result['name']:<30} {described:<30} {result['outcome']:<11} {result['detail']} "
                  f"({result['seconds']:.0f} s)", flush=True)
    run_seconds = time.time() - start

    counts = {}
    for result in results:
        counts[result["outcome"]] = counts.get(result["outcome"], 0) + 1
    failed = len(results) - counts.get("pass", 0)
    timing = f"build {build_seconds:.0f} s, runs {run_seconds:.0f} s with {args.jobs} jobs"
    if failed == 0:
        print(f"MEMORY FAULTS PASS: the fault-free run and {len(faults)} faults, each flagged on its own macro alone "
              f"({timing})")
        return 0
    summary = ", ".join(f"{count} {outcome}" for outcome, count in sorted(counts.items()) if outcome != "pass")
    print(f"MEMORY FAULTS FAIL: {failed} of {len(results)} runs: {summary} ({timing})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
