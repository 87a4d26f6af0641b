#!/usr/bin/env python3
"""freesia-ralt reference model, bit-exact from the FIFO's read side on."""

import bisect
import math

import numpy as np

PERIOD = 4092
CHIPS = 1023
HALF_CHIPS = 2046
BINS = 1024
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
NOMINAL_RATE = 1 << 23
RATE_CLAMP = (1 << 23) // 11
POWER_MAX = (1 << 32) - 1

# LOOP gains after reset
RESET_KP_SHIFT = 19
RESET_KI_SHIFT = 21

# Latencies the specification bounds but does not fix. The model picks one
# value inside each bound, and the case generator keeps every check away from
# the cycles where the choice shows.
SWAP_LATENCY = 128
DETECT_LATENCY = 2048
FREEZE_SWAP_LATENCY = 4
WINDOW_SETTLE = 2

# Bounds from the specification: a swap within 128 cycles of the sweep's last
# boundary, the detector done within 3,000 cycles of the swap
SWAP_LIMIT = 128
DETECT_LIMIT = 3000

# The sequencer plans each boundary in frame 4,074, 18 cycles ahead, on the
# registers of that cycle. A register trace here changes in the cycle in which
# the core takes the write, one cycle before the register shows it, so the
# plan reads the traces one cycle earlier still.
PLAN_LEAD = 18

# START reaches the plan of a boundary at least this many cycles after the core
# takes it
START_LEAD = 20

# The loop takes the LOOP shifts of the cycle this far after the late dump, in
# the model's write timing
LOOP_LEAD = 5

# A CAPTURE_RESTART pulse holds the capture domain for this many clk cycles
RESTART_HOLD = 8

# A write to IRQ_STATUS holds alt_irq low for this many cycles
IRQ_HOLD = 8

# SPI frames as the bench plays them: a frame starts 1 ns after the clk edge
# that opens its cycle, and rising edge 40 (write) or 8 (read) follows at
# 50 ns a bit. The core takes the request this many cycles after the frame's
# first cycle, and a write's cycle in the model is that cycle.
WRITE_LATENCY = 274
READ_LATENCY = 54

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_IRQ_STATUS = 0x03
REG_IRQ_ENABLE = 0x04
REG_SWEEP = 0x05
REG_PROCESS = 0x06
REG_DETECT = 0x07
REG_LOOP = 0x08
REG_GAIN_CTRL = 0x09
REG_MAG_LOW = 0x0A
REG_MAG_HIGH = 0x0B
REG_GAIN_RATIO = 0x0C
REG_DET_RESULT = 0x10
REG_DET_FLOOR = 0x11
REG_DET_THRESHOLD = 0x12
REG_DET_PEAK = 0x13
REG_ALTITUDE = 0x14
REG_NCO_RATE = 0x15
REG_LOCK_SUM = 0x16
REG_LOCK_STATUS = 0x17
REG_FIFO_SLIPS = 0x18
REG_LOCK_THRESHOLD = 0x19
REG_PROFILE_ADDR = 0x1C
REG_PROFILE_DATA = 0x1D
REG_PROFILE_RANGE = 0x1E

REGISTER_NAMES = {
    REG_ID: "ID", REG_CTRL: "CTRL", REG_STATUS: "STATUS", REG_IRQ_STATUS: "IRQ_STATUS",
    REG_IRQ_ENABLE: "IRQ_ENABLE", REG_SWEEP: "SWEEP", REG_PROCESS: "PROCESS",
    REG_DETECT: "DETECT", REG_LOOP: "LOOP", REG_GAIN_CTRL: "GAIN_CTRL",
    REG_MAG_LOW: "MAG_LOW", REG_MAG_HIGH: "MAG_HIGH", REG_GAIN_RATIO: "GAIN_RATIO",
    REG_DET_RESULT: "DET_RESULT", REG_DET_FLOOR: "DET_FLOOR",
    REG_DET_THRESHOLD: "DET_THRESHOLD", REG_DET_PEAK: "DET_PEAK",
    REG_ALTITUDE: "ALTITUDE", REG_NCO_RATE: "NCO_RATE", REG_LOCK_SUM: "LOCK_SUM",
    REG_LOCK_STATUS: "LOCK_STATUS", REG_FIFO_SLIPS: "FIFO_SLIPS",
    REG_LOCK_THRESHOLD: "LOCK_THRESHOLD", REG_PROFILE_ADDR: "PROFILE_ADDR",
    REG_PROFILE_DATA: "PROFILE_DATA", REG_PROFILE_RANGE: "PROFILE_RANGE",
}

IRQ_SWEEP_DONE = 0
IRQ_DETECT_DONE = 1
IRQ_TRACK_ENTERED = 2
IRQ_ALT_UPDATE = 3
IRQ_LOCK_LOST = 4
IRQ_FIFO_SLIP = 5
IRQ_OVERRANGE = 6
IRQ_BITS = 0x7F

CTRL_CAPTURE_RESTART = 0x40

MODE_IDLE = 0
MODE_SEARCH = 1
MODE_TRACK = 2
MODE_WAIT = 3


def transmit_code():
    state = 0x3FF
    chips = []
    for _ in range(CHIPS):
        chips.append(state & 1)
        feedback = ((state >> 3) ^ state) & 1
        state = (state >> 1) | (feedback << 9)
    return np.array(chips, dtype=np.int8)


CODE = transmit_code()


def code_out_chip(cycle):
    """Chip on code_out in core cycle `cycle` (array or int, cycle >= 1)."""
    return CODE[((np.asarray(cycle) - 1) % PERIOD) // 4]


# Replica dither LFSR, x^17 + x^14 + 1 from all ones at cycle 0
DITHER_BITS = 17
DITHER_TAP = 14
DITHER_COMPARE_BITS = 12
_dither_cache = np.zeros(0, dtype=np.int64)


def dither_low(count):
    """dither[11:0] in core cycles 0 to count - 1."""
    global _dither_cache
    if len(_dither_cache) >= count:
        return _dither_cache[:count]

    # bits[j] is the bit that enters dither[0] at step j - (DITHER_BITS - 1),
    # so the first DITHER_BITS bits are the reset state. The recurrence
    # bits[j] = bits[j - DITHER_BITS] ^ bits[j - DITHER_TAP] holds for every
    # power-of-two stretch of both lags too, which lets numpy fill blocks of
    # up to DITHER_TAP * 2^k bits at once.
    total = count + DITHER_BITS
    bits = np.ones(total, dtype=np.uint8)
    length = DITHER_BITS
    power = 0
    while length < total:
        while DITHER_BITS << (power + 1) <= length:
            power += 1
        far = DITHER_BITS << power
        near = DITHER_TAP << power
        block = min(near, total - length)
        bits[length:length + block] = (bits[length - far:length - far + block]
                                       ^ bits[length - near:length - near + block])
        length += block

    low = np.zeros(count, dtype=np.int64)
    for bit in range(DITHER_COMPARE_BITS):
        start = DITHER_BITS - 1 - bit
        low |= bits[start:start + count].astype(np.int64) << bit
    _dither_cache = low
    return low


def gray(value):
    return value ^ (value >> 1)


def ungray(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


class Trace:
    """A register field as a list of (first cycle, value) steps."""

    def __init__(self, value):
        self.cycles = [-(1 << 40)]
        self.values = [value]

    def set(self, cycle, value):
        if value == self.values[-1]:
            return
        if cycle < self.cycles[-1]:
            raise ValueError("trace written out of order")
        if cycle == self.cycles[-1]:
            self.values[-1] = value
            if len(self.values) > 1 and self.values[-2] == value:
                self.cycles.pop()
                self.values.pop()
            return
        self.cycles.append(cycle)
        self.values.append(value)

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.cycles, cycle) - 1]

    def last(self):
        return self.values[-1]

    def changes(self, first, last):
        """Steps that land in cycles first..last."""
        lo = bisect.bisect_left(self.cycles, first + 1)
        hi = bisect.bisect_right(self.cycles, last)
        return list(zip(self.cycles[lo:hi], self.values[lo:hi]))


