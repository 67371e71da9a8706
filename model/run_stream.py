"""Run the chain on a stream file and print or write the expected values."""

import argparse
import os

from model import casefiles, chain


def _words(path, re, im):
    with open(path, "w") as handle:
        for value_re, value_im in zip(re, im):
            handle.write("%08x\n" % (((int(value_re) & 0xFFFF) << 16) | (int(value_im) & 0xFFFF)))


def write_trace(directory, stream, result, engine):
    """Intermediate values for debugging the RTL against the model."""
    os.makedirs(directory, exist_ok=True)
    alternating = result.antenna is not None
    with open(os.path.join(directory, "search.txt"), "w") as handle:
        handle.write("// m q_i0 q_q0 q_i1 q_q1 M_0 M_1 M_2 E%s\n" % (" antenna blanked" if alternating else ""))
        for m in range(len(result.energy)):
            handle.write("%d %d %d %d %d %d %d %d %d" % (
                m, stream.search_i[m, 0], stream.search_q[m, 0], stream.search_i[m, 1],
                stream.search_q[m, 1], result.metrics[0, m], result.metrics[1, m],
                result.metrics[2, m], result.energy[m]))
            handle.write(" %d %d\n" % (result.antenna[m], result.blanked[m]) if alternating else "\n")
    if engine is None:
        return
    with open(os.path.join(directory, "engine.txt"), "w") as handle:
        (v0_re, v0_im), (v1_re, v1_im) = engine.weights
        handle.write("weight_shift %d\nv0 %d %d\nv1 %d %d\n" % (engine.weight_shift, v0_re, v0_im,
                                                                v1_re, v1_im))
        handle.write("issb_metrics %s\n" % " ".join(str(value) for value in engine.issb_metrics))
        handle.write("sss_metrics %s\n" % " ".join(str(value) for value in engine.sss_metrics))

    # {I, Q} words in time order before the FFT and in bin order after it
    for symbol in (1, 2, 3):
        _words(os.path.join(directory, "symbol%d_combined.hex" % symbol), *engine.combined[symbol])
        _words(os.path.join(directory, "symbol%d_fft.hex" % symbol), *engine.spectra[symbol])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stream", help="stream file, one 48-bit sample pair a line")
    parser.add_argument("--settings", required=True,
                        help="file of name value pairs with gain0, gain1, search_shift, "
                             "peak_window, threshold, soft_shift and optionally lanes, "
                             "and lock lines for alternating antennas")
    parser.add_argument("--out", metavar="DIR",
                        help="write expected.txt, peaks.txt and softbits.hex there")
    parser.add_argument("--trace", metavar="DIR",
                        help="write the search metrics and the engine's intermediate values there")
    arguments = parser.parse_args()

    settings = casefiles.read_settings(arguments.settings)
    locks = casefiles.read_locks(arguments.settings)
    sample_i, sample_q = casefiles.read_stream(arguments.stream)
    stream, result, engine = chain.run(sample_i, sample_q, settings, locks)
    for peak in result.peaks:
        print("peak p0 %d nid2 %d metric %d peak_sample %d confirm_sample %d%s"
              % (peak.p0, peak.nid2, peak.metric, peak.m, peak.confirm_sample,
                 " antenna %d" % peak.antenna if settings.alternating() else ""))
    for key, value in casefiles.result_pairs(result, engine):
        print(key, value)

    if arguments.out:
        header = "python3 -m model.run_stream %s --settings %s" % (arguments.stream, arguments.settings)
        os.makedirs(arguments.out, exist_ok=True)
        casefiles.write_expected(os.path.join(arguments.out, "expected.txt"), header,
                                 settings, result, engine, locks)
        casefiles.write_peaks(os.path.join(arguments.out, "peaks.txt"), header, result)
        if engine is not None:
            casefiles.write_soft_bits(os.path.join(arguments.out, "softbits.hex"), header, engine)

    if arguments.trace:
        write_trace(arguments.trace, stream, result, engine)


if __name__ == "__main__":
    main()
