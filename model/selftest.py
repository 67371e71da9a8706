"""Self-checks of the reference model. Exits non-zero on the first failure."""

import sys

import numpy as np

from model import chain, sequences, signal, tdd

failures = []


def check(name, condition, detail=""):
    print("%-28s %s %s" % (name, "ok" if condition else "FAIL", detail))
    if not condition:
        failures.append(name)


def polar(level, degrees):
    return level * np.exp(1j * np.radians(degrees))


# Sequences
def test_sequences():
    check("pss first elements", list(sequences.pss(0)[:7]) == [1, -1, -1, 1, -1, -1, -1])
    balanced = [int(x.sum()) for x in (sequences.PSS_X, sequences.SSS_X0, sequences.SSS_X1)]
    check("m-sequence balance", balanced == [64, 64, 64], str(balanced))
    check("sss first elements", list(sequences.sss(0, 0)[:8]) == [1] * 8)

    # c(n) with Nc = 0 and c_init = 5, worked out by hand from the recursions
    expected = [0, 0, 1] + [0] * 28 + [1, 1, 1, 0]
    check("gold first bits", list(sequences.gold(5, 35, nc=0)) == expected)

    # 2^11 (i + 1)(N_ID div 4 + 1) + 2^6 (i + 1) + N_ID mod 4, by hand
    check("dmrs c_init", (sequences.dmrs_cinit(0, 0), sequences.dmrs_cinit(233, 5))
          == (2112, 725377))

    columns = sequences.gold_x2_jump()
    c_init = sequences.dmrs_cinit(233, 5)
    state = sequences.gold_x1_start()
    for j in range(31):
        if (c_init >> j) & 1:
            state ^= columns[j]
    direct = sequences.gold(c_init, 31)
    check("gold jump table", [(state >> i) & 1 for i in range(31)] == list(direct))

    for nid in (0, 5, 10, 1007):
        dmrs = set(sequences.dmrs_positions(nid))
        data = set(sequences.pbch_positions(nid))
        ok = len(dmrs) == 144 and len(data) == 432 and not dmrs & data
        ok = ok and all((1, k) in dmrs | data for k in range(240))
        check("ssb map nid %d" % nid, ok)

    check("twiddles", (sequences.TWIDDLE_WR[0], sequences.TWIDDLE_WI[64],
                       sequences.TWIDDLE_WR[32], sequences.TWIDDLE_WI[32])
          == (32767, -32767, 23170, -23170))


# PSS correlation
def test_pss_correlation():
    for s in range(3):
        reference = np.conj(sequences.c_s(s))
        lags = []
        for t in range(3):
            p = sequences.pss_time(t, 128)
            circular = [abs(np.dot(np.roll(p, -lag), reference)) for lag in range(128)]
            lags.append((int(np.argmax(circular)), max(circular)))
        best = max(range(3), key=lambda t: lags[t][1])
        check("pss reference %d" % s, best == s and lags[s][0] == 0,
              "lag %d, ratio %.1f" % (lags[s][0], lags[s][1] / max(l[1] for t, l in enumerate(lags) if t != s)))


# Ingress
def test_halfband_phase():
    x = np.zeros(20, dtype=np.int64)
    x[8] = 32
    x[9] = 64
    y = chain.halfband(x)
    # worked by hand: y(4) = (-64 + 16) >> 5, y(5) = (9*64 + 16*32 + 16) >> 5,
    # y(6) = (9*64 + 16) >> 5, y(7) = (-64 + 16) >> 5
    check("halfband", list(y) == [0, 0, 0, 0, -2, 34, 18, -2, 0, 0], str(list(y)))


# FFT
def test_fft():
    rng = np.random.default_rng(3)
    errors = []
    for _ in range(20):
        z = rng.integers(-12000, 12000, 256) + 1j * rng.integers(-12000, 12000, 256)
        x_re, x_im = chain.fft256(z.real.astype(np.int64), z.imag.astype(np.int64))
        errors.append(x_re + 1j * x_im - np.fft.fft(z) / 256)
    errors = np.abs(np.concatenate(errors))
    worst = errors.max()
    rms = np.sqrt(np.mean(errors ** 2))

    # Rounding half up in every stage biases bin 0 by about 2.7 LSB, and
    # eight stages of rounding bound the error near 6 LSB.
    check("fft against numpy", worst < 6.5 and rms < 1.5,
          "worst %.2f LSB, rms %.2f LSB" % (worst, rms))


