# ---------------------------------------------------------------------------
# check_model.py: self-checks of the reference model and vectors
# ---------------------------------------------------------------------------
import os
import re
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdeq_model as cm  # noqa: E402
import make_cases  # noqa: E402
import prototype  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOAT_TOLERANCE = 1e-9

# fixed-point reconstruction bounds with profile 0 taps, about 3 dB above the measured error
FIXED_ERROR_LIMIT_DB = {12: -28.0, 14: -40.0, 16: -50.0}

failures = []


def check(condition, message):
    print("%s  %s" % ("pass" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def relative(a, b):
    return np.max(np.abs(a - b)) / np.max(np.abs(b))


def random_frames(count, rng, amplitude=400):
    return (rng.integers(-amplitude, amplitude + 1, (count, cm.FRAME))
            + 1j * rng.integers(-amplitude, amplitude + 1, (count, cm.FRAME)))


# ---------------------------------------------------------------------------
# Float structure
# ---------------------------------------------------------------------------
def check_split_against_direct(rng):
    frames = random_frames(16, rng)
    parity = np.arange(16) % 2
    for dispersion in (0, cm.PROFILE_DISPERSION_PS_NM[3]):
        taps = cm.compensator_taps(dispersion)
        for width in (12, 14, 16):
            arith = cm.Arithmetic(width, fixed=False)
            split = cm.to_complex(cm.process_frames(cm.from_complex(frames), cm.float_taps(taps),
                                                    parity, arith))
            direct = cm.direct_reference(frames, taps, parity, width)
            error = relative(split, direct)
            check(error < FLOAT_TOLERANCE, "radix-4 split equals direct MDFT, %d ps/nm, W = %d "
                  "(relative %.1e)" % (dispersion, width, error))


def check_unit_reconstruction(rng):
    frames = random_frames(16, rng)
    parity = np.arange(16) % 2
    for width in (12, 14, 16):
        arith = cm.Arithmetic(width, fixed=False)
        out = cm.to_complex(cm.process_frames(cm.from_complex(frames),
                                              cm.float_taps(np.ones(cm.SUBCHANNELS)), parity, arith))
        error = relative(out[cm.DELAY_FRAMES:], 2.0 * frames[:-cm.DELAY_FRAMES])
        check(error < FLOAT_TOLERANCE, "float unit taps give 2 x input delayed by 384 samples, "
              "W = %d (relative %.1e)" % (width, error))


def check_transforms(rng):
    v = rng.standard_normal((2, 3, 64))
    arith = cm.Arithmetic(14, fixed=False)
    stream, natural = cm.fft_fwd(v, arith)
    expected = np.fft.fft(cm.to_complex(v), axis=-1) / 64.0
    check(relative(cm.to_complex(natural), expected) < FLOAT_TOLERANCE,
          "forward FFT64 flow equals DFT / 64")
    check(relative(cm.to_complex(stream)[..., cm.BITREV6], expected) < FLOAT_TOLERANCE,
          "forward FFT64 stream is in bit-reversed order")
    stream, natural = cm.fft_inv(v, arith)
    expected = np.fft.ifft(cm.to_complex(v), axis=-1) * 64.0 / 4.0
    check(relative(cm.to_complex(natural), expected) < FLOAT_TOLERANCE,
          "inverse FFT64 flow equals inverse DFT x 16")
    order = [j for o in range(32) for j in (o, o + 32)]
    check(relative(cm.to_complex(stream), expected[..., order]) < FLOAT_TOLERANCE,
          "inverse FFT64 output order is 0, 32, 1, 33, ...")


# ---------------------------------------------------------------------------
# Fixed point
# ---------------------------------------------------------------------------
def check_fixed_reconstruction(rng):
    frames = random_frames(24, rng, 511)
    parity = np.arange(24) % 2
    taps = cm.words_to_taps(cm.profile(0))
    for width, limit in FIXED_ERROR_LIMIT_DB.items():
        arith = cm.Arithmetic(width)
        out = cm.to_complex(cm.process_frames(cm.from_complex(frames).astype(np.int64), taps,
                                              parity, arith))
        reference = 2.0 * frames[:-cm.DELAY_FRAMES]
        error = out[cm.DELAY_FRAMES + 3:] - reference[3:]
        level = 10 * np.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference[3:]) ** 2))
        check(level < limit, "fixed point W = %d reconstructs within %.0f dB (%.1f dB)"
              % (width, limit, level))
        check(sum(arith.saturations.values()) == 0,
              "fixed point W = %d has no saturation at full-scale input" % width)


