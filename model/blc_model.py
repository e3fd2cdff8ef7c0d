# ============================================================================
# blc_model.py  Reference model of the BLC block
# ============================================================================

from __future__ import annotations

from dataclasses import dataclass, field

# ============================================================================
# Sizes and register map
# ============================================================================

BINS_MAX         = 512
TAPS_DEFAULT     = 2
TAPS_MAX         = 4

CONTROL          = 0x000
WINDOW           = 0x001
LOOKAHEAD        = 0x002
NORMALIZE        = 0x003
LOWPASS          = 0x004
STATUS_CLEAR     = 0x005
COEF_BASE        = 0x008
STATUS           = 0x010
LIVE_COUNT       = 0x011
TABLE_COUNT      = 0x012
GAIN_BASE        = 0x200

LOOP_ENABLE      = 1 << 0
PASS_HOLD        = 1 << 1
MODE_B           = 1 << 2

TABLE_VALID      = 1 << 0
MODE             = 1 << 1
MUTED            = 1 << 2
SWITCH_BUSY      = 1 << 3
INGRESS_OVERFLOW = 1 << 4
WINDOW_ABANDONED = 1 << 5
SETTINGS_OVERRUN = 1 << 6
CORE_RESET       = 1 << 7
REALIGNED        = 1 << 8
TABLE_CLIPPED    = 1 << 9
STICKY_BITS      = INGRESS_OVERFLOW | WINDOW_ABANDONED | SETTINGS_OVERRUN | REALIGNED \
                   | TABLE_CLIPPED

FULL_SCALE       = (32767, -32768)

# ============================================================================
# Latency bounds in core cycles, (shortest, longest)
# ============================================================================

# The first window after a mode switch starts at the first marker once
# SWITCH_SETTLE cycles have passed since the switch ended, a marker has
# followed and SWITCH_SETTLE_BINS bins have been taken since that marker.
SWITCH_SETTLE      = 32
SWITCH_SETTLE_BINS = 64

# The design fixes only the upper bounds. The model carries every event time
# as an interval and marks a turn inexact when a decision falls inside one.
INGRESS_LATENCY   = (4, 12)
PASS_START        = (1, 8)
FORWARD_PIPELINE  = (4, 16)
BACKWARD_PIPELINE = (4, 16)
READER_LEAD       = (12, 24)
READER_START      = (4, 16)
RESTART_WRAP      = (4, 16)
RESTART_READY     = (8, 40)
MUTE_DELAY        = (2, 8)
CLIP_DELAY        = (1, 3)
CYCLES_PER_BIN    = 2

# Time of an event that never comes, such as a table write of a backward pass
# that was dropped before it
NEVER             = 1 << 60

# ============================================================================
# Arithmetic of the processing section
# ============================================================================


def saturate(value: int, bits: int) -> int:
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed16(word: int) -> int:
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def reset_taps(taps: int = TAPS_DEFAULT) -> list[tuple[int, int]]:
    return [(0x4000, 0)] + [(0, 0)] * (taps - 1)


@dataclass
class Settings:
    window: int = 16
    lookahead: int = 0
    normalize: int = 4
    lowpass: int = 0x4000
    taps: list[tuple[int, int]] = field(default_factory=reset_taps)

    def window_turns(self) -> int:
        return max(2, min(256, self.window))

    def copy(self) -> Settings:
        return Settings(self.window, self.lookahead, self.normalize, self.lowpass, list(self.taps))


def average(turns: list[list[tuple[int, int]]]) -> list[tuple[int, int]]:
    count = len(turns[0])
    sums = [(signed16(i), signed16(q)) for i, q in turns[0]]
    for bins in turns[1:]:
        if len(bins) != count:
            raise ValueError("a turn with another bin count abandons the window")
        sums = [
            (saturate(si + signed16(i), 32), saturate(sq + signed16(q), 32))
            for (si, sq), (i, q) in zip(sums, bins)
        ]
    return sums


