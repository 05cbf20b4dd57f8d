import math
import random
import subprocess
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

MODEL = Path(__file__).resolve().parent
ROOT = MODEL.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(MODEL))

import make_cases
import peel_cfo_model as model

# Gain of sixteen iterations, from the iteration equations rather than the model's constant
GAIN = math.prod(math.sqrt(1 + 4.0**-i) for i in range(16))

# Fifteen floor shifts per coordinate and a residual angle of about one phase unit add up to
# roughly 12 LSB in the worst case seen, against a bound of 15 * K + 3
ROTATE_TOLERANCE = 16
VECTOR_TOLERANCE = 16
TONE_TOLERANCE = 1 << 12                # NCO steps, 1/64 fine bin
PPM_TOLERANCE = 1.5
OFFSET_TOLERANCE_HZ = 500.0

passed = 0
failed = 0


def report(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


# CASE FILES
def check_cases():
    committed = sorted(p.name for p in CASES.iterdir() if p.is_dir())
    report("case list", committed == sorted(make_cases.CASES),
           f"committed {committed}, generator {sorted(make_cases.CASES)}")

    with tempfile.TemporaryDirectory() as scratch:
        run = subprocess.run([sys.executable, str(MODEL / "make_cases.py"), "--out", scratch],
                             capture_output=True, text=True)
        report("case generator runs", run.returncode == 0, run.stderr.strip()[-300:])
        for name in sorted(make_cases.CASES):
            fresh = Path(scratch) / name
            files = sorted(p.name for p in fresh.iterdir()) if fresh.is_dir() else []
            different = [f for f in files if not (CASES / name / f).is_file()
                         or (CASES / name / f).read_bytes() != (fresh / f).read_bytes()]
            extra = sorted(p.name for p in (CASES / name).iterdir()) if (CASES / name).is_dir() else []
            extra = [f for f in extra if f not in files]
            report(f"case {name} regenerates", files and not different and not extra,
                   f"differs {different} extra {extra}" if different or extra else f"{len(files)} files")


def check_case_replay():
    # The model run from the committed files alone gives the committed expectations
    for name in sorted(make_cases.CASES):
        folder = CASES / name
        try:
            beats = read_hex(folder / "capture.hex")
            settings = read_hex(folder / "config.hex")
            peaks = read_hex(folder / "peaks.hex")
            outcome = model.run(beats, peaks, settings[:7])
            ok = (len(beats) == 512 and len(peaks) == settings[7]
                  and outcome["results"] == read_hex(folder / "expect_cand.hex")
                  and [outcome["retune"], outcome["offset"] & 0xFFFFFFFF, outcome["status"], outcome["passes"]]
                  == read_hex(folder / "expect_retune.hex"))
            report(f"case {name} replays", ok)
        except (OSError, ValueError, IndexError) as error:
            report(f"case {name} replays", False, str(error))


# ROTATION CORDIC
def check_rotate(rng):
    worst = 0
    for _ in range(20000):
        radius = rng.uniform(0, 76316)
        angle = rng.uniform(-math.pi, math.pi)
        x, y = int(radius * math.cos(angle)), int(radius * math.sin(angle))
        z = rng.randrange(1 << 18)
        turn = 2 * math.pi * z / 2**18
        want_x = GAIN * (x * math.cos(turn) - y * math.sin(turn))
        want_y = GAIN * (x * math.sin(turn) + y * math.cos(turn))
        got_x, got_y = model.rotate(x, y, z)
        worst = max(worst, abs(got_x - want_x), abs(got_y - want_y))
    report("rotate against float rotation times gain", worst <= ROTATE_TOLERANCE,
           f"worst {worst:.2f} LSB, limit {ROTATE_TOLERANCE}")

    xs = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(5000)]
    ys = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(5000)]
    zs = [rng.randrange(1 << 18) for _ in range(5000)]
    array_x, array_y = model.rotate_array(xs, ys, zs)
    same = all(model.rotate(x, y, z) == (int(a), int(b)) for x, y, z, a, b in zip(xs, ys, zs, array_x, array_y))
    report("rotate_array equals rotate over the full 18-bit range", same)


