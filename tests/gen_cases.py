#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Bench vectors of every run from the reference model
# ============================================================================

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.blc_model import (CONTROL, FULL_SCALE, GAIN_BASE, INGRESS_LATENCY,  # noqa: E402
                             LIVE_COUNT, LOOKAHEAD, LOOP_ENABLE, LOWPASS, MODE_B, NORMALIZE, PASS_HOLD, STATUS,
                             STATUS_CLEAR, TABLE_CLIPPED, TABLE_COUNT, TABLE_VALID, WINDOW,
                             WINDOW_ABANDONED,
                             BlcModel, backward_pass, forward_pass, full_scale_entries,
                             saturate, window_table)

CASES = ROOT / "tests" / "cases"

# ============================================================================
# Layout shared with tb/blc_tb_pkg.sv
# ============================================================================

TAPS             = 2          # the design's default, which the bench never overrides
BINS_MAX         = 512
TABLES_MAX       = 128
STEPS_MAX        = 1024
OPS_BASE         = 1024
CLOSES_BASE      = TABLES_MAX * BINS_MAX

STEP_FIELDS = {              # name: (low bit, width)
    "bins":      (0, 10),
    "measure":   (10, 1),
    "choice":    (11, 1),
    "idle":      (12, 1),
    "measure_b": (13, 1),
    "test":      (14, 1),
    "answered":  (16, 10),
    "shift":     (32, 4),
    "expect":    (36, 4),
    "span":      (40, 8),
    "table":     (48, 16),
    "op_first":  (64, 16),
    "op_count":  (80, 12),
    "op_at":     (92, 10),
    "action":    (102, 4),
    "action_at": (106, 10),
    "parameter": (116, 12),
    "pattern":   (128, 16),
    "cavity_lag":   (144, 6),
    "cavity_phase": (150, 6),
    "cavity_check": (156, 1),
}
STEP_LAST        = 159

FREE, MUTED, EXACT, SEQUENCE, PLAYED = range(5)

NONE, RESET_CORE, RESET_BIN, RESET_RING, RESET_ALL, RATE_A, RATE_B, HOLD_CORE, FOREIGN, \
    WAIT_READY, PAUSE, RESET_RING_READS = range(12)

RESET_CORE_AT_WORD = 12       # rst_n falling after the ring edge that samples a chosen word
RESET_CORE_TWICE = 13         # rst_n twice, the second fall during the resend after the first
RESET_BIN_AT     = 15         # bin_rst_n falling exactly at the step's bin

INGRESS_IN       = INGRESS_LATENCY  # marker at the west port until core control sees it

KIND_WRITE, KIND_READ, KIND_RAW, KIND_GAINS = range(4)
ERROR_NEVER, ERROR_ALWAYS, ERROR_EITHER, ERROR_REFRESH = range(4)
OP_CHOICE        = 59         # an open write whose answer chooses the tables that follow

# Ring register values after a ring reset
HELD_RESET = {CONTROL: 0x0000, WINDOW: 0x0010, LOOKAHEAD: 0x0000, NORMALIZE: 0x0004,
              LOWPASS: 0x4000, 0x008: 0x4000, 0x009: 0x0000, 0x00A: 0x0000, 0x00B: 0x0000}
STATUS_ADDRESSES = (STATUS, LIVE_COUNT, TABLE_COUNT)

MUTED_BIT        = 1 << 2
REALIGNED_BIT    = 1 << 8

# ============================================================================
# Patterns, as in tb/blc_tb_pkg.sv
# ============================================================================


def mix32(x):
    x &= 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def error_bin(pattern, b, shift):
    word = mix32(((pattern & 0xFFFF) << 10) | b)
    return signed16(word) >> shift, signed16(word >> 16) >> shift


def gain_word(seed, b):
    word = mix32((1 << 26) | ((seed & 0xFFFF) << 10) | b)
    return ((word & 0x7FFF) - 0x2000) & 0xFFFF


def op_word(kind, error, address, data, mask, delay=0):
    return (kind << 62) | (error << 60) | ((address & 0x3FF) << 48) | ((data & 0xFFFF) << 32) \
        | ((mask & 0xFFFF) << 16) | (delay & 0xFFFF)


# ============================================================================
# One run: steps, ring operations and tables
# ============================================================================


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.steps = []
        self.ops = []
        self.batch = []
        self.status_reads = []
        self.tables = []
        self.table_index = {}
        self.closes = []
        self.model = BlcModel(TAPS)
        self.held = dict(HELD_RESET)
        self.jobs = {}
        self.rate_actions = {}
        self.rate_b = False
        self.switch_end = "early"
        self.last_state = "idle"
        self.last_exact = 0
        self.bounds = []

    # ------------------------------------------------------------------------
    # Ring operations of the next step
    # ------------------------------------------------------------------------

    def write(self, address, data, error=ERROR_NEVER, delay=0, model=True):
        self.batch.append(op_word(KIND_WRITE, error, address, data, 0, delay))
        if error != ERROR_NEVER:
            return
        if address in self.held:
            self.held[address] = data
        if model and self.model is not None:
            self.model.write(address, data)

    # A status read takes its value from the model. Where clipped is given,
    # the model must predict STATUS bit 9 at that value, so that the read
    # checks what the step is written to show.
    def read(self, address, expected=None, mask=0xFFFF, delay=0, error=ERROR_NEVER,
             clipped=None):
        if expected is None and address in STATUS_ADDRESSES:
            self.status_reads.append((len(self.batch), address, error, clipped))
            expected, mask = 0, 0
        elif expected is None:
            expected = self.held.get(address, 0)
        self.batch.append(op_word(KIND_READ, error, address, expected, mask, delay))

    def gains(self, first, count, seed):
        self.batch.append(op_word(KIND_GAINS, ERROR_NEVER, first, seed, count))
        if self.model is not None:
            for b in range(first, first + count):
                self.model.write(GAIN_BASE + b, gain_word(seed, b))

    def raw(self, head, data):
        self.batch.append(op_word(KIND_RAW, ERROR_NEVER, 0, data, head))

    def read_settings(self):
        for address in sorted(self.held):
            self.read(address)

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------

    # Every table of the given bin count (any count with None) whose window
    # closes at a marker from step first on, and whose stated marker falls
    # at step last or before, must be played whole by that marker.
    def bound_tables(self, first, last, count=None, markers=3):
        self.bounds.append((first, last, count, markers))

    def apply_bounds(self):
        for first, last, count, markers in self.bounds:
            for k, (entries, close) in enumerate(zip(self.tables, self.closes)):
                if close["close"] is None or close["small"]:
                    continue
                if not first <= close["close"] <= last - markers:
                    continue
                if count is not None and len(entries) != count:
                    continue
                close.update(must=True, stated=markers)
                played = [s for s, fields in enumerate(self.steps)
                          if fields.get("expect") == EXACT and fields.get("table") == k
                          and fields.get("answered") == fields["bins"]]
                if not played or played[0] > close["close"] + markers:
                    print(f"{self.name}: table {k}, closed at step {close['close']}, is left "
                          f"open by the model up to step {close['close'] + markers}")

    def register(self, entries, close=None, small=False, must=False, stated=0):
        key = tuple(entries)
        if key in self.table_index:
            k = self.table_index[key]
            if self.closes[k]["close"] is None and close is not None:
                self.closes[k]["close"] = close
            return k
        if len(self.tables) >= TABLES_MAX:
            raise RuntimeError(f"{self.name}: more than {TABLES_MAX} tables")
        self.table_index[key] = len(self.tables)
        self.tables.append(key)
        self.closes.append({"close": close, "small": small, "must": must, "stated": stated})
        return len(self.tables) - 1

    def track_jobs(self, step):
        for job in self.model.jobs:
            if id(job) not in self.jobs:
                self.jobs[id(job)] = (job, step + 1, False)
        for key, (job, close, done) in list(self.jobs.items()):
            if not done and job.table is not None:
                self.register(job.table, close)
                self.jobs[key] = (job, close, True)
        if self.model.table_valid:
            self.register(self.model.live_table)

    # ------------------------------------------------------------------------
    # Steps
    # ------------------------------------------------------------------------

    def take_batch(self):
        first = len(self.ops)
        self.ops += self.batch
        count = len(self.batch)
        self.batch = []
        return first, count

    def quiet(self, action=NONE, parameter=0):
        first, count = self.take_batch()
        self.steps.append({"bins": 0, "op_first": first, "op_count": count,
                           "action": action, "parameter": parameter})

    def turn(self, count, pattern, shift=4, op_at=16, action=NONE, action_at=0, parameter=0,
             expect=None, table=0, span=0, answered=None, idle=False, test=False, model=True,
             reads_at=None):
        step = len(self.steps)
        first, op_count = self.take_batch()
        reads = self.status_reads
        self.status_reads = []
        if step in self.rate_actions:
            action = self.rate_actions.pop(step)
        if action in (RATE_A, RATE_B):
            self.rate_b = action == RATE_B

        fields = {"bins": count, "pattern": pattern, "shift": shift, "op_first": first,
                  "op_count": op_count, "op_at": op_at, "action": action,
                  "action_at": action_at, "parameter": parameter,
                  "idle": int(idle),
                  "test": int(test),
                  "rate_b": self.rate_b}

        if model and self.model is not None:
            bins = [error_bin(pattern, b, shift) for b in range(count)]
            answers = self.model.turn(bins)
            self.track_jobs(step)
            fields.update(self.classify(answers))
            self.resolve_reads(reads, first, op_at if reads_at is None else reads_at, count)
            self.follow_switch(step)
        else:
            if reads:
                raise RuntimeError(f"{self.name}: status read in a turn without the model")
            answered = count if answered is None else answered
            fields.update({"expect": expect, "table": table, "span": span,
                           "answered": answered})
        self.steps.append(fields)
        return step

    def classify(self, answers):
        count = len(answers)
        given = [a is not None for a in answers]
        whole = all(given) or not any(given)
        if not self.model.exact:
            if not whole:
                return {"expect": FREE}
            span = len(self.tables) - 1 - self.last_exact
            return {"expect": SEQUENCE, "table": self.last_exact, "span": max(0, span)}
        if not any(given):
            return {"expect": MUTED}
        answered = given.index(False) if not all(given) else count
        if any(given[answered:]):
            print(f"{self.name}: turn {len(self.steps)} answered in pieces, left free")
            return {"expect": FREE}
        values = tuple(answers[:answered])
        for k, entries in enumerate(self.tables):
            if entries[:answered] == values and len(entries) >= answered:
                live = self.table_index.get(tuple(self.model.live_table))
                k = live if live is not None and self.tables[live][:answered] == values else k
                self.last_exact = k
                return {"expect": EXACT, "table": k, "answered": answered}
        raise RuntimeError(f"{self.name}: turn {len(self.steps)} plays no registered table")

    def resolve_reads(self, reads, first, op_at, count):
        for position, address, error, clipped in reads:
            issue = op_at + 6 * position
            window = range(max(0, issue - 48), min(count, issue + 8))
            values = [self.model.read(address, at_bin=b) for b in window]
            mask = 0xFFFF
            for b, value in zip(window, values):
                mask &= self.model.read_mask(address, at_bin=b) & ~(value ^ values[0])
            index = first + position
            delay = self.ops[index] & 0xFFFF
            self.ops[index] = op_word(KIND_READ, error, address, values[0], mask, delay)
            if clipped is not None and (not mask & TABLE_CLIPPED
                                        or bool(values[0] & TABLE_CLIPPED) != clipped):
                raise RuntimeError(f"{self.name}: turn {len(self.steps)}: STATUS bit 9 is not "
                                   f"predicted {int(clipped)} (read {values[0]:04x} under "
                                   f"mask {mask:04x})")

    # A switch mutes at the west port from the marker after the core mutes.
    # The neighbour changes its rate at the first muted turn (early), at the
    # latest allowed marker (late) or after the first averaged turn, Tm + 4,
    # which it sends at the old rate (broken). The bins of Tm + 2 and Tm + 3
    # are taken without averaging, as fast as during the drain, so a
    # neighbour later by only one turn need not overflow the ingress queue.
    def follow_switch(self, step):
        state = self.model.switch_state
        if state == "draining" and self.last_state != "draining":
            first_muted = step + 2
            delay = {"early": 0, "late": 2, "broken": 5}[self.switch_end]
            self.rate_actions[first_muted + delay] = RATE_B if self.model.mode_b else RATE_A
        self.last_state = state

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def step_word(self, fields):
        word = 0
        for name, (low, width) in STEP_FIELDS.items():
            value = fields.get(name, 0) or 0
            if value >= 1 << width:
                raise ValueError(f"{self.name}: field {name} = {value} does not fit")
            word |= value << low
        return word

    def mark_measured(self):
        stem = self.name.rsplit("_", 1)[-1]
        for s, fields in enumerate(self.steps):
            follows = s + 1 < len(self.steps) and self.steps[s + 1]["bins"] > 0
            full = fields.get("expect") == EXACT and fields.get("answered") == fields["bins"]
            mode_b = fields.get("rate_b", False)
            if self.name.startswith("workload") and follows and full and fields["bins"] > 0 \
                    and mode_b == (stem == "b"):
                fields["measure"] = 1
                fields["measure_b"] = int(mode_b)

    def save(self):
        self.mark_measured()
        self.apply_bounds()
        if len(self.steps) >= STEPS_MAX or len(self.ops) > STEPS_MAX:
            raise RuntimeError(f"{self.name}: too many steps or ring operations")
        header = "// Generated by tests/gen_cases.py from the reference model; do not edit\n"

        lines = [header]
        lines += [f"{self.step_word(fields):040x}\n" for fields in self.steps]
        lines.append(f"{1 << STEP_LAST:040x}\n")
        lines.append(f"@{OPS_BASE:x}\n")
        lines += [f"{op:040x}\n" for op in self.ops]
        (CASES / f"{self.name}_script.hex").write_text("".join(lines))

        lines = [header]
        for k, entries in enumerate(self.tables):
            lines.append(f"@{k * BINS_MAX:x}\n")
            lines += [f"{i & 0xFFFF:04x}{q & 0xFFFF:04x}\n" for i, q in entries]
        lines.append(f"@{CLOSES_BASE:x}\n")
        for close in self.closes:
            word = 0xFFFF if close["close"] is None else close["close"]
            word |= close["small"] << 16 | close["must"] << 17 | close["stated"] << 20
            lines.append(f"{word:08x}\n")
        lines += ["0000ffff\n"] * (TABLES_MAX - len(self.closes))
        (CASES / f"{self.name}_tables.hex").write_text("".join(lines))


