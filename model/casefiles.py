"""Readers and writers for the files in tests/cases."""

import numpy as np

from model import chain

SETTING_KEYS = ("gain0", "gain1", "search_shift", "peak_window", "threshold", "soft_shift", "lanes")
LOCK_KEYS = ("sample", "count", "index", "period_code", "phase", "end")


def _signed12(value):
    return value - 4096 if value & 0x800 else value


def _lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                yield line


# Sample streams, one 48-bit word {ant0 I, ant0 Q, ant1 I, ant1 Q} a line
def write_stream(path, sample_i, sample_q, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for n in range(len(sample_i)):
            word = 0
            for antenna in range(2):
                word = (word << 12) | (int(sample_i[n, antenna]) & 0xFFF)
                word = (word << 12) | (int(sample_q[n, antenna]) & 0xFFF)
            handle.write("%012x\n" % word)


def read_stream(path):
    words = [int(line, 16) for line in _lines(path)]
    sample_i = np.zeros((len(words), 2), dtype=np.int64)
    sample_q = np.zeros((len(words), 2), dtype=np.int64)
    for n, word in enumerate(words):
        for antenna in range(2):
            shift = 24 * (1 - antenna)
            sample_i[n, antenna] = _signed12((word >> (shift + 12)) & 0xFFF)
            sample_q[n, antenna] = _signed12((word >> shift) & 0xFFF)
    return sample_i, sample_q


# Settings and expected values, one "name value" pair a line
def read_settings(path):
    values = {}
    for line in _lines(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] in SETTING_KEYS:
            values[fields[0]] = int(fields[1])
    return chain.Settings(gain=(values["gain0"], values["gain1"]),
                          search_shift=values["search_shift"],
                          peak_window=values["peak_window"],
                          threshold=values["threshold"],
                          soft_shift=values["soft_shift"],
                          lanes=values.get("lanes", 42))


# Locked intervals, one "lock sample count index period_code phase end" line
# each in search samples, with end -1 for a lock that lasts
def read_locks(path):
    locks = []
    for line in _lines(path):
        fields = line.split()
        if fields[0] == "lock" and len(fields) == 1 + len(LOCK_KEYS):
            values = [int(value) for value in fields[1:]]
            lock = chain.Lock(*values)
            lock.end = None if lock.end < 0 else lock.end
            locks.append(lock)
    return locks


def lock_lines(locks):
    return ["lock %d %d %d %d %d %d" % (lock.sample, lock.count, lock.index, lock.period_code,
                                        lock.phase, -1 if lock.end is None else lock.end)
            for lock in locks]


# The lane count is written only where it differs from the shipped 42.
def settings_pairs(settings):
    pairs = [("gain0", settings.gain[0]), ("gain1", settings.gain[1]),
             ("search_shift", settings.search_shift), ("peak_window", settings.peak_window),
             ("threshold", settings.threshold), ("soft_shift", settings.soft_shift)]
    if settings.lanes != 42:
        pairs.append(("lanes", settings.lanes))
    return pairs


# The peak is the one the engine run finally used, the first peak when no
# run started. A restarts line is written only for a run that restarted.
def result_pairs(result, engine):
    pairs = [("peaks", len(result.peaks))]
    peak = engine.peak if engine is not None else (result.peaks[0] if result.peaks else None)
    if peak is not None:
        pairs += [("p0", peak.p0), ("nid2", peak.nid2), ("metric", peak.metric),
                  ("peak_sample", peak.m), ("confirm_sample", peak.confirm_sample)]
        if result.antenna is not None:
            pairs.append(("antenna", peak.antenna))
    if engine is not None:
        if engine.restarts:
            pairs.append(("restarts", len(engine.restarts)))
        pairs += [("nid", engine.nid), ("nid1", engine.nid1), ("issb", engine.issb),
                  ("sss_metric", engine.sss_metric), ("weight_shift", engine.weight_shift)]
    return pairs


def write_expected(path, header, settings, result, engine, locks=()):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for key, value in settings_pairs(settings) + result_pairs(result, engine):
            handle.write("%s %d\n" % (key, value))
        for line in lock_lines(locks):
            handle.write(line + "\n")


# With alternating antennas each peak also carries its antenna.
def write_peaks(path, header, result):
    alternating = result.antenna is not None
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        handle.write("// p0 nid2 metric peak_sample confirm_sample%s\n" % (" antenna" if alternating else ""))
        for peak in result.peaks:
            handle.write("%d %d %d %d %d" % (peak.p0, peak.nid2, peak.metric, peak.m, peak.confirm_sample))
            handle.write(" %d\n" % peak.antenna if alternating else "\n")


def write_soft_bits(path, header, engine):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for word in engine.words:
            handle.write("%08x\n" % word)
