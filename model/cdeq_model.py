# ---------------------------------------------------------------------------
# cdeq_model.py: bit-exact and float model of the equalizer
# ---------------------------------------------------------------------------
import argparse
import collections
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prototype  # noqa: E402

FRAME = 128
FRAME_CYCLES = 64
PARTITIONS = 4
BRANCHES = 64
SUBCHANNELS = 256
FILL_FRAMES = 6
DELAY_FRAMES = 3

SAMPLE_WIDTH = 10
OUT_WIDTH = 12
ACC_WIDTH = 16
COEF_WIDTH = 11
TWIDDLE_FRAC = 12



def package_width():
    """TRANSFORM_WIDTH as the RTL package sets it."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "cdeq_pkg.sv")
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:3] == ["localparam", "int", "TRANSFORM_WIDTH"]:
            return int(words[4])
    raise RuntimeError("TRANSFORM_WIDTH not found in " + path)


PACKAGE_WIDTH = package_width()

STAGES = ("input", "analysis", "fft_fwd", "twiddle_fwd", "hub_fwd", "equalizer",
          "hub_inv", "twiddle_inv", "fft_inv", "synthesis")


# ---------------------------------------------------------------------------
# Fixed-point operators
# ---------------------------------------------------------------------------
def rnd(a, shift):
    if shift == 0:
        return a
    return (a + (1 << (shift - 1))) >> shift


def sat(a, bits):
    return np.clip(a, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def tap_convert(t16):
    return sat(rnd(np.asarray(t16, dtype=np.int64), 5), COEF_WIDTH)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV6 = np.array([bitrev(P, 6) for P in range(64)])
INVERSE_INPUT_ORDER = np.array([2 * bitrev(t >> 1, 5) + (t & 1) for t in range(64)])
INVERSE_OUTPUT_ORDER = np.array([j for o in range(32) for j in (o, o + 32)])


def twiddle_int(n, e):
    e = np.asarray(e)
    angle = (2.0 * math.pi * e.astype(np.float64)) / float(n)
    re = np.floor(4096.0 * np.cos(angle) + 0.5).astype(np.int64)
    im = np.floor(-4096.0 * np.sin(angle) + 0.5).astype(np.int64)
    return np.stack([re, im])


def twiddle_float(n, e):
    angle = 2.0 * np.pi * np.asarray(e, dtype=np.float64) / n
    return np.stack([4096.0 * np.cos(angle), -4096.0 * np.sin(angle)])


# ---------------------------------------------------------------------------
# Complex arrays carry re and im on a leading axis of size 2
# ---------------------------------------------------------------------------
def cmul(a, b):
    return np.stack([a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]])


def rotate(a, quarter_turns_negative):
    """Multiply by (-j)^n exactly."""
    n = quarter_turns_negative % 4
    if n == 0:
        return a
    if n == 1:
        return np.stack([a[1], -a[0]])
    if n == 2:
        return np.stack([-a[0], -a[1]])
    return np.stack([-a[1], a[0]])


def to_complex(a):
    return a[0] + 1j * a[1]


def from_complex(z):
    return np.stack([np.real(z), np.imag(z)])


# ---------------------------------------------------------------------------
# Arithmetic: fixed point (rnd, sat, integer twiddles) or float
# ---------------------------------------------------------------------------
class Arithmetic:
    def __init__(self, width=None, fixed=True, analysis_shift=None, fwd_fft_shift=None,
                 fwd_hub_shift=2, tap_shift=COEF_WIDTH - 1, inv_hub_shift=0,
                 inv_fft_shift=None, synth_shift=None, out_shift=ACC_WIDTH - OUT_WIDTH):
        width = PACKAGE_WIDTH if width is None else width
        if not 12 <= width <= 16:
            raise ValueError("TRANSFORM_WIDTH must be 12..16")
        self.width = width
        self.fixed = fixed
        self.analysis_shift = 20 - width if analysis_shift is None else analysis_shift
        self.fwd_fft_shift = (1, 1, 1, 1, 1, 1) if fwd_fft_shift is None else tuple(fwd_fft_shift)
        self.fwd_hub_shift = fwd_hub_shift
        self.tap_shift = tap_shift
        self.inv_hub_shift = inv_hub_shift
        self.inv_fft_shift = (0, 0, 0, 0, 1, 1) if inv_fft_shift is None else tuple(inv_fft_shift)
        self.synth_shift = width - 8 if synth_shift is None else synth_shift
        self.out_shift = out_shift
        self.saturations = collections.Counter()
        self.samples = collections.Counter()

    def clamp(self, a, bits, stage, mask=None):
        if not self.fixed:
            return a
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        outside = (a < low) | (a > high)
        if mask is not None:
            outside = outside & mask
            self.samples[stage] += int(np.count_nonzero(np.broadcast_to(mask, a.shape)))
        else:
            self.samples[stage] += a.size
        self.saturations[stage] += int(np.count_nonzero(outside))
        return np.clip(a, low, high)

    def scale(self, a, shift, bits, stage, mask=None):
        if not self.fixed:
            return a / float(1 << shift)
        return self.clamp(rnd(a, shift), bits, stage, mask)

    def twiddle(self, n, e):
        return twiddle_int(n, e) if self.fixed else twiddle_float(n, e)

    def twiddle_product(self, a, n, e, stage):
        return self.scale(cmul(a, self.twiddle(n, e)), TWIDDLE_FRAC, self.width, stage)

    def zeros(self, shape):
        return np.zeros(shape, dtype=np.int64 if self.fixed else np.float64)


def coefficients(arith):
    if arith.fixed:
        return prototype.prototype_q()
    return prototype.prototype_float() * (1 << (COEF_WIDTH - 1))


def float_taps(taps_complex):
    return from_complex(np.asarray(taps_complex) * (1 << (COEF_WIDTH - 1)))


# ---------------------------------------------------------------------------
# Analysis: two-tap polyphase branch filter of partition p
# ---------------------------------------------------------------------------
def analysis(residue, part, arith, coef=None, history=None):
    """residue: (2, 32*frames) samples s_p[i] from frame 0; history: (2, 96) before it."""
    coef = coefficients(arith) if coef is None else coef
    frames = residue.shape[1] // 32
    before = arith.zeros((2, 96)) if history is None else history
    padded = np.concatenate([before, residue], axis=1)
    F = np.arange(frames)[:, None]
    j = np.arange(BRANCHES)[None, :]
    first = padded[:, 32 * (F - 3) + j + 96]
    third = padded[:, 32 * (F - 1) + j + 96]
    branch = 4 * np.arange(BRANCHES) + part
    acc = coef[branch] * first + coef[branch + 256] * third
    return arith.scale(acc, arith.analysis_shift, arith.width, "analysis")


# ---------------------------------------------------------------------------
# Forward FFT64: radix-2^2 decimation in frequency
# ---------------------------------------------------------------------------
def fft_fwd(v, arith):
    """Returns (stream, natural): stream position P holds Y[bitrev6(P)]."""
    d = v.copy()
    n = np.arange(64)
    for t in range(3):
        B = 64 >> (2 * t)
        within = n % B
        n1 = within // (B // 2)
        n2 = (within // (B // 4)) % 2
        n3 = within % (B // 4)

        # BF-I
        top = n[n1 == 0]
        bottom = top + B // 2
        a = d[..., top]
        b = d[..., bottom]
        stage = "fft_fwd_s%d" % (2 * t)
        d[..., top] = arith.scale(a + b, arith.fwd_fft_shift[2 * t], arith.width, stage)
        d[..., bottom] = arith.scale(a - b, arith.fwd_fft_shift[2 * t], arith.width, stage)

        # trivial -j, saturated to W bits (only -2^(W-1) can overflow)
        rotated = n[(n1 == 1) & (n2 == 1)]
        d[..., rotated] = arith.clamp(rotate(d[..., rotated], 1), arith.width, "fft_fwd_minus_j")

        # BF-II
        top = n[n2 == 0]
        bottom = top + B // 4
        a = d[..., top]
        b = d[..., bottom]
        stage = "fft_fwd_s%d" % (2 * t + 1)
        d[..., top] = arith.scale(a + b, arith.fwd_fft_shift[2 * t + 1], arith.width, stage)
        d[..., bottom] = arith.scale(a - b, arith.fwd_fft_shift[2 * t + 1], arith.width, stage)

        # twiddle W_B^(n3*r)
        if t < 2:
            r = np.array([0, 2, 1, 3])[2 * n1 + n2]
            d = arith.twiddle_product(d, B, n3 * r, "fft_fwd_tw%d" % t)

    stream = d
    natural = stream[..., BITREV6]
    return stream, natural


# ---------------------------------------------------------------------------
# Twiddles W512^(+-(2p+1)k)
# ---------------------------------------------------------------------------
def twiddle_fwd(Y, part, arith):
    k = np.arange(64)
    return arith.twiddle_product(Y, 512, (2 * part + 1) * k, "twiddle_fwd")


def twiddle_inv(Z, part, arith):
    k = np.arange(64)
    return arith.twiddle_product(Z, 512, -(2 * part + 1) * k, "twiddle_inv")


# ---------------------------------------------------------------------------
# Exchanges: radix-4 butterflies across partitions
# ---------------------------------------------------------------------------
def hub_fwd(T, arith):
    X = []
    for q in range(PARTITIONS):
        acc = sum(rotate(T[p], p * q) for p in range(PARTITIONS))
        X.append(arith.scale(acc, arith.fwd_hub_shift, arith.width, "hub_fwd"))
    return X


def hub_inv(U, arith):
    Z = []
    for p in range(PARTITIONS):
        acc = sum(rotate(U[q], -p * q) for q in range(PARTITIONS))
        Z.append(arith.scale(acc, arith.inv_hub_shift, arith.width, "hub_inv"))
    return Z


# ---------------------------------------------------------------------------
# Equalizer: tap, then real or imaginary branch as a projection
# ---------------------------------------------------------------------------
def branch_is_real(parity):
    k = np.arange(64)
    return ((k[None, :] + np.asarray(parity)[:, None]) % 2) == 0


def equalizer(X, part, taps, parity, arith):
    """X: (2, frames, 64); taps: (2, 64) or (2, frames, 64) Q1.10; parity: (frames,)."""
    z = arith.scale(cmul(X, taps), arith.tap_shift, arith.width, "equalizer_tap")
    first_kind = branch_is_real(parity) ^ (part >= 2)
    if part % 2 == 0:
        re = np.where(first_kind, z[0], 0)
        im = np.where(first_kind, 0, z[1])
        return np.stack([re, im]).astype(z.dtype)
    second_kind = ~first_kind
    a = arith.scale(z[0] + z[1], 1, arith.width, "equalizer_projection", first_kind)
    b = arith.scale(z[1] - z[0], 1, arith.width, "equalizer_projection", second_kind)
    negative_b = arith.clamp(-b, arith.width, "equalizer_negate", second_kind)
    re = np.where(first_kind, a, negative_b)
    im = np.where(first_kind, a, b)
    return np.stack([re, im])


# ---------------------------------------------------------------------------
# Inverse FFT64: two interleaved 32-point DIT transforms, then radix 2
# ---------------------------------------------------------------------------
def fft_inv(Z, arith):
    """Z: natural k.  Returns (stream, natural): stream order j = 0, 32, 1, 33, ..."""
    d = Z[..., INVERSE_INPUT_ORDER].copy()
    element = np.arange(32)
    for s in range(5):
        half = 1 << s
        o = element % (2 * half)
        first = element[o < half]
        second = first + half
        twiddle_exponent = -(first % (2 * half))
        stage = "fft_inv_s%d" % s
        for lane in range(2):
            a = d[..., 2 * first + lane]
            b = arith.twiddle_product(d[..., 2 * second + lane], 2 * half, twiddle_exponent,
                                      "fft_inv_tw%d" % s)
            d[..., 2 * first + lane] = arith.scale(a + b, arith.inv_fft_shift[s], arith.width, stage)
            d[..., 2 * second + lane] = arith.scale(a - b, arith.inv_fft_shift[s], arith.width, stage)

    # final radix-2 over A0 (even positions) and A1 (odd positions)
    A0 = d[..., 0::2]
    b = arith.twiddle_product(d[..., 1::2], 64, -element, "fft_inv_tw5")
    stream = arith.zeros(d.shape)
    stream[..., 0::2] = arith.scale(A0 + b, arith.inv_fft_shift[5], arith.width, "fft_inv_s5")
    stream[..., 1::2] = arith.scale(A0 - b, arith.inv_fft_shift[5], arith.width, "fft_inv_s5")
    natural = arith.zeros(d.shape)
    natural[..., INVERSE_OUTPUT_ORDER] = stream
    return stream, natural


# ---------------------------------------------------------------------------
# Synthesis: two-tap polyphase branches with overlap-add state S1, S2, S3
# ---------------------------------------------------------------------------
def synthesis(u, part, arith, coef=None, state=None):
    """u: (2, frames, 64) natural j.  Returns (out (2, frames, 32) by j, final state)."""
    coef = coefficients(arith) if coef is None else coef
    r = 4 * np.arange(32) + part
    ua = u[..., :32]
    ub = u[..., 32:]

    def product(n, value):
        return arith.scale(coef[n] * value, arith.synth_shift, ACC_WIDTH, "synthesis_product")

    c0 = product(r, ua)
    c1 = product(r + 128, ub)
    c2 = product(r + 256, ua)
    c3 = product(r + 384, ub)
    frames = u.shape[1]
    if state is None:
        state = arith.zeros((3, 2, 32))

    # state after each frame, vectorized over the frame axis
    S3 = c3
    S3_previous = np.concatenate([state[2][:, None, :], S3[:, :-1]], axis=1)
    S2 = arith.clamp(S3_previous + c2, ACC_WIDTH, "synthesis_sum")
    S2_previous = np.concatenate([state[1][:, None, :], S2[:, :-1]], axis=1)
    S1 = arith.clamp(S2_previous + c1, ACC_WIDTH, "synthesis_sum")
    S1_previous = np.concatenate([state[0][:, None, :], S1[:, :-1]], axis=1)
    y = arith.clamp(S1_previous + c0, ACC_WIDTH, "synthesis_sum")
    out = arith.scale(y, arith.out_shift, OUT_WIDTH, "output")
    final = np.stack([S1[:, frames - 1], S2[:, frames - 1], S3[:, frames - 1]])
    return out, final


# ---------------------------------------------------------------------------
# Whole chain on accepted frames
# ---------------------------------------------------------------------------
def residues(frames):
    """frames: (2, n, 128) -> list of (2, 32*n) residue streams s_p."""
    n = frames.shape[1]
    return [frames[..., p::4].reshape(2, 32 * n) for p in range(PARTITIONS)]


def process_frames(frames, taps, parity, arith, keep=False, coef=None, analysis_coef=None,
                   synthesis_coef=None):
    """frames: (2, n, 128); taps: (2, 256) or (2, n, 256) at Q1.10 scale; parity: (n,).

    analysis_coef and synthesis_coef override coef with one array per partition.
    """
    coef = coefficients(arith) if coef is None else coef
    analysis_coef = [coef] * PARTITIONS if analysis_coef is None else analysis_coef
    synthesis_coef = [coef] * PARTITIONS if synthesis_coef is None else synthesis_coef
    frames = frames.astype(np.int64 if arith.fixed else np.float64)
    taps = np.asarray(taps)
    parity = np.asarray(parity)
    stages = {name: [None] * PARTITIONS for name in STAGES}
    stages["fft_fwd_stream"] = [None] * PARTITIONS
    stages["fft_inv_stream"] = [None] * PARTITIONS

    T = []
    for p, residue in enumerate(residues(frames)):
        v = analysis(residue, p, arith, analysis_coef[p])
        stream, Y = fft_fwd(v, arith)
        T.append(twiddle_fwd(Y, p, arith))
        if keep:
            stages["input"][p] = residue.reshape(2, -1, 32)
            stages["analysis"][p] = v
            stages["fft_fwd_stream"][p] = stream
            stages["fft_fwd"][p] = Y
            stages["twiddle_fwd"][p] = T[p]

    X = hub_fwd(T, arith)
    U = []
    for q in range(PARTITIONS):
        U.append(equalizer(X[q], q, taps[..., 64 * q:64 * q + 64], parity, arith))
        if keep:
            stages["hub_fwd"][q] = X[q]
            stages["equalizer"][q] = U[q]

    Z = hub_inv(U, arith)
    out = arith.zeros(frames.shape)
    for p in range(PARTITIONS):
        Zt = twiddle_inv(Z[p], p, arith)
        stream, u = fft_inv(Zt, arith)
        samples, _ = synthesis(u, p, arith, synthesis_coef[p])
        out[..., p::4] = samples
        if keep:
            stages["hub_inv"][p] = Z[p]
            stages["twiddle_inv"][p] = Zt
            stages["fft_inv_stream"][p] = stream
            stages["fft_inv"][p] = u
            stages["synthesis"][p] = samples
    return (out, stages) if keep else out


# ---------------------------------------------------------------------------
# Direct 256-point MDFT reference (float, no radix-4 split)
# ---------------------------------------------------------------------------
def project(z, parity):
    K = np.arange(SUBCHANNELS)
    real = ((K[None, :] + np.asarray(parity)[:, None]) % 2) == 0
    return np.where(real, z.real, 1j * z.imag)


def direct_reference(frames, taps, parity, width=14, arrangement="frame", h=None):
    """frames: (n, 128) complex; taps: (256,) or (n, 256) complex, 1.0 = unit gain."""
    h = prototype.prototype_float() if h is None else h
    frames = np.asarray(frames, dtype=np.complex128)
    n = frames.shape[0]
    K = np.arange(SUBCHANNELS)
    m = np.arange(SUBCHANNELS)
    stream = np.concatenate([np.zeros(3 * FRAME, complex), frames.reshape(-1)])
    F = np.arange(n)[:, None]
    v = (h[m] * stream[FRAME * F + m] + h[m + 256] * stream[FRAME * (F + 2) + m])
    v = v * 2.0 ** (width - 11)
    half_sample = np.exp(-2j * np.pi * K / 512)
    X = half_sample * np.fft.fft(v, axis=1) / 256.0
    taps = np.broadcast_to(np.asarray(taps, dtype=np.complex128), X.shape)
    parity = np.asarray(parity)

    if arrangement == "frame":
        U = project(X * taps, parity)
    elif arrangement == "pair":
        U = np.zeros_like(X)
        real_first = (K % 2) == 0
        for F0 in range(n):
            if parity[F0] != 0 or F0 + 1 >= n:
                continue
            a, b = X[F0], X[F0 + 1]
            staggered = np.where(real_first, a.real + 1j * b.imag, b.real + 1j * a.imag)
            c = staggered * taps[F0]
            U[F0] = np.where(real_first, c.real, 1j * c.imag)
            U[F0 + 1] = np.where(real_first, 1j * c.imag, c.real)
    else:
        raise ValueError(arrangement)

    u = np.fft.ifft(U / half_sample, axis=1) * SUBCHANNELS / 2.0
    r = np.arange(FRAME)
    gain = 2.0 ** (14 - width)
    ua = u[:, r] * gain
    ub = u[:, r + 128] * gain
    out = np.zeros((n, FRAME), complex)
    S1 = np.zeros(FRAME, complex)
    S2 = np.zeros(FRAME, complex)
    S3 = np.zeros(FRAME, complex)
    for G in range(n):
        out[G] = S1 + h[r] * ua[G]
        S1, S2, S3 = S2 + h[r + 128] * ub[G], S3 + h[r + 256] * ua[G], h[r + 384] * ub[G]
    return out


# ---------------------------------------------------------------------------
# CD profiles
# ---------------------------------------------------------------------------
PROFILE_DISPERSION_PS_NM = (0, 100, 210, 420)
SPEED_OF_LIGHT = 299792458.0
CARRIER_RATE = 68e9
WAVELENGTH = 1550e-9


def subchannel_frequency(rate=CARRIER_RATE):
    K = np.arange(SUBCHANNELS)
    return ((K + SUBCHANNELS // 2) % SUBCHANNELS - SUBCHANNELS // 2) / SUBCHANNELS * rate


def cd_phase(frequency, dispersion_ps_nm, wavelength=WAVELENGTH):
    dispersion = dispersion_ps_nm * 1e-3
    return np.pi * wavelength ** 2 * dispersion * np.asarray(frequency) ** 2 / SPEED_OF_LIGHT


def compensator_taps(dispersion_ps_nm, rate=CARRIER_RATE):
    return np.exp(1j * cd_phase(subchannel_frequency(rate), dispersion_ps_nm))


def apply_fiber(signal, dispersion_ps_nm, sign=-1.0, rate=CARRIER_RATE):
    """Circular CD filter over the whole signal; sign -1 disperses, +1 compensates."""
    frequency = np.fft.fftfreq(len(signal)) * rate
    return np.fft.ifft(np.fft.fft(signal) * np.exp(sign * 1j * cd_phase(frequency, dispersion_ps_nm)))


def profile_words(taps_complex):
    """Q1.15 AXI words: real in [15:0], imaginary in [31:16]."""
    re = np.clip(np.floor(np.real(taps_complex) * 32768.0 + 0.5), -32768, 32767).astype(np.int64)
    im = np.clip(np.floor(np.imag(taps_complex) * 32768.0 + 0.5), -32768, 32767).astype(np.int64)
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def words_to_taps(words):
    words = np.asarray(words, dtype=np.int64)
    re = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    im = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return np.stack([tap_convert(re), tap_convert(im)])


def profile(dispersion_ps_nm):
    """AXI words of one profile; zero dispersion gives the saturated unit tap."""
    return profile_words(compensator_taps(dispersion_ps_nm))


# ---------------------------------------------------------------------------
# Block level: input cycles to output cycles
# ---------------------------------------------------------------------------
CYCLE_FIELDS = ("valid", "seg_start", "prelude", "i0", "q0", "i1", "q1")


def empty_cycles(count):
    return {name: np.zeros(count, dtype=np.int64) for name in CYCLE_FIELDS}


def assemble_frames(cycles):
    """Frame assembly and tagging of the accepted input stream."""
    valid = cycles["valid"]
    frames = []
    tags = []
    errors = collections.Counter()
    buffer = []
    in_segment = False
    f = 0
    segment = -1
    segment_has_payload = False
    frame_prelude = 0
    for c in np.flatnonzero(valid):
        if cycles["seg_start"][c]:
            if buffer:
                errors["seg_misaligned"] += 1
                errors["discarded_frames"] += 1
            elif in_segment and f % 2 == 1:
                errors["seg_odd"] += 1
            in_segment = True
            f = 0
            segment += 1
            segment_has_payload = False
            short_prelude_seen = False
            buffer = []
        if not in_segment:
            errors["dropped_cycles"] += 1
            continue
        if not buffer:
            frame_prelude = int(cycles["prelude"][c])
            if not frame_prelude and f < FILL_FRAMES and not short_prelude_seen:
                errors["short_prelude"] += 1
                short_prelude_seen = True
        buffer.append(complex(cycles["i0"][c], cycles["q0"][c]))
        buffer.append(complex(cycles["i1"][c], cycles["q1"][c]))
        if len(buffer) == FRAME:
            payload = (not frame_prelude) and f >= FILL_FRAMES
            first = payload and not segment_has_payload
            segment_has_payload = segment_has_payload or payload
            frames.append(buffer)
            tags.append({"segment": segment, "f": f, "parity": f % 2, "payload": int(payload),
                         "first": int(first), "prelude": frame_prelude, "last_cycle": int(c)})
            buffer = []
            f += 1
    if buffer:
        errors["incomplete_frames"] += 1
    samples = np.array(frames, dtype=np.complex128).reshape(-1, FRAME)
    frames_int = np.stack([samples.real, samples.imag]).astype(np.int64)
    return frames_int, tags, errors


def block_model(cycles, taps_for_frame, arith=None, keep=False, **coefficient_overrides):
    """Returns the out_valid cycles as (n, 5) rows of seg_start, i0, q0, i1, q1."""
    arith = Arithmetic() if arith is None else arith
    frames, tags, errors = assemble_frames(cycles)
    count = frames.shape[1]
    taps = np.stack([taps_for_frame(G, tags[G]) for G in range(count)], axis=1)
    parity = np.array([tag["parity"] for tag in tags], dtype=np.int64)
    result = process_frames(frames, taps, parity, arith, keep=keep, **coefficient_overrides)
    out, stages = result if keep else (result, None)
    rows = []
    starts = {}
    for G, tag in enumerate(tags):
        if not tag["payload"]:
            continue
        starts.setdefault(tag["segment"], len(rows))
        for c in range(FRAME_CYCLES):
            seg_start = int(tag["first"] and c == 0)
            rows.append((seg_start, out[0, G, 2 * c], out[1, G, 2 * c],
                         out[0, G, 2 * c + 1], out[1, G, 2 * c + 1]))
    rows = np.array(rows, dtype=np.int64).reshape(-1, 5)
    report = {"tags": tags, "errors": errors, "segment_first_row": starts, "frames": frames,
              "out_frames": out, "stages": stages, "taps": taps, "parity": parity}
    return rows, report


# ---------------------------------------------------------------------------
# Vector file formats
# ---------------------------------------------------------------------------
def field(value, bits):
    return int(value) & ((1 << bits) - 1)


def format_in_line(cycles, c):
    word = (field(cycles["valid"][c], 1) << 42) | (field(cycles["seg_start"][c], 1) << 41)
    word |= field(cycles["prelude"][c], 1) << 40
    word |= (field(cycles["i0"][c], 10) << 30) | (field(cycles["q0"][c], 10) << 20)
    word |= (field(cycles["i1"][c], 10) << 10) | field(cycles["q1"][c], 10)
    return "%011x" % word


def format_out_line(row):
    word = field(row[0], 1) << 48
    word |= (field(row[1], 12) << 36) | (field(row[2], 12) << 24)
    word |= (field(row[3], 12) << 12) | field(row[4], 12)
    return "%013x" % word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_in_hex(path):
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
    cycles = empty_cycles(len(lines))
    for c, line in enumerate(lines):
        word = int(line, 16)
        cycles["valid"][c] = (word >> 42) & 1
        cycles["seg_start"][c] = (word >> 41) & 1
        cycles["prelude"][c] = (word >> 40) & 1
        cycles["i0"][c] = signed(word >> 30, 10)
        cycles["q0"][c] = signed(word >> 20, 10)
        cycles["i1"][c] = signed(word >> 10, 10)
        cycles["q1"][c] = signed(word, 10)
    return cycles


def read_out_hex(path):
    rows = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        word = int(line, 16)
        rows.append(((word >> 48) & 1, signed(word >> 36, 12), signed(word >> 24, 12),
                     signed(word >> 12, 12), signed(word, 12)))
    return np.array(rows, dtype=np.int64).reshape(-1, 5)


# ---------------------------------------------------------------------------
# Stage dump for RTL debugging
# ---------------------------------------------------------------------------
def dump_stage(name, values, width, order_label):
    print("# %s  (%s)" % (name, order_label))
    print("# %4s  %8s %8s  %7s %7s" % ("pos", "re_hex", "im_hex", "re", "im"))
    digits = (width + 3) // 4
    for index in range(values.shape[-1]):
        re = int(values[0, index])
        im = int(values[1, index])
        print("  %4d  %8s %8s  %7d %7d" % (index, format(re & ((1 << width) - 1), "0%dx" % digits),
                                            format(im & ((1 << width) - 1), "0%dx" % digits), re, im))


def dump(case, frame, part, stage, width, swap_pair=None):
    import make_cases
    built = make_cases.build_case(case)
    taps_for_frame = built.taps_for_frame
    if swap_pair is not None and hasattr(built, "swap_taps"):
        taps_for_frame = built.swap_taps(swap_pair)
    arith = Arithmetic(width=width)
    _, report = block_model(built.model_cycles, taps_for_frame, arith, keep=True)
    stages = report["stages"]
    tag = report["tags"][frame]
    print("# case %s, accepted frame %d, partition %d, W = %d" % (case, frame, part, width))
    print("# tag: segment %d, f %d, payload %d, first %d, parity %d" % (
        tag["segment"], tag["f"], tag["payload"], tag["first"], tag["parity"]))
    selected = STAGES if stage == "all" else (stage,)
    widths = {"input": SAMPLE_WIDTH, "synthesis": OUT_WIDTH}
    orders = {"input": "s_p[32F + i], i", "analysis": "v_(4j+p), natural j",
              "fft_fwd": "natural k", "twiddle_fwd": "T_p[k], natural k",
              "hub_fwd": "X_q[k], q = partition, natural k", "equalizer": "U_q[k], natural k",
              "hub_inv": "Z_p[k], natural k", "twiddle_inv": "Z'_p[k], natural k",
              "fft_inv": "u_(4j+p), natural j", "synthesis": "output offset 4j+p, by j"}
    for name in selected:
        values = stages[name][part][:, frame]
        if name == "fft_fwd":
            dump_stage("fft_fwd stream", stages["fft_fwd_stream"][part][:, frame], width,
                       "stream position P holds Y[bitrev6(P)]")
        if name == "fft_inv":
            dump_stage("fft_inv stream", stages["fft_inv_stream"][part][:, frame], width,
                       "stream order j = 0, 32, 1, 33, ...")
        dump_stage(name, values, widths.get(name, width), orders[name])
    counts = {key: value for key, value in arith.saturations.items() if value}
    print("# saturation events in the whole case: %s" % (counts or "none"))


def main(argv):
    parser = argparse.ArgumentParser(prog="cdeq_model.py")
    sub = parser.add_subparsers(dest="command", required=True)
    dump_parser = sub.add_parser("dump", help="per-stage values of one frame and partition")
    dump_parser.add_argument("--case", default="workload")
    dump_parser.add_argument("--frame", type=int, default=9, help="accepted frame index")
    dump_parser.add_argument("--part", type=int, default=0)
    dump_parser.add_argument("--stage", default="all", choices=("all",) + STAGES)
    dump_parser.add_argument("--width", type=int, default=PACKAGE_WIDTH)
    dump_parser.add_argument("--swap-pair", type=int, default=None,
                             help="switch case: first pair with the new profile")
    args = parser.parse_args(argv)
    if args.command == "dump":
        dump(args.case, args.frame, args.part, args.stage, args.width, args.swap_pair)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