def forward_pass(sums, settings: Settings, gains: list[int]) -> list[tuple[int, int]]:
    count = len(sums)
    shift = settings.normalize & 0xF
    lookahead = settings.lookahead & 0x3F
    coefficient = settings.lowpass & 0xFFFF
    taps = [(signed16(re), signed16(im)) for re, im in settings.taps]

    # Normalization
    x = [(saturate(re >> shift, 18), saturate(im >> shift, 18)) for re, im in sums]

    y_re = 0
    y_im = 0
    y = []
    for b in range(count):

        # Inverse-model FIR
        a_re = 0
        a_im = 0
        for t, (h_re, h_im) in enumerate(taps):
            x_re, x_im = x[(b + lookahead - t) % count]
            a_re += x_re * h_re - x_im * h_im
            a_im += x_re * h_im + x_im * h_re
        u_re = saturate(a_re >> 14, 18)
        u_im = saturate(a_im >> 14, 18)

        # Gain
        if gains[b] is None:
            raise ValueError(f"gain of bin {b} was never written")
        gain = signed16(gains[b])
        v_re = saturate((u_re * gain) >> 14, 18)
        v_im = saturate((u_im * gain) >> 14, 18)

        # Forward low-pass
        y_re += (coefficient * (4 * v_re - y_re)) >> 16
        y_im += (coefficient * (4 * v_im - y_im)) >> 16
        y.append((y_re, y_im))
    return y


def backward_pass(y, settings: Settings, live: list[tuple[int, int]] | None,
                  live_count: int) -> list[tuple[int, int]]:
    count = len(y)
    coefficient = settings.lowpass & 0xFFFF
    z_re = 0
    z_im = 0
    table: list[tuple[int, int]] = [(0, 0)] * count
    for b in reversed(range(count)):

        # Backward low-pass
        y_re, y_im = y[b]
        z_re += (coefficient * (y_re - z_re)) >> 16
        z_im += (coefficient * (y_im - z_im)) >> 16

        # Rounding and live table
        r_re = saturate((z_re + 2) >> 2, 16)
        r_im = saturate((z_im + 2) >> 2, 16)
        if live is not None and b < live_count:
            t_re, t_im = live[b]
            table[b] = (saturate(signed16(t_re) + r_re, 16), saturate(signed16(t_im) + r_im, 16))
        else:
            table[b] = (r_re, r_im)
    return table


def full_scale_entries(table: list[tuple[int, int]]) -> list[int]:
    """Bins of a table whose I or Q entry is +32767 or -32768, saturated or exact."""
    return [b for b, (i, q) in enumerate(table) if i in FULL_SCALE or q in FULL_SCALE]


def window_table(turns, settings: Settings, gains: list[int],
                 live: list[tuple[int, int]] | None, live_count: int) -> list[tuple[int, int]]:
    y = forward_pass(average(turns), settings, gains)
    return backward_pass(y, settings, live, live_count)


# ============================================================================
# Event times as intervals
# ============================================================================


def later(*times):
    present = [t for t in times if t is not None]
    return (max(t[0] for t in present), max(t[1] for t in present))


def delayed(time, delay):
    if isinstance(delay, int):
        delay = (delay, delay)
    return (time[0] + delay[0], time[1] + delay[1])


def compare(time, limit):
    """True when time is surely before or at limit, False when surely after,
    None when the bounds allow both."""
    if time[1] <= limit[0]:
        return True
    if time[0] > limit[1]:
        return False
    return None


# ============================================================================
# Turn-level model of the whole block
# ============================================================================


class _Window:
    def __init__(self, start: int, turns: int):
        self.start = start
        self.turns = turns
        self.count = None
        self.sums = None
        self.done = 0


class _Job:
    """A closed window on its way through both passes to a live table."""

    def __init__(self, window: _Window, settings: Settings, close, previous):
        self.count = window.count
        self.sums = window.sums
        self.settings = settings
        self.close = close
        self.previous = previous
        self.forward_start = None
        self.forward_read_end = None
        self.forward_finish = None
        self.backward_start = None
        self.backward_finish = None
        self.swap = None
        self.y = None
        self.table = None
        self.clip_index: list[int] = []


