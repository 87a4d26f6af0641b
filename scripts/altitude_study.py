#!/usr/bin/env python3
"""Mean ALTITUDE error of the reference model in track, without the bench."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import numpy as np  # noqa: E402
import ralt_model as rm  # noqa: E402

PERIOD = rm.PERIOD


def run(bin_position, amplitude, noise, seed, periods, block_periods, loop_value, tracked,
        power_shift=None, centre=0.0, factor=0xC0):
    sweep = (block_periods - 1) | (2 << 8) | ((int(bin_position) - 10) << 16)
    noise_start = int(bin_position) - 10 + 30
    detect = noise_start | (3 << 16) | (factor << 24)
    writes = [(100, rm.REG_SWEEP, sweep), (500, rm.REG_DETECT, detect),
              (900, rm.REG_LOOP, loop_value)]
    if power_shift is not None:
        writes.append((1300, rm.REG_PROCESS, power_shift | (8 << 8)))
    writes.append((1700, rm.REG_CTRL, 0x15))
    sweep_end = 2 * PERIOD + 2 * block_periods * PERIOD
    cycles = sweep_end + (tracked + 2) * PERIOD
    target = rm.Target(2.0 * (bin_position - 8) + centre, amplitude, phase=0.8)
    channel = rm.Channel([target], noise=noise, seed=seed)
    chip = rm.Chip(cycles, writes, channel, lags=24)
    chip.run()
    if not chip.entries:
        return None, chip
    entry = chip.entries[0][0]
    altitude = chip.state["altitude"]
    values = [altitude.at(entry + index * PERIOD) / float(1 << 14) for index in range(1, tracked + 1)]
    if chip.state["mode"].at(entry + tracked * PERIOD) != rm.MODE_TRACK:
        return None, chip
    return values, chip


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bins", default="300.00,300.25,300.50,300.75,300.85")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--amplitude", type=float, default=160.0)
    parser.add_argument("--noise", type=float, default=113.0)
    parser.add_argument("--periods", type=int, default=1, help="periods a block")
    parser.add_argument("--loop", type=lambda text: int(text, 0), default=0x00C81513)
    parser.add_argument("--tracked", type=int, default=64, help="ALTITUDE values after the entry")
    parser.add_argument("--first", type=int, default=33, help="first value of the mean, counted from 1")
    parser.add_argument("--show", action="store_true", help="print every value")
    parser.add_argument("--centre", type=float, default=0.0,
                        help="cycles added to the pin delay of 2 (bin - 8)")
    parser.add_argument("--factor", type=lambda text: int(text, 0), default=0xC0, help="THRESH_FACTOR")
    parser.add_argument("--no-dither", action="store_true", help="the replica view before the dither")
    arguments = parser.parse_args()
    if arguments.no_dither:
        rm.Chip._lead = lambda self, cycles: np.zeros(len(cycles), dtype=np.int64)
    print("bin      seed  mean       error    std    min      max")
    for text in arguments.bins.split(","):
        bin_position = float(text)
        errors = []
        for seed in [int(value) for value in arguments.seeds.split(",")]:
            values, chip = run(bin_position, arguments.amplitude, arguments.noise, seed, 0,
                               arguments.periods, arguments.loop, arguments.tracked,
                               centre=arguments.centre, factor=arguments.factor)
            if values is None:
                print("%-8s %4d  lost lock, entries %s" % (text, seed, chip.entries))
                continue
            held = np.array(values[arguments.first - 1:])
            mean = held.mean()
            errors.append(mean - bin_position)
            print("%-8s %4d  %-9.4f  %+.4f  %.4f %-8.3f %-8.3f" % (text, seed, mean, mean - bin_position,
                                                              held.std(), held.min(), held.max()))
            if arguments.show:
                print("   ", " ".join("%.3f" % value for value in values))
        if errors:
            print("%-8s mean error %+.4f" % (text, float(np.mean(errors))))


if __name__ == "__main__":
    main()
