#!/usr/bin/env python3
# =============================================================================
# scp_model.py : bit-exact stream model of Enping-SCP
# =============================================================================

import math
import os
import sys

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

# Four taps, set here and never read from the RTL, so that the bench fails
# on an RTL with another tap count
INTERP_TAPS     = 4
TAPS_BEFORE     = (INTERP_TAPS - 1) // 2
TAPS_AFTER      = INTERP_TAPS - 1 - TAPS_BEFORE
CHANNELS        = 4
HILBERT_HALF    = 15
HILBERT_TAPS    = (20651, 6343, 3213, 1753, 922, 440, 192, 111)
CORDIC_STEPS    = 16
OVERLAP_SAMPLES = (64, 128, 256, 512)
PACKET_SYNC     = 0xA5C
CRC_POLY        = 0x07
CRC_INIT        = 0xFF
PERIOD_PS       = 7140
LASER_PS        = 20000
LASER_SETUP_PS  = 10000

REG_CTRL         = 0x00
REG_OVERLAP      = 0x01
REG_LAG          = 0x02
REG_STEP         = 0x03
REG_STEP_SLOPE   = 0x04
REG_POS_START    = 0x05
REG_STATUS_CLEAR = 0x06

REGISTER_RESET = {
    REG_CTRL:       0x0000000F,
    REG_OVERLAP:    0x00000002,
    REG_LAG:        0x000000C0,
    REG_STEP:       0x00010000,
    REG_STEP_SLOPE: 0x00000000,
    REG_POS_START:  0x00010000,
}

# Status word of the case files
STATUS_CRC_ERROR    = 1 << 0
STATUS_MARKER_ERROR = 1 << 1
STATUS_OVERFLOW_LSB = 2
STATUS_SWEEP_ACTIVE = 1 << 6
STATUS_SEGMENT_LSB  = 8
STATUS_SEGMENT_MASK = 0x3F << STATUS_SEGMENT_LSB
STATUS_ALL_MASK     = 0x3F7F

# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------


def asr(value, shift):
    return value >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def wrap_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed12(raw):
    return wrap_signed(raw, 12)


def overlap_length(code):
    return OVERLAP_SAMPLES[code & 3]


def hop_spacing(overlap):
    return max(384, 2 * overlap)


def lag_minimum(overlap):
    return overlap // 2 + 64


