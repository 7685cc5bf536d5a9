# ----------------------------------------------------------------------------
# tpk_model.py    Transaction-level reference model of tpk
# ----------------------------------------------------------------------------

MASK36 = (1 << 36) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

FINE_BINS = 418
TAU_LIMIT = 1 << 25
REBASE_LIMIT = 1 << 24
DC_MAX = 80000
BINS = 1024
SORTER_DEPTH = 16
COUNT_MAX = MASK32

CHANNEL_BEACON = 4

# Reset value of LOOP: beacon_target 0x80, kp 2, ki 16
LOOP_RESET = 0x00100280

# Tags read this many core cycles or more after a beacon use the set that its
# loop update wrote. Bench checks that lean on the figure allow extra cycles.
UPDATE_VISIBLE_CYCLES = 12


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ----------------------------------------------------------------------------
# Tag word
# ----------------------------------------------------------------------------

def make_tag(channel, coarse, fine):
    return ((channel & 7) << 45) | ((coarse & MASK36) << 9) | (fine & 0x1FF)


def tag_fields(tag):
    return (tag >> 45) & 7, (tag >> 9) & MASK36, tag & 0x1FF


# ----------------------------------------------------------------------------
# Coefficient set
# ----------------------------------------------------------------------------

class Coefficients:
    def __init__(self, a0=0, a1=0, a2=0, epoch_coarse=0, epoch_fine=0):
        self.a0 = a0 & MASK64
        self.a1 = signed(a1, 32)
        self.a2 = signed(a2, 32)
        self.epoch_coarse = epoch_coarse & MASK36
        self.epoch_fine = epoch_fine & 0x1FF

    def copy(self):
        return Coefficients(self.a0, self.a1, self.a2, self.epoch_coarse, self.epoch_fine)

    def __eq__(self, other):
        return (self.a0, self.a1, self.a2, self.epoch_coarse, self.epoch_fine) == \
               (other.a0, other.a1, other.a2, other.epoch_coarse, other.epoch_fine)

    def __repr__(self):
        return "Coefficients(a0=0x%016x, a1=%d, a2=%d, epoch=%d/%d)" % (
            self.a0, self.a1, self.a2, self.epoch_coarse, self.epoch_fine)


# ----------------------------------------------------------------------------
# Corrector
# ----------------------------------------------------------------------------

class Corrected:
    __slots__ = ("channel", "coarse", "fine", "d", "tau", "in_range",
                 "tau_sq", "x", "slot", "phase")


def correct(tag, coef):
    channel, coarse, fine = tag_fields(tag)
    result = Corrected()
    result.channel = channel
    result.coarse = coarse
    result.fine = fine
    result.d = signed(coarse - coef.epoch_coarse, 36)
    result.tau = FINE_BINS * result.d + (fine - coef.epoch_fine)
    result.in_range = -TAU_LIMIT <= result.tau < TAU_LIMIT
    result.tau_sq = (result.tau * result.tau) >> 24
    result.x = (coef.a0 + coef.a1 * result.tau + coef.a2 * result.tau_sq) & MASK64
    result.slot = result.x >> 32
    result.phase = (result.x >> 24) & 0xFF
    return result


def in_window(phase, win_lo, win_hi):
    if win_lo <= win_hi:
        return win_lo <= phase <= win_hi
    return phase >= win_lo or phase <= win_hi


# ----------------------------------------------------------------------------
# Tracking loop and rebase
# ----------------------------------------------------------------------------

def loop_update(coef, phase, beacon_target, kp, ki, tau):
    residual = signed(phase - beacon_target, 8)
    step = residual << 24
    proportional = step >> kp
    integral = step >> ki
    updated = coef.copy()
    updated.a0 = (coef.a0 - proportional + tau * integral) & MASK64
    updated.a1 = signed(coef.a1 - integral, 32)
    return updated


def loop_limit(kp, ki):
    """Longest beacon interval in bins for which the loop converges."""
    return (4 - 2.0 ** (1 - kp)) * 2.0 ** ki


def rebase(coef, dc):
    tau_e = FINE_BINS * dc
    updated = coef.copy()
    updated.a0 = (coef.a0 + coef.a1 * tau_e + coef.a2 * ((tau_e * tau_e) >> 24)) & MASK64
    updated.a1 = signed(coef.a1 + ((2 * coef.a2 * tau_e) >> 24), 32)
    updated.epoch_coarse = (coef.epoch_coarse + dc) & MASK36
    return updated


def rebase_sequence(coef, coarse):
    """Steps of DC_MAX toward an out-of-range tag until it is within DC_MAX."""
    steps = []
    current = coef
    distance = signed(coarse - current.epoch_coarse, 36)
    direction = 1 if distance >= 0 else -1
    while True:
        step = direction * min(DC_MAX, abs(distance))
        current = rebase(current, step)
        steps.append(step)
        distance = signed(coarse - current.epoch_coarse, 36)
        if abs(distance) <= DC_MAX:
            break
        direction = 1 if distance >= 0 else -1
    return current, steps


