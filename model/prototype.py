# ---------------------------------------------------------------------------
# prototype.py: ELT prototype and coefficient memory images
# ---------------------------------------------------------------------------
import numpy as np

SUBCHANNELS = 256
HOP = 128
PROTOTYPE_LENGTH = 512
PARTITIONS = 4
COEF_WIDTH = 11
COEF_FRAC = COEF_WIDTH - 1

MEM_ANALYSIS = 0
MEM_SYNTHESIS = 1


# ---------------------------------------------------------------------------
# Prototype
# ---------------------------------------------------------------------------
def prototype_float():
    n = np.arange(PROTOTYPE_LENGTH)
    return -1.0 / (2.0 * np.sqrt(2.0)) + 0.5 * np.cos((n + 0.5) * np.pi / (2 * HOP))


def quantize_q110(values):
    scaled = np.floor(np.asarray(values, dtype=np.float64) * (1 << COEF_FRAC) + 0.5)
    low = -(1 << (COEF_WIDTH - 1))
    high = (1 << (COEF_WIDTH - 1)) - 1
    if scaled.min() < low or scaled.max() > high:
        raise ValueError("coefficient outside Q1.10")
    return scaled.astype(np.int64)


def prototype_q():
    return quantize_q110(prototype_float())


# ---------------------------------------------------------------------------
# Half-word packing
# ---------------------------------------------------------------------------
def field11(value):
    return int(value) & 0x7FF


def pack_half(value0, value1):
    return (field11(value1) << 11) | field11(value0)


def half_parity(data22):
    return bin(data22 & 0x3FFFFF).count("1") & 1


def with_parity(data22):
    return (half_parity(data22) << 22) | (data22 & 0x3FFFFF)


# ---------------------------------------------------------------------------
# Memory images, one 22-bit AXI data word per half-word h
# ---------------------------------------------------------------------------
def analysis_image(part, coefficients=None):
    ha = prototype_q() if coefficients is None else np.asarray(coefficients)
    image = []
    for h in range(64):
        j = h
        image.append(pack_half(ha[4 * j + part], ha[4 * j + part + 256]))
    return image


def synthesis_image(part, coefficients=None):
    hs = prototype_q() if coefficients is None else np.asarray(coefficients)
    image = []
    for j in range(32):
        r = 4 * j + part
        image.append(pack_half(hs[r], hs[r + 256]))
        image.append(pack_half(hs[r + 128], hs[r + 384]))
    return image


def tap_image(part, taps_re, taps_im):
    image = []
    for k in range(64):
        K = 64 * part + k
        image.append(pack_half(taps_re[K], taps_im[K]))
    return image


def macro_words(image):
    words = []
    for w in range(len(image) // 2):
        low = with_parity(image[2 * w])
        high = with_parity(image[2 * w + 1])
        words.append((high << 23) | low)
    return words


def unpack_image(image):
    value0 = np.array([((d & 0x7FF) ^ 0x400) - 0x400 for d in image], dtype=np.int64)
    value1 = np.array([(((d >> 11) & 0x7FF) ^ 0x400) - 0x400 for d in image], dtype=np.int64)
    return value0, value1


if __name__ == "__main__":
    h = prototype_q()
    print("prototype Q1.10 min %d max %d" % (h.min(), h.max()))
    for p in range(PARTITIONS):
        print("part%d analysis  " % p, " ".join("%06x" % d for d in analysis_image(p)[:4]), "...")
        print("part%d synthesis " % p, " ".join("%06x" % d for d in synthesis_image(p)[:4]), "...")
