# ===========================================================================
# arrivals.py : reader of the clock arrival tables
# ===========================================================================

import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read(path):
    """Header label, clock pins and boundary pairs of one arrival table."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# stage "):
        raise Unreadable(f"{path} has no header")
    match = re.search(r"corner (\w+)", lines[0])
    if not match:
        raise Unreadable(f"{path}: no corner in '{lines[0]}'")
    pins, crossings, lost = [], [], []
    closed = False
    for line in lines[1:]:
        fields = line.split("\t")
        if line.startswith("# ") and "clock pins" in line:
            closed = True
        elif fields[0] == "pin" and fields[1] == "pin":
            continue
        elif fields[0] == "cross" and fields[1] == "boundary_pin":
            continue
        elif fields[0] == "pin" and len(fields) == 6:
            if fields[4] == "-":
                lost.append(f"{fields[1]} ({fields[3]})")
            else:
                pins.append({"pin": fields[1], "level": fields[2], "clock": fields[3],
                             "late": float(fields[4]), "early": float(fields[5])})
        elif fields[0] == "cross" and len(fields) == 7:
            crossings.append({"pin": fields[1], "launch": fields[2], "launch_ns": float(fields[3]),
                              "capture": fields[4], "capture_ns": float(fields[5]),
                              "skew": float(fields[6])})
        else:
            raise Unreadable(f"{path}: unparsed line '{line}'")
    if not closed:
        raise Unreadable(f"{path} ends before its closing line")
    if not pins:
        raise Unreadable(f"{path} holds no clock pin")
    label = re.sub(r", corner \w+|, mode \w+", "", lines[0][2:])
    return {"corner": match.group(1), "label": label, "pins": pins,
            "crossings": crossings, "lost": lost}


def read_or_exit(path):
    try:
        return read(path)
    except (Unreadable, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        sys.exit(2)
