#!/usr/bin/env python3
# usage: open_gates.py RELEASE BASE COPY MODULE.GATE... | open_gates.py --list RELEASE BASE
# A copy of RELEASE with the enables of the named gates tied high. Each name is module and block path as
# the mutants name them (vl_select.g_warp.u_mask_gate), must be a gate that BASE lacks, and opens every
# copy of a gate in a generate loop.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gates as gating


def main():
    if sys.argv[1] == "--list":
        for gate in gating.added_gates(sys.argv[2], sys.argv[3]):
            print(gating.name_of(gate))
        return
    release, base, folder, names = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    added = gating.added_gates(release, base)
    chosen = [gate for gate in added if gating.name_of(gate) in names]
    missing = names - {gating.name_of(gate) for gate in chosen}
    if missing:
        sys.exit("no added gate " + " ".join(sorted(missing)))
    moved = gating.copy_sources(release, folder)
    gating.edit_copy(chosen, "on", moved)
    print(f"{len(chosen)} of {len(added)} added gates opened in {folder}")


if __name__ == "__main__":
    main()
