# ---------------------------------------------------------------------------
# study_equalizer.py: equalizer arrangement, CD profiles and precision
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdeq_model as cm  # noqa: E402
import prototype  # noqa: E402

LIMIT_DB = -25.0
SEARCH_STEP_PS_NM = 10
STUDY_FRAMES = 64
SKIP_FRAMES = 8
WIDTHS = (12, 13, 14, 15, 16)

# shift set that recovers the analysis headroom, see the report
PROPOSED_SHIFTS = {"analysis_shift": lambda width: 20 - width,
                   "inv_fft_shift": (0, 0, 0, 0, 1, 1)}


# ---------------------------------------------------------------------------
# Signals
# ---------------------------------------------------------------------------
def qam16(count, rng):
    levels = np.array([-3, -1, 1, 3])
    return levels[rng.integers(0, 4, count)] + 1j * levels[rng.integers(0, 4, count)]


def quantize10(z):
    re = np.clip(np.floor(np.real(z) + 0.5), -512, 511)
    im = np.clip(np.floor(np.imag(z) + 0.5), -512, 511)
    return re + 1j * im


def dispersed_workload(symbols, dispersion_ps_nm):
    """Dispersed 16QAM scaled so that its largest part is exactly 511."""
    dispersed = cm.apply_fiber(symbols, dispersion_ps_nm)
    peak = np.max(np.abs(np.concatenate([dispersed.real, dispersed.imag])))
    scale = 511.0 / peak
    return quantize10(dispersed * scale), scale


def error_db(output, reference):
    error = output - reference
    return 10.0 * np.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2))


def steady(frames_out, frames_ref):
    return frames_out[SKIP_FRAMES:].reshape(-1), frames_ref[SKIP_FRAMES:].reshape(-1)


def delayed_reference(signal, frames):
    """Expected output frames: 2 x input frame G - 3."""
    stream = np.concatenate([np.zeros(cm.DELAY_FRAMES * cm.FRAME, complex), 2.0 * signal])
    return stream[:frames * cm.FRAME].reshape(frames, cm.FRAME)


# ---------------------------------------------------------------------------
# Runs of one arrangement or arithmetic
# ---------------------------------------------------------------------------
def run_direct(x, taps, arrangement):
    frames = len(x) // cm.FRAME
    parity = np.arange(frames) % 2
    return cm.direct_reference(x.reshape(frames, cm.FRAME), taps, parity, 14, arrangement)


def run_fixed(x, taps_q110, width, shifts=None):
    frames = len(x) // cm.FRAME
    parity = np.arange(frames) % 2
    arith = cm.Arithmetic(width, **resolve(shifts, width))
    out = cm.process_frames(cm.from_complex(x.reshape(frames, cm.FRAME)).astype(np.int64),
                            taps_q110, parity, arith)
    return cm.to_complex(out), arith


def run_float(x, taps_q110, width, shifts=None, quantized_coefficients=True):
    frames = len(x) // cm.FRAME
    parity = np.arange(frames) % 2
    arith = cm.Arithmetic(width, fixed=False, **resolve(shifts, width))
    coef = prototype.prototype_q().astype(float) if quantized_coefficients else None
    out = cm.process_frames(cm.from_complex(x.reshape(frames, cm.FRAME)), taps_q110.astype(float),
                            parity, arith, coef=coef)
    return cm.to_complex(out)


def resolve(shifts, width):
    if not shifts:
        return {}
    return {key: (value(width) if callable(value) else value) for key, value in shifts.items()}


def compensation_error(x, dispersion, arrangement="frame"):
    frames = len(x) // cm.FRAME
    out = run_direct(x, cm.compensator_taps(dispersion), arrangement)
    ideal = cm.apply_fiber(x, dispersion, sign=+1.0)
    return error_db(*steady(out, delayed_reference(ideal, frames)))


def compensation_error_fixed(x, dispersion, width, shifts=None):
    frames = len(x) // cm.FRAME
    taps = cm.words_to_taps(cm.profile(dispersion))
    out, _ = run_fixed(x, taps, width, shifts)
    ideal = cm.apply_fiber(x, dispersion, sign=+1.0)
    return error_db(*steady(out, delayed_reference(ideal, frames)))


# ---------------------------------------------------------------------------
# Profile choice
# ---------------------------------------------------------------------------
def largest_dispersion(symbols):
    dispersion = 0
    while True:
        trial = dispersion + SEARCH_STEP_PS_NM
        if compensation_error(cm.apply_fiber(symbols, trial), trial) >= LIMIT_DB:
            break
        x, _ = dispersed_workload(symbols, trial)
        if compensation_error_fixed(x, trial, 14) >= LIMIT_DB:
            break
        dispersion = trial
    return dispersion