# ============================================================================
# Common steps
# ============================================================================


def setup(case, count, window=2, lookahead=0, normalize=4, lowpass=0x4000,
          taps=((0x4000, 0), (0, 0)), gain_seed=1, control=LOOP_ENABLE):
    case.quiet(action=WAIT_READY)
    case.read(STATUS, MUTED_BIT, 0xFFFF & ~REALIGNED_BIT)
    case.write(WINDOW, window)
    case.write(LOOKAHEAD, lookahead)
    case.write(NORMALIZE, normalize)
    case.write(LOWPASS, lowpass)
    for t, (re, im) in enumerate(taps):
        case.write(0x008 + 2 * t, re)
        case.write(0x009 + 2 * t, im)
    case.gains(0, count, gain_seed)
    case.read_settings()
    case.write(CONTROL, control)
    case.read(CONTROL)
    case.quiet()


def random_taps(case):
    return [(case.random.randrange(0x2000, 0x5000), case.random.randrange(-0x800, 0x800) & 0xFFFF),
            (case.random.randrange(-0x1800, 0x1800) & 0xFFFF,
             case.random.randrange(-0x400, 0x400) & 0xFFFF)]


def traffic(case, turns, count, pattern=None, shift=None, **options):
    for _ in range(turns):
        p = case.random.randrange(1, 0xFFFF) if pattern is None else pattern
        s = case.random.choice((2, 3, 4, 5)) if shift is None else shift
        case.turn(count, p, s, **options)


def status_reads(case, clipped=None):
    case.read(STATUS, clipped=clipped)
    case.read(LIVE_COUNT)
    case.read(TABLE_COUNT)


# ============================================================================
# Runs
# ============================================================================


def workload(name, seed, start_b):
    case = Case(name, seed)
    setup(case, 512, window=2, lookahead=5, normalize=3, lowpass=0x5000,
          taps=random_taps(case), gain_seed=seed)
    control = LOOP_ENABLE | (MODE_B if start_b else 0)

    # The model applies a write at the marker that ends its turn, so a
    # request for mode B goes with the first turn, not with the setup.
    case.write(CONTROL, control)
    traffic(case, 8, 512)
    case.write(LOWPASS, 0x3000)
    status_reads(case, clipped=False)
    traffic(case, 1, 512)
    case.write(LOOKAHEAD, 40)
    case.write(0x00B, 0xFE00)
    traffic(case, 3, 512)
    case.write(NORMALIZE, 2)
    status_reads(case, clipped=False)
    traffic(case, 2, 512)

    # Switch away and back, the neighbour's rate at both ends of its interval
    case.switch_end = "early"
    case.write(CONTROL, control ^ MODE_B)
    traffic(case, 12, 512)
    status_reads(case, clipped=False)
    case.switch_end = "late"
    case.write(CONTROL, control)
    traffic(case, 10, 512)
    status_reads(case, clipped=False)
    traffic(case, 2, 512)

    # Every table of the run stays inside full scale
    case.read(STATUS, clipped=False)
    traffic(case, 1, 512)
    case.save()


def min_n(seed):
    case = Case("min_n", seed)
    setup(case, 64, window=2, lookahead=3, normalize=2, lowpass=0x6000, taps=random_taps(case),
          gain_seed=seed)
    traffic(case, 14, 64, op_at=4)

    # Loop off until every pass has ended, then turns of 16 bins
    case.write(CONTROL, 0)
    traffic(case, 5, 64, op_at=4)
    while case.model.window is None or case.model.window.count is None:
        traffic(case, 1, 64, op_at=4)
    settings = case.model.settings.copy()
    gains = case.model.gains
    base = case.model.live_table
    case.model = None

    small = 16
    pattern = case.random.randrange(1, 0xFFFF)
    bins = [error_bin(pattern, b, 6) for b in range(small)]
    first = len(case.steps)
    chain = []
    live, live_count = base, 64
    for _ in range(20):
        live = window_table([bins, bins], settings, gains, live, live_count)
        live_count = small
        chain.append(case.register(live))
    case.closes[chain[0]].update(close=first + 3, small=True, must=True, stated=5)

    for t in range(36):
        if t == 1:
            case.write(CONTROL, LOOP_ENABLE)
        expect = FREE if t < 3 + 5 else PLAYED
        case.turn(small, pattern, 6, op_at=0, expect=expect, table=chain[0],
                  span=chain[-1] - chain[0], model=False)

    # Smaller counts after a core reset, live by the stated marker at the latest
    for small, latest in ((32, 4), (8, 8), (2, 24)):
        reset = case.turn(64, pattern, 4, action=RESET_CORE, action_at=8, parameter=200,
                          expect=FREE, model=False)
        pattern = case.random.randrange(1, 0xFFFF)
        bins = [error_bin(pattern, b, 6) for b in range(small)]
        chain = []
        live = None
        for _ in range(10):
            live = window_table([bins, bins], settings, gains, live, small)
            chain.append(case.register(live))
        case.closes[chain[0]].update(close=reset + 3, small=True, must=True, stated=latest)
        for t in range(3 + latest + 10):
            step = reset + 1 + t
            case.turn(small, pattern, 6, op_at=0, action=PAUSE if t == 0 else NONE,
                      parameter=300, expect=SEQUENCE if step < reset + 3 + latest else PLAYED,
                      table=chain[0], span=chain[-1] - chain[0], model=False)
    switch_small_counts(case, settings, gains)
    case.save()


