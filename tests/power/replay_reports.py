#!/usr/bin/env python3
"""Stands in for the timer in idle_power.py: copies the report that POWER_REPORT names, with its
per-instance and master lists, from the folder REPLAY_FROM. With REPLAY_DROP=N every Nth line of
the per-instance list is left out."""
import os
import shutil
import sys

source = os.environ.get("REPLAY_FROM", "")
report = os.environ.get("POWER_REPORT", "")
name = os.path.basename(report)
if not source or not report or not os.path.isfile(os.path.join(source, name)):
    print(f"ERROR: no saved report {name} in {source or 'REPLAY_FROM (not set)'}")
    sys.exit(1)

shutil.copy(os.path.join(source, name), report)
shutil.copy(os.path.join(source, name + ".masters"), report + ".masters")
drop = int(os.environ.get("REPLAY_DROP", "0"))
with open(os.path.join(source, name + ".instances")) as lines, open(report + ".instances", "w") as out:
    for number, line in enumerate(lines, 1):
        if drop and number > 3 and number % drop == 0:
            continue
        out.write(line)
print(f"power report copied from {source}")
