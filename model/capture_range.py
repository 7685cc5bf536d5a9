#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# capture_range.py    Capture range of the tracking loop in the model
# ----------------------------------------------------------------------------
# Runs the model's front end from every phase error of -127 to 127 phase
# steps, with rate errors of -60 to 60 units of a1 in steps of 10, at the
# reset gains. The sender's rate is RATE (about 1/418 slot per bin), and
# 120 beacons at its mid-slot follow D bins apart from tau = -3,000,000.
# An error counts as not captured when the loop rests more than 50 phase
# steps off over the last 10 beacons. Prints, for each interval D, the
# smallest error not captured, or "all" when every error is captured.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tpk_model as model

RATE = 10275041
INTERVALS = (62700, 98304, 131072, 167200, 200000)
BIN_NS = 10.0 / model.FINE_BINS


def residuals(interval, error_steps, rate_error, beacons=120, start=-3000000):
    sender = model.Coefficients(a0=(50 << 32), a1=RATE, epoch_coarse=1000)
    front = model.FrontEnd(model.Coefficients(a0=sender.a0 - (error_steps << 24),
                                              a1=RATE + rate_error, epoch_coarse=1000))
    front.loop_enable = True
    found = []
    for index in range(beacons):
        # The sender's mid-slot nearest the nominal beacon time
        tau = start + interval * index
        offset = model.signed((1 << 31) - ((sender.a0 + RATE * tau) & model.MASK32), 32)
        tau += round(offset / RATE)
        d, fine = divmod(tau, model.FINE_BINS)
        kind, result = front.process(model.make_tag(model.CHANNEL_BEACON, 1000 + d, fine))
        if kind != "beacon":
            sys.exit(f"capture_range: beacon {index} at tau {tau} was taken as {kind}")
        found.append(model.signed(result.phase - 0x80, 8))
    return found


def main():
    ki = (model.LOOP_RESET >> 16) & 0x3F
    for interval in INTERVALS:
        missed = []
        for error_steps in range(-127, 128):
            for rate_error in range(-60, 61, 10):
                tail = residuals(interval, error_steps, rate_error)[-10:]
                if max(abs(value) for value in tail) > 50:
                    missed.append(abs(error_steps))
        smallest = min(missed) if missed else "all"
        print(f"D {interval} bins ({interval * BIN_NS / 1000:.2f} us), D 2^-ki {interval / 2 ** ki:.3f}: "
              f"smallest error not captured {smallest}, {len(missed)} of {255 * 13} runs")


if __name__ == "__main__":
    main()
