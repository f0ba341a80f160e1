"""Readers of the static timer's power reports, shared by idle_power.py and idle_activity.py."""
import re


def read_instances(path, fail):
    """Internal, switching and leakage power of each instance, in mW.

    Reads the per-instance report that report_power.tcl writes (three powers in W, the total and
    the instance name on each line); calls fail with a message when no line is a row."""
    rows = {}
    for line in open(path):
        parts = line.split()
        if len(parts) != 5:
            continue
        try:
            internal, switching, leakage = (float(v) * 1e3 for v in parts[:3])
        except ValueError:
            continue
        rows[re.sub(r"\\", "", parts[4])] = (internal, switching, leakage)
    if not rows:
        fail(f"no instance rows in {path}")
    return rows
