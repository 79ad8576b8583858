#!/usr/bin/env python3
# =============================================================================
# pfom_model.py  Bit-exact reference model of Pondweed-OM
# =============================================================================

import argparse
import sys


# =============================================================================
# Tables and constants
# =============================================================================

QUARTER_C7  = [128, 126, 118, 106, 91, 71, 49, 25, 0]
QUARTER_C10 = [1024, 1004, 946, 851, 724, 569, 392, 200, 0]

RADII     = 16
ANGLES    = 32
HARMONICS = 16
TEMPLATES = 128
SIDE      = 64

PACKET_CONFIG   = 1
PACKET_TEMPLATE = 2
PACKET_FRAME    = 3

TEMPLATE_BEATS = 128
FRAME_BEATS    = 1024

CENTER_X    = 0
CENTER_Y    = 1
RADIUS_STEP = 2
THRESHOLD   = 3

REGISTER_WIDTHS = {CENTER_X: 10, CENTER_Y: 10, RADIUS_STEP: 6, THRESHOLD: 16}
RESET_VALUES    = {CENTER_X: 512, CENTER_Y: 512, RADIUS_STEP: 32, THRESHOLD: 0}

# stimulus and expectation word kinds (bits 35 to 32)
KIND_BEAT  = 0x0
KIND_RESET = 0x1
KIND_SYNC  = 0x2
KIND_HOLD  = 0x3
KIND_END   = 0xF

RESET_POINT = "reset"


def cosine_table(quarter):
    table = []
    for m in range(ANGLES):
        folded = m % 16
        value = quarter[folded] if folded <= 8 else -quarter[16 - folded]
        table.append(value if m < 16 else -value)
    return table


def sine_table(cosine):
    return [cosine[(8 - m) % ANGLES] for m in range(ANGLES)]


C7  = cosine_table(QUARTER_C7)
S7  = sine_table(C7)
C10 = cosine_table(QUARTER_C10)
S10 = sine_table(C10)


# =============================================================================
# Integer helpers
# =============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap20(value):
    return signed(value, 20)


def clamp127(value):
    return max(-127, min(127, value))


def trunc_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


# =============================================================================
# Packet decoding
# =============================================================================

def stored_component(byte):
    value = signed(byte, 8)
    return -127 if value == -128 else value


def decode_template(beats):
    template = [[None] * HARMONICS for _ in range(RADII)]
    for word in range(64):
        value = beats[2 * word] | (beats[2 * word + 1] << 32)
        radius = word // 4
        for lane in range(4):
            harmonic = 4 * (word % 4) + lane
            real = stored_component(value >> (16 * lane))
            imaginary = stored_component(value >> (16 * lane + 8))
            template[radius][harmonic] = (real, imaginary)
    return template


def decode_frame(beats):
    pixels = [[0] * SIDE for _ in range(SIDE)]
    for beat_index, beat in enumerate(beats):
        row = beat_index // 16
        for i in range(4):
            pixels[row][4 * (beat_index % 16) + i] = (beat >> (8 * i)) & 0xFF
    return pixels


def register_value(index, value):
    value &= (1 << REGISTER_WIDTHS[index]) - 1
    return signed(value, 16) if index == THRESHOLD else value


# =============================================================================
# Polar resampling
# =============================================================================

def pixel(pixels, x, y):
    if 0 <= x < SIDE and 0 <= y < SIDE:
        return pixels[y][x]
    return 0


def bilinear_sample(pixels, xs, ys):
    x0 = xs >> 4
    y0 = ys >> 4
    fx = xs - 16 * x0
    fy = ys - 16 * y0

    v = ((16 - fx) * (16 - fy) * pixel(pixels, x0, y0)
         + fx * (16 - fy) * pixel(pixels, x0 + 1, y0)
         + (16 - fx) * fy * pixel(pixels, x0, y0 + 1)
         + fx * fy * pixel(pixels, x0 + 1, y0 + 1))
    return (v + 128) >> 8


def polar_resample(pixels, center_x, center_y, radius_step):
    rings = []
    for i in range(RADII):
        r = (i + 1) * radius_step
        ring = []
        for j in range(ANGLES):
            xs = (center_x * 1024 + r * C10[j]) >> 10
            ys = (center_y * 1024 + r * S10[j]) >> 10
            ring.append(bilinear_sample(pixels, xs, ys))
        rings.append(ring)
    return rings


# =============================================================================
# Angular transform and block scaling
# =============================================================================