def check_known_answers():
    arith = cm.Arithmetic(14)
    impulse = np.zeros((2, 1, 64), dtype=np.int64)
    impulse[0, 0, 0] = 4096
    _, natural = cm.fft_fwd(impulse, arith)
    check(np.all(natural[0] == 64) and np.all(natural[1] == 0),
          "fixed forward FFT of an impulse of 4096 is flat 64")
    constant = np.full((2, 1, 64), 0, dtype=np.int64)
    constant[0] = 1000
    _, natural = cm.fft_fwd(constant, arith)
    expected = np.zeros(64, dtype=np.int64)
    expected[0] = 1000
    check(np.array_equal(natural[0, 0], expected) and not natural[1].any(),
          "fixed forward FFT of a constant 1000 is 1000 at k = 0")
    check(cm.rnd(np.array([-3, -2, -1, 1, 2, 3]), 1).tolist() == [-1, -1, 0, 1, 1, 2],
          "rnd rounds half up")
    check(cm.tap_convert([32767, -32768, 16, 15, -16, -17]).tolist() == [1023, -1024, 1, 0, 0, -1],
          "tap conversion saturates 32767 to 1023 and rounds half up")


def check_twiddles():
    same = True
    for n in (4, 8, 16, 32, 64, 512):
        for e in range(-n, n + 1):
            if not np.array_equal(cm.twiddle_int(n, e), cm.twiddle_int(n, e % n)):
                same = False
    check(same, "twiddle integers do not depend on how the exponent is reduced")
    trivial = [cm.twiddle_int(4, e).tolist() for e in range(4)]
    check(trivial == [[4096, 0], [0, -4096], [-4096, 0], [0, 4096]],
          "W4 twiddles are exactly 1, -j, -1, j")


# ---------------------------------------------------------------------------
# Prototype and memory images
# ---------------------------------------------------------------------------
def check_prototype():
    h = prototype.prototype_float()
    power = np.array([sum(h[i + 128 * l] ** 2 for l in range(4)) for i in range(128)])
    cross = np.array([h[i] * h[i + 256] + h[i + 128] * h[i + 384] for i in range(128)])
    check(np.allclose(power, 1.0, atol=1e-12) and np.allclose(cross, 0.0, atol=1e-12),
          "ELT prototype meets the reconstruction conditions")
    hq = prototype.prototype_q()
    check(hq.min() >= -1024 and hq.max() <= 1023, "Q1.10 prototype fits 11 bits")
    check(np.max(np.abs(hq[:256]) + np.abs(hq[256:])) <= 1024,
          "analysis sum cannot exceed the input range")
    good = True
    for p in range(cm.PARTITIONS):
        value0, value1 = prototype.unpack_image(prototype.analysis_image(p))
        j = np.arange(64)
        good &= np.array_equal(value0, hq[4 * j + p]) and np.array_equal(value1, hq[4 * j + p + 256])
        value0, value1 = prototype.unpack_image(prototype.synthesis_image(p))
        r = 4 * np.arange(32) + p
        good &= np.array_equal(value0[0::2], hq[r]) and np.array_equal(value1[0::2], hq[r + 256])
        good &= np.array_equal(value0[1::2], hq[r + 128]) and np.array_equal(value1[1::2], hq[r + 384])
    taps = cm.words_to_taps(cm.profile(cm.PROFILE_DISPERSION_PS_NM[3]))
    for p in range(cm.PARTITIONS):
        value0, value1 = prototype.unpack_image(prototype.tap_image(p, taps[0], taps[1]))
        K = 64 * p + np.arange(64)
        good &= np.array_equal(value0, taps[0, K]) and np.array_equal(value1, taps[1, K])
    check(good, "coefficient and tap memory images follow the half-word layout")
    words = prototype.macro_words(prototype.analysis_image(0))
    parity_ok = all(bin(word & 0x7FFFFF).count("1") % 2 == 0 and
                    bin(word >> 23).count("1") % 2 == 0 for word in words)
    check(parity_ok, "macro words carry even parity per half")