def bin_count_change(seed):
    case = Case("bin_count_change", seed)
    setup(case, 512, window=2, lookahead=7, normalize=3, lowpass=0x4800, taps=random_taps(case),
          gain_seed=seed)
    traffic(case, 9, 256)

    # Count change in the middle of a window
    while case.model.window is None or case.model.window.done != 0:
        traffic(case, 1, 256)
    traffic(case, 1, 256)
    traffic(case, 9, 200)
    status_reads(case)
    traffic(case, 1, 200)
    case.write(STATUS_CLEAR, 0x0020)
    traffic(case, 1, 200)
    status_reads(case)

    # Growth at a close, over entries never written by a pass
    while case.model.window is None or case.model.window.done != 1:
        traffic(case, 1, 200)
    traffic(case, 1, 200)
    traffic(case, 10, 300)
    status_reads(case)
    traffic(case, 1, 300)

    # A turn of more than 512 bins as the second turn of a 512-bin window
    traffic(case, 6, 512)
    while case.model.window is None or case.model.window.count is not None:
        traffic(case, 1, 512)
    traffic(case, 1, 512)
    traffic(case, 1, 600)
    traffic(case, 1, 512)
    status_reads(case)
    traffic(case, 1, 512)

    # Recovery: the next windows close and their tables go live
    case.write(STATUS_CLEAR, 0x0020)
    traffic(case, 8, 512)
    status_reads(case)
    traffic(case, 1, 512)

    # Two-turn windows of 241 bins, then 83 bins from the second turn of a
    # window on. Every window of 83 bins is live by its third marker.
    traffic(case, 13, 241)
    while case.model.window is None or case.model.window.done != 1:
        traffic(case, 1, 241)
    first = len(case.steps)
    traffic(case, 16, 83)
    status_reads(case)
    traffic(case, 1, 83)
    case.bound_tables(first, len(case.steps) - 1, count=83)

    # Five-turn windows of 138 bins, then 108 bins from the fifth turn of a
    # window on. The first window of 108 bins closes four markers later and
    # is played from its third marker, as every later one.
    case.write(WINDOW, 5)
    traffic(case, 16, 138)
    while case.model.window is None or case.model.window.done != 4:
        traffic(case, 1, 138)
    first = len(case.steps)
    traffic(case, 20, 108)
    status_reads(case)
    traffic(case, 1, 108)
    case.bound_tables(first, len(case.steps) - 1, count=108)

    # The count changes at a window close, so the first window
    # of the new count meets the backward pass of the last window of the old
    # one, which it drops. Each case starts from a core reset, so that its
    # tables do not build on those of the cases before it.
    change_at_close(case, 3, 272, 69, 18)
    change_at_close(case, 2, 269, 82, 16)
    change_at_close(case, 3, 275, 71, 16)
    change_to_four_bins(case)
    change_to_four_bins(case, count=505, turns=16, contested=True)
    case.save()


# ============================================================================
# First window of a new bin count
# ============================================================================

# rst_n with WINDOW held at the given value, after the last answers have left
def fresh_start(case, window):
    case.write(WINDOW, window)
    case.quiet(action=PAUSE, parameter=10)
    case.quiet(action=RESET_CORE, parameter=200)
    case.quiet(action=WAIT_READY)
    restart_model(case)


# The last window of the model closed at the marker that ended the turn just
# fed, was accepted, and has the given bin count.
def just_closed(model, count):
    job = model.last_job
    return job is not None and job.count == count and job.close_turn == model.turn_number \
        and model.window is not None and model.window.count is None


# Windows of W turns of the first count, then the second count from the
# marker that closes one of them (T0), the table of that count's window live
# then. That window's forward pass still reads its averager bank when the
# first window of the second count closes, which is discarded. The next one
# is accepted while the old window's backward pass runs, drops it, and is
# live by its own third marker.
def change_at_close(case, window, first, second, turns):
    fresh_start(case, window)
    traffic(case, 3 * window + 5, first)
    for _ in range(4 * window):
        if just_closed(case.model, first) and case.model.live_count == first:
            break
        traffic(case, 1, first)
    else:
        raise RuntimeError(f"{case.name}: no close of a {first}-bin window with its count live")
    closed = case.model.last_job
    start = len(case.steps)
    traffic(case, turns, second)
    status_reads(case)
    traffic(case, 1, second)
    if closed not in case.model.dropped or closed.table is None:
        raise RuntimeError(f"{case.name}: the backward pass of the last {first}-bin window "
                           f"was not dropped while it ran")
    case.bound_tables(start, len(case.steps) - 1, count=second)


# Two-turn windows of N bins, then 4 bins from a window close, with W turns
# from that close on. The model covers N of 64 or more, so the 4-bin turns
# are worked out here from the model's intervals: the windows that close
# while the last N-bin window's forward pass reads its averager bank are
# discarded, and the first one that closes after that pass has ended drops
# its backward pass and adds its correction to the table that was live
# before, that of the window before it. The errors repeat in every turn, so
# every 4-bin window gives the same correction and each table adds it to
# the one before. Every 4-bin table is live by its Tk, and each turn from
# there plays it or a later one, never one of the N-bin windows.
#
# With N = 512 and W = 14 (k = 13 for N = 4) the 10th window is the first
# that is taken.
#
# With N = 505 and W = 16 the 8th window closes 1024 core cycles after the
# last 505-bin window, which on the RTL is 8 cycles after that window's
# forward pass has read its bank (2 (N + 1) + 4) and 8 before it writes its
# last scratch entry. The RTL discards it as the first window of a new
# count. The model's bounds leave open whether the pass still reads
# its bank, writes its scratch bank or has ended, so the 8th window is
# contested, and the 9th is surely taken. Each way the first 4-bin table is
# the same, since the old window's backward pass still runs, and is live by
# the 9th window's T13, and the tables that follow are allowed one table
# more. A window taken while the forward pass writes would free its scratch
# bank under it, and the chain of 4-bin tables would stall.
def change_to_four_bins(case, count=512, turns=14, latest=13, tables=5, contested=False,
                        small=4):
    fresh_start(case, 2)
    traffic(case, 8, count)
    for _ in range(4):
        if case.model.window is not None and case.model.window.done == 1 \
                and case.model.live_count == count and not case.model.jobs[1:]:
            break
        traffic(case, 1, count)
    case.write(WINDOW, turns)
    traffic(case, 1, count)
    model = case.model
    closed = model.last_job
    before = closed.previous
    if not just_closed(model, count) or before is None or before.table is None \
            or closed.forward_read_end is None:
        raise RuntimeError(f"{case.name}: no {count}-bin close with its forward pass scheduled")

    # The first 4-bin window that is surely taken
    marker = model.bin_index * 2
    open_windows = []
    for window in range(1, 64):
        close = (marker + 2 * small * turns * window + INGRESS_IN[0],
                 marker + 2 * small * turns * window + INGRESS_IN[1])
        if close[1] < closed.forward_read_end[0]:
            continue
        if close[0] > closed.forward_finish[1]:
            break
        if not contested:
            raise RuntimeError(f"{case.name}: a {small}-bin window closes at {close} against "
                               f"the forward pass of the last {count}-bin window, "
                               f"{closed.forward_read_end} to {closed.forward_finish}")
        open_windows.append(window)
    if contested != (len(open_windows) == 1):
        raise RuntimeError(f"{case.name}: not one {small}-bin window closes while the last "
                           f"{count}-bin window's forward pass may write its scratch bank")
    settings = model.settings.copy()
    gains = list(model.gains)

    # The model is not fed from here on, only its gains are kept for the
    # core reset that may follow
    first = len(case.steps)
    pattern = case.random.randrange(1, 0xFFFF)
    bins = [error_bin(pattern, b, 6) for b in range(small)]
    closes = [first + turns * (window + j) for j in range(tables + 2)]
    end = closes[tables - 1] + latest
    chain = []
    live, live_count = before.table, count
    for j, close in enumerate(closes):
        live = window_table([bins] * turns, settings, gains, live, live_count)
        live_count = small
        stated = close + latest < end
        chain.append(case.register(live, close=close, small=True, must=stated,
                                   stated=latest if stated else 0))
    if len(set(chain)) != len(chain):
        raise RuntimeError(f"{case.name}: two {small}-bin tables are equal")
    span = 2 if contested else 1
    for step in range(first, end):
        live = [j for j, close in enumerate(closes) if close + latest <= step]
        if not live:
            case.turn(small, pattern, 6, op_at=0, expect=FREE, model=False)
        else:
            case.turn(small, pattern, 6, op_at=0, expect=PLAYED, table=chain[live[-1]],
                      span=span, model=False)

    # The table of the last count is live, and no status bit is set by the
    # drop or the discards
    case.read(LIVE_COUNT, small)
    case.read(STATUS, TABLE_VALID, 0x00FF & ~REALIGNED_BIT)
    case.quiet()


def settings_in_passes(seed):
    case = Case("settings_in_passes", seed)
    count = 128
    setup(case, count, window=2, lookahead=2, normalize=3, lowpass=0x4000, taps=random_taps(case),
          gain_seed=seed)
    traffic(case, 4, count)

    # Settings written in every phase of both passes
    for t in range(18):
        position = case.random.randrange(8, 80) if t % 2 else case.random.randrange(56, 72)
        for _ in range(case.random.randrange(1, 4) if t % 2 else 0):
            address = case.random.choice((LOWPASS, NORMALIZE, LOOKAHEAD, 0x008, 0x009, 0x00A,
                                          0x00B))
            value = {LOWPASS: case.random.randrange(0x1000, 0xF000),
                     NORMALIZE: case.random.randrange(1, 6),
                     LOOKAHEAD: case.random.randrange(0, 64)}.get(
                address, case.random.randrange(-0x3000, 0x5000) & 0xFFFF)
            case.write(address, value)

        # Gain words of bins that the running pass has read, and same-value words
        # of the rest, since the order against that pass's read is free
        for b in case.random.sample(range(position - 48), 3 if t % 2 == 0 else 0):
            case.write(GAIN_BASE + b, case.random.randrange(0, 0x6000))
        for b in case.random.sample(range(position, count), 2 if t % 2 == 0 else 0):
            case.write(GAIN_BASE + b, case.model.gains[b])
        if t == 9:
            case.write(WINDOW, 3)
        traffic(case, 1, count, op_at=position)

    # Pass hold over a whole gain profile, then loop off
    case.write(CONTROL, LOOP_ENABLE | PASS_HOLD)
    traffic(case, 1, count)
    case.gains(0, 16, seed + 100)
    traffic(case, 1, count, op_at=8)
    case.gains(16, 16, seed + 100)
    traffic(case, 1, count, op_at=8)
    case.write(CONTROL, LOOP_ENABLE)
    traffic(case, 8, count)
    case.write(CONTROL, 0)
    status_reads(case)
    traffic(case, 8, count)

    # Idle cycles between bins, while the live table stays
    live = case.last_exact
    for _ in range(6):
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, idle=True, expect=EXACT,
                  table=live, model=False)
    case.save()


