# ============================================================================
# test_blc_model.py  Hand-computed checks of the reference model
# ============================================================================

import random
import unittest

from model.blc_model import (CONTROL, GAIN_BASE, LIVE_COUNT, LOOP_ENABLE, LOWPASS, MODE, MODE_B,
                             MUTED, NORMALIZE, REALIGNED, STATUS, STATUS_CLEAR, SWITCH_BUSY,
                             TABLE_CLIPPED, TABLE_COUNT, TABLE_VALID, WINDOW, WINDOW_ABANDONED,
                             BlcModel, Settings, _Window, average, backward_pass, forward_pass,
                             full_scale_entries, saturate, window_table)

UNITY = 0x4000
HALF  = 0x8000


def random_turn(count, generator):
    return [(generator.randint(-2000, 2000), generator.randint(-2000, 2000)) for _ in range(count)]


def loaded_model(count, window):
    model = BlcModel()
    model.write(WINDOW, window)
    for b in range(count):
        model.write(GAIN_BASE + b, UNITY)
    model.write(CONTROL, LOOP_ENABLE)
    return model


# ============================================================================
# Arithmetic
# ============================================================================


class Arithmetic(unittest.TestCase):

    def test_unity_taps_and_gain(self):
        settings = Settings(normalize=2, lowpass=HALF)
        y = forward_pass([(400, -400), (400, -400)], settings, [UNITY, UNITY])
        self.assertEqual(y, [(200, -200), (300, -300)])
        table = backward_pass(y, settings, None, 0)
        self.assertEqual(table, [(44, -44), (38, -37)])

    def test_zero_coefficient_gives_zero_table(self):
        settings = Settings(lowpass=0)
        turns = [[(1000, -1000)] * 8, [(-3, 7)] * 8]
        self.assertEqual(window_table(turns, settings, [UNITY] * 8, None, 0), [(0, 0)] * 8)
        live = [(5, -5)] * 8
        self.assertEqual(window_table(turns, settings, [UNITY] * 8, live, 8), live)

    def test_first_turn_writes_later_turns_add(self):
        self.assertEqual(average([[(1, 2)], [(3, -4)], [(-0x8000, 0x7FFF)]]), [(-32764, 32765)])
        self.assertEqual(saturate(0x7FFFFFFF + 5, 32), 0x7FFFFFFF)
        self.assertEqual(saturate(-0x80000000 - 5, 32), -0x80000000)

    def test_normalization_saturates_to_18_bits(self):
        settings = Settings(normalize=0, lowpass=0xFFFF)
        y = forward_pass([(0x7FFFFFFF, -0x80000000)], settings, [UNITY])
        self.assertEqual(y, [(524276, -524280)])

    def test_table_saturates_to_16_bits(self):
        settings = Settings(lowpass=0xFFFF)
        y = [(4 * 131071, -4 * 131072)]
        table = backward_pass(y, settings, [(0x7FF0, -0x7FF0)], 1)
        self.assertEqual(table, [(32767, -32768)])

    def test_lookahead_wraps_modulo_bin_count(self):
        sums = [(0, 0), (0, 0), (0, 0), (100, 0)]
        gains = [UNITY] * 4
        for lookahead in (1, 5):
            y = forward_pass(sums, Settings(normalize=0, lowpass=HALF, lookahead=lookahead), gains)
            self.assertEqual([re for re, _ in y], [0, 0, 200, 100])
        y = forward_pass(sums, Settings(normalize=0, lowpass=HALF, lookahead=7), gains)
        self.assertEqual([re for re, _ in y], [200, 100, 50, 25])

    def test_entries_above_live_count_are_not_added(self):
        settings = Settings(lowpass=0)
        y = [(0, 0)] * 4
        table = backward_pass(y, settings, [(9, 9)] * 4, 2)
        self.assertEqual(table, [(9, 9), (9, 9), (0, 0), (0, 0)])


# ============================================================================
# Turn-level behaviour
# ============================================================================


