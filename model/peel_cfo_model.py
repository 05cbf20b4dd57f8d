import numpy as np

# CONSTANTS
SAMPLES = 2048
DECIMATION = 32
ZOOM_SAMPLES = SAMPLES // DECIMATION
FINE_BINS = 8
ITERATIONS = 16
TABLE_SIZE = 128
ATAN_TABLE = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_GAIN = 1.6467602581210654

COARSE_STEP = 1 << 21
FINE_STEP = 1 << 18
PHASE_BITS = 18

STATUS_OVERFLOW = 1 << 3
STATUS_NO_FIT = 1 << 4
STATUS_OFFSET_ONLY = 1 << 5


# FIXED-POINT HELPERS
def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def _wrap_array(values, bits):
    # Arithmetic on int64 arrays, then the register width in two's complement
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


# ROTATION CORDIC
def _quadrant(z):
    q = ((z + (1 << 15)) % (1 << 18)) >> 16
    z0 = wrap(z - q * (1 << 16), 18)
    return q, z0


# Every x, y and z register is wrapped to 18 bits as the hardware would. Inside the specified
# input ranges nothing wraps, so this only matters for unit checks with wider inputs.
def rotate(x, y, z):
    """Rotate (x, y) counter-clockwise by z (2^18 units a turn); the result carries the gain."""
    x = wrap(x, 18)
    y = wrap(y, 18)
    q, z = _quadrant(z)
    if q == 1:
        x, y = -y, x
    elif q == 2:
        x, y = -x, -y
    elif q == 3:
        x, y = y, -x
    x = wrap(x, 18)
    y = wrap(y, 18)

    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        x = wrap(x, 18)
        y = wrap(y, 18)
        z = wrap(z, 18)
    return x, y


def rotate_array(x, y, z):
    """rotate() over int64 arrays, bit-exact to the scalar version."""
    x = _wrap_array(np.asarray(x, dtype=np.int64), 18)
    y = _wrap_array(np.asarray(y, dtype=np.int64), 18)
    z = np.asarray(z, dtype=np.int64)
    q = ((z + (1 << 15)) & ((1 << 18) - 1)) >> 16
    z = _wrap_array(z - q * (1 << 16), 18)

    x0 = np.select([q == 0, q == 1, q == 2], [x, -y, -x], y)
    y0 = np.select([q == 0, q == 1, q == 2], [y, x, -y], -x)
    x = _wrap_array(x0, 18)
    y = _wrap_array(y0, 18)

    for i in range(ITERATIONS):
        up = z >= 0
        dx = y >> i
        dy = x >> i
        x = _wrap_array(np.where(up, x - dx, x + dx), 18)
        y = _wrap_array(np.where(up, y + dy, y - dy), 18)
        z = _wrap_array(np.where(up, z - ATAN_TABLE[i], z + ATAN_TABLE[i]), 18)
    return x, y


# VECTORING CORDIC
def vector(x, y):
    """Magnitude of (x, y) times the gain."""
    x = wrap(x, 18)
    y = wrap(y, 18)
    if x < 0:
        x = wrap(-x, 18)
        y = wrap(-y, 18)

    for i in range(ITERATIONS):
        if y < 0:
            x, y = x - (y >> i), y + (x >> i)
        else:
            x, y = x + (y >> i), y - (x >> i)
        x = wrap(x, 18)
        y = wrap(y, 18)
    return x


def vector_array(x, y):
    x = _wrap_array(np.asarray(x, dtype=np.int64), 18)
    y = _wrap_array(np.asarray(y, dtype=np.int64), 18)
    flip = x < 0
    x = _wrap_array(np.where(flip, -x, x), 18)
    y = _wrap_array(np.where(flip, -y, y), 18)

    for i in range(ITERATIONS):
        down = y < 0
        dx = y >> i
        dy = x >> i
        x = _wrap_array(np.where(down, x - dx, x + dx), 18)
        y = _wrap_array(np.where(down, y + dy, y - dy), 18)
    return x


# LINEAR CORDIC
def linear(X, Y):
    """Quotient Y / X in units of 2^-15, saturating near +-2."""
    X = wrap(X, 18)
    Y = wrap(Y, 18)
    Z = 0
    for i in range(ITERATIONS):
        if Y >= 0:
            Y = Y - (X >> i)
            Z = Z + (1 << (15 - i))
        else:
            Y = Y + (X >> i)
            Z = Z - (1 << (15 - i))
        Y = wrap(Y, 18)
    return Z


# MIXER LANES
def samples_from_beats(beats):
    samples = []
    for beat in beats:
        for m in range(4):
            word = (beat >> (32 * m)) & 0xFFFFFFFF
            samples.append((wrap(word & 0xFFFF, 16), wrap(word >> 16, 16)))
    return samples


