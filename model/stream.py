# ============================================================================
# stream.py
# Trigger, window, merge and link order model
# ============================================================================

import fit

PARTITIONS    = 4
CHANNELS      = 16
LANES         = PARTITIONS * CHANNELS
WINDOW        = 16
PRE_TRIGGER   = 4
QUEUE_WINDOWS = 85
SAMPLE_MAX    = 4095
MASK32        = 0xFFFFFFFF


# ============================================================================
# ADC noise
# ============================================================================

# The testbench computes the same hash, so noise costs no stimulus file space.
def noise_hash(seed, frame, lane):
    x = (seed ^ (frame * 0x9E3779B1) ^ (lane * 0x85EBCA77)) & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def noise(amplitude, seed, frame, lane):
    if amplitude == 0:
        return 0
    x = noise_hash(seed, frame, lane)
    return (x & 0xFFFF) % (amplitude + 1) + (x >> 16) % (amplitude + 1) - amplitude


def parity_bit(value):
    return bin(value & ((1 << 63) - 1)).count("1") & 1


def with_parity(record):
    record &= (1 << 63) - 1
    return record | (parity_bit(record) << 63)


# ============================================================================
# Segment of frames
# ============================================================================

class Window:
    def __init__(self, partition, channel, trigger, samples, pedestal):
        self.partition = partition
        self.channel   = channel
        self.trigger   = trigger
        self.stamp     = trigger - PRE_TRIGGER
        self.samples   = samples
        self.pedestal  = pedestal
        self.group     = None
        self.alternative = 0
        self.group_size  = 1
        self.optional    = False
        self.records     = []
        self.limited     = False
        self.cycles      = 0
        self.index       = 0


