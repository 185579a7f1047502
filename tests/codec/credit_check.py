#!/usr/bin/env python3
"""Search every state of the encoder's hold registers under the word credit."""

import argparse
import itertools
import sys

ENGINES = 5


def search(capacity):
    """Reachable (credit, holds full, engines filling) states, with each clock's
    takers any set of engines the credit allows. Returns the first state where
    two engines fill a full hold register, or None."""
    start = (capacity, frozenset(), frozenset())
    seen, pending = {start}, [start]
    while pending:
        credit, full, filling = pending.pop()
        pressed = full & filling
        if len(pressed) > 1:
            return credit, sorted(full), sorted(filling)

        # the writer empties a pressed register first, else the lowest full one
        written = min(pressed) if pressed else min(full, default=None)
        after = frozenset(filling | (full - {written}))
        for count in range(min(credit, 2) + 1):
            for takers in itertools.combinations(range(ENGINES), count):
                state = (min(capacity, credit - count + 1), after, frozenset(takers))
                if state not in seen:
                    seen.add(state)
                    pending.append(state)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--capacity", type=int, default=2, help="most credits held, 2 in the encoder")
    args = parser.parse_args()
    found = search(args.capacity)
    if found is not None:
        print(f"FAIL credit of {args.capacity}: two hold registers filled while full in state {found}")
        return 1
    print(f"PASS credit of {args.capacity}: at most one hold register is filled while full")
    return 0


if __name__ == "__main__":
    sys.exit(main())