def angular_transform(ring):
    harmonics = []
    for k in range(HARMONICS):
        real = 0
        imaginary = 0
        for j in range(ANGLES):
            m = (k * j) % ANGLES
            real += ring[j] * C7[m]
            imaginary -= ring[j] * S7[m]
        harmonics.append((real, imaginary))
    return harmonics


def prescale(harmonics):
    return [(real >> 10, imaginary >> 10) for real, imaginary in harmonics]


def block_exponent(scaled):
    for e in range(3):
        if all(-127 <= c >> e <= 127 for pair in scaled for c in pair):
            return e
    return 3


def block_scale(scaled):
    e = block_exponent(scaled)
    mantissas = [(clamp127(real >> e), clamp127(imaginary >> e))
                 for real, imaginary in scaled]
    return mantissas, e


def polar_spectrum(pixels, center_x, center_y, radius_step):
    spectrum = []
    exponents = []
    for ring in polar_resample(pixels, center_x, center_y, radius_step):
        mantissas, e = block_scale(prescale(angular_transform(ring)))
        spectrum.append(mantissas)
        exponents.append(e)
    return spectrum, exponents


# =============================================================================
# Correlation
# =============================================================================

def harmonic_sums(spectrum, exponents, template):
    # exact sums, before the 20-bit wrap
    sums = []
    for k in range(HARMONICS):
        total_real = 0
        total_imaginary = 0
        for i in range(RADII):
            s_real, s_imaginary = spectrum[i][k]
            t_real, t_imaginary = template[i][k]
            total_real += (s_real * t_real + s_imaginary * t_imaginary) << exponents[i]
            total_imaginary += (s_imaginary * t_real - s_real * t_imaginary) << exponents[i]
        sums.append((total_real, total_imaginary))
    return sums


def accumulators(sums):
    return [(wrap20(real), wrap20(imaginary)) for real, imaginary in sums]


# =============================================================================
# Inverse transform, peak search and ranking
# =============================================================================

def inverse_transform(harmonics):
    h = [(real >> 4, imaginary >> 4) for real, imaginary in harmonics]
    correlation = []
    for n in range(ANGLES):
        total = 0
        for k in range(HARMONICS):
            weight = 1 if k == 0 else 2
            m = (k * n) % ANGLES
            total += weight * (h[k][0] * C7[m] - h[k][1] * S7[m])
        correlation.append(total)
    return correlation


def peak_search(correlation):
    y1 = max(correlation)
    m = correlation.index(y1)
    y0 = correlation[(m - 1) % ANGLES]
    y2 = correlation[(m + 1) % ANGLES]

    numerator = y0 - y2
    denominator = y0 - 2 * y1 + y2
    q = 0 if denominator == 0 else trunc_divide(16 * numerator, denominator)

    angle = (32 * m + q) % 1024
    return angle, y1


def rank(matches):
    # matches holds (score, template, angle); ties go to the lower template
    return sorted(matches, key=lambda match: (-match[0], match[1]))[:4]


# =============================================================================
# Result record
# =============================================================================

def format_record(tag, best, threshold):
    entries = []
    valid_count = 0
    for score, template, angle in best:
        assert -(1 << 28) <= score < (1 << 28), "score exceeds 29 bits"
        valid = 1 if score >= threshold * 4096 else 0
        valid_count += valid
        entries.append((valid << 31) | (template << 16) | angle)
        entries.append(score & 0xFFFFFFFF)
    return [(tag << 16) | valid_count] + entries


# =============================================================================
# Frame matching
# =============================================================================

def match_frame(pixels, registers, templates, wraps=None):
    spectrum, exponents = polar_spectrum(pixels,
                                         registers[CENTER_X],
                                         registers[CENTER_Y],
                                         registers[RADIUS_STEP])
    matches = []
    for index, template in enumerate(templates):
        sums = harmonic_sums(spectrum, exponents, template)
        harmonics = accumulators(sums)
        if wraps is not None:
            for k, (pair, exact) in enumerate(zip(harmonics, sums)):
                if pair != exact:
                    wraps.append((index, k, exact))
        angle, score = peak_search(inverse_transform(harmonics))
        matches.append((score, index, angle))
    return rank(matches)