class Segment:
    """Frames from one time-base origin, with one register setting.

    Frame numbers are relative to the first frame of the segment. The bench
    adds the internal frame number of that frame at run time.
    """

    def __init__(self, frames, baseline=None, pedestal=None, threshold=None,
                 noise_amplitude=0, noise_seed=0,
                 min_gradient=None, min_amplitude=None, change_limit=None):
        self.frames = frames
        self.baseline  = list(baseline  or [0] * LANES)
        self.pedestal  = list(pedestal  or [0] * LANES)
        self.threshold = list(threshold or [0xFFF] * LANES)
        self.noise_amplitude = noise_amplitude
        self.noise_seed      = noise_seed
        self.min_gradient  = list(min_gradient  or [fit.DEFAULT_MIN_GRADIENT] * PARTITIONS)
        self.min_amplitude = list(min_amplitude or [fit.DEFAULT_MIN_AMPLITUDE] * PARTITIONS)
        self.program_limits = min_gradient is not None or min_amplitude is not None
        self.change_limit = list(change_limit) if change_limit is not None else None
        self.deltas = {}
        self.optional_regions = []
        self.measure = (0, 0)
        self.windows = None

    def add(self, frame, lane, delta):
        if not 0 <= frame < self.frames:
            raise ValueError("delta outside the segment")
        self.deltas[(frame, lane)] = self.deltas.get((frame, lane), 0) + delta

    def add_shape(self, first_frame, lane, shape):
        for k, value in enumerate(shape):
            if value:
                self.add(first_frame + k, lane, value)

    def allow_drops(self, partition, first_frame, last_frame):
        self.optional_regions.append((partition, first_frame, last_frame))

    def sample(self, frame, lane):
        value = self.baseline[lane] + self.deltas.get((frame, lane), 0)
        value += noise(self.noise_amplitude, self.noise_seed, frame, lane)
        return min(max(value, 0), SAMPLE_MAX)

    def over(self, frame, lane):
        return self.sample(frame, lane) - self.pedestal[lane] > self.threshold[lane]

    def optional(self, partition, frame):
        return any(p == partition and first <= frame <= last
                   for p, first, last in self.optional_regions)

    # ------------------------------------------------------------------------
    # Triggers and windows
    # ------------------------------------------------------------------------

    def _window(self, partition, channel, trigger):
        lane = CHANNELS * partition + channel
        if trigger < PRE_TRIGGER or trigger + WINDOW - PRE_TRIGGER > self.frames:
            raise ValueError("window of lane %d at frame %d leaves the segment" % (lane, trigger))
        samples = [self.sample(trigger - PRE_TRIGGER + k, lane) for k in range(WINDOW)]
        return Window(partition, channel, trigger, samples, self.pedestal[lane])

    def form_windows(self):
        windows = []
        group = 0
        last_open = WINDOW - PRE_TRIGGER - 1
        for partition in range(PARTITIONS):
            for channel in range(CHANNELS):
                lane = CHANNELS * partition + channel
                frame = 0
                while frame < self.frames:
                    if not self.over(frame, lane):
                        frame += 1
                        continue
                    if not self.optional(partition, frame):
                        window = self._window(partition, channel, frame)
                        window.group = group
                        windows.append(window)
                        group += 1
                        frame += last_open + 1
                        continue

                    # A dropped trigger lets the channel trigger again on the
                    # next frame, so each frame over threshold is one choice.
                    choices = [frame]
                    while (choices[-1] + 1 < self.frames and self.over(choices[-1] + 1, lane)
                           and self.optional(partition, choices[-1] + 1)):
                        choices.append(choices[-1] + 1)
                    if choices[-1] + 1 < self.frames and self.over(choices[-1] + 1, lane):
                        raise ValueError("lane %d: drop region ends inside a pulse" % lane)
                    quiet_end = choices[-1] + last_open
                    for later in range(choices[-1] + 1, min(quiet_end + 1, self.frames)):
                        if self.over(later, lane):
                            raise ValueError("lane %d: outcome of a drop at frame %d is not unique"
                                             % (lane, frame))
                    for alternative, trigger in enumerate(choices):
                        window = self._window(partition, channel, trigger)
                        window.group = group
                        window.alternative = alternative
                        window.group_size = len(choices)
                        window.optional = True
                        windows.append(window)
                    group += 1
                    frame = quiet_end + 1
        for frame in range(min(PRE_TRIGGER, self.frames)):
            for lane in range(LANES):
                if self.over(frame, lane):
                    raise ValueError("trigger in the first %d frames of a segment" % PRE_TRIGGER)
        self.windows = windows
        return windows

    # ------------------------------------------------------------------------
    # Fits and link order
    # ------------------------------------------------------------------------

    def fit_windows(self, image):
        if self.windows is None:
            self.form_windows()
        for window in self.windows:
            limit = self.change_limit[window.partition] if self.change_limit else None
            result = fit_window(window, image,
                                self.min_gradient[window.partition],
                                self.min_amplitude[window.partition], limit)
            window.records, window.limited, window.cycles = result
            if window.optional and not window.records:
                raise ValueError("window that may be dropped gives no record")

    def link_order(self):
        """Expected link records, in internal stamp order, then partition,
        channel and position."""
        entries = []
        for window in self.windows:
            for position, record in window.records:
                key = (window.stamp, window.partition, window.channel, position)
                entries.append((key, record, window))
        entries.sort(key=lambda entry: entry[0])
        order = {}
        for number, window in enumerate(sorted(self.windows,
                                               key=lambda w: (w.stamp, w.partition, w.channel))):
            order[id(window)] = number
        per_partition = [0] * PARTITIONS
        for window in sorted(self.windows, key=lambda w: (w.trigger, w.channel)):
            window.index = per_partition[window.partition]
            per_partition[window.partition] += 1
        result = []
        for number, (key, record, window) in enumerate(entries):
            first = number == 0 or entries[number - 1][2] is not window
            last = number == len(entries) - 1 or entries[number + 1][2] is not window
            result.append({
                "record": record,
                "window": order[id(window)],
                "group": window.group,
                "partition": window.partition,
                "alternative": window.alternative,
                "group_size": window.group_size,
                "optional": window.optional,
                "first": first,
                "last": last,
                "index": window.index,
                "cycles": window.cycles,
            })
        return result

    def summary(self):
        """Counter values of each partition from the windows that are certain."""
        rows = []
        for partition in range(PARTITIONS):
            certain = [w for w in self.windows if w.partition == partition and not w.optional]
            rows.append({
                "windows": len(certain),
                "records": sum(len(w.records) for w in certain),
                "limited": sum(1 for w in certain if w.limited),
                "cycles": max([w.cycles for w in certain] or [0]),
            })
        return rows


# ============================================================================
# Fit of one window
# ============================================================================

def fit_window(window, image, min_gradient, min_amplitude, change_limit=None):
    """Records of one window as (position, record) pairs, the iteration-limit
    flag and the model's cycle count.

    The record's frame field holds the relative stamp, which the bench moves
    to the internal frame number and the time-base offset at run time. A
    change limit of None leaves the engine's reset value.
    """
    if change_limit is None:
        result = fit.fit_window(window.samples, window.pedestal, image, min_gradient)
    else:
        result = fit.fit_window(window.samples, window.pedestal, image, min_gradient,
                                change_limit=change_limit)
    channel = CHANNELS * window.partition + window.channel
    records = fit.records(result, channel, window.stamp & 0xFFFFF, min_amplitude)
    pairs = [((record >> 26) & 0x7, record) for record in records]
    return pairs, bool(result["limit"]), int(result["cycles"])