class Schedule(unittest.TestCase):

    def test_first_table_plays_from_third_marker(self):
        generator = random.Random(5)
        count = 64
        model = loaded_model(count, 2)
        turns = [random_turn(count, generator) for _ in range(8)]
        answers = [model.turn(bins) for bins in turns]
        self.assertTrue(all(answer == [None] * count for answer in answers[:5]))
        expected = window_table(turns[0:2], Settings(window=2), [UNITY] * count, None, 0)
        self.assertEqual(answers[5], expected)
        second = window_table(turns[2:4], Settings(window=2), [UNITY] * count, expected, count)
        self.assertEqual(answers[6], expected)
        self.assertEqual(answers[7], second)
        self.assertEqual(model.live_turns, [3, 3])
        self.assertEqual(model.read(TABLE_COUNT), 2)
        self.assertEqual(model.read(LIVE_COUNT), count)
        self.assertEqual(model.read(STATUS) & (TABLE_VALID | MUTED), TABLE_VALID)

    def test_first_window_after_a_late_resend(self):
        generator = random.Random(15)
        count = 64
        model = loaded_model(count, 2)
        model.resend_late = True
        turns = [random_turn(count, generator) for _ in range(8)]
        answers = [model.turn(bins) for bins in turns]
        self.assertTrue(all(answer == [None] * count for answer in answers[:6]))
        expected = window_table(turns[1:3], Settings(window=2), [UNITY] * count, None, 0)
        self.assertEqual(answers[6], expected)
        self.assertEqual(model.live_turns, [3])

    def test_table_of_another_count_is_live_by_third_marker(self):
        generator = random.Random(16)
        for window, first, second, change in ((5, 138, 108, 24), (2, 241, 83, 13)):
            model = loaded_model(first, window)
            for turn in range(change + 16):
                count = first if turn < change else second
                model.turn(random_turn(count, generator))
            self.assertEqual(model.read(LIVE_COUNT), second)
            self.assertEqual(model.read(STATUS) & REALIGNED, REALIGNED)
            self.assertEqual(model.live_turns[-4:], [3, 3, 3, 3])

    def test_disabled_loop_discards_windows(self):
        generator = random.Random(6)
        model = loaded_model(64, 2)
        model.write(CONTROL, 0)
        for _ in range(10):
            self.assertEqual(model.turn(random_turn(64, generator)), [None] * 64)
        self.assertEqual(model.read(TABLE_COUNT), 0)
        self.assertEqual(model.read(STATUS) & MUTED, MUTED)

    def test_bin_count_change_abandons_window(self):
        generator = random.Random(7)
        model = loaded_model(128, 3)
        model.turn(random_turn(128, generator))
        model.turn(random_turn(100, generator))
        self.assertEqual(model.read(STATUS) & WINDOW_ABANDONED, 0)
        model.turn(random_turn(128, generator))
        self.assertEqual(model.read(STATUS) & WINDOW_ABANDONED, WINDOW_ABANDONED)
        model.write(STATUS_CLEAR, WINDOW_ABANDONED)
        model.turn(random_turn(128, generator))
        self.assertEqual(model.read(STATUS) & WINDOW_ABANDONED, WINDOW_ABANDONED)
        model.turn(random_turn(128, generator))
        self.assertEqual(model.read(STATUS) & WINDOW_ABANDONED, 0)

    def test_shorter_turns_realign_the_egress(self):
        generator = random.Random(8)
        model = loaded_model(128, 2)
        for _ in range(6):
            model.turn(random_turn(128, generator))
        model.write(STATUS_CLEAR, REALIGNED)
        model.turn(random_turn(128, generator))
        self.assertEqual(model.read_mask(STATUS) & REALIGNED, REALIGNED)
        answer = model.turn(random_turn(96, generator))
        self.assertNotIn(None, answer)
        answer = model.turn(random_turn(96, generator))
        self.assertEqual(answer, [None] * 96)
        self.assertEqual(model.read(STATUS) & REALIGNED, REALIGNED)

    def test_mode_switch_keeps_tables(self):
        generator = random.Random(9)
        count = 128
        model = loaded_model(count, 4)
        for _ in range(10):
            model.turn(random_turn(count, generator))
        before = model.read(TABLE_COUNT)
        model.write(CONTROL, LOOP_ENABLE | MODE_B)
        answers = [model.turn(random_turn(count, generator)) for _ in range(8)]
        muted = [answer == [None] * count for answer in answers]
        self.assertEqual(model.read(STATUS) & (MODE | SWITCH_BUSY), MODE)
        self.assertEqual(model.read(TABLE_COUNT), before + 1)
        start = muted.index(True)
        self.assertEqual(muted[start:start + 4], [True, True, True, False])

    # The muted turn Tm + 2 and the turn after it are left out of the first
    # window after a switch, which averages Tm + 4 and Tm + 5.
    def test_first_window_after_switch(self):
        generator = random.Random(11)
        count = 96
        model = loaded_model(count, 2)
        for _ in range(10):
            model.turn(random_turn(count, generator))
        model.write(CONTROL, LOOP_ENABLE | MODE_B)
        turns = []
        answers = []
        kept = None
        for _ in range(16):
            turns.append(random_turn(count, generator))
            answers.append(model.turn(turns[-1]))
            if kept is None and model.switch_state == "draining":
                kept = model.live_table
        muted = [answer == [None] * count for answer in answers]
        first_muted = muted.index(True)
        self.assertEqual(muted[first_muted:first_muted + 4], [True, True, True, False])
        averaged = turns[first_muted + 4:first_muted + 6]
        expected = window_table(averaged, model.settings, [UNITY] * count, kept, count)
        played = [answer for answer in answers if None not in answer]
        self.assertTrue(expected in played)

    # Specification 6.2 and 6.5: N falls from 272 to 69 at the
    # marker that closes the window of turns 9 to 11. The window of turns 12
    # to 14 closes while that window's forward pass still reads its bank and
    # is discarded. The window of turns 15 to 17 is the first window of the
    # new count, drops the backward pass of turns 9 to 11, adds its
    # correction to the table of turns 6 to 8 and plays from marker 21 (T3).
    # The dropped table never goes live, so TABLE_COUNT counts three tables
    # of 272 bins and two of 69 by turn 25.
    def test_first_window_of_a_new_count_drops_the_old_count(self):
        generator = random.Random(17)
        model = loaded_model(272, 3)
        turns = [random_turn(272 if t < 12 else 69, generator) for t in range(26)]
        answers = [model.turn(bins) for bins in turns]
        settings = Settings(window=3)
        gains = [UNITY] * 272
        live = None
        for first in (0, 3, 6):
            live = window_table(turns[first:first + 3], settings, gains, live, 272)
        old = window_table(turns[9:12], settings, gains, live, 272)
        expected = window_table(turns[15:18], settings, gains, live, 272)
        self.assertEqual(answers[12], live[:69])
        self.assertEqual(answers[21], expected)
        self.assertNotIn(old[:69], answers)
        self.assertNotIn(window_table(turns[15:18], settings, gains, old, 272), answers)
        self.assertEqual([job.count for job in model.dropped], [272])
        self.assertEqual(model.live_turns[-3:], [3, 3, 3])
        self.assertEqual(model.read(LIVE_COUNT), 69)
        self.assertEqual(model.read(TABLE_COUNT), 5)

    # A window of a new count that closes after the forward pass before it
    # has read its bank but before that pass has written its last scratch
    # entry is discarded. One of the same count is taken.
    def test_new_count_closing_in_a_forward_pass_is_discarded(self):
        for count, taken in ((100, True), (50, False)):
            model = loaded_model(100, 2)
            model._apply_writes(0)
            window = _Window(0, 2)
            window.count = 100
            window.sums = [(0, 0)] * 100
            model._close(window, (100, 100))
            previous = model.last_job
            previous.forward_read_end = (400, 410)
            previous.forward_finish = (420, 430)
            model.jobs = [previous]
            window = _Window(500, 2)
            window.count = count
            window.sums = [(0, 0)] * count
            model._close(window, (415, 418))
            self.assertEqual(model.last_job is not previous, taken)
            self.assertEqual(model.accepted_count, 100 if not taken else count)

    # Interface specification 7: a request that a second write
    # cancels in step 1 mutes nothing and leaves the wait for the first window
    # after the last switch running, so that window still averages Tm + 4.
    def test_cancelled_request_leaves_the_wait_after_a_switch(self):
        generator = random.Random(11)
        count = 96
        model = loaded_model(count, 2)
        for _ in range(10):
            model.turn(random_turn(count, generator))
        model.write(CONTROL, LOOP_ENABLE | MODE_B)
        turns = []
        answers = []
        kept = None
        first_muted = None
        for t in range(16):
            if first_muted is not None and t == first_muted + 2:
                model.write(CONTROL, LOOP_ENABLE)
                model.write(CONTROL, LOOP_ENABLE | MODE_B)
            turns.append(random_turn(count, generator))
            answers.append(model.turn(turns[-1]))
            if kept is None and model.switch_state == "draining":
                kept = model.live_table
            if first_muted is None and answers[-1] == [None] * count:
                first_muted = t
        muted = [answer == [None] * count for answer in answers]
        self.assertEqual(muted[first_muted:], [True] * 3 + [False] * (13 - first_muted))
        self.assertEqual(model.read(STATUS) & (MODE | SWITCH_BUSY | MUTED), MODE)
        averaged = turns[first_muted + 4:first_muted + 6]
        expected = window_table(averaged, model.settings, [UNITY] * count, kept, count)
        played = [answer for answer in answers if None not in answer]
        self.assertIn(expected, played)
        early = window_table(turns[first_muted + 3:first_muted + 5], model.settings,
                             [UNITY] * count, kept, count)
        self.assertNotIn(early, played)

    def test_reads_return_held_words(self):
        model = BlcModel()
        model.write(0x002, 0x0141)
        model.write(0x00A, 0x1234)
        model.write(0x00C, 0x5678)
        self.assertEqual(model.read(0x002), 0x0141)
        self.assertEqual(model.read(0x00A), 0x1234)
        self.assertEqual(model.read(0x00C), 0)
        self.assertEqual(model.read(0x008), UNITY)
        self.assertEqual(model.read(WINDOW), 16)
        self.assertEqual(model.read(GAIN_BASE), 0)


