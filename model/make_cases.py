import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import peel_cfo_model as model

# BAND AND CLOCK
SAMPLE_RATE = 122.88e6
HZ_PER_STEP = SAMPLE_RATE / 2**32
ORIGIN = 3125 << 25                     # 3,000 MHz
STEP = 3 << 24                          # 1.44 MHz
RECIP = (1 << 48) // STEP
LO = 21875 * (1 << 24) // 3             # 3,500 MHz
CLOCK_PPM = 7.0
FIXED_OFFSET_HZ = 2500.0
BIN_STEPS = 1 << 21

# FR2 band, where the 17.28 MHz raster step sets bit 29 of STEP
FR2_ORIGIN = 50521 << 24                # 24,250.08 MHz
FR2_STEP = 9 << 26                      # 17.28 MHz
FR2_LO = 175000 * (1 << 24) // 3        # 28,000 MHz


def steps(hz):
    return hz / HZ_PER_STEP


def config(two_pass, origin=ORIGIN, lo=LO, step=STEP):
    return dict(two_pass=two_pass, lo=lo, origin=origin, step=step, recip=(1 << 48) // step)


# SIGNAL
def observed(raster_index, offset_hz=0.0, ppm=CLOCK_PPM, origin=ORIGIN, step=STEP, lo=LO):
    """Baseband frequency, in steps of the receiver's own clock, of a carrier at a raster point.

    The LO and the sample clock share the reference, so a carrier at Fc + offset shows at
    (Fc + offset - LO * (1 + e)) / (1 + e) steps.
    """
    error = ppm * 1e-6
    carrier = origin + raster_index * step + steps(FIXED_OFFSET_HZ + offset_hz)
    return (carrier - lo * (1 + error)) / (1 + error)


def synthesize(tones, noise, seed):
    """16-bit I/Q capture of tones [(baseband steps, amplitude, phase)] plus Gaussian noise."""
    index = np.arange(model.SAMPLES, dtype=np.float64)
    signal = np.zeros(model.SAMPLES, dtype=np.complex128)
    for frequency, amplitude, phase in tones:
        turns = np.mod(frequency * index, 2.0**32) / 2.0**32
        signal += amplitude * np.exp(1j * (2 * np.pi * turns + phase))

    generator = np.random.RandomState(seed)
    signal += noise * (generator.standard_normal(model.SAMPLES) + 1j * generator.standard_normal(model.SAMPLES))
    inphase = np.clip(np.rint(signal.real), -32768, 32767).astype(np.int64)
    quadrature = np.clip(np.rint(signal.imag), -32768, 32767).astype(np.int64)
    return [(int(i), int(q)) for i, q in zip(inphase, quadrature)]


def beats_from_samples(samples):
    beats = []
    for n in range(model.SAMPLES // 4):
        beat = 0
        for m in range(4):
            i, q = samples[4 * n + m]
            beat |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * m)
        beats.append(beat)
    return beats


def random_tones(rng, frequencies, low, high):
    return [(f, low * (high / low) ** rng.random(), 2 * math.pi * rng.random()) for f in frequencies]


# SCANNER
def coarse_spectrum(samples):
    data = np.asarray(samples, dtype=np.float64)
    window = 0.5 - 0.5 * np.cos(2 * np.pi * np.arange(model.SAMPLES) / model.SAMPLES)
    return np.abs(np.fft.fft((data[:, 0] + 1j * data[:, 1]) * window))


def peak_word(magnitude, k, side):
    field = min(int(magnitude) >> 6, (1 << 20) - 1)
    return field << 12 | int(side) << 11 | (k & 0x7FF)


def scan(samples, count):
    """The scanner's peak list: local maxima of the coarse spectrum, strongest first."""
    spectrum = coarse_spectrum(samples)
    found = []
    for k in range(-1023, 1023):
        below, here, above = spectrum[(k - 1) % 2048], spectrum[k % 2048], spectrum[(k + 1) % 2048]
        if here > below and here > above:
            found.append((-here, k, above > below))
    found.sort()
    return [peak_word(-m, k, side) for m, k, side in found[:count]]


def peak_at(samples, k):
    """Peak word for bin k whatever the neighbours, for constructed cases."""
    spectrum = coarse_spectrum(samples)
    return peak_word(spectrum[k % 2048], k, spectrum[(k + 1) % 2048] > spectrum[(k - 1) % 2048])


def raster_near_lo(half_span_hz, origin=ORIGIN, step=STEP, lo=LO):
    first = math.ceil((lo - steps(half_span_hz) - origin) / step)
    last = math.floor((lo + steps(half_span_hz) - origin) / step)
    return list(range(first, last + 1))


# CASES
def case_workload():
    rng = random.Random(11)
    tones = random_tones(rng, [observed(n) for n in raster_near_lo(58e6)], 150.0, 1500.0)
    samples = synthesize(tones, 4.0, 11)
    return samples, scan(samples, 128), config(True)


def case_peaks130():
    rng = random.Random(13)
    tones = random_tones(rng, [observed(n) for n in raster_near_lo(58e6)], 150.0, 1500.0)
    samples = synthesize(tones, 4.0, 13)
    return samples, scan(samples, 130), config(False)


def case_tones():
    plus = -300 * BIN_STEPS + 0.45 * BIN_STEPS
    minus = 420 * BIN_STEPS - 0.45 * BIN_STEPS
    centre = -40 * BIN_STEPS
    tie = observed(360) + STEP / 2
    tones = [(plus, 3000.0, 0.3), (minus, 3000.0, 1.9), (centre, 2000.0, 4.0), (tie, 2500.0, 2.2)]
    samples = synthesize(tones, 6.0, 17)
    peaks = [peak_at(samples, round(f / BIN_STEPS)) for f, _, _ in tones]

    # Move the origin so that the last carrier's refined frequency lies exactly half a step
    # between two raster points, because the synthesized tone alone can never land on it.
    measured = model.run(beats_from_samples(samples), peaks, config(False))["trace"][0]["candidates"][-1]
    carrier = (LO + measured["f"]) % (1 << 40)
    origin = (carrier - 360 * STEP - STEP // 2) % (1 << 40)
    return samples, peaks, config(False, origin=origin)


def case_zero():
    samples = [(0, 0)] * model.SAMPLES
    peaks = [peak_word(0, 5, 0), peak_word(0, -100, 1), peak_word(0, 700, 0)]
    return samples, peaks, config(True)


def case_peaks0():
    rng = random.Random(19)
    tones = random_tones(rng, [observed(n) for n in raster_near_lo(30e6)], 300.0, 1500.0)
    return synthesize(tones, 4.0, 19), [], config(True)


def case_peaks1():
    tones = [(observed(330), 2500.0, 0.7)]
    samples = synthesize(tones, 4.0, 23)
    return samples, scan(samples, 1), config(True)


def case_peaks2():
    tones = [(observed(320), 2500.0, 0.7), (observed(375), 1800.0, 2.9)]
    samples = synthesize(tones, 4.0, 29)
    return samples, scan(samples, 2), config(False)


def case_pass2():
    tones = [(observed(n), a, p) for n, a, p in ((316, 1200.0, 0.1), (331, 2200.0, 1.4),
                                                  (352, 1700.0, 5.0), (377, 900.0, 3.3))]
    samples = synthesize(tones, 4.0, 31)
    return samples, scan(samples, 4), config(True)


def case_saturate():
    # Two cells whose own offsets differ by 3 kHz over 2.88 MHz, a slope far beyond the 30-bit word
    tones = [(observed(340, offset_hz=-1500.0), 2500.0, 0.4), (observed(342, offset_hz=1500.0), 2500.0, 2.0)]
    samples = synthesize(tones, 4.0, 37)
    return samples, scan(samples, 2), config(False)


def case_edge():
    # A tone 0.9 bin below a bin centre seen through the upper window: the edge bin is above every
    # interior bin and the window is convex, so no peak. A tone 0.75 bin below seen the same way
    # peaks on an interior bin with the three-point quotient saturated. A tone near +fs/2 wraps.
    base = 200 * BIN_STEPS
    tones = [(base - 0.9 * BIN_STEPS, 3000.0, 0.5),
             (base - 160 * BIN_STEPS - 0.75 * BIN_STEPS, 3000.0, 1.5),
             (2**31 - 0.2 * BIN_STEPS, 3000.0, 2.5)]
    samples = synthesize(tones, 4.0, 41)
    peaks = [peak_word(40000, 200, 1), peak_word(40000, 40, 1), peak_at(samples, -1024)]
    return samples, peaks, config(False)


def case_fr2():
    # Carriers on the FR2 raster and two spurs off it. The residual of the spur below a
    # raster point is about -6 MHz. The other lies 1.8e-4 of a step above a half step, inside
    # the reciprocal's error, so n0 is one low and the correction raises it.
    band = dict(origin=FR2_ORIGIN, step=FR2_STEP, lo=FR2_LO)
    rng = random.Random(43)
    tones = random_tones(rng, [observed(n, **band) for n in raster_near_lo(58e6, **band)], 300.0, 1500.0)
    tones.append((FR2_ORIGIN + (218.5 + 1.8e-4) * FR2_STEP - FR2_LO, 1800.0, 0.8))
    tones.append((FR2_ORIGIN + (215 - 0.35) * FR2_STEP - FR2_LO, 1000.0, 3.6))
    samples = synthesize(tones, 4.0, 43)
    return samples, scan(samples, len(tones)), config(False, **band)


CASES = {
    "workload": case_workload,
    "tones": case_tones,
    "zero": case_zero,
    "peaks0": case_peaks0,
    "peaks1": case_peaks1,
    "peaks2": case_peaks2,
    "peaks130": case_peaks130,
    "pass2": case_pass2,
    "saturate": case_saturate,
    "edge": case_edge,
    "fr2": case_fr2,
}


# FILES
def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, samples, peaks, settings):
    beats = beats_from_samples(samples)
    outcome = model.run(beats, peaks, settings)
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "capture.hex", beats, 32)
    write_lines(folder / "peaks.hex", peaks, 8)
    write_lines(folder / "config.hex", model.registers_from_config(settings) + [len(peaks)], 8)
    write_lines(folder / "expect_cand.hex", outcome["results"], 24)
    write_lines(folder / "expect_retune.hex",
                [outcome["retune"], outcome["offset"] & 0xFFFFFFFF, outcome["status"], outcome["passes"]], 8)
    return outcome


def summary(name, outcome, peaks):
    no_peak = sum(1 for word in outcome["results"] if word >> 95)
    ppm = -outcome["slope"] / 2**40 * 1e6
    flags = [flag for flag in ("overflow", "no_fit", "offset_only") if outcome[flag]]
    return (f"{name:9s} peaks {len(peaks):3d}  passes {outcome['passes']}  no_peak {no_peak:3d}  "
            f"retune {outcome['retune']:08x}  clock {ppm:+8.3f} ppm  "
            f"offset {outcome['offset'] * HZ_PER_STEP:+10.1f} Hz  {' '.join(flags)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    print(f"injected clock {CLOCK_PPM:+.3f} ppm, offset at LO "
          f"{(-CLOCK_PPM * 1e-6 * LO) * HZ_PER_STEP + FIXED_OFFSET_HZ:+.1f} Hz")
    for name in arguments.cases:
        samples, peaks, settings = CASES[name]()
        outcome = write_case(arguments.out / name, samples, peaks, settings)
        print(summary(name, outcome, peaks))


if __name__ == "__main__":
    main()
