# =====================================================================
# test_model.py
# Known answers and decoder rules of the model
# =====================================================================

import filecmp
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import tfo_model as model  # noqa: E402
from tfo_model import Descriptor, Estimator, Hypothesis, ModelError  # noqa: E402


def silent_samples():
    return [(0, 0)] * model.SAMPLES


def code(level_i, level_q):
    return ((level_q + 3) // 2) << 2 | (level_i + 3) // 2


def descriptor(**fields):
    values = dict(
        user=0, coarse_passes=1, fine_field=0, coarse_step=0, fine_step=0, dump=False,
        tau_base=0, f_base=0, f_step=0, f_step_fine=0,
    )
    values.update(fields)
    return Descriptor(**values)


def loaded_estimator(user=0, value=0):
    estimator = Estimator()
    estimator.receive(model.reference_packet(user, 0, [value] * model.REF_WORDS))
    return estimator


def cut(packet, length):
    words = packet[:length]
    return words[:-1] + [(words[-1][0], True)]


# =====================================================================
# Sizes
# =====================================================================

def test_lanes_from_package(tmp_path):
    assert model.LANES == model.read_lanes(ROOT / "rtl" / "common" / "tfo_pkg.sv")
    package = tmp_path / "tfo_pkg.sv"
    package.write_text("localparam int LANES = DEFAULT_LANES;\n")
    with pytest.raises(RuntimeError):
        model.read_lanes(package)


# =====================================================================
# Rotator
# =====================================================================

@pytest.mark.parametrize(
    "index, cos, sin",
    [
        (0, 2047, 0),
        (1, 2046, 50),
        (16, 1891, 783),
        (32, 1447, 1447),
        (64, 0, 2047),
        (96, -1447, 1447),
        (128, -2047, 0),
        (160, -1447, -1447),
        (192, 0, -2047),
        (255, 2046, -50),
    ],
)
def test_rotator_table(index, cos, sin):
    assert (model.COS_TABLE[index], model.SIN_TABLE[index]) == (cos, sin)


def test_round_half_away_from_zero():
    assert model.round_half_away(2.5) == 3
    assert model.round_half_away(-2.5) == -3
    assert model.round_half_away(0.5) == 1
    assert model.round_half_away(-1.49) == -1


def test_rotation_floors():
    samples = silent_samples()
    samples[1] = (1024, -1024)
    rotated_i, rotated_q = model.rotate(
        [s[0] for s in samples], [s[1] for s in samples], 0
    )
    assert (rotated_i[1], rotated_q[1]) == (1023, -1024)


# =====================================================================
# Correlation
# =====================================================================

def two_sample_case():
    samples = silent_samples()
    samples[5] = (1024, -1024)
    samples[9] = (-2048, 512)
    chips = [code(1, 1)] * model.CHIPS
    chips[0] = code(3, -1)
    chips[4] = code(-3, 1)
    return samples, chips


def test_correlation_by_hand():
    samples, chips = two_sample_case()
    acc_i, acc_q = model.pass_accumulators(samples, chips, 0, 0x4000, 5, 1)

    # f = 0, tau 5: chips 0 and 4 meet samples 5 and 9
    assert (acc_i[0], acc_q[0]) == (10745, -1535)
    # f = 0, tau 9: only sample 9 has a chip
    assert (acc_i[4], acc_q[4]) == (-6652, -514)
    # quarter turn per sample, tau 5
    assert (acc_i[model.LANES], acc_q[model.LANES]) == (-1534, -10748)

    magnitudes = model.pass_magnitudes(samples, chips, 0, 0x4000, 5, 1)
    assert magnitudes[0] == 5
    assert magnitudes[model.LANES] == 10


def test_chips_absent_outside_reference():
    samples, chips = two_sample_case()
    chips[2047] = code(3, 3)
    chips[2043] = code(-3, 3)

    acc_i, acc_q = model.pass_accumulators(samples, chips, 0, 0, 10, 1)
    assert (acc_i[0], acc_q[0]) == (0, 0)

    samples[2047] = (2047, 2047)
    acc_i, acc_q = model.pass_accumulators(samples, chips, 0, 0, 2047, 8)
    assert (acc_i[0], acc_q[0]) == (2046 * 3 + 2046 * -1, 2046 * 3 - 2046 * -1)
    assert all(value == 0 for value in acc_i[1:model.LANES])


def test_magnitude_shifts_floor():
    assert model.magnitude(10745, -1535) == 5
    assert model.magnitude(-1, 0) == 1
    assert model.magnitude(4095, 4095) == 0
    assert model.magnitude(-(1 << 27), -(1 << 27)) == 2 * (1 << 30)


# =====================================================================
# Peaks and grids
# =====================================================================

def test_tie_takes_lower_pass_then_lower_h():
    assert model.peak_index([[0, 5, 5], [5, 5, 5]]) == (0, 1)
    assert model.peak_index([[1, 2, 0], [3, 0, 3]]) == (1, 0)
    assert model.peak_index([[0, 0], [0, 0]]) == (0, 0)


def test_coarse_grid():
    params = model.coarse_params(descriptor(tau_base=2047, coarse_step=3, f_base=0x7F00, f_step=0x100), 1)
    assert (params.tau0, params.step) == (2047 + model.LANES * 8, 8)
    top = params.hypothesis([0] * model.HYPS, 1, model.HYPS - 1)
    assert top.freq == 0x8E00
    assert top.tau == 2047 + (2 * model.LANES - 1) * 8


def test_fine_grid_clamps_at_zero():
    grid = descriptor(fine_field=2, fine_step=0, f_step_fine=0x10)
    peak = Hypothesis(magnitude=1, pass_index=0, h=0, freq=0x0005, tau=3)
    assert model.fine_params(grid, peak, 0).tau0 == 0
    assert model.fine_params(grid, peak, 1).tau0 == model.LANES
    assert model.fine_params(grid, peak, 0).f0 == 0xFF85

    peak = Hypothesis(magnitude=1, pass_index=0, h=0, freq=0, tau=100)
    assert model.fine_params(grid, peak, 0).tau0 == 100 - model.LANES

    one = descriptor(fine_field=1, fine_step=2)
    peak = Hypothesis(magnitude=1, pass_index=0, h=0, freq=0, tau=10)
    assert model.fine_params(one, peak, 0).tau0 == 0


def test_silent_window_estimate_is_first_fine_hypothesis():
    estimator = loaded_estimator()
    words = estimator.receive(model.window_packet(
        descriptor(coarse_passes=2, fine_field=2, tau_base=100), silent_samples()
    ))
    assert words[3].data == (2 << 8 | 0)
    assert (words[1].data >> 32) & 0xFFF == 100 - model.LANES


# =====================================================================
# Ingress packets
# =====================================================================

def test_sample_packing():
    samples = silent_samples()
    samples[:4] = [(1, 2), (3, 4), (-1, -2), (5, 6)]
    packet = model.window_packet(descriptor(), samples)
    assert [word for word, _ in packet[3:6]] == [0x03002001, 0xEFFF0040, 0x006005FF]
    assert model.unpack_samples([word for word, _ in packet[3:]]) == samples
    assert len(packet) == 1539 and packet[-1][1]


def test_reference_chip_order():
    estimator = Estimator()
    estimator.receive([(model.reference_header(2, 5, 1), False), (0xE4, False), (0, False), (0, False), (0x70000000, True)])
    chips = model.chips_of_words([estimator.references[2][5]])
    assert model.chip_levels(chips[0]) == (-3, -1)
    assert model.chip_levels(chips[1]) == (1, 3)
    assert model.chip_levels(chips[31]) == (3, -1)


def test_reference_wraps_at_word_63():
    estimator = loaded_estimator()
    estimator.receive(model.reference_packet(0, 60, list(range(1, 9))))
    words = estimator.references[0]
    assert words[60:64] == [1, 2, 3, 4]
    assert words[0:4] == [5, 6, 7, 8]
    assert words[4:60] == [0] * 56
    assert estimator.dropped == 0


def test_reference_cut_short_keeps_complete_words():
    estimator = loaded_estimator()
    estimator.receive(cut(model.reference_packet(0, 10, [1, 2, 3, 4]), 1 + 4 * 2 + 2))
    assert estimator.references[0][10:14] == [1, 2, 0, 0]
    assert estimator.dropped == 1


def test_reference_late_tlast_writes_all_and_drops():
    estimator = loaded_estimator()
    packet = model.reference_packet(0, 20, [7, 9])
    packet = packet[:-1] + [(packet[-1][0], False), (1, False), (2, False), (3, True)]
    estimator.receive(packet)
    assert estimator.references[0][20:23] == [7, 9, 0]
    assert estimator.dropped == 1


def test_unknown_types_dropped():
    estimator = loaded_estimator()
    words = estimator.receive([(0x0 << 28, True), (0xF << 28, False), (0x2, True), (0x3 << 28, True)])
    assert words == []
    assert estimator.dropped == 3


@pytest.mark.parametrize("length, accepted", [(1538, False), (1539, True), (1540, False), (3, False)])
def test_window_needs_tlast_on_its_last_word(length, accepted):
    estimator = loaded_estimator()
    packet = model.window_packet(descriptor(), silent_samples())
    if length > len(packet):
        packet = packet[:-1] + [(packet[-1][0], False)] + [(0, False)] * (length - len(packet) - 1) + [(0, True)]
    words = estimator.receive(cut(packet, length))
    assert bool(words) == accepted
    assert estimator.dropped == (0 if accepted else 1)


def test_dropped_count_in_estimate():
    estimator = loaded_estimator()
    estimator.receive([(0x5 << 28, True)] * 300)
    window = model.window_packet(descriptor(), silent_samples())
    words = estimator.receive(window)
    assert (words[0].data >> 32) & 0xFF == 255
    words = estimator.receive(window)
    assert (words[0].data >> 32) & 0xFF == 0
    assert (words[0].data >> 48) & 0xFF == 1


def test_fine_field_three_runs_two():
    estimator = loaded_estimator()
    words = estimator.receive(model.window_packet(descriptor(fine_field=3), silent_samples()))
    assert (words[0].data >> 40) & 3 == 2
    assert len(estimator.jobs[0].fine_params) == 2


def test_unloaded_reference_is_an_error():
    estimator = Estimator()
    estimator.receive(model.reference_packet(1, 0, [0] * 63))
    with pytest.raises(ModelError):
        estimator.receive(model.window_packet(descriptor(user=1), silent_samples()))


def test_reference_write_behind_a_window_is_an_error():
    estimator = loaded_estimator(user=2)
    window = model.window_packet(descriptor(user=2), silent_samples())
    estimator.receive(window + model.reference_packet(1, 0, [0]))
    with pytest.raises(ModelError):
        estimator.receive(window + model.reference_packet(2, 0, [0]))


def test_drop_behind_a_window_is_an_error():
    estimator = loaded_estimator()
    with pytest.raises(ModelError):
        estimator.receive(model.window_packet(descriptor(), silent_samples()) + [(0x5 << 28, True)])


# =====================================================================
# Result packets
# =====================================================================

def test_estimate_fields_and_masks():
    samples, chips = two_sample_case()
    estimator = Estimator()
    estimator.receive(model.reference_packet(3, 0, model.words_of_chips(chips)))
    words = estimator.receive(model.window_packet(
        descriptor(user=3, tau_base=5, f_step=0x4000, dump=True), samples
    ))

    estimate = words[:5]
    assert [word.last for word in estimate] == [False] * 4 + [True]
    assert estimate[0].data == 0xE5 << 56 | 3 << 46 | 1 << 42 | 10
    assert estimate[1].data == 0x4000 << 48 | 5 << 32 | 10
    assert estimate[2].data == 0x4000 << 48 | 5 << 32
    assert estimate[3].data == model.LANES
    assert [word.mask for word in estimate] == list(model.ESTIMATE_MASKS)
    assert model.ESTIMATE_MASKS[2] == 0xFFFFFFFF << 32


def test_dump_layout():
    samples, chips = two_sample_case()
    estimator = Estimator()
    estimator.receive(model.reference_packet(3, 0, model.words_of_chips(chips)))
    words = estimator.receive(model.window_packet(
        descriptor(user=3, tau_base=5, f_step=0x4000, dump=True), samples
    ))

    dump = words[5:]
    data_words = 2 * model.SURFACE_WORDS_PER_PASS
    assert len(dump) == 1 + data_words
    assert dump[0].data == 0xD5 << 56 | 3 << 46 | 1 << 42
    assert [word.last for word in dump] == [False] * data_words + [True]
    surface = estimator.jobs[0].surface[0]
    assert dump[1].data == surface[1] << 32 | surface[0]
    assert dump[2].data == surface[3] << 32 | surface[2]
    row, column = divmod(model.LANES, 4)
    half = dump[1 + 2 * row + column // 2].data
    assert (half >> (32 * (column % 2))) & 0xFFFFFFFF == surface[model.LANES] == 10


# =====================================================================
# Command line
# =====================================================================

def test_pass_command(tmp_path, capsys):
    samples, chips = two_sample_case()
    window = tmp_path / "window.hex"
    window.write_text("".join(f"{(q & 0xFFF) << 12 | (i & 0xFFF):06x}\n" for i, q in samples))
    reference = tmp_path / "reference.hex"
    reference.write_text("// chips\n" + "".join(f"{c:x}\n" for c in chips))
    common = ["pass", "--window", str(window), "--reference", str(reference), "--f0", "0", "--fs", "0x4000", "--tau0", "5", "--step-code", "0"]

    model.main(common)
    lines = capsys.readouterr().out.split()
    assert len(lines) == model.HYPS
    assert (lines[0], lines[model.LANES]) == ("00000005", "0000000a")

    model.main(common + ["--tile", "0", "--accumulators"])
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 2 * model.LANES
    assert lines[0] == f"{10745:07x} {-1535 & 0xFFFFFFF:07x} 00000005"


# =====================================================================
# Generated cases
# =====================================================================

@pytest.fixture(scope="module")
def written_cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("written")
    gen_cases.main(["--out", str(folder / "cases"), "--fast-out", str(folder / "cases_fast")])
    return folder


@pytest.mark.parametrize("folder", ["cases", "cases_fast"])
def test_committed_cases_are_current(written_cases, folder):
    written_folder = written_cases / folder
    committed_folder = ROOT / "tests" / folder
    written = sorted(path.name for path in written_folder.iterdir())
    committed = sorted(path.name for path in committed_folder.glob("*.hex"))
    assert written == committed
    match, mismatch, errors = filecmp.cmpfiles(written_folder, committed_folder, written, shallow=False)
    assert mismatch == [] and errors == []
