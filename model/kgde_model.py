# Kyoto-GDE reference model

import math
from collections import deque

import numpy as np

BINS = 128
POINTS = 256
FRAME_CYCLES = 128
PORTS = 4
NOMINAL = 16384
INIT_CYCLES = 256
FIT_INTERVAL = 64
QUEUE_DEPTH = 4
INVERSE_LIMIT = 131071
PILOT_LIMIT = 384

# Partition pin timing in clk cycles
TX_LATENCY = 6
START_LEAD = 2
RX_PIN_DELAY = 1

# Model conventions where the specification gives no cycle count
FRAME_ERROR_LATENCY = 2
ESTIMATE_LATENCY = 9
TAP_WRITE_LATENCY = 4
HISTORY_WRITE_DELAY = 2


# Sine table

def _cosine_entry(index):
    return int(math.floor(128.0 * math.cos(2.0 * math.pi * index / 256) + 0.5))


COS = tuple(_cosine_entry(i) for i in range(256))
SIN = tuple(COS[(i - 64) % 256] for i in range(256))
COS_ARRAY = np.array(COS, dtype=np.int64)
SIN_ARRAY = np.array(SIN, dtype=np.int64)


def table_lookup(phase):
    index = (phase >> 8) & 0xFF
    return COS[index], SIN[index]


# Rounding and saturation

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sign(value):
    return (value > 0) - (value < 0)


# Word formats

def pack_taps(taps):
    word = 0
    for k, coefficient in enumerate(taps):
        word |= to_unsigned(coefficient, 10) << (10 * k)
    return word


def unpack_taps(word):
    return tuple(to_signed(word >> (10 * k), 10) for k in range(6))


IDENTITY_TAPS = (256, 0, 0, 0, 0, 0)
IDENTITY_WORD = pack_taps(IDENTITY_TAPS)


def pack_estimate(i, q):
    return to_unsigned(i, 16) | (to_unsigned(q, 16) << 16)


