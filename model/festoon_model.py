# ==============================================================================
# festoon_model.py
# Bit-accurate reference model of the scan engine
# ==============================================================================

import math
from dataclasses import dataclass, field

BRANCHES = 64
TAPS = 8
DWELLS_PER_BAND = 8
POINTS = 512
CLEAN_RUN = 512
FILL_FRAMES = 8
CANDIDATE_WORDS = 32
POWER_MAX = (1 << 24) - 1
GAIN_UNITY = 0x4000

ADDRESS_CTRL = 0x010
ADDRESS_SCAN_CFG = 0x018
ADDRESS_GAIN = 0x200
ADDRESS_COEFFICIENT = 0x400
ADDRESS_LIST = 0x800
CTRL_CONTINUOUS = 1 << 2
CTRL_MEM_LOADED = 1 << 3


# ------------------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev6(index):
    return int(f"{index:06b}"[::-1], 2)


TWIDDLE = [
    (math.floor(32767 * math.cos(2 * math.pi * e / 64) + 0.5),
     math.floor(-32767 * math.sin(2 * math.pi * e / 64) + 0.5))
    for e in range(64)
]

RECIPROCAL = [0] + [(1 << 24) // count for count in range(1, 257)]


# ------------------------------------------------------------------------------
# Channelizer
# ------------------------------------------------------------------------------

class Channelizer:
    def __init__(self, coefficients):
        self.coefficients = [list(row) for row in coefficients]
        # History after a core reset is undefined in silicon. Zero is used here,
        # because a frame is valid only when all 512 samples it reads are clean
        # samples of the current dwell.
        self.rows = [[(0, 0)] * TAPS for _ in range(BRANCHES)]

    def push(self, branch, sample_i, sample_q):
        row = [(sample_i, sample_q)] + self.rows[branch][:-1]
        self.rows[branch] = row
        taps = self.coefficients[branch]
        acc_i = 0
        acc_q = 0
        for coefficient, (tap_i, tap_q) in zip(taps, row):
            acc_i += coefficient * tap_i
            acc_q += coefficient * tap_q
        return sat16((acc_i + 4096) >> 13), sat16((acc_q + 4096) >> 13)


# ------------------------------------------------------------------------------
# FFT, radix-2^2 decimation in frequency
# ------------------------------------------------------------------------------

def complex_multiply(value, twiddle):
    xr, xi = value
    wr, wi = twiddle
    return sat16((xr * wr - xi * wi) >> 15), sat16((xr * wi + xi * wr) >> 15)


def fft64(frame):
    """Return the 64 outputs in leaving order as (bin, re, im)."""
    values = [tuple(value) for value in frame]
    for stage in range(3):
        size = 64 >> (2 * stage)
        half = size // 2
        quarter = size // 4
        for base in range(0, 64, size):
            block = values[base:base + size]

            # BF2I
            for i in range(half):
                (ar, ai), (br, bi) = block[i], block[i + half]
                block[i] = ((ar + br) >> 1, (ai + bi) >> 1)
                block[i + half] = ((ar - br) >> 1, (ai - bi) >> 1)

            # BF2II
            for offset in (0, half):
                for i in range(quarter):
                    (ar, ai), (br, bi) = block[offset + i], block[offset + i + quarter]
                    if offset == half:
                        br, bi = bi, -br
                    block[offset + i] = ((ar + br) >> 1, (ai + bi) >> 1)
                    block[offset + i + quarter] = ((ar - br) >> 1, (ai - bi) >> 1)

            # Twiddle, applied to every element including e = 0 (W[0] = 32767)
            if stage < 2:
                for i in range(size):
                    q, t = divmod(i, quarter)
                    exponent = t * ((q >> 1) + 2 * (q & 1)) * (64 // size)
                    block[i] = complex_multiply(block[i], TWIDDLE[exponent])

            values[base:base + size] = block
    return [(bitrev6(m), re, im) for m, (re, im) in enumerate(values)]


# ------------------------------------------------------------------------------
# Power unit
# ------------------------------------------------------------------------------

def frame_power(re, im, gain_entry):
    raw = re * re + im * im
    return min((raw * gain_entry + (1 << 21)) >> 22, POWER_MAX)


# ------------------------------------------------------------------------------
# Raster map and sorter
# ------------------------------------------------------------------------------

class RasterMap:
    def __init__(self):
        self.sums = [0] * POINTS
        self.written = [False] * DWELLS_PER_BAND
        self.count = [0] * DWELLS_PER_BAND
        self.short = [False] * DWELLS_PER_BAND

    def accumulate(self, dwell, powers):
        base = dwell * 64
        if self.written[dwell]:
            for k, power in enumerate(powers):
                self.sums[base + k] += power
        else:
            self.sums[base:base + 64] = list(powers)
        self.written[dwell] = True
        self.count[dwell] += 1
        assert self.count[dwell] <= 256
        assert max(self.sums[base:base + 64]) < (1 << 32)


def mean_power(total, count):
    return (total * RECIPROCAL[count]) >> 24


def rank_map(raster_map, depth=CANDIDATE_WORDS):
    """Return up to depth entries (m, point, count - 1, short), strongest first."""
    entries = []
    for point in range(POINTS):
        dwell = point >> 6
        if not raster_map.written[dwell]:
            continue
        count = raster_map.count[dwell]
        m = mean_power(raster_map.sums[point], count)
        entries.append((m, point, count - 1, raster_map.short[dwell]))
    entries.sort(key=lambda entry: (-entry[0], entry[1]))
    return entries[:depth]


def candidate_word(sequence, group, entry):
    m, point, count_code, short = entry
    return ((sequence & 0xFFFF) << 48) | (group << 43) | (int(short) << 41) | (point << 32) \
        | (count_code << 24) | m


def empty_word(sequence, group):
    return ((sequence & 0xFFFF) << 48) | (group << 43) | (1 << 42)


def list_words(sequence, group, entries, length=CANDIDATE_WORDS):
    if not entries:
        return [empty_word(sequence, group)] + [0] * (length - 1)
    assert len(entries) >= length
    return [candidate_word(sequence, group, entry) for entry in entries[:length]]


# ------------------------------------------------------------------------------
# Channel list and scan settings
# ------------------------------------------------------------------------------

@dataclass
class ListEntry:
    lo_word: int
    band: int
    dwell: int
    gain_hint: int

    def word(self):
        return (self.gain_hint << 44) | (self.dwell << 36) | (self.band << 32) | self.lo_word

    def retune(self):
        return (self.band << 36) | (self.gain_hint << 32) | self.lo_word

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFFFFFF, (word >> 32) & 0xF, (word >> 36) & 0xFF, (word >> 44) & 0xF)


@dataclass
class ScanSettings:
    entries: list
    coefficients: list
    gain_table: list
    settle_frames: int = 0
    branch_offset: int = 0
    retune_holds: list = field(default_factory=list)
    # The candidate stream is either always ready, or held off from START until the
    # last sample of the stream has been sent and then always ready. Anything in
    # between depends on cycle timing that the model does not carry.
    stream_stalled: bool = False

    @property
    def groups(self):
        return (len(self.entries) + 7) // 8

    def setup_writes(self):
        writes = []
        for code, gain in enumerate(self.gain_table):
            writes.append((ADDRESS_GAIN + 4 * code, gain))
        for branch, taps in enumerate(self.coefficients):
            for word in range(4):
                low = taps[2 * word] & 0xFFFF
                high = taps[2 * word + 1] & 0xFFFF
                writes.append((ADDRESS_COEFFICIENT + 16 * branch + 4 * word, (high << 16) | low))
        for index, entry in enumerate(self.entries):
            value = entry.word()
            writes.append((ADDRESS_LIST + 8 * index, value & 0xFFFFFFFF))
            writes.append((ADDRESS_LIST + 8 * index + 4, value >> 32))
        scan_cfg = (len(self.entries) - 1) | (self.settle_frames << 8)
        writes.append((ADDRESS_SCAN_CFG, scan_cfg))
        writes.append((ADDRESS_CTRL, CTRL_MEM_LOADED))
        return writes

    @classmethod
    def from_setup_writes(cls, writes, branch_offset=0, retune_holds=(), stream_stalled=False):
        gain_table = [GAIN_UNITY] * 64
        coefficients = [[0] * TAPS for _ in range(BRANCHES)]
        list_words_seen = {}
        scan_cfg = None
        for address, data in writes:
            if ADDRESS_GAIN <= address < ADDRESS_GAIN + 256:
                gain_table[(address >> 2) & 0x3F] = data & 0xFFFF
            elif ADDRESS_COEFFICIENT <= address < ADDRESS_COEFFICIENT + 1024:
                branch = (address >> 4) & 0x3F
                word = (address >> 2) & 3
                coefficients[branch][2 * word] = to_signed(data, 16)
                coefficients[branch][2 * word + 1] = to_signed(data >> 16, 16)
            elif ADDRESS_LIST <= address < ADDRESS_LIST + 2048:
                index = (address >> 3) & 0xFF
                old = list_words_seen.get(index, 0)
                if address & 4:
                    list_words_seen[index] = (old & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
                else:
                    list_words_seen[index] = (old & ~0xFFFFFFFF) | data
            elif address == ADDRESS_SCAN_CFG:
                scan_cfg = data
            elif address == ADDRESS_CTRL:
                if data & CTRL_CONTINUOUS:
                    raise ValueError("continuous scans are not modelled")
            else:
                raise ValueError(f"unexpected setup address {address:#05x}")
        if scan_cfg is None:
            raise ValueError("setup has no SCAN_CFG write")
        length = (scan_cfg & 0xFF) + 1
        entries = [ListEntry.from_word(list_words_seen.get(index, 0)) for index in range(length)]
        return cls(entries, coefficients, gain_table, (scan_cfg >> 8) & 0xFF, branch_offset,
                   list(retune_holds), stream_stalled)


# ------------------------------------------------------------------------------
# Scan: scheduler, map claim and list pipeline
# ------------------------------------------------------------------------------

FREE, FILLING, FULL = "free", "filling", "full"


@dataclass
class Band:
    sequence: int
    group: int
    map_index: int
    dropped: bool
    raster_map: RasterMap = None


@dataclass
class DwellRecord:
    band_sequence: int
    dwell: int
    entry_index: int
    first_sample: int
    last_sample: int = -1
    valid_frames: int = 0
    frames_after_accept: int = 0
    short: bool = False


class Scan:
    def __init__(self, settings):
        self.settings = settings
        self.channelizer = Channelizer(settings.coefficients)
        self.frame = [(0, 0)] * BRANCHES
        self.sample_count = 0
        self.previous_gain = 0

        self.retunes = []
        self.dwells = []
        self.lists = []
        self.dropped = 0
        self.short = 0
        self.band_count = 0
        self.bands = []
        self.coincident_ends = 0

        self.map_state = [FREE, FREE]
        self.map_band = [None, None]
        # Map 1 counts as claimed last after reset, so the first band takes map 0
        self.last_claim = 1
        self.full_order = []
        self.sorter_list = None
        self.output_list = None

        self.busy = True
        self.group = 0
        self.dwell = 0
        self.band = None
        self._begin_dwell()

    # Dwell and band sequencing

    def _entry_index(self):
        return (8 * self.group + self.dwell) % len(self.settings.entries)

    def _begin_dwell(self):
        if self.dwell == 0:
            self._claim_map()
        index = self._entry_index()
        entry = self.settings.entries[index]
        holds = self.settings.retune_holds
        self.hold = holds[len(self.retunes)] if len(self.retunes) < len(holds) else 0
        self.retunes.append(entry.retune())
        self.current = DwellRecord(self.band.sequence, self.dwell, index, self.sample_count)
        self.dwells.append(self.current)
        self.dwell_samples = 0
        self.run = 0

    def _claim_map(self):
        self._advance_lists()
        target = 1 - self.last_claim
        sequence = self.band_count
        self.band_count += 1
        if self.map_state[target] != FREE:
            self.dropped += 1
            self.band = Band(sequence, self.group, target, True)
            self.bands.append(self.band)
            return
        self.last_claim = target
        self.band = Band(sequence, self.group, target, False, RasterMap())
        self.bands.append(self.band)
        self.map_state[target] = FILLING
        self.map_band[target] = self.band

    def _end_dwell(self):
        self.dwell += 1
        if self.dwell == DWELLS_PER_BAND:
            self.dwell = 0
            self.group += 1
            if self.group == self.settings.groups:
                self.busy = False
                return
        self._begin_dwell()

    # List pipeline. Claims are at least one band (4096 samples) apart, far longer
    # than a sort (512 cycles), so only the order of events matters here.

    def _advance_lists(self, release=False):
        draining = release or not self.settings.stream_stalled
        moved = True
        while moved:
            moved = False
            if self.output_list is not None and draining:
                self.lists.append(self.output_list)
                self.output_list = None
                moved = True
            if self.sorter_list is not None and self.output_list is None:
                self.output_list = self.sorter_list
                self.sorter_list = None
                moved = True
            if self.sorter_list is None and self.full_order:
                map_index = self.full_order.pop(0)
                band = self.map_band[map_index]
                self.sorter_list = (band.sequence, band.group, rank_map(band.raster_map))
                self.map_state[map_index] = FREE
                self.map_band[map_index] = None
                moved = True

    # Datapath for one frame

    def _write_frame(self, band, dwell, gain):
        spectrum = fft64(self.frame)
        gain_entry = self.settings.gain_table[gain]
        powers = [0] * 64
        for k, re, im in spectrum:
            powers[k] = frame_power(re, im, gain_entry)
        band.raster_map.accumulate(dwell, powers)

    # Sample input

    def position(self):
        """Dwell number and index within it of the next sample (None when not busy)."""
        if not self.busy:
            return None
        return len(self.dwells) - 1, self.dwell_samples

    def feed(self, sample_i, sample_q, gain, settle):
        index = self.sample_count
        self.sample_count += 1
        branch = (self.settings.branch_offset + index) % BRANCHES
        self.frame[branch] = self.channelizer.push(branch, sample_i, sample_q)

        if self.busy:
            # Pending means fewer than H samples of the dwell came before this one.
            # With H = 0 the first sample of a later dwell can still be pending in W,
            # but it is always branch 0, so it never decides a frame.
            pending = self.dwell_samples < self.hold
            if self.dwell_samples == 0:
                self.run = 0
            if settle:
                self.run = 0
            elif self.run == 0 or gain != self.previous_gain:
                self.run = 1
            else:
                self.run = min(self.run + 1, CLEAN_RUN)
            self.dwell_samples += 1

            if branch == BRANCHES - 1:
                self._frame_end(index, pending, gain)

        self.previous_gain = gain

    def _frame_end(self, index, pending, gain):
        record = self.current
        entry = self.settings.entries[record.entry_index]
        valid = self.run >= CLEAN_RUN and not pending
        if pending:
            self.run = 0
        else:
            record.frames_after_accept += 1
        if valid:
            record.valid_frames += 1

        limit = FILL_FRAMES + self.settings.settle_frames + 4 * (entry.dwell + 1)
        normal = record.valid_frames == entry.dwell + 1
        timed_out = record.frames_after_accept == limit
        # A dwell that reaches its valid-frame count on its limit frame ends normal
        if normal and timed_out:
            self.coincident_ends += 1
        short = timed_out and not normal

        band = self.band
        if valid and not band.dropped:
            self._write_frame(band, self.dwell, gain)
        if not (normal or short):
            return

        record.short = short
        record.last_sample = index
        if short:
            self.short = min(self.short + 1, 0xFFFF)
        if not band.dropped:
            # The short flag follows the last frame's tag whether or not that frame is valid
            band.raster_map.short[self.dwell] = short
            if self.dwell == DWELLS_PER_BAND - 1:
                self.map_state[band.map_index] = FULL
                self.full_order.append(band.map_index)
        self._end_dwell()

    def finish(self):
        """Release the candidate stream and drain every list."""
        self._advance_lists(release=True)
        return self


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def sample_word(sample_i, sample_q, gain, settle):
    return (int(settle) << 34) | (gain << 28) | ((sample_q & 0x3FFF) << 14) | (sample_i & 0x3FFF)


def sample_fields(word):
    return (to_signed(word, 14), to_signed(word >> 14, 14), (word >> 28) & 0x3F, (word >> 34) & 1)


def cand_words(scan):
    words = []
    for sequence, group, entries in scan.lists:
        words.extend(list_words(sequence, group, entries))
    return words


def meta_words(scan, setup_count, pattern_length, total_samples, settings):
    return [
        setup_count,
        pattern_length,
        total_samples,
        len(scan.lists),
        len(scan.retunes),
        len(scan.dwells),
        settings.branch_offset,
        scan.dropped,
        scan.short,
        scan.band_count,
        0,
        0,
    ]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def replay(folder, stream_stalled=False):
    """Run the model from a case folder and return the files it expects."""
    meta = read_hex(f"{folder}/meta.hex")
    setup = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(f"{folder}/setup.hex")]
    pattern = read_hex(f"{folder}/samples.hex")
    holds = read_hex(f"{folder}/rt_hold.hex")
    if meta[10]:
        raise ValueError("continuous scans are not modelled")
    settings = ScanSettings.from_setup_writes(setup, meta[6], holds, stream_stalled)
    scan = Scan(settings)
    for index in range(meta[2]):
        scan.feed(*sample_fields(pattern[index % len(pattern)]))
    scan.finish()
    return {
        "meta": meta_words(scan, len(setup), len(pattern), meta[2], settings),
        "cand": cand_words(scan),
        "rt": scan.retunes,
        "dwell_end": [record.last_sample for record in scan.dwells],
    }