# ----------------------------------------------------------------------------
# Front end: corrector, loop, rebase and counters on an isolated-tag timeline
# ----------------------------------------------------------------------------

class FrontEnd:
    """Corrects tags one at a time.

    Every coefficient change is applied before the next tag, which matches the
    hardware when tags are spaced widely enough around beacons and rebases.
    A tag marked 'pending' is corrected with the current set and its own loop
    or rebase action is not taken, which matches a tag that reaches the loop
    while an earlier update is still pending.

    A tag read before the last update switched the sets carries that older
    set in 'read_coef'. It is corrected with it, a beacon is counted with its
    residual unused, and a far tag starts no rebase. An out-of-range tag still
    moves the rebase target.
    """

    def __init__(self, coef=None):
        self.coef = coef.copy() if coef else Coefficients()
        self.enable = True
        self.epoch_auto = False
        self.epoch_armed = False
        self.loop_enable = False
        self.win_lo = 0
        self.win_hi = 255
        self.beacon_target = LOOP_RESET & 0xFF
        self.kp = (LOOP_RESET >> 8) & 0x3F
        self.ki = (LOOP_RESET >> 16) & 0x3F
        self.counts = dict(tags_in=0, window_drops=0, range_drops=0, beacons=0)
        self.rebases = []

    def set_enable(self, enable, epoch_auto=None):
        if epoch_auto is not None:
            self.epoch_auto = epoch_auto
        if enable and not self.enable and self.epoch_auto:
            self.epoch_armed = True
        self.enable = enable

    def process(self, tag, pending=False, read_coef=None):
        """Returns (kind, corrected) with kind in accept, window, range, beacon, off."""
        if not self.enable:
            return "off", None
        self.counts["tags_in"] += 1
        if self.epoch_armed:
            channel, coarse, fine = tag_fields(tag)
            self.coef.epoch_coarse = coarse
            self.coef.epoch_fine = fine
            self.epoch_armed = False
        replaced = read_coef is not None
        result = correct(tag, read_coef if replaced else self.coef)
        if not result.in_range:
            self.counts["range_drops"] += 1
            if not pending:
                self.coef, steps = rebase_sequence(self.coef, result.coarse)
                self.rebases.append(("sequence", steps))
            return "range", result
        if abs(result.tau) >= REBASE_LIMIT and not pending and not replaced:
            self.rebases.append(("tag", result.d))
            updated = rebase(self.coef, result.d)
        else:
            updated = None
        if result.channel == CHANNEL_BEACON:
            self.counts["beacons"] += 1
            if self.loop_enable and not pending and not replaced and updated is None:
                self.coef = loop_update(self.coef, result.phase, self.beacon_target,
                                        self.kp, self.ki, result.tau)
            kind = "beacon"
        elif in_window(result.phase, self.win_lo, self.win_hi):
            kind = "accept"
        else:
            self.counts["window_drops"] += 1
            kind = "window"
        if updated is not None:
            self.coef = updated
        return kind, result


# ----------------------------------------------------------------------------
# Histogram and correlator
# ----------------------------------------------------------------------------

def histogram_add(histogram, slot):
    bin_index = slot % BINS
    histogram[bin_index] = min(histogram[bin_index] + 1, COUNT_MAX)


def pattern_bits(words):
    return [(words[j >> 5] >> (j & 31)) & 1 for j in range(BINS)]


def scores(histogram, pattern):
    """S(k) = sum over i of h[i] p[(i - k) mod 1024] for every k."""
    result = [0] * BINS
    for i, count in enumerate(histogram):
        if count:
            for k in range(BINS):
                if pattern[(i - k) % BINS]:
                    result[k] += count
    return result


def best_offset(score_list):
    best_k = 0
    for k in range(BINS):
        if score_list[k] > score_list[best_k]:
            best_k = k
    return best_k, score_list[best_k]


class LockState:
    def __init__(self, threshold=0, lock_count=2):
        self.threshold = threshold
        self.lock_count = lock_count
        self.run_k = None
        self.run_length = 0
        self.locked = False
        self.offset = 0

    def result(self, k, score):
        above = score >= self.threshold
        if not above:
            self.run_k = None
            self.run_length = 0
        elif k == self.run_k:
            self.run_length += 1
        else:
            self.run_k = k
            self.run_length = 1
        if above and self.run_length >= self.lock_count:
            self.locked = True
            self.offset = k
        return above


# ----------------------------------------------------------------------------
# Sorter
# ----------------------------------------------------------------------------

def sort_key(slot, phase):
    return ((slot & MASK32) << 8) | (phase & 0xFF)