class BlcModel:
    """Turn-level model of the BLC block, seen at its ports.

    Each call of turn() feeds one whole turn of back-to-back bins whose
    first bin carries the marker, and returns the answer to every bin of
    that turn, (i, q) or None for a muted bin. A write is taken as accepted
    during the turn that the next turn() call feeds and is applied by the
    core before the marker that ends that turn. Writes made before the
    first turn are applied before the first marker. A read returns the
    held value of a setting at once. Status registers come from the core's
    status as it stood at bin at_bin of the last turn fed (its middle by
    default), so the caller allows for the status transfer. A STATUS_CLEAR
    write therefore shows in the turn after the one that carried it.

    Event times run in core cycles from the first marker, one bin every
    two cycles, and carry the latency bounds above. After each turn, exact
    is False when a decision for that turn or one of the two before it
    depended on a latency inside its bounds. live_turns lists, for every
    table that has been played, the markers from its window's close to the
    first turn played from it.

    A finished table of the live bin count is swapped in when the table
    reader wraps to entry 0. One of another count is swapped in as soon as
    it is finished: the reader restarts, the rest of that turn is muted from
    a bin that the bounds leave open, and STATUS bit 8 is set.

    A window that closes and would be accepted, and whose
    bin count differs from that of the last window whose close was accepted,
    is the first window of a new bin count. It is discarded when it closes
    while the forward pass before it has read its averager bank but not yet
    written its last scratch entry. When it is accepted, every earlier window
    whose table is not finished is dropped: a running backward pass stops and
    writes nothing more, and a window that waits for its backward pass never
    runs it. A finished table that waits for its swap is kept and swapped in
    as before. The new window's forward pass starts at once, and its backward
    pass waits only for its own forward pass and for that kept table's swap.

    The wait for the first window after a mode switch is ended only by a
    switch that mutes (interface specification, section 7, step 2), and its
    end starts the wait again. A request that is cancelled in step 1 leaves
    the wait running. The model applies the writes of a turn together at the
    marker that ends it, so a request and its cancel written in one turn are
    not seen at all, which is what the block does.

    The first window starts at the first marker. After rst_n the ring
    client sends the GAIN writes that it keeps again, then its held
    settings, and a window starts only at a marker that the core sees after
    CONTROL has been applied; with resend_late the first marker comes
    before that, so its turn is taken and discarded and the first window
    starts at the marker that ends it. core_reset() gives the model that
    follows rst_n alone.

    The model covers bin counts of 64 and more and windows of two turns and
    more. It leaves out the resets (it starts just after all three have
    been released), the clock switch's own cycles and bin rates, idle
    cycles between bins (which can make a table live one marker earlier),
    ingress overflow, a settings queue overrun, refused writes, and the
    order of a gain write against a pass that reads the same bin (the model
    gives a pass the gains that were applied before it was scheduled).
    STATUS bit 8 is predicted only after software has cleared it while a
    table was valid, since the egress may realign while no table is valid.

    STATUS bit 9 is set by every table entry at full scale that a backward
    pass writes, at a time bounded from the pass's start, the entry's place
    in the descending write order, the pass pipeline and CLIP_DELAY. A
    STATUS_CLEAR write clears it at some time within the turn that carries
    it, and a write of a full-scale entry in the cycle of a clear or after
    it leaves the bit set. Where these bounds leave the bit open at a read,
    it is left out of read_mask().

    read_mask() gives the bits that the model predicts.
    """

    def __init__(self, taps: int = TAPS_DEFAULT, resend_late: bool = False):
        if not 2 <= taps <= TAPS_MAX:
            raise ValueError("TAPS must lie between 2 and 4")
        self.taps = taps
        self.resend_late = resend_late

        # Ring registers
        self.settings = Settings(taps=reset_taps(taps))
        self.control = 0
        self.gains: list[int | None] = [None] * BINS_MAX
        self.pending_writes: list[tuple[int, int]] = []

        # Averager and passes
        self.bin_index = 0
        self.window: _Window | None = None
        self.jobs: list[_Job] = []
        self.last_job: _Job | None = None
        self.accepted_count: int | None = None
        self.dropped: list[_Job] = []

        # Live table
        self.table_valid = False
        self.live_table: list[tuple[int, int]] | None = None
        self.live_count = 0
        self.table_count = 0

        # Egress and table reader
        self.aligned = False
        self.entry = 0
        self.ready = None
        self.restart_wrap = None
        self.wrapped = False
        self.turn_muted = True
        self.mute_changes: list[tuple[tuple[int, int], bool]] = []

        # Mode switch
        self.mode_b = False
        self.switch_state = "idle"
        self.switch_markers = 0
        self.switch_mute = False
        self.settle_end = None
        self.settle_marker = False
        self.settle_bins = 0

        # Status
        self.sticky = 0
        self.realigned_known = False
        self.clip_events: list[tuple[int, int]] = []
        self.clip_clears: list[tuple[int, int]] = []
        self.status_timeline: list[tuple[int, int, int, int]] = []
        self.turn_start = 0
        self.turn_length = 0
        self.turn_number = 0
        self.live_turns: list[int] = []
        self.live_job: _Job | None = None
        self.live_played = True
        self.exact = True
        self.uncertain_turns = 0
        self.uncertain = False
        self.uncertain_after = False
        self._record(0)

    # ------------------------------------------------------------------------
    # Ring side
    # ------------------------------------------------------------------------

    def write(self, address: int, data: int):
        self.pending_writes.append((address & 0x3FF, data & 0xFFFF))

        # Held values change at once, the core applies them later
        # A read returns every written bit, and only the field bits are used.
        address &= 0x3FF
        data &= 0xFFFF
        if address == CONTROL:
            self.control = data
        elif address == WINDOW:
            self.settings.window = data
        elif address == LOOKAHEAD:
            self.settings.lookahead = data
        elif address == NORMALIZE:
            self.settings.normalize = data
        elif address == LOWPASS:
            self.settings.lowpass = data
        elif COEF_BASE <= address < COEF_BASE + 2 * TAPS_MAX:
            tap = (address - COEF_BASE) >> 1
            if tap < self.taps:
                re, im = self.settings.taps[tap]
                self.settings.taps[tap] = (data, im) if address % 2 == 0 else (re, data)

    def held_writes(self) -> list[tuple[int, int]]:
        """Held settings in the order of the resend: WINDOW up to the last
        tap, then CONTROL."""
        writes = [(WINDOW, self.settings.window), (LOOKAHEAD, self.settings.lookahead),
                  (NORMALIZE, self.settings.normalize), (LOWPASS, self.settings.lowpass)]
        for tap, (re, im) in enumerate(self.settings.taps):
            writes += [(COEF_BASE + 2 * tap, re), (COEF_BASE + 2 * tap + 1, im)]
        return writes + [(CONTROL, self.control)]

    # A core reset keeps every queue entry that the core may not have taken,
    # and the core applies them ahead of the resend of the held settings.
    # Which writes the core took before the fall does not matter, since a
    # taken entry that is kept is applied again with the same value, so every
    # accepted GAIN write takes effect in the order accepted.
    def core_reset(self, resend_late: bool = False,
                   held: dict[int, int] | None = None) -> BlcModel:
        """The block just after rst_n alone, as a new model whose first turn
        starts at the first marker after the release. Every write given to
        write() counts as accepted. held replaces the held settings where
        the caller knows writes that the model was not given."""
        model = BlcModel(self.taps, resend_late=resend_late)
        model.gains = list(self.gains)
        for address, data in self.pending_writes:
            if GAIN_BASE <= address < GAIN_BASE + BINS_MAX:
                model.write(address, data)
        settings = dict(self.held_writes())
        if held is not None:
            settings.update(held)
        for address in sorted(settings):
            if address != CONTROL:
                model.write(address, settings[address])
        model.write(CONTROL, settings[CONTROL])
        return model

    def read(self, address: int, at_bin: int | None = None) -> int:
        """Value of a ring read. Status registers are taken from the core's
        status as it stood at bin at_bin of the last turn fed (the middle of
        that turn by default), so the caller adds the status transfer delay."""
        address &= 0x3FF
        if address == CONTROL:
            return self.control
        if address == WINDOW:
            return self.settings.window
        if address == LOOKAHEAD:
            return self.settings.lookahead
        if address == NORMALIZE:
            return self.settings.normalize
        if address == LOWPASS:
            return self.settings.lowpass
        if COEF_BASE <= address < COEF_BASE + 2 * TAPS_MAX:
            tap = (address - COEF_BASE) >> 1
            if tap >= self.taps:
                return 0
            return self.settings.taps[tap][address % 2] & 0xFFFF
        if address in (STATUS, LIVE_COUNT, TABLE_COUNT):
            status, live_count, table_count = self._status_at(at_bin)
            return {STATUS: status, LIVE_COUNT: live_count, TABLE_COUNT: table_count}[address]
        return 0

    def read_mask(self, address: int, at_bin: int | None = None) -> int:
        """Bits of a read that the model predicts, at bin at_bin of the last
        turn fed as for read()."""
        mask = 0xFFFF
        if (address & 0x3FF) != STATUS:
            return mask
        if not self.realigned_known:
            mask &= ~REALIGNED
        if self._clipped_at(self._read_time(at_bin)) is None:
            mask &= ~TABLE_CLIPPED
        return mask

    # ------------------------------------------------------------------------
    # Bin side
    # ------------------------------------------------------------------------

    def turn(self, bins: list[tuple[int, int]]) -> list[tuple[int, int] | None]:
        if not bins:
            raise ValueError("a turn holds at least its marker bin")
        self.turn_start = self.bin_index
        self.turn_length = len(bins)
        self._prune(self.turn_start * CYCLES_PER_BIN)

        # First marker, which starts no window while the settings are resent
        if self.turn_number == 0:
            self._apply_writes(0)
            if not self.resend_late:
                self.window = _Window(0, self.settings.window_turns())
        self.uncertain_turns = max(0, self.uncertain_turns - 1)
        uncertain_before = self.uncertain_turns
        self.uncertain = False
        self.uncertain_after = False

        # Bins and the egress
        answers = []
        for b, _ in enumerate(bins):
            now = self.bin_index * CYCLES_PER_BIN
            self._advance(now)
            answers.append(self._egress(now, b == 0))
            self.bin_index += 1

        # Writes, then the marker that ends the turn
        marker = self.bin_index * CYCLES_PER_BIN
        self._advance(marker)
        if self.aligned and self.entry == 0:
            self._wrap((marker - READER_LEAD[1], marker - READER_LEAD[0]))
            self.wrapped = True
        elif self.aligned and (self.live_count - self.entry) * CYCLES_PER_BIN < READER_LEAD[1]:
            self.uncertain = True
        self._apply_writes(marker)
        self._accumulate(bins)
        self._marker(marker, len(bins))
        self._record(marker)

        if self.uncertain:
            self.uncertain_turns = 3
        if self.uncertain_after:
            self.uncertain_turns = max(self.uncertain_turns, 4)
        self.exact = uncertain_before == 0 and not self.uncertain
        self.turn_number += 1
        return answers

    # ------------------------------------------------------------------------
    # Core events
    # ------------------------------------------------------------------------

    def _decide(self, result, nominal: bool) -> bool:
        if result is None:
            self.uncertain = True
            return nominal
        return result

    # A decision at the marker that ends a turn whose outcome changes nothing
    # before that marker reaches the core leaves the turn itself exact.
    def _decide_after(self, result, nominal: bool) -> bool:
        if result is None:
            self.uncertain_after = True
            return nominal
        return result

    def _apply_writes(self, time: int):
        for address, data in self.pending_writes:
            if address == STATUS_CLEAR:
                self.sticky &= ~(data & STICKY_BITS & ~TABLE_CLIPPED)
                if data & TABLE_CLIPPED:
                    self.clip_clears.append((self.turn_start * CYCLES_PER_BIN, time))
                if data & REALIGNED and self.table_valid:
                    self.realigned_known = True
            elif GAIN_BASE <= address < GAIN_BASE + BINS_MAX:
                self.gains[address - GAIN_BASE] = data
        self.pending_writes = []
        if self.control & MODE_B and not self.mode_b or not self.control & MODE_B and self.mode_b:
            if self.switch_state == "idle":
                self._request_switch()
        self._record(time)

    def _request_switch(self):
        self.switch_state = "waiting"
        unstarted = [job for job in self.jobs if job.forward_start is None]
        for job in unstarted:
            self.jobs.remove(job)
        if self.last_job in unstarted:
            self.last_job = unstarted[0].previous

    def _accumulate(self, bins):
        if self.window is None:
            return
        if self.window.count is None:
            self.window.sums = average([bins])
        elif len(bins) == self.window.count:
            self.window.sums = [
                (saturate(si + signed16(i), 32), saturate(sq + signed16(q), 32))
                for (si, sq), (i, q) in zip(self.window.sums, bins)
            ]

    def _marker(self, marker: int, ended_count: int):
        core_time = delayed((marker, marker), INGRESS_LATENCY)

        # Mode switch steps at markers
        if self.switch_state == "waiting":
            if bool(self.control & MODE_B) == self.mode_b:
                self.switch_state = "idle"
                self._record(marker)
            elif not self.jobs:
                self.switch_state = "draining"
                self.switch_markers = 0
                self.window = None
                self.settle_end = None
                self._set_switch_mute(True, core_time)
                self.mode_b = not self.mode_b
                return
        elif self.switch_state == "draining":
            self.switch_markers += 1
            if self.switch_markers < 3:
                return
            self.switch_state = "idle"
            self._set_switch_mute(False, core_time)
            if self.table_valid:
                self.aligned = False
                self.restart_wrap = core_time
                self.ready = delayed(core_time, READER_START)
            self.window = None
            self.settle_end = core_time
            self.settle_marker = False
            self.settle_bins = 0
            if bool(self.control & MODE_B) != self.mode_b:
                self._request_switch()
            return

        # First window after a switch
        if self.settle_end is not None:
            if not self.settle_marker:
                settled = compare(delayed(self.settle_end, SWITCH_SETTLE), core_time)
                self.settle_marker = self._decide(settled, True)
                return
            self.settle_bins += ended_count
            if self.settle_bins < SWITCH_SETTLE_BINS:
                return
            self.settle_end = None
            self.window = _Window(marker, self.settings.window_turns())
            return

        # Window bookkeeping
        window = self.window
        if window is None:
            self.window = _Window(marker, self.settings.window_turns())
            return
        if window.count is None:
            window.count = ended_count
        elif ended_count != window.count:
            self.sticky |= WINDOW_ABANDONED
            self.window = _Window(marker, self.settings.window_turns())
            return
        window.done += 1
        if window.done < window.turns:
            return
        self.window = _Window(marker, self.settings.window_turns())
        self._close(window, core_time)

    def _close(self, window: _Window, core_time):
        if not self.control & LOOP_ENABLE or self.control & PASS_HOLD:
            return
        if self.switch_state != "idle":
            return
        previous = self.last_job
        if previous is not None:
            if previous.forward_read_end is None:
                return
            done_reading = self._decide(compare(previous.forward_read_end, core_time), False)
            if not done_reading:
                return

        # First window of a new bin count: discarded while the
        # forward pass before it still writes its scratch bank, and when it is
        # accepted every earlier window without a finished table is dropped.
        new_count = window.count != self.accepted_count
        if new_count and previous is not None:
            written = self._decide_after(compare(previous.forward_finish, core_time), False)
            if not written:
                return
        self.accepted_count = window.count
        if new_count:
            previous = self._drop_unfinished(core_time)
        job = _Job(window, self.settings.copy(), core_time, previous)
        job.close_turn = self.turn_number + 1
        self.jobs.append(job)
        self.last_job = job
        self._schedule()

    def _drop_unfinished(self, time) -> _Job | None:
        """Drops every job whose table is not finished at core time time, and
        returns the job whose finished table waits for its swap, if any."""
        kept = None
        for job in list(self.jobs):
            finished = job.backward_finish is not None \
                and self._decide_after(compare(job.backward_finish, time), False)
            if finished:
                kept = job
                continue
            self.jobs.remove(job)
            self.dropped.append(job)
            if job.previous is not None and job.previous in self.jobs:
                job.previous = None

            # Entries that the stopped pass wrote before the drop still count
            for index in job.clip_index:
                early, late = self.clip_events[index]
                if early - CLIP_DELAY[0] > time[1]:
                    self.clip_events[index] = (NEVER, NEVER)
                elif late - CLIP_DELAY[1] >= time[0]:
                    self.clip_events[index] = (early, NEVER)
        if self.last_job is not None and self.last_job not in self.jobs:
            self.last_job = kept
        return kept

    def _schedule(self):
        for job in self.jobs:
            previous = job.previous
            earlier = previous.previous if previous is not None else None

            # Forward pass
            if job.forward_start is None:
                if earlier is not None and earlier.backward_finish is None:
                    return
                ready = later(job.close,
                              previous.forward_finish if previous else None,
                              earlier.backward_finish if earlier else None)
                job.forward_start = delayed(ready, PASS_START)
                job.forward_read_end = delayed(job.forward_start,
                                               CYCLES_PER_BIN * (job.count + self.taps - 1))
                job.forward_finish = delayed(job.forward_read_end, FORWARD_PIPELINE)
                job.y = forward_pass(job.sums, job.settings, self.gains)

            # Backward pass
            if job.backward_start is None:
                if previous is not None and (previous.backward_finish is None or previous.swap is None):
                    return
                ready = later(job.forward_finish,
                              previous.backward_finish if previous else None,
                              previous.swap if previous else None)
                job.backward_start = delayed(ready, PASS_START)
                job.backward_finish = delayed(job.backward_start,
                                              (CYCLES_PER_BIN * job.count, CYCLES_PER_BIN * job.count))
                job.backward_finish = delayed(job.backward_finish, BACKWARD_PIPELINE)
                live = self.live_table if self.table_valid else None
                job.table = backward_pass(job.y, job.settings, live, self.live_count)
                self._clip_events(job)

    def _finished_job(self) -> _Job | None:
        for job in self.jobs:
            if job.swap is None:
                return job if job.backward_finish is not None else None
        return None

    def _swap(self, job: _Job, time):
        job.swap = time
        first = not self.table_valid
        self.table_valid = True
        self.live_table = job.table
        self.live_count = job.count
        self.live_job = job
        self.live_played = False
        self.table_count = (self.table_count + 1) & 0xFFFF
        if first:
            self._mute_change(time)
        self.jobs.remove(job)
        if job.previous is not None:
            job.previous.previous = None
        self._record(time[1])
        self._schedule()

    def _advance(self, now: int):
        # First table, swapped as soon as it is finished
        while not self.table_valid:
            job = self._finished_job()
            if job is None or job.backward_finish[1] > now:
                return
            self._swap(job, job.backward_finish)
            self.ready = delayed(job.backward_finish, READER_START)
            self.restart_wrap = None
            self.aligned = False

        # A table of another bin count, swapped as soon as it is finished. The
        # reader restarts, so the rest of the turn is muted from a bin that
        # the bounds leave open, and the egress realigns at the next marker.
        # A table of the live count is swapped in the same way once the next
        # window, of another count, has finished its forward pass and waits
        # for it.
        job = self._finished_job()
        if job is None:
            return
        if job.count != self.live_count:
            time = job.backward_finish
        else:
            waiting = next((other for other in self.jobs if other.previous is job), None)
            if waiting is None or waiting.forward_finish is None or waiting.count == job.count:
                return
            time = later(job.backward_finish, waiting.forward_finish)
        if time[0] > now:
            return
        self.uncertain = True
        if time[1] > now:
            return
        self._swap(job, time)
        self.ready = delayed(time, READER_START)
        self.restart_wrap = None
        self.aligned = False
        self.sticky |= REALIGNED
        self._record(time[1])

    def _wrap(self, time):
        job = self._finished_job()
        if job is None or job.count != self.live_count:
            return
        if self._decide(compare(job.backward_finish, time), False):
            self._swap(job, time)

    # ------------------------------------------------------------------------
    # Mute and egress
    # ------------------------------------------------------------------------

    def _core_mute(self) -> bool:
        return self.switch_mute or not self.table_valid

    def _mute_change(self, time):
        self.mute_changes.append((time, self._core_mute()))

    def _set_switch_mute(self, level: bool, time):
        self.switch_mute = level
        self._mute_change(time)
        self._record(time[1])

    def _mute_seen(self, now: int) -> bool:
        level = True
        for time, new_level in self.mute_changes:
            seen = compare(delayed(time, MUTE_DELAY), (now, now))
            if self._decide(seen, False):
                level = new_level
        return level

    def _egress(self, now: int, marker: bool):
        if marker:
            self.turn_muted = self._mute_seen(now)
            if not self.aligned and self.table_valid and self.ready is not None:
                if self._decide(compare(self.ready, (now, now)), False):
                    if self.restart_wrap is not None:
                        self._wrap(self.restart_wrap)
                    self.aligned = True
                    self.entry = 0
                    self.ready = None
                    return self._answer(marker, fresh=True)
        if not self.aligned:
            return None
        return self._answer(marker, fresh=False)

    def _answer(self, marker: bool, fresh: bool):
        now = self.bin_index * CYCLES_PER_BIN
        if self.entry == 0 and not fresh and not self.wrapped:
            self._wrap((now - READER_LEAD[1], now - READER_LEAD[0]))
        self.wrapped = False
        first = self.entry == 0
        if marker != first:
            self.aligned = False
            self.sticky |= REALIGNED
            self.restart_wrap = delayed((now, now), RESTART_WRAP)
            self.ready = delayed((now, now), RESTART_READY)
            self._record(now)
            return None
        value = self.live_table[self.entry]
        self.entry = (self.entry + 1) % self.live_count
        if self.turn_muted:
            return None
        if first and not self.live_played:
            self.live_played = True
            self.live_turns.append(self.turn_number - self.live_job.close_turn)
        return value

    # ------------------------------------------------------------------------
    # Status
    # ------------------------------------------------------------------------

    def _status_word(self) -> int:
        status = self.sticky
        if self.table_valid:
            status |= TABLE_VALID
        if self.mode_b:
            status |= MODE
        if self._core_mute():
            status |= MUTED
        if self.switch_state != "idle":
            status |= SWITCH_BUSY
        return status

    def _record(self, time: int):
        entry = (time, self._status_word(), self.live_count, self.table_count)
        if self.status_timeline and self.status_timeline[-1][0] > time:
            self.status_timeline.append((self.status_timeline[-1][0],) + entry[1:])
        else:
            self.status_timeline.append(entry)

    def _prune(self, time: int):
        timeline = self.status_timeline
        keep = 0
        for index, entry in enumerate(timeline):
            if entry[0] <= time:
                keep = index
        del timeline[:keep]

    def _read_time(self, at_bin: int | None) -> int:
        if at_bin is None:
            at_bin = self.turn_length // 2
        return (self.turn_start + at_bin) * CYCLES_PER_BIN

    def _status_at(self, at_bin: int | None):
        time = self._read_time(at_bin)
        result = self.status_timeline[0][1:]
        for entry in self.status_timeline:
            if entry[0] <= time:
                result = entry[1:]
        status, live_count, table_count = result
        if self._clipped_at(time):
            status |= TABLE_CLIPPED
        return status, live_count, table_count

    # ------------------------------------------------------------------------
    # Table clipped
    # ------------------------------------------------------------------------

    def _clip_events(self, job: _Job):
        # The backward pass writes bin N - 1 first, one entry per slot.
        for b in full_scale_entries(job.table):
            order = job.count - 1 - b
            early = job.backward_start[0] + CYCLES_PER_BIN * order + BACKWARD_PIPELINE[0] \
                + CLIP_DELAY[0]
            late = job.backward_start[1] + CYCLES_PER_BIN * (order + 1) + BACKWARD_PIPELINE[1] \
                + CLIP_DELAY[1]
            job.clip_index.append(len(self.clip_events))
            self.clip_events.append((early, late))

    def _clipped_at(self, time: int) -> bool | None:
        """TABLE_CLIPPED at a core time: True or False where the bounds decide
        it, None where they don't. A clear removes only the entries written
        before its own cycle."""
        surely = False
        maybe = False
        for early, late in self.clip_events:
            if early > time:
                continue
            if any(first > late and last <= time for first, last in self.clip_clears):
                continue
            maybe = True
            if late <= time and not any(last > early and first <= time
                                        for first, last in self.clip_clears):
                surely = True
        if surely:
            return True
        return None if maybe else False
