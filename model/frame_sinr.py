#!/usr/bin/env python3
import argparse
import contextlib
import tempfile
import types

import numpy as np

import chip
import datapath
import make_cases
from datapath import Datapath
from make_cases import FAST

# VERSIONS OF THE PRS RESIDUAL
# "predicted" is the model as it stands. The others are edits of its source, so that they share every
# other line with it. "zero" forms the PRS residual against the PRS's own LS estimate and keeps the PRS
# out of the covariance. "stored" forms it against the stored estimate. "scaled" is the predicted
# residual with the PRS products shifted right by 2 before they enter the sums.
PREDICTION_LINE = "                    reference = predict(*self.prs_history[b])\n"
EDITS = {
    "zero": [
        (PREDICTION_LINE, "                    reference = least_squares\n"),
        ("                if not estimates_only and not erased:\n",
         "                if not estimates_only and not erased and not prs:\n"),
        ("        if k % 16 == 15 and not estimates_only:\n",
         "        if k % 16 == 15 and not estimates_only and not prs:\n"),
    ],
    "stored": [
        (PREDICTION_LINE, "                    reference = stored[b]\n"),
        ("                reference = least_squares\n", "                reference = stored[b]\n"),
    ],
    "scaled": [
        ("                    sums[index[0]] += result[0]\n",
         "                    sums[index[0]] += result[0] >> (2 if prs else 0)\n"),
        ("                        sums[index[1]] += result[1]\n",
         "                        sums[index[1]] += result[1] >> (2 if prs else 0)\n"),
    ],
}


def edited_datapath(name):
    with open(datapath.__file__) as f:
        source = f.read()
    for old, new in EDITS[name]:
        if source.count(old) != 1:
            raise SystemExit(f"model/datapath.py no longer holds exactly one line {old.strip()!r}")
        source = source.replace(old, new)
    module = types.ModuleType(f"datapath_{name}")
    module.__file__ = datapath.__file__
    exec(compile(source, datapath.__file__, "exec"), module.__dict__)
    return module.Datapath


VERSIONS = {"predicted": Datapath, "zero": edited_datapath("zero"),
            "stored": edited_datapath("stored"), "scaled": edited_datapath("scaled")}


@contextlib.contextmanager
def version_in_use(version):
    """The case generator and the chip model build their datapath with this version."""
    make_cases.Datapath = chip.Datapath = VERSIONS[version]
    try:
        yield
    finally:
        make_cases.Datapath = chip.Datapath = Datapath


def mean_db(values):
    """SINR over several symbols, as one error power over all their carriers."""
    return -10 * np.log10(np.mean([10 ** (-v / 10) for v in values]))


def case_checks(version):
    """Failures of the case generator's checks with this version."""
    with version_in_use(version), tempfile.TemporaryDirectory() as folder:
        prs_errors = make_cases.unit_vectors(folder)
        interferer_db = make_cases.interferer_case(folder)
        _, frames = make_cases.standard_frames()
    return make_cases.check_failures(prs_errors, interferer_db, frames)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, nargs="+", default=[76, 76, 76],
                        help="symbols per frame, PRS included; the first frame is not sent")
    parser.add_argument("--cov", type=int, nargs="+", default=[FAST["cov"]], help="covariance steps m")
    parser.add_argument("--versions", nargs="+", default=list(VERSIONS), choices=list(VERSIONS))
    parser.add_argument("--turn", type=int, help="frame whose PRS follows a quarter turn of the channels")
    parser.add_argument("--show", type=int, default=5, help="data symbols listed per frame")
    parser.add_argument("--checks", action="store_true",
                        help="run the case generator's checks with each version")
    args = parser.parse_args()

    if args.checks:
        for version in args.versions:
            failures = case_checks(version)
            print(f"PRS residual {version}: {len(failures)} checks fail")
            for line in failures:
                print(f"  {line.splitlines()[0]}")
        return

    for m in args.cov:
        registers = dict(FAST, cov=m)
        for version in args.versions:
            with version_in_use(version):
                branch, frames = make_cases.standard_frames(args.frames, registers, args.turn)
            turn = f", quarter turn before frame {args.turn}" if args.turn else ""
            print(f"m = {m}, PRS residual {version}, frames {args.frames}{turn}, "
                  f"branch SINR {branch:.1f} dB")
            for frame, rows in enumerate(frames, start=2):
                shown = rows[:args.show]
                sinr = " ".join(f"{v:5.1f}" for v, _ in shown)
                reliability = " ".join(f"{r:5.1f}" for _, r in shown)
                print(f"  frame {frame}, symbols 2 to {1 + len(shown)}: SINR {sinr} dB, "
                      f"reliability {reliability}; {len(rows)} data symbols "
                      f"{mean_db([v for v, _ in rows]):.1f} dB")


if __name__ == "__main__":
    main()