def check_vector(rng):
    worst = 0
    for _ in range(20000):
        radius = rng.uniform(0, 62840)
        angle = rng.uniform(-math.pi, math.pi)
        x, y = int(radius * math.cos(angle)), int(radius * math.sin(angle))
        worst = max(worst, abs(model.vector(x, y) - GAIN * math.hypot(x, y)))
    report("vector against gain times hypot", worst <= VECTOR_TOLERANCE,
           f"worst {worst:.2f} LSB, limit {VECTOR_TOLERANCE}")

    xs = [rng.randrange(-62840, 62840) for _ in range(5000)]
    ys = [rng.randrange(-62840, 62840) for _ in range(5000)]
    same = all(model.vector(x, y) == int(m) for x, y, m in zip(xs, ys, model.vector_array(xs, ys)))
    report("vector_array equals vector", same)


def check_linear(rng):
    # The floor of X >>> i loses up to 1 in Y per iteration, so the quotient is good to
    # 1 + 16 * 2^15 / X LSB and a small X gives a coarse offset
    worst = 0
    saturated = True
    for _ in range(20000):
        denominator = rng.randrange(1, 103500)
        numerator = rng.randrange(-denominator, denominator + 1)
        error = abs(model.linear(denominator, numerator) - 2**15 * numerator / denominator)
        worst = max(worst, error / (1 + 16 * 2**15 / denominator))
        beyond = rng.randrange(2 * denominator + 1, 2 * denominator + 5000) if denominator < 50000 else 0
        if beyond and beyond < 1 << 17:
            saturated &= model.linear(denominator, beyond) == 65535 and model.linear(denominator, -beyond) == -65535
    report("linear against the quotient", worst <= 1,
           f"worst {worst:.3f} of the bound 1 + 2^19 / X")
    report("linear saturates at +-65535 beyond a quotient of 2", saturated)


