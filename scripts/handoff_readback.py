#!/usr/bin/env python3
# ==============================================================================
# handoff_readback.py
# Read-back sessions of both hand-off folders
# ==============================================================================
# Usage: python3 scripts/handoff_readback.py HANDOFF_DIR OUT_DIR JOBS
# READBACK_TIMER is the timer's command, which runs a Tcl script. Each session
# writes a table of results into OUT_DIR, and scripts/handoff_listing.py joins
# them to the manifests. Exits 1 if any view fails to read.

import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys

if len(sys.argv) != 4:
    sys.exit("usage: handoff_readback.py HANDOFF_DIR OUT_DIR JOBS")
handoff, out_dir, jobs = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2]), int(sys.argv[3])
timer = os.environ.get("READBACK_TIMER", "").split()
if not timer:
    sys.exit("FAIL READBACK_TIMER is not set")
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# Level, corner, mode, and what else the session reads
sessions = []
for level in ("sgr_slice", "sgr_top"):
    for corner, mode in (("slow", "func"), ("slow", "shift"), ("slow", "mbist"), ("typical", "func"), ("fast", "func")):
        extra = "activity" if (level, corner) == ("sgr_top", "typical") else ""
        sessions.append((level, corner, mode, extra))
for corner in ("slow", "typical", "fast"):
    sessions.append(("sgr_top", corner, "func", "abstract"))

shutil.rmtree(out_dir, ignore_errors=True)
os.makedirs(out_dir)


def run(session):
    level, corner, mode, extra = session
    name = ".".join(part for part in (level, corner, mode, extra) if part)
    env = dict(os.environ,
               READBACK_LEVEL=level, READBACK_DIR=os.path.join(handoff, level),
               READBACK_SLICE_DIR=os.path.join(handoff, "sgr_slice"),
               READBACK_CORNER=corner, READBACK_MODE=mode,
               READBACK_ABSTRACT="1" if extra == "abstract" else "0",
               READBACK_ACTIVITY="1" if extra == "activity" else "0",
               READBACK_OUT=os.path.join(out_dir, name + ".tsv"))
    with open(os.path.join(out_dir, name + ".log"), "w") as log:
        code = subprocess.call(timer + [os.path.join(project, "scripts", "handoff_readback.tcl")],
                               env=env, stdout=log, stderr=subprocess.STDOUT, cwd=out_dir)
    return name, code


def run_gds(level):
    folder = os.path.join(handoff, level)
    name = f"{level}.gds"
    with open(os.path.join(out_dir, name + ".log"), "w") as log:
        code = subprocess.call(["klayout", "-zz", "-r", os.path.join(project, "scripts", "handoff_gds.py"),
                                "-rd", f"gds={folder}/gds/{level}.gds", "-rd", f"lef={folder}/lef/{level}.lef",
                                "-rd", f"level={level}", "-rd", f"out={out_dir}/{name}.tsv"],
                               stdout=log, stderr=subprocess.STDOUT, cwd=out_dir)
    return name, code


failed = []
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    futures = [pool.submit(run, session) for session in sessions]
    futures += [pool.submit(run_gds, level) for level in ("sgr_slice", "sgr_top")]
    for future in futures:
        name, code = future.result()
        table = os.path.join(out_dir, name + ".tsv")
        if code != 0 or not os.path.isfile(table):
            failed.append(name)
        print(f"{'PASS' if name not in failed else 'FAIL'} session {name}")

if failed:
    for name in failed:
        with open(os.path.join(out_dir, name + ".log")) as stream:
            text = stream.read().splitlines()
        lines = [line for line in text if line.startswith("FAIL")] or text[-3:]
        print(f"FAIL {name}: " + " | ".join(lines[:3]))
    sys.exit(1)

# ------------------------------------------------------------------------------
# Listing
# ------------------------------------------------------------------------------
code = subprocess.call([sys.executable, os.path.join(project, "scripts", "handoff_listing.py"), handoff]
                       + sorted(glob.glob(os.path.join(out_dir, "*.tsv"))))
sys.exit(code)
