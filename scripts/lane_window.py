#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lane_window.py    Power window of the lane's workload replay
# ---------------------------------------------------------------------------
"""Derive the lane's power window from its workload trace.

The top's workload run measures power from the start of output frame 9 to
the start of output frame 37, with samples arriving at the full rate
throughout (plan, section 10.1). The lane's bench prints no window figure,
so the lane's window is derived here from the trace that the bench replays
(tests/cases/lane_workload.hex). It starts at the first slot of frame 9, as
the top's does at frame 9's output, and takes frames while they are in the
steady state of the top's window: exactly 128 cycles from a frame's first
slot to the next frame's, 64 sample writes in that span, and as many slots
as frame 9. It ends at the first slot of the first frame that leaves that
state as the trace's samples run out. At least 8 frames must qualify, and
scrub rows must fall inside the window.

A slot carries its frame modulo 8 only; whole frame numbers are found from
the sample writes (see frames_of).

Cycles are converted to the bench's times: the clock starts low, the first
rising edge comes at 1 ns plus half a period, and half a period is rounded
to the bench's 1 ps precision, so cycle C's rising edge is at
1 + H + 2 H C ns with H = round(period / 2, 1 ps).

Usage:
  lane_window.py [--trace HEX] [--period-ns P]              print the window
  lane_window.py --write signoff/pfb_lane.toml               set [power] from_ns and to_ns
  lane_window.py --check signoff/pfb_lane.toml               fail unless they equal the trace's

The check fails when the configuration has no [power] window, when its
times differ from the trace's by more than 1 ps, or when the trace does not
hold the steady-state frames described above.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

MAGIC = 0x1A4E
KIND_HEADER, KIND_WRITE, KIND_SLOT, KIND_ROW, KIND_GAP, KIND_END = 0, 2, 3, 5, 7, 15
FIRST_FRAME = 9
FRAME_CYCLES = 128
MIN_FRAMES = 8
BRANCHES = 64
BEGIN = "# Power window: written by scripts/lane_window.py from tests/cases/lane_workload.hex"


def fail(message):
    sys.exit(f"lane_window: FAIL  {message}")


def read_trace(path):
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if not re.fullmatch(r"[0-9a-fA-F]+", text):
            fail(f"{path}:{number}: not a hex record: {text!r}")
        words.append(int(text, 16))
    if not words:
        fail(f"{path}: no records")
    header = words[0]
    if header & 0xF != KIND_HEADER or (header >> 16) & 0xFFFF != MAGIC:
        fail(f"{path}: no lane trace header")
    records = (header >> 32) & 0xFFFFF
    cycles = (header >> 52) & 0xFFFFF
    if records != len(words):
        fail(f"{path}: header gives {records} records, file holds {len(words)}")
    cycle = 0
    slots, writes, rows = [], [], []
    for index, word in enumerate(words[1:], 1):
        kind = word & 0xF
        cycle += (word >> 4) & 0xFFF
        payload = word >> 16
        if kind == KIND_SLOT:
            for pipe in range(2):
                if payload >> pipe & 1:
                    slots.append((cycle, (payload >> (2 + 6 * pipe)) & 0x3F,
                                  (payload >> (14 + 3 * pipe)) & 0x7))
        elif kind == KIND_WRITE and payload & 1:
            writes.append(cycle)
        elif kind == KIND_ROW and payload & 1:
            rows.append(cycle)
        elif kind == KIND_END and index != len(words) - 1:
            fail(f"{path}: end record before the last")
        elif kind == KIND_HEADER:
            fail(f"{path}: second header at record {index}")
    if words[-1] & 0xF != KIND_END:
        fail(f"{path}: no end record")
    if cycle != cycles:
        fail(f"{path}: records end at cycle {cycle}, header says {cycles}")
    return slots, writes, rows


def frames_of(path, slots, writes):
    """Slots by whole frame number.

    A slot carries its branch and its frame modulo 8. Sample B of frame F is
    the trace's write 64 F + B, and a slot of branch B and frame F comes
    after it, so a slot belongs to the latest frame of its residue whose
    sample of that branch was written before it.
    """
    frames = {}
    for cycle, branch, residue in slots:
        complete = [f for f in range(len(writes) // BRANCHES + 1)
                    if f % 8 == residue and BRANCHES * f + branch < len(writes)
                    and writes[BRANCHES * f + branch] < cycle]
        if not complete:
            fail(f"{path}: slot of branch {branch}, frame {residue} (mod 8), in cycle {cycle} "
                 f"before its sample")
        frames.setdefault(max(complete), []).append((cycle, 1))
    return frames


def window_cycles(path):
    slot_list, writes, rows = read_trace(path)
    slots = frames_of(path, slot_list, writes)
    frames = sorted(slots)
    if FIRST_FRAME not in slots or frames != list(range(frames[0], frames[-1] + 1)):
        fail(f"{path}: slot frames {frames[0]}..{frames[-1]} do not run on through frame {FIRST_FRAME}")
    last = frames[-1]
    if last <= FIRST_FRAME:
        fail(f"{path}: no frame after frame {FIRST_FRAME}")
    first_slot = {frame: min(c for c, _ in slots[frame]) for frame in frames}
    per_frame = {frame: sum(n for _, n in slots[frame]) for frame in frames}

    def steady(frame):
        """Why a frame is not a steady-state one, or None."""
        span = first_slot[frame + 1] - first_slot[frame]
        count = sum(1 for c in writes if first_slot[frame] <= c < first_slot[frame + 1])
        if span != FRAME_CYCLES:
            return f"spans {span} cycles, a steady-state frame {FRAME_CYCLES}"
        if count != BRANCHES:
            return f"has {count} sample writes, the full rate gives {BRANCHES}"
        if per_frame[frame] != per_frame[FIRST_FRAME]:
            return f"has {per_frame[frame]} slots, frame {FIRST_FRAME} {per_frame[FIRST_FRAME]}"
        return None

    def reason_after(frame):
        return "is the last" if frame >= frames[-1] else steady(frame)

    reason = steady(FIRST_FRAME)
    if reason:
        fail(f"{path}: frame {FIRST_FRAME} {reason}")
    last = FIRST_FRAME + 1
    while last < frames[-1] and steady(last) is None:
        last += 1
    if last - FIRST_FRAME < MIN_FRAMES:
        fail(f"{path}: only frames {FIRST_FRAME} to {last - 1} are in the steady state "
             f"(frame {last} {reason_after(last)}), at least {MIN_FRAMES} needed")
    start, end = first_slot[FIRST_FRAME], first_slot[last]
    scrub = sum(1 for c in rows if start <= c < end)
    if scrub == 0:
        fail(f"{path}: no scrub row inside the window")
    return start, end, last - FIRST_FRAME, scrub


def edge_ns(cycle, period_ns):
    half_ps = round(period_ns * 500.0)
    return (1000 + half_ps + 2 * half_ps * cycle) / 1000.0


def func_period(config):
    """The func mode's clk period from the configuration and its includes.

    The speed grade's CLK_PERIOD of the func mode wins over the limit."""
    data = tomllib.loads(Path(config).read_text())
    includes = data.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    sources = [data] + [tomllib.loads(Path(name).read_text()) for name in includes]
    for source in sources:
        for mode in source.get("mode", []):
            if mode.get("name") == "func" and "CLK_PERIOD" in mode.get("vars", {}):
                return float(mode["vars"]["CLK_PERIOD"]), data
    for source in sources:
        for clock in source.get("timing", {}).get("clock", []):
            if clock.get("name") == "clk" and "func" in clock.get("modes", ["func"]):
                return float(clock["period_ns"]), data
    fail(f"{config}: no func period of clk in it or its includes")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--trace", default="tests/cases/lane_workload.hex")
    parser.add_argument("--period-ns", type=float)
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", metavar="CONFIG")
    action.add_argument("--check", metavar="CONFIG")
    args = parser.parse_args()

    config = args.write or args.check
    period = args.period_ns
    data = None
    if config:
        found, data = func_period(config)
        period = period or found
    period = period or 8.695
    start, end, frames, scrub = window_cycles(args.trace)
    from_ns, to_ns = edge_ns(start, period), edge_ns(end, period)
    print(f"lane_window: cycles {start} to {end} of {args.trace}, frames {FIRST_FRAME} to "
          f"{FIRST_FRAME + frames - 1} ({frames} frames, {scrub} scrub rows), clock {period} ns: "
          f"{from_ns:.3f} to {to_ns:.3f} ns")

    if args.check:
        power = data.get("power", {})
        if "from_ns" not in power or "to_ns" not in power:
            fail(f"{config}: [power] has no from_ns and to_ns")
        given = (power["from_ns"], power["to_ns"])
        if not all(isinstance(v, (int, float)) for v in given):
            fail(f"{config}: [power] window is not given in ns: {given}")
        if abs(given[0] - from_ns) > 0.0015 or abs(given[1] - to_ns) > 0.0015:
            fail(f"{config}: [power] window {given[0]} to {given[1]} ns, the trace gives "
                 f"{from_ns:.3f} to {to_ns:.3f} ns")
        print(f"lane_window: PASS  {config} window equals the trace's")
    elif args.write:
        text = Path(config).read_text()
        block = (f"{BEGIN}\n"
                 f"# (cycles {start} to {end}, frames {FIRST_FRAME} to {FIRST_FRAME + frames - 1})\n"
                 f"[power]\nworkload = \"test=workload\"\nfrom_ns = {from_ns:.3f}\nto_ns = {to_ns:.3f}\n")
        pattern = re.compile(re.escape(BEGIN) + r"\n(?:#.*\n)*\[power\]\n(?:[a-z_]+ = .*\n)*")
        if pattern.search(text):
            text = pattern.sub(lambda _: block, text)
        elif re.search(r"^\[power\]", text, re.M):
            fail(f"{config}: has a [power] section that this script did not write")
        else:
            text = text.rstrip("\n") + "\n\n" + block
        Path(config).write_text(text)
        print(f"lane_window: wrote {config}")


if __name__ == "__main__":
    main()
