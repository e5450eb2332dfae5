# ---------------------------------------------------------------------------
# make_cases.py: bench vectors and expected outputs for tests/cases
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdeq_model as cm  # noqa: E402
import prototype  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLUSH_CYCLES = 1024
SWITCH_REQUEST_LINE = 128
SWITCH_PAIRS = range(2, 21)
FAULT_PART = 1
FAULT_WORD = 3
FAULT_BIT = 9
WINDOW_FRAMES = 4
SATURATION_PROFILE = 3


# ---------------------------------------------------------------------------
# Stream construction
# ---------------------------------------------------------------------------
class Stream:
    def __init__(self):
        self.rows = []
        self.marks = {}

    def mark(self, name):
        self.marks[name] = len(self.rows)

    def idle(self, count):
        self.rows.extend([(0, 0, 0, 0, 0, 0, 0)] * count)

    def frames(self, samples, prelude_frames=0, start=True, valid_probability=1.0, rng=None,
               frame_gap=(0, 0)):
        frames = len(samples) // cm.FRAME
        for F in range(frames):
            if F > 0 and frame_gap[1] > 0:
                self.idle(int(rng.integers(frame_gap[0], frame_gap[1] + 1)))
            prelude = int(F < prelude_frames)
            for c in range(cm.FRAME_CYCLES):
                while valid_probability < 1.0 and rng.random() > valid_probability:
                    self.idle(1)
                first = samples[F * cm.FRAME + 2 * c]
                second = samples[F * cm.FRAME + 2 * c + 1]
                seg_start = int(start and F == 0 and c == 0)
                self.rows.append((1, seg_start, prelude, int(first.real), int(first.imag),
                                  int(second.real), int(second.imag)))

    def partial(self, samples, cycles):
        for c in range(cycles):
            self.rows.append((1, 0, 0, int(samples[2 * c].real), int(samples[2 * c].imag),
                              int(samples[2 * c + 1].real), int(samples[2 * c + 1].imag)))

    def cycles(self):
        table = np.array(self.rows, dtype=np.int64).reshape(-1, len(cm.CYCLE_FIELDS))
        return {name: table[:, index] for index, name in enumerate(cm.CYCLE_FIELDS)}


# ---------------------------------------------------------------------------
# Sample sources
# ---------------------------------------------------------------------------
def qam16(count, rng):
    levels = np.array([-3, -1, 1, 3])
    return levels[rng.integers(0, 4, count)] + 1j * levels[rng.integers(0, 4, count)]


def quantize10(z):
    re = np.clip(np.floor(np.real(z) + 0.5), -512, 511)
    im = np.clip(np.floor(np.imag(z) + 0.5), -512, 511)
    return re + 1j * im


def full_scale_qam(frames, rng):
    return quantize10(qam16(frames * cm.FRAME, rng) * 511.0 / 3.0)


def dispersed_qam(frames, dispersion_ps_nm, rng, margin=1024):
    """A piece of a continuous dispersed 16QAM stream, largest part exactly 511."""
    symbols = qam16(frames * cm.FRAME + 2 * margin, rng)
    dispersed = cm.apply_fiber(symbols, dispersion_ps_nm)[margin:margin + frames * cm.FRAME]
    peak = np.max(np.abs(np.concatenate([dispersed.real, dispersed.imag])))
    return quantize10(dispersed * (511.0 / peak)), 511.0 / peak


# ---------------------------------------------------------------------------
# Profiles and taps
# ---------------------------------------------------------------------------
def profile_words():
    return [cm.profile(value) for value in cm.PROFILE_DISPERSION_PS_NM]


def profile_taps(index):
    return cm.words_to_taps(profile_words()[index])


def fixed_bank(index):
    taps = profile_taps(index)
    return lambda G, tag: taps


