"""Engine start rule and i_SSB metric on random clean donors, and the restart rule's margins."""

import argparse
import collections
import dataclasses
import multiprocessing
import sys
import time

import numpy as np

from model import chain, sequences, signal

THRESHOLDS = (1024, 843, 900)
WINDOWS = (64, 127)
LANE_MODES = (42, 21)
SHIFTS = (1, 2, 3)
SPAN = chain.RESTART_SPAN
SHORT_SPAN = 127
EARLY = 160
LEVELS = (150.0, 800.0)
NOISE = 12.0
FIRST_SAMPLE = (700, 956)
TAIL = 1400
SEED = 30


# Signals
def block_gains(nid, issb, bits, rms, gains):
    """Burst gains that give the block the RMS per component before the antenna gains.

    The RMS is taken over all 1,096 samples of the block, prefixes included.
    signal.ssb_waveform has unit power per sample in symbols 1 and 3, which
    leaves the whole block near 0.66 RMS per component, so it is scaled by
    the stated RMS over its own.
    """
    waveform = signal.ssb_waveform(nid, issb, bits)
    scale = rms / np.sqrt(np.mean(np.abs(waveform) ** 2) / 2)
    return tuple(scale * gain for gain in gains)


def received(cells, length, noise, seed):
    """cells: (nid, issb, first useful sample, block RMS, gains, bits) each."""
    bursts = [signal.Burst(nid, issb, start, block_gains(nid, issb, bits, rms, gains), bits)
              for nid, issb, start, rms, gains, bits in cells]
    return signal.quantize(signal.receive(length, bursts, noise_rms=noise, seed=seed))


def random_gains(rng):
    return tuple(np.exp(2j * np.pi * rng.random(2)))


# Search at every setting from one correlation
def mode_metrics(stream, lanes):
    corr_re, corr_im = chain.correlate(stream.search_i, stream.search_q)
    if lanes < 42:
        count = len(stream.search_i)
        antenna = np.zeros(count, dtype=np.int64)
        metrics = chain.alternating_metrics(corr_re, corr_im, antenna, np.zeros(count, dtype=bool))
        energy = 2 * chain.antenna_energy(stream.search_i, stream.search_q)[0]
        return metrics, energy
    return chain.combine(corr_re, corr_im), chain.window_energy(stream.search_i, stream.search_q)


def peaks_at(metrics, energy, threshold, window):
    candidate = 64 * metrics > threshold * energy[None, :]
    peaks = []
    for s in range(3):
        peaks += chain.track_peaks(metrics[s], candidate[s], window, s)
    peaks.sort(key=lambda peak: (peak.confirmed, peak.nid2))
    return peaks


def own_peak(peaks, nid2, start):
    """The cell's peak, within a sample of the first useful sample."""
    for peak in peaks:
        if peak.nid2 == nid2 and abs(peak.p0 - start) <= 1:
            return peak
    return None


def first_admitted(peaks, control=None):
    control = control or chain.EngineControl()
    return next((peak for peak in peaks if control.admits(peak)), None)


def controls(nid2):
    return {"reset": chain.EngineControl(),
            "filter": chain.EngineControl(filter=True, nid2=nid2, window_length=chain.FRAME)}


def rules():
    """(name, function of peaks and control) for the old rule and each restart rule."""
    found = [("first peak", first_admitted)]
    for shift in SHIFTS:
        found.append(("R %d, S %d" % (1 << shift, SPAN),
                      lambda peaks, control, shift=shift: chain.engine_start(peaks, control, SPAN, shift)[0]))
    found.append(("R %d, S %d" % (1 << chain.RESTART_SHIFT, SHORT_SPAN),
                  lambda peaks, control: chain.engine_start(peaks, control, SHORT_SPAN)[0]))
    return found


