"""Synthetic interferometer signals for the test cases."""

import math

import numpy

SAMPLE_MAX = (1 << 13) - 1
SAMPLE_MIN = -(1 << 13)


def clip(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


class Grating:
    """One reflector: a tone at a range bin, shaped over the sweep by the
    grating's reflection peak (Gaussian in point units)."""

    def __init__(self, bin, amplitude, centre, width=60.0, phase=0.0):
        self.bin = bin
        self.amplitude = amplitude
        self.centre = centre
        self.width = width
        self.phase = phase


def _sum(positions, gratings):
    positions = numpy.asarray(positions, dtype=float)
    total = numpy.zeros(len(positions), dtype=complex)
    for grating in gratings:
        envelope = numpy.exp(-0.5 * ((positions - grating.centre) / grating.width) ** 2)
        angle = 2 * math.pi * grating.bin * positions / 1024 + grating.phase
        total += grating.amplitude * envelope * numpy.exp(1j * angle)
    return total


def beat(positions, gratings, scale=1.0):
    """Quantized beat samples at optical positions (points since the mark)."""
    total = _sum(positions, gratings) * scale
    re = numpy.clip(numpy.rint(total.real), SAMPLE_MIN, SAMPLE_MAX).astype(int)
    im = numpy.clip(numpy.rint(total.imag), SAMPLE_MIN, SAMPLE_MAX).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def peak_scale(positions, gratings, limit=SAMPLE_MAX):
    """Scale that brings the largest beat component to limit."""
    total = _sum(positions, gratings)
    largest = max(numpy.max(numpy.abs(total.real)), numpy.max(numpy.abs(total.imag)), 1e-9)
    return limit / largest


def aux(phases, amplitude=6000.0, ripple=0.0):
    """Aux quadrature pair for phases in quarter turns."""
    samples = []
    for n, phase in enumerate(phases):
        radius = amplitude * (1.0 + ripple * math.sin(0.05 * n))
        angle = 2 * math.pi * phase / 4
        samples.append((clip(round(radius * math.cos(angle))), clip(round(radius * math.sin(angle)))))
    return samples


def phases_from_counts(counts, start=0.5, direction=1, fractions=None):
    """Aux phases (quarter turns) with counts[n] crossings in the step into
    sample n (counts[0] belongs to the mark and is ignored). Each sample
    sits between 0.25 and 0.75 of a quarter, far from a boundary, so the
    CORDIC's error cannot move a crossing."""
    phases = [start]
    for n in range(1, len(counts)):
        whole = math.floor(phases[-1])
        fraction = 0.5 if fractions is None else fractions[n]
        phases.append(whole + direction * counts[n] + fraction)
    return phases


def optical_positions(phases):
    """Point coordinate of each sample: quarter turns since the quarter
    that holds the mark, unwrapped along the given phases."""
    base = math.floor(phases[0])
    return [phase - base for phase in phases]
