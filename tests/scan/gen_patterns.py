#!/usr/bin/env python3
"""Scan shift patterns"""

import argparse
import random
import sys

CHAINS = 16

# Longer than the longest chain the plan allows (500 flops), so that every flop sees every kind of run
LENGTH = 640


def patterns(seed):
    """One 16-bit word a shift cycle, bit N for chain N."""
    words = []

    # Start with runs of zeros and ones, then alternate, to show a stuck or inverting stage at once
    words += [0x0000] * 8 + [0xFFFF] * 8
    words += [0x5555, 0xAAAA] * 8

    # Give each chain its own bit, so that two chains swapped or shorted differ
    words += [1 << chain for chain in range(CHAINS)]

    # Fill the rest at random
    generator = random.Random(seed)
    while len(words) < LENGTH:
        words.append(generator.getrandbits(CHAINS))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    words = patterns(args.seed)
    with open(args.out, "w") as handle:
        handle.write("".join(f"{word:04x}\n" for word in words))
    print(f"gen_patterns: {len(words)} shift cycles written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