def power_up_tables(seed):
    case = Case("power_up_tables", seed)
    setup(case, 512, window=2, lookahead=1, normalize=4, lowpass=0x5000, taps=random_taps(case),
          gain_seed=seed)

    # Taps beyond TAPS and unlisted addresses read zero and ignore writes
    case.write(0x00C, 0x1234, model=False)
    case.write(0x007, 0x5678, model=False)
    case.read(0x00C, 0)
    case.read(0x00F, 0)
    case.read(0x007, 0)
    case.read(0x3FF, 0)
    case.quiet()

    traffic(case, 10, 400)
    status_reads(case)
    traffic(case, 1, 400)
    traffic(case, 10, 500)
    status_reads(case)
    traffic(case, 1, 500)
    case.save()


def ring_traffic(seed):
    case = Case("ring_traffic", seed)
    setup(case, 64, window=2)
    case.quiet(action=FOREIGN, parameter=1)
    case.write(CONTROL, LOOP_ENABLE | MODE_B)
    traffic(case, 12, 64, op_at=4)
    case.read(STATUS, 0x0002, 0x00FA)
    case.quiet()

    # Back-to-back writes in mode B with other nodes' words in between
    case.raw(0x6000 | 0x1000 | 0x010, 0x1234)
    case.raw(0xA000 | 0x1800 | 0x004, 0x5678)
    case.gains(0, 64, seed)
    for address, value in ((WINDOW, 5), (LOOKAHEAD, 9), (NORMALIZE, 6), (LOWPASS, 0x2345),
                           (0x008, 0x3FFF), (0x009, 0x0101), (0x00A, 0xC000), (0x00B, 0x7FFF)):
        case.write(address, value, model=False)
    case.read_settings()
    case.quiet()

    # Settings queue overrun while the core clock stands
    for i in range(12):
        case.write(LOWPASS, 0x1000 + i, error=ERROR_NEVER if i < 8 else ERROR_ALWAYS, model=False)
    case.read(STATUS, 0x0040, 0x0040)
    case.quiet(action=HOLD_CORE, parameter=300)
    case.quiet(action=PAUSE, parameter=100)
    case.read(LOWPASS, 0x1007)
    case.read(STATUS, 0x0040, 0x0040)
    case.write(STATUS_CLEAR, 0x0040, model=False)
    case.read(STATUS, 0x0000, 0x0040)
    case.quiet()

    # Refusals while the core is in reset, then after its settings are sent again
    case.write(LOWPASS, 0x0777, error=ERROR_ALWAYS, delay=6, model=False)
    case.read(STATUS, 0x0080, 0xFFFF)
    case.write(WINDOW, 7, error=ERROR_ALWAYS, model=False)
    case.quiet(action=RESET_CORE, parameter=2000)
    case.read_settings()
    case.quiet(action=WAIT_READY)
    case.write(LOWPASS, 0x0888, model=False)
    case.read(LOWPASS)
    case.read(0x200, 0)
    case.quiet(action=FOREIGN, parameter=0)
    case.save()


def reset_core(seed):
    case = Case("reset_core", seed)
    count = 128
    setup(case, count, window=2, lookahead=4, normalize=3, lowpass=0x5800,
          taps=random_taps(case), gain_seed=seed)
    traffic(case, 8, count)

    for iteration in range(7):

        # rst_n alone at its minimum length, with a harmless write swept over its release
        position = case.random.randrange(20, 60)
        case.write(LOWPASS, case.held[LOWPASS], error=ERROR_EITHER, delay=iteration % 4 * 2,
                   model=False)
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, op_at=position,
                  action=RESET_CORE, action_at=position, parameter=200, expect=FREE, model=False)
        restart_model(case, resend_late(count, position))
        traffic(case, 10, count)
        status_reads(case)
        traffic(case, 1, count)

    clipping_and_core_reset(case, count, seed)
    early_marker_reset(case, seed + 100)

    # A held request for mode B starts a switch after the core reset
    case.write(CONTROL, LOOP_ENABLE | MODE_B)
    traffic(case, 10, count)
    case.turn(count, 7, 4, op_at=20, action=RESET_CORE, action_at=20, parameter=200,
              expect=FREE, model=False)
    restart_model(case, resend_late(count, 20))
    lowest = len(case.tables)
    for t in range(16):
        case.turn(count, 7, 4)
    for fields in case.steps[-16:]:
        fields.update(expect=PLAYED if fields is case.steps[-1] else SEQUENCE, table=lowest,
                      span=len(case.tables) - 1 - lowest, answered=0)
    case.closes[lowest]["must"] = True
    case.read(STATUS, 0x0003, 0x00CB)
    case.quiet()
    gain_writes_at_reset(case)
    resets_in_resend(case, seed + 200)
    case.save()


# Bin of a 66-bin turn at whose falling edge rst_n starts a 200 ns pulse
# (after up to one ring cycle) that ends 89 to 139 ns before the next marker
# reaches the west port.
EARLY_MARKER_AT  = 47


# With WINDOW = 2 held, the loop on and a live table, rst_n ends just before
# a marker of a 66-bin turn, so that the marker reaches the core before the
# resent WINDOW, and so before the resend ends. That turn is taken and
# discarded, and the first window averages the held two turns. The section draws its patterns from its own
# stream, so that the steps after it keep theirs.
def early_marker_reset(case, seed):
    count = 66
    run_random = case.random
    case.random = random.Random(seed)
    traffic(case, 10, count)
    status_reads(case)
    traffic(case, 1, count)
    case.turn(count, case.random.randrange(1, 0xFFFF), 4, action=RESET_CORE,
              action_at=EARLY_MARKER_AT, parameter=200, expect=FREE, model=False)
    restart_model(case, resend_late(count, EARLY_MARKER_AT))
    first = len(case.steps)
    traffic(case, 12, count)
    status_reads(case)
    traffic(case, 1, count)
    case.bound_tables(first, len(case.steps) - 1)
    case.random = run_random


# ============================================================================
# First marker after rst_n against the resend of the held settings
# ============================================================================

# A 200 ns reset that the bench starts at the falling edge of bin position,
# after up to one ring cycle, ends this long before the next marker reaches
# the west port. The core sees that marker up to twelve core cycles later.
# The resend has applied CONTROL 620 to 700 ns after the release in every
# reset of the bench, and the bounds below widen that by 20 and 50 ns.
BIN_NS           = 17.391
BIN_B_NS         = 22.727
RESET_NS         = 200
RESET_START_NS   = 50.0
MARKER_IN_NS     = (35.0, 105.0)
RESEND_END_NS    = (600.0, 750.0)

# Each kept GAIN write adds one queue entry to the resend, which the core
# drains in about six of its cycles, 68 ns in mode B.
RESEND_ENTRY_NS  = 70.0

# rst_n positions in a 64-bin turn whose next marker surely comes after the
# resend, and surely before it
RESEND_DONE_AT   = (4, 9)
RESEND_LATE_AT   = (26, 40)


# start gives the earliest and latest fall of rst_n after the falling edge
# of bin position, and kept the GAIN writes that the resend may carry.
def resend_late(count, position, start=(0.0, RESET_START_NS), length=RESET_NS, kept=0):
    west = (count - position + 0.5) * BIN_NS - length
    early = west - start[1] + MARKER_IN_NS[0]
    late = west - start[0] + MARKER_IN_NS[1]
    if early > RESEND_END_NS[1] + kept * RESEND_ENTRY_NS:
        return False
    if late < RESEND_END_NS[0]:
        return True
    raise RuntimeError(f"rst_n at bin {position} of a {count}-bin turn: the next marker reaches "
                       f"the core {early:.0f} to {late:.0f} ns after the release, inside the "
                       f"resend")


# After rst_n the ring client sends its kept GAIN writes and its held
# settings again and the tables are no longer valid. The first window starts
# at the first marker that the core sees after the resend, the next marker
# or, when that marker comes before the resend ends (late), the one after it.
def restart_model(case, late=False):
    case.model = case.model.core_reset(late, case.held)
    case.jobs = {}
    case.last_state = "idle"
    case.last_exact = len(case.tables)


# ============================================================================
# GAIN writes at the fall of rst_n
# ============================================================================

# rst_n falls 5 ns after the ring edge E0 that samples a chosen word of the
# turn's ring operations and stays low for 250 ns. The ring client's copy of
# rst_n is set on E0 + 2, or on E0 + 3 when it resolves late, and a write is
# decided on the edge that samples its data word. A write whose data word is
# sampled on E0 + 2 or before is accepted, on E0 + 3 it may go either way,
# and from E0 + 4 on it is refused.
WORD_RESET_NS    = 250
WORD_FALL_NS     = 5.0
RING_NS          = 50.0
GAIN_RESET_COUNT = 96

# Bins of a 96-bin turn at which the ring operations start, so that the next
# marker reaches the core surely after the resend, or surely before it
WORD_RESET_DONE_AT = 2
WORD_RESET_LATE_AT = 44

# Writes of each reset as (edge that samples the header, counted from E0,
# bin slot or None for LOWPASS, answer), and whether the next marker reaches
# the core before the resend ends. The open write comes last, since the
# tables after it depend on its answer.
GAIN_RESETS = (

    # Data word on E0 + 1, E0 + 2 and E0 + 4
    (((0, 0, ERROR_NEVER),), False),
    (((1, 1, ERROR_NEVER),), False),
    (((3, 2, ERROR_ALWAYS),), False),

    # Three in a burst, the last decided on E0 + 1
    (((-4, 3, ERROR_NEVER), (-2, 4, ERROR_NEVER), (0, 5, ERROR_NEVER)), False),
    (((-4, 6, ERROR_NEVER), (-2, 7, ERROR_NEVER), (0, 8, ERROR_NEVER)), True),

    # One bin twice, the later value last, and a third decided on E0 + 2
    (((-3, 9, ERROR_NEVER), (-1, 9, ERROR_NEVER), (1, 10, ERROR_NEVER)), False),

    # A held setting between two GAIN writes, the second refused
    (((-2, 11, ERROR_NEVER), (0, None, ERROR_NEVER), (3, 12, ERROR_ALWAYS)), False),

    # Data word on E0 + 3, either answer
    (((2, 13, ERROR_EITHER),), False),
)
KEPT_FIRST_SLOT  = 14
KEPT_MAX         = 8
BURST_AFTER_RESET = 10