# ---------------------------------------------------------------------------
# Worst-case input windows
# ---------------------------------------------------------------------------
def window_responses(taps, parity):
    """Float responses of the last frame of a four-frame window to each unit input.

    Input u < 512 is the real part of window sample u, and u >= 512 the imaginary part of
    sample u - 512. Returns X (forward exchange) and Z (inverse exchange) of the last
    frame, each shaped (partition, part, input, k). The last frame has the given parity.
    """
    samples = WINDOW_FRAMES * cm.FRAME
    frames = np.zeros((2, WINDOW_FRAMES * 2 * samples, cm.FRAME))
    for unit in range(2 * samples):
        part, n = divmod(unit, samples)
        frames[part, WINDOW_FRAMES * unit + n // cm.FRAME, n % cm.FRAME] = 1.0
    frame_parity = np.tile((np.arange(WINDOW_FRAMES) - WINDOW_FRAMES + 1 + parity) % 2, 2 * samples)
    arith = cm.Arithmetic(fixed=False)
    _, stages = cm.process_frames(frames, taps.astype(np.float64), frame_parity, arith, keep=True)
    last = np.arange(2 * samples) * WINDOW_FRAMES + WINDOW_FRAMES - 1
    X = np.stack([stages["hub_fwd"][q][:, last] for q in range(cm.PARTITIONS)])
    Z = np.stack([stages["hub_inv"][p][:, last] for p in range(cm.PARTITIONS)])
    return X, Z


def worst_window(response):
    """Full-scale window whose signs follow a response, so that the value is largest."""
    levels = np.where(response >= 0, 511, -512)
    samples = levels[:WINDOW_FRAMES * cm.FRAME] + 1j * levels[WINDOW_FRAMES * cm.FRAME:]
    return samples.astype(np.complex128)


def saturation_windows(taps):
    """Windows for the inverse exchange (last frame odd) and the tap product (last frame even)."""
    windows = []
    _, Z = window_responses(taps, 1)
    for p in (0, 1):
        k = int(np.argmax(np.abs(Z[p, 0]).sum(axis=0)))
        for sign in (1, -1):
            windows.append(worst_window(sign * Z[p, 0, :, k]))

    # real part of X_0[k] e_k, on the real branch of a parity-0 frame
    X, _ = window_responses(taps, 0)
    product = X[0, 0] * taps[0, :64] - X[0, 1] * taps[1, :64]
    gain = np.abs(product).sum(axis=0)
    gain[1::2] = 0
    k = int(np.argmax(gain))
    tap_windows = [worst_window(sign * product[:, k]) for sign in (1, -1)]
    return windows, tap_windows


def saturation_events(report, taps):
    """Saturations of the inverse exchange's real part and partition 0's tap product.

    Counts only payload frames, by partition and sign for the exchange and by sign for the
    tap product on the real branch, recomputing the sums that the model saturates.
    """
    stages = report["stages"]
    payload = np.array([tag["payload"] for tag in report["tags"]], dtype=bool)
    high = (1 << (cm.PACKAGE_WIDTH - 1)) - 1
    low = -(1 << (cm.PACKAGE_WIDTH - 1))
    exchange = {}
    for p in range(cm.PARTITIONS):
        total = sum(cm.rotate(stages["equalizer"][q], -p * q) for q in range(cm.PARTITIONS))
        real = total[0][payload]
        exchange[p] = (int(np.count_nonzero(real > high)), int(np.count_nonzero(real < low)))
    product = cm.rnd(cm.cmul(stages["hub_fwd"][0], taps[:, None, :64]), cm.COEF_WIDTH - 1)[0]
    product = product[payload[:, None] & cm.branch_is_real(report["parity"])]
    tap = (int(np.count_nonzero(product > high)), int(np.count_nonzero(product < low)))
    return exchange, tap


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
class Case:
    def __init__(self, name, stream, taps_for_frame, profile, purpose, steps, model_cycles=None):
        self.name = name
        self.cycles = stream.cycles()
        self.marks = stream.marks
        self.model_cycles = self.cycles if model_cycles is None else model_cycles
        self.taps_for_frame = taps_for_frame
        self.profile = profile
        self.purpose = purpose
        self.steps = steps


def case_workload():
    rng = np.random.default_rng(101)
    samples, scale = dispersed_qam(30, cm.PROFILE_DISPERSION_PS_NM[3], rng)
    stream = Stream()
    stream.mark("segment 1")
    stream.frames(samples, prelude_frames=6)
    stream.idle(FLUSH_CYCLES)
    case = Case("workload", stream, fixed_bank(3), 3,
                "Sustained full-scale 16QAM through the largest-dispersion profile. The input is "
                "16QAM dispersed by %d ps/nm and scaled by %.2f so that its largest part is 511 "
                "(no clipping), so the output is clean 16QAM at the output scale. One segment of "
                "6 prelude and 24 payload frames with in_valid high throughout."
                % (cm.PROFILE_DISPERSION_PS_NM[3], scale),
                ["Select profile 3 and set RUN before the first line."])
    return case


def case_segments():
    rng = np.random.default_rng(102)
    stream = Stream()
    stream.mark("segment 1")
    stream.frames(full_scale_qam(10, rng), prelude_frames=6)
    stream.idle(200)
    stream.mark("segment 2")
    stream.frames(full_scale_qam(10, rng), prelude_frames=2)
    stream.partial(full_scale_qam(1, rng), 37)
    stream.mark("segment 3")
    stream.frames(full_scale_qam(11, rng), prelude_frames=6)
    stream.mark("segment 4")
    stream.frames(full_scale_qam(10, rng), prelude_frames=6)
    stream.idle(FLUSH_CYCLES)
    case = Case("segments", stream, fixed_bank(0), 0,
                "Segment handling with unit taps and full-scale 16QAM. Segment 1 has a normal "
                "prelude of 6 frames and 4 payload frames, followed by 200 idle cycles. Segment 2 "
                "has a prelude of 2 frames and 8 frames without in_prelude, of which only frames "
                "6 to 9 are payload (short_prelude). It is followed by 37 valid cycles of a frame "
                "that segment 3 cuts short by starting in mid-frame (seg_misaligned, the partial "
                "frame is discarded). Segment 3 has 11 frames, so segment 4 starts on an odd "
                "frame (seg_odd) and runs 6 prelude and 4 payload frames.",
                ["Select profile 0 and set RUN before the first line.",
                 "At the end ERROR reads 0x1C (seg_misaligned, seg_odd, short_prelude)."])
    return case


def case_gaps():
    rng = np.random.default_rng(103)
    samples, _ = dispersed_qam(28, cm.PROFILE_DISPERSION_PS_NM[1], rng)
    stream = Stream()
    stream.mark("segment 1")
    stream.frames(samples[:16 * cm.FRAME], prelude_frames=6, valid_probability=0.7, rng=rng,
                  frame_gap=(0, 40))
    stream.idle(150)
    stream.mark("segment 2")
    stream.frames(samples[16 * cm.FRAME:], prelude_frames=6, valid_probability=0.85, rng=rng,
                  frame_gap=(0, 12))
    stream.idle(FLUSH_CYCLES)
    case = Case("gaps", stream, fixed_bank(1), 1,
                "Random gaps in in_valid inside and between frames with profile 1. Segment 1 has "
                "6 prelude and 10 payload frames with in_valid high on about 70%% of the cycles "
                "and up to 40 idle cycles between frames. Segment 2 follows 150 idle cycles later "
                "with 6 prelude and 6 payload frames at about 85%%. The input is 16QAM dispersed "
                "by %d ps/nm." % cm.PROFILE_DISPERSION_PS_NM[1],
                ["Select profile 1 and set RUN before the first line."])
    return case


def case_runbit():
    rng = np.random.default_rng(104)
    stream = Stream()
    stream.mark("segment 1")
    stream.frames(full_scale_qam(10, rng), prelude_frames=6)
    stream.mark("segment 2")
    stream.frames(full_scale_qam(10, rng), prelude_frames=6)
    stream.mark("idle gap")
    stream.idle(1200)
    stream.mark("segment 3")
    stream.frames(full_scale_qam(10, rng), prelude_frames=6)
    stream.mark("second gap")
    stream.idle(300)
    stream.mark("segment 4")
    stream.frames(full_scale_qam(10, rng), prelude_frames=6)
    stream.idle(FLUSH_CYCLES)
    cycles = stream.cycles()

    # datapath view: segments 1 and 3 are dropped
    model_cycles = {name: values.copy() for name, values in cycles.items()}
    dropped = np.zeros(len(cycles["valid"]), dtype=bool)
    dropped[stream.marks["segment 1"]:stream.marks["segment 2"]] = True
    dropped[stream.marks["segment 3"]:stream.marks["second gap"]] = True
    model_cycles["valid"] = np.where(dropped, 0, cycles["valid"])
    drop_count = int(np.count_nonzero(cycles["valid"][dropped]))

    marks = stream.marks
    case = Case("runbit", stream, fixed_bank(0), 0,
                "Run control with unit taps. Four segments of 6 prelude and 4 payload frames. "
                "Only segments 2 and 4 reach the output.",
                ["Select profile 0 with RUN = 0 and play the file from line 0.",
                 "Set RUN while line %d (the middle of segment 1) is applied. Segment 1 is dropped "
                 "and the datapath starts at segment 2 (line %d)."
                 % ((marks["segment 1"] + marks["segment 2"]) // 2, marks["segment 2"]),
                 "Clear RUN while line %d (500 cycles into the idle gap after segment 2) is "
                 "applied. Segment 2 ends on a frame-pair boundary, so the datapath stops there."
                 % (marks["idle gap"] + 500),
                 "Segment 3 (lines %d to %d) arrives while stopped and is dropped."
                 % (marks["segment 3"], marks["second gap"] - 1),
                 "Set RUN again while line %d is applied (before segment 4 at line %d). The "
                 "datapath restarts at segment 4." % (marks["second gap"] + 100,
                                                      marks["segment 4"]),
                 "At the end DROP_COUNT reads %d (all valid cycles of segments 1 and 3), counted "
                 "from a reset before line 0." % drop_count],
                model_cycles=model_cycles)
    return case


def case_switch():
    rng = np.random.default_rng(105)
    frames = 2 * (max(SWITCH_PAIRS) + 2)
    samples, _ = dispersed_qam(frames, cm.PROFILE_DISPERSION_PS_NM[2], rng)
    stream = Stream()
    stream.mark("segment 1")
    stream.frames(samples, prelude_frames=6)
    stream.idle(FLUSH_CYCLES)
    old_taps = profile_taps(1)
    new_taps = profile_taps(2)

    def swapped_at(pair):
        return lambda G, tag: new_taps if G >= 2 * pair else old_taps

    case = Case("switch", stream, swapped_at(max(SWITCH_PAIRS) + 10), 1,
                "Hitless switch from profile 1 to profile 2 in mid-traffic. One segment of "
                "6 prelude and %d payload frames of 16QAM dispersed by %d ps/nm, so the output "
                "becomes clean once profile 2 is active." % (frames - 6,
                                                             cm.PROFILE_DISPERSION_PS_NM[2]),
                ["Select profile 1 and set RUN before the first line.",
                 "Write PROFILE_SELECT = 2 while line %d is applied." % SWITCH_REQUEST_LINE,
                 "After STATUS.busy has cleared, read SWAP_PAIR = N and compare the output with "
                 "switch.swap{N}.out.hex. Files exist for N = %d to %d. Pair N holds frames 2N "
                 "and 2N+1 counted from the datapath start at line 0, and frames from 2N on use "
                 "profile 2. Any other N fails the run." % (min(SWITCH_PAIRS), max(SWITCH_PAIRS))])
    case.swap_taps = swapped_at
    return case


def case_short():
    rng = np.random.default_rng(106)
    stream = Stream()
    stream.mark("segment 1")
    stream.frames(full_scale_qam(12, rng), prelude_frames=6)
    stream.mark("segment gap")
    stream.idle(64)
    stream.mark("segment 2")
    stream.frames(full_scale_qam(12, rng), prelude_frames=6)
    stream.idle(FLUSH_CYCLES)
    case = Case("short", stream, fixed_bank(0), 0,
                "Two segments of 6 prelude and 6 payload frames with unit taps, shared by the "
                "reset, AXI error, parity, exchange alignment and BIST runs.",
                ["Select profile 0 and set RUN before the first line."])
    return case


def case_saturation():
    rng = np.random.default_rng(107)
    taps = profile_taps(SATURATION_PROFILE)
    exchange_windows, tap_windows = saturation_windows(taps)
    samples = [full_scale_qam(6, rng)] + exchange_windows + [full_scale_qam(1, rng)] + tap_windows
    samples.append(full_scale_qam(1, rng))
    samples = np.concatenate(samples)
    stream = Stream()
    stream.mark("segment 1")
    stream.frames(samples, prelude_frames=6)
    stream.idle(FLUSH_CYCLES)
    case = Case("saturation", stream, fixed_bank(SATURATION_PROFILE), SATURATION_PROFILE,
                "Saturation of the inverse exchange and of the equalizer's tap product with "
                "profile %d. One segment of 6 prelude frames of full-scale 16QAM, four windows "
                "of four frames for the inverse exchange, one frame of 16QAM, two windows for "
                "partition 0's tap product and a last frame of 16QAM. Each window drives one value "
                "of its last frame to the largest magnitude that the input allows, so every part "
                "of its samples is +511 or -512 with the sign of that value's response to it. "
                "The exchange windows aim at the real part of the inverse exchange's output to "
                "partitions 0 and 1 at the subchannel of largest gain, in both signs, and the tap "
                "windows at the real part of X_0[k] e_k on the real branch."
                % SATURATION_PROFILE,
                ["Load profile %d, select it while the datapath is stopped and drained, and set "
                 "RUN before the first line." % SATURATION_PROFILE])
    case.saturation_taps = taps
    return case


CASE_BUILDERS = {"workload": case_workload, "segments": case_segments, "gaps": case_gaps,
                 "runbit": case_runbit, "switch": case_switch, "short": case_short,
                 "saturation": case_saturation}


def build_case(name):
    return CASE_BUILDERS[name]()


# ---------------------------------------------------------------------------
# Fault variant of the short case
# ---------------------------------------------------------------------------
def faulty_analysis_coefficients():
    """Partition FAULT_PART analysis word FAULT_WORD with data bit FAULT_BIT inverted."""
    coefficients = [prototype.prototype_q().copy() for _ in range(cm.PARTITIONS)]
    half = FAULT_BIT // 23
    bit = FAULT_BIT % 23
    j = 2 * FAULT_WORD + half
    if bit < 11:
        index = 4 * j + FAULT_PART
        shift = bit
    elif bit < 22:
        index = 4 * j + FAULT_PART + 256
        shift = bit - 11
    else:
        return coefficients
    value = (int(coefficients[FAULT_PART][index]) & 0x7FF) ^ (1 << shift)
    coefficients[FAULT_PART][index] = cm.signed(value, 11)
    return coefficients


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
def banner(name, description, comment="//"):
    rule = comment + " " + "-" * 75
    return [rule, "%s %s: %s" % (comment, name, description), rule]


def write_lines(path, header, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")


def describe_saturations(case, report):
    """Adds the saturation counts to the purpose, and fails when a window misses its target."""
    exchange, tap = saturation_events(report, case.saturation_taps)
    missing = ["partition %d" % p for p, counts in exchange.items() if 0 in counts]
    if 0 in tap:
        missing.append("tap product")
    if missing:
        raise RuntimeError("%s: no saturation in both directions for %s" % (case.name, ", ".join(missing)))
    case.purpose += (" In payload frames the model finds %d saturations of the inverse exchange's real "
                     "part, upward and downward in every partition, and %d of partition 0's tap "
                     "product on the real branch, %d upward and %d downward."
                     % (sum(sum(counts) for counts in exchange.values()), sum(tap), tap[0], tap[1]))


def write_case(directory, case, summary):
    rows, report = cm.block_model(case.model_cycles, case.taps_for_frame,
                                  keep=hasattr(case, "saturation_taps"))
    if hasattr(case, "saturation_taps"):
        describe_saturations(case, report)
    count = len(case.cycles["valid"])
    write_lines(os.path.join(directory, case.name + ".in.hex"),
                banner(case.name + ".in.hex", "input cycles, generated by model/make_cases.py"),
                [cm.format_in_line(case.cycles, c) for c in range(count)])
    outputs = {}
    if hasattr(case, "swap_taps"):
        for pair in SWITCH_PAIRS:
            swap_rows, _ = cm.block_model(case.model_cycles, case.swap_taps(pair))
            outputs["%s.swap%d.out.hex" % (case.name, pair)] = swap_rows
    else:
        outputs[case.name + ".out.hex"] = rows
    if case.name == "short":
        fault_rows, _ = cm.block_model(case.model_cycles, case.taps_for_frame,
                                       analysis_coef=faulty_analysis_coefficients())
        outputs["short.fault.out.hex"] = fault_rows
    for filename, out_rows in outputs.items():
        write_lines(os.path.join(directory, filename),
                    banner(filename, "expected output, generated by model/make_cases.py"),
                    [cm.format_out_line(row) for row in out_rows])
    errors = report["errors"]
    summary.append({"case": case, "cycles": count, "outputs": {k: len(v) for k, v in outputs.items()},
                    "first_rows": report["segment_first_row"], "errors": errors,
                    "frames": len(report["tags"])})


def write_coefficients(directory):
    os.makedirs(os.path.join(directory, "coef"), exist_ok=True)
    for p in range(cm.PARTITIONS):
        images = {prototype.MEM_ANALYSIS: prototype.analysis_image(p),
                  prototype.MEM_SYNTHESIS: prototype.synthesis_image(p)}
        for memory, image in images.items():
            name = "part%d_mem%d.hex" % (p, memory)
            kind = "analysis" if memory == prototype.MEM_ANALYSIS else "synthesis"
            write_lines(os.path.join(directory, "coef", name),
                        banner(name, "%s coefficients, generated by model/make_cases.py" % kind),
                        ["%06x" % word for word in image])


def write_profiles(directory):
    os.makedirs(os.path.join(directory, "profiles"), exist_ok=True)
    for index, words in enumerate(profile_words()):
        name = "profile%d.hex" % index
        write_lines(os.path.join(directory, "profiles", name),
                    banner(name, "CD profile %d, %d ps/nm, generated by model/make_cases.py"
                           % (index, cm.PROFILE_DISPERSION_PS_NM[index])),
                    ["%08x" % int(word) for word in words])


# ---------------------------------------------------------------------------
# Case description
# ---------------------------------------------------------------------------
COMMON_SETUP = """\
Every case starts from the same setup after both resets.

1. Write the coefficient memories. For partition p (0 to 3) and memory m (0 analysis,
   1 synthesis), line h (0 to 63) of ``coef/part{{p}}_mem{{m}}.hex`` is written to byte
   address 0x2000 + 0x400*p + 0x100*m + 4*h.
2. Write the four profiles. Line K (0 to 255) of ``profiles/profile{{s}}.hex`` is written to
   byte address 0x1000 + 0x400*s + 4*K.
3. Write the case's first profile to PROFILE_SELECT and wait until STATUS shows busy = 0
   and bank_valid = 1.
4. Set CTRL.RUN unless the case says otherwise.
5. Apply line n of ``<case>.in.hex`` in clock cycle n, and idle cycles (in_valid = 0) after
   the last line. The bench may insert idle cycles between any two lines without changing
   the expected output, because gaps in in_valid are allowed anywhere.
6. Compare every cycle with out_valid = 1, in order, with the next line of
   ``<case>.out.hex``, including out_seg_start. The run passes when every line has been
   seen and no further out_valid follows. The last frame leaves within the
   {flush} idle cycles that end each input file.
"""

FORMATS = """\
Input lines hold 11 hex digits, {{1'b0, in_valid, in_seg_start, in_prelude, in_i0, in_q0,
in_i1, in_q1}}. Output lines hold 13 hex digits, {{3'b0, out_seg_start, out_i0, out_q0,
out_i1, out_q1}}. Profile lines hold the 32-bit AXI word of tap K (real part in bits 15:0,
imaginary part in bits 31:16, Q1.15), and coefficient lines the 22-bit AXI data of one
half-word (value0 in bits 10:0, value1 in bits 21:11). Every file opens with a three-line
comment banner, which $readmemh skips. The profiles compensate {profiles} ps/nm at
1550 nm for a carrier sampled at 68 GSa/s. Profile 0 holds the saturated unit tap (32767, 0),
which the copy engine rounds to 1023/1024.
"""

MID_TRAFFIC = """\
Where a run stops or resets the datapath in mid-traffic, the output is a prefix of the
expected output followed by the output of a later segment. Each output file lists the
segments in order, and the table below gives the line at which each segment's output
begins. A segment's output depends only on that segment's own frames, so it is the same
whether or not the earlier segments were processed.

After a core reset in segment 1 of ``short``, the outputs seen before the reset must match
lines 0 onward of ``short.out.hex``, out_valid must then stay low, and after the bench has
selected profile 0 again and set RUN, segment 2 must match from its first line on. The
bench holds the input at the idle gap before segment 2 (line {gap}) until the setup is done.
When RUN is cleared inside a segment, the datapath stops after the next frame with
parity 1, so the output is a prefix of whole payload frames (a multiple of 64 lines).

With an injected exchange slip the output after the slip is not defined, and only the
outputs before it are compared. After a BIST run every memory is reloaded (steps 1 to 3)
before ``short`` is played again, and the expected output is unchanged.

``short.fault.out.hex`` is the expected output of ``short`` when data bit {bit} of word
{word} of partition {part}'s analysis coefficient memory reads inverted on every read from
before line 0 (fault mode 2). The bit is value0 of half 0, so the datapath uses HA[{index}]
with bit {shift} inverted. PARITY_STATUS then reads 0x{status:x} and ERROR bit 5 is set.
"""


def write_description(directory, summary):
    lines = [".. " + "-" * 75, ".. cases.rst: bench cases, generated by model/make_cases.py",
             ".. " + "-" * 75, "", "Bench cases", "===========", "",
             "The cases below drive the block's sample port and give the expected output of "
             "every valid output cycle. They are generated by ``model/make_cases.py`` from the "
             "bit-exact model at TRANSFORM_WIDTH = %d with the package's shift values." % cm.PACKAGE_WIDTH, ""]
    lines += ["Setup", "-----", ""] + COMMON_SETUP.format(flush=FLUSH_CYCLES).splitlines() + [""]
    profiles = ", ".join(str(v) for v in cm.PROFILE_DISPERSION_PS_NM)
    lines += ["File formats", "------------", ""] + FORMATS.format(profiles=profiles).splitlines()
    lines += [""]

    lines += ["Cases", "-----", "", "The cases are listed in this table.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - case", "     - profile", "     - input lines", "     - frames",
              "     - output lines", "     - segment first lines"]
    for item in summary:
        case = item["case"]
        outputs = item["outputs"]
        output_lines = sorted(set(outputs.values()))
        first = ", ".join(str(v) for _, v in sorted(item["first_rows"].items()))
        lines += ["   * - %s" % case.name, "     - %d" % case.profile,
                  "     - %d" % item["cycles"], "     - %d" % item["frames"],
                  "     - %s" % "/".join(str(v) for v in output_lines),
                  "     - %s" % (first or "none")]
    lines += [""]

    for item in summary:
        case = item["case"]
        title = case.name
        lines += [title, "~" * len(title), "", case.purpose, ""]
        marks = ", ".join("%s at line %d" % (name, line) for name, line in case.marks.items())
        lines += ["Input marks: %s." % marks, ""]
        for number, step in enumerate(case.steps, 1):
            lines += ["%d. %s" % (number, step)]
        lines += [""]

    short = [item for item in summary if item["case"].name == "short"][0]
    half = FAULT_BIT // 23
    bit = FAULT_BIT % 23
    lines += ["Stops, resets and faults", "------------------------", ""]
    lines += MID_TRAFFIC.format(gap=short["case"].marks["segment gap"], bit=FAULT_BIT,
                                word=FAULT_WORD, part=FAULT_PART,
                                index=4 * (2 * FAULT_WORD + half) + FAULT_PART,
                                shift=bit, status=1 << (4 * FAULT_PART)).splitlines()
    with open(os.path.join(directory, "cases.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(prog="make_cases.py")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    write_coefficients(args.out)
    write_profiles(args.out)
    summary = []
    for name in args.only or CASE_BUILDERS:
        case = build_case(name)
        write_case(args.out, case, summary)
        item = summary[-1]
        print("%-10s %6d input lines, %3d frames, outputs %s, errors %s" % (
            name, item["cycles"], item["frames"], item["outputs"] if len(item["outputs"]) < 3
            else "%d files of %s lines" % (len(item["outputs"]), sorted(set(item["outputs"].values()))),
            dict(item["errors"]) or "none"))
    if not args.only:
        write_description(args.out, summary)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