class Matcher:
    """Packet front end, registers and template memory, in stream order."""

    def __init__(self):
        self.templates = [None] * TEMPLATES
        self.template_state = ["never loaded"] * TEMPLATES
        self.results = []
        self.wraps = []
        self.packet = None
        self.registers = dict(RESET_VALUES)

    def reset(self):
        if self.packet is not None and self.packet["type"] == PACKET_TEMPLATE:
            index = self.packet["index"]
            self.templates[index] = None
            self.template_state[index] = "cut by a reset"
        self.packet = None
        self.registers = dict(RESET_VALUES)
        self.results.append(RESET_POINT)

    def take(self, beat):
        if self.packet is None:
            self.take_header(beat)
            return
        self.packet["beats"].append(beat)
        if len(self.packet["beats"]) == self.packet["length"]:
            packet = self.packet
            self.packet = None
            if packet["type"] == PACKET_TEMPLATE:
                self.load_template(packet)
            else:
                self.finish_frame(packet)

    def take_header(self, beat):
        packet_type = beat >> 28
        if packet_type == PACKET_CONFIG:
            index = (beat >> 16) & 0xF
            if index in REGISTER_WIDTHS:
                self.registers[index] = register_value(index, beat & 0xFFFF)
        elif packet_type == PACKET_TEMPLATE:
            self.packet = {"type": packet_type, "index": beat & 0x7F,
                           "length": TEMPLATE_BEATS, "beats": []}
        elif packet_type == PACKET_FRAME:
            self.packet = {"type": packet_type, "tag": beat & 0xFFFF,
                           "registers": dict(self.registers),
                           "length": FRAME_BEATS, "beats": []}

    def load_template(self, packet):
        index = packet["index"]
        self.templates[index] = decode_template(packet["beats"])
        self.template_state[index] = "loaded"

    def finish_frame(self, packet):
        for index, state in enumerate(self.template_state):
            if state != "loaded":
                raise ValueError("frame %04x scored against template %d, %s"
                                 % (packet["tag"], index, state))
        wraps = []
        best = match_frame(decode_frame(packet["beats"]), packet["registers"],
                           self.templates, wraps)
        for index, k, exact in wraps:
            self.wraps.append((packet["tag"], index, k, exact))
        self.results.append(format_record(packet["tag"], best,
                                          packet["registers"][THRESHOLD]))


# =============================================================================
# Stimulus and expectation files
# =============================================================================

def run(stimulus, matcher=None):
    matcher = matcher or Matcher()
    for word in stimulus:
        kind = word >> 32
        if kind == KIND_BEAT:
            matcher.take(word & 0xFFFFFFFF)
        elif kind == KIND_RESET:
            matcher.reset()
        elif kind == KIND_END:
            break
    return matcher.results


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text.replace("_", ""), 16))
    return words


def expect_words(results):
    words = []
    for item in results:
        if item == RESET_POINT:
            words.append(KIND_RESET << 32)
        else:
            words.extend(item)
    words.append(KIND_END << 32)
    return words


def format_words(words, comment=None):
    lines = ["// " + comment] if comment else []
    lines += ["%09X" % word for word in words]
    return "\n".join(lines) + "\n"


def wrap_summary(wraps):
    by_frame = {}
    for tag, template, harmonic, exact in wraps:
        by_frame.setdefault(tag, []).append((template, harmonic, exact))
    lines = []
    for tag, frame_wraps in by_frame.items():
        templates = sorted(set(template for template, _, _ in frame_wraps))
        harmonics = sorted(set(harmonic for _, harmonic, _ in frame_wraps))
        lines.append("frame %04x wraps against %d templates (first %s), harmonics %s"
                     % (tag, len(templates), templates[:4], harmonics))
    return lines


def describe(record):
    tag = record[0] >> 16
    text = "tag %04x valid %d" % (tag, record[0] & 7)
    for e in range(4):
        entry = record[1 + 2 * e]
        score = signed(record[2 + 2 * e], 32)
        text += " | t%3d a%4d s%10d%s" % ((entry >> 16) & 0x7F, entry & 0x3FF, score,
                                          "*" if entry >> 31 else "")
    return text


def main():
    parser = argparse.ArgumentParser(description="Expected result words of a stimulus file")
    parser.add_argument("stimulus", help="case file in the .stim format")
    parser.add_argument("-o", "--output", help="write the .expect words here")
    parser.add_argument("--show", action="store_true", help="print one line per record")
    arguments = parser.parse_args()

    matcher = Matcher()
    results = run(read_words(arguments.stimulus), matcher)
    text = format_words(expect_words(results))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    elif not arguments.show:
        sys.stdout.write(text)

    if arguments.show:
        for item in results:
            print("reset" if item == RESET_POINT else describe(item))
    for line in wrap_summary(matcher.wraps):
        print(line, file=sys.stderr)


if __name__ == "__main__":
    main()
