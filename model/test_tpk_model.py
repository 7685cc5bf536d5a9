#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_tpk_model.py    Self-tests of the tpk reference model formulas
# ----------------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tpk_model as model

RATE = 10275041


class CorrectorTest(unittest.TestCase):
    def test_epoch_tag_maps_to_a0(self):
        coef = model.Coefficients(a0=(123 << 32) | (0x45 << 24), a1=RATE, a2=77,
                                  epoch_coarse=1000, epoch_fine=300)
        result = model.correct(model.make_tag(0, 1000, 300), coef)
        self.assertEqual(result.tau, 0)
        self.assertEqual((result.slot, result.phase), (123, 0x45))

    def test_coarse_wrap_drops_out(self):
        rng = random.Random(1)
        for _ in range(200):
            epoch = (1 << 36) - rng.randrange(1, 50000)
            offset = rng.randrange(-60000, 60000)
            coef = model.Coefficients(a0=rng.randrange(1 << 64), a1=RATE, a2=-999,
                                      epoch_coarse=epoch, epoch_fine=10)
            shifted = model.Coefficients(a0=coef.a0, a1=RATE, a2=-999,
                                         epoch_coarse=epoch - 100000, epoch_fine=10)
            fine = rng.randrange(418)
            wrapped = model.correct(model.make_tag(1, epoch + offset, fine), coef)
            plain = model.correct(model.make_tag(1, epoch - 100000 + offset, fine), shifted)
            self.assertEqual(wrapped.x, plain.x)
            self.assertTrue(wrapped.in_range)

    def test_range_limit(self):
        coef = model.Coefficients(epoch_coarse=0, epoch_fine=0)
        inside = model.correct(model.make_tag(0, 80273, 0), coef)
        outside = model.correct(model.make_tag(0, 80274, 0), coef)
        self.assertTrue(inside.in_range)
        self.assertFalse(outside.in_range)
        self.assertEqual(inside.tau_sq, (inside.tau * inside.tau) >> 24)

    def test_window(self):
        self.assertTrue(model.in_window(0x40, 0x40, 0xBF))
        self.assertFalse(model.in_window(0x3F, 0x40, 0xBF))
        self.assertTrue(model.in_window(0xFF, 0xC0, 0x3F))
        self.assertTrue(model.in_window(0x3F, 0xC0, 0x3F))
        self.assertFalse(model.in_window(0x40, 0xC0, 0x3F))

    def test_inverse_mapping(self):
        coef = model.Coefficients(a0=(77 << 32), a1=RATE, a2=-300000, epoch_coarse=5000)
        for slot in range(60, 40000, 997):
            coarse, fine = model.time_for_slot(coef, slot, 200)
            self.assertEqual(model.correct(model.make_tag(0, coarse, fine), coef).slot, slot)