# Peak tracker
def test_peak_tracker():
    metric = np.array([5, 9, 7, 9, 3, 0, 0, 8, 0, 0, 0, 0])
    candidate = metric > 4
    peaks = chain.track_peaks(metric, candidate, 3)
    found = [(p.m, p.metric, p.confirmed) for p in peaks]
    check("peak tracker", found == [(1, 9, 4), (7, 8, 10)], str(found))


# Clean SSB through the whole chain
def test_clean_ssb():
    nid, issb, start = 3 * 300 + 2, 6, 700
    burst = signal.Burst(nid, issb, start, (400, 250j))
    samples = signal.receive(start + 2400, [burst], noise_rms=2.0, seed=11)
    sample_i, sample_q = signal.quantize(samples)
    settings = chain.Settings(gain=(16, 16), search_shift=7, peak_window=64,
                              threshold=4096, soft_shift=6)
    stream, result, engine = chain.run(sample_i, sample_q, settings)
    peaks = [(p.p0, p.nid2) for p in result.peaks]
    check("clean ssb peak", peaks == [(start, nid % 3)], str(peaks))
    if engine is None:
        check("clean ssb engine", False)
        return
    check("clean ssb n_id", engine.nid == nid, str(engine.nid))
    check("clean ssb i_ssb", engine.issb == issb, str(engine.issb))
    errors = int(((engine.soft_bits < 0).astype(int) != burst.pbch_bits).sum())
    check("clean ssb soft bits", errors == 0, "%d errors" % errors)


# i_SSB from the two DMRS groups of symbol 2
def test_issb_groups():
    nid, issb = 3 * 200 + 1, 7
    rt = sequences.dmrs(nid, issb)
    x = np.zeros(256, dtype=complex)
    for m, (_, k) in enumerate(sequences.dmrs_positions(nid)[60:84]):
        x[sequences.ssb_bin(k)] = rt[60 + m] * (1 if m < 12 else -1)

    # Each group sums to D = 24 for the right hypothesis, so the metric is
    # 48, where D over both groups would be zero.
    found, metrics = chain.issb_detect(x.real.astype(np.int64), x.imag.astype(np.int64), nid)
    check("i_ssb groups opposed", found == issb and metrics[issb] == 48,
          "i_SSB %d, metrics %s" % (found, [int(value) for value in metrics]))
    zero = np.zeros(256, dtype=np.int64)
    check("i_ssb tie", chain.issb_detect(zero, zero, nid)[0] == 0)


def test_odd_block():
    # Seed 10 puts the peak one sample before the odd first useful sample,
    # where the groups summed together pick i_SSB 5.
    nid, issb, start = 3 * 239, 7, 709
    burst = signal.Burst(nid, issb, start, (polar(250, 51), polar(230, -56)))
    samples = signal.receive(start + 1400, [burst], noise_rms=3.0, seed=10)
    sample_i, sample_q = signal.quantize(samples)
    _, _, engine = chain.run(sample_i, sample_q, chain.Settings())
    errors = int(((engine.soft_bits < 0).astype(int) != burst.pbch_bits).sum())
    check("odd block", (engine.peak.p0, engine.nid, engine.issb, errors) == (start - 1, nid, issb, 0),
          "P0 %d, N_ID %d, i_SSB %d, %d bit errors" % (engine.peak.p0, engine.nid, engine.issb, errors))