# ============================================================================
# Core reset
# ============================================================================


class CoreReset(unittest.TestCase):

    # A GAIN write accepted just before rst_n, whether the core took it or
    # not, is in the gains of the first table after the reset.
    def test_accepted_gain_write_takes_effect(self):
        generator = random.Random(17)
        count = 64
        model = loaded_model(count, 2)
        for _ in range(6):
            model.turn(random_turn(count, generator))
        model.write(GAIN_BASE + 9, 0x6000)
        model = model.core_reset()
        turns = [random_turn(count, generator) for _ in range(6)]
        answers = [model.turn(bins) for bins in turns]
        gains = [UNITY] * count
        gains[9] = 0x6000
        expected = window_table(turns[0:2], Settings(window=2), gains, None, 0)
        self.assertEqual(answers[5], expected)
        old = window_table(turns[0:2], Settings(window=2), [UNITY] * count, None, 0)
        self.assertNotEqual(expected, old)

    # Kept GAIN writes are applied first in the order accepted, then WINDOW
    # up to the last tap and CONTROL last.
    def test_resend_order(self):
        model = loaded_model(64, 2)
        model.turn([(0, 0)] * 64)
        model.write(GAIN_BASE + 3, 0x1000)
        model.write(LOWPASS, 0x2000)
        model.write(GAIN_BASE + 3, 0x3000)
        model = model.core_reset(held={NORMALIZE: 5})
        self.assertEqual(model.pending_writes,
                         [(GAIN_BASE + 3, 0x1000), (GAIN_BASE + 3, 0x3000), (WINDOW, 2),
                          (0x002, 0), (NORMALIZE, 5), (LOWPASS, 0x2000), (0x008, UNITY),
                          (0x009, 0), (0x00A, 0), (0x00B, 0), (CONTROL, LOOP_ENABLE)])
        model.turn([(0, 0)] * 64)
        self.assertEqual(model.gains[3], 0x3000)
        self.assertEqual(model.read(NORMALIZE), 5)
        self.assertEqual(model.read(TABLE_COUNT), 0)