# Engine with both i_SSB metrics
def coherent_issb(x_re, x_im, nid):
    """i_SSB with D summed over both DMRS groups of symbol 2, the rule before the split."""
    positions = sequences.dmrs_positions(nid)[60:84]
    bins = sequences.ssb_bin([k for _, k in positions])
    metrics = np.zeros(8, dtype=np.int64)
    for issb in range(8):
        rt = sequences.dmrs(nid, issb)[60:84]
        d_re, d_im = chain.cmul_conj(x_re[bins], x_im[bins], rt.real.astype(np.int64), rt.imag.astype(np.int64))
        metrics[issb] = abs(int(d_re.sum())) + abs(int(d_im.sum()))
    return int(np.argmax(metrics)), metrics


def decode(stream, peak, settings, detectors):
    """N_ID, and i_SSB and soft bits for each i_SSB detector, as run_engine takes its steps."""
    weights, _ = chain.combining_weights(stream, peak.p0, peak.nid2)
    spectra = {}
    for symbol in (1, 2, 3):
        combined = chain.combine_symbol(stream, peak.p0 + symbol * chain.SYMBOL_STRIDE, weights)
        spectra[symbol] = chain.fft256(*combined)
    nid1, _ = chain.sss_search(*spectra[2], peak.nid2)
    nid = 3 * nid1 + peak.nid2
    decoded = []
    for detect in detectors:
        issb, metrics = detect(*spectra[2], nid)
        soft_bits = np.zeros(864, dtype=np.int64)
        for symbol in (2, 1, 3):
            estimate = chain.channel_estimate(*spectra[symbol], nid, issb, symbol)
            chain.equalize(*spectra[symbol], estimate, nid, symbol, settings.soft_shift, soft_bits)
        decoded.append((issb, metrics, soft_bits))
    return nid, decoded


def sign_errors(soft_bits, bits):
    return int(((soft_bits < 0).astype(int) != bits).sum())