# A turn fed to the model that takes the open write as accepted, and to the
# one that takes it as refused, given in other with its last exact table.
# Where the two tables differ, the bench checks the one that the write's
# answer chooses.
def turn_either(case, other, count, pattern, shift):
    step = case.turn(count, pattern, shift)
    if other is None:
        return
    fields = case.steps[step]
    accepted, last_exact = case.model, case.last_exact
    case.model, case.last_exact = other
    answers = case.model.turn([error_bin(pattern, b, shift) for b in range(count)])
    case.track_jobs(step)
    refused = case.classify(answers)
    other[:] = [case.model, case.last_exact]
    case.model, case.last_exact = accepted, last_exact
    if all(fields.get(key) == value for key, value in refused.items()):
        return
    if fields["expect"] == refused["expect"] == EXACT \
            and fields["answered"] == refused["answered"]:
        fields.update(choice=1, span=refused["table"])
        return
    print(f"{case.name}: turn {step} differs in kind with the open write's answer, left free")
    fields.update(expect=FREE)


def new_value(case, address, old):
    while True:
        if address == LOWPASS:
            value = case.random.randrange(0x3000, 0x7000)
        else:
            value = case.random.randrange(-0x2000, 0x6000) & 0xFFFF
        if value != old:
            return value


# Every write of a reset must change the first table after it, or be
# overwritten by a later write to its address: the first table with the
# write's answer reversed differs from the expected one.
def check_writes_seen(case, writes, patterns, late, first_table):
    model = case.model
    count = len(case.tables[first_table])
    first = 1 if late else 0
    turns = [[error_bin(pattern, b, shift) for b in range(count)]
             for pattern, shift in patterns[first:first + 2]]
    table = window_table(turns, model.settings, model.gains, None, 0)
    if table != list(case.tables[first_table]):
        raise RuntimeError(f"{case.name}: the first table after the reset is not that of its "
                           f"first window")
    for k, (address, value, accepted, old) in enumerate(writes):
        final = old
        for j, (other, other_value, other_accepted, _) in enumerate(writes[k:], k):
            if other == address and other_accepted != (j == k):
                final = other_value
        masked = (model.settings.lowpass if address == LOWPASS
                  else model.gains[address - GAIN_BASE]) == final
        if masked and any(other == address for other, _, _, _ in writes[k + 1:]):
            continue
        gains = list(model.gains)
        settings = model.settings.copy()
        if address == LOWPASS:
            settings.lowpass = final
        else:
            gains[address - GAIN_BASE] = final
        if window_table(turns, settings, gains, None, 0) == table:
            raise RuntimeError(f"{case.name}: the write of {value:04x} to {address:03x} does not "
                               f"change the first table after the reset")


# W = 2, N = 96, the loop on and gains loaded. GAIN writes answered without
# ERROR just before rst_n falls, or decoded before the ring client's copy of
# rst_n is set, take effect through the resend after the reset. Refused
# writes take none. Last come eight writes kept while the core clock
# stands, two refused behind them, and the open write.
def gain_writes_at_reset(case):
    count = GAIN_RESET_COUNT
    bins = case.random.sample(range(count), KEPT_FIRST_SLOT + KEPT_MAX + 2)

    # Back to mode A through a core reset, so that no switch runs
    case.write(CONTROL, LOOP_ENABLE)
    case.turn(128, case.random.randrange(1, 0xFFFF), 4, op_at=4, action=RESET_CORE,
              action_at=8, parameter=200, expect=FREE, model=False)
    restart_model(case, resend_late(128, 8))
    case.turn(count, case.random.randrange(1, 0xFFFF), 4, action=RATE_A)
    traffic(case, 7, count)

    for writes, late in GAIN_RESETS[:-1]:
        reset_at_word(case, count, bins, writes, late)
    eight_kept(case, count, bins[KEPT_FIRST_SLOT:])
    reset_at_word(case, count, bins, *GAIN_RESETS[-1])


def reset_at_word(case, count, bins, writes, late):

    # Writes placed around E0, and the word that E0 samples
    seen = []
    open_write = None
    previous = None
    for header, slot, error in writes:
        delay = max(0, header) if previous is None else header - previous - 2
        previous = header
        address = LOWPASS if slot is None else GAIN_BASE + bins[slot]
        old = case.held[LOWPASS] if slot is None else case.model.gains[bins[slot]]
        for other, value, accepted, _ in seen:
            old = value if other == address and accepted else old
        value = new_value(case, address, old)
        if error == ERROR_EITHER:
            case.batch.append(op_word(KIND_WRITE, error, address, value, 0, delay)
                              | 1 << OP_CHOICE)
            case.model.write(address, value)
            open_write = (address, value)
        else:
            case.write(address, value, error=error, delay=delay)
        seen.append((address, value, error != ERROR_ALWAYS, old))
    word = max(0, writes[0][0]) - writes[0][0]
    kept = sum(1 for address, _, accepted, _ in seen if accepted and address >= GAIN_BASE)

    # rst_n after E0, and a model for each answer of an open write
    position = WORD_RESET_LATE_AT if late else WORD_RESET_DONE_AT
    start = (WORD_FALL_NS + RING_NS * (word + 0.5), WORD_FALL_NS + RING_NS * (word + 1.5))
    if resend_late(count, position, start, WORD_RESET_NS, kept) != late:
        raise RuntimeError(f"{case.name}: rst_n at bin {position} is not "
                           f"{'before' if late else 'after'} the resend")
    case.turn(count, case.random.randrange(1, 0xFFFF), 4, op_at=position,
              action=RESET_CORE_AT_WORD, action_at=position, parameter=word, expect=FREE,
              model=False)
    other = None
    if open_write is not None:
        pending = case.model.pending_writes
        case.model.pending_writes = [w for w in pending if w != open_write]
        other = [case.model.core_reset(late, case.held), len(case.tables)]
        case.model.pending_writes = pending
    restart_model(case, late)
    first_table = len(case.tables)

    patterns = []
    for _ in range(8):
        patterns.append((case.random.randrange(1, 0xFFFF), case.random.choice((2, 3, 4))))
        turn_either(case, other, count, *patterns[-1])
    if other is None:
        write_again(case, seen)
    case.read(STATUS, 0x0001, 0x00C1)
    turn_either(case, other, count, case.random.randrange(1, 0xFFFF), 4)
    check_writes_seen(case, seen, patterns, late, first_table)


# Every address that a reset's writes reached is written again with the
# value that it holds, which changes nothing where the writes took effect.
# A write that the block lost thus fails the turns after its own reset
# alone. More gain words, rewritten with their values, make a burst that
# no queue or kept GAIN writes may refuse in normal operation.
def write_again(case, seen):
    addresses = list(dict.fromkeys(address for address, _, _, _ in seen))
    addresses += [GAIN_BASE + b for b in range(GAIN_RESET_COUNT)
                  if GAIN_BASE + b not in addresses][:BURST_AFTER_RESET - len(addresses)]
    for address in addresses:
        if address == LOWPASS:
            case.write(address, case.held[LOWPASS])
        else:
            case.write(address, case.model.gains[address - GAIN_BASE])


# The queue fills with eight GAIN writes while the core clock stands, and
# two more are refused. rst_n falls within a bin or so of the clock's
# restart, before the core can take more than one of them.
def eight_kept(case, count, bins):
    seen = []
    for k, b in enumerate(bins):
        value = new_value(case, GAIN_BASE + b, case.model.gains[b])
        case.write(GAIN_BASE + b, value, error=ERROR_NEVER if k < KEPT_MAX else ERROR_ALWAYS)
        seen.append((GAIN_BASE + b, value, k < KEPT_MAX, case.model.gains[b]))
    case.read(STATUS, 0x0040, 0x0040)
    case.quiet(action=HOLD_CORE, parameter=300)
    case.quiet(action=RESET_CORE, parameter=200)
    case.quiet(action=WAIT_READY)
    case.read(STATUS, 0x0000, 0x00C0)
    case.quiet()
    restart_model(case)
    first_table = len(case.tables)

    patterns = []
    for _ in range(8):
        patterns.append((case.random.randrange(1, 0xFFFF), case.random.choice((2, 3, 4))))
        case.turn(count, *patterns[-1])
    write_again(case, seen)
    case.read(STATUS, 0x0001, 0x00C1)
    case.turn(count, case.random.randrange(1, 0xFFFF), 4)
    check_writes_seen(case, seen, patterns, False, first_table)


# ============================================================================
# Second core reset during the resend
# ============================================================================

# The bench starts the first pulse WORD_FALL_NS after the first rising edge
# of ring_clk that follows the falling edge of the action bin, and the
# second pulse falls the gap after the first rises. The ring client pushes
# one resent entry on each ring edge from the 4th after the first rise,
# WINDOW first and CONTROL under its alias on the 12th, 595 ns after the
# rise. The core takes each entry about 50 ns after its push. An entry that
# the core took in the last one or two ring cycles before a fall is kept
# and applied again.
TWICE_FIRST_NS   = 200
TWICE_SECOND_NS  = 250
TWICE_COUNT      = 68

# Time after a release by which the core has applied every kept entry,
# eight at most, and time after it from which every bin is taken, the 9th
# bin_clk edge at the latest (specification, section 4.3)
KEPT_APPLIED_NS  = 250.0
FIRST_TAKEN_NS   = 9 * BIN_NS

# Held settings: the reset values with WINDOW = 2, and a second set
RESET_HELD       = {WINDOW: 2, LOOKAHEAD: 0, NORMALIZE: 4, LOWPASS: 0x4000,
                    0x008: 0x4000, 0x009: 0x0000, 0x00A: 0x0000, 0x00B: 0x0000}
OTHER_HELD       = {WINDOW: 2, LOOKAHEAD: 5, NORMALIZE: 3, LOWPASS: 0x5000,
                    0x008: 0x3A00, 0x009: 0xFC80, 0x00A: 0xF400, 0x00B: 0x0200}

# (gap from the first rise to the second fall in ns, held settings written
# before or None, nominal time after the second release at which the core
# sees the next marker). After the first pair the marker reaches the core
# about when the resent WINDOW is applied, and after the others midway
# between the kept entries and the end of the resend.
MARKER_MIDDLE_NS = (KEPT_APPLIED_NS + RESEND_END_NS[0]) / 2
TWICE_RESETS = (

    # CONTROL pushed after the fall, before the copy of rst_n is set
    (496, RESET_HELD, 270.0),

    # Copy set before CONTROL is pushed, earlier entries kept
    (420, OTHER_HELD, MARKER_MIDDLE_NS),

    # CONTROL pushed on the ring edge at which the copy is first seen set,
    # when the queue renumbers its entries for the reset
    (470, None, MARKER_MIDDLE_NS),

    # CONTROL the only entry pushed after the fall, on the last ring edge
    # before the copy is set
    (540, None, MARKER_MIDDLE_NS),

    # CONTROL pushed before the fall, not yet taken by the core
    (610, None, MARKER_MIDDLE_NS),

    # CONTROL taken by the core up to two ring cycles before the fall
    (660, None, MARKER_MIDDLE_NS),
    (700, None, MARKER_MIDDLE_NS),
    (740, None, MARKER_MIDDLE_NS),
)


