"""SSB transmitter and two-antenna receive channel at 7.68 Msps."""

from dataclasses import dataclass

import numpy as np

from model import sequences

SAMPLE_RATE = 7.68e6
CYCLIC_PREFIX = 18
SYMBOL_LENGTH = sequences.FFT_SIZE + CYCLIC_PREFIX
SSB_LENGTH = 4 * SYMBOL_LENGTH
BEAM_SPACING = 1644


def qpsk(bits):
    """TS 38.211 clause 5.1.3, unscaled: bit 0 gives +1."""
    bits = np.asarray(bits).reshape(-1, 2)
    return (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])


def ssb_grid(nid, issb, pbch_bits):
    """Resource grid of one SSB, 4 symbols x 240 subcarriers.

    Every element has unit power: PSS and SSS are +-1, DMRS and PBCH are
    QPSK scaled by 1/sqrt(2).
    """
    nid1, nid2 = divmod(nid, 3)
    grid = np.zeros((4, sequences.SSB_SUBCARRIERS), dtype=complex)
    pss_carriers = sequences.PSS_FIRST_SUBCARRIER + np.arange(127)
    grid[0, pss_carriers] = sequences.pss(nid2)
    grid[2, pss_carriers] = sequences.sss(nid1, nid2)

    for (symbol, k), value in zip(sequences.dmrs_positions(nid), sequences.dmrs(nid, issb)):
        grid[symbol, k] = value / np.sqrt(2)
    for (symbol, k), value in zip(sequences.pbch_positions(nid), qpsk(pbch_bits)):
        grid[symbol, k] = value / np.sqrt(2)
    return grid


def ofdm_symbol(row):
    spectrum = np.zeros(sequences.FFT_SIZE, dtype=complex)
    spectrum[sequences.ssb_bin(np.arange(sequences.SSB_SUBCARRIERS))] = row
    useful = np.fft.ifft(spectrum) * sequences.FFT_SIZE
    return np.concatenate([useful[-CYCLIC_PREFIX:], useful])


def ssb_waveform(nid, issb, pbch_bits):
    """1,096 samples, with the PSS's first useful sample at index 18.

    Symbols 1 and 3 have unit power per complex sample.
    """
    grid = ssb_grid(nid, issb, pbch_bits)
    waveform = np.concatenate([ofdm_symbol(grid[symbol]) for symbol in range(4)])
    return waveform / np.sqrt(sequences.SSB_SUBCARRIERS)


@dataclass
class Burst:
    """One SSB as seen at the receiver."""
    nid: int
    issb: int
    start: int
    gains: tuple
    pbch_bits: np.ndarray = None


def receive(length, bursts, noise_rms=0.0, cfo_hz=0.0, seed=1):
    """Complex samples (length, 2) for the given bursts, before quantization.

    start is the PSS's first useful sample, and noise_rms is per component.
    """
    rng = np.random.default_rng(seed)
    stream = np.zeros((length, 2), dtype=complex)
    for burst in bursts:
        if burst.pbch_bits is None:
            burst.pbch_bits = rng.integers(0, 2, 864)
        waveform = ssb_waveform(burst.nid, burst.issb, burst.pbch_bits)
        first = burst.start - CYCLIC_PREFIX
        for antenna in range(2):
            stream[first:first + SSB_LENGTH, antenna] += burst.gains[antenna] * waveform
    stream *= np.exp(2j * np.pi * cfo_hz * np.arange(length) / SAMPLE_RATE)[:, None]
    stream += noise_rms * (rng.standard_normal((length, 2)) + 1j * rng.standard_normal((length, 2)))
    return stream


def quantize(stream, bits=12):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    sample_i = np.clip(np.round(stream.real), low, high).astype(np.int64)
    sample_q = np.clip(np.round(stream.imag), low, high).astype(np.int64)
    return sample_i, sample_q
