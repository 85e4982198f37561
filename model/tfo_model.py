#!/usr/bin/env python3
# =====================================================================
# tfo_model.py
# Bit-exact packet model of the TFO estimator
# =====================================================================

import argparse
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path
from typing import NamedTuple

import numpy as np

# =====================================================================
# Sizes
# =====================================================================

PACKAGE_FILE = Path(__file__).resolve().parents[1] / "rtl" / "common" / "tfo_pkg.sv"


def read_lanes(path=PACKAGE_FILE):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise RuntimeError(f"{path}: LANES is not a plain integer localparam")
    return int(match.group(1))


LANES = read_lanes()
FREQS = 16
HYPS = FREQS * LANES
SAMPLES = 2048
CHIPS = 2048
USERS = 4
REF_WORDS = 64
CHIPS_PER_WORD = 32
WINDOW_WORDS = 3 + SAMPLES * 3 // 4
SURFACE_BITS = 32 if LANES <= 8 else 16
SURFACE_PER_WORD = 128 // SURFACE_BITS
SURFACE_WORDS_PER_PASS = HYPS // SURFACE_PER_WORD

TYPE_REFERENCE = 0x1
TYPE_WINDOW = 0x2
TYPE_ESTIMATE = 0xE5
TYPE_DUMP = 0xD5

ACC_BITS = 28
FREQ_MASK = 0xFFFF
TAU_MASK = 0xFFF
ALL_BITS = (1 << 64) - 1

# Timing fields are checked by the testbench against bounds, so their
# bits are left out of the compare.
ESTIMATE_MASKS = (
    ALL_BITS,
    ALL_BITS,
    0xFFFFFFFF_00000000,
    0x00000000_FFFFFFFF,
    0x00000000_00000000,
)


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def chip_levels(code):
    return 2 * (code & 3) - 3, 2 * ((code >> 2) & 3) - 3


# =====================================================================
# Rotator table
# =====================================================================

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


COS_TABLE = tuple(round_half_away(2047 * math.cos(2 * math.pi * a / 256)) for a in range(256))
SIN_TABLE = tuple(round_half_away(2047 * math.sin(2 * math.pi * a / 256)) for a in range(256))

_COS = np.array(COS_TABLE, dtype=np.int64)
_SIN = np.array(SIN_TABLE, dtype=np.int64)
_SAMPLE_INDEX = np.arange(SAMPLES, dtype=np.int64)


def rotate(sample_i, sample_q, freq):
    phase = (_SAMPLE_INDEX * (freq & FREQ_MASK)) & FREQ_MASK
    cos = _COS[phase >> 8]
    sin = _SIN[phase >> 8]
    rotated_i = (sample_i * cos + sample_q * sin) >> 11
    rotated_q = (sample_q * cos - sample_i * sin) >> 11
    return rotated_i, rotated_q


# =====================================================================
# One pass
# =====================================================================

def _as_arrays(samples, chips):
    sample_i = np.array([s[0] for s in samples], dtype=np.int64)
    sample_q = np.array([s[1] for s in samples], dtype=np.int64)
    levels = [chip_levels(code) for code in chips]
    chip_i = np.array([c[0] for c in levels], dtype=np.int64)
    chip_q = np.array([c[1] for c in levels], dtype=np.int64)
    if len(sample_i) != SAMPLES or len(chip_i) != CHIPS:
        raise ModelError("a pass needs 2048 samples and 2048 chips")
    return sample_i, sample_q, chip_i, chip_q