# ============================================================================
# Table clipped, STATUS bit 9
# ============================================================================


def full_scale_turn(count, generator):
    return [(generator.randint(-30000, 30000), generator.randint(-30000, 30000))
            for _ in range(count)]


def clipping_model(count):
    model = BlcModel()
    model.write(WINDOW, 2)
    model.write(NORMALIZE, 0)
    model.write(LOWPASS, 0xFFFF)
    for b in range(count):
        model.write(GAIN_BASE + b, 0x7FFF)
    model.write(CONTROL, LOOP_ENABLE)
    return model


def clipped(model):
    """STATUS bit 9 as the model predicts it, None where it leaves the bit open."""
    if not model.read_mask(STATUS) & TABLE_CLIPPED:
        return None
    return bool(model.read(STATUS) & TABLE_CLIPPED)


class TableClipped(unittest.TestCase):

    def test_exact_sum_at_full_scale(self):
        settings = Settings(lowpass=0xFFFF)
        table = backward_pass([(400, -400)], settings, [(32667, -32668)], 1)
        self.assertEqual(table, [(32767, -32768)])
        self.assertEqual(full_scale_entries(table), [0])
        table = backward_pass([(400, -400)], settings, [(32666, -32667)], 1)
        self.assertEqual(table, [(32766, -32767)])
        self.assertEqual(full_scale_entries(table), [])

    def test_saturated_and_single_components(self):
        settings = Settings(lowpass=0xFFFF)
        table = backward_pass([(4 * 131071, -4 * 131072)], settings, [(0x7FF0, -0x7FF0)], 1)
        self.assertEqual(full_scale_entries(table), [0])
        table = [(0, 0), (32767, 5), (-3, -32768), (-32767, 32766), (-32768, 0), (1, 32767)]
        self.assertEqual(full_scale_entries(table), [1, 2, 4, 5])

    def test_profile_inside_full_scale_stays_clear(self):
        generator = random.Random(12)
        model = loaded_model(64, 2)
        for _ in range(40):
            model.turn(random_turn(64, generator))
            self.assertIs(clipped(model), False)
        self.assertGreater(model.read(TABLE_COUNT), 15)
        self.assertEqual(full_scale_entries(model.live_table), [])

    def test_clipping_profile_sets_bit(self):
        generator = random.Random(11)
        model = clipping_model(64)
        for _ in range(3):
            model.turn(full_scale_turn(64, generator))
            self.assertIs(clipped(model), False)
        for _ in range(2):
            model.turn(full_scale_turn(64, generator))
        self.assertIs(clipped(model), True)
        self.assertNotEqual(full_scale_entries(model.live_table), [])
        for _ in range(6):
            model.turn(full_scale_turn(64, generator))
            self.assertIs(clipped(model), True)

    def test_clears_during_and_after_clipping_passes(self):
        generator = random.Random(13)
        model = clipping_model(64)
        for _ in range(6):
            model.turn(full_scale_turn(64, generator))

        # Each clear meets a pass that goes on writing full-scale entries
        for _ in range(3):
            model.write(STATUS_CLEAR, TABLE_CLIPPED)
            model.turn(full_scale_turn(64, generator))
            self.assertIsNone(clipped(model))
            model.turn(full_scale_turn(64, generator))
            model.turn(full_scale_turn(64, generator))
            self.assertIs(clipped(model), True)

        # Clears of the other sticky bits leave it
        model.write(STATUS_CLEAR, 0x0170)
        model.turn(full_scale_turn(64, generator))
        model.turn(full_scale_turn(64, generator))
        self.assertIs(clipped(model), True)

        # With the loop off it stays until its own clear
        model.write(CONTROL, 0)
        for _ in range(6):
            model.turn(full_scale_turn(64, generator))
        self.assertEqual(model.jobs, [])
        self.assertIs(clipped(model), True)
        model.write(STATUS_CLEAR, TABLE_CLIPPED)
        model.turn(full_scale_turn(64, generator))
        self.assertIsNone(clipped(model))
        for _ in range(4):
            model.turn(full_scale_turn(64, generator))
            self.assertIs(clipped(model), False)

    def test_event_in_the_cycle_of_a_clear_wins(self):
        model = BlcModel()
        model.clip_events = [(100, 100)]
        model.clip_clears = [(100, 100)]
        self.assertIs(model._clipped_at(200), True)
        model.clip_clears = [(101, 101)]
        self.assertIs(model._clipped_at(200), False)
        self.assertIs(model._clipped_at(100), True)
        model.clip_clears = [(90, 130)]
        self.assertIsNone(model._clipped_at(200))
        model.clip_events = [(100, 120), (140, 150)]
        self.assertIs(model._clipped_at(200), True)
        self.assertIsNone(model._clipped_at(145))

    def test_mode_switch_keeps_bit(self):
        generator = random.Random(14)
        model = clipping_model(64)
        for _ in range(6):
            model.turn(full_scale_turn(64, generator))
        model.write(CONTROL, MODE_B)
        for _ in range(10):
            model.turn(full_scale_turn(64, generator))
            self.assertIs(clipped(model), True)
        self.assertEqual(model.read(STATUS) & (MODE | SWITCH_BUSY), MODE)

    def test_new_model_starts_clear(self):
        model = BlcModel()
        self.assertIs(clipped(model), False)
        self.assertEqual(model.read(STATUS) & TABLE_CLIPPED, 0)