# Bin of a turn at which the pulses start, and the turns up to the marker
# that the core sees near the given time after the second release
def twice_plan(count, gap, target):
    release = [fall + TWICE_FIRST_NS + gap + TWICE_SECOND_NS
               for fall in (WORD_FALL_NS, WORD_FALL_NS + RING_NS)]
    span = round((target - sum(MARKER_IN_NS) / 2 + sum(release) / 2) / BIN_NS - 0.5)
    turns = (span - 1) // count + 1
    west = (span + 0.5) * BIN_NS
    if west - release[1] < FIRST_TAKEN_NS or west - release[0] + MARKER_IN_NS[1] > RESEND_END_NS[0]:
        raise RuntimeError(f"second rst_n {gap} ns after the first: the next marker does not "
                           f"surely reach the core within the resend")
    return turns * count - span, turns


# W = 2, N = 68, the loop on and the gains loaded. The turns up to the
# first marker after the pulses are left free. That marker reaches the
# core during the resend, so the first window starts at the marker after
# it, and its table must be live by the third marker after its close.
def resets_in_resend(case, seed):
    count = TWICE_COUNT
    run_random = case.random
    case.random = random.Random(seed)

    # The tables up to the first reset depend on the answer to the last
    # open write, so its bin is written again and those turns are free.
    address = [op >> 48 & 0x3FF for op in case.ops if op >> OP_CHOICE & 1][-1]
    case.write(address, case.model.gains[address - GAIN_BASE])

    for k, (gap, held, target) in enumerate(TWICE_RESETS):

        # Held settings, and tables live except before the first reset
        if held is not None:
            for address, data in held.items():
                case.write(address, data)
            step = case.turn(count, case.random.randrange(1, 0xFFFF), 4, op_at=4)
            if k == 0:
                case.steps[step].update(expect=FREE)
            else:
                traffic(case, 2, count)

        # Both pulses, then the model from the first marker after them
        position, turns = twice_plan(count, gap, target)
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, action=RESET_CORE_TWICE,
                  action_at=position, parameter=gap, expect=FREE, model=False)
        for _ in range(turns - 1):
            case.turn(count, case.random.randrange(1, 0xFFFF), 4, expect=FREE, model=False)
        restart_model(case, True)
        first = len(case.steps)
        traffic(case, 6, count)
        status_reads(case)
        traffic(case, 1, count)
        case.bound_tables(first, len(case.steps) - 1)
    case.random = run_random


def reset_bin(seed):
    case = Case("reset_bin", seed)
    count = 128
    setup(case, count, window=2, lookahead=4, normalize=3, lowpass=0x5800,
          taps=random_taps(case), gain_seed=seed)
    traffic(case, 8, count)

    for iteration in range(12):
        position = case.random.randrange(8, count - 16)
        pattern = case.random.randrange(1, 0xFFFF)
        case.model.window = None
        case.model.sticky |= WINDOW_ABANDONED
        case.turn(count, pattern, 4, action=RESET_BIN, action_at=position, parameter=100)
        case.steps[-1].update(expect=FREE)
        restart_reader(case.model, position)
        traffic(case, 7 + iteration % 2, count)
    status_reads(case)
    traffic(case, 2, count)

    # STATUS bit 9 from an exact full-scale entry, kept through bin_rst_n
    exact_table(case, count, 77, 0, 32767)
    for iteration in range(2):
        position = case.random.randrange(8, count - 16)
        case.model.window = None
        case.model.sticky |= WINDOW_ABANDONED
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, action=RESET_BIN,
                  action_at=position, parameter=100)
        case.steps[-1].update(expect=FREE)
        restart_reader(case.model, position)
        traffic(case, 3, count)
        case.read(STATUS, clipped=True)
        traffic(case, 1, count)
    bin_resets_near_markers(case, seed)
    case.save()


# The model has no bin-side reset. The window in progress is abandoned before
# the turn is fed, so the next marker starts one, and the table reader
# restarts after the release, ready to be aligned at that marker.
def restart_reader(model, position):
    release = (model.turn_start + position + 8) * 2
    model.aligned = False
    model.restart_wrap = (release, release)
    model.ready = (release + 8, release + 40)


def reset_ring(seed):
    case = Case("reset_ring", seed)
    count = 128
    setup(case, count, window=2, lookahead=4, normalize=3, lowpass=0x5800,
          taps=random_taps(case), gain_seed=seed)
    case.quiet(action=FOREIGN, parameter=1)
    traffic(case, 8, count)

    for iteration in range(10):

        # The last eight entries of the settings queue differ, so a replay shows
        values = case.random.sample(range(0x2000, 0xE000, 0x100), 8)
        for value in values:
            case.write(LOWPASS, value)
        bin_swept = case.random.randrange(count)
        case.write(GAIN_BASE + bin_swept, case.model.gains[bin_swept], error=ERROR_EITHER,
                   delay=2 + iteration % 6 * 2, model=False)
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, op_at=4, action=RESET_RING,
                  action_at=66, parameter=200)
        case.held = dict(HELD_RESET)
        case.read_settings()
        traffic(case, 1, count, op_at=8)
        traffic(case, 5, count)
    status_reads(case)
    traffic(case, 2, count)
    case.quiet(action=FOREIGN, parameter=0)

    # STATUS bit 9 from an exact full-scale entry, kept through ring_rst_n.
    # STATUS is read straight after each release, its first request header
    # two, three and four ring cycles after the release in mode A, and three
    # and two in mode B.
    exact_table(case, count, 100, 0, -32768)
    for delay in (0, 1, 2, None, 1, 0):

        # The last two in mode B
        if delay is None:
            case.switch_end = "early"
            case.write(CONTROL, case.model.control | MODE_B)
            traffic(case, 9, count)
            continue
        for k in range(6):
            case.read(STATUS, delay=delay if k == 0 else 0, error=ERROR_REFRESH, clipped=True)
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, op_at=1023,
                  action=RESET_RING_READS, action_at=8, parameter=200, reads_at=24)
        case.held = dict(HELD_RESET)
        case.read_settings()
        traffic(case, 1, count, op_at=8)
        case.read(STATUS, clipped=True)
        traffic(case, 1, count)
    case.save()


def resets_together(seed):
    case = Case("resets_together", seed)
    count = 64
    setup(case, count, window=2, lookahead=4, normalize=3, lowpass=0x5800,
          taps=random_taps(case), gain_seed=seed)
    traffic(case, 8, count, op_at=4)

    # The next marker comes after the resend in the first and third
    # iterations, and before it in the second and the last reset
    for iteration in range(3):
        position = case.random.randrange(*(RESEND_LATE_AT if iteration == 1 else RESEND_DONE_AT))
        case.write(LOWPASS, 0x4000, error=ERROR_EITHER, delay=iteration * 3, model=False)
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, op_at=position, action=RESET_ALL,
                  action_at=position, parameter=200, expect=FREE, model=False)
        case.held = dict(HELD_RESET)
        restart_model(case, resend_late(count, position))
        traffic(case, 2, count, op_at=4)
        case.read(STATUS, 0x0004, 0x00CF)
        case.read(WINDOW)
        case.read(LOWPASS)
        case.read(CONTROL)
        traffic(case, 1, count, op_at=4)
        case.write(WINDOW, 2)
        case.write(LOWPASS, 0x5800)
        case.write(CONTROL, LOOP_ENABLE)
        traffic(case, 23, count, op_at=4)

    # STATUS bit 9 from an exact full-scale entry, cleared by all resets together
    exact_table(case, count, 20, 1, 32767, op_at=4)
    position = case.random.randrange(*RESEND_LATE_AT)
    case.turn(count, case.random.randrange(1, 0xFFFF), 4, op_at=position, action=RESET_ALL,
              action_at=position, parameter=200, expect=FREE, model=False)
    case.held = dict(HELD_RESET)
    restart_model(case, resend_late(count, position))
    traffic(case, 2, count, op_at=4)
    case.read(STATUS, 0x0000, CLIPPED)
    traffic(case, 1, count, op_at=4)
    case.save()


def mode_switch(seed):
    case = Case("mode_switch", seed)
    count = 128
    setup(case, count, window=2, lookahead=4, normalize=3, lowpass=0x5000,
          taps=random_taps(case), gain_seed=seed)
    traffic(case, 9, count)

    # Requests while passes run, the neighbour early and then late
    case.switch_end = "early"
    case.write(CONTROL, LOOP_ENABLE | MODE_B)
    traffic(case, 12, count)
    case.switch_end = "late"
    case.write(CONTROL, LOOP_ENABLE)
    traffic(case, 12, count)

    # STATUS bit 9 from an exact full-scale entry, kept through a switch to
    # B and back, then the run's gains and settings again
    exact_table(case, count, 40, 1, -32768)
    case.switch_end = "early"
    case.write(CONTROL, case.model.control | MODE_B)
    traffic(case, 9, count)
    case.read(STATUS, clipped=True)
    traffic(case, 1, count)
    case.write(CONTROL, case.model.control & ~MODE_B)
    traffic(case, 9, count)
    case.read(STATUS, clipped=True)
    traffic(case, 1, count)
    case.gains(0, count, seed)
    case.write(NORMALIZE, 3)
    case.write(LOWPASS, 0x5000)
    case.quiet()
    release_passes(case)
    traffic(case, 4, count)

    # A neighbour too late overflows the ingress queue
    case.write(CONTROL, 0)
    traffic(case, 6, count)
    case.switch_end = "broken"
    case.write(CONTROL, MODE_B)
    for _ in range(3):
        traffic(case, 1, count)
    kept = case.last_exact
    case.model = None
    rate_step = min(case.rate_actions)
    for t in range(14):
        step = len(case.steps)
        action = case.rate_actions.pop(step, NONE)
        if t == 10:
            case.read(STATUS, 0x0030, 0x0030)
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, action=action,
                  expect=FREE if step < rate_step + 6 else PLAYED, table=kept, model=False)

    # A switch back to A made in test mode, where the ref_b side of the clock
    # switch runs on ref_a. The core mutes at the first test-mode marker, the
    # switch completes in the second test-mode turn and the output is unmuted
    # from the fifth. The first turn after test mode begins with queue
    # entries read while the SRAMs were disabled, so it is left free.
    case.write(CONTROL, 0)
    case.turn(count, case.random.randrange(1, 0xFFFF), 4, expect=PLAYED, table=kept,
              model=False)
    for t in range(6):
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, action=RATE_A if t == 0 else NONE,
                  test=True, expect=FREE, model=False)
    case.read(STATUS, 0x0001, 0x000F)
    case.turn(count, case.random.randrange(1, 0xFFFF), 4, expect=FREE, model=False)
    for _ in range(3):
        case.turn(count, case.random.randrange(1, 0xFFFF), 4, expect=EXACT, table=kept,
                  model=False)
    closed_loop_switch(case)
    closed_loop_cancelled_switch(case)
    case.save()


