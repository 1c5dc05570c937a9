#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import make_cases  # noqa: E402

# Tuners 0 to 2 send the same beats, so the covariance of their residuals is
# singular. With LOADING at 0 the pivots of the inverse vanish and the
# extracts of W and of the sums S saturate, which no other case reaches.
# The bursts run back to back, so a PRS meets a data symbol inside the lanes.
SEED = 41
REGISTERS = {"track": 3, "cov": 0, "loading": 0x0000}


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    make_cases.GENERATOR = "tb/make_singular_case.py"

    scene = make_cases.Scene(seed=SEED, interferer_db=-1.0, noise_db=-22.0)
    streams = make_cases.build(scene, make_cases.frames_plan([2, 1]), gap=0)
    streams[1] = list(streams[0])
    streams[2] = list(streams[0])
    make_cases.write_case(folder, "singular", streams, REGISTERS,
                          ["tuners 0 to 2 identical, LOADING 0, bursts back to back"])


if __name__ == "__main__":
    main()
