"""Bit-exact fixed-point chain of cerise_sync: ingress, search and SSB engine."""

from dataclasses import dataclass, field

import numpy as np

from model import sequences


@dataclass
class Settings:
    gain: tuple = (16, 16)
    search_shift: int = 6
    peak_window: int = 64
    threshold: int = 0x400
    soft_shift: int = 10
    lanes: int = 42

    def __post_init__(self):
        if not (21 <= self.lanes <= 41 or self.lanes in (42, 44, 46, 48)):
            raise ValueError("LANES of %d is neither 21 to 41 nor 42, 44, 46 or 48" % self.lanes)

    def alternating(self):
        """One antenna searched at a time, with LANES of 21 to 41."""
        return self.lanes < 42

    def operations_per_lane(self):
        """Core cycles the array takes for one search sample."""
        lanes = self.lanes if self.alternating() else self.lanes // 2
        return -(-384 // lanes)

    def search_shift_used(self):
        return min(self.search_shift, 11)

    def peak_window_used(self):
        return max(self.peak_window, 1)


# Integer helpers
def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(x, low, high)


def cmul_conj(ar, ai, br, bi):
    """(ar + j ai) conj(br + j bi)."""
    return ar * br + ai * bi, ai * br - ar * bi


# Ingress
def apply_gain(x, gain):
    return sat((np.asarray(x, dtype=np.int64) * gain + 8) >> 4, 12)


def ring_quantize(x_gained):
    return sat((x_gained + 8) >> 4, 8)


def halfband(x_gained):
    """y(m) for every m whose input 2m + 1 has arrived."""
    count = len(x_gained) // 2
    padded = np.concatenate([np.zeros(5, dtype=np.int64), x_gained])
    m = np.arange(count)

    def tap(n):
        return padded[n + 5]

    acc = (-tap(2 * m + 1) + 9 * tap(2 * m - 1) + 16 * tap(2 * m - 2)
           + 9 * tap(2 * m - 3) - tap(2 * m - 5) + 16)
    return sat(acc >> 5, 12)


def search_quantize(y, shift):
    if shift == 0:
        return sat(y, 4)
    return sat((y + (1 << (shift - 1))) >> shift, 4)


@dataclass
class Ingress:
    """Per-sample streams of one run, indexed by ring write index n or search index m."""
    ring_i: np.ndarray
    ring_q: np.ndarray
    search_i: np.ndarray
    search_q: np.ndarray


def ingress(sample_i, sample_q, settings):
    """sample_i, sample_q: integer arrays (samples, 2 antennas)."""
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    ring_i = np.zeros_like(sample_i)
    ring_q = np.zeros_like(sample_q)
    count = len(sample_i) // 2
    search_i = np.zeros((count, 2), dtype=np.int64)
    search_q = np.zeros((count, 2), dtype=np.int64)
    shift = settings.search_shift_used()
    for antenna in range(2):
        gained_i = apply_gain(sample_i[:, antenna], settings.gain[antenna])
        gained_q = apply_gain(sample_q[:, antenna], settings.gain[antenna])
        ring_i[:, antenna] = ring_quantize(gained_i)
        ring_q[:, antenna] = ring_quantize(gained_q)
        search_i[:, antenna] = search_quantize(halfband(gained_i), shift)
        search_q[:, antenna] = search_quantize(halfband(gained_q), shift)
    return Ingress(ring_i, ring_q, search_i, search_q)


# Correlator array and combiner
def _windows(values, taps=128):
    """Row m holds values(m - 127) ... values(m), zero before the first."""
    padded = np.concatenate([np.zeros(taps - 1, dtype=np.int64), values])
    return np.lib.stride_tricks.sliding_window_view(padded, taps)


def correlate(search_i, search_q):
    """C(a, s, m) as integer arrays re, im of shape (2, 3, samples)."""
    count = len(search_i)
    re = np.zeros((2, 3, count), dtype=np.int64)
    im = np.zeros((2, 3, count), dtype=np.int64)
    for s in range(3):
        reference = sequences.c_s(s)
        c_re = reference.real.astype(np.int64)
        c_im = reference.imag.astype(np.int64)
        for a in range(2):
            window_i = _windows(search_i[:, a])
            window_q = _windows(search_q[:, a])
            re[a, s] = window_i @ c_re + window_q @ c_im
            im[a, s] = window_q @ c_re - window_i @ c_im
    return re, im


def combine(corr_re, corr_im):
    """M_s(m), shape (3, samples)."""
    return (corr_re ** 2 + corr_im ** 2).sum(axis=0)


def antenna_energy(search_i, search_q):
    """E_a(m), shape (2, samples)."""
    energy = np.zeros((2, len(search_i)), dtype=np.int64)
    for a in range(2):
        energy[a] = _windows(search_i[:, a] ** 2).sum(axis=1) + _windows(search_q[:, a] ** 2).sum(axis=1)
    return energy


def window_energy(search_i, search_q):
    return antenna_energy(search_i, search_q).sum(axis=0)


@dataclass
class Peak:
    m: int
    nid2: int
    metric: int
    confirmed: int = 0
    antenna: int = 0
    position: int = None

    @property
    def p0(self):
        return 2 * self.m - 256

    @property
    def confirm_sample(self):
        """Ring write index n whose arrival produces the confirming search sample."""
        return 2 * self.confirmed + 1


@dataclass
class Search:
    metrics: np.ndarray
    energy: np.ndarray
    candidate: np.ndarray
    peaks: list = field(default_factory=list)
    antenna: np.ndarray = None
    blanked: np.ndarray = None


def track_peaks(metric, candidate, window, nid2=0):
    """Confirmed peaks of one sequence from its per-sample candidate flags."""
    peaks = []
    held = None
    count = 0
    for m in range(len(candidate)):
        if candidate[m] and (held is None or metric[m] > held.metric):
            held = Peak(m, nid2, int(metric[m]))
            count = 0
            continue
        if held is None:
            continue
        count += 1
        if count == window:
            held.confirmed = m
            peaks.append(held)
            held = None
    return peaks


# Alternating antennas
DWELL = 622592
HALF_FRAME = 384000
HALF_FRAME_INDEX = 32
COUNTS_PER_SAMPLE = 20


@dataclass
class Lock:
    """One locked interval, in search samples.

    sample is the first search sample to enter after LOCK acts and count the
    frame count then, end the first one after the lock ends (None if never).
    The frame count runs at the nominal COUNTS_PER_SAMPLE, so the crossings
    placed from it are exact only to a sample or so. Cases keep their bursts
    well away from them.
    """
    sample: int
    count: int
    index: int = 0
    period_code: int = 0
    phase: int = 0
    end: int = None

    def period(self):
        return 1 << min(self.period_code, 5)

    def due(self, half_frame):
        return half_frame % self.period() == self.phase % self.period()

    def crossings(self, stop):
        """(first search sample after it, new half-frame index, due) for each crossing."""
        stop = stop if self.end is None else min(stop, self.end)
        half_frame = (self.index + (self.count >= HALF_FRAME)) % HALF_FRAME_INDEX
        crossing = (self.count // HALF_FRAME + 1) * HALF_FRAME
        found = []
        while True:
            sample = self.sample + -(-(crossing - self.count) // COUNTS_PER_SAMPLE)
            if sample >= stop:
                return found
            half_frame = (half_frame + 1) % HALF_FRAME_INDEX
            found.append((sample, half_frame, self.due(half_frame)))
            crossing += HALF_FRAME

    def toggles(self, stop):
        return [sample for sample, _, due in self.crossings(stop) if due]


def antenna_toggles(count, locks=()):
    """Search samples that are the first on a new antenna.

    The dwell count restarts at the stream start and at each end of lock,
    and runs only while searching. A dwell that would end on the lock's own
    sample is taken as cleared by LOCK.
    """
    toggles = []
    search_start = 0
    for lock in sorted(locks, key=lambda lock: lock.sample):
        toggles += range(search_start + DWELL, min(lock.sample, count), DWELL)
        toggles += lock.toggles(count)
        if lock.end is None:
            return toggles
        search_start = lock.end
    toggles += range(search_start + DWELL, count, DWELL)
    return toggles


def searched_antennas(count, lanes, locks=()):
    """Antenna searched when each sample entered, and the blanked samples.

    The first LANES - 1 correlations after a toggle hold terms of both
    antennas and are blanked.
    """
    antenna = np.zeros(count, dtype=np.int64)
    blanked = np.zeros(count, dtype=bool)
    for toggle in antenna_toggles(count, locks):
        antenna[toggle:] ^= 1
        blanked[toggle:toggle + lanes - 1] = True
    return antenna, blanked


def alternating_metrics(corr_re, corr_im, antenna, blanked):
    """M_s(m) from the searched antenna alone, zero where blanked."""
    samples = np.arange(corr_re.shape[2])
    metrics = corr_re[antenna, :, samples].T ** 2 + corr_im[antenna, :, samples].T ** 2
    metrics[:, blanked] = 0
    return metrics


def search(stream, settings, locks=()):
    """Candidates and peaks. energy is the one of the threshold test, E or 2 E_a."""
    corr_re, corr_im = correlate(stream.search_i, stream.search_q)
    antenna = blanked = None
    if settings.alternating():
        antenna, blanked = searched_antennas(len(stream.search_i), settings.lanes, locks)
        metrics = alternating_metrics(corr_re, corr_im, antenna, blanked)
        own = antenna_energy(stream.search_i, stream.search_q)
        energy = 2 * own[antenna, np.arange(len(antenna))]
    else:
        metrics = combine(corr_re, corr_im)
        energy = window_energy(stream.search_i, stream.search_q)
    candidate = 64 * metrics > settings.threshold * energy[None, :]
    peaks = []
    for s in range(3):
        peaks += track_peaks(metrics[s], candidate[s], settings.peak_window_used(), s)
    if antenna is not None:
        for peak in peaks:
            peak.antenna = int(antenna[peak.m])

    # report order: by confirming sample, then lowest N_ID2
    peaks.sort(key=lambda peak: (peak.confirmed, peak.nid2))
    return Search(metrics, energy, candidate, peaks, antenna, blanked)


# FFT
def fft256(z_re, z_im):
    """Bit-reversed load, eight radix-2 stages with rounding and saturation."""
    order = np.array([sequences.bit_reverse(k) for k in range(256)])
    a_re = np.zeros(256, dtype=np.int64)
    a_im = np.zeros(256, dtype=np.int64)
    a_re[order] = z_re
    a_im[order] = z_im
    for stage in range(1, 9):
        span = 1 << (stage - 1)
        index = np.arange(256)
        top = index[(index & span) == 0]
        bottom = top + span
        k = (top % span) * (128 // span)
        wr = sequences.TWIDDLE_WR[k]
        wi = sequences.TWIDDLE_WI[k]
        t_re = (a_re[bottom] * wr - a_im[bottom] * wi + (1 << 14)) >> 15
        t_im = (a_re[bottom] * wi + a_im[bottom] * wr + (1 << 14)) >> 15
        b_re = np.empty_like(a_re)
        b_im = np.empty_like(a_im)
        b_re[top] = sat((a_re[top] + t_re + 1) >> 1, 16)
        b_im[top] = sat((a_im[top] + t_im + 1) >> 1, 16)
        b_re[bottom] = sat((a_re[top] - t_re + 1) >> 1, 16)
        b_im[bottom] = sat((a_im[top] - t_im + 1) >> 1, 16)
        a_re, a_im = b_re, b_im
    return a_re, a_im


# SSB engine
SYMBOL_STRIDE = 274


@dataclass
class Engine:
    weights: tuple
    weight_shift: int
    nid1: int
    nid: int
    sss_metric: int
    sss_metrics: np.ndarray
    issb: int
    issb_metrics: np.ndarray
    combined: dict
    spectra: dict
    soft_bits: np.ndarray
    words: list
    peak: Peak = None
    restarts: list = field(default_factory=list)


def combining_weights(stream, p0, nid2):
    reference = sequences.c7(nid2)
    c_re = reference.real.astype(np.int64)
    c_im = reference.imag.astype(np.int64)
    raw = []
    for a in range(2):
        r_i = stream.ring_i[p0:p0 + 256, a]
        r_q = stream.ring_q[p0:p0 + 256, a]
        w_re, w_im = cmul_conj(r_i, r_q, c_re, c_im)
        raw.append((int(w_re.sum()), int(w_im.sum())))
    components = [value for pair in raw for value in pair]
    for shift in range(11):
        if all(-128 <= (value >> shift) <= 127 for value in components):
            break
    weights = tuple((re >> shift, im >> shift) for re, im in raw)
    return weights, shift


def combine_symbol(stream, start, weights):
    z_re = np.zeros(256, dtype=np.int64)
    z_im = np.zeros(256, dtype=np.int64)
    for a in range(2):
        r_i = stream.ring_i[start:start + 256, a]
        r_q = stream.ring_q[start:start + 256, a]
        v_re, v_im = weights[a]
        # conj(v) r
        z_re += v_re * r_i + v_im * r_q
        z_im += v_re * r_q - v_im * r_i
    return sat(z_re >> 2, 16), sat(z_im >> 2, 16)


def sss_search(x_re, x_im, nid2):
    bins = sequences.ssb_bin(sequences.PSS_FIRST_SUBCARRIER + np.arange(127))
    metrics = np.zeros(336, dtype=np.int64)
    for nid1 in range(336):
        d = sequences.sss(nid1, nid2)
        metrics[nid1] = abs(int((d * x_re[bins]).sum())) + abs(int((d * x_im[bins]).sum()))
    return int(np.argmax(metrics)), metrics


def _dmrs_parts(nid, issb):
    rt = sequences.dmrs(nid, issb)
    return rt.real.astype(np.int64), rt.imag.astype(np.int64)


def issb_detect(x_re, x_im, nid):
    """Largest |Re D_lo| + |Im D_lo| + |Re D_hi| + |Im D_hi|, lowest i on a tie.

    The two DMRS groups of symbol 2 are added without their relative phase,
    because a sample of timing error turns one against the other by about
    4.7 rad.
    """
    positions = sequences.dmrs_positions(nid)[60:84]
    bins = sequences.ssb_bin([k for _, k in positions])
    metrics = np.zeros(8, dtype=np.int64)
    for issb in range(8):
        rt_re, rt_im = _dmrs_parts(nid, issb)
        d_re, d_im = cmul_conj(x_re[bins], x_im[bins], rt_re[60:84], rt_im[60:84])
        for group in (slice(0, 12), slice(12, 24)):
            metrics[issb] += abs(int(d_re[group].sum())) + abs(int(d_im[group].sum()))
    return int(np.argmax(metrics)), metrics


def channel_estimate(x_re, x_im, nid, issb, symbol):
    """H_g for the groups of one symbol, as {g: (re, im)}."""
    rt_re, rt_im = _dmrs_parts(nid, issb)
    estimate = {}
    for m, (l, k) in enumerate(sequences.dmrs_positions(nid)):
        if l != symbol:
            continue
        b = sequences.ssb_bin(k)
        estimate[k // 4] = cmul_conj(int(x_re[b]), int(x_im[b]), int(rt_re[m]), int(rt_im[m]))
    return estimate


def equalize(x_re, x_im, estimate, nid, symbol, soft_shift, soft_bits):
    for e, (l, k) in enumerate(sequences.pbch_positions(nid)):
        if l != symbol:
            continue
        b = sequences.ssb_bin(k)
        h_re, h_im = estimate[k // 4]
        u_re, u_im = cmul_conj(int(x_re[b]), int(x_im[b]), h_re, h_im)
        soft_bits[2 * e] = sat(u_re >> soft_shift, 8)
        soft_bits[2 * e + 1] = sat(u_im >> soft_shift, 8)


def pack_soft_bits(soft_bits):
    words = []
    for w in range(len(soft_bits) // 4):
        word = 0
        for byte in range(4):
            word |= (int(soft_bits[4 * w + byte]) & 0xFF) << (8 * byte)
        words.append(word)
    return words


def run_engine(stream, peak, settings):
    p0 = peak.p0
    weights, shift = combining_weights(stream, p0, peak.nid2)
    soft_bits = np.zeros(864, dtype=np.int64)
    combined = {}
    spectra = {}

    # symbol 2: SSS, i_SSB, edges of the PBCH
    combined[2] = combine_symbol(stream, p0 + 2 * SYMBOL_STRIDE, weights)
    x_re, x_im = fft256(*combined[2])
    spectra[2] = (x_re, x_im)
    nid1, sss_metrics = sss_search(x_re, x_im, peak.nid2)
    nid = 3 * nid1 + peak.nid2
    issb, issb_metrics = issb_detect(x_re, x_im, nid)
    estimate = channel_estimate(x_re, x_im, nid, issb, 2)
    equalize(x_re, x_im, estimate, nid, 2, settings.soft_shift, soft_bits)

    # symbols 1 and 3
    for symbol in (1, 3):
        combined[symbol] = combine_symbol(stream, p0 + symbol * SYMBOL_STRIDE, weights)
        x_re, x_im = fft256(*combined[symbol])
        spectra[symbol] = (x_re, x_im)
        estimate = channel_estimate(x_re, x_im, nid, issb, symbol)
        equalize(x_re, x_im, estimate, nid, symbol, settings.soft_shift, soft_bits)

    return Engine(weights, shift, nid1, nid, int(sss_metrics[nid1]), sss_metrics,
                  issb, issb_metrics, combined, spectra, soft_bits, pack_soft_bits(soft_bits), peak)


# Engine start and restart
FRAME = 2 * HALF_FRAME
RING_INDICES = 1 << 24
RESTART_SPAN = 140
RESTART_SHIFT = 3
SYMBOL2_END = 2 * SYMBOL_STRIDE + 255


@dataclass
class EngineControl:
    """ENGINE_EN, ENGINE_FILTER, ENGINE_NID2 and the engine window.

    The fields other than enable default to their reset values. A window of
    768,000 or more holds every position, otherwise the filter needs the
    peak's frame position, which the chain does not know.
    """
    enable: bool = True
    filter: bool = False
    nid2: int = 0
    window_start: int = 0
    window_length: int = 0

    def admits(self, peak):
        if not self.enable:
            return False
        if not self.filter:
            return True
        if peak.nid2 != self.nid2:
            return False
        if self.window_length >= FRAME:
            return True
        if peak.position is None:
            raise ValueError("the engine window needs the frame position of the peak at m = %d" % peak.m)
        start = self.window_start if self.window_start < FRAME else 0
        return (peak.position - start) % FRAME < self.window_length


def engine_start(peaks, control=None, span=RESTART_SPAN, shift=RESTART_SHIFT):
    """Peak the run finally uses, or None, and the peaks that restarted it.

    peaks are in report order. The first peak that the control admits starts
    the run. A later admitted peak restarts it when its P0 lies 0 to 2 span
    ring samples after the running peak's and its metric exceeds the running
    metric << shift. Every other peak is ignored, as busy or as skipped.
    """
    control = control or EngineControl()
    running = None
    restarts = []
    for peak in peaks:
        if not control.admits(peak):
            continue
        if running is None:
            running = peak
            continue
        ahead = (peak.p0 - running.p0) % RING_INDICES
        if ahead > 2 * span or peak.metric <= running.metric << shift:
            continue

        # The restart must be reported before ring index P0 + 803, the end of
        # symbol 2, is written. PEAK_WINDOW up to 127 and a span up to 145
        # keep every such peak in time, so a late one is raised, not dropped.
        if peak.confirm_sample >= running.p0 + SYMBOL2_END:
            raise RuntimeError("peak at m = %d would restart the run of m = %d after symbol 2 was read"
                               % (peak.m, running.m))
        restarts.append(peak)
        running = peak
    return running, restarts


def run(sample_i, sample_q, settings, locks=(), control=None):
    """Ingress and search over a whole stream, then the engine on the peak the start rule gives."""
    stream = ingress(sample_i, sample_q, settings)
    result = search(stream, settings, locks)
    engine = None
    peak, restarts = engine_start(result.peaks, control)
    if peak is not None:
        engine = run_engine(stream, peak, settings)
        engine.restarts = restarts
    return stream, result, engine
