#!/usr/bin/env python3
"""Estimate how many entries a slice's cuckoo table holds when it is marked full.

A model of the eviction engine as the specification's *Eviction* describes it:
two ways of 256 one-entry buckets, a new entry placed first in way 0, each
displaced occupant placed in its other way with one kick more, an entry that
reaches MAX_KICKS moved to the stash, and the table marked full when an entry
reaches MAX_KICKS with the stash full. Hash indices are uniform random numbers,
standing for random keys. It ignores the eviction queue's lag behind the
lookups, which adds at most its depth of entries.

Usage: cuckoo_fill.py [TABLES]  (default 1000 tables, seeds 0 to TABLES-1)
Prints the entries held at the marking (table, stash and the entry in the
engine): lowest, 5th percentile, median, 95th percentile, highest.
"""
import random
import sys

BUCKETS = 256
MAX_KICKS = 32
STASH_DEPTH = 8


def fill(seed):
    rand = random.Random(seed)
    ways = [[None] * BUCKETS, [None] * BUCKETS]
    index = []
    stash = 0
    while True:
        entry = len(index)
        index.append((rand.randrange(BUCKETS), rand.randrange(BUCKETS)))
        way, kicks = 0, 0
        while True:
            if kicks == MAX_KICKS:
                if stash == STASH_DEPTH:
                    return len(index)
                stash += 1
                break
            slot = index[entry][way]
            occupant = ways[way][slot]
            ways[way][slot] = entry
            if occupant is None:
                break
            entry, way, kicks = occupant, 1 - way, kicks + 1


def main():
    tables = int(sys.argv[1]) if len(sys.argv) > 1 else 1000
    if tables < 20:
        sys.exit("cuckoo_fill.py: give at least 20 tables")
    held = sorted(fill(seed) for seed in range(tables))
    pick = lambda fraction: held[min(len(held) - 1, int(fraction * len(held)))]
    print(f"tables {tables}: lowest {held[0]}, 5% {pick(0.05)}, median {pick(0.5)}, "
          f"95% {pick(0.95)}, highest {held[-1]} entries a slice when marked full")


if __name__ == "__main__":
    main()