def unpack_estimate(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


NOMINAL_WORD = pack_estimate(NOMINAL, 0)


def pack_sample(i, q):
    return to_unsigned(i, 10) | (to_unsigned(q, 10) << 10)


def unpack_sample(word):
    return to_signed(word, 10), to_signed(word >> 10, 10)


# FIR

def fir(taps, x0, x1, x2):
    h0_i, h0_q, h1_i, h1_q, h2_i, h2_q = taps
    acc_i = (16 * (h0_i * x0[0] - h0_q * x0[1])
             + (h1_i * x1[0] - h1_q * x1[1])
             + (h2_i * x2[0] - h2_q * x2[1]))
    acc_q = (16 * (h0_i * x0[1] + h0_q * x0[0])
             + (h1_i * x1[1] + h1_q * x1[0])
             + (h2_i * x2[1] + h2_q * x2[0]))
    return saturate((acc_i + 2048) >> 12, 10), saturate((acc_q + 2048) >> 12, 10)


def fir_response(taps, theta):
    h0 = complex(taps[0], taps[1]) / 256.0
    h1 = complex(taps[2], taps[3]) / 4096.0
    h2 = complex(taps[4], taps[5]) / 4096.0
    return h0 + h1 * np.exp(-1j * theta) + h2 * np.exp(-2j * theta)


def frame_phase(freq):
    return 2.0 * math.pi * freq * FRAME_CYCLES / 65536.0


# Leak step

def leak_coefficient(old, fit, leak):
    difference = fit - old
    if difference == 0:
        return old
    magnitude = abs(difference)
    step = magnitude if leak == 0 else (magnitude + (1 << (leak - 1))) >> leak
    step = max(step, 1)
    return old + step if difference > 0 else old - step


def leak_word(old_word, fit_word, leak):
    old = unpack_taps(old_word)
    fit = unpack_taps(fit_word)
    return pack_taps([leak_coefficient(o, f, leak) for o, f in zip(old, fit)])


# Fit engine

def fit_inverse(s_i, s_q):
    m = s_i * s_i + s_q * s_q
    if m == 0:
        return INVERSE_LIMIT, 0
    v_i = min(INVERSE_LIMIT, ((1 << 30) * abs(s_i) + m) // (2 * m))
    v_q = min(INVERSE_LIMIT, ((1 << 30) * abs(s_q) + m) // (2 * m))
    return sign(s_i) * v_i, -sign(s_q) * v_q


def fit_terms(p0, p1, lower, upper, bin_number):
    s_lo = (lower[0] + p0[0], lower[1] + p0[1])
    s_c = (p0[0] + p1[0], p0[1] + p1[1])
    s_hi = (p1[0] + upper[0], p1[1] + upper[1])
    v_lo = fit_inverse(*s_lo)
    v_c = fit_inverse(*s_c)
    v_hi = fit_inverse(*s_hi)

    d = (v_hi[0] - v_lo[0], v_hi[1] - v_lo[1])
    g1 = (-d[1], d[0])
    a2 = (v_hi[0] + v_lo[0], v_hi[1] + v_lo[1])
    b2 = (2 * v_c[0] - g1[0], 2 * v_c[1] - g1[1])
    s = 1 if bin_number % 2 == 0 else -1
    big_h0 = (a2[0] + b2[0], a2[1] + b2[1])
    big_h1 = (2 * s * g1[0], 2 * s * g1[1])
    big_h2 = (b2[0] - a2[0], b2[1] - a2[1])

    taps = (saturate(round_shift(big_h0[0], 8), 10), saturate(round_shift(big_h0[1], 8), 10),
            saturate(round_shift(big_h1[0], 4), 10), saturate(round_shift(big_h1[1], 4), 10),
            saturate(round_shift(big_h2[0], 4), 10), saturate(round_shift(big_h2[1], 4), 10))
    return {"v_lo": v_lo, "v_c": v_c, "v_hi": v_hi,
            "H0": big_h0, "H1": big_h1, "H2": big_h2, "taps": taps}


def fit_taps(p0, p1, lower, upper, bin_number):
    return fit_terms(p0, p1, lower, upper, bin_number)["taps"]


def fit_operands(store, bin_number):
    p0 = unpack_estimate(store[point_index(bin_number, 0)])
    p1 = unpack_estimate(store[point_index(bin_number, 1)])
    lower = p0 if bin_number == 0 else unpack_estimate(store[point_index(bin_number - 1, 1)])
    upper = p1 if bin_number == BINS - 1 else unpack_estimate(store[point_index(bin_number + 1, 0)])
    return p0, p1, lower, upper


def fit_bin(store, bin_number):
    return pack_taps(fit_taps(*fit_operands(store, bin_number), bin_number))


# Point positions

def point_index(bin_number, parity):
    return 2 * bin_number + parity


def point_freq(bin_number, parity):
    return 256 * (bin_number - 64) - 64 + 128 * parity


def freq_bin(freq):
    return ((to_signed(freq, 16) + 16448) >> 8) % BINS


# Sweep order

def dwell_count(correlators):
    return 2 * (-(-BINS // correlators))


def dwell_points(correlators, dwell):
    group = dwell >> 1
    parity = dwell & 1
    first = correlators * group
    return [(b, parity) for b in range(first, min(first + correlators, BINS))]


def sweep_order(correlators):
    return [dwell_points(correlators, j) for j in range(dwell_count(correlators))]


# Pilot generator

def pilot_sample(freqs, n):
    pilot_i = pilot_q = 0
    for freq in freqs:
        cosine, sine = table_lookup((n * freq) & 0xFFFF)
        pilot_i += cosine
        pilot_q += sine
    return pilot_i, pilot_q


def tone_indices(freq, count):
    n = np.arange(count, dtype=np.int64)
    return ((n * freq) & 0xFFFF) >> 8


def pilot_samples(freqs, count):
    pilot_i = np.zeros(count, dtype=np.int64)
    pilot_q = np.zeros(count, dtype=np.int64)
    for freq in freqs:
        index = tone_indices(freq, count)
        pilot_i += COS_ARRAY[index]
        pilot_q += SIN_ARRAY[index]
    return pilot_i, pilot_q


# Fit queueing rule

class SweepProgress:

    def __init__(self):
        self.written = set()
        self.queued = set()

    def start(self):
        self.written.clear()
        self.queued.clear()

    def _complete(self, bin_number):
        needed = [point_index(bin_number, 0), point_index(bin_number, 1)]
        if bin_number < BINS - 1:
            needed.append(point_index(bin_number + 1, 0))
        return all(k in self.written for k in needed)

    def write(self, point):
        self.written.add(point)
        bin_number, parity = point >> 1, point & 1
        candidates = [bin_number]
        if parity == 0 and bin_number > 0:
            candidates.insert(0, bin_number - 1)
        ready = []
        for b in candidates:
            if b not in self.queued and self._complete(b):
                self.queued.add(b)
                ready.append(b)
        return ready


# Round-robin arbiter

class RoundRobinArbiter:

    def __init__(self, ports=PORTS):
        self.ports = ports
        self.pointer = 0

    def grant(self, requests):
        for k in range(self.ports):
            port = (self.pointer + k) % self.ports
            if requests[port]:
                self.pointer = (port + 1) % self.ports
                return port
        return None


class FitScheduler:

    def __init__(self, ports=PORTS):
        self.queues = [deque() for _ in range(ports)]
        self.arbiter = RoundRobinArbiter(ports)
        self.last_start = None

    def full(self, port):
        return len(self.queues[port]) >= QUEUE_DEPTH

    def push(self, port, bin_number):
        if self.full(port):
            raise OverflowError("fit queue of port %d is full" % port)
        self.queues[port].append(bin_number)

    def tick(self, cycle):
        if self.last_start is not None and cycle < self.last_start + FIT_INTERVAL:
            return None
        port = self.arbiter.grant([len(q) > 0 for q in self.queues])
        if port is None:
            return None
        self.last_start = cycle
        return port, self.queues[port].popleft()


# Correlator

def correlate(samples, phases, dwell):
    shift = max(dwell, 1)
    acc_i = acc_q = 0
    for (x_i, x_q), phase in zip(samples, phases):
        r_i, r_q = table_lookup(phase & 0xFFFF)
        acc_i += x_i * r_i + x_q * r_q
        acc_q += x_q * r_i - x_i * r_q
    return saturate(round_shift(acc_i, shift), 16), saturate(round_shift(acc_q, shift), 16)


class Correlator:

    def __init__(self, index):
        self.index = index
        self.loaded = False
        self.armed = False
        self.freq = 0
        self.bin = 0
        self.products = []

    def load(self, freq):
        # Ignore a load into an armed correlator; the sweep loads only between dwells.
        if self.armed:
            return
        self.freq = to_signed(freq, 16)
        self.bin = freq_bin(freq)
        self.loaded = True

    def start(self, cycle, dwell, loop_delay):
        if not self.loaded:
            return
        self.armed = True
        self.dwell = max(dwell, 1)

        # Count the phase at this partition's pins: pilot_on rises two cycles after pref_start,
        # and a marker reaches this pin one cycle after the top's rx pin.
        self.origin = cycle + START_LEAD + RX_PIN_DELAY + loop_delay
        self.markers = 0
        self.reference = (0, 0)
        self.acc_i = 0
        self.acc_q = 0
        self.count = 0
        self.error = False
        self.products = []

    def stop(self):
        self.armed = False
        self.loaded = False

    def marker(self, cycle):
        if not self.armed or cycle < self.origin:
            return
        self.markers += 1
        if self.markers >= 3:
            self.reference = table_lookup(((cycle - self.origin) * self.freq) & 0xFFFF)

    def frame_error(self):
        if self.armed and self.markers >= 1:
            self.error = True

    def sample(self, bin_number, x_i, x_q):
        if not self.armed or self.markers < 3 or bin_number != self.bin:
            return None
        r_i, r_q = self.reference
        product = (x_i * r_i + x_q * r_q, x_q * r_i - x_i * r_q)
        self.products.append(product)
        self.acc_i += product[0]
        self.acc_q += product[1]
        self.count += 1
        if self.count < (1 << self.dwell):
            return None
        estimate = (saturate(round_shift(self.acc_i, self.dwell), 16),
                    saturate(round_shift(self.acc_q, self.dwell), 16),
                    self.error)
        self.stop()
        return estimate


# Equalizer partition

class PartitionConfig:

    def __init__(self, enable=1, bypass=0, leak=4, dwell=2, loop_delay=16):
        self.enable = enable
        self.bypass = bypass
        self.leak = leak
        self.dwell = dwell
        self.loop_delay = loop_delay


class PartitionOutputs:

    __slots__ = ("tx_valid", "tx_frame", "tx_i", "tx_q", "est_valid", "est_error",
                 "est_sel", "est_i", "est_q", "sts_ready", "sts_active", "sts_frame_error")

    def __init__(self, **fields):
        for name in self.__slots__:
            setattr(self, name, fields.get(name, 0))


class Partition:

    def __init__(self, correlators=2, config=None, init_cycles=0):
        self.config = config or PartitionConfig()
        self.correlators = [Correlator(k) for k in range(correlators)]
        self.init_cycles = init_cycles
        self.cycle = 0

        self.count = 0
        self.history = [[(0, 0), (0, 0)] for _ in range(BINS)]
        self.in_flight = deque()
        self.banks = [[IDENTITY_WORD] * BINS, [IDENTITY_WORD] * BINS]
        self.active = [0] * BINS
        self.pending = set()
        self.tap_writes = deque()

        self.tx_queue = deque()
        self.error_queue = deque()
        self.estimate_queue = deque()
        self.estimate_ready = []
        self.tx_hold = (0, 0, 0)

    def loop_delay(self):
        return min(max(self.config.loop_delay, 16), 1023)

    def active_word(self, bin_number):
        return self.banks[self.active[bin_number]][bin_number]

    def tap_macros(self):
        words = [self.banks[address >> 7][address & 127] for address in range(256)]
        return [w & ((1 << 30) - 1) for w in words], [w >> 30 for w in words]

    # Pin outputs of this cycle
    def _outputs(self, cycle):
        out = PartitionOutputs()
        out.sts_ready = int(cycle >= self.init_cycles)
        out.sts_active = int(any(c.armed for c in self.correlators))
        if self.tx_queue and self.tx_queue[0][0] == cycle:
            _, frame, y_i, y_q = self.tx_queue.popleft()
            out.tx_valid = 1
            self.tx_hold = (frame, y_i, y_q)
        out.tx_frame, out.tx_i, out.tx_q = self.tx_hold
        if self.error_queue and self.error_queue[0] == cycle:
            self.error_queue.popleft()
            out.sts_frame_error = 1

        # Release finished estimates lowest index first
        while self.estimate_ready and self.estimate_ready[0][0] <= cycle:
            _, batch = self.estimate_ready.pop(0)
            self.estimate_queue.extend(sorted(batch))
        if self.estimate_queue:
            sel, est_i, est_q, error = self.estimate_queue.popleft()
            out.est_valid = 1
            out.est_sel = sel
            out.est_i = est_i
            out.est_q = est_q
            out.est_error = int(error)
        return out

    def _read_history(self, cycle, bin_number):
        for write_cycle, b, words in reversed(self.in_flight):
            if b == bin_number and write_cycle >= cycle:
                return words
        return tuple(self.history[bin_number])

    def _retire_history(self, cycle):
        while self.in_flight and self.in_flight[0][0] < cycle:
            _, b, words = self.in_flight.popleft()
            self.history[b] = list(words)

    def _sample(self, cycle, frame, x):
        # Take a sample without a marker at count 0 as a frame error, also straight after reset,
        # since the counter cannot tell its reset value from a wrap.
        if frame:
            error = self.count != 0
            bin_number = 0
        else:
            error = self.count == 0
            bin_number = self.count
        self.count = (bin_number + 1) % BINS

        # Swap written bins at a marker
        if frame:
            for b in self.pending:
                self.active[b] ^= 1
            self.pending.clear()
            for correlator in self.correlators:
                correlator.marker(cycle)
        if error:
            self.error_queue.append(cycle + FRAME_ERROR_LATENCY)
            for correlator in self.correlators:
                correlator.frame_error()

        # Read history with the in-flight bypass
        read_cycle = cycle + 1
        self._retire_history(read_cycle)
        x1, x2 = self._read_history(read_cycle, bin_number)
        self.in_flight.append((read_cycle + HISTORY_WRITE_DELAY, bin_number, (x, x1)))

        # Filter or bypass
        if self.config.bypass:
            y = x
        else:
            y = fir(unpack_taps(self.active_word(bin_number)), x, x1, x2)
        self.tx_queue.append((cycle + TX_LATENCY, frame, y[0], y[1]))

        # Accumulate pilot correlations
        finished = []
        for correlator in self.correlators:
            estimate = correlator.sample(bin_number, x[0], x[1])
            if estimate is not None:
                finished.append((correlator.index,) + estimate)
        if finished:
            self.estimate_ready.append((cycle + ESTIMATE_LATENCY, finished))
        return bin_number

    def _make_tap_writes(self, cycle):
        while self.tap_writes and self.tap_writes[0][0] <= cycle:
            _, bin_number, data = self.tap_writes.popleft()
            old = self.active_word(bin_number)
            self.banks[1 - self.active[bin_number]][bin_number] = leak_word(old, data, self.config.leak)
            self.pending.add(bin_number)

    def step(self, rx_valid=0, rx_frame=0, rx_i=0, rx_q=0, tap_wr=0, tap_bin=0, tap_data=0,
             pref_load=0, pref_sel=0, pref_freq=0, pref_start=0, pref_abort=0):
        cycle = self.cycle
        out = self._outputs(cycle)
        self.last_bin = None
        if cycle >= self.init_cycles:
            enable = self.config.enable

            # Pilot-reference commands
            if enable and pref_load and pref_sel < len(self.correlators):
                self.correlators[pref_sel].load(pref_freq)
            if enable and pref_abort:
                for correlator in self.correlators:
                    if correlator.armed:
                        correlator.stop()
            elif enable and pref_start:
                for correlator in self.correlators:
                    correlator.start(cycle, self.config.dwell, self.loop_delay())

            if rx_valid:
                self.last_bin = self._sample(cycle, rx_frame, (to_signed(rx_i, 10), to_signed(rx_q, 10)))

            if enable and tap_wr:
                self.tap_writes.append((cycle + TAP_WRITE_LATENCY, tap_bin & 127, tap_data))

            # Make due writes after the sample, so that a marker in the same cycle misses them
            self._make_tap_writes(cycle)
        self.cycle += 1
        return out


# Loop bench

class Channelizer:

    def __init__(self, window="hann", length=256):
        k = np.arange(length)
        if window == "hann":
            weights = 0.5 - 0.5 * np.cos(2.0 * np.pi * k / length)
        else:
            weights = np.ones(length)
        centre = length // 2

        # Scale for unit gain at the quarter-bin points, so that a unity loop reads 16384
        point_gain = np.sum(weights * np.cos(2.0 * np.pi * (k - centre) / 1024.0))
        self.length = length
        self.weights = weights / point_gain

        # Refer every bin to the window centre, so that all bins keep the absolute phase of cycle t - 128
        centres = (np.arange(BINS) - 64) / 256.0
        self.matrix = self.weights[:, None] * np.exp(2j * np.pi * np.outer(k - centre, centres))

    def response(self, offset):
        k = np.arange(self.length)
        return np.sum(self.weights * np.exp(-2j * np.pi * offset * (k - self.length // 2)))

    def frames(self, signal, first_cycle, markers):
        rows = []
        for t in markers:
            end = t - first_cycle
            window = np.zeros(self.length, dtype=complex)
            start = end - self.length + 1
            low = max(start, 0)
            window[low - start:] = signal[low:end + 1]
            rows.append(window[::-1])
        return np.array(rows) @ self.matrix

    @staticmethod
    def quantize(values):
        i = np.clip(np.floor(values.real + 0.5), -512, 511).astype(np.int64)
        q = np.clip(np.floor(values.imag + 0.5), -512, 511).astype(np.int64)
        return i, q


class LoopBench:

    def __init__(self, partition, response, analog_delay, marker_offset=0, channelizer=None):
        self.partition = partition
        self.response = response
        self.analog_delay = analog_delay
        self.marker_offset = marker_offset
        self.channelizer = channelizer or Channelizer()

    def loop_signal(self, freqs, c0, first_cycle, last_cycle):
        count = last_cycle - first_cycle + 1
        signal = np.zeros(count, dtype=complex)

        # Delay by the analog part only; the channelizer's window centre adds the other 128 cycles
        start = c0 + self.analog_delay
        if start > last_cycle:
            return signal
        low = max(start, first_cycle)
        n = np.arange(low - start, last_cycle - start + 1)
        for freq in freqs:
            index = ((n * freq) & 0xFFFF) >> 8
            tone = COS_ARRAY[index] + 1j * SIN_ARRAY[index]
            signal[low - first_cycle:] += self.response(freq / 65536.0) * tone
        return signal

    def align(self):
        while (self.partition.cycle - RX_PIN_DELAY - self.marker_offset) % FRAME_CYCLES:
            self.partition.step()

    def run_dwell(self, freqs, start_delay=8):
        partition = self.partition
        loop_delay = partition.loop_delay()
        dwell = max(partition.config.dwell, 1)

        # Plan the dwell on the running frame grid
        first = partition.cycle
        start = first + start_delay
        c0 = start + START_LEAD
        span = loop_delay + FRAME_CYCLES * ((1 << dwell) + 5) + 4 * ESTIMATE_LATENCY
        top = first - RX_PIN_DELAY
        first_marker = top - (top - self.marker_offset) % FRAME_CYCLES
        markers = list(range(first_marker, c0 + span, FRAME_CYCLES))
        first_top = first_marker - self.channelizer.length
        signal = self.loop_signal(freqs, c0, first_top, markers[-1])
        x_i, x_q = self.channelizer.quantize(self.channelizer.frames(signal, first_top, markers))

        # Stream samples until every correlator has answered
        estimates = {}
        while len(estimates) < len(freqs):
            offset = partition.cycle - RX_PIN_DELAY - first_marker
            frame, b = divmod(offset, FRAME_CYCLES)
            if frame >= len(markers):
                break
            load = partition.cycle - first
            commands = {}
            if load < len(freqs):
                commands = {"pref_load": 1, "pref_sel": load,
                            "pref_freq": to_unsigned(freqs[load], 16)}
            out = partition.step(rx_valid=1, rx_frame=int(b == 0),
                                 rx_i=int(x_i[frame, b]), rx_q=int(x_q[frame, b]),
                                 pref_start=int(partition.cycle == start), **commands)
            if out.est_valid:
                estimates[out.est_sel] = (out.est_i, out.est_q, out.est_error)
        return [estimates.get(k) for k in range(len(freqs))]