# ----------------------------------------------------------------------------
# Bench harness: capture, FIFO and reset synchronizers
# ----------------------------------------------------------------------------

class Harness:
    """Maps the ADC words the bench plays to popped samples and core cycles.

    Time runs in quarters of the clk period. clk rises at 4k + 2 and adc_clk
    at 8j + 4, half a clk period later, as the bench generates them. rst_n
    rises at `release`, which the bench puts a quarter period after an even
    clk edge. Word w is the one the bench presents at the w-th adc_clk rising
    edge after the release. `restarts` lists the cycles of the CTRL writes
    that set CAPTURE_RESTART.

    `adc_spacing` replaces the locked adc_clk by a scheduled one: a list of
    (first word, quarters to the next edge) steps, with word 0 at
    `first_adc` after the release. The bench plays it from its clk edges, so
    every adc_clk edge must fall on an odd quarter.
    """

    def __init__(self, cycles, release=4 * 10 + 3, adc_quarters=8, first_adc=4, restarts=(),
                 adc_spacing=None):
        self.cycles = cycles
        self.release = release
        self.adc_quarters = adc_quarters
        self.first_adc = first_adc
        self.restarts = tuple(sorted(restarts))
        self.adc_spacing = adc_spacing
        time = 2
        while time <= release:
            time += 4
        first_clk = time
        end_time = first_clk + 4 * (cycles + 4)
        adc_times = []
        if adc_spacing is None:
            time = first_adc
            while time <= release:
                time += adc_quarters
            while time < end_time:
                adc_times.append(time)
                time += adc_quarters
        else:
            steps = sorted(adc_spacing)
            if steps[0][0] != 0 or any(spacing % 2 or spacing < 2 for _, spacing in steps):
                raise ValueError("adc_clk schedule must start at word 0 with even spacings")
            time = release + first_adc
            if time % 2 == 0:
                raise ValueError("adc_clk schedule must put its edges on odd quarters")
            step = 0
            while time < end_time:
                while step + 1 < len(steps) and steps[step + 1][0] <= len(adc_times):
                    step += 1
                adc_times.append(time)
                time += steps[step][1]
        self.word_quarters = np.array(adc_times, dtype=np.int64)

        # Core cycle 0 starts at the second clk edge after the release
        self.cycle0_quarter = first_clk + 4
        self.word_time = (self.word_quarters - self.cycle0_quarter) / 4.0
        self.words = len(adc_times)

        # Read-side action per I cycle: word index, or -1 for a zero sample
        self.pop_word = np.full(cycles // 2 + 2, -1, dtype=np.int64)
        self.pop_kind = np.zeros(cycles // 2 + 2, dtype=np.int8)
        self.level = np.zeros(cycles + 2, dtype=np.int8)
        self.running_from = None
        self.running = Trace(0)
        self.inserted = Trace(0)
        self.dropped = Trace(0)
        self.overflow = Trace(0)
        self.slip_events = set()
        self._simulate(first_clk, end_time, adc_times)

    def with_restarts(self, restarts):
        """The same clocks with other CAPTURE_RESTART writes."""
        return Harness(self.cycles, self.release, self.adc_quarters, self.first_adc, restarts,
                       self.adc_spacing)

    def _simulate(self, first_clk, end_time, adc_times):
        # The write's pulse is in the next cycle, and the hold from the one after
        hold_cycles = set()
        for write in self.restarts:
            hold_cycles.update(range(write + 2, write + 2 + RESTART_HOLD))
        holding = False

        # adc_clk domain
        adc_sync_1 = adc_sync_2 = 0
        capture_valid = 0
        capture_word = -1
        write_pointer = 0
        write_gray = 0
        read_sync_1 = read_sync_2 = 0
        memory = [-1] * 16
        overflow_toggle = 0

        # clk domain
        core_sync_1 = core_sync_2 = 0
        write_sync_1 = write_sync_2 = 0
        overflow_sync_1 = overflow_sync_2 = 0
        overflow_seen = 0
        read_pointer = 0
        read_gray = 0
        started = False
        inserted = dropped = overflow = 0
        cycle = -2

        adc_index = 0
        clk_time = first_clk
        while clk_time < end_time or adc_index < len(adc_times):
            adc_time = adc_times[adc_index] if adc_index < len(adc_times) else None
            if adc_time is not None and adc_time < clk_time:
                if holding:
                    adc_index += 1
                    continue
                word = adc_index
                if adc_sync_2:
                    if capture_valid:
                        level = (write_pointer - ungray(read_sync_2)) % 32
                        if level >= 16:
                            overflow_toggle ^= 1
                        else:
                            memory[write_pointer % 16] = capture_word
                            write_pointer = (write_pointer + 1) % 32
                            write_gray = gray(write_pointer)
                    capture_word = word
                    capture_valid = 1
                    read_sync_2 = read_sync_1
                    read_sync_1 = read_gray
                adc_sync_2 = adc_sync_1
                adc_sync_1 = 1
                adc_index += 1
                continue
            if clk_time >= end_time:
                break

            # clk edge that ends `cycle` and starts `cycle + 1`
            if core_sync_2 and cycle >= 0:
                level = (ungray(write_sync_2) - read_pointer) % 32
                if cycle < len(self.level):
                    self.level[cycle] = level
                slip = False
                double = False
                if holding:
                    for trace in (self.running, self.inserted, self.dropped, self.overflow):
                        trace.set(cycle + 1, 0)
                    started = False
                    inserted = dropped = overflow = 0
                    read_pointer = 0
                    read_gray = 0
                elif cycle % 2 == 0 and cycle // 2 < len(self.pop_word):
                    if not started and level >= 4:
                        started = True
                        if self.running_from is None:
                            self.running_from = cycle
                        self.running.set(cycle + 1, 1)
                    if started:
                        slot = cycle // 2
                        if level <= 2:
                            inserted += 1
                            slip = True
                            self.pop_kind[slot] = 1
                        elif level <= 5:
                            self.pop_word[slot] = memory[read_pointer % 16]
                            self.pop_kind[slot] = 2
                            read_pointer = (read_pointer + 1) % 32
                        else:
                            dropped += 1
                            slip = True
                            double = True
                            self.pop_word[slot] = memory[(read_pointer + 1) % 16]
                            self.pop_kind[slot] = 3
                            read_pointer = (read_pointer + 2) % 32
                        self.inserted.set(cycle + 1, min(inserted, 255))
                        self.dropped.set(cycle + 1, min(dropped, 255))

                # The Gray copy follows a double pop one word a cycle
                if not holding:
                    read_gray = gray((read_pointer - 1) % 32 if double else read_pointer)

                # Overflows count once their toggle has crossed to clk
                if not holding and overflow_sync_2 != overflow_seen:
                    overflow += 1
                    slip = True
                    self.overflow.set(cycle + 1, min(overflow, 255))
                overflow_seen = overflow_sync_2

                # The event flag rises with every slip, saturated count or not
                if slip:
                    self.slip_events.add(cycle + 1)
            write_sync_2 = write_sync_1
            write_sync_1 = write_gray
            overflow_sync_2 = overflow_sync_1
            overflow_sync_1 = overflow_toggle
            core_sync_2 = core_sync_1
            core_sync_1 = 1
            cycle += 1
            clk_time += 4

            # Capture domain reset, asserted at once and released through
            # the adc_clk synchronizer
            if cycle in hold_cycles and not holding:
                adc_sync_1 = adc_sync_2 = 0
                capture_valid = 0
                capture_word = -1
                write_pointer = 0
                write_gray = 0
                overflow_toggle = 0
                read_sync_1 = read_sync_2 = 0
                memory = [-1] * 16
            holding = cycle in hold_cycles

    def latency_report(self):
        """Fixed delay from code_out to the sample's cycle, as text lines."""
        slots = np.nonzero(self.pop_kind == 2)[0]
        slot = slots[len(slots) // 2]
        word = self.pop_word[slot]
        sample_cycle = 2 * slot + 4
        adc_time = self.word_time[word]
        code_cycle = math.floor(adc_time)
        return [
            "capture: word w is written at adc_clk edge w+1; the read side starts in cycle %d"
            % self.running_from,
            "ADC word %d is taken at core time %.2f (%.2f cycles into core cycle %d)"
            % (word, adc_time, adc_time - code_cycle, code_cycle),
            "it is popped in I cycle %d, so its sample's cycle is %d"
            % (2 * slot, sample_cycle),
            "latency from code_out to the sample's cycle: %d cycles (%.1f from the ADC edge)"
            % (sample_cycle - code_cycle, sample_cycle - adc_time),
            "an echo of zero delay at code_out peaks in bin %d"
            % echo_bin(self, 0.0),
        ]


def echo_bin(harness, delay_cycles):
    """Bin at which an echo delayed `delay_cycles` at code_out peaks."""
    slots = np.nonzero(harness.pop_kind == 2)[0]
    slots = slots[len(slots) // 2:][:PERIOD // 2]
    sample_cycles = 2 * slots + 4
    code_cycles = np.floor(harness.word_time[harness.pop_word[slots]] - delay_cycles).astype(np.int64)
    echo = code_out_chip(code_cycles)
    best = None
    for delay in range(HALF_CHIPS):
        replica = CODE[((sample_cycles - 2 * delay) % PERIOD) // 4]
        matches = int(np.sum(replica == echo))
        if best is None or matches > best[1]:
            best = (delay, matches)
    return best[0]


# ----------------------------------------------------------------------------
# Channel: echo, noise, gain, offset and overrange at the ADC
# ----------------------------------------------------------------------------

class Target:
    """An echo with delay in cycles at code_out, moving linearly from t0."""

    def __init__(self, delay, amplitude, velocity=0.0, t0=0.0, phase=0.3,
                 doppler=0.0, on=-1e18, off=1e18, stop=1e18):
        self.delay0 = delay
        self.amplitude = amplitude
        self.velocity = velocity
        self.t0 = t0
        self.stop = stop
        self.phase = phase
        self.doppler = doppler
        self.on = on
        self.off = off

    def delay(self, time):
        span = np.clip(time, self.t0, self.stop) - self.t0
        return self.delay0 + self.velocity * span


class Channel:
    def __init__(self, targets, noise=20.0, dc=(0.0, 0.0), seed=1, quiet_until=4100,
                 gain_step_db=2.0, gain_reference=16, forced_overrange=(), edge=2.0):
        self.targets = targets
        self.noise = noise
        self.dc = dc
        self.seed = seed
        self.quiet_until = quiet_until
        self.gain_step_db = gain_step_db
        self.gain_reference = gain_reference
        self.forced_overrange = forced_overrange
        self.edge = edge
        self.edge_points = 8 if edge > 0 else 1
        self.quiet_after = 1e18
        self.noise_i = None
        self.noise_q = None

    def prepare(self, words):
        generator = np.random.default_rng(self.seed)
        self.noise_i = generator.normal(0.0, self.noise, words)
        self.noise_q = generator.normal(0.0, self.noise, words)

    def words(self, index, time, gain, tr_gate):
        """ADC words for word indices `index` sampled at core times `time`.

        `gain` is the gain on the pins at each sampling instant and `tr_gate`
        maps code_out cycles to the transmitter's gate.
        """
        signal_i = np.zeros(len(index))
        signal_q = np.zeros(len(index))
        for target in self.targets:
            # The receiver's band limit is a moving average over `edge` cycles
            value = np.zeros(len(index))
            for step in range(self.edge_points):
                offset = self.edge * ((step + 0.5) / self.edge_points - 0.5)
                code_cycle = np.floor(time - target.delay(time) + offset).astype(np.int64)
                live = (code_cycle >= 1) & (time >= target.on) & (time < target.off)
                live &= tr_gate(code_cycle)
                chip = code_out_chip(np.maximum(code_cycle, 1))
                value += np.where(live, 1 - 2 * chip.astype(np.float64), 0.0)
            value /= self.edge_points
            angle = target.phase + target.doppler * time
            signal_i += target.amplitude * np.cos(angle) * value
            signal_q += target.amplitude * np.sin(angle) * value
        scale = 10.0 ** (self.gain_step_db * (gain - self.gain_reference) / 20.0)
        analog_i = scale * (signal_i + self.noise_i[index]) + self.dc[0]
        analog_q = scale * (signal_q + self.noise_q[index]) + self.dc[1]
        level_i = np.floor(analog_i + 0.5)
        level_q = np.floor(analog_q + 0.5)
        overrange = (level_i > 511) | (level_i < -512) | (level_q > 511) | (level_q < -512)
        for first, last in self.forced_overrange:
            overrange |= (time >= first) & (time < last)
        sample_i = np.clip(level_i, -512, 511).astype(np.int64)
        sample_q = np.clip(level_q, -512, 511).astype(np.int64)
        quiet = (time < self.quiet_until) | (time >= self.quiet_after)
        sample_i[quiet] = 0
        sample_q[quiet] = 0
        overrange[quiet] = False
        return sample_i, sample_q, overrange.astype(np.int64)


def pack_word(sample_i, sample_q, overrange):
    return ((overrange & 1) << 20) | ((sample_i & 0x3FF) << 10) | (sample_q & 0x3FF)


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

class Job:
    """A search sweep or a track block."""

    def __init__(self, kind, first, periods, positions, start_bin, shift, lags, label=None):
        self.kind = kind
        self.first = first
        self.periods = periods
        self.positions = positions
        self.start_bin = start_bin
        self.shift = shift
        self.label = label
        self.end = first + positions * periods * PERIOD
        self.abandoned = False
        self.prompt_sum = 0
        self.threshold = 0
        self.entry = False
        if kind == "search":
            self.lo = start_bin
            self.hi = min(BINS, start_bin + positions * lags)
        else:
            self.lo = label
            self.hi = min(BINS, label + lags)


class Chip:
    def __init__(self, cycles, writes, channel, harness=None, lags=24,
                 write_latency=WRITE_LATENCY, gain_reset=16):
        self.cycles = cycles
        self.lags = lags
        self.middle = lags // 2
        self.positions_max = -(-BINS // lags)
        self.channel = channel
        self.write_latency = write_latency

        # The harness runs ahead of the chip, so it takes the restarts from the write list
        restarts = sorted(start + write_latency for start, address, data in writes
                          if address == REG_CTRL and data & CTRL_CAPTURE_RESTART)
        if harness is None:
            harness = Harness(cycles + 64, restarts=restarts)
        elif harness.restarts != tuple(restarts):
            harness = harness.with_restarts(restarts)
        self.harness = harness

        self.events = {}
        for frame_start, address, data in writes:
            self._at(frame_start + write_latency, self._write, address, data)

        # Registers
        self.reg = {
            "track_en": Trace(0), "freeze": Trace(0), "tx_en": Trace(0), "gain_auto": Trace(0),
            "periods_m1": Trace(15), "positions": Trace(self.positions_max), "start_bin": Trace(0),
            "power_shift": Trace(8), "dc_leak": Trace(8),
            "noise_start": Trace(896), "noise_log2": Trace(7), "thresh_factor": Trace(0x40),
            "kp_shift": Trace(RESET_KP_SHIFT), "ki_shift": Trace(RESET_KI_SHIFT), "lock_blocks": Trace(4),
            "gain_manual": Trace(16), "ovr_limit": Trace(20),
            "mag_low": Trace(0x040000), "mag_high": Trace(0x0C0000),
            "gain_up": Trace(0x195), "gain_down": Trace(0x0A1),
            "irq_enable": Trace(0), "profile_addr": Trace(0),
        }
        self.state = {
            "mode": Trace(MODE_IDLE), "alt_valid": Trace(0), "completed": Trace(1),
            "det_busy": Trace(0), "seq": Trace(0),
            "det_bin": Trace(0), "det_found": Trace(0), "det_invalid": Trace(0),
            "det_done": Trace(0), "det_seq": Trace(0), "det_floor": Trace(0),
            "det_threshold": Trace(0), "det_peak": Trace(0),
            "altitude": Trace(0), "nco_rate": Trace(NOMINAL_RATE), "lock_sum": Trace(0),
            "gain": Trace(gain_reset), "low_count": Trace(0), "overranges": Trace(0),
            "lock_threshold": Trace(0),
            "irq_status": Trace(0), "gain_pins": Trace(gain_reset), "gain_stb": Trace(0),
            "tr_gate": Trace(0),
        }
        self.irq_writes = []
        self.irq_spans = []
        self.profiles = []   # (first cycle, bins, lo, hi)
        self.swaps = []      # (cycle, job kind, job end)
        self.detections = []
        self.entries = []
        self.sweeps = []
        self.loop_log = []

        # Replica
        self.phase = 0
        self.half_chip = 0
        self.rate = NOMINAL_RATE
        self.history = np.zeros(cycles + lags + 16, dtype=np.int8)
        self.history_length = lags + 2
        self.tap_index = np.zeros(cycles + 2, dtype=np.int64)
        self.tap_index[0] = self.history_length - 1
        self.phase_at = np.zeros(cycles + 2, dtype=np.int64)
        self.half_chip_at = np.zeros(cycles + 2, dtype=np.int64)
        self.move = {}

        # Samples by sample cycle t (index t // 2)
        slots = cycles // 2 + 8
        self.sample_i = np.zeros(slots, dtype=np.int64)
        self.sample_q = np.zeros(slots, dtype=np.int64)
        self.sample_ovr = np.zeros(slots, dtype=np.int64)
        self.dc_i = 0
        self.dc_q = 0

        # Channel words
        words = self.harness.words
        self.adc_i = np.zeros(words, dtype=np.int64)
        self.adc_q = np.zeros(words, dtype=np.int64)
        self.adc_ovr = np.zeros(words, dtype=np.int64)
        self.channel.prepare(words)
        self.words_made = 0

        # Sequencer
        self.mode = MODE_IDLE
        self.job = None
        self.open_set = None
        self.start_at = None
        self.last_abort = None
        self.entry = None
        self.return_at = None
        self.waiting_job = None
        self.track_generation = 0
        self.accumulating = 0
        self.buffers = [np.zeros(BINS, dtype=np.int64), np.zeros(BINS, dtype=np.int64)]
        self.ranges = [(0, 0), (0, 0)]
        self.seq = 0
        self.integrator = 0
        self.lock_threshold = 0
        self.low_count = 0
        self.gain = gain_reset
        self.gain_boundaries = set()

    # Scheduling
    def _at(self, cycle, function, *arguments):
        self.events.setdefault(cycle, []).append((function, arguments))

    # Register access
    def _write(self, cycle, address, data):
        reg = self.reg
        if address == REG_CTRL:
            reg["track_en"].set(cycle, (data >> 2) & 1)
            reg["tx_en"].set(cycle, (data >> 4) & 1)
            reg["gain_auto"].set(cycle, (data >> 5) & 1)
            freeze = (data >> 3) & 1
            was_frozen = reg["freeze"].last()
            reg["freeze"].set(cycle, freeze)
            if was_frozen and not freeze and self.mode == MODE_WAIT:
                self._freeze_released(cycle)
            if data & 1 and self.mode == MODE_IDLE and self.start_at is None:
                self.start_at = self._boundary_after(cycle + START_LEAD)
            if data & 2 and self.mode != MODE_IDLE:
                self._abort(cycle)
        elif address == REG_IRQ_STATUS:
            status = self.state["irq_status"]
            status.set(cycle, status.last() & ~data & IRQ_BITS)
            self.irq_writes.append(cycle)
        elif address == REG_IRQ_ENABLE:
            reg["irq_enable"].set(cycle, data & IRQ_BITS)
        elif address == REG_SWEEP:
            reg["periods_m1"].set(cycle, data & 0xF)
            reg["positions"].set(cycle, min(max((data >> 8) & 0x3F, 1), self.positions_max))
            reg["start_bin"].set(cycle, (data >> 16) & 0x3FF)
        elif address == REG_PROCESS:
            reg["power_shift"].set(cycle, data & 0xF)
            reg["dc_leak"].set(cycle, (data >> 8) & 0xF)
        elif address == REG_DETECT:
            reg["noise_start"].set(cycle, data & 0x3FF)
            reg["noise_log2"].set(cycle, min((data >> 16) & 0xF, 10))
            reg["thresh_factor"].set(cycle, (data >> 24) & 0xFF)
        elif address == REG_LOOP:
            reg["kp_shift"].set(cycle, data & 0x1F)
            reg["ki_shift"].set(cycle, (data >> 8) & 0x1F)
            reg["lock_blocks"].set(cycle, max((data >> 16) & 0xFF, 1))
        elif address == REG_GAIN_CTRL:
            reg["gain_manual"].set(cycle, data & 0x1F)
            reg["ovr_limit"].set(cycle, (data >> 16) & 0xFFF)
        elif address == REG_MAG_LOW:
            reg["mag_low"].set(cycle, data & 0xFFFFFF)
        elif address == REG_MAG_HIGH:
            reg["mag_high"].set(cycle, data & 0xFFFFFF)
        elif address == REG_GAIN_RATIO:
            reg["gain_up"].set(cycle, data & 0xFFF)
            reg["gain_down"].set(cycle, (data >> 16) & 0xFFF)
        elif address == REG_PROFILE_ADDR:
            reg["profile_addr"].set(cycle, data & 0x3FF)

    def read(self, address, cycle):
        """Register value as a read sampled in `cycle` returns it."""
        reg = self.reg
        state = self.state
        at = lambda trace: trace.at(cycle)
        if address == REG_ID:
            return 0x52410000 | (self.lags << 8) | 0x02
        if address == REG_CTRL:
            return ((at(reg["track_en"]) << 2) | (at(reg["freeze"]) << 3)
                    | (at(reg["tx_en"]) << 4) | (at(reg["gain_auto"]) << 5))
        if address == REG_STATUS:
            running = self.harness.running.at(cycle)
            level = int(self.harness.level[cycle]) if cycle < len(self.harness.level) else 0
            return (at(state["mode"]) | (at(state["alt_valid"]) << 2)
                    | (at(state["completed"]) << 3) | (at(state["det_busy"]) << 4)
                    | (int(running) << 5) | (level << 8) | ((at(state["seq"]) & 0xFF) << 16))
        if address == REG_IRQ_STATUS:
            return at(state["irq_status"])
        if address == REG_IRQ_ENABLE:
            return at(reg["irq_enable"])
        if address == REG_SWEEP:
            return (at(reg["periods_m1"]) | (at(reg["positions"]) << 8)
                    | (at(reg["start_bin"]) << 16))
        if address == REG_PROCESS:
            return at(reg["power_shift"]) | (at(reg["dc_leak"]) << 8)
        if address == REG_DETECT:
            return (at(reg["noise_start"]) | (at(reg["noise_log2"]) << 16)
                    | (at(reg["thresh_factor"]) << 24))
        if address == REG_LOOP:
            return (at(reg["kp_shift"]) | (at(reg["ki_shift"]) << 8)
                    | (at(reg["lock_blocks"]) << 16))
        if address == REG_GAIN_CTRL:
            return at(reg["gain_manual"]) | (at(reg["ovr_limit"]) << 16)
        if address == REG_MAG_LOW:
            return at(reg["mag_low"])
        if address == REG_MAG_HIGH:
            return at(reg["mag_high"])
        if address == REG_GAIN_RATIO:
            return at(reg["gain_up"]) | (at(reg["gain_down"]) << 16)
        if address == REG_DET_RESULT:
            return (at(state["det_bin"]) | (at(state["det_found"]) << 16)
                    | (at(state["det_invalid"]) << 17) | (at(state["det_done"]) << 18)
                    | ((at(state["det_seq"]) & 0xFF) << 24))
        if address == REG_DET_FLOOR:
            return at(state["det_floor"])
        if address == REG_DET_THRESHOLD:
            return at(state["det_threshold"])
        if address == REG_DET_PEAK:
            return at(state["det_peak"])
        if address == REG_ALTITUDE:
            return at(state["altitude"])
        if address == REG_NCO_RATE:
            return at(state["nco_rate"])
        if address == REG_LOCK_SUM:
            return at(state["lock_sum"])
        if address == REG_LOCK_STATUS:
            return (at(state["gain"]) | (min(at(state["low_count"]), 255) << 8)
                    | (at(state["overranges"]) << 16))
        if address == REG_FIFO_SLIPS:
            harness = self.harness
            return at(harness.inserted) | (at(harness.dropped) << 8) | (at(harness.overflow) << 24)
        if address == REG_LOCK_THRESHOLD:
            return at(state["lock_threshold"])
        if address == REG_PROFILE_ADDR:
            return at(reg["profile_addr"])
        if address == REG_PROFILE_RANGE:
            lo, hi = self.profile_at(cycle)[1:]
            return lo | (hi << 16)
        return 0

    def profile_at(self, cycle):
        index = bisect.bisect_right([entry[0] for entry in self.profiles], cycle) - 1
        if index < 0:
            return np.zeros(BINS, dtype=np.int64), 0, 0
        return self.profiles[index][1:]

    def profile_words(self, cycle, first_bin, count):
        bins, lo, hi = self.profile_at(cycle)
        words = []
        for offset in range(count):
            index = (first_bin + offset) % BINS
            words.append(int(bins[index]) if lo <= index < hi else 0)
        return words

    # alt_irq is a register, so it shows IRQ_STATUS and IRQ_ENABLE of the cycle
    # before. A write to IRQ_STATUS that shows from cycle w was taken in w - 1
    # and holds the pin low in cycles w to w + 7, and a later write restarts it.
    def alt_irq(self, cycle):
        index = bisect.bisect_right(self.irq_writes, cycle) - 1
        if index >= 0 and cycle < self.irq_writes[index] + IRQ_HOLD:
            return False
        return bool(self.state["irq_status"].at(cycle - 1) & self.reg["irq_enable"].at(cycle - 1))

    def alt_irq_steps(self, first, last):
        """alt_irq over cycles first..last as (first cycle, value) steps."""
        cycles = {first}
        for trace in (self.state["irq_status"], self.reg["irq_enable"]):
            cycles.update(cycle + 1 for cycle, _ in trace.changes(first - 2, last))
        for write in self.irq_writes:
            cycles.update((write, write + IRQ_HOLD))
        steps = []
        for cycle in sorted(cycle for cycle in cycles if first <= cycle <= last):
            value = int(self.alt_irq(cycle))
            if not steps or steps[-1][1] != value:
                steps.append((cycle, value))
        return steps

    # Sets the bit from `cycle`. Where the specification only bounds the event,
    # the cycles first..last in which the bit may show are kept for the alt_irq
    # comparison to leave open.
    def _irq(self, cycle, bit, first=None, last=None):
        status = self.state["irq_status"]
        status.set(cycle, status.last() | (1 << bit))
        if first is not None:
            self.irq_spans.append((bit, first, last))

    # Time helpers
    @staticmethod
    def _boundary_after(cycle):
        return -(-cycle // PERIOD) * PERIOD

    # Channel and samples
    def _tr_gate(self, code_cycle):
        trace = self.state["tr_gate"]
        index = np.searchsorted(np.array(trace.cycles), code_cycle, side="right") - 1
        return np.array(trace.values, dtype=bool)[index]

    def _make_words(self, last_cycle):
        harness = self.harness
        end = int(np.searchsorted(harness.word_time, last_cycle + 1, side="left"))
        end = min(end, harness.words)
        if end <= self.words_made:
            return
        index = np.arange(self.words_made, end)
        time = harness.word_time[index]
        sample_cycle = np.floor(time).astype(np.int64)
        gain_trace = self.state["gain_pins"]
        positions = np.searchsorted(np.array(gain_trace.cycles), sample_cycle, side="right") - 1
        gain = np.array(gain_trace.values, dtype=np.float64)[positions]
        sample_i, sample_q, overrange = self.channel.words(index, time, gain, self._tr_gate)
        self.adc_i[index] = sample_i
        self.adc_q[index] = sample_q
        self.adc_ovr[index] = overrange
        self.words_made = end

    def _pop(self, cycle):
        slot = cycle // 2
        kind = self.harness.pop_kind[slot]
        target = slot + 2
        if kind < 2:
            return
        word = self.harness.pop_word[slot]
        if word >= self.words_made:
            raise RuntimeError("word %d popped before the channel made it" % word)
        # The correction and the estimate update of a word take one DC_LEAK
        leak = self.reg["dc_leak"].at(cycle)
        value_i = int(self.adc_i[word])
        value_q = int(self.adc_q[word])
        self.sample_ovr[target] = self.adc_ovr[word]
        if leak:
            self.sample_i[target] = value_i - (self.dc_i >> 16)
            self.sample_q[target] = value_q - (self.dc_q >> 16)
            self.dc_i += ((value_i << 16) - self.dc_i) >> leak
            self.dc_q += ((value_q << 16) - self.dc_q) >> leak
        else:
            self.sample_i[target] = value_i
            self.sample_q[target] = value_q
            self.dc_i = 0
            self.dc_q = 0

    # Correlator
    def _lead(self, cycles):
        """Dither choice of I cycles `cycles`: 1 where the lanes take the tap one half chip earlier."""
        previous = dither_low(self.cycles + 2)[np.maximum(cycles - 1, 0)]
        ahead = self.phase_at[cycles] >> (PHASE_BITS - DITHER_COMPARE_BITS)
        return ((previous < ahead) & (cycles > 0)).astype(np.int64)

    def _lane_sums(self, lanes, close):
        """I and Q sums of lanes `lanes` for windows closing at close + 2k."""
        results = []
        for lane in lanes:
            end = close + 2 * lane
            cycles = np.arange(end - PERIOD, end, 2)
            lead = self._lead(cycles)
            chips = self.history[self.tap_index[cycles] - lane + lead].astype(np.int64)

            # Lane 0 has no tap before it and takes the chip of the next half chip
            if lane == 0:
                following = (self.half_chip_at[cycles] + 1) % HALF_CHIPS
                chips = np.where(lead == 1, CODE[following >> 1], chips)
            sign = 1 - 2 * chips
            slots = cycles // 2
            results.append((int(np.dot(sign, self.sample_i[slots])),
                            int(np.dot(sign, self.sample_q[slots]))))
        return results

    def _lane_powers(self, lanes, close, shift):
        powers = []
        for sum_i, sum_q in self._lane_sums(lanes, close):
            powers.append(min((sum_i * sum_i + sum_q * sum_q) >> shift, POWER_MAX))
        return powers

    # Sequencer
    def _new_sweep(self, boundary):
        reg = self.reg
        cycle = boundary - PLAN_LEAD - 1
        job = Job("search", boundary, reg["periods_m1"].at(cycle) + 1,
                  reg["positions"].at(cycle), reg["start_bin"].at(cycle),
                  reg["power_shift"].at(cycle), self.lags)
        self.job = job
        self.sweeps.append((boundary, job.periods, job.positions, job.start_bin))
        self.mode = MODE_SEARCH
        self.state["mode"].set(boundary, MODE_SEARCH)
        self.gain_boundaries.add(boundary)
        return job.start_bin

    def _new_block(self, boundary, label, entry):
        reg = self.reg
        cycle = boundary - PLAN_LEAD - 1
        job = Job("track", boundary, reg["periods_m1"].at(cycle) + 1, 1, 0,
                  reg["power_shift"].at(cycle), self.lags, label)
        job.entry = entry
        self.job = job
        if not entry:
            self.gain_boundaries.add(boundary)
        return job

    def _decide(self, boundary):
        """Sequencer step for `boundary`, taken in its last cycle before it.

        Returns the move delay, or None.
        """
        closing = self.open_set
        self.open_set = None
        move = None
        job = self.job

        if closing is not None and not closing[0].abandoned:
            self._at(boundary + 2 * (self.lags - 1) + WINDOW_SETTLE, self._windows_closed,
                     closing, boundary)

        if self.mode == MODE_SEARCH and self.entry is not None and self.entry[0] == boundary:
            _, detected_bin, threshold = self.entry
            self.entry = None
            self.start_at = None
            if job is not None:
                job.abandoned = True
            move = (detected_bin - self.middle) % HALF_CHIPS
            self._enter_track(boundary, move, detected_bin, threshold)

        elif self.mode == MODE_IDLE or (self.mode == MODE_SEARCH and self.job is None):
            if self.start_at is not None and boundary == self.start_at:
                self.start_at = None
                move = self._new_sweep(boundary)

        elif self.mode == MODE_SEARCH:
            if boundary == job.end:
                if self.reg["freeze"].at(boundary - PLAN_LEAD - 1):
                    self.mode = MODE_WAIT
                    self.state["mode"].set(boundary, MODE_WAIT)
                    self.waiting_job = job
                    self.job = None

                    # FREEZE cleared after the plan
                    if not self.reg["freeze"].at(boundary - 1):
                        self._freeze_released(boundary - 1)
                else:
                    self._at(boundary + SWAP_LATENCY, self._swap_due, job)
                    move = self._new_sweep(boundary)
            elif (boundary - job.first) % (job.periods * PERIOD) == 0:
                position = (boundary - job.first) // (job.periods * PERIOD)
                move = job.start_bin + position * self.lags

        elif self.mode == MODE_TRACK:
            if self.return_at is not None and boundary == self.return_at:
                self.return_at = None
                job.abandoned = True
                self.track_generation += 1
                self._set_rate(boundary, NOMINAL_RATE)
                move = self._new_sweep(boundary)
            else:
                if boundary == job.end:
                    self._at(boundary + SWAP_LATENCY, self._swap_due, job)
                    job = self._new_block(boundary, job.label, False)
                # The early and late powers take the POWER_SHIFT of the block
                # whose windows close here, which is the one before at a new block
                self._at(boundary + 2 * (self.middle + 1) + LOOP_LEAD, self._loop_update,
                         boundary, self.track_generation, closing[0].shift)

        job = self.job
        if job is not None and self.mode in (MODE_SEARCH, MODE_TRACK):
            offset = boundary - job.first
            span = job.periods * PERIOD
            position = offset // span
            period = (offset % span) // PERIOD
            if job.kind == "search":
                label = job.start_bin + position * self.lags
            else:
                label = job.label
            last = boundary + PERIOD == job.end
            self.open_set = (job, label, period == 0, last)
        return move

    def _enter_track(self, boundary, delay, detected_bin, threshold):
        self.mode = MODE_TRACK
        self.track_generation += 1
        self.state["mode"].set(boundary, MODE_TRACK)
        self.state["alt_valid"].set(boundary, 1)
        self.integrator = 0
        self._set_rate(boundary, NOMINAL_RATE)
        self.lock_threshold = threshold
        self.state["lock_threshold"].set(boundary, threshold)
        self.low_count = 0
        self.state["low_count"].set(boundary, 0)
        job = self._new_block(boundary, delay, True)
        job.threshold = threshold
        self._irq(boundary, IRQ_TRACK_ENTERED, boundary, boundary + 1)
        self.entries.append((boundary, detected_bin, delay))

    def _windows_closed(self, cycle, closing, boundary):
        job, label, first, last = closing
        if job.abandoned:
            return
        powers = self._lane_powers(range(self.lags), boundary, job.shift)
        buffer = self.buffers[self.accumulating]
        for lane, power in enumerate(powers):
            index = label + lane
            if index >= BINS:
                continue
            if first:
                buffer[index] = power
            else:
                buffer[index] = min(int(buffer[index]) + power, POWER_MAX)
        if job.kind == "track":
            prompt = powers[self.middle]
            job.prompt_sum = prompt if first else min(job.prompt_sum + prompt, POWER_MAX)
            if last:
                self._lock_test(cycle, job)

    def _lock_test(self, cycle, job):
        if self.mode != MODE_TRACK or job.abandoned:
            return
        self.state["lock_sum"].set(cycle, job.prompt_sum)
        if job.prompt_sum < job.threshold:
            self.low_count += 1
        else:
            self.low_count = 0
        self.state["low_count"].set(cycle, min(self.low_count, 255))
        if self.low_count >= self.reg["lock_blocks"].at(cycle):
            # The test may come at any time from the close of the last prompt
            # window to the next boundary
            boundary = cycle - 2 * (self.lags - 1) - WINDOW_SETTLE
            self.state["alt_valid"].set(cycle, 0)
            self._irq(cycle, IRQ_LOCK_LOST, boundary + 2 * self.middle, boundary + PERIOD - 1)
            self.return_at = self._boundary_after(cycle)

    def _swap(self, cycle, job):
        self.ranges[self.accumulating] = (job.lo, job.hi)
        completed = self.accumulating
        self.accumulating = 1 - self.accumulating
        self.seq = (self.seq + 1) & 0xFF
        self.state["seq"].set(cycle, self.seq)
        self.state["completed"].set(cycle, completed)
        self.profiles.append((cycle, self.buffers[completed].copy(), job.lo, job.hi))
        self.swaps.append((cycle, job.kind, job.end))
        if job.kind == "search":
            self._irq(cycle, IRQ_SWEEP_DONE, cycle - SWAP_LIMIT, cycle + SWAP_LIMIT)
            self._detect(cycle)

    def _frozen_from(self, first, last):
        """First cycle in first..last with FREEZE set, or None."""
        trace = self.reg["freeze"]
        if trace.at(first):
            return first
        for cycle, value in trace.changes(first, last):
            if value:
                return cycle
        return None

    # The swap itself waits for FREEZE. A track block that meets FREEZE from
    # its plan on is dropped. A search sweep that meets it after its last
    # boundary waits, and the sweep that started there is given up, with MODE
    # at 3 from the second cycle after the one that showed FREEZE.
    def _swap_due(self, cycle, job):
        if self.last_abort is not None and self.last_abort >= job.end:
            return
        if job.kind == "track":
            if self._frozen_from(job.end - PLAN_LEAD - 1, cycle - 2) is None:
                self._swap(cycle, job)
            return
        frozen = self._frozen_from(job.end, cycle - 2)
        if frozen is None or self.mode != MODE_SEARCH:
            self._swap(cycle, job)
            return
        self.mode = MODE_WAIT
        self.state["mode"].set(frozen + 2, MODE_WAIT)
        if self.job is not None:
            self.job.abandoned = True
        self.job = None
        self.waiting_job = job

    # A sweep whose last write is still to come swaps once it is done
    def _freeze_released(self, cycle):
        job = self.waiting_job
        self.waiting_job = None
        swap = max(cycle + FREEZE_SWAP_LATENCY, job.end + SWAP_LATENCY)
        self._at(swap, self._waiting_swap, job)

    # MODE returns to search a cycle after the swap, and the next sweep starts
    # at the first boundary that can be planned from then on
    def _waiting_swap(self, cycle, job):
        if self.mode != MODE_WAIT:
            return
        self._swap(cycle, job)
        self.mode = MODE_SEARCH
        self.state["mode"].set(cycle + 1, MODE_SEARCH)
        self.start_at = self._boundary_after(cycle + 1 + PLAN_LEAD)

    def _detect(self, cycle):
        reg = self.reg
        start = reg["noise_start"].at(cycle)
        log2 = reg["noise_log2"].at(cycle)
        factor = reg["thresh_factor"].at(cycle)
        bins, lo, hi = self.profile_at(cycle)
        self.state["det_busy"].set(cycle, 1)
        self.state["det_done"].set(cycle, 0)
        # each run clears the results of the last one
        for name in ("det_found", "det_invalid", "det_bin", "det_floor", "det_threshold", "det_peak"):
            self.state[name].set(cycle, 0)
        result = {"cycle": cycle + DETECT_LATENCY, "swap": cycle, "lo": lo, "hi": hi,
                  "seq": self.seq, "invalid": True, "found": False}
        if lo <= start and start + (1 << log2) <= hi:
            floor = int(bins[start:start + (1 << log2)].sum()) >> log2
            threshold = min((floor * factor) >> 4, POWER_MAX)
            above = np.nonzero(bins[lo:hi] > threshold)[0]
            result.update(invalid=False, floor=floor, threshold=threshold)
            if len(above):
                crossing = lo + int(above[0])
                result.update(found=True, bin=crossing, peak=int(bins[crossing]))
        self.detections.append(result)
        self._at(cycle + DETECT_LATENCY, self._detect_done, result)

    def _detect_done(self, cycle, result):
        state = self.state
        state["det_busy"].set(cycle, 0)
        state["det_done"].set(cycle, 1)
        state["det_seq"].set(cycle, result["seq"])
        state["det_invalid"].set(cycle, int(result["invalid"]))
        state["det_found"].set(cycle, int(result["found"]))
        state["det_peak"].set(cycle, result.get("peak", 0))
        state["det_floor"].set(cycle, result.get("floor", 0))
        state["det_threshold"].set(cycle, result.get("threshold", 0))
        state["det_bin"].set(cycle, result.get("bin", 0))
        if result["found"]:
            self._detected(cycle, result["bin"], result["threshold"], result["swap"])
        swap = result["swap"]
        self._irq(cycle, IRQ_DETECT_DONE, swap - SWAP_LIMIT, swap + SWAP_LIMIT + DETECT_LIMIT)

    def _detected(self, cycle, crossing, threshold, swap):
        if self.mode != MODE_SEARCH or not self.reg["track_en"].at(cycle):
            return
        # a run under way at an ABORT makes no entry
        if self.last_abort is not None and self.last_abort >= swap:
            return
        entry = self._boundary_after(swap + 3072)
        if self.job is not None and self.job.end == entry:
            raise RuntimeError("track entry at %d meets the end of a sweep" % entry)
        self.entry = (entry, crossing, threshold)

    def _abort(self, cycle):
        self.last_abort = cycle
        self.mode = MODE_IDLE
        self.state["mode"].set(cycle, MODE_IDLE)
        self.state["alt_valid"].set(cycle, 0)
        if self.job is not None:
            self.job.abandoned = True
        self.job = None
        self.open_set = None
        self.entry = None
        self.return_at = None
        self.start_at = None
        self.waiting_job = None
        self.track_generation += 1
        self._apply_rate(cycle, NOMINAL_RATE)

    # Track loop
    def _set_rate(self, cycle, rate):
        self._at(cycle, self._apply_rate, rate)

    def _apply_rate(self, cycle, rate):
        self.rate = rate
        self.state["nco_rate"].set(cycle, rate)

    def _loop_update(self, cycle, boundary, generation, shift):
        if generation != self.track_generation or self.mode != MODE_TRACK:
            return
        early, late = self._lane_powers([self.middle - 1, self.middle + 1], boundary, shift)
        error = early - late
        ki = self.reg["ki_shift"].at(cycle)
        kp = self.reg["kp_shift"].at(cycle)
        self.integrator = min(max(self.integrator + (error >> ki), -RATE_CLAMP), RATE_CLAMP)
        rate = NOMINAL_RATE + self.integrator + (error >> kp)
        rate = min(max(rate, NOMINAL_RATE - RATE_CLAMP), NOMINAL_RATE + RATE_CLAMP)
        apply = boundary + 2 * (self.middle + 1) + 12
        self.loop_log.append((boundary, early, late, self.integrator, rate, apply))
        self._at(apply, self._apply_loop_rate, rate, generation)

    def _apply_loop_rate(self, cycle, rate, generation):
        if generation != self.track_generation or self.mode != MODE_TRACK:
            return
        self._apply_rate(cycle, rate)

    # Gain control
    # The RTL decides in frame cycle 4,090 on the limits in force there, and
    # takes GAIN_AUTO and GAIN_MANUAL in cycle 4,091. LOCK_STATUS shows the
    # new gain from frame cycle 0, and the pins follow in cycle 1.
    def _gain_boundary(self, boundary):
        reg = self.reg
        old = self.gain
        if reg["gain_auto"].at(boundary - 2):
            if boundary in self.gain_boundaries:
                first = (boundary - 2 * PERIOD) // 2
                last = (boundary - PERIOD) // 2
                overranges = int(self.sample_ovr[first:last].sum())
                magnitude = int(np.abs(self.sample_i[first:last]).sum()
                                + np.abs(self.sample_q[first:last]).sum())
                if overranges > reg["ovr_limit"].at(boundary - 3) or magnitude > reg["mag_high"].at(boundary - 3):
                    self.gain = max(self.gain - 1, 0)
                elif magnitude < reg["mag_low"].at(boundary - 3):
                    self.gain = min(self.gain + 1, 31)
                if self.mode == MODE_TRACK and self.gain != old:
                    ratio = reg["gain_up"].at(boundary) if self.gain > old else reg["gain_down"].at(boundary)
                    self.lock_threshold = min((self.lock_threshold * ratio) >> 8, POWER_MAX)
                    self.state["lock_threshold"].set(boundary, self.lock_threshold)
        else:
            self.gain = reg["gain_manual"].at(boundary - 2)
        if self.mode == MODE_TRACK and self.job is not None and not self.job.entry:
            if self.job.first == boundary:
                self.job.threshold = self.lock_threshold
        self.state["gain"].set(boundary, self.gain)
        self.state["gain_pins"].set(boundary + 1, self.gain)
        if self.gain != old:
            self.state["gain_stb"].set(boundary + 1, 1)
            self._at(boundary + 5, lambda cycle: self.state["gain_stb"].set(cycle, 0))

    # The count of the period that ended at B is shown from B + 2, and its
    # interrupt uses the OVR_LIMIT in force in B + 1. A clearing write that
    # lands in B + 2 is applied first, so the event keeps the bit.
    def _overrange_period(self, cycle):
        boundary = cycle - 2
        count = int(self.sample_ovr[(boundary - PERIOD) // 2:boundary // 2].sum())
        self.state["overranges"].set(cycle, count)
        if count > self.reg["ovr_limit"].at(boundary):
            self._irq(cycle, IRQ_OVERRANGE)

    # Main loop
    def run(self):
        cycles = self.cycles
        harness = self.harness
        events = self.events
        middle = self.middle
        self._make_words(0)
        self._make_words(PERIOD)
        for cycle in range(cycles):
            frame = cycle % PERIOD
            # The period's interrupt was set at the edge that ended frame cycle
            # 1, so a clearing write of this cycle comes after it.
            if frame == 2 and cycle > PERIOD:
                self._overrange_period(cycle)

            # A slip flag of the cycle before sets FIFO_SLIP ahead of a
            # clearing write of this cycle.
            if cycle - 1 in harness.slip_events:
                self._irq(cycle, IRQ_FIFO_SLIP)
            if cycle in events:
                for function, arguments in events.pop(cycle):
                    function(cycle, *arguments)
            if frame == 0 and cycle > 0:
                self._boundary_cycle(cycle)
            if frame == 0:
                self.state["tr_gate"].set(cycle + 1, self.reg["tx_en"].at(cycle))
                self._make_words(cycle + PERIOD)
            if cycle % 2 == 0:
                self._pop(cycle)
            if frame == PERIOD - 1:
                move = self._decide(cycle + 1)
            else:
                move = None

            # Replica
            if move is not None:
                self.phase = 0
                self.half_chip = (-move) % HALF_CHIPS
                self.history[self.history_length] = CODE[self.half_chip >> 1]
                self.history_length += 1
            else:
                total = self.phase + self.rate
                if total >> PHASE_BITS:
                    self.half_chip += 1
                    if self.half_chip == HALF_CHIPS:
                        self.half_chip = 0
                    self.history[self.history_length] = CODE[self.half_chip >> 1]
                    self.history_length += 1
                self.phase = total & PHASE_MASK
            self.tap_index[cycle + 1] = self.history_length - 1
            self.phase_at[cycle + 1] = self.phase
            self.half_chip_at[cycle + 1] = self.half_chip
        return self

    def _boundary_cycle(self, boundary):
        self._gain_boundary(boundary)
        if self.mode == MODE_TRACK:
            delay = (((self.middle - self.half_chip) << PHASE_BITS) - self.phase) % (HALF_CHIPS << PHASE_BITS)
            self.state["altitude"].set(boundary, delay >> 10)
            self._irq(boundary, IRQ_ALT_UPDATE, boundary, boundary + 1)


def main():
    harness = Harness(20000)
    print("freesia-ralt model: latency at the bench's clock timing")
    for line in harness.latency_report():
        print("  " + line)
    for delay in (2.0, 10.0, 2.0 * (100 - 8)):
        print("  an echo delayed %.0f cycles at code_out peaks in bin %d" % (delay, echo_bin(harness, delay)))


if __name__ == "__main__":
    main()
