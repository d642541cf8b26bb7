#!/usr/bin/env python3
# Pin events of a stop_restart log

import argparse
import re
import sys

RESTART = re.compile(
    r"PIN restart channel ([0-3]) (before stop|after restart): first gated edge (\d+) placed (\d+), "
    r"run rise (\d+) placed (\d+), first beat taken (\d+), latency (-?\d+) placed (-?\d+)")
STOP = re.compile(
    r"PIN stop channel ([0-3]) (before stop|after restart): run fall (\d+) placed (\d+), "
    r"last beat taken (\d+), latency (-?\d+) placed (-?\d+)")
FIGURE = re.compile(r"FIGURE (\w+) (-?\d+)")

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("label")
parser.add_argument("--per-channel", type=int, required=True)
parser.add_argument("--stop-limit", type=int, required=True)
parser.add_argument("--restart-limit", type=int, required=True)
args = parser.parse_args()

problems = []
errors = []
restarts = []
stops = []
figures = {}
passed = False

# Sort the lines of the log
with open(args.log, errors="replace") as log:
    for line in log:
        line = line.rstrip("\n")
        if line.startswith("PIN "):
            restart = RESTART.fullmatch(line)
            stop = STOP.fullmatch(line)
            if restart:
                restarts.append(restart.groups())
            elif stop:
                stops.append(stop.groups())
            else:
                problems.append(f"unparsed line: {line}")
        elif line.startswith("FIGURE "):
            figure = FIGURE.fullmatch(line)
            if figure:
                figures[figure.group(1)] = int(figure.group(2))
            else:
                problems.append(f"unparsed line: {line}")
        elif line.startswith(("ERROR", "BENCH FAIL", "%Error")):
            errors.append(line)
        elif line == "BENCH PASS":
            passed = True

# Print each event beside its placed edge. The bench without probes places every event at the
# earliest edge that the controller allows and takes its latencies as upper bounds, so an event seen
# before that edge fails the check.
differ = 0
early = []
for channel, what, clock_start, clock_placed, run_rise, rise_placed, taken, latency, placed in restarts:
    moved = clock_start != clock_placed or run_rise != rise_placed
    differ += moved
    if int(clock_start) < int(clock_placed) or int(run_rise) < int(rise_placed):
        early.append(f"restart u_chan{channel} {what}")
    print(f"  restart u_chan{channel} {what}: first gated edge {clock_start} (placed {clock_placed}), "
          f"run rise {run_rise} (placed {rise_placed}), first beat {taken}, latency {latency} (placed {placed})"
          + ("  differs" if moved else ""))
for channel, what, run_fall, fall_placed, taken, latency, placed in stops:
    moved = run_fall != fall_placed
    differ += moved
    if int(run_fall) < int(fall_placed):
        early.append(f"stop u_chan{channel} {what}")
    print(f"  stop u_chan{channel} {what}: run fall {run_fall} (placed {fall_placed}), last beat {taken}, "
          f"latency {latency} (placed {placed})" + ("  differs" if moved else ""))
for name, value in figures.items():
    print(f"  FIGURE {name} {value}")
print(f"  {differ} of {len(restarts) + len(stops)} pin events differ from the placed edge")

# Judge the run
for line in errors[:12]:
    print(f"  {line}")
for event in early:
    problems.append(f"{event}: a pin event comes before its placed edge")
if errors:
    problems.append(f"the bench reports {len(errors)} failure lines")
if not passed:
    problems.append("no BENCH PASS line")
expected = 4 * args.per_channel
for kind, events in (("restart", restarts), ("stop", stops)):
    if len(events) != expected:
        problems.append(f"{len(events)} {kind} events, expected {expected}")
    for channel in range(4):
        count = sum(1 for event in events if event[0] == str(channel))
        if events and count != args.per_channel:
            problems.append(f"{count} {kind} events of u_chan{channel}, expected {args.per_channel}")
for name, limit, events, column in (("stop_latency_max", args.stop_limit, stops, 5),
                                    ("restart_latency_max", args.restart_limit, restarts, 7)):
    if name not in figures:
        problems.append(f"no FIGURE {name}")
        continue
    if figures[name] > limit:
        problems.append(f"{name} {figures[name]} is above the specification's {limit}")
    if events and figures[name] != max(int(event[column]) for event in events):
        problems.append(f"{name} {figures[name]} is not the largest latency of its events")

summary = (f"{len(stops)} stops, {len(restarts)} restarts, "
           f"stop_latency_max {figures.get('stop_latency_max', 'none')}, "
           f"restart_latency_max {figures.get('restart_latency_max', 'none')}")
for problem in problems:
    print(f"FAIL stop_pins: {args.label}: {problem}")
if problems:
    sys.exit(1)
print(f"PASS stop_pins: {args.label}: {summary}")