# One random donor
def donor(index):
    rng = np.random.default_rng((SEED, index))
    nid = int(rng.integers(1008))
    issb = int(rng.integers(8))
    start = 2 * int(rng.integers(FIRST_SAMPLE[0] // 2, FIRST_SAMPLE[1] // 2)) + index % 2
    rms = rng.uniform(*LEVELS)
    noise = rng.uniform(0, NOISE)
    bits = rng.integers(0, 2, 864)
    cell = (nid, issb, start, rms, random_gains(rng), bits)
    return cell, noise


def study_donor(index):
    cell, noise = donor(index)
    nid, issb, start, rms, _, bits = cell
    nid2 = nid % 3
    sample_i, sample_q = received([cell], start + TAIL, noise, seed=index)
    settings = chain.Settings()
    stream = chain.ingress(sample_i, sample_q, settings)
    record = {"parity": start % 2, "rms": rms, "search": {}, "decode": {}}
    for lanes in LANE_MODES:
        metrics, energy = mode_metrics(stream, lanes)
        reference = None
        for threshold in THRESHOLDS:
            for window in WINDOWS:
                peaks = peaks_at(metrics, energy, threshold, window)
                true = own_peak(peaks, nid2, start)
                entry = {"found": true is not None, "early": [], "late": 0.0, "ends": {}}
                record["search"][lanes, threshold, window] = entry
                if true is None:
                    continue
                if reference is None:
                    reference = true
                order = peaks.index(true)
                for peak in peaks[:order]:
                    if true.m - peak.m <= EARLY:
                        entry["early"].append((true.m - peak.m, peak.nid2 == nid2, true.metric / peak.metric))
                for peak in peaks[order + 1:]:
                    if peak.m - true.m <= SPAN:
                        entry["late"] = max(entry["late"], peak.metric / true.metric)
                for name, control in controls(nid2).items():
                    for rule, start_rule in rules():
                        entry["ends"][name, rule] = start_rule(peaks, control) is true
        if reference is not None:
            found, decoded = decode(stream, reference, settings, (coherent_issb, chain.issb_detect))
            record["decode"][lanes] = [(found == nid and got == issb, sign_errors(soft_bits, bits))
                                       for got, _, soft_bits in decoded]
    return record


# A second cell of another N_ID2, 0 to 3 dB stronger, a few samples after the donor
def study_pair(task):
    """task: (index, worst). The worst timing puts the donor on an odd first sample,
    half a search sample off its peak, and the second cell an odd number of samples
    later, 2.5 to 3 dB up."""
    index, worst = task
    rng = np.random.default_rng((SEED, 1 + worst, index))
    cell, noise = donor(100000 + 2 * index + worst if worst else 200000 + index)
    nid, _, start, _, _, _ = cell
    rms = rng.uniform(LEVELS[0], LEVELS[1] / 10 ** (3 / 20))
    cell = cell[:3] + (rms,) + cell[4:]
    other = 3 * int(rng.integers(336)) + (nid % 3 + int(rng.integers(1, 3))) % 3
    delay = int(rng.integers(1, 11)) | worst
    stronger = 10 ** (rng.uniform(2.5 * worst, 3) / 20)
    second = (other, int(rng.integers(8)), start + delay, rms * stronger, random_gains(rng),
              rng.integers(0, 2, 864))
    sample_i, sample_q = received([cell, second], start + TAIL, noise, seed=300000 + 2 * index + worst)
    stream = chain.ingress(sample_i, sample_q, chain.Settings())
    record = {}
    for lanes in LANE_MODES:
        metrics, energy = mode_metrics(stream, lanes)
        for threshold in THRESHOLDS:
            for window in WINDOWS:
                peaks = peaks_at(metrics, energy, threshold, window)
                first = own_peak(peaks, nid % 3, start)
                later = next((peak for peak in peaks if peak.nid2 == other % 3
                              and abs(peak.p0 - start - delay) <= 1), None)
                ratio = later.metric / first.metric if first and later else 0.0
                outcomes = [(first_admitted(peaks) is first, False)]
                for shift in SHIFTS:
                    final, restarts = chain.engine_start(peaks, None, SPAN, shift)
                    runs = [first_admitted(peaks)] + restarts
                    away = any(old is first and new is later for old, new in zip(runs, runs[1:]))
                    outcomes.append((final is first, away))
                record[lanes, threshold, window] = (first is not None, ratio, outcomes)
    return record


# Four fixed inputs, with PBCH data and noise drawn from a seed
INPUTS = [
    ("lobe", dict(nid=373, issb=0, start=3848, rms=188, gains=(0.6196 - 0.8876j, -0.8682 + 0.0080j), noise=6),
     chain.Settings(), chain.EngineControl()),
    ("cp843", dict(nid=752, issb=0, start=6334, rms=250, gains=(0.4174 - 0.3582j, -0.9697 - 0.4679j), noise=0),
     chain.Settings(threshold=843, peak_window=127),
     chain.EngineControl(filter=True, nid2=2, window_length=chain.FRAME)),
    ("cpclip", dict(nid=752, issb=0, start=6334, rms=400, gains=(-0.8j, 0.8), noise=0),
     chain.Settings(gain=(48, 48)), chain.EngineControl()),
    ("odd", dict(nid=717, issb=7, start=3209, rms=288, gains=(0.5639 + 0.6915j, 0.4643 - 0.6758j), noise=3),
     chain.Settings(), chain.EngineControl(filter=True, nid2=0, window_length=chain.FRAME)),
]
INPUT_SEEDS = 100


def input_run(task):
    """(N_ID, i_SSB, P0, sign errors, i_SSB metrics) of the first-peak rule with D coherent,
    then of the restart rule with D split."""
    number, lanes, seed = task
    _, cell, settings, control = INPUTS[number]
    settings = dataclasses.replace(settings, lanes=lanes)
    bits = np.random.default_rng(seed).integers(0, 2, 864)
    cells = [(cell["nid"], cell["issb"], cell["start"], cell["rms"], cell["gains"], bits)]
    sample_i, sample_q = received(cells, cell["start"] + TAIL, cell["noise"], seed=seed)
    stream = chain.ingress(sample_i, sample_q, settings)
    peaks = chain.search(stream, settings).peaks
    results = []
    for peak, detect in ((first_admitted(peaks, control), coherent_issb),
                         (chain.engine_start(peaks, control)[0], chain.issb_detect)):
        nid, [(issb, metrics, soft_bits)] = decode(stream, peak, settings, (detect,))
        results.append((nid, issb, peak.p0, sign_errors(soft_bits, bits), [int(value) for value in metrics]))
    return task, [(peak.p0, peak.nid2, peak.metric) for peak in peaks], results


def input_table(runs):
    print("\nFixed inputs, first burst, over seeds 1 to %d: the first seed that the first-peak rule gets wrong"
          % INPUT_SEEDS)
    print("%-6s %-5s %-4s %-34s %-34s %s" % ("input", "LANES", "seed", "first peak, coherent D",
                                           "restart rule, split D", "peaks P0/N_ID2/metric"))
    for number, (name, cell, _, _) in enumerate(INPUTS):
        for lanes in LANE_MODES:
            mine = [run for run in runs if run[0][:2] == (number, lanes)]
            shown = next((run for run in mine if run[2][0][:2] != (cell["nid"], cell["issb"])), mine[0])
            (_, _, seed), peaks, results = shown
            text = ["N_ID %4d i_SSB %d P0 %5d, %3d errors" % result[:4] for result in results]
            print("%-6s %-5d %-4d %-34s %-34s %s" % (name, lanes, seed, text[0], text[1],
                                                   ", ".join("%d/%d/%d" % peak for peak in peaks)))
            if cell["issb"] == 7:
                print("%-17s i_SSB metrics, coherent %s, split %s" % ("", results[0][4], results[1][4]))
    print("%-6s %-5s %-7s %-38s %-38s" % ("input", "LANES", "bursts", "first peak, coherent D",
                                        "restart rule, split D"))
    for number, (name, cell, _, _) in enumerate(INPUTS):
        for lanes in LANE_MODES:
            mine = [results for (task_number, task_lanes, _), _, results in runs
                    if (task_number, task_lanes) == (number, lanes)]
            text = []
            for k in range(2):
                wrong = [result[k] for result in mine if result[k][:2] != (cell["nid"], cell["issb"])]
                common = collections.Counter(result[:3] for result in wrong).most_common(1)
                text.append("%3d wrong%s, %5d errors" % (
                    len(wrong), " (%d/%d/%d)" % common[0][0] if common else "",
                    sum(result[k][3] for result in mine)))
            print("%-6s %-5d %-7d %-38s %-38s" % (name, lanes, len(mine), text[0], text[1]))
            offsets = collections.Counter(result[1][2] - cell["start"] for result in mine)
            print("%-20s P0 minus first useful sample with the restart rule: %s" % (
                "", ", ".join("%+d in %d" % item for item in sorted(offsets.items()))))
    print("      wrong: N_ID or i_SSB unlike the cell's (most common N_ID/i_SSB/P0), errors: sign errors summed")


# Tables
def early_table(records):
    print("\nPeaks confirmed before the donor's own peak, within %d search samples" % EARLY)
    print("%-5s %-9s %-6s %7s %7s %6s %6s %9s %7s %10s" % ("LANES", "THRESHOLD", "WINDOW", "donors", "missed",
                                                      "own", "other", "min ratio", "max off", "late ratio"))
    for lanes in LANE_MODES:
        mode = []
        for threshold in THRESHOLDS:
            for window in WINDOWS:
                entries = [record["search"][lanes, threshold, window] for record in records]
                early = [peak for entry in entries for peak in entry["early"]]
                mode += early
                print("%-5d %-9d %-6d %7d %7d %6d %6d %9s %7s %10.3f" % (
                    lanes, threshold, window, len(entries), sum(not entry["found"] for entry in entries),
                    sum(own for _, own, _ in early), sum(not own for _, own, _ in early),
                    "%.1f" % min(ratio for _, _, ratio in early) if early else "-",
                    max(offset for offset, _, _ in early) if early else "-",
                    max(entry["late"] for entry in entries)))
        for own in (True, False):
            part = [(offset, ratio) for offset, is_own, ratio in mode if is_own == own]
            if part:
                print("      LANES %d, %s sequence: %d peaks, offsets %s, smallest ratio %.1f at offset %d" % (
                    lanes, "own" if own else "other", len(part), sorted(set(offset for offset, _ in part)),
                    min(part, key=lambda item: item[1])[1], min(part, key=lambda item: item[1])[0]))
    print("      ratio: the donor's metric over the early peak's, late ratio: the largest metric of a later")
    print("      peak within %d search samples over the donor's" % SPAN)


def success_table(records):
    names = [name for name, _ in rules()]
    print("\nRuns that end on the donor's own peak, of all donors")
    print("%-5s %-7s %-22s" % ("LANES", "engine", "") + "".join("%13s" % name for name in names))
    for lanes in LANE_MODES:
        for control in ("reset", "filter"):
            for threshold in THRESHOLDS:
                for window in WINDOWS:
                    entries = [record["search"][lanes, threshold, window] for record in records]
                    row = "%-5d %-7s THRESHOLD %4d, W %3d  " % (lanes, control, threshold, window)
                    for name in names:
                        good = sum(entry["ends"].get((control, name), False) for entry in entries)
                        row += "%13s" % ("%d/%d" % (good, len(entries)))
                    print(row)


def pair_table(records, title):
    names = [name for name, _ in rules()][:1 + len(SHIFTS)]
    print("\nSecond cell of another N_ID2, %s: runs that end on the donor (restarted off it)" % title)
    print("%-5s %7s %7s %10s" % ("LANES", "runs", "missed", "max ratio") + "".join("%18s" % name for name in names))
    for lanes in LANE_MODES:
        entries = [record[key] for record in records for key in record if key[0] == lanes]
        found = [entry for entry in entries if entry[0]]
        row = "%-5d %7d %7d %10.2f" % (lanes, len(entries), len(entries) - len(found),
                                        max(entry[1] for entry in found))
        for k in range(len(names)):
            kept = sum(entry[2][k][0] for entry in found)
            away = sum(entry[2][k][1] for entry in found)
            row += "%18s" % ("%d (%d)" % (kept, away))
        print(row)
    print("      max ratio: second cell's metric over the donor's; of %d runs with both found" % len(found))


def issb_table(records):
    print("\ni_SSB and soft bits on the donor's own peak (coherent D, then D_lo and D_hi split)")
    print("%-5s %-6s %-9s %7s %13s %13s %15s %15s" % ("LANES", "first", "RMS", "blocks", "wrong coh.",
                                                   "wrong split", "sign err coh.", "sign err split"))
    for lanes in LANE_MODES:
        for parity, label in ((1, "odd"), (0, "even")):
            for low, high in ((LEVELS[0], LEVELS[1]), (LEVELS[0], 400.0)):
                decoded = [record["decode"][lanes] for record in records
                           if record["parity"] == parity and lanes in record["decode"]
                           and low <= record["rms"] < high]
                row = "%-5d %-6s %4d-%-4d %7d" % (lanes, label, low, high, len(decoded))
                for k in range(2):
                    row += " %13d" % sum(not entry[k][0] for entry in decoded)
                for k in range(2):
                    row += " %15s" % ("%d (%d)" % (sum(entry[k][1] for entry in decoded),
                                                   sum(entry[k][1] > 0 for entry in decoded)))
                print(row)
    print("      sign errors: soft bits of sign unlike the bit sent, summed (blocks with any)")


def margins(records, pairs, worst):
    early = [peak for record in records for entry in record["search"].values() for peak in entry["early"]]
    smallest = min(ratio for _, _, ratio in early)
    largest = max(offset for offset, _, _ in early)
    second = [max(entry[1] for record in kind for entry in record.values()) for kind in (pairs, worst)]

    # The restart must be confirmed before P0 + 803: 2 (S + 127) + 1 < 547
    limit = (546 - 2 * 127) // 2 - 1
    print("\nMargins: early peaks need R below %.1f, a second cell up to 3 dB stronger R above %.2f "
          "(%.2f at the worst timing)" % (smallest, second[0], second[1]))
    for shift in SHIFTS:
        ratio = 1 << shift
        print("  R %d: early %.2f (%.1f dB), second cell %.2f (%.1f dB), worst timing %.2f (%.1f dB)" % (
            ratio, smallest / ratio, 10 * np.log10(smallest / ratio), ratio / second[0],
            10 * np.log10(ratio / second[0]), ratio / second[1], 10 * np.log10(ratio / second[1])))
    print("  S %d: %d search samples above the largest offset %d, %d below %d, the largest span that "
          "PEAK_WINDOW 127 keeps ahead of symbol 2" % (SPAN, SPAN - largest, largest, limit - SPAN, limit))


# The shortcuts above against the chain itself, on one donor
def consistent(index=0):
    cell, noise = donor(index)
    sample_i, sample_q = received([cell], cell[2] + TAIL, noise, seed=index)
    problems = []
    for lanes in LANE_MODES:
        settings = chain.Settings(lanes=lanes)
        stream, result, engine = chain.run(sample_i, sample_q, settings)
        metrics, energy = mode_metrics(stream, lanes)
        shortcut = peaks_at(metrics, energy, settings.threshold, settings.peak_window)
        if [(p.m, p.nid2, p.metric, p.confirmed) for p in shortcut] != \
                [(p.m, p.nid2, p.metric, p.confirmed) for p in result.peaks]:
            problems.append("peaks at LANES %d" % lanes)
        _, [(issb, _, soft_bits)] = decode(stream, engine.peak, settings, (chain.issb_detect,))
        if issb != engine.issb or list(soft_bits) != list(engine.soft_bits):
            problems.append("engine at LANES %d" % lanes)
    for problem in problems:
        print("shortcut differs from the chain: %s" % problem)
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--donors", type=int, default=2400)
    parser.add_argument("--pairs", type=int, default=1200)
    parser.add_argument("--workers", type=int, default=4, help="at most 4")
    arguments = parser.parse_args()

    began = time.time()
    if not consistent():
        return 1
    with multiprocessing.Pool(min(max(arguments.workers, 1), 4)) as pool:
        records = pool.map(study_donor, range(arguments.donors), chunksize=16)
        pairs = pool.map(study_pair, [(index, 0) for index in range(arguments.pairs)], chunksize=16)
        worst = pool.map(study_pair, [(index, 1) for index in range(arguments.pairs)], chunksize=16)
        inputs = pool.map(input_run, [(number, lanes, seed) for number in range(len(INPUTS))
                                           for lanes in LANE_MODES
                                           for seed in range(1, INPUT_SEEDS + 1)], chunksize=8)
    print("%d donors and %d pairs of each kind, N_ID 0 to 1007, block RMS %d to %d, noise 0 to %d, "
          "GAIN 16, SEARCH_SHIFT 6, in %.0f s" % (arguments.donors, arguments.pairs, LEVELS[0], LEVELS[1],
                                                 NOISE, time.time() - began))
    early_table(records)
    success_table(records)
    pair_table(pairs, "0 to 3 dB stronger, 1 to 10 samples later")
    pair_table(worst, "2.5 to 3 dB stronger, odd first sample and spacing")
    issb_table(records)
    input_table(inputs)
    margins(records, pairs, worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
