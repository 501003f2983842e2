#!/usr/bin/env python3
# ============================================================================
# gen_bad_replay.py : port record with its times cut to the nanosecond
# ============================================================================

import sys

# Every change of a run's port record is moved back to its whole nanosecond,
# as the recorder of run 020 wrote it. The three clocks then keep neither
# their periods nor their phases, and the replayed netlists no longer follow
# the RTL run.


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            when, index, value = line.split()
            out.write("%d %s %s\n" % (int(when) // 1000 * 1000, index, value))


if __name__ == "__main__":
    main()