def choose_profiles(largest):
    step = SEARCH_STEP_PS_NM
    return [0, int(round(largest / 4 / step)) * step, int(round(largest / 2 / step)) * step, largest]


# ---------------------------------------------------------------------------
# Aliased components for a tone swept across the subchannels
# ---------------------------------------------------------------------------
def alias_level(taps, arrangement, offset=5.0 / 16.0, frames=40, measured=32):
    length = measured * cm.FRAME
    worst_image = -400.0
    worst_total = -400.0
    for subchannel in range(cm.SUBCHANNELS):
        frequency = (subchannel + offset) / cm.SUBCHANNELS
        n = np.arange(frames * cm.FRAME)
        tone = np.exp(2j * np.pi * frequency * n)
        parity = np.arange(frames) % 2
        out = cm.direct_reference(tone.reshape(frames, cm.FRAME), taps, parity, 14, arrangement)
        window = out[frames - measured:].reshape(-1)
        spectrum = np.abs(np.fft.fft(window)) ** 2
        tone_bin = int(round(frequency * length)) % length
        tone_power = spectrum[tone_bin]
        rest = np.delete(spectrum, tone_bin)
        worst_image = max(worst_image, 10 * np.log10(rest.max() / tone_power + 1e-40))
        worst_total = max(worst_total, 10 * np.log10(rest.sum() / tone_power + 1e-40))
    return worst_image, worst_total


def stress_inputs(frames):
    n = np.arange(frames * cm.FRAME)
    centred = quantize10(511 * np.exp(2j * np.pi * 37 * n / cm.SUBCHANNELS))
    offset = quantize10(511 * np.exp(2j * np.pi * 37.3 * n / cm.SUBCHANNELS))
    impulses = np.zeros(frames * cm.FRAME, complex)
    impulses[::97] = 511 + 511j
    return (("tone on subchannel 37, amplitude 511", centred),
            ("tone at 37.3 subchannels, amplitude 511", offset),
            ("impulse 511 + 511j every 97 samples", impulses))


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def saturation_table(arith):
    rows = []
    for stage in sorted(arith.samples):
        rows.append((stage, arith.saturations[stage], arith.samples[stage]))
    return rows


