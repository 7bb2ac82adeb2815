"""Print how near each bit-exact case brings the diplexer's three bands to their 12-bit limits.

For every case of model/gen_cases.py this runs the reference model and prints, per band, the
largest and the smallest rounded sum before the limit and the number of cycles in which the limit
acts (a rounded sum above 2047 or below -2048). Run from the repository root:

    python3 model/band_peaks.py [--cancel-taps K]

It takes about ten seconds.
"""
import argparse

import jaufen_model as jm
import gen_cases as gc

SHIFT = 12


class PeakDiplexer(jm.Diplexer):
    """The model's diplexer, keeping every band's rounded sum before the limit."""

    def __init__(self):
        super().__init__()
        self.rounded = {band: [] for band in jm.DIPLEXER}

    def step(self, n, cancelled):
        line = cancelled.recent(n - self.LINE_OFFSET, self.length)
        for band, coefficients in jm.DIPLEXER.items():
            total = sum(h * x for h, x in zip(coefficients, line))
            self.rounded[band].append((total + (1 << (SHIFT - 1))) >> SHIFT)
        super().step(n, cancelled)


def main():
    parser = argparse.ArgumentParser(description="Band extremes of the bit-exact cases.")
    parser.add_argument("--cancel-taps", type=int, default=jm.CANCEL_TAPS_DEFAULT)
    args = parser.parse_args()
    jm.Diplexer = PeakDiplexer
    tables = gc.tilt_tables()
    print(f"CANCEL_TAPS {args.cancel_taps}")
    for case in gc.build_cases(args.cancel_taps):
        model, *_ = gc.simulate(case, args.cancel_taps, tables)
        fields = []
        for band, values in model.diplexer.rounded.items():
            limited = sum(1 for v in values if v > 2047 or v < -2048)
            fields.append(f"{band} {min(values)} to {max(values)}, limited in {limited} cycles")
        print(f"{case.name}: " + "; ".join(fields), flush=True)


if __name__ == "__main__":
    main()
