#!/usr/bin/env python3
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import aps_model as model

PHASES = 1 << 16


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: phase_table.py OUTPUT')
    lines = []
    for phase in range(PHASES):
        cos, sin = model.phase_to_cos_sin(phase)
        lines.append(f'{cos & 0xFFFF:04x}{sin & 0xFFFF:04x}\n')
    pathlib.Path(sys.argv[1]).write_text(''.join(lines))


if __name__ == '__main__':
    main()
