# ----------------------------------------------------------------------------
# shrikebill_model.py
# Bit-accurate reference model of the datapath
# ----------------------------------------------------------------------------
"""Bit-accurate model of the Shrikebill-EC datapath, one call per sample.

Sample 0 is the first sample processed after the datapath becomes ready, with
every memory cleared, every coefficient zero and tap t at lag 7 + t.

    model = ShrikebillModel(active_taps=12, **TRACKING_SETTINGS)
    y_i, y_q = model.step(r_i, r_q)

The closed-loop helpers feed the model's own output back into its input
through an echo path, with an OFDM-like source as the wanted signal.
"""

import cmath
import math
import random

# ----------------------------------------------------------------------------
# Sizes and register map
# ----------------------------------------------------------------------------

FIRST_LAG      = 7
DELAY_DEPTH    = 512
BANK_DEPTH     = 256
GROUP_LAGS     = 6
SWEEP_GROUPS   = 43
LANE_TAPS      = 12
MOVE_DELAY     = 3
MAX_INTEG_LOG2 = 8

CTRL = 0x00
GAIN = 0x01
MU   = 0x02
EST  = 0x03
MON  = 0x04

RESET_SETTINGS = {
    "gain":          0x100,
    "mu_shift":      12,
    "integ_log2":    8,
    "smooth_shift":  3,
    "hyst_shift":    1,
    "mon_threshold": 0x07FF,
    "mon_shift":     4,
    "adapt_en":      1,
    "select_en":     1,
}

# Settings for an echo about 10 dB below a full-scale OFDM input. With a
# mu_shift under 12 the gradient noise of the taps exceeds the echo removed.
# Integration over fewer than 256 sweeps leaves a 0.3 echo too close to the
# empty lags for the selector to hold it.
TRACKING_SETTINGS = {
    "gain":          0x100,
    "mu_shift":      12,
    "integ_log2":    8,
    "smooth_shift":  3,
    "hyst_shift":    1,
    "mon_threshold": 0x0C00,
    "mon_shift":     4,
    "adapt_en":      1,
    "select_en":     1,
}


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# ----------------------------------------------------------------------------
# Register words
# ----------------------------------------------------------------------------

def register_words(settings, dp_hold=0):
    """Return (address, data) pairs that load the settings, CTRL last."""
    est = settings["integ_log2"] | settings["smooth_shift"] << 4 | settings["hyst_shift"] << 8
    mon = settings["mon_threshold"] | settings["mon_shift"] << 16
    ctrl = dp_hold | settings["adapt_en"] << 2 | settings["select_en"] << 3
    return [
        (GAIN, settings["gain"]),
        (MU, settings["mu_shift"]),
        (EST, est),
        (MON, mon),
        (CTRL, ctrl),
    ]


# ----------------------------------------------------------------------------
# Tap selector
# ----------------------------------------------------------------------------

class TapSelector:
    """Sorted list of (tap, lag, magnitude), strongest first."""

    def __init__(self, active_taps):
        self.entries = [[tap, FIRST_LAG + tap, 0] for tap in range(active_taps)]
        self.move = None

    def _insert(self, entry):
        position = 0
        for index, other in enumerate(self.entries):
            if other[2] >= entry[2]:
                position = index + 1
        self.entries.insert(position, entry)

    def dump(self, slot, lag, magnitude, select_en, hyst_shift):
        for entry in self.entries:
            if entry[1] == lag:
                self.entries.remove(entry)
                entry[2] = magnitude
                self._insert(entry)
                return

        weakest = self.entries[-1][2]
        if lag < FIRST_LAG or not select_en or self.move is not None:
            return
        if magnitude <= weakest + (weakest >> hyst_shift):
            return

        entry = self.entries.pop()
        entry[1] = lag
        entry[2] = magnitude
        self._insert(entry)
        self.move = (entry[0], lag, slot)


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------