def pass_accumulators(samples, chips, f0, fs, tau0, step):
    """Return AI and AQ of every hypothesis h = fi * LANES + d.

    samples holds (I, Q) pairs and chips the 4-bit {Q, I} codes.
    """
    sample_i, sample_q, chip_i, chip_q = _as_arrays(samples, chips)

    rotated_i = np.empty((FREQS, SAMPLES), dtype=np.int64)
    rotated_q = np.empty((FREQS, SAMPLES), dtype=np.int64)
    for fi in range(FREQS):
        rotated_i[fi], rotated_q[fi] = rotate(sample_i, sample_q, f0 + fi * fs)

    acc_i = np.zeros((FREQS, LANES), dtype=np.int64)
    acc_q = np.zeros((FREQS, LANES), dtype=np.int64)
    for d in range(LANES):
        tau = (tau0 + d * step) & TAU_MASK
        if tau >= SAMPLES:
            continue
        overlap = SAMPLES - tau
        part_i = rotated_i[:, tau:]
        part_q = rotated_q[:, tau:]
        acc_i[:, d] = part_i @ chip_i[:overlap] + part_q @ chip_q[:overlap]
        acc_q[:, d] = part_q @ chip_i[:overlap] - part_i @ chip_q[:overlap]

    limit = 1 << (ACC_BITS - 1)
    if np.abs(acc_i).max() >= limit or np.abs(acc_q).max() >= limit:
        raise ModelError("accumulator left its 28-bit range")
    return [int(v) for v in acc_i.reshape(-1)], [int(v) for v in acc_q.reshape(-1)]


def magnitude(acc_i, acc_q):
    return (acc_i >> 12) ** 2 + (acc_q >> 12) ** 2


def pass_magnitudes(samples, chips, f0, fs, tau0, step):
    acc_i, acc_q = pass_accumulators(samples, chips, f0, fs, tau0, step)
    return [magnitude(i, q) for i, q in zip(acc_i, acc_q)]


# =====================================================================
# Peaks and grids
# =====================================================================

@dataclass(frozen=True)
class Hypothesis:
    magnitude: int
    pass_index: int
    h: int
    freq: int
    tau: int


@dataclass(frozen=True)
class PassParams:
    f0: int
    fs: int
    tau0: int
    step: int

    def hypothesis(self, magnitudes, pass_index, h):
        fi, d = divmod(h, LANES)
        return Hypothesis(
            magnitude=magnitudes[h],
            pass_index=pass_index,
            h=h,
            freq=(self.f0 + fi * self.fs) & FREQ_MASK,
            tau=(self.tau0 + d * self.step) & TAU_MASK,
        )


def peak_index(magnitudes_by_pass):
    """Return (pass, h) of the peak, the first one among equals."""
    best = None
    for pass_index, magnitudes in enumerate(magnitudes_by_pass):
        for h, value in enumerate(magnitudes):
            if best is None or value > best[0]:
                best = (value, pass_index, h)
    return best[1], best[2]


def coarse_params(descriptor, pass_index):
    step = 1 << descriptor.coarse_step
    tau0 = (descriptor.tau_base + pass_index * LANES * step) & TAU_MASK
    return PassParams(descriptor.f_base, descriptor.f_step, tau0, step)


def fine_params(descriptor, coarse_peak, pass_index):
    step = 1 << descriptor.fine_step
    f0 = (coarse_peak.freq - 8 * descriptor.f_step_fine) & FREQ_MASK
    centre = max(0, coarse_peak.tau - ((LANES * descriptor.fine_passes) >> 1) * step)
    tau0 = (centre + pass_index * LANES * step) & TAU_MASK
    return PassParams(f0, descriptor.f_step_fine, tau0, step)


# =====================================================================
# Job descriptor
# =====================================================================