def study(seed, quick=False):
    rng = np.random.default_rng(seed)
    symbols = qam16(STUDY_FRAMES * cm.FRAME, rng)
    lines = []

    def emit(text=""):
        lines.append(text)
        print(text, flush=True)

    largest = largest_dispersion(symbols)
    profiles = list(cm.PROFILE_DISPERSION_PS_NM)
    package_width = cm.PACKAGE_WIDTH
    emit("CD profiles (1550 nm, 68 GSa/s carrier sampling, subchannel spacing %.1f MHz)"
         % (cm.CARRIER_RATE / cm.SUBCHANNELS / 1e6))
    emit("  %-8s %12s" % ("profile", "ps/nm"))
    for index, value in enumerate(profiles):
        emit("  %-8d %12d" % (index, value))
    emit("  largest multiple of %d ps/nm with an error below %.0f dB in float and at W = 14: %d"
         % (SEARCH_STEP_PS_NM, LIMIT_DB, largest))
    emit()

    # (a) unit taps
    x_unit, scale = dispersed_workload(symbols, profiles[3])
    frames = len(x_unit) // cm.FRAME
    reference = delayed_reference(x_unit, frames)
    emit("(a) Reconstruction error with unit taps, dispersed 16QAM at full scale")
    emit("  %-44s %10s" % ("path", "error dB"))
    out = run_direct(x_unit, np.ones(cm.SUBCHANNELS), "frame")
    emit("  %-44s %10.1f" % ("float, direct MDFT, per-frame", error_db(*steady(out, reference))))
    out = run_direct(x_unit, np.ones(cm.SUBCHANNELS), "pair")
    emit("  %-44s %10.1f" % ("float, direct MDFT, frame pair", error_db(*steady(out, reference))))
    unit_float = cm.float_taps(np.ones(cm.SUBCHANNELS))
    out = run_float(x_unit, unit_float, 14, quantized_coefficients=False)
    emit("  %-44s %10.1f" % ("float, radix-4 split", error_db(*steady(out, reference))))
    out = run_float(x_unit, unit_float, 14, quantized_coefficients=True)
    emit("  %-44s %10.1f" % ("float, split, Q1.10 prototype", error_db(*steady(out, reference))))
    unit_taps = cm.words_to_taps(cm.profile(0))
    for width in (12, 14, 16):
        out, _ = run_fixed(x_unit, unit_taps, width)
        emit("  %-44s %10.1f" % ("fixed W = %d, profile 0 taps (1023/1024)" % width,
                                   error_db(*steady(out, reference))))
    emit()

    # (b) against the ideal compensator
    emit("(b) Error against an ideal frequency-domain CD compensator, dB")
    emit("  %-8s %8s %12s %12s %12s %12s" % ("profile", "ps/nm", "per-frame", "frame pair",
                                             "fixed W=%d" % package_width, "fixed W=14"))
    for index, value in enumerate(profiles):
        dispersed = cm.apply_fiber(symbols, value)
        x, _ = dispersed_workload(symbols, value)
        emit("  %-8d %8d %12.1f %12.1f %12.1f %12.1f" % (
            index, value, compensation_error(dispersed, value, "frame"),
            compensation_error(dispersed, value, "pair"),
            compensation_error_fixed(x, value, package_width),
            compensation_error_fixed(x, value, 14)))
    emit()

    # (c) aliasing
    emit("(c) Aliased components, tone at (K + 5/16) / 256 swept over K = 0..255")
    emit("  %-28s %16s %16s" % ("arrangement, taps", "worst image dB", "worst total dB"))
    for label, taps in (("unit taps", np.ones(cm.SUBCHANNELS)),
                        ("profile 3", cm.compensator_taps(largest))):
        for arrangement in ("frame", "pair"):
            name = "%s, %s" % ("per-frame" if arrangement == "frame" else "frame pair", label)
            image, total = alias_level(taps, arrangement)
            emit("  %-28s %16.1f %16.1f" % (name, image, total))
    emit()

    # (d) precision of the whole chain
    emit("(d) Fixed point against the float model, 16QAM through profile 3 (%d frames)" % frames)
    emit("  input: 16QAM dispersed by %d ps/nm, scaled by %.2f so that the largest part is 511"
         % (largest, scale))
    taps3 = cm.words_to_taps(cm.profile(largest))
    exact_taps = cm.float_taps(cm.compensator_taps(largest))
    emit("  SER in dB against the float model with the same Q1.10 coefficients and taps")
    emit("  (arithmetic), and against the unquantized prototype and taps (total)")
    emit("  %-4s %12s %12s %12s %12s %12s %12s" % ("W", "arithmetic", "total", "saturations",
                                                  "proposed", "total", "saturations"))
    saturation_rows = None
    for width in WIDTHS:
        figures = []
        for shifts in (None, PROPOSED_SHIFTS):
            out, arith = run_fixed(x_unit, taps3, width, shifts)
            same = run_float(x_unit, taps3, width, shifts, quantized_coefficients=True)
            exact = run_float(x_unit, exact_taps, width, shifts, quantized_coefficients=False)
            figures.append(-error_db(*steady(out, same)))
            figures.append(-error_db(*steady(out, exact)))
            figures.append(sum(arith.saturations.values()))
            if width == 14 and shifts is None:
                saturation_rows = saturation_table(arith)
        emit("  %-4d %12.1f %12.1f %12d %12.1f %12.1f %12d" % (width, *figures))
    emit("  output rounding alone limits the SER to about %.1f dB" % (
        10 * np.log10(np.mean(np.abs(2 * x_unit) ** 2) / 2 / (1 / 12.0))))
    emit()
    emit("  Saturations at W = 14 for full-scale stress inputs through profile 3")
    emit("  %-40s %10s %10s" % ("input", "package", "proposed"))
    for label, stress in stress_inputs(frames):
        counts = []
        for shifts in (None, PROPOSED_SHIFTS):
            _, arith = run_fixed(stress, taps3, 14, shifts)
            counts.append(sum(arith.saturations.values()))
        emit("  %-40s %10d %10d" % (label, *counts))
    emit()
    emit("  Saturation events per stage at W = 14 with the package shifts")
    emit("  %-24s %10s %10s" % ("stage", "events", "checked"))
    for stage, events, count in saturation_rows:
        emit("  %-24s %10d %10d" % (stage, events, count))
    emit()
    return lines, profiles


def main(argv):
    parser = argparse.ArgumentParser(prog="study_equalizer.py")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--out", default=os.path.join("build", "model", "study.txt"))
    args = parser.parse_args(argv)
    lines, profiles = study(args.seed)
    matches = tuple(profiles) == tuple(cm.PROFILE_DISPERSION_PS_NM)
    lines.append("Profiles in cdeq_model.py %s the chosen values %s."
                 % ("match" if matches else "DO NOT match", profiles))
    print(lines[-1])
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0 if matches else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