def mix(samples, word, lanes=4):
    """Zoom samples [(ZI, ZQ)] * 64 of a capture mixed down by NCO word W."""
    assert len(samples) == SAMPLES and lanes in (1, 2, 4)
    word &= 0xFFFFFFFF
    data = np.asarray(samples, dtype=np.int64)

    # Lane k starts its NCO at k * (2048 / lanes) * W, which is s * W at its first sample
    index = np.arange(SAMPLES, dtype=np.uint64)
    acc = (index * np.uint64(word)) & np.uint64(0xFFFFFFFF)
    z = (-(acc >> np.uint64(14)).astype(np.int64)) & ((1 << 18) - 1)

    u, v = rotate_array(data[:, 0], data[:, 1], z)
    zi = u.reshape(ZOOM_SAMPLES, DECIMATION).sum(axis=1)
    zq = v.reshape(ZOOM_SAMPLES, DECIMATION).sum(axis=1)
    return [(int(a), int(b)) for a, b in zip(zi, zq)]


def zoom_word(zi, zq):
    return (zi & ((1 << 23) - 1)) | ((zq & ((1 << 23) - 1)) << 32)


# FINE-BIN ENGINE
def bin_offsets(side):
    return [j - 2 if side else j - 5 for j in range(FINE_BINS)]


def fine_bins(zoom, side):
    """Magnitudes M0..M7 of the eight fine bins, gain included."""
    data = np.asarray(zoom, dtype=np.int64)
    offsets = np.asarray(bin_offsets(side), dtype=np.int64)
    t = np.arange(ZOOM_SAMPLES, dtype=np.int64)

    x = np.repeat(data[:, 0] >> 5, FINE_BINS)
    y = np.repeat(data[:, 1] >> 5, FINE_BINS)
    z = (-(np.outer(t, offsets) * 512)).reshape(-1) & ((1 << 18) - 1)
    p, r = rotate_array(x, y, z)

    bi = p.reshape(ZOOM_SAMPLES, FINE_BINS).sum(axis=0)
    bq = r.reshape(ZOOM_SAMPLES, FINE_BINS).sum(axis=0)
    return [int(m) for m in vector_array(bi >> 7, bq >> 7)]


def interpolate(M, side):
    """Peak pick and three-point fit: (phi, weight, no_peak)."""
    peak = 1
    for j in range(2, 7):
        if M[j] > M[peak]:
            peak = j
    a, c, e = M[peak - 1], M[peak], M[peak + 1]
    denominator = 2 * c - a - e
    # An edge bin above the interior peak is no peak only when a + e >= 2c. Otherwise the
    # quotient goes past one fine bin and the linear CORDIC saturates.
    if denominator <= 0:
        return 0, 0, True

    offset = linear(denominator >> 1, (e - a) >> 1)
    phi = bin_offsets(side)[peak] * (1 << 16) + offset
    return phi, c, False


def frequency(word, phi):
    return wrap(word + 4 * phi, 32)


# RASTER SNAP
def snap(f, lo, origin, step, recip):
    """Nearest raster index n (16 bits) and residual r (30 bits signed) of baseband f."""
    carrier = (lo + wrap(f, 32)) % (1 << 40)
    distance = (carrier - origin) % (1 << 40)
    n0 = ((distance * recip + (1 << 47)) >> 48) % (1 << 16)
    r0 = wrap(distance - n0 * step, 48)
    if 2 * r0 >= step:
        n, r = n0 + 1, r0 - step
    elif 2 * r0 < -step:
        n, r = n0 - 1, r0 + step
    else:
        n, r = n0, r0
    return n % (1 << 16), wrap(r, 30)


# REGRESSION
class Regression:
    def __init__(self):
        self.clear()
        self.slope = 0
        self.offset = 0
        self.no_fit = True
        self.offset_only = False

    def clear(self):
        self.s0 = self.s1 = self.s2 = self.t0 = self.t1 = 0

    def add(self, w, f, r):
        x = wrap(f, 32) >> 10
        y = wrap(r, 30)
        self.s0 += w
        self.s1 += w * x
        self.s2 += w * x * x
        self.t0 += w * y
        self.t1 += w * x * y

    def solve(self):
        s0, s1, s2, t0, t1 = self.s0, self.s1, self.s2, self.t0, self.t1
        det = s0 * s2 - s1 * s1
        if s0 == 0:
            slope, offset, no_fit, offset_only = 0, 0, True, False
        elif det < s0 * s0:
            slope, offset, no_fit, offset_only = 0, t0 // s0, False, True
        else:
            slope = ((s0 * t1 - s1 * t0) << 30) // det
            offset = (s2 * t0 - s1 * t1) // det
            no_fit, offset_only = False, False
        self.slope = saturate(slope, 30)
        self.offset = saturate(offset, 32)
        self.no_fit = no_fit
        self.offset_only = offset_only
        return self.slope, self.offset, self.no_fit, self.offset_only

    def correct(self, f1, r1):
        x1 = wrap(f1, 32) >> 10
        c = ((self.slope * x1) >> 30) + self.offset
        return (wrap(f1, 32) - wrap(r1, 30) + c) % (1 << 32)

    def retune_word(self):
        return (self.slope & ((1 << 30) - 1)) | (int(self.offset_only) << 30) | (int(self.no_fit) << 31)