@dataclass(frozen=True)
class Descriptor:
    user: int
    coarse_passes: int
    fine_field: int
    coarse_step: int
    fine_step: int
    dump: bool
    tau_base: int
    f_base: int
    f_step: int
    f_step_fine: int

    @property
    def fine_passes(self):
        return min(self.fine_field, 2)

    @classmethod
    def decode(cls, words):
        word0, word1, word2 = words
        return cls(
            user=(word0 >> 26) & 3,
            coarse_passes=((word0 >> 23) & 7) + 1,
            fine_field=(word0 >> 21) & 3,
            coarse_step=(word0 >> 19) & 3,
            fine_step=(word0 >> 17) & 3,
            dump=bool((word0 >> 16) & 1),
            tau_base=word0 & 0x7FF,
            f_base=(word1 >> 16) & FREQ_MASK,
            f_step=word1 & FREQ_MASK,
            f_step_fine=word2 & FREQ_MASK,
        )

    def encode(self):
        word0 = (
            TYPE_WINDOW << 28
            | self.user << 26
            | (self.coarse_passes - 1) << 23
            | self.fine_field << 21
            | self.coarse_step << 19
            | self.fine_step << 17
            | int(self.dump) << 16
            | self.tau_base
        )
        word1 = (self.f_base & FREQ_MASK) << 16 | (self.f_step & FREQ_MASK)
        word2 = self.f_step_fine & FREQ_MASK
        return [word0, word1, word2]


# =====================================================================
# Job
# =====================================================================

@dataclass
class JobResult:
    descriptor: Descriptor
    surface: list
    coarse_peak: Hypothesis
    fine_params: list
    estimate: Hypothesis


def run_job(descriptor, samples, chips):
    surface = []
    coarse = []
    for pass_index in range(descriptor.coarse_passes):
        params = coarse_params(descriptor, pass_index)
        surface.append(pass_magnitudes(samples, chips, params.f0, params.fs, params.tau0, params.step))
        coarse.append(params)
    best_pass, best_h = peak_index(surface)
    coarse_peak = coarse[best_pass].hypothesis(surface[best_pass], best_pass, best_h)

    fine_surface = []
    fine = []
    for pass_index in range(descriptor.fine_passes):
        params = fine_params(descriptor, coarse_peak, pass_index)
        fine_surface.append(pass_magnitudes(samples, chips, params.f0, params.fs, params.tau0, params.step))
        fine.append(params)

    # Fine passes are numbered after the coarse ones in the hyp field.
    estimate = coarse_peak
    if fine:
        best_pass, best_h = peak_index(fine_surface)
        hypothesis = fine[best_pass].hypothesis(fine_surface[best_pass], best_pass, best_h)
        estimate = Hypothesis(
            magnitude=hypothesis.magnitude,
            pass_index=descriptor.coarse_passes + best_pass,
            h=hypothesis.h,
            freq=hypothesis.freq,
            tau=hypothesis.tau,
        )
    return JobResult(descriptor, surface, coarse_peak, fine, estimate)


# =====================================================================
# Result packets
# =====================================================================

class ResultWord(NamedTuple):
    data: int
    last: bool
    mask: int


def estimate_packet(result, seq, dropped):
    descriptor = result.descriptor
    estimate = result.estimate
    coarse = result.coarse_peak
    words = [
        TYPE_ESTIMATE << 56
        | seq << 48
        | descriptor.user << 46
        | descriptor.coarse_passes << 42
        | descriptor.fine_passes << 40
        | dropped << 32
        | estimate.magnitude,
        estimate.freq << 48 | estimate.tau << 32 | coarse.magnitude,
        coarse.freq << 48 | coarse.tau << 32,
        estimate.pass_index << 8 | estimate.h,
        0,
    ]
    return [
        ResultWord(word, index == len(words) - 1, mask)
        for index, (word, mask) in enumerate(zip(words, ESTIMATE_MASKS))
    ]


def dump_packet(result, seq):
    descriptor = result.descriptor
    words = [
        TYPE_DUMP << 56
        | seq << 48
        | descriptor.user << 46
        | descriptor.coarse_passes << 42
    ]

    # Magnitudes above 8 lanes keep their upper 16 bits
    shift = 32 - SURFACE_BITS
    for magnitudes in result.surface:
        for row in range(SURFACE_WORDS_PER_PASS):
            value = 0
            for column in range(SURFACE_PER_WORD):
                value |= (magnitudes[SURFACE_PER_WORD * row + column] >> shift) << (SURFACE_BITS * column)
            words.append(value & ALL_BITS)
            words.append(value >> 64)
    return [
        ResultWord(word, index == len(words) - 1, ALL_BITS)
        for index, word in enumerate(words)
    ]


