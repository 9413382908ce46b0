#!/usr/bin/env python3
"""Gate-level simulation with the simulator: four states (or two from a random start), no timing, exit 0 only
on a clean run."""
import argparse
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--files", required=True, help="file list")
parser.add_argument("--top", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=3600, help="wall-clock seconds")
parser.add_argument("--log", required=True)
parser.add_argument("--random-start", type=int, help="start every register of the module below from a random "
                    "two-state value drawn with this seed")
parser.add_argument("--random-start-module", help="module whose instances start at random")
args = parser.parse_args()
if (args.random_start is None) != (args.random_start_module is None):
    parser.error("--random-start and --random-start-module go together")

# Zero delay: the cell models' specify blocks are off, and their delayed
# inputs then follow the pins.
command = ["poppy", "sim", "--threads", str(args.threads), "--build-threads", str(args.threads),
           "-nospecify", "-f", args.files, "--top", args.top, "--seed", str(args.seed)]
if args.random_start is not None:
    command += [f"--two-state=random:{args.random_start}", "--two-state-module", args.random_start_module]
with open(args.log, "w") as log:
    log.write(" ".join(command) + "\n")
    log.flush()
    try:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        log.write(f"gate_sim: no end after {args.timeout} s\n")
        status = 124
    except FileNotFoundError:
        log.write("gate_sim: the simulator is not installed\n")
        status = 127
sys.exit(status)