class ShrikebillModel:

    def __init__(self, active_taps=12, **settings):
        if active_taps not in (12, 24, 36):
            raise ValueError("active_taps must be 12, 24 or 36")
        unknown = set(settings) - set(RESET_SETTINGS)
        if unknown:
            raise ValueError("unknown settings: " + ", ".join(sorted(unknown)))

        self.active_taps = active_taps
        self.lanes = active_taps // LANE_TAPS
        for name, value in RESET_SETTINGS.items():
            setattr(self, name, settings.get(name, value))

        self.sample = 0
        self.delay = [(0, 0)] * DELAY_DEPTH
        self.tap_lags = [FIRST_LAG + tap for tap in range(active_taps)]
        self.coefficients = [(0, 0)] * active_taps
        self.echo = (0, 0)
        self.residual = (0, 0)
        self.power = 0
        self.muted = False

        self.sum_i = [0] * DELAY_DEPTH
        self.sum_q = [0] * DELAY_DEPTH
        self.mag_store = [0] * DELAY_DEPTH
        self.group = 0
        self.sweep = 0
        self.selector = TapSelector(active_taps)

    # ------------------------------------------------------------------------
    # Host access
    # ------------------------------------------------------------------------

    def write_register(self, address, data):
        # dp_hold is ignored: a new model object is the datapath after release.
        if address == CTRL:
            self.adapt_en = data >> 2 & 1
            self.select_en = data >> 3 & 1
            if data >> 1 & 1:
                self.clear_mute()
        elif address == GAIN:
            self.gain = data & 0xFFF
        elif address == MU:
            self.mu_shift = data & 0xF
        elif address == EST:
            self.integ_log2 = data & 0xF
            self.smooth_shift = data >> 4 & 0xF
            self.hyst_shift = data >> 8 & 0xF
        elif address == MON:
            self.mon_threshold = data & 0xFFFF
            self.mon_shift = data >> 16 & 0xF

    def clear_mute(self):
        self.muted = False

    def selector_list(self):
        return [tuple(entry) for entry in self.selector.entries]

    # ------------------------------------------------------------------------
    # One slot
    # ------------------------------------------------------------------------

    def step(self, r_i, r_q):
        if not (-2048 <= r_i < 2048 and -2048 <= r_q < 2048):
            raise ValueError("input outside 12 bits")
        slot = self.sample

        self._apply_move(slot)

        # residual
        echo_i, echo_q = self.echo
        e_i = saturate(r_i - echo_i, 14)
        e_q = saturate(r_q - echo_q, 14)

        # gain and mute
        if self.muted:
            y_i = 0
            y_q = 0
        else:
            y_i = saturate((e_i * self.gain) >> 8, 12)
            y_q = saturate((e_q * self.gain) >> 8, 12)

        # stability monitor
        level = abs(e_i) + abs(e_q)
        self.power = (self.power + (((level << 8) - self.power) >> self.mon_shift)) & 0xFFFFFF
        if (self.power >> 8) > self.mon_threshold:
            self.muted = True

        self.delay[slot % DELAY_DEPTH] = (y_i, y_q)

        # The lanes read every coefficient before this slot's LMS writes it,
        # so the echo for sample m+1 uses the state left by slot m-1.
        self.echo = self._echo(slot + 1)

        if self.adapt_en:
            self._adapt(slot, e_i, e_q)

        for lag, magnitude in self._estimate(slot, r_i, r_q):
            self.selector.dump(slot, lag, magnitude, self.select_en, self.hyst_shift)

        self.residual = (e_i, e_q)
        self.sample += 1
        return y_i, y_q

    def _apply_move(self, slot):
        move = self.selector.move
        if move is None or move[2] + MOVE_DELAY != slot:
            return
        tap, lag, _ = move
        # The hardware drops the slot m+2 LMS write to this tap. Clearing the
        # coefficient here leaves the same state.
        self.tap_lags[tap] = lag
        self.coefficients[tap] = (0, 0)
        self.selector.move = None

    def _echo(self, target):
        acc_i = 0
        acc_q = 0
        for tap in range(self.active_taps):
            d_i, d_q = self.delay[(target - self.tap_lags[tap]) % DELAY_DEPTH]
            c_i, c_q = self.coefficients[tap]
            acc_i += c_i * d_i - c_q * d_q
            acc_q += c_i * d_q + c_q * d_i
        return saturate(acc_i >> 17, 14), saturate(acc_q >> 17, 14)

    def _step(self, gradient):
        # Rounded half up, since a plain floor biases every coefficient
        if self.mu_shift == 0:
            return gradient
        return (gradient + (1 << (self.mu_shift - 1))) >> self.mu_shift

    def _adapt(self, slot, e_i, e_q):
        first = LANE_TAPS * (slot % self.lanes)
        for tap in range(first, first + LANE_TAPS):
            d_i, d_q = self.delay[(slot - self.tap_lags[tap]) % DELAY_DEPTH]
            g_i = e_i * d_i + e_q * d_q
            g_q = e_q * d_i - e_i * d_q
            c_i, c_q = self.coefficients[tap]
            c_i = saturate(c_i + self._step(g_i), 18)
            c_q = saturate(c_q + self._step(g_q), 18)
            self.coefficients[tap] = (c_i, c_q)

    def _estimate(self, slot, r_i, r_q):
        # Out-of-range values are read as the nearest legal length.
        integ_log2 = min(max(self.integ_log2, 1), MAX_INTEG_LOG2)
        length = 1 << integ_log2
        dump_even = self.sweep % length == length - 1
        dump_odd = self.sweep % length == length // 2 - 1

        first = GROUP_LAGS * self.group
        last = min(first + GROUP_LAGS, BANK_DEPTH)
        dumps = []
        for parity, dump in ((0, dump_even), (1, dump_odd)):
            for index in range(first, last):
                lag = 2 * index + parity
                d_i, d_q = self.delay[(slot - lag) % DELAY_DEPTH]
                s_i = 1 if d_i >= 0 else -1
                s_q = 1 if d_q >= 0 else -1
                sum_i = wrap(self.sum_i[lag] + r_i * s_i + r_q * s_q, 24)
                sum_q = wrap(self.sum_q[lag] + r_q * s_i - r_i * s_q, 24)
                if not dump:
                    self.sum_i[lag] = sum_i
                    self.sum_q[lag] = sum_q
                    continue

                self.sum_i[lag] = 0
                self.sum_q[lag] = 0
                inst = min(abs(sum_i) + abs(sum_q), (1 << 24) - 1)
                stored = self.mag_store[lag]
                stored += ((inst << 8) - stored) >> self.smooth_shift
                self.mag_store[lag] = stored & 0xFFFFFFFF
                dumps.append((lag, min(self.mag_store[lag] >> 8, (1 << 20) - 1)))

        self.group += 1
        if self.group == SWEEP_GROUPS:
            self.group = 0
            self.sweep = (self.sweep + 1) & 0xFF
        return dumps


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------