class TrackingTest(unittest.TestCase):
    def test_loop_step(self):
        coef = model.Coefficients(a0=(10 << 32), a1=1000)
        updated = model.loop_update(coef, phase=0x80 - 20, beacon_target=0x80, kp=0, ki=4, tau=0)
        self.assertEqual(updated.a0, (10 << 32) + (20 << 24))
        self.assertEqual(updated.a1, 1000 + ((20 << 24) >> 4))

    def test_shift_rounds_down(self):
        coef = model.Coefficients(a0=0, a1=0)
        updated = model.loop_update(coef, phase=1, beacon_target=0, kp=63, ki=63, tau=0)
        self.assertEqual(updated.a0, 0)
        updated = model.loop_update(coef, phase=255, beacon_target=0, kp=63, ki=63, tau=0)
        self.assertEqual(updated.a0, 1)
        self.assertEqual(updated.a1, 1)

    def test_step_pivots_at_beacon(self):
        rng = random.Random(5)
        for _ in range(300):
            coef = model.Coefficients(a0=rng.randrange(1 << 64), a1=RATE + rng.randrange(-9999, 9999),
                                      epoch_coarse=1 << 30)
            tau = rng.randrange(-(1 << 25), 1 << 25)
            d, fine = divmod(tau, 418)
            tag = model.make_tag(4, (1 << 30) + d, fine)
            before = model.correct(tag, coef)
            kp, ki = rng.randrange(64), rng.randrange(64)
            updated = model.loop_update(coef, before.phase, 0x80, kp, ki, before.tau)
            residual = model.signed(before.phase - 0x80, 8)
            after = model.correct(tag, updated)
            self.assertEqual(after.x, (before.x - ((residual << 24) >> kp)) & model.MASK64)
            integral = (residual >> max(ki - 24, 0)) << max(24 - ki, 0)
            self.assertEqual(updated.a1, model.signed(coef.a1 - integral, 32))

    def test_reset_gains_converge(self):
        self.assertEqual(model.loop_limit(2, 16), 229376)
        sender = model.Coefficients(a0=(50 << 32), a1=RATE, epoch_coarse=1000)

        def mid_slot(tau):
            return min(range(tau - 420, tau + 420),
                       key=lambda bins: abs(((sender.a0 + RATE * bins) & model.MASK32) - (1 << 31)))

        for interval in (62700, 150000):
            front = model.FrontEnd(model.Coefficients(a0=sender.a0 - (30 << 24), a1=RATE + 40,
                                                      epoch_coarse=1000))
            front.loop_enable = True
            residuals = []
            for index in range(60):
                d, fine = divmod(mid_slot(-4000000 + interval * index), 418)
                kind, result = front.process(model.make_tag(4, 1000 + d, fine))
                residuals.append(model.signed(result.phase - 0x80, 8))
            self.assertLessEqual(residuals[0], -25)
            self.assertTrue(all(abs(r) <= 2 for r in residuals[-5:]), residuals)

    def test_beacon_of_replaced_set_unused(self):
        old = model.Coefficients(a0=(7 << 32), a1=RATE, epoch_coarse=50)
        new = model.Coefficients(a0=(7 << 32) + (9 << 24), a1=RATE, epoch_coarse=50)
        front = model.FrontEnd(new)
        front.loop_enable = True
        kind, result = front.process(model.make_tag(4, 60, 5), read_coef=old)
        self.assertEqual(kind, "beacon")
        self.assertEqual(result.phase, model.correct(model.make_tag(4, 60, 5), old).phase)
        self.assertEqual(front.coef, new)
        self.assertEqual(front.counts["beacons"], 1)
        far = model.make_tag(0, 50 + 50000, 0)
        front.process(far, read_coef=old)
        self.assertEqual(front.rebases, [])

    def test_rebase_keeps_slots_with_a2_zero(self):
        rng = random.Random(2)
        coef = model.Coefficients(a0=rng.randrange(1 << 64), a1=RATE - 5, a2=0,
                                  epoch_coarse=(1 << 36) - 1000, epoch_fine=33)
        moved = model.rebase(coef, 70000)
        for _ in range(100):
            tag = model.make_tag(0, (coef.epoch_coarse + rng.randrange(20000, 120000)) & model.MASK36,
                                 rng.randrange(512))
            before = model.correct(tag, model.rebase(coef, 40000))
            after = model.correct(tag, moved)
            self.assertEqual(before.x, after.x)

    def test_rebase_follows_curve(self):
        coef = model.Coefficients(a0=(5 << 32), a1=RATE, a2=-300000, epoch_coarse=0)
        moved = model.rebase(coef, 40000)
        tag = model.make_tag(0, 40100, 17)
        difference = model.signed(model.correct(tag, coef).x - model.correct(tag, moved).x, 64)
        self.assertLess(abs(difference), 1 << 20)

    def test_rebase_sequence_reaches_tag(self):
        coef = model.Coefficients(a0=0, a1=RATE, epoch_coarse=100)
        final, steps = model.rebase_sequence(coef, 100 + 500000)
        self.assertEqual(steps[:6], [80000] * 6)
        self.assertLessEqual(abs(model.signed(100 + 500000 - final.epoch_coarse, 36)), model.DC_MAX)
        final, steps = model.rebase_sequence(coef, 100 - 250000)
        self.assertTrue(all(step < 0 for step in steps))

    def test_front_end_counts(self):
        front = model.FrontEnd(model.Coefficients(a1=RATE, epoch_coarse=0))
        front.win_lo, front.win_hi = 0x10, 0x20
        kinds = [front.process(model.make_tag(ch, 10, 0))[0] for ch in (0, 4)]
        kinds.append(front.process(model.make_tag(0, 10 ** 6, 0))[0])
        self.assertEqual(kinds, ["window", "beacon", "range"])
        self.assertEqual(front.counts, dict(tags_in=3, window_drops=1, range_drops=1, beacons=1))