# =====================================================================
# Ingress packets
# =====================================================================

def reference_header(user, first, count):
    return TYPE_REFERENCE << 28 | user << 26 | first << 16 | (count - 1) << 8


def reference_packet(user, first, reference_words):
    """Return (tdata, tlast) pairs of a reference load of 128-bit words."""
    data = [reference_header(user, first, len(reference_words))]
    for value in reference_words:
        data.extend((value >> (32 * part)) & 0xFFFFFFFF for part in range(4))
    return [(word, index == len(data) - 1) for index, word in enumerate(data)]


def window_packet(descriptor, samples):
    data = descriptor.encode()
    for group in range(SAMPLES // 4):
        value = 0
        for k in range(4):
            sample_i, sample_q = samples[4 * group + k]
            value |= ((sample_q & 0xFFF) << 12 | (sample_i & 0xFFF)) << (24 * k)
        data.extend((value >> (32 * part)) & 0xFFFFFFFF for part in range(3))
    return [(word, index == len(data) - 1) for index, word in enumerate(data)]


def unpack_samples(payload):
    samples = []
    for group in range(SAMPLES // 4):
        word0, word1, word2 = payload[3 * group:3 * group + 3]
        value = word2 << 64 | word1 << 32 | word0
        for k in range(4):
            sample = (value >> (24 * k)) & 0xFFFFFF
            samples.append((signed(sample, 12), signed(sample >> 12, 12)))
    return samples


def chips_of_words(reference_words):
    chips = []
    for value in reference_words:
        chips.extend((value >> (4 * j)) & 0xF for j in range(CHIPS_PER_WORD))
    return chips


def words_of_chips(chips):
    words = []
    for base in range(0, CHIPS, CHIPS_PER_WORD):
        value = 0
        for j in range(CHIPS_PER_WORD):
            value |= (chips[base + j] & 0xF) << (4 * j)
        words.append(value)
    return words


# =====================================================================
# Estimator
# =====================================================================

class Estimator:
    """Packet-level model of one estimator from its last rst_n."""

    def __init__(self):
        # Reference SRAM contents are unknown until written.
        self.references = [[None] * REF_WORDS for _ in range(USERS)]
        self.reset()

    def reset(self):
        self.seq = 0
        self.dropped = 0
        self.jobs = []

    def receive(self, words):
        """Take (tdata, tlast) pairs and return the result words they cause.

        A dropped packet or a reference write to the job's user after a
        window in the same call raises ModelError, because its outcome
        depends on whether that job has finished.
        """
        output = []
        pending_users = set()
        packet = []
        for data, last in words:
            packet.append(data)
            if last:
                output.extend(self._packet(packet, pending_users))
                packet = []
        if packet:
            raise ModelError("the stream ends inside a packet")
        return output

    def _drop(self, pending_users):
        if pending_users:
            raise ModelError("a packet dropped while a job may be running makes the dropped count depend on timing")
        self.dropped = min(self.dropped + 1, 255)

    def _packet(self, packet, pending_users):
        packet_type = packet[0] >> 28
        if packet_type == TYPE_REFERENCE:
            self._reference(packet, pending_users)
            return []
        if packet_type == TYPE_WINDOW and len(packet) == WINDOW_WORDS:
            return self._window(packet, pending_users)
        self._drop(pending_users)
        return []

    def _reference(self, packet, pending_users):
        header = packet[0]
        user = (header >> 26) & 3
        first = (header >> 16) & 0x3F
        count = ((header >> 8) & 0x3F) + 1
        payload = packet[1:]
        complete = min(len(payload) // 4, count)
        if complete and user in pending_users:
            raise ModelError(f"reference write to user {user} while its job may be running")
        for index in range(complete):
            parts = payload[4 * index:4 * index + 4]
            value = parts[3] << 96 | parts[2] << 64 | parts[1] << 32 | parts[0]
            self.references[user][(first + index) % REF_WORDS] = value
        if len(packet) != 1 + 4 * count:
            self._drop(pending_users)

    def _window(self, packet, pending_users):
        descriptor = Descriptor.decode(packet[:3])
        reference_words = self.references[descriptor.user]
        if None in reference_words:
            raise ModelError(f"job on user {descriptor.user}, whose reference is not fully loaded")
        samples = unpack_samples(packet[3:])
        result = run_job(descriptor, samples, chips_of_words(reference_words))
        self.jobs.append(result)
        pending_users.add(descriptor.user)

        output = estimate_packet(result, self.seq, self.dropped)
        if descriptor.dump:
            output.extend(dump_packet(result, self.seq))
        self.seq = (self.seq + 1) % 256
        self.dropped = 0
        return output


# =====================================================================
# Hex files
# =====================================================================

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case_input(path):
    values = read_hex(path)
    count = values[0]
    if count != len(values) - 1:
        raise ModelError(f"{path}: count {count} but {len(values) - 1} words")
    return [(value & 0xFFFFFFFF, bool(value >> 32 & 1)) for value in values[1:]]


def output_line(word):
    return f"{int(word.last) << 64 | word.data:017x}"


# =====================================================================
# Command line
# =====================================================================

def _pass_command(arguments):
    samples = []
    for value in read_hex(arguments.window):
        samples.append((signed(value, 12), signed(value >> 12, 12)))
    chips = read_hex(arguments.reference)
    step = 1 << arguments.step_code
    acc_i, acc_q = pass_accumulators(samples, chips, arguments.f0, arguments.fs, arguments.tau0, step)

    hypotheses = range(HYPS)
    if arguments.tile is not None:
        hypotheses = range(2 * arguments.tile * LANES, (2 * arguments.tile + 2) * LANES)
    for h in hypotheses:
        value = magnitude(acc_i[h], acc_q[h])
        if arguments.accumulators:
            print(f"{acc_i[h] & 0xFFFFFFF:07x} {acc_q[h] & 0xFFFFFFF:07x} {value:08x}")
        else:
            print(f"{value:08x}")


def _run_command(arguments):
    estimator = Estimator()
    for path in arguments.cases:
        for word in estimator.receive(read_case_input(path)):
            print(output_line(word))


def main(argv=None):
    parser = argparse.ArgumentParser(description="TFO estimator reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    one_pass = commands.add_parser("pass", help="magnitudes of one pass, one per line in the order of h")
    one_pass.add_argument("--window", required=True, help="2048 samples, {Q, I} as 6 hex digits a line")
    one_pass.add_argument("--reference", required=True, help="2048 chips, {Q, I} codes as 1 hex digit a line")
    one_pass.add_argument("--f0", type=lambda text: int(text, 0), required=True)
    one_pass.add_argument("--fs", type=lambda text: int(text, 0), required=True)
    one_pass.add_argument("--tau0", type=lambda text: int(text, 0), required=True)
    one_pass.add_argument("--step-code", type=int, choices=range(4), required=True)
    one_pass.add_argument("--tile", type=int, choices=range(FREQS // 2), help="only this tile's results, in unload order")
    one_pass.add_argument("--accumulators", action="store_true", help="print AI and AQ before the magnitude")
    one_pass.set_defaults(handler=_pass_command)

    run = commands.add_parser("run", help="expected m_axis words of case inputs sent in turn after one reset")
    run.add_argument("cases", nargs="+", help="NAME.in.hex files")
    run.set_defaults(handler=_run_command)

    arguments = parser.parse_args(argv)
    arguments.handler(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