# RESULT WORD
def pack_result(gscn, residual, weight, peak_bin, phi, no_peak):
    return ((gscn & 0xFFFF)
            | ((residual & ((1 << 30) - 1)) << 16)
            | ((weight & ((1 << 17) - 1)) << 46)
            | ((peak_bin & 0x7FF) << 63)
            | ((phi & ((1 << 21) - 1)) << 74)
            | (int(no_peak) << 95))


def unpack_result(word):
    return dict(gscn=word & 0xFFFF,
                residual=wrap(word >> 16, 30),
                weight=(word >> 46) & ((1 << 17) - 1),
                bin=wrap(word >> 63, 11),
                offset=wrap(word >> 74, 21),
                no_peak=bool(word >> 95 & 1))


# CONFIGURATION
def config_from_registers(words):
    """CONFIG, LO_LOW, LO_HIGH, ORIGIN_LOW, ORIGIN_HIGH, STEP, RECIP as written to the ring."""
    return dict(two_pass=bool(words[0] & 1),
                lo=(words[1] & 0xFFFFFFFF) | ((words[2] & 0xFF) << 32),
                origin=(words[3] & 0xFFFFFFFF) | ((words[4] & 0xFF) << 32),
                step=words[5] & ((1 << 30) - 1),
                recip=words[6] & 0xFFFFFFFF)


def registers_from_config(config):
    return [int(config["two_pass"]),
            config["lo"] & 0xFFFFFFFF, config["lo"] >> 32 & 0xFF,
            config["origin"] & 0xFFFFFFFF, config["origin"] >> 32 & 0xFF,
            config["step"], config["recip"]]


# CANDIDATE
def candidate(samples, word, side, config, lanes=4):
    zoom = mix(samples, word, lanes)
    magnitudes = fine_bins(zoom, side)
    phi, weight, no_peak = interpolate(magnitudes, side)
    f = frequency(word, phi)
    n, r = snap(f, config["lo"], config["origin"], config["step"], config["recip"])
    return dict(word=word, zoom=zoom, magnitudes=magnitudes, phi=phi, weight=weight,
                no_peak=no_peak, f=f, gscn=n, residual=r)


# WHOLE BLOCK
def run(capture_beats, peaks, config, lanes=4):
    """One run: the table's peaks through one or two passes, the solves and the outputs."""
    if not isinstance(config, dict):
        config = config_from_registers(list(config))
    samples = samples_from_beats(capture_beats)
    table = [p & 0xFFFFFFFF for p in peaks[:TABLE_SIZE]]
    overflow = len(peaks) > TABLE_SIZE

    regression = Regression()
    words = [(wrap(p & 0x7FF, 11) * COARSE_STEP) % (1 << 32) for p in table]
    passes = 0
    trace = []

    # A run with no peaks still solves once, so it reports one pass and no fit. An offset-only
    # solve counts as a fit and starts the second pass. The second pass keeps each peak's own
    # side bit, and a no-peak candidate is snapped at f = W and corrected like any other.
    while True:
        passes += 1
        regression.clear()
        current = [candidate(samples, w, p >> 11 & 1, config, lanes) for w, p in zip(words, table)]
        for item in current:
            regression.add(item["weight"], item["f"], item["residual"])
        regression.solve()
        trace.append(dict(candidates=current, slope=regression.slope, offset=regression.offset,
                          no_fit=regression.no_fit, offset_only=regression.offset_only))
        if passes == 2 or not config["two_pass"] or regression.no_fit:
            break
        words = [regression.correct(item["f"], item["residual"]) for item in current]

    results = [pack_result(item["gscn"], item["residual"], item["weight"], p & 0x7FF,
                           item["phi"], item["no_peak"])
               for item, p in zip(current, table)]
    status = ((STATUS_OVERFLOW if overflow else 0)
              | (STATUS_NO_FIT if regression.no_fit else 0)
              | (STATUS_OFFSET_ONLY if regression.offset_only else 0))
    return dict(results=results, retune=regression.retune_word(), offset=regression.offset,
                status=status, passes=passes, overflow=overflow, no_fit=regression.no_fit,
                offset_only=regression.offset_only, slope=regression.slope, trace=trace)
