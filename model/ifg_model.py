import argparse
import collections
import sys

CHANNELS = 64
CHIRP_BINS = 2048
SUB_BAND_BINS = 64
SUB_BANDS_PER_CHIRP = CHIRP_BINS // SUB_BAND_BINS
BEATS_PER_CHIRP = 128
LANES = 16
HISTORY_SLOTS = 4
WIDE_LIMIT = 1024
FALLBACK_MASK_LIMIT = 1024
WINDOW_REACH = 8

# STIMULUS LINE KINDS
KIND_END = 0x00
KIND_BEAT = 0x01
KIND_WRITE = 0x02
KIND_READ = 0x03
KIND_WAIT = 0x04
KIND_CORE_RESET = 0x05
KIND_REGISTER_RESET = 0x06
KIND_JOINT_RESET = 0x07
KIND_MARK = 0x08

# REGISTER MAP
INFO = 0x00
DET_THRESHOLD = 0x04
PEAK_THRESHOLD = 0x08
FLOOR_SHIFT = 0x0C
WINDOW = 0x10
GUARD = 0x14
DOPPLER_WINDOW = 0x18
IRQ_ENABLE = 0x1C
STATUS = 0x20
PIXEL_COUNT = 0x24
DROP_COUNT = 0x28
FALLBACK_COUNT = 0x2C
DETECTION_COUNT = 0x30

# Read-write registers: reset value and field mask.
READ_WRITE_REGISTERS = {
    DET_THRESHOLD: (0x0300, 0xFFFF),
    PEAK_THRESHOLD: (0x0800, 0xFFFF),
    FLOOR_SHIFT: (3, 0x7),
    WINDOW: (9, 0x1F),
    GUARD: (16, 0xFF),
    DOPPLER_WINDOW: (128, 0x7FF),
    IRQ_ENABLE: (0, 0x3),
}
CONFIG_REGISTERS = (DET_THRESHOLD, PEAK_THRESHOLD, FLOOR_SHIFT, WINDOW, GUARD, DOPPLER_WINDOW)

STATUS_FRAME_ERROR = 0x1
STATUS_FALLBACK = 0x2


Track = collections.namedtuple("Track", "lo hi drift confidence")
CLEARED_TRACK = Track(0, 0, 0, 0)

HistoryEntry = collections.namedtuple("HistoryEntry", "valid up down magnitude")
INVALID_ENTRY = HistoryEntry(False, 0, 0, 0)

ChirpDetection = collections.namedtuple(
    "ChirpDetection", "hot counts plateaus widest wide learning flags measurement")

Peak = collections.namedtuple("Peak", "bin value")
Pair = collections.namedtuple("Pair", "up down magnitude")

StimulusLine = collections.namedtuple(
    "StimulusLine", "kind tlast tuser bins wstrb address data length")

PixelRecord = collections.namedtuple(
    "PixelRecord", "index channel seeding chirps fallback pairs words")
ChirpRecord = collections.namedtuple(
    "ChirpRecord", "widest wide learning flagged track masked_count peaks")

ModelResult = collections.namedtuple("ModelResult", "words reads pixels")


def clamp(value, low, high):
    return max(low, min(high, value))


# STIMULUS FORMAT

def parse_line(line):
    if isinstance(line, StimulusLine):
        return line
    if isinstance(line, str):
        text = line.strip()
        if not text or text.startswith("//"):
            return None
        word = int(text, 16)
    else:
        word = int(line)
    kind = (word >> 264) & 0xFF
    tdata = word & ((1 << 256) - 1)
    bins = tuple((tdata >> (16 * lane)) & 0xFFFF for lane in range(LANES))
    return StimulusLine(
        kind=kind,
        tlast=(word >> 263) & 1,
        tuser=(word >> 256) & 0x7F,
        bins=bins,
        wstrb=(word >> 40) & 0xF,
        address=(word >> 32) & 0xFF,
        data=word & 0xFFFFFFFF,
        length=word & 0xFFFF)


def format_line(word):
    return "%068X" % word


# NOISE FLOOR

def sub_band_means(bins):
    return [sum(bins[SUB_BAND_BINS * s:SUB_BAND_BINS * (s + 1)]) >> 6
            for s in range(SUB_BANDS_PER_CHIRP)]


def noise_floor_update(floors, means, flags, shift, seeding):
    if seeding:
        return list(means)
    updated = []
    for floor, mean, flagged in zip(floors, means, flags):
        if flagged:
            updated.append(floor)
        else:
            updated.append(clamp(floor + ((mean - floor) >> shift), 0, 0xFFFF))
    return updated


# FOREIGN-CHIRP DETECTOR