# ============================================================================
# Reader restarts
# ============================================================================

# bin_rst_n for 100 ns, falling 6, 5 or 4 bins before a marker so that the
# marker falls in the reset, with N = 65 and W = 3, first with the loop off
# and then with it on. The turn after the reset is muted whole, and the next
# one is answered whole, with REALIGNED clear. The turns that change the
# table to 65 entries are left free, since when a table of another count is
# swapped in is not checked here.
def bin_resets_near_markers(case, seed):
    count = 65
    first = len(case.steps)
    case.write(CONTROL, 0)
    traffic(case, 1, 128)
    drain_passes(case, 128)
    case.gains(0, 128, seed)
    case.write(NORMALIZE, 3)
    case.write(LOWPASS, 0x5800)
    case.write(WINDOW, 3)
    case.quiet()
    traffic(case, 2, count)
    case.write(CONTROL, LOOP_ENABLE)
    traffic(case, 6, count)
    case.write(CONTROL, 0)
    traffic(case, 1, count)
    drain_passes(case, count)
    traffic(case, 1, count)
    for fields in case.steps[first:]:
        if fields["bins"]:
            fields.update(expect=FREE)
    case.write(STATUS_CLEAR, REALIGNED_BIT | WINDOW_ABANDONED)
    traffic(case, 2, count)
    case.read(STATUS)
    traffic(case, 1, count)

    # The reader restarts after the release, well before the next marker
    for loop in (0, LOOP_ENABLE):
        if loop:
            case.write(CONTROL, loop)
            traffic(case, 4, count)
        for before in (6, 5, 4):
            case.model.window = None
            case.model.sticky |= WINDOW_ABANDONED
            case.turn(count, case.random.randrange(1, 0xFFFF), 4, action=RESET_BIN_AT,
                      action_at=count - before, parameter=100)
            case.steps[-1].update(expect=FREE)
            case.model.window = None
            restart_reader(case.model, count - before + 6)
            case.turn(count, case.random.randrange(1, 0xFFFF), 4)
            traffic(case, 2, count)
            case.read(STATUS)
            traffic(case, 1, count)


# A mode switch in each direction with N = 8 down to 5 and the loop off.
# Each count gets one table, from the first window of 16 turns after a core
# reset, and the loop is turned off before the second window closes. Every
# turn around a switch is answered whole or muted whole, and REALIGNED stays
# clear. The core mutes at the first marker after the write, and the first
# muted turn at the west port is the next turn or the one after, so the
# neighbour changes its rate at the marker of the turn after that.
def switch_small_counts(case, settings, gains):
    turns = 16
    for small in (8, 7, 6, 5):
        case.write(WINDOW, turns)
        case.write(CONTROL, LOOP_ENABLE)
        case.quiet()
        pattern = case.random.randrange(1, 0xFFFF)
        reset = case.turn(64, pattern, 4, action=RESET_CORE, action_at=8, parameter=200,
                          expect=FREE, model=False)
        bins = [error_bin(pattern, b, 6) for b in range(small)]
        table = case.register(window_table([bins] * turns, settings, gains, None, small),
                              close=reset + 1 + turns, small=True, must=True)
        for t in range(2 * turns):
            case.turn(small, pattern, 6, action=PAUSE if t == 0 else NONE, parameter=300,
                      expect=SEQUENCE if t < 2 * turns - 2 else PLAYED, table=table, model=False)
        case.write(CONTROL, 0)
        case.quiet()
        case.write(STATUS_CLEAR, REALIGNED_BIT)
        case.quiet()
        case.read(STATUS, 0x0001, 0x010F)
        case.quiet()

        for mode, rate in ((MODE_B, RATE_B), (0, RATE_A)):
            case.write(CONTROL, mode)
            case.quiet()
            case.quiet(action=PAUSE, parameter=50)
            for t in range(16):
                case.turn(small, pattern, 6, action=rate if t == 2 else NONE,
                          expect=SEQUENCE if t < 10 else PLAYED, table=table, model=False)
            case.read(STATUS, 0x0001 | (0x0002 if mode else 0), 0x010F)
            case.quiet()


# ============================================================================
# First window after a mode switch
# ============================================================================

# A closed loop through a cavity that adds the correction of bin b - L,
# turned by a phase, to the beam loading of bin b. The block is set to the
# inverse (COEF(0) = -exp(-j phase), LOOKAHEAD = L, gains 1.0, LOWPASS =
# 0xFFFF, NORMALIZE = log2 W), so one window's table cancels the beam
# loading. After a core reset the loop is turned off after the first close
# and on again one window later, so that no window averages a turn played
# before the first table. A switch to B with W = 16 follows, then a switch
# back to A with W = 32. The cavity error must stay at the noise before
# each switch and from Tm + 4 on, Tm being its first muted turn, through
# the first table after it. The second switch is made when no pass runs,
# whether the first window after the first switch started at Tm + 2 or at
# Tm + 4.
def closed_loop_switch(case):
    count = 96
    turns = 16
    lag = 37
    phase = 11
    angle = 2 * math.pi * phase / 64
    case.write(CONTROL, 0)
    case.write(WINDOW, turns)
    case.write(LOOKAHEAD, lag)
    case.write(NORMALIZE, 4)
    case.write(LOWPASS, 0xFFFF)
    case.write(0x008, round(-math.cos(angle) * 0x4000) & 0xFFFF)
    case.write(0x009, round(math.sin(angle) * 0x4000) & 0xFFFF)
    case.write(0x00A, 0)
    case.write(0x00B, 0)
    for b in range(count):
        case.write(GAIN_BASE + b, 0x4000)
    case.write(CONTROL, LOOP_ENABLE)
    case.quiet()
    case.quiet(action=RESET_CORE, parameter=200)
    case.quiet(action=WAIT_READY)

    # Turns of the writes, and the first muted turn of each switch
    loop_off = turns + 1
    loop_on = 2 * turns + 1
    first_switch = 4 * turns - 8
    first_muted = first_switch + 2
    second_window = first_muted + 25
    second_switch = first_muted + 28
    second_muted = second_switch + 2
    end = second_muted + 4 + 2 * turns + 10

    pattern = case.random.randrange(1, 0xFFFF)
    for t in range(end):
        if t == loop_off:
            case.write(CONTROL, 0)
        if t == loop_on:
            case.write(CONTROL, LOOP_ENABLE)
        if t == first_switch:
            case.write(CONTROL, LOOP_ENABLE | MODE_B)
        if t == second_window:
            case.write(WINDOW, 2 * turns)
            case.write(NORMALIZE, 5)
        if t == second_switch:
            case.write(CONTROL, LOOP_ENABLE)
        action = {first_muted: RATE_B, second_muted: RATE_A}.get(t, NONE)
        muted = any(m <= t < m + 3 for m in (first_muted, second_muted))
        check = turns + 5 <= t < first_muted or first_muted + 4 <= t < second_muted \
            or t >= second_muted + 4
        case.turn(count, pattern, 0, action=action, expect=MUTED if muted else FREE,
                  model=False)
        case.steps[-1].update(cavity_lag=lag, cavity_phase=phase, cavity_check=int(check))


# The same closed loop with N = 160, L = 12 and W = 16 across a switch from A
# to B, and a request for A that a request for B cancels in step 1. Both
# writes are made 400 ns after the marker of Tm + 2 at the west
# port, while the core waits for the first window after the switch. The
# cancelled request must leave that wait running, so the first window still
# starts at Tm + 4 and the cavity error stays at the noise through the first
# two tables after the switch. The mode stays B, with no mute and no switch in progress.
CANCEL_AT_NS     = 400


def closed_loop_cancelled_switch(case):
    count = 160
    turns = 16
    lag = 12
    phase = 23
    angle = 2 * math.pi * phase / 64
    case.write(CONTROL, 0)
    case.write(WINDOW, turns)
    case.write(LOOKAHEAD, lag)
    case.write(NORMALIZE, 4)
    case.write(LOWPASS, 0xFFFF)
    case.write(0x008, round(-math.cos(angle) * 0x4000) & 0xFFFF)
    case.write(0x009, round(math.sin(angle) * 0x4000) & 0xFFFF)
    case.write(0x00A, 0)
    case.write(0x00B, 0)
    for b in range(count):
        case.write(GAIN_BASE + b, 0x4000)
    case.write(CONTROL, LOOP_ENABLE)
    case.quiet()
    case.quiet(action=RESET_CORE, parameter=200)
    case.quiet(action=WAIT_READY)

    # Turns of the writes, and the first muted turn of the switch
    loop_off = turns + 1
    loop_on = 2 * turns + 1
    switch = 4 * turns - 8
    first_muted = switch + 2
    cancel = first_muted + 2
    end = first_muted + 4 + 2 * turns + 10
    cancel_at = math.ceil(CANCEL_AT_NS / BIN_B_NS)

    pattern = case.random.randrange(1, 0xFFFF)
    for t in range(end):
        op_at = 16
        if t == loop_off:
            case.write(CONTROL, 0)
        if t == loop_on:
            case.write(CONTROL, LOOP_ENABLE)
        if t == switch:
            case.write(CONTROL, LOOP_ENABLE | MODE_B)
        if t == cancel:
            case.write(CONTROL, LOOP_ENABLE)
            case.write(CONTROL, LOOP_ENABLE | MODE_B)
            op_at = cancel_at
        if t == cancel + 1:
            case.read(STATUS, 0x0003, 0x000F)
            case.read(CONTROL, LOOP_ENABLE | MODE_B)
        if t == end - 1:
            case.read(STATUS, 0x0003, 0x000F)
        muted = first_muted <= t < first_muted + 3
        check = turns + 5 <= t < first_muted or t >= first_muted + 4
        case.turn(count, pattern, 0, op_at=op_at, action=RATE_B if t == first_muted else NONE,
                  expect=MUTED if muted else FREE, model=False)
        case.steps[-1].update(cavity_lag=lag, cavity_phase=phase, cavity_check=int(check))