class CorrelatorTest(unittest.TestCase):
    def test_frame_start_found(self):
        rng = random.Random(3)
        words = [rng.randrange(1 << 32) for _ in range(32)]
        bits = model.pattern_bits(words)
        histogram = [0] * model.BINS
        for position in range(model.BINS):
            if bits[position]:
                model.histogram_add(histogram, 100 + position + 5 * model.BINS)
        k, score = model.best_offset(model.scores(histogram, bits))
        self.assertEqual(k, 100)
        self.assertEqual(score, sum(bits))

    def test_ties_take_smallest_k(self):
        self.assertEqual(model.best_offset([0] * model.BINS), (0, 0))

    def test_lock_count(self):
        lock = model.LockState(threshold=10, lock_count=2)
        lock.result(5, 20)
        self.assertFalse(lock.locked)
        lock.result(5, 3)
        lock.result(5, 20)
        self.assertFalse(lock.locked)
        lock.result(5, 20)
        self.assertTrue(lock.locked)
        self.assertEqual(lock.offset, 5)


class SorterPackerTest(unittest.TestCase):
    def test_restores_order(self):
        rng = random.Random(4)
        slots = list(range(1000, 1100))
        arrival = sorted(slots, key=lambda slot: slot + rng.randrange(8))
        sorter = model.Sorter(flush=64)
        sent = []
        for slot in arrival:
            sent += sorter.arrive(slot, 0, slot)
        sent += sorter.drain()
        self.assertEqual([item for item, _ in sent], slots)
        self.assertEqual(sorter.late_count, 0)

    def test_late_and_pass_through(self):
        sorter = model.Sorter(flush=0)
        sent = []
        for slot in (10, 12, 11, 13):
            sent += sorter.arrive(slot, 0, slot)
        self.assertEqual(sent, [(10, False), (12, False), (11, True), (13, False)])

    def test_key_wraps(self):
        self.assertTrue(model.earlier(model.sort_key(0xFFFFFFFF, 0), model.sort_key(0, 0)))
        self.assertFalse(model.earlier(model.sort_key(0, 0), model.sort_key(0xFFFFFFFF, 0)))

    def test_record_fields(self):
        word = model.record_word(slot=100 + 3 * 1024, phase=0x5A, channel=3, late=True,
                                 offset=100, locked=True)
        self.assertEqual(word >> 42, 3)
        self.assertEqual((word >> 32) & 0x3FF, 0)
        self.assertEqual((word >> 24) & 0xFF, 0x5A)
        self.assertEqual((word >> 21) & 7, 3)
        self.assertEqual((word >> 19) & 3, 3)
        self.assertEqual(word & 0x7FFFF, 0)

    def test_stalled_capacity(self):
        self.assertEqual(model.stalled_capacity([0] * 1000), 784)
        self.assertEqual(model.stalled_capacity([0] * 700), 700)
        frames = [frame for frame in range(8) for _ in range(100)]
        self.assertEqual(model.stalled_capacity(frames), 416)


if __name__ == "__main__":
    unittest.main()
