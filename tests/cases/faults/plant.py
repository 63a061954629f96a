#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# plant.py    Plants deliberate test bugs in built layout files
# -----------------------------------------------------------------------------
# deliberate test bug: each command damages one built file in place, so that
# the project's own check of that file must fail. Sign-off's fault check runs
# it in a copy of the project.

import re
import sys
from pathlib import Path


def move_register(path, register, x, y):
    text = Path(path).read_text()
    pattern = rf"^( *- {re.escape(register)}\S* \S+ \+ PLACED \( )-?\d+ -?\d+"
    changed, count = re.subn(pattern, rf"\g<1>{x} {y}", text, count=1, flags=re.M)
    return changed, count


def strip_trunk_rule(path):
    text = Path(path).read_text()
    return re.subn(r" \+ NONDEFAULTRULE [A-Za-z_]+", "", text)


def tie_scan_input(path):
    text = Path(path).read_text()
    return re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text, count=1)


def tap_behind_bar(path):
    """First VSS tap of the south edge back on its own bar, behind the VDD bar."""
    text = Path(path).read_text()
    pattern = (r"(- VSS \+ NET VSS \+ SPECIAL[^\n]*\n\s*\+ PORT\n\s*\+ LAYER TopMetal2 )"
               r"\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)(\n\s*\+ FIXED )\( \d+ \d+ \)")
    return re.subn(pattern, r"\g<1>( -20000 -10000 ) ( 20000 10000 )\g<2>( 559680 35000 )", text, count=1)


def cut_trace(path, cycle):
    """A lane trace that ends at the given cycle, with its header to match."""
    lines = Path(path).read_text().splitlines()
    comments = [line for line in lines if line.startswith("//")]
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    kept, now = [], 0
    for word in words[1:-1]:
        now += (word >> 4) & 0xFFF
        if now >= cycle:
            break
        kept.append(word)
    end_delta = cycle - (now - ((word >> 4) & 0xFFF))
    kept.append(15 | end_delta << 4)
    header = words[0] & ~(((1 << 40) - 1) << 32)
    header |= (len(kept) + 1) << 32 | cycle << 52
    text = "\n".join(comments + [f"{w:x}" for w in [header] + kept]) + "\n"
    return text, len(words) - 1 - len(kept)


def offgrid_pin(path):
    """One Metal1 pin box, 1 nm off the grid, in the top cell of a GDS."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    top.shapes(layout.layer(8, 2)).insert(db.Box(1001, 1001, 1601, 1601))
    layout.write(path)
    return None, 1


def main():
    command, path = sys.argv[1], sys.argv[2]
    if command == "move-register":
        changed, count = move_register(path, sys.argv[3], int(sys.argv[4]), int(sys.argv[5]))
    elif command == "strip-trunk-rule":
        changed, count = strip_trunk_rule(path)
    elif command == "tap-behind-bar":
        changed, count = tap_behind_bar(path)
    elif command == "cut-trace":
        changed, count = cut_trace(path, int(sys.argv[3]))
    elif command == "offgrid-pin":
        changed, count = offgrid_pin(path)
        print(f"plant: {command} changed {count} places in {path}")
        return
    elif command == "tie-scan-input":
        changed, count = tie_scan_input(path)
    else:
        sys.exit(f"plant: unknown command {command}")
    if count == 0:
        sys.exit(f"plant: {command} found nothing to change in {path}")
    Path(path).write_text(changed)
    print(f"plant: {command} changed {count} places in {path}")


if __name__ == "__main__":
    main()
