#!/usr/bin/env python3
# Sustained healthy-read rate over long read streams

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Functional models of the kit cells that the RTL's wrappers name
CELL_MODELS = """\
module AO22x2_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module OR2x4_ASAP7_75t_R(output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule
module OR2x6_ASAP7_75t_R(output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# Run of each grade: DDR5-6400 as the workload run reaches it, DDR5-4800 as the grade run does
GRADES = {
    "6400": ("workload", "read_cycles_per_line"),
    "4800": ("grade", "read_cycles_per_line_ddr4800"),
}
STRIDES = ("strides", "read_cycles_per_line_stride_")
MIN_REFRESHES = 3


def fail(text):
    print(f"read_rate: FAIL: {text}", flush=True)
    sys.exit(1)


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def build(work, threads):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    period = design["clocks"][0]["period_ns"]
    files = design["files"] + design["bench"]["files"]
    for name in files:
        if not os.path.isfile(os.path.join(ROOT, name)):
            fail(f"missing file {name}")

    # Build again only when a source or the cell models change
    digest = hashlib.sha256(CELL_MODELS.encode())
    for name in files:
        digest.update(name.encode())
        digest.update(open(os.path.join(ROOT, name), "rb").read())
    signature = digest.hexdigest()
    binary = os.path.join(work, "obj", "bench")
    stamp = os.path.join(work, "build.sig")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == signature:
        print("read_rate: bench binary is up to date", flush=True)
        return binary, period

    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.sv")
    open(cells, "w").write(CELL_MODELS)
    print(f"read_rate: building the bench in {work}", flush=True)
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--Mdir", os.path.join(work, "obj"),
               "--prefix", "Vbench", "-o", "bench", "--top-module", design["bench"]["top"], cells]
    command += [os.path.join(ROOT, name) for name in files]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator failed, see {work}/build.log")
        make = ["make", "-s", "-C", os.path.join(work, "obj"), "-f", "Vbench.mk", f"-j{threads}",
                "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
        if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the C++ build failed, see {work}/build.log")
    open(stamp, "w").write(signature)
    return binary, period


def simulate(binary, period, work, test, seed, reads, limit_ns):
    log_path = os.path.join(work, f"{test}_{reads}_seed{seed}.log")
    command = [binary, "+verilator+seed+1", f"+test={test}", f"+seed={seed}", "+reads_only", f"+read_stream={reads}",
               f"+time_limit_ns={limit_ns}", f"+period_ns={period}"]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    return code, log_path


def read_log(path, figure_prefix):
    # Figures of every stream in the run, in order, and the run's own errors
    text = open(path).read()
    streams = []
    for match in re.finditer(r"^FIGURE (\S+) ([0-9.]+)$", text, re.M):
        if match.group(1).startswith(figure_prefix):
            streams.append({"figure": match.group(1), "whole": float(match.group(2))})
    parts = re.findall(r"read stream: (\d+) reads, (\d+) cycles from the first to the last acceptance, "
                       r"([0-9.]+) per accepted request, ([0-9.]+) per response; first (\d+) reads: ([0-9.]+) per "
                       r"accepted request, ([0-9.]+) per response, figure ([0-9.]+); refreshes of each channel:([ 0-9]+)",
                       text)
    errors = [line for line in text.splitlines() if line.startswith("ERROR")
              and not re.search(r": read_cycles_per_line\S* is [0-9.]+, above 1\.000$", line)]
    cpu = re.search(r"cpu ([0-9.]+) s on", text)
    ended = re.search(r"^BENCH (PASS|FAIL)", text, re.M)
    problems = []
    if not ended:
        problems.append("the run did not end")
    if errors:
        problems.append(f"{len(errors)} errors besides the read figure, first: {errors[0]}")
    if not cpu:
        problems.append("no CPU time in the log")
    if len(parts) != len(streams) or not streams:
        problems.append(f"{len(streams)} read figures and {len(parts)} stream lines")
    for stream, part in zip(streams, parts):
        refreshes = [int(count) for count in part[8].split()]
        stream.update(reads=int(part[0]), cycles=int(part[1]), request=float(part[2]), response=float(part[3]),
                      first_reads=int(part[4]), first=float(part[7]), refresh_min=min(refreshes),
                      refresh_max=max(refreshes))

        # A sustained figure needs several refreshes of every channel inside the stream
        if len(refreshes) != 8 or min(refreshes) < MIN_REFRESHES:
            problems.append(f"{stream['figure']}: a channel refreshed {min(refreshes)} times while the stream was "
                            f"offered, fewer than {MIN_REFRESHES}")
    return streams, (float(cpu.group(1)) if cpu else 0.0), problems


def spread(values):
    return f"min {min(values):.3f}, median {statistics.median(values):.3f}, max {max(values):.3f}"


def main():
    parser = argparse.ArgumentParser(description="Measure the healthy-read rate over long streams, one run a seed")
    parser.add_argument("--seeds", default="1-16", help="seeds, as 1-16 or 1,4,9 (default 1-16)")
    parser.add_argument("--reads", type=int, default=20000, help="reads in each stream (default 20000)")
    parser.add_argument("--grades", default="6400,4800", help="grades to run, 6400 and 4800, or none (default both)")
    parser.add_argument("--strides", action="store_true", help="also run the four strided streams at DDR5-6400")
    parser.add_argument("--jobs", type=int, default=3, help="simulations, and build threads, at a time (default 3)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "read_rate"), help="work folder")
    options = parser.parse_args()

    seeds = parse_seeds(options.seeds)
    runs = []
    for grade in filter(None, options.grades.split(",")):
        if grade not in GRADES:
            fail(f"unknown grade {grade}")
        runs.append((grade, *GRADES[grade]))
    if options.strides:
        runs.append(("6400 strides", *STRIDES))
    if not runs:
        fail("no run chosen")
    print(f"read_rate: seeds {options.seeds}, {options.reads} reads a stream, runs "
          f"{', '.join(f'{test} ({grade})' for grade, test, prefix in runs)}, {options.jobs} at a time", flush=True)
    binary, period = build(os.path.abspath(options.work), options.jobs)

    # Allow a clk_fab cycle and a half for each read of each stream, beyond the bench's usual limit
    streams = 4 if options.strides else 1
    limit_ns = int(50000 + streams * options.reads * 1.5 * period)
    results = {}
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = {}
        for grade, test, prefix in runs:
            for seed in seeds:
                future = pool.submit(simulate, binary, period, os.path.abspath(options.work), test, seed,
                                     options.reads, limit_ns)
                jobs[future] = (grade, test, prefix, seed)
        for future in concurrent.futures.as_completed(jobs):
            grade, test, prefix, seed = jobs[future]
            code, log_path = future.result()
            streams, cpu, problems = read_log(log_path, prefix)
            if problems:
                failed = True
                print(f"read_rate: grade {grade} seed {seed}: FAIL, {'; '.join(problems)}, see {log_path}", flush=True)
                continue
            results[(grade, seed)] = (streams, cpu)
            for stream in streams:
                print(f"grade {grade} seed {seed} {stream['figure']}: whole stream {stream['whole']:.3f} "
                      f"({stream['request']:.3f} per request, {stream['response']:.3f} per response, "
                      f"{stream['reads']} reads in {stream['cycles']} cycles), first {stream['first_reads']} reads "
                      f"{stream['first']:.3f}, refreshes of each channel {stream['refresh_min']} to "
                      f"{stream['refresh_max']}, CPU {cpu:.1f} s", flush=True)

    # Spread over the seeds, for each figure
    print("read_rate: summary", flush=True)
    for grade, test, prefix in runs:
        found = [results[(grade, seed)] for seed in seeds if (grade, seed) in results]
        if not found:
            continue
        for index, stream in enumerate(found[0][0]):
            whole = [streams[index]["whole"] for streams, cpu in found]
            first = [streams[index]["first"] for streams, cpu in found]
            print(f"grade {grade} {stream['figure']} over {len(found)} seeds: whole stream {spread(whole)}; "
                  f"first {stream['first_reads']} reads {spread(first)}", flush=True)
        cpu = [cpu for streams, cpu in found]
        print(f"grade {grade}: CPU {statistics.mean(cpu):.1f} s a run on average ({min(cpu):.1f} to {max(cpu):.1f})",
              flush=True)
    if failed:
        fail("some runs did not give a measurement")
    print("read_rate: done", flush=True)


if __name__ == "__main__":
    main()