def hot_bins(bins, floors, det_threshold, seeding):
    if seeding:
        return [False] * CHIRP_BINS
    limits = [min(floor + det_threshold, 0xFFFF) for floor in floors]
    return [bins[b] > limits[b // SUB_BAND_BINS] for b in range(CHIRP_BINS)]


def window_counts(hot):
    prefix = [0]
    for is_hot in hot:
        prefix.append(prefix[-1] + int(is_hot))
    counts = []
    for b in range(CHIRP_BINS):
        low = max(b - WINDOW_REACH, 0)
        high = min(b + WINDOW_REACH, CHIRP_BINS - 1)
        counts.append(prefix[high + 1] - prefix[low])
    return counts


def find_plateaus(counts, window):
    plateaus = []
    start = None
    for b in range(CHIRP_BINS):
        inside = counts[b] >= window
        if inside and start is None:
            start = b
        if not inside and start is not None:
            plateaus.append((start, b - 1))
            start = None
    if start is not None:
        plateaus.append((start, CHIRP_BINS - 1))
    return plateaus


def widest_plateau(plateaus):
    widest = None
    for start, end in plateaus:
        if widest is None or end - start > widest[1] - widest[0]:
            widest = (start, end)
    return widest


def foreign_chirp_detector(bins, floors, config, seeding, learning):
    hot = hot_bins(bins, floors, config[DET_THRESHOLD], seeding)
    counts = window_counts(hot)
    plateaus = find_plateaus(counts, config[WINDOW])
    widest = widest_plateau(plateaus)
    wide = widest is not None and widest[1] - widest[0] + 1 > WIDE_LIMIT

    # learning bit
    if wide:
        learning = 1
    elif widest is None:
        learning = 0

    # sub-band flags
    flags = [False] * SUB_BANDS_PER_CHIRP
    if not learning:
        for start, end in plateaus:
            for s in range(start // SUB_BAND_BINS, end // SUB_BAND_BINS + 1):
                flags[s] = True

    measurement = widest if widest is not None and not learning else None
    return ChirpDetection(hot, counts, plateaus, widest, wide, learning, flags, measurement)


# TRACKS

def track_update(track, measurement):
    lo, hi, drift, confidence = track
    if measurement is not None:
        start, end = measurement
        if confidence == 0:
            return Track(start, end, 0, 1)
        predicted_lo = lo + drift
        predicted_hi = hi + drift
        residual_lo = start - predicted_lo
        residual_hi = end - predicted_hi
        return Track(
            clamp(predicted_lo + (residual_lo >> 1), 0, CHIRP_BINS - 1),
            clamp(predicted_hi + (residual_hi >> 1), 0, CHIRP_BINS - 1),
            clamp(drift + ((residual_lo + residual_hi) >> 3), -128, 127),
            min(confidence + 1, 3))
    if confidence == 0:
        return track
    return Track(
        clamp(lo + drift, 0, CHIRP_BINS - 1),
        clamp(hi + drift, 0, CHIRP_BINS - 1),
        drift,
        confidence - 1)


# MASK BANDS

def mask_bands(track, widest, guard):
    bands = []
    if track.confidence > 0:
        bands.append((track.lo, track.hi))
    if widest is not None:
        bands.append(widest)
    return [(clamp(low - guard, 0, CHIRP_BINS - 1), clamp(high + guard, 0, CHIRP_BINS - 1))
            for low, high in bands]


def masked_bins(bands):
    masked = [False] * CHIRP_BINS
    for low, high in bands:
        for b in range(low, high + 1):
            masked[b] = True
    return masked


# PEAKS AND RANKING

def find_peaks(bins, masked, peak_threshold):
    peaks = []
    for b in range(CHIRP_BINS):
        value = bins[b]
        if masked[b] or value <= peak_threshold:
            continue
        above_lower = b == 0 or value > bins[b - 1]
        not_below_upper = b == CHIRP_BINS - 1 or value >= bins[b + 1]
        if above_lower and not_below_upper:
            peaks.append(Peak(b, value))
    return peaks


def rank_peaks(peaks, kept):
    return sorted(peaks, key=lambda peak: (-peak.value, peak.bin))[:kept]


# PAIRING

def pair_peaks(up_peaks, down_peaks, doppler_window):
    used = set()
    pairs = []
    for up in up_peaks:
        best = None
        for index, down in enumerate(down_peaks):
            if index in used or abs(down.bin - up.bin) > doppler_window:
                continue
            distance = abs(down.value - up.value)
            if best is None or distance < best[1]:
                best = (index, distance)
        if best is None:
            continue
        used.add(best[0])
        down = down_peaks[best[0]]
        pairs.append(Pair(up.bin, down.bin, (up.value + down.value) >> 1))
    return pairs


# HISTORY AND FALLBACK

def history_entry(pair):
    return HistoryEntry(True, pair.up, pair.down, pair.magnitude >> 7)


def median_of_three(values):
    return sorted(values)[1]


def history_median(own, lower, upper):
    entries = [own, lower, upper]
    valid = [entry for entry in entries if entry.valid]
    if not valid:
        return INVALID_ENTRY
    entries = [entry if entry.valid else valid[0] for entry in entries]
    return HistoryEntry(
        True,
        median_of_three([entry.up for entry in entries]),
        median_of_three([entry.down for entry in entries]),
        median_of_three([entry.magnitude for entry in entries]))


# DETECTION WORD

def detection_word(channel, up=0, down=0, magnitude=0, fallback=False, empty=False, last=False):
    velocity = (down - up) & 0xFFF
    return ((magnitude & 0xFFFF)
            | velocity << 16
            | ((up + down) & 0xFFF) << 28
            | (channel & 0x3F) << 40
            | int(fallback) << 46
            | int(empty) << 47
            | int(last) << 48)


def decode_word(word):
    velocity = (word >> 16) & 0xFFF
    if velocity & 0x800:
        velocity -= 0x1000
    return {
        "magnitude": word & 0xFFFF,
        "velocity": velocity,
        "range": (word >> 28) & 0xFFF,
        "channel": (word >> 40) & 0x3F,
        "fallback": (word >> 46) & 1,
        "empty": (word >> 47) & 1,
        "last": (word >> 48) & 1,
    }


def mark_last(words):
    words[-1] |= 1 << 48
    return words


class IfgModel:

    def __init__(self, peaks=6):
        self.peaks = peaks
        self.floors = [[0] * (2 * SUB_BANDS_PER_CHIRP) for _ in range(CHANNELS)]
        self.registers = {address: reset for address, (reset, _) in READ_WRITE_REGISTERS.items()}
        self.core_reset()
        self.words = []
        self.reads = []
        self.pixels = []

    # RESETS

    def core_reset(self):
        self.seeded = [False] * CHANNELS
        self.tracks = [[CLEARED_TRACK, CLEARED_TRACK] for _ in range(CHANNELS)]
        self.learning = [[0, 0] for _ in range(CHANNELS)]
        self.history = [[INVALID_ENTRY] * HISTORY_SLOTS for _ in range(CHANNELS)]
        self.pixel_count = 0
        self.drop_count = 0
        self.fallback_count = 0
        self.detection_count = 0
        self.status = 0
        self.pixel_beats = []
        self.pixel_channel = None
        self.pixel_config = None
        self.discarding = False

    def register_file_reset(self):
        for address, (reset, _) in READ_WRITE_REGISTERS.items():
            self.registers[address] = reset

    # REGISTER MAP

    def register_write(self, address, data, wstrb):
        byte_mask = 0
        for byte in range(4):
            if wstrb >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        if address in READ_WRITE_REGISTERS:
            field_mask = READ_WRITE_REGISTERS[address][1]
            old = self.registers[address]
            self.registers[address] = ((old & ~byte_mask) | (data & byte_mask)) & field_mask
        elif address == STATUS:
            self.status &= ~(data & byte_mask & (STATUS_FRAME_ERROR | STATUS_FALLBACK))

    def register_read(self, address):
        if address == INFO:
            return self.peaks & 0xF
        if address in READ_WRITE_REGISTERS:
            return self.registers[address]
        # Reads wait for an idle block, so the sweep busy bit reads 0.
        if address == STATUS:
            return self.status
        counters = {
            PIXEL_COUNT: self.pixel_count,
            DROP_COUNT: self.drop_count,
            FALLBACK_COUNT: self.fallback_count,
            DETECTION_COUNT: self.detection_count,
        }
        return counters.get(address, 0) & 0xFFFFFFFF

    # PIXEL FRAMING

    def pixel_framing(self, tlast, tuser, bins):
        channel = tuser & 0x3F
        direction = tuser >> 6 & 1
        if self.discarding:
            if tlast and direction:
                self.discarding = False
            return

        beat = len(self.pixel_beats)
        if beat == 0:
            self.pixel_channel = channel
            self.pixel_config = {address: self.registers[address] for address in CONFIG_REGISTERS}
        well_formed = (channel == self.pixel_channel
                       and direction == int(beat >= BEATS_PER_CHIRP)
                       and tlast == int(beat in (BEATS_PER_CHIRP - 1, 2 * BEATS_PER_CHIRP - 1)))
        if not well_formed:
            self.drop_count += 1
            self.status |= STATUS_FRAME_ERROR
            self.pixel_beats = []
            self.discarding = not (tlast and direction)
            return

        self.pixel_beats.append(bins)
        if beat == 2 * BEATS_PER_CHIRP - 1:
            spectrum = [value for lanes in self.pixel_beats for value in lanes]
            self.pixel_beats = []
            self.finish_pixel(self.pixel_channel, spectrum[:CHIRP_BINS], spectrum[CHIRP_BINS:],
                              self.pixel_config)

    # FINISHED PIXEL

    def finish_pixel(self, channel, up_bins, down_bins, config):
        seeding = not self.seeded[channel]
        chirp_records = []
        kept_peaks = []
        masked_counts = []
        new_floors = []

        for chirp, bins in enumerate((up_bins, down_bins)):
            floors = self.floors[channel][SUB_BANDS_PER_CHIRP * chirp:SUB_BANDS_PER_CHIRP * (chirp + 1)]
            detection = foreign_chirp_detector(bins, floors, config, seeding,
                                               self.learning[channel][chirp])
            self.learning[channel][chirp] = detection.learning
            new_floors += noise_floor_update(floors, sub_band_means(bins), detection.flags,
                                             config[FLOOR_SHIFT], seeding)

            track = track_update(self.tracks[channel][chirp], detection.measurement)
            self.tracks[channel][chirp] = track

            masked = masked_bins(mask_bands(track, detection.widest, config[GUARD]))
            masked_counts.append(sum(masked))
            peaks = rank_peaks(find_peaks(bins, masked, config[PEAK_THRESHOLD]), self.peaks)
            kept_peaks.append(peaks)
            chirp_records.append(ChirpRecord(detection.widest, detection.wide, detection.learning,
                                             sum(detection.flags), track, masked_counts[-1], peaks))

        self.floors[channel] = new_floors
        self.seeded[channel] = True

        pairs = pair_peaks(kept_peaks[0], kept_peaks[1], config[DOPPLER_WINDOW])
        fallback = max(masked_counts) > FALLBACK_MASK_LIMIT or not pairs
        if fallback:
            words = self.fallback_pixel(channel)
        else:
            words = self.normal_pixel(channel, pairs)

        self.pixel_count += 1
        self.detection_count += len(words)
        if fallback:
            self.fallback_count += 1
            self.status |= STATUS_FALLBACK
        self.words += words
        self.pixels.append(PixelRecord(len(self.pixels), channel, seeding, chirp_records,
                                       fallback, pairs, words))

    def normal_pixel(self, channel, pairs):
        entries = [history_entry(pair) for pair in pairs[:HISTORY_SLOTS]]
        self.history[channel] = entries + [INVALID_ENTRY] * (HISTORY_SLOTS - len(entries))
        words = [detection_word(channel, pair.up, pair.down, pair.magnitude) for pair in pairs]
        return mark_last(words)

    def fallback_pixel(self, channel):
        def slots_of(neighbour):
            if 0 <= neighbour < CHANNELS:
                return self.history[neighbour]
            return [INVALID_ENTRY] * HISTORY_SLOTS

        own, lower, upper = slots_of(channel), slots_of(channel - 1), slots_of(channel + 1)
        results = [history_median(own[i], lower[i], upper[i]) for i in range(HISTORY_SLOTS)]
        self.history[channel] = results

        words = [detection_word(channel, entry.up, entry.down, entry.magnitude << 7, fallback=True)
                 for entry in results if entry.valid]
        if not words:
            words = [detection_word(channel, fallback=True, empty=True)]
        return mark_last(words)

    # STIMULUS

    def apply(self, line):
        if line.kind == KIND_BEAT:
            self.pixel_framing(line.tlast, line.tuser, line.bins)
        elif line.kind == KIND_WRITE:
            self.register_write(line.address, line.data, line.wstrb)
        elif line.kind == KIND_READ:
            self.reads.append((line.address, self.register_read(line.address)))
        elif line.kind == KIND_CORE_RESET:
            self.core_reset()
        elif line.kind == KIND_REGISTER_RESET:
            self.register_file_reset()
        elif line.kind == KIND_JOINT_RESET:
            self.core_reset()
            self.register_file_reset()
        return line.kind != KIND_END


def run(stimulus, peaks=6):
    model = IfgModel(peaks)
    for item in stimulus:
        line = parse_line(item)
        if line is not None and not model.apply(line):
            break
    return ModelResult(model.words, model.reads, model.pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("--peaks", type=int, default=4)
    arguments = parser.parse_args()
    with open(arguments.stimulus) as handle:
        result = run(handle, arguments.peaks)
    for word in result.words:
        print("%016X" % word)
    print("FFFFFFFFFFFFFFFF")
    for address, value in result.reads:
        print("// read 0x%02X = 0x%08X" % (address, value), file=sys.stderr)


if __name__ == "__main__":
    main()