# ============================================================================
# Table clipped, STATUS bit 9
# ============================================================================

CLIPPED          = TABLE_CLIPPED
GAIN_MAX        = 0x7FFF


def drain_passes(case, count, **options):
    while case.model.jobs:
        traffic(case, 1, count, **options)


def gain_writes(case, count, words, **options):
    words = list(words)
    per_turn = count // 10
    for first in range(0, len(words), per_turn):
        for b, word in words[first:first + per_turn]:
            case.write(GAIN_BASE + b, word)
        traffic(case, 1, count, **dict(options, op_at=4))


def hold_passes(case, count, **options):
    case.write(CONTROL, case.model.control | PASS_HOLD)
    traffic(case, 1, count, **options)
    drain_passes(case, count, **options)


def release_passes(case):
    case.write(CONTROL, case.model.control & ~PASS_HOLD)


# Turns until a backward pass that writes full-scale entries runs through
# the turn to come and on past its marker, then a clear of bit 9 in that
# turn. The clear reaches the core after the pass has started and before
# its last full-scale entries.
def clear_during_pass(case, count, op_at=80, **options):
    for _ in range(12):
        model = case.model
        start = model.bin_index * 2
        marker = start + 2 * count
        started = [job for job in model.jobs if job.backward_start is not None
                   and job.backward_start[1] < start + 2 * op_at]
        after = [early for early, _ in model.clip_events if early > marker]
        if started and after:
            case.write(STATUS_CLEAR, CLIPPED)
            traffic(case, 1, count, op_at=op_at, **options)
            return
        traffic(case, 1, count, **options)
    raise RuntimeError(f"{case.name}: no backward pass with full-scale entries to clear during")


def fir_output(sums, settings, b):
    count = len(sums)
    shift = settings.normalize & 0xF
    x = [(saturate(re >> shift, 18), saturate(im >> shift, 18)) for re, im in sums]
    a_re = 0
    a_im = 0
    for t, (h_re, h_im) in enumerate(settings.taps):
        x_re, x_im = x[(b + (settings.lookahead & 0x3F) - t) % count]
        a_re += x_re * signed16(h_re) - x_im * signed16(h_im)
        a_im += x_re * signed16(h_im) + x_im * signed16(h_re)
    return saturate(a_re >> 14, 18), saturate(a_im >> 14, 18)


# Rounded correction at bin b when every other gain is zero, from the
# processing section's recursions over the bins from b up
def single_bin_correction(u, word, lowpass, count, b):
    v = saturate((u * signed16(word)) >> 14, 18)
    y = (lowpass * 4 * v) >> 16
    history = [y]
    for _ in range(b + 1, count):
        y += (lowpass * -y) >> 16
        history.append(y)
    z = 0
    for y in reversed(history):
        z += (lowpass * (y - z)) >> 16
    return (z + 2) >> 2


# The next table's entry at one bin is made exactly full scale on one
# component, with no saturation on the way: every other gain is zero, the
# errors repeat in every turn, and the gain word and low-pass coefficient
# are searched so that the live entry plus the rounded correction is the
# target. Returns the bin, the pattern, the gain word and the coefficient.
def exact_entry(case, count, first_bin, component, target, shift=0, normalize=0, patterns=64):
    model = case.model
    live = model.live_table if model.table_valid else None
    live_count = model.live_count
    settings = model.settings.copy()
    settings.normalize = normalize
    turns = settings.window_turns()

    # A bin whose live entry leaves the target within one correction
    def base_of(b):
        return live[b][component] if live is not None and b < live_count else 0
    target_bin = next(b for b in list(range(first_bin, count)) + list(range(first_bin))
                      if base_of(b) == 0 or (base_of(b) > 0) == (target > 0))
    base = base_of(target_bin)
    needed = target - base

    for _ in range(patterns):
        pattern = case.random.randrange(1, 0xFFFF)
        sums = [(turns * i, turns * q) for i, q in
                (error_bin(pattern, b, shift) for b in range(count))]
        u = fir_output(sums, settings, target_bin)[component]
        if abs(u) < 20000:
            continue
        estimate = round(needed * 0x4000 / u)
        for word in range(estimate - 4, estimate + 5):
            if not -0x8000 <= word < 0x8000:
                continue
            for lowpass in range(0xFFFF, 0xFE00, -1):
                if single_bin_correction(u, word, lowpass, count, target_bin) != needed:
                    continue

                # The model decides
                gains = [0] * count
                gains[target_bin] = word & 0xFFFF
                settings.lowpass = lowpass
                y = forward_pass(sums, settings, gains)
                correction = backward_pass(y, settings, None, 0)[target_bin]
                table = backward_pass(y, settings, live, live_count)
                if base + correction[component] != target or abs(correction[component]) >= 32767 \
                        or full_scale_entries(table) != [target_bin] \
                        or table[target_bin][1 - component] in FULL_SCALE:
                    continue
                return target_bin, pattern, word & 0xFFFF, lowpass
    raise RuntimeError(f"{case.name}: no exact full-scale entry found")


def exact_table(case, count, target_bin, component, target, shift=0, normalize=0, **options):
    hold_passes(case, count, **options)
    case.read(STATUS, clipped=False)
    traffic(case, 1, count, **options)
    target_bin, pattern, word, lowpass = exact_entry(case, count, target_bin, component, target,
                                                     shift, normalize)
    case.write(NORMALIZE, normalize)
    case.write(LOWPASS, lowpass)
    gain_writes(case, count, [(b, word if b == target_bin else 0) for b in range(count)],
                pattern=pattern, shift=shift, **options)

    # One window's passes, then the hold again
    release_passes(case)
    for _ in range(8):
        traffic(case, 1, count, pattern=pattern, shift=shift, **options)
        if case.model.jobs:
            break
    hold_passes(case, count, pattern=pattern, shift=shift, **options)
    table = case.model.live_table
    if full_scale_entries(table) != [target_bin] or table[target_bin][component] != target:
        raise RuntimeError(f"{case.name}: the exact table has full-scale entries at "
                           f"{full_scale_entries(table)}")
    case.read(STATUS, clipped=True)
    traffic(case, 1, count, **options)


# A small gain profile over full-scale errors stays inside full scale. A
# block of gains near 2.0 then makes the next table clip in both directions
# and on both components. Clears follow, one while a backward pass writes
# full-scale entries and one after the passes have stopped, then rst_n.
def clipping_and_core_reset(case, count, seed):
    block = range(0, 16)

    # Small gains, full-scale errors, no low-pass smoothing
    hold_passes(case, count)
    case.read(STATUS, clipped=False)
    case.write(NORMALIZE, 0)
    case.write(LOWPASS, 0xFFFF)
    gain_writes(case, count, [(b, 0x0400) for b in range(count)])
    release_passes(case)
    traffic(case, 6, count, shift=0)
    case.read(STATUS, clipped=False)
    traffic(case, 1, count, shift=0)

    # Gains near 2.0 in one block
    hold_passes(case, count, shift=0)
    case.read(STATUS, clipped=False)
    gain_writes(case, count, [(b, GAIN_MAX) for b in block])
    release_passes(case)
    traffic(case, 6, count, shift=0)
    case.read(STATUS, clipped=True)
    traffic(case, 1, count, shift=0)

    # A clear during a clipping pass, and clears of the other sticky bits
    clear_during_pass(case, count, shift=0)
    case.read(STATUS, clipped=True)
    traffic(case, 1, count, op_at=80, shift=0)
    case.write(STATUS_CLEAR, 0x0170)
    traffic(case, 1, count, shift=0)
    case.read(STATUS, clipped=True)
    traffic(case, 1, count, shift=0)

    # A clear after the passes have stopped
    case.write(CONTROL, case.model.control & ~LOOP_ENABLE)
    traffic(case, 1, count)
    drain_passes(case, count)
    case.read(STATUS, clipped=True)
    traffic(case, 1, count)
    case.write(STATUS_CLEAR, CLIPPED)
    traffic(case, 1, count)
    case.read(STATUS, clipped=False)
    traffic(case, 2, count)
    case.read(STATUS, clipped=False)
    traffic(case, 1, count)

    # Set again, the run's gains and settings with the loop off
    case.write(CONTROL, case.model.control | LOOP_ENABLE)
    traffic(case, 4, count, shift=0)
    case.write(CONTROL, case.model.control & ~LOOP_ENABLE)
    traffic(case, 1, count, shift=0)
    drain_passes(case, count)
    case.read(STATUS, clipped=True)
    traffic(case, 1, count)
    case.gains(0, count, seed)
    case.write(NORMALIZE, 3)
    case.write(LOWPASS, 0x5800)
    case.quiet()
    case.read(STATUS, clipped=True)
    traffic(case, 1, count)

    # STATUS reads 0x0080 during rst_n, and bit 9 is clear after it. A
    # pause of 100 ns lets the last turn's answers leave first, because
    # rst_n mutes every answer still in flight.
    case.quiet(action=PAUSE, parameter=10)
    case.read(STATUS, 0x0080, 0xFFFF, delay=6)
    case.quiet(action=RESET_CORE, parameter=2000)
    case.quiet(action=WAIT_READY)
    restart_model(case)
    traffic(case, 1, count)
    case.read(STATUS, clipped=False)
    traffic(case, 3, count)
    case.read(STATUS, clipped=False)
    traffic(case, 1, count)
    case.write(CONTROL, LOOP_ENABLE)
    traffic(case, 8, count)


# ============================================================================
# Main
# ============================================================================

RUNS = {
    "workload_a":         lambda: workload("workload_a", 1, False),
    "workload_b":         lambda: workload("workload_b", 2, True),
    "min_n":              lambda: min_n(3),
    "reset_core":         lambda: reset_core(4),
    "reset_bin":          lambda: reset_bin(5),
    "reset_ring":         lambda: reset_ring(6),
    "resets_together":    lambda: resets_together(7),
    "ring_traffic":       lambda: ring_traffic(8),
    "bin_count_change":   lambda: bin_count_change(9),
    "settings_in_passes": lambda: settings_in_passes(10),
    "power_up_tables":    lambda: power_up_tables(11),
    "mode_switch":        lambda: mode_switch(12),
}

if __name__ == "__main__":
    CASES.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[1:] or RUNS:
        RUNS[name]()