# RASTER SNAP
def check_snap(rng):
    exact = True
    for step in (make_cases.STEP, 3333333, 1 << 20, 50331649):
        recip = (1 << 48) // step
        for n in (0, 1, 347, 9000, min(65535, ((1 << 40) - make_cases.ORIGIN) // step - 1)):
            raster = make_cases.ORIGIN + n * step
            for lo in (raster - 123456, raster + (1 << 30), raster - (1 << 31) + 2):
                f = raster - lo
                exact &= model.snap(f, lo, make_cases.ORIGIN, step, recip) == (n, 0)
                exact &= model.snap(f + 1, lo, make_cases.ORIGIN, step, recip) == (n, 1)
                if n:
                    exact &= model.snap(f - 1, lo, make_cases.ORIGIN, step, recip) == (n, -1)
    report("snap exact on raster points", exact)

    tie = True
    step = make_cases.STEP
    recip = make_cases.RECIP
    for n in (1, 100, 347, 19000):
        raster = make_cases.ORIGIN + n * step
        lo = raster - 5000
        f = raster - lo
        tie &= model.snap(f + step // 2, lo, make_cases.ORIGIN, step, recip) == (n + 1, -(step // 2))
        tie &= model.snap(f + step // 2 - 1, lo, make_cases.ORIGIN, step, recip) == (n, step // 2 - 1)
        tie &= model.snap(f - step // 2, lo, make_cases.ORIGIN, step, recip) == (n, -(step // 2))
        tie &= model.snap(f - step // 2 - 1, lo, make_cases.ORIGIN, step, recip) == (n - 1, step // 2 - 1)
    report("snap half-step tie goes to the upper point", tie)

    nearest = True
    for _ in range(20000):
        step = rng.randrange(1 << 16, 1 << 30)
        recip = (1 << 48) // step
        distance = rng.randrange(0, min(1 << 40, 65535 * step))
        n = math.floor(Fraction(distance, step) + Fraction(1, 2))
        lo = make_cases.ORIGIN + distance - rng.randrange(-(1 << 31), 1 << 31)
        f = make_cases.ORIGIN + distance - lo
        nearest &= model.snap(f, lo, make_cases.ORIGIN, step, recip) == (n % 65536, distance - n * step)
    report("snap equals exact rounding over random steps", nearest)


# REGRESSION
def check_regression():
    empty = model.Regression()
    report("regression without weight has no fit", empty.solve() == (0, 0, True, False)
           and empty.retune_word() == 0x80000000)

    single = model.Regression()
    single.add(1000, 123 << 10, -5000)
    single.add(3000, (123 << 10) + 1023, -9000)
    report("regression at one frequency fits the offset alone",
           single.solve() == (0, (1000 * -5000 + 3000 * -9000) // 4000, False, True)
           and single.retune_word() == 0x40000000)

    # Frequencies on multiples of 2^20 steps keep every residual of the line an integer
    line = model.Regression()
    slope, offset = -7 << 20, 123457
    for w, x in ((500, -40 << 10), (1500, -1 << 10), (800, 25 << 10), (2000, 61 << 10)):
        line.add(w, x << 10, offset + slope * x // 2**30)
    got = line.solve()
    report("regression recovers an exact line", got == (slope, offset, False, False), f"{got}")
    x1 = 25000
    want = ((x1 << 10) - 77 + ((got[0] * x1) >> 30) + got[1]) % (1 << 32)
    report("correction word", line.correct(x1 << 10, 77) == want)

    steep = model.Regression()
    steep.add(1000, 0, -20000000)
    steep.add(1000, 40 << 10, 20000000)
    wild = model.Regression()
    wild.add(1000, 2000000 << 10, -20000000)
    wild.add(1000, (2000000 + 4) << 10, 20000000)
    report("regression saturates the slope and the offset",
           steep.solve()[0] == (1 << 29) - 1 and wild.solve()[:2] == ((1 << 29) - 1, -(1 << 31)))


# END TO END
def check_tone(rng):
    worst = 0
    for _ in range(12):
        k = rng.randrange(-1000, 1000)
        fraction = rng.uniform(-0.49, 0.49)
        truth = (k + fraction) * make_cases.BIN_STEPS
        samples = make_cases.synthesize([(truth, 2500.0, rng.uniform(0, 6.28))], 0.0, 1)
        side = fraction > 0
        zoom = model.mix(samples, k * make_cases.BIN_STEPS)
        phi, weight, no_peak = model.interpolate(model.fine_bins(zoom, side), side)
        error = abs(model.frequency(k * make_cases.BIN_STEPS, phi) - truth) if not no_peak else math.inf
        worst = max(worst, error)
    report("single tone refined against its true frequency", worst <= TONE_TOLERANCE,
           f"worst {worst:.0f} steps, limit {TONE_TOLERANCE}")


def check_workload_fit():
    try:
        retune, offset = read_hex(CASES / "workload" / "expect_retune.hex")[:2]
    except (OSError, ValueError) as error:
        report("workload clock error recovered", False, str(error))
        return
    slope = model.wrap(retune, 30)
    ppm = -slope / 2**40 * 1e6
    offset_hz = model.wrap(offset, 32) * make_cases.HZ_PER_STEP
    want_hz = -make_cases.CLOCK_PPM * 1e-6 * make_cases.LO * make_cases.HZ_PER_STEP + make_cases.FIXED_OFFSET_HZ
    report("workload clock error recovered", abs(ppm - make_cases.CLOCK_PPM) <= PPM_TOLERANCE,
           f"{ppm:+.3f} ppm against {make_cases.CLOCK_PPM:+.3f}, limit {PPM_TOLERANCE}")
    report("workload offset at LO recovered", abs(offset_hz - want_hz) <= OFFSET_TOLERANCE_HZ,
           f"{offset_hz:+.1f} Hz against {want_hz:+.1f}, limit {OFFSET_TOLERANCE_HZ}")


def main():
    rng = random.Random(2048)
    checks = (check_cases, check_case_replay, lambda: check_rotate(rng), lambda: check_vector(rng),
              lambda: check_linear(rng), lambda: check_snap(rng), check_regression,
              lambda: check_tone(rng), check_workload_fit)
    for check in checks:
        try:
            check()
        except Exception as error:
            report(getattr(check, "__name__", "check"), False, f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
