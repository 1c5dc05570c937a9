#!/usr/bin/env python3
import argparse
import tempfile
import types

import numpy as np

import datapath
import make_cases
from datapath import Datapath, CARRIERS, unpack
from make_cases import FAST, Scene

# VERSIONS OF THE PRS RESIDUAL
# "zero" is the model as it stands. The other two are edits of its source, so that they share every
# other line with it. "stored" undoes the second review's change: the PRS residual is formed against the stored
# estimate and the PRS adds to the covariance. "predicted" forms it against 2 L(k-1) - L(k-2),
# the LS estimates of the two carriers before it in the same PRS, and the PRS adds to the
# covariance as well.
RESIDUAL_LINE = '            regs[f"ha{b}"] = least_squares if (active >> b) & 1 else (0, 0)\n'
PRS_SUMS = [
    ("                if not estimates_only and not erased and not prs:\n",
     "                if not estimates_only and not erased:\n"),
    ("        if k % 16 == 15 and not estimates_only and not prs:\n",
     "        if k % 16 == 15 and not estimates_only:\n"),
]
EDITS = {
    "stored": PRS_SUMS + [
        (RESIDUAL_LINE, '            regs[f"ha{b}"] = stored[b] if (active >> b) & 1 else (0, 0)\n'),
    ],
    "predicted": PRS_SUMS + [
        ('        self.stats = {"erased": 0}\n',
         '        self.stats = {"erased": 0}\n'
         '        self.prs_history = [((0, 0), (0, 0))] * BRANCHES\n'),
        (RESIDUAL_LINE,
         '            reference = least_squares\n'
         '            if prs:\n'
         '                if k > 1:\n'
         '                    one, two = self.prs_history[b]\n'
         '                    reference = (saturate(2 * one[0] - two[0], 16), saturate(2 * one[1] - two[1], 16))\n'
         '                self.prs_history[b] = (least_squares, self.prs_history[b][0])\n'
         '            regs[f"ha{b}"] = reference if (active >> b) & 1 else (0, 0)\n'),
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


VERSIONS = {"stored": edited_datapath("stored"), "zero": Datapath,
            "predicted": edited_datapath("predicted")}


# ONE SCENE
def run(version, registers, frame_lengths, turn=None, seed=11, interferer_db=-1.0, noise_db=-22.0):
    """Combined SINR and mean reliability of each data symbol of every frame the decoder receives.

    The carriers go to the datapath as the sequencer issues them for four clean tuners: every
    branch active, estimates on each PRS, and the first PRS estimates only, so the decoder
    receives frames from the second on.
    """
    scene = Scene(seed=seed, interferer_db=interferer_db, noise_db=noise_db)
    model = VERSIONS[version](track_shift=registers["track"], cov_shift=registers["cov"],
                              loading=registers["loading"])
    frames = []
    for frame, length in enumerate(frame_lengths, start=1):
        # quarter turn of every wanted channel across the null symbol
        if frame == turn:
            scene.signal = [1j * h for h in scene.signal]
        rows = []
        for symbol in range(1, length + 1):
            bursts = scene.burst(symbol)
            sent = scene.sent[-1]
            error = 0.0
            reliability = 0
            for k in range(CARRIERS):
                x = [bursts[b][k] for b in range(4)]
                word = model.carrier(k, symbol, x, 0xF, 0xF if symbol == 1 else 0,
                                     frame == 1 and symbol == 1)
                if word is not None and symbol != 1:
                    yi, yq, level = unpack(word)
                    error += abs(complex(yi, yq) / 1024 - sent[k]) ** 2
                    reliability += level
            if symbol != 1:
                rows.append((10 * np.log10(CARRIERS / error), reliability / CARRIERS))
        if frame > 1:
            frames.append(rows)
    return scene.branch_sinr_db(), frames


def mean_db(values):
    """SINR over several symbols, as one error power over all their carriers."""
    return -10 * np.log10(np.mean([10 ** (-v / 10) for v in values]))


def quarter_turn_failures(version):
    """Failures of the case generator's check after a quarter turn, with this version."""
    # make_cases builds the unit vectors' datapath by name, so the version is swapped in there.
    make_cases.Datapath = VERSIONS[version]
    try:
        with tempfile.TemporaryDirectory() as folder:
            return make_cases.unit_vectors(folder)
    finally:
        make_cases.Datapath = Datapath


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, nargs="+", default=[76, 76, 76],
                        help="symbols per frame, PRS included; the first frame is not sent")
    parser.add_argument("--cov", type=int, nargs="+", default=[FAST["cov"]], help="covariance steps m")
    parser.add_argument("--versions", nargs="+", default=list(VERSIONS), choices=list(VERSIONS))
    parser.add_argument("--turn", type=int, help="frame whose PRS follows a quarter turn of the channels")
    parser.add_argument("--show", type=int, default=5, help="data symbols listed per frame")
    parser.add_argument("--quarter-turn-check", action="store_true",
                        help="run the case generator's quarter-turn check with each version")
    args = parser.parse_args()

    if args.quarter_turn_check:
        for version in args.versions:
            failures = quarter_turn_failures(version)
            print(f"PRS residual {version}: quarter-turn check, {len(failures)} failures")
            for line in failures[:5]:
                print(f"  {line}")
        return

    for m in args.cov:
        registers = dict(FAST, cov=m)
        for version in args.versions:
            branch, frames = run(version, registers, args.frames, args.turn)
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