def earlier(a, b):
    return ((a - b) & MASK40) >= (1 << 39)


class Sorter:
    """Sixteen-entry sorter; a burst is a run of arrivals closer than FLUSH."""

    def __init__(self, flush=64):
        self.flush = flush
        self.held = []
        self.sequence = 0
        self.last_key = None
        self.late_count = 0

    def _send(self, entry):
        key = entry[0]
        late = self.last_key is not None and earlier(key, self.last_key)
        self.last_key = key
        if late:
            self.late_count += 1
        return entry[2], late

    def _earliest(self):
        best = 0
        for index in range(1, len(self.held)):
            key, sequence = self.held[index][0], self.held[index][1]
            best_key, best_sequence = self.held[best][0], self.held[best][1]
            if earlier(key, best_key) or (key == best_key and sequence < best_sequence):
                best = index
        return self.held.pop(best)

    def arrive(self, slot, phase, item):
        """Returns the list of (item, late) sent because of this arrival."""
        entry = (sort_key(slot, phase), self.sequence, item)
        self.sequence += 1
        if self.flush == 0:
            return [self._send(entry)]
        self.held.append(entry)
        if len(self.held) > SORTER_DEPTH:
            return [self._send(self._earliest())]
        return []

    def drain(self):
        sent = []
        while self.held:
            sent.append(self._send(self._earliest()))
        return sent


# ----------------------------------------------------------------------------
# Packer and record word
# ----------------------------------------------------------------------------

def record_word(slot, phase, channel, late, offset, locked):
    relative = (slot - offset) & MASK32
    frame = relative >> 10
    position = relative & 0x3FF
    return (frame << 42) | (position << 32) | ((phase & 0xFF) << 24) | \
           ((channel & 7) << 21) | (int(late) << 20) | (int(locked) << 19)


def frame_of(slot, offset):
    return ((slot - offset) & MASK32) >> 10


# ----------------------------------------------------------------------------
# Inverse mapping for stimulus
# ----------------------------------------------------------------------------

def time_for_slot(coef, slot, phase_target=128):
    """Coarse and fine of a tag whose corrected slot and phase are near the target."""
    target = ((slot & MASK32) << 32) | (phase_target << 24) | (1 << 23)
    rate = coef.a1
    if rate <= 0:
        raise ValueError("inverse mapping needs a1 > 0")
    delta = signed(target - coef.a0, 64)
    tau = delta // rate
    for _ in range(4):
        x = coef.a0 + rate * tau + coef.a2 * ((tau * tau) >> 24)
        error = signed(target - x, 64)
        tau += error // rate
    candidates = []
    for offset in range(-3, 4):
        bins = tau + offset + coef.epoch_fine
        coarse = (coef.epoch_coarse + bins // FINE_BINS) & MASK36
        fine = bins % FINE_BINS
        result = correct(make_tag(0, coarse, fine), coef)
        if result.slot == slot & MASK32:
            candidates.append((abs(result.phase - phase_target), abs(offset), coarse, fine))
    if not candidates:
        raise ValueError("no tag time maps to slot %d" % slot)
    candidates.sort()
    return candidates[0][2], candidates[0][3]


def stalled_capacity(frames, fifo_depth=256, buffer_depth=256, queue_depth=16):
    """Tags kept when the record stream is stalled for the whole sequence.

    frames holds the frame index of each tag in sorter output order. The drain
    is taken to keep up with the fill until the output FIFO is full, and tags
    that find the queue full are dropped. Returns the number of tags kept.
    """
    buffers = [dict(frame=None, written=0, drained=0), dict(frame=None, written=0, drained=0)]
    state = dict(open=None, fifo=0, drain=0)
    queue = []
    kept = 0

    def drain():
        order = [state["drain"], 1 - state["drain"]]
        for index in order:
            buffer = buffers[index]
            while buffer["drained"] < buffer["written"] and state["fifo"] < fifo_depth:
                buffer["drained"] += 1
                state["fifo"] += 1
            if buffer["drained"] < buffer["written"]:
                return
            if index == state["drain"] and state["open"] is not None and state["open"] != index:
                state["drain"] = state["open"]

    def advance():
        while queue:
            frame = queue[0]
            current = state["open"]
            if current is not None:
                buffer = buffers[current]
                if buffer["frame"] == frame and buffer["written"] < buffer_depth:
                    buffer["written"] += 1
                    queue.pop(0)
                    drain()
                    continue
                other = 1 - current
            else:
                other = 0
            target = buffers[other]
            if target["drained"] < target["written"]:
                return
            target.update(frame=frame, written=0, drained=0)
            if current is None or buffers[current]["drained"] == buffers[current]["written"]:
                state["drain"] = other
            state["open"] = other

    for frame in frames:
        if len(queue) >= queue_depth:
            continue
        queue.append(frame)
        kept += 1
        advance()
    return kept
