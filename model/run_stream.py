"""Run the chain on a stream file and print or write the expected values."""

import argparse
import os

from model import casefiles, chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stream", help="stream file, one 48-bit sample pair a line")
    parser.add_argument("--settings", required=True,
                        help="file of name value pairs with gain0, gain1, search_shift, "
                             "peak_window, threshold and soft_shift")
    parser.add_argument("--out", metavar="DIR",
                        help="write expected.txt, peaks.txt and softbits.hex there")
    arguments = parser.parse_args()

    settings = casefiles.read_settings(arguments.settings)
    sample_i, sample_q = casefiles.read_stream(arguments.stream)
    _, result, engine = chain.run(sample_i, sample_q, settings)
    for peak in result.peaks:
        print("peak p0 %d nid2 %d metric %d peak_sample %d confirm_sample %d"
              % (peak.p0, peak.nid2, peak.metric, peak.m, peak.confirm_sample))
    for key, value in casefiles.result_pairs(result, engine):
        print(key, value)

    if arguments.out:
        header = "python3 -m model.run_stream %s --settings %s" % (arguments.stream, arguments.settings)
        os.makedirs(arguments.out, exist_ok=True)
        casefiles.write_expected(os.path.join(arguments.out, "expected.txt"), header,
                                 settings, result, engine)
        casefiles.write_peaks(os.path.join(arguments.out, "peaks.txt"), header, result)
        if engine is not None:
            casefiles.write_soft_bits(os.path.join(arguments.out, "softbits.hex"), header, engine)


if __name__ == "__main__":
    main()
