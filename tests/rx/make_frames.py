#!/usr/bin/env python3
"""Random 8-bit luma frames for the receiver testbench, 1 to 254 only."""
import argparse

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("width", type=int)
parser.add_argument("height", type=int)
parser.add_argument("frames", type=int)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

rng = np.random.default_rng(args.seed)
rng.integers(1, 255, size=(args.frames, args.height, args.width), dtype=np.uint8).tofile(args.out)
