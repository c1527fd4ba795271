#!/usr/bin/env python3
"""Write a run-time copy of an SRAM Liberty file whose output capacitance limit is given in farads.

The kit's views state max_capacitance "6.4e-14" on A_DOUT under a unit of pF, a limit that no load can
meet, so repair would try to buffer every read data pin. The copy states the intended 0.064 pF.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    fixed, count = re.subn(r'max_capacitance\s*:\s*"6\.4e-14"\s*;', "max_capacitance : 0.064 ;", text)
    if count == 0:
        sys.exit(f"{source}: no limit in farads found")
    with open(target, "w") as handle:
        handle.write(fixed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