# Engine start and restart
def test_restart_rule():
    def peak(m, nid2, metric, window=64):
        return chain.Peak(m, nid2, metric, m + window)

    # B is exactly R times A, C is 45 samples on, D exactly the span after C
    # and E one sample beyond it
    shift, span = chain.RESTART_SHIFT, chain.RESTART_SPAN
    a, b, c = peak(1000, 0, 1000), peak(1010, 2, 1000 << shift), peak(1045, 1, (1000 << shift) + 1)
    d = peak(1045 + span, 1, (c.metric << shift) + 1)
    e = peak(d.m + span + 1, 2, 10 ** 7)
    peaks = [a, b, c, d, e]
    final, restarts = chain.engine_start(peaks)
    check("restart chain", final is d and restarts == [c, d],
          "m %d, restarts at %s" % (final.m, [p.m for p in restarts]))

    final, restarts = chain.engine_start(peaks, chain.EngineControl(filter=True, nid2=1, window_length=chain.FRAME))
    check("restart with filter", final is d and restarts == [d])
    check("engine disabled", chain.engine_start(peaks, chain.EngineControl(enable=False)) == (None, []))

    for p, position in zip(peaks, (767500, 1000, 100, 5000, 6000)):
        p.position = position
    window = chain.EngineControl(filter=True, nid2=1, window_start=767000, window_length=4000)
    final, restarts = chain.engine_start(peaks, window)
    check("engine window", final is c and restarts == [],
          "m %s" % (final.m if final else None))

    # A span beyond 145 with PEAK_WINDOW 127 lets a restart come after symbol 2
    try:
        chain.engine_start([peak(1000, 0, 1000, 127), peak(1150, 0, 10 ** 6, 127)], span=150)
        late = False
    except RuntimeError:
        late = True
    check("late restart refused", late)


def test_prefix_restart():
    # At THRESHOLD 843 the window that holds only the PSS's prefix is
    # confirmed first, one useful symbol before the PSS's own peak.
    nid, start = 3 * 250 + 2, 700
    burst = signal.Burst(nid, 3, start, (polar(210, -40), polar(410, -154)))
    samples = signal.receive(start + 1400, [burst], seed=5)
    sample_i, sample_q = signal.quantize(samples)
    _, result, engine = chain.run(sample_i, sample_q, chain.Settings(threshold=843, peak_window=127))
    errors = int(((engine.soft_bits < 0).astype(int) != burst.pbch_bits).sum())
    check("restart from the prefix", result.peaks[0].p0 == start - 256 and engine.peak.p0 == start
          and len(engine.restarts) == 1 and (engine.nid, errors) == (nid, 0),
          "first P0 %d, run P0 %d, N_ID %d, %d bit errors"
          % (result.peaks[0].p0, engine.peak.p0, engine.nid, errors))


# Alternating antennas
def test_antenna_schedule():
    toggles = chain.antenna_toggles(1300000)
    check("dwell toggles", toggles == [622592, 1245184], str(toggles))

    # The lock lands at 374,000 and every half frame is due, so the count
    # reaches 384,000 after 500 samples and each later crossing 19,200 on.
    # The dwell restarts when the lock ends at 200,000.
    lock = chain.Lock(100000, 374000, end=200000)
    toggles = chain.antenna_toggles(1300000, [lock])
    expected = [100500, 119700, 138900, 158100, 177300, 196500, 822592]
    check("toggles while locked", toggles == expected, str(toggles))

    # 10 ms period, phase 1: half frames 1 and 3 are due, 2 and 4 are not
    lock = chain.Lock(0, 100000, index=0, period_code=1, phase=1)
    toggles = chain.antenna_toggles(80000, [lock])
    check("due half frames", toggles == [14200, 52600], str(toggles))

    # index 31 loaded in the second half frame wraps to 0, and 1 is due
    lock = chain.Lock(0, 400000, index=31, period_code=5, phase=1)
    toggles = chain.antenna_toggles(100000, [lock])
    check("half-frame index wrap", toggles == [18400], str(toggles))


def toggle_at(sample):
    """A lock whose first crossing puts the toggle on the given search sample."""
    return [chain.Lock(100, chain.HALF_FRAME - chain.COUNTS_PER_SAMPLE * (sample - 100))]