# ---------------------------------------------------------------------------
# Package and vectors
# ---------------------------------------------------------------------------
def check_package():
    path = os.path.join(ROOT, "rtl", "cdeq_pkg.sv")
    text = open(path).read()
    values = dict(re.findall(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", text))
    width = int(values["TRANSFORM_WIDTH"])
    arith = cm.Arithmetic(width)

    def evaluate(expression):
        expression = expression.strip()
        binary = re.fullmatch(r"\d+'b([01]+)", expression)
        if binary:
            bits = binary.group(1)
            return tuple(int(bit) for bit in reversed(bits))
        names = {"W": width, "COEF_WIDTH": 11, "ACC_WIDTH": 16, "OUT_WIDTH": 12}
        return eval(expression, {}, names)

    expected = {"ANALYSIS_SHIFT": arith.analysis_shift, "TAP_SHIFT": arith.tap_shift,
                "FWD_HUB_SHIFT": arith.fwd_hub_shift, "INV_HUB_SHIFT": arith.inv_hub_shift,
                "SYNTH_SHIFT": arith.synth_shift, "OUT_SHIFT": arith.out_shift,
                "FWD_FFT_SHIFT": arith.fwd_fft_shift, "INV_FFT_SHIFT": arith.inv_fft_shift,
                "FILL_FRAMES": cm.FILL_FRAMES}
    for name, value in expected.items():
        actual = evaluate(values[name])
        check(actual == value, "package %s = %s matches the model (%s)" % (name, actual, value))


def check_vectors():
    directory = os.path.join(ROOT, "tests", "cases")
    for name in make_cases.CASE_BUILDERS:
        case = make_cases.build_case(name)
        cycles = cm.read_in_hex(os.path.join(directory, name + ".in.hex"))
        same_input = all(np.array_equal(cycles[key], case.cycles[key]) for key in cm.CYCLE_FIELDS)
        check(same_input, "%s.in.hex matches its generator" % name)
        if hasattr(case, "swap_taps"):
            files = [(pair, "%s.swap%d.out.hex" % (name, pair)) for pair in make_cases.SWITCH_PAIRS]
        else:
            files = [(None, name + ".out.hex")]
        if name == "short":
            files.append(("fault", "short.fault.out.hex"))
        for pair, filename in files:
            if pair == "fault":
                rows, _ = cm.block_model(case.model_cycles, case.taps_for_frame,
                                         analysis_coef=make_cases.faulty_analysis_coefficients())
                stored = cm.read_out_hex(os.path.join(directory, filename))
                check(np.array_equal(rows, stored), "%s matches the model (%d lines)"
                      % (filename, len(stored)))
                continue
            taps = case.taps_for_frame if pair is None else case.swap_taps(pair)
            rows, _ = cm.block_model(case.model_cycles, taps)
            stored = cm.read_out_hex(os.path.join(directory, filename))
            check(np.array_equal(rows, stored), "%s matches the model (%d lines)"
                  % (filename, len(stored)))


def check_segment_rules():
    case = make_cases.build_case("segments")
    rows, report = cm.block_model(case.model_cycles, case.taps_for_frame)
    errors = report["errors"]
    check(errors["seg_misaligned"] == 1 and errors["seg_odd"] == 1 and errors["short_prelude"] == 1,
          "segments case raises seg_misaligned, seg_odd and short_prelude once each")
    payload = [tag["f"] for tag in report["tags"] if tag["payload"]]
    check(min(payload) == cm.FILL_FRAMES and len(rows) == 64 * len(payload),
          "payload starts at frame 6 of a segment and leaves 64 cycles per frame")
    starts = np.flatnonzero(rows[:, 0])
    check(starts.tolist() == sorted(report["segment_first_row"].values()),
          "out_seg_start marks the first line of each segment's output")


def main():
    rng = np.random.default_rng(7)
    checks = (check_split_against_direct, check_unit_reconstruction, check_transforms,
              check_fixed_reconstruction, check_known_answers, check_twiddles, check_prototype,
              check_segment_rules, check_package, check_vectors)
    for function in checks:
        try:
            if function.__code__.co_argcount:
                function(rng)
            else:
                function()
        except Exception:
            traceback.print_exc()
            failures.append(function.__name__ + " could not run")
            print("FAIL  %s could not run" % function.__name__)
    if failures:
        print("MODEL CHECK FAIL (%d)" % len(failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