def gap_reciprocal(overlap):
    half_window = (overlap - 32) // 2
    return ((1 << 25) // half_window + 1) // 2


def load_distance(overlap):
    return overlap // 2 - 15


# -----------------------------------------------------------------------------
# Tables computed at elaboration
# -----------------------------------------------------------------------------


def lagrange_table(taps=INTERP_TAPS):
    before = (taps - 1) // 2
    offsets = [j - before for j in range(taps)]
    table = []
    for phase in range(64):
        row = []
        for k in range(taps):
            numerator = 1
            denominator = 1
            for j in range(taps):
                if j == k:
                    continue
                numerator *= phase - 64 * offsets[j]
                denominator *= 64 * (offsets[k] - offsets[j])
            magnitude = (abs(numerator) * 16384 + abs(denominator) // 2) // abs(denominator)
            negative = (numerator < 0) != (denominator < 0)
            row.append(-magnitude if negative else magnitude)
        table.append(row)
    return table


def sine_table():
    table = []
    for k in range(257):
        x = asr(k * 3373259426, 9)
        term = x
        total = x
        for j in range(1, 8):
            term = ((term * x) // (1 << 30)) * x // (1 << 30) // ((2 * j) * (2 * j + 1))
            total = total - term if j % 2 else total + term
        table.append(asr(total * 32767 + (1 << 29), 30))
    return table


def cordic_table():
    return [round((1 << 32) * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_STEPS)]


LAGRANGE = lagrange_table()
SINE     = sine_table()
ATAN     = cordic_table()

# -----------------------------------------------------------------------------
# Configuration packets
# -----------------------------------------------------------------------------


def crc8(value, bits, init=CRC_INIT):
    crc = init
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def packet_words(address, data, corrupt=False):
    crc = crc8((address << 32) | data, 40)
    if corrupt:
        crc ^= 0x01
    return [
        PACKET_SYNC,
        ((address & 0xFF) << 4) | (data >> 28),
        (data >> 16) & 0xFFF,
        (data >> 4) & 0xFFF,
        ((data & 0xF) << 8) | crc,
    ]


def decode_packet(words):
    address = words[0] >> 4
    data = ((words[0] & 0xF) << 28) | (words[1] << 16) | (words[2] << 4) | (words[3] >> 8)
    crc = words[3] & 0xFF
    return address, data, crc == crc8((address << 32) | data, 40)


# -----------------------------------------------------------------------------
# Signal processing
# -----------------------------------------------------------------------------


def interpolate(history, phase):
    weights = LAGRANGE[phase]
    total = sum(weights[k] * history[k] for k in range(INTERP_TAPS))
    return sat16(asr(total + 512, 10))


def hilbert(samples):
    """Complex samples of one sweep, zeros beyond both ends."""
    count = len(samples)
    real = np.asarray(samples, dtype=np.int64)
    padded = np.zeros(count + 2 * HILBERT_HALF, dtype=np.int64)
    padded[HILBERT_HALF:HILBERT_HALF + count] = real
    total = np.zeros(count, dtype=np.int64)
    for index, coefficient in enumerate(HILBERT_TAPS):
        k = 2 * index + 1
        earlier = padded[HILBERT_HALF - k:HILBERT_HALF - k + count]
        later = padded[HILBERT_HALF + k:HILBERT_HALF + k + count]
        total += coefficient * (earlier - later)
    imaginary = np.clip((total + 16384) >> 15, -32768, 32767)
    return real, imaginary


def cordic_phase(real, imaginary):
    shift = 0
    while not (-(1 << 22) <= asr(real, shift) < (1 << 22) and -(1 << 22) <= asr(imaginary, shift) < (1 << 22)):
        shift += 1
    x = asr(real, shift)
    y = asr(imaginary, shift)

    if x < 0:
        x, y, z = -x, -y, 1 << 31
    else:
        z = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + asr(y, i), y - asr(x, i), z + ATAN[i]
        else:
            x, y, z = x - asr(y, i), y + asr(x, i), z - ATAN[i]
        x = wrap_signed(x, 26)
        y = wrap_signed(y, 26)
        z = wrap_unsigned(z, 32)
    return z


def correlate(prev_real, prev_imag, new_real, new_imag):
    real = 0
    imaginary = 0
    for p_i, p_q, n_i, n_q in zip(prev_real, prev_imag, new_real, new_imag):
        real += p_i * n_i + p_q * n_q
        imaginary += p_i * n_q - p_q * n_i
    return wrap_signed(real, 42), wrap_signed(imaginary, 42)


def join_correction(overlap, sum_a, sum_b):
    phase_a = cordic_phase(*sum_a)
    phase_b = cordic_phase(*sum_b)
    difference = wrap_signed(phase_b - phase_a, 32)
    gap = wrap_signed(asr(difference * gap_reciprocal(overlap) + (1 << 23), 24), 32)
    offset = wrap_unsigned(phase_a + asr(gap * load_distance(overlap), 1), 32)
    return offset, gap


def sine_cosine(phase):
    angle = phase >> 22
    quadrant = angle >> 8
    remainder = angle & 0xFF
    if quadrant == 0:
        return SINE[remainder], SINE[256 - remainder]
    if quadrant == 1:
        return SINE[256 - remainder], -SINE[remainder]
    if quadrant == 2:
        return -SINE[remainder], -SINE[256 - remainder]
    return -SINE[256 - remainder], SINE[remainder]


def rotate(real, imaginary, phase):
    sine, cosine = sine_cosine(phase)
    out_i = sat16(asr(real * cosine + imaginary * sine + 16384, 15))
    out_q = sat16(asr(imaginary * cosine - real * sine + 16384, 15))
    return ((out_q & 0xFFFF) << 16) | (out_i & 0xFFFF)


# -----------------------------------------------------------------------------
# Sweep processing
# -----------------------------------------------------------------------------


class Sweep:
    def __init__(self, index, config, start_line):
        self.index = index
        self.overlap = overlap_length(config[REG_OVERLAP])
        self.enable = config[REG_CTRL] & 0xF
        self.lag = config[REG_LAG]
        self.step_start = config[REG_STEP]
        self.start_line = start_line
        self.end_line = None
        self.reference = []
        self.channel = [[] for _ in range(CHANNELS)]
        self.segment_starts = [0]
        self.positions = [[]]
        self.corrections = []
        self.interrupted = False


def sweep_corrections(sweep):
    """One correction per accepted hop, from the reference path."""
    overlap = sweep.overlap
    count = len(sweep.reference)
    real, imaginary = hilbert(sweep.reference)
    half = (overlap - 32) // 2
    corrections = []
    for start in sweep.segment_starts[1:]:
        sums = []
        for first, last in ((16, 16 + half), (16 + half, overlap - 16)):
            window = [m for m in range(first, last) if start + m < count]
            prev = [start - overlap + m for m in window]
            new = [start + m for m in window]
            sums.append(correlate([int(real[i]) for i in prev], [int(imaginary[i]) for i in prev],
                                  [int(real[i]) for i in new], [int(imaginary[i]) for i in new]))
        corrections.append(join_correction(overlap, sums[0], sums[1]))
    return corrections


def kept_mask(sweep):
    count = len(sweep.reference)
    half = sweep.overlap // 2
    bounds = [start for start in sweep.segment_starts if start < count]
    ends = bounds[1:] + [count]
    kept = []
    for segment, (start, end) in enumerate(zip(bounds, ends)):
        for r in range(start, end):
            drop_head = segment > 0 and r - start < half
            drop_tail = segment < len(bounds) - 1 and r >= end - half
            kept.append(not (drop_head or drop_tail))
    return kept, bounds


def channel_beats(sweep, channel, corrections):
    """Beats of one channel for one sweep as (tdata, tlast)."""
    kept, bounds = kept_mask(sweep)
    real, imaginary = hilbert(sweep.channel[channel])
    half = sweep.overlap // 2
    load_points = {start + half: segment for segment, start in enumerate(bounds) if segment > 0}
    phase = 0
    frequency = 0
    beats = []
    for r, keep in enumerate(kept):
        if not keep:
            continue
        if r in load_points:
            cor_phase, cor_freq = corrections[load_points[r] - 1]
            phase = wrap_unsigned(phase + cor_phase, 32)
            frequency = wrap_unsigned(frequency + cor_freq, 32)
        beats.append([rotate(int(real[r]), int(imaginary[r]), phase), 0])
        phase = wrap_unsigned(phase + frequency, 32)
    if beats:
        beats[-1][1] = 1
    return [tuple(beat) for beat in beats]


# -----------------------------------------------------------------------------
# Marker crossing
# -----------------------------------------------------------------------------


def core_edge_after(time_ps):
    """Index of the first clk_core edge strictly after time_ps."""
    if time_ps < PERIOD_PS // 2:
        return 0
    return (time_ps - PERIOD_PS // 2) // PERIOD_PS + 1


class Stimulus:
    def __init__(self):
        self.core = []
        self.laser = []
        self.k0 = 16
        self.j0 = 8
        self.laser_phase_ps = 1013
        self.period_ps = PERIOD_PS
        self.core_resets = []
        self.laser_resets = []
        self.checkpoints = []

    def laser_time(self, edge):
        return self.laser_phase_ps + LASER_PS * edge

    def core_time(self, edge):
        return self.period_ps // 2 + self.period_ps * edge


def laser_transfers(stimulus):
    """Toggle flips of marker_capture as (laser edge, events, segment)."""
    j0 = stimulus.j0
    reset_edges = set()
    release_edges = set()
    for assert_line, release_line in stimulus.laser_resets:
        reset_edges.update(range(j0 + assert_line, j0 + release_line + 2))
        release_edges.add(j0 + release_line + 2)

    transfers = []
    register = (0, 0, 0)
    register_valid = True
    load_only = False
    previous = (0, 0, 0)
    pending = set()
    pending_segment = 0
    last_flip = None
    for edge in range(j0, j0 + len(stimulus.laser) + 4):
        line = edge - j0
        sample = stimulus.laser[line] if line < len(stimulus.laser) else stimulus.laser[-1]
        if edge in reset_edges:
            register, register_valid, load_only = (0, 0, 0), False, False
            previous, pending, last_flip = (0, 0, 0), set(), None
            continue

        # edge detector
        if register_valid and load_only:
            previous = register
            load_only = False
        elif register_valid:
            if register[0] and not previous[0]:
                pending.add("start")
            if previous[0] and not register[0]:
                pending.add("end")
            if register[1] and not previous[1]:
                pending.add("hop")
                pending_segment = register[2]
            previous = register

        # toggle flip with the two-cycle hold
        if pending and (last_flip is None or edge - last_flip >= 2):
            transfers.append((edge, frozenset(pending), pending_segment))
            pending = set()
            last_flip = edge

        # input register
        if edge in release_edges:
            load_only = True
        register = sample
        register_valid = True
    return transfers


def core_windows(stimulus):
    """Core lines of the not-taken samples, event blanking and forced sweep ends."""
    k0 = stimulus.k0
    idle = set()
    blank = set()
    forced_end = set()
    core_reset_lines = {}
    for assert_line, release_line in stimulus.core_resets:
        idle.update(range(assert_line, release_line + 3))
        blank.update(range(assert_line, release_line + 6))
        core_reset_lines[assert_line] = release_line
    for assert_line, release_line in stimulus.laser_resets:
        assert_time = stimulus.laser_time(stimulus.j0 + assert_line) - LASER_SETUP_PS
        release_time = stimulus.laser_time(stimulus.j0 + release_line) - LASER_SETUP_PS
        first = core_edge_after(assert_time) - k0
        release = core_edge_after(release_time) - k0
        blank.update(range(first, release + 5))
        forced_end.add(first)
    return idle, blank, forced_end, core_reset_lines


def core_events(stimulus):
    """Marker transfers by the core line at whose capture edge they apply."""
    _, blank, _, _ = core_windows(stimulus)
    events = {}
    for edge, kinds, segment in laser_transfers(stimulus):
        toggle_time = stimulus.laser_time(edge)
        taken = core_edge_after(toggle_time) + 2
        line = taken - stimulus.k0
        if line in blank or line < 0:
            continue
        events[line] = (kinds, segment)
    return events


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------


class Result:
    def __init__(self):
        self.beats = [[] for _ in range(CHANNELS)]
        self.occupancy = [(0, 0, 0)] * CHANNELS
        self.overflow_windows = []
        self.sweeps = []
        self.final_status = 0
        self.checkpoint_status = []
        self.event_lines = {}
        self.line_segment = {}


class ScpModel:
    def __init__(self, stimulus, overflow=None):
        self.stimulus = stimulus
        self.overflow_lines, self.undefined = overflow if overflow else ({}, set())
        self.result = Result()
        self.sweep_count = 0
        self.reset_core()

    def reset_core(self):
        self.shadow = dict(REGISTER_RESET)
        self.active = dict(REGISTER_RESET)
        self.crc_error = 0
        self.marker_error = 0
        self.overflow = 0
        self.segment_index = 0
        self.history = [[0] * INTERP_TAPS for _ in range(CHANNELS + 1)]
        self.packet = None
        self.sweep = None

    def status(self):
        word = self.crc_error * STATUS_CRC_ERROR | self.marker_error * STATUS_MARKER_ERROR
        word |= self.overflow << STATUS_OVERFLOW_LSB
        if self.sweep is not None:
            word |= STATUS_SWEEP_ACTIVE
        word |= self.segment_index << STATUS_SEGMENT_LSB
        return word

    # commit and sweep state
    def start_sweep(self, line):
        config = dict(self.shadow)
        overlap = overlap_length(config[REG_OVERLAP])
        lag = config[REG_LAG] & 0x7FF
        config[REG_LAG] = min(1024, max(lag_minimum(overlap), lag))
        if config[REG_STEP] < 0x00010000:
            config[REG_STEP] = 0x00010000
        self.active = config
        self.packet = None
        self.sweep = Sweep(self.sweep_count, config, line)
        self.sweep_count += 1
        self.segment_index = 0
        self.step_acc = config[REG_STEP] << 16
        self.start_segment()

    def start_segment(self):
        self.sample_index = 0
        self.position = self.active[REG_POS_START]
        self.segment_strobes = 0

    def end_sweep(self, line, interrupted=False):
        sweep = self.sweep
        sweep.end_line = line
        sweep.interrupted = interrupted
        sweep.corrections = sweep_corrections(sweep)
        for channel in range(CHANNELS):
            if not (sweep.enable >> channel) & 1:
                continue
            if (channel, sweep.index) in self.undefined:
                self.result.beats[channel].append((0, 1, int(interrupted), sweep.index, 1))
                continue
            for tdata, tlast in channel_beats(sweep, channel, sweep.corrections):
                self.result.beats[channel].append((tdata, tlast, int(interrupted), sweep.index, 0))
        self.result.sweeps.append(sweep)
        self.sweep = None

    def hop(self, segment):
        sweep = self.sweep
        if sweep is None or self.segment_strobes < hop_spacing(sweep.overlap):
            self.marker_error = 1
            return
        sweep.segment_starts.append(len(sweep.reference))
        sweep.positions.append([])
        self.segment_index = segment
        self.start_segment()

    # one valid reference sample
    def take_sample(self, line, samples):
        for stream in range(CHANNELS + 1):
            self.history[stream] = self.history[stream][1:] + [signed12(samples[stream])]

        if self.sweep is None:
            self.decode(samples[0])
            return

        sweep = self.sweep
        self.result.line_segment[line] = (sweep.index, len(sweep.segment_starts) - 1, self.sample_index)
        if self.sample_index == (self.position >> 16) + TAPS_AFTER:
            phase = (self.position >> 10) & 0x3F
            sweep.positions[-1].append((self.position, line))
            sweep.reference.append(interpolate(self.history[0], phase))
            for channel in range(CHANNELS):
                sweep.channel[channel].append(interpolate(self.history[channel + 1], phase))
            step = wrap_unsigned(self.step_acc >> 16, 32)
            if step < 0x00010000:
                step = 0x00010000
            self.position = wrap_unsigned(self.position + step, 32)
            slope = wrap_signed(self.active[REG_STEP_SLOPE], 32)
            self.step_acc = wrap_unsigned(self.step_acc + slope, 48)
            self.segment_strobes += 1
        self.sample_index += 1

    def decode(self, word):
        if self.packet is None:
            if word == PACKET_SYNC:
                self.packet = []
            return
        self.packet.append(word)
        if len(self.packet) < 4:
            return
        address, data, good = decode_packet(self.packet)
        self.packet = None
        if not good:
            self.crc_error = 1
            return
        if address == REG_STATUS_CLEAR:
            if data & 1:
                self.crc_error = 0
            if data & 2:
                self.marker_error = 0
            self.overflow &= ~(data >> 2) & 0xF
        elif address in REGISTER_RESET:
            self.shadow[address] = data

    def run(self):
        stimulus = self.stimulus
        idle, _, forced_end, core_reset_lines = core_windows(stimulus)
        events = core_events(stimulus)
        self.result.event_lines = events
        checkpoints = {line: index for index, line in enumerate(stimulus.checkpoints)}
        self.result.checkpoint_status = [None] * len(stimulus.checkpoints)

        for line, word in enumerate(stimulus.core):
            if line in core_reset_lines:
                if self.sweep is not None:
                    self.end_sweep(line, interrupted=True)
                self.reset_core()

            if line in self.overflow_lines and line not in idle:
                self.overflow |= self.overflow_lines[line]

            if line not in idle:
                if line in forced_end and self.sweep is not None:
                    self.end_sweep(line)
                if line in events:
                    kinds, segment = events[line]
                    if "end" in kinds and self.sweep is not None:
                        self.end_sweep(line)
                    if "start" in kinds:
                        if self.sweep is not None:
                            self.end_sweep(line)
                        self.start_sweep(line)
                    if "hop" in kinds:
                        self.hop(segment)
                if word[0]:
                    self.take_sample(line, word[1:])

            if line in checkpoints:
                self.result.checkpoint_status[checkpoints[line]] = self.status() if line not in idle else 0

        if self.sweep is not None:
            self.end_sweep(len(stimulus.core), interrupted=True)
        self.result.final_status = self.status()
        return self.result


# -----------------------------------------------------------------------------
# Segment buffer occupancy
# -----------------------------------------------------------------------------
#
# The stream model has no cycle timing, but an overflow changes what a channel
# sends. The buffer is therefore estimated twice: a pessimistic bound in which
# every read needs tready, and an optimistic one in which dropped overlap
# samples leave without it and the output pipeline adds its slack. A case is
# only built where both bounds agree on which sweeps overflow.

OUTPUT_SLACK = 48
DRAIN_LINES  = 4000

TREADY_HIGH   = 0
TREADY_FIFTH  = 1
TREADY_DROPS  = 2
TREADY_RANDOM = 3
TREADY_HOLD   = 4
TREADY_PHASED = 5


def tready_level(tready, line, random_state):
    mode, first, second = tready
    if mode == TREADY_PHASED:
        mode = TREADY_FIFTH if line < first else TREADY_DROPS if line < second else TREADY_RANDOM
    if mode == TREADY_FIFTH:
        return line % 5 != 2
    if mode == TREADY_DROPS:
        return line % 7 != 6
    if mode == TREADY_RANDOM:
        return random_state & 3 != 0
    if mode == TREADY_HOLD:
        return not first <= line < first + second
    return True


def lfsr_step(state):
    bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
    return (state >> 1) | (bit << 15)


def buffer_estimate(stimulus, result, tready, optimistic):
    """Per channel: (maximum occupancy, last read line, overflowed sweeps, first overflow line)."""
    reset_lines = sorted(assert_line for assert_line, _ in stimulus.core_resets)
    capacity = 1024 + (OUTPUT_SLACK if optimistic else 0)
    estimates = []
    for channel in range(CHANNELS):
        sweeps = [sweep for sweep in result.sweeps if (sweep.enable >> channel) & 1]
        writes = {}
        for order, sweep in enumerate(sweeps):
            for positions in sweep.positions:
                for _, line in positions:
                    writes.setdefault(line, []).append(order)
        kept = [kept_mask(sweep)[0] for sweep in sweeps]
        written = [0] * len(sweeps)
        dropped = [0] * len(sweeps)
        total = [sum(len(positions) for positions in sweep.positions) for sweep in sweeps]
        overflowed = set()
        first_overflow = None
        reading, index = 0, 0
        occupancy, peak, last_read = 0, 0, 0
        state = 0xACE1
        for line in range(len(stimulus.core) + DRAIN_LINES):
            state = lfsr_step(state)
            if line in reset_lines:
                while reading < len(sweeps) and sweeps[reading].start_line < line:
                    reading += 1
                index, occupancy = 0, 0
            for order in writes.get(line, []):
                if order < reading:
                    continue
                if occupancy >= capacity:
                    dropped[order] += 1
                    overflowed.add(sweeps[order].index)
                    first_overflow = line if first_overflow is None else first_overflow
                    continue
                written[order] += 1
                occupancy += 1
            peak = max(peak, occupancy)

            if reading >= len(sweeps):
                continue
            sweep = sweeps[reading]
            ended = sweep.end_line is not None and sweep.end_line <= line
            available = written[reading]
            readable = index < available and (available >= index + sweep.lag or ended)
            if readable:
                free = optimistic and not kept[reading][min(index, len(kept[reading]) - 1)]
                if free or tready_level(tready, line, state):
                    index += 1
                    occupancy -= 1
                    last_read = line
            if ended and index >= total[reading] - dropped[reading]:
                reading, index = reading + 1, 0
        estimates.append((peak, last_read, overflowed, first_overflow))
    return estimates


def run_model(stimulus, tready=(0, 0, 0)):
    result = ScpModel(stimulus).run()
    low = buffer_estimate(stimulus, result, tready, optimistic=True)
    high = buffer_estimate(stimulus, result, tready, optimistic=False)
    occupancy = [(low[c][0], high[c][0], high[c][1]) for c in range(CHANNELS)]
    windows = [(low[c][3], high[c][3]) for c in range(CHANNELS)]
    if any(low[c][2] != high[c][2] for c in range(CHANNELS)):
        raise ValueError("the buffer estimates disagree on an overflow")
    if all(not high[c][2] for c in range(CHANNELS)):
        result.occupancy, result.overflow_windows = occupancy, windows
        return result

    overflow_lines = {}
    undefined = set()
    for channel in range(CHANNELS):
        if high[channel][2]:
            line = max(low[channel][3], high[channel][3])
            overflow_lines[line] = overflow_lines.get(line, 0) | 1 << channel
            undefined.update((channel, index) for index in high[channel][2])
    result = ScpModel(stimulus, (overflow_lines, undefined)).run()
    result.occupancy, result.overflow_windows = occupancy, windows
    return result


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

RESET_SLOTS      = 4
CHECKPOINT_SLOTS = 8
CORE_LINES_MAX   = 8192
LASER_LINES_MAX  = 4096
BEATS_MAX        = 8192

META_FIELDS = (
    ("core_lines", "laser_lines", "k0", "j0", "laser_phase_ps", "period_ps")
    + tuple(f"beats_ch{channel}" for channel in range(CHANNELS))
    + ("final_status", "final_status_mask", "tready_mode", "tready_param_a", "tready_param_b")
    + ("core_reset_count",)
    + tuple(f"core_reset{index}_{edge}" for index in range(RESET_SLOTS) for edge in ("assert", "release"))
    + ("laser_reset_count",)
    + tuple(f"laser_reset{index}_{edge}" for index in range(RESET_SLOTS) for edge in ("assert", "release"))
    + ("checkpoint_count",)
    + tuple(f"checkpoint{index}_{field}" for index in range(CHECKPOINT_SLOTS) for field in ("line", "status", "mask"))
)


def read_hex(path):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(folder):
    meta_values = read_hex(os.path.join(folder, "meta.hex"))
    if len(meta_values) != len(META_FIELDS):
        raise ValueError(f"{folder}: meta.hex has {len(meta_values)} words, not {len(META_FIELDS)}")
    meta = dict(zip(META_FIELDS, meta_values))
    stimulus = Stimulus()
    stimulus.k0 = meta["k0"]
    stimulus.j0 = meta["j0"]
    stimulus.laser_phase_ps = meta["laser_phase_ps"]
    stimulus.period_ps = meta["period_ps"]
    for word in read_hex(os.path.join(folder, "core.hex")):
        stimulus.core.append((word >> 60 & 1, word >> 48 & 0xFFF, word >> 36 & 0xFFF,
                              word >> 24 & 0xFFF, word >> 12 & 0xFFF, word & 0xFFF))
    for word in read_hex(os.path.join(folder, "laser.hex")):
        stimulus.laser.append((word >> 7 & 1, word >> 6 & 1, word & 0x3F))
    for index in range(meta["core_reset_count"]):
        stimulus.core_resets.append((meta[f"core_reset{index}_assert"], meta[f"core_reset{index}_release"]))
    for index in range(meta["laser_reset_count"]):
        stimulus.laser_resets.append((meta[f"laser_reset{index}_assert"], meta[f"laser_reset{index}_release"]))
    for index in range(meta["checkpoint_count"]):
        stimulus.checkpoints.append(meta[f"checkpoint{index}_line"])
    expected = []
    for channel in range(CHANNELS):
        expected.append(read_hex(os.path.join(folder, f"expect_ch{channel}.hex")))
    return stimulus, meta, expected


def expect_word(beat):
    tdata, tlast, prefix, undefined = beat[0], beat[1], beat[2], beat[4]
    return (undefined << 34) | (prefix << 33) | (tlast << 32) | tdata


def check_case(folder):
    """Runs the model on a case folder and compares with its expected files."""
    stimulus, meta, expected = read_case(folder)
    result = run_model(stimulus, (meta["tready_mode"], meta["tready_param_a"], meta["tready_param_b"]))
    problems = []
    if len(stimulus.core) != meta["core_lines"] or len(stimulus.laser) != meta["laser_lines"]:
        problems.append("line counts differ from meta.hex")
    for channel in range(CHANNELS):
        model_words = [expect_word(beat) for beat in result.beats[channel]]
        if len(expected[channel]) != meta[f"beats_ch{channel}"]:
            problems.append(f"channel {channel}: file length differs from meta.hex")
        if model_words != expected[channel]:
            problems.append(f"channel {channel}: model gives {len(model_words)} beats, file has {len(expected[channel])}")
    mask = meta["final_status_mask"]
    if (result.final_status ^ meta["final_status"]) & mask:
        problems.append(f"final status {result.final_status:#06x}, file has {meta['final_status']:#06x}")
    for index, status in enumerate(result.checkpoint_status):
        want = meta[f"checkpoint{index}_status"]
        if (status ^ want) & meta[f"checkpoint{index}_mask"]:
            problems.append(f"checkpoint {index}: status {status:#06x}, file has {want:#06x}")
    return problems


def main(arguments):
    if not arguments:
        print("usage: scp_model.py CASE_FOLDER ...")
        return 2
    failed = 0
    for folder in arguments:
        if not os.path.isfile(os.path.join(folder, "meta.hex")):
            print(f"FAIL {folder}: no meta.hex")
            failed += 1
            continue
        problems = check_case(folder)
        print(("FAIL " if problems else "PASS ") + folder)
        for problem in problems:
            print("  " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