def test_alternating_search():
    nid, start = 3 * 300 + 2, 700
    burst = signal.Burst(nid, 6, start, (0, 400))
    samples = signal.receive(start + 2400, [burst], noise_rms=2.0, seed=11)

    # antenna 0 carries noise alone, loud enough to reach the search samples
    rng = np.random.default_rng(12)
    samples[:, 0] += 150 * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))
    sample_i, sample_q = signal.quantize(samples)

    def peaks(lanes, locks=()):
        settings = chain.Settings(gain=(16, 16), search_shift=7, peak_window=64,
                                  threshold=4096, soft_shift=6, lanes=lanes)
        stream = chain.ingress(sample_i, sample_q, settings)
        result = chain.search(stream, settings, locks)
        return stream, [(p.m, p.nid2, p.metric, p.antenna) for p in result.peaks]

    stream, found = peaks(21)
    check("other antenna unsearched", found == [], str(found))

    # A toggle well before the PSS finds it on antenna 1, with antenna 1's
    # correlation alone as the metric.
    corr_re, corr_im = chain.correlate(stream.search_i, stream.search_q)
    m = (start + 256) // 2
    alone = int(corr_re[1, 2, m] ** 2 + corr_im[1, 2, m] ** 2)
    _, found = peaks(21, toggle_at(m - 200))
    check("beam on antenna 1", found == [(m, 2, alone, 1)], str(found))

    # The threshold test takes twice the searched antenna's own energy.
    settings = chain.Settings(gain=(16, 16), search_shift=7, threshold=4096, lanes=21)
    result = chain.search(stream, settings, toggle_at(m - 200))
    own = chain.antenna_energy(stream.search_i, stream.search_q)
    used = (int(result.energy[m - 201]), int(result.energy[m]))
    check("own-antenna energy", used == (2 * own[0, m - 201], 2 * own[1, m]) and own[0, m] > 0,
          "2 E_0 before the toggle and 2 E_1 at the peak: %s" % (used,))

    # The correlations of the first LANES - 1 samples after the toggle are
    # zero, so the peak survives only when it is the sample after them.
    for lanes in (21, 40):
        _, after = peaks(lanes, toggle_at(m - lanes + 1))
        _, inside = peaks(lanes, toggle_at(m - lanes + 2))
        check("blanking at %d lanes" % lanes, after == [(m, 2, alone, 1)] and all(p[0] != m for p in inside),
              "%s, then %s" % (after, inside))


# Frame counter and switch
def test_frame():
    check("symbol boundaries", [tdd.boundary(n) for n in (1, 2, 14, 279, 280)]
          == [2780, 5520, 38400, 765260, 768000])
    rng = np.random.default_rng(7)
    steps = list(rng.choice([0, 1, 2], size=800000, p=[0.2, 0.6, 0.2]))
    pattern = list(rng.integers(0, 4, tdd.SYMBOLS))
    switch = tdd.Switch(pattern, [0, 1, 2, 40, 1000, 2699, 2700, 3000], [0x6, 0x9, 0xF, 0x0, 0x5, 0xA, 0x3, 0xC])
    start = tdd.FRAME - 20000
    events, _ = tdd.run_switch(start, steps, switch)

    # Expected events from the unwrapped count: each position fires in the
    # first cycle whose next count reaches it.
    reached = start + np.cumsum(steps)
    expected = []
    for frame in range(3):
        for n in range(1, tdd.SYMBOLS + 1):
            for output, lead in enumerate(switch.leads):
                position = frame * tdd.FRAME + tdd.boundary(n) - min(lead, tdd.MAX_LEAD)
                if start < position <= reached[-1]:
                    cycle = int(np.searchsorted(reached, position))
                    expected.append((cycle, output, n % tdd.SYMBOLS, switch.value(output, n)))
    got = sorted((e.cycle, e.output, e.symbol, e.value) for e in events)
    check("one event per boundary", got == sorted(expected),
          "%d events, %d expected" % (len(got), len(expected)))


def test_nco():
    nco = tdd.Nco(freq=1 << 31, pending=-3)
    steps = tdd.nco_steps(nco, 8)
    check("nco carry and correction", steps == [0, 2, 0, 2, 0, 2, 1, 2], str(steps))

    nco = tdd.Nco(freq=-(1 << 31) + 4)
    nco.steer(5, 10, 1)
    first = (nco.freq, nco.pending)
    nco.steer(-3, 0, 1)
    check("loop update", (first, (nco.freq, nco.pending)) == ((-(1 << 31), -2), (-(1 << 31) + 3, 2)),
          str((first, (nco.freq, nco.pending))))


def main():
    test_sequences()
    test_pss_correlation()
    test_halfband_phase()
    test_fft()
    test_peak_tracker()
    test_clean_ssb()
    test_issb_groups()
    test_odd_block()
    test_restart_rule()
    test_prefix_restart()
    test_antenna_schedule()
    test_alternating_search()
    test_frame()
    test_nco()
    if failures:
        print("%d failed: %s" % (len(failures), ", ".join(failures)))
        return 1
    print("all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