IDFT_POINTS   = 64
CARRIER_LEVEL = 73
TWIDDLE_BITS  = 14

# Four-echo channel of the workload, (lag, h)
WORKLOAD_ECHOES = [(7, 0.25), (23, 0.1 - 0.1j), (150, 0.15j), (511, -0.2)]


def ofdm_source(count, seed=1):
    """QPSK on every carrier of a 64-point inverse DFT, clipped to 12 bits.

    Every carrier is used, so x is white and the canceller finds nothing in it
    to predict. The level gives about 580 rms per component.
    """
    twiddles = []
    for n in range(IDFT_POINTS):
        value = cmath.exp(2j * math.pi * n / IDFT_POINTS) * (1 << TWIDDLE_BITS)
        twiddles.append((round(value.real), round(value.imag)))

    rng = random.Random(seed)
    half = 1 << (TWIDDLE_BITS - 1)
    samples = []
    while len(samples) < count:
        symbol = []
        for carrier in range(IDFT_POINTS):
            a_i = CARRIER_LEVEL if rng.getrandbits(1) else -CARRIER_LEVEL
            a_q = CARRIER_LEVEL if rng.getrandbits(1) else -CARRIER_LEVEL
            symbol.append((carrier, a_i, a_q))
        for n in range(IDFT_POINTS):
            acc_i = 0
            acc_q = 0
            for carrier, a_i, a_q in symbol:
                w_i, w_q = twiddles[(carrier * n) % IDFT_POINTS]
                acc_i += a_i * w_i - a_q * w_q
                acc_q += a_i * w_q + a_q * w_i
            samples.append((saturate((acc_i + half) >> TWIDDLE_BITS, 12),
                            saturate((acc_q + half) >> TWIDDLE_BITS, 12)))
    return samples[:count]


def closed_loop(model, source, echoes):
    """Feed r[m] = sat12(x[m] + sum h * y[m - lag]) to the model.

    echoes is a list of (lag, h) with h complex. Each h is held in Q15, and the
    sum is rounded once. Yields one (x, r, y, e) record per sample, so the
    caller can look at the model between samples.
    """
    paths = [(lag, round(h.real * 32768), round(h.imag * 32768)) for lag, h in echoes]
    outputs = []
    for slot, (x_i, x_q) in enumerate(source):
        acc_i = 0
        acc_q = 0
        for lag, h_i, h_q in paths:
            if slot >= lag:
                y_i, y_q = outputs[slot - lag]
                acc_i += h_i * y_i - h_q * y_q
                acc_q += h_i * y_q + h_q * y_i
        r_i = saturate(x_i + ((acc_i + (1 << 14)) >> 15), 12)
        r_q = saturate(x_q + ((acc_q + (1 << 14)) >> 15), 12)

        y = model.step(r_i, r_q)
        outputs.append(y)
        yield (x_i, x_q), (r_i, r_q), y, model.residual


def echo_reduction_db(records, first, last):
    """Echo power at the input over echo power left in the residual."""
    echo = 0
    left = 0
    for (x_i, x_q), (r_i, r_q), _, (e_i, e_q) in records[first:last]:
        echo += (r_i - x_i) ** 2 + (r_q - x_q) ** 2
        left += (e_i - x_i) ** 2 + (e_q - x_q) ** 2
    if echo == 0:
        raise ValueError("no echo in samples %d to %d" % (first, last))
    return 10 * math.log10(echo / max(left, 1))
