import math
import pathlib
import random
import sys
import tempfile

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import echo
import generate
import vfb_model as model

# phases are in turns
PHASE_TOLERANCE = 0.003
LATERAL_TOLERANCE = 0.05
ARCTANGENT_BOUND = 4
ARCTANGENT_BOUND_SMALL = 12

LATERAL_STEP = 1.0
AXIAL_STEP = 0.1
CENTRED = (16, 60.0)
OFF_CENTRE = (4, 90.0)


def ensemble_phases(column, depth, dx, dz):
    settings = generate.top(1, round(depth * 64), 80, 4, skip=8)
    beamformer = model.Beamformer(settings, generate.partitions())
    acquisition = generate.acquisition(0.0, settings.skip)

    position = model.pixel(settings, column)
    step = np.array([dx, dz]) * generate.UNIT
    start = np.array([position.x / 64, position.z / 64]) * generate.UNIT - 1.5 * step
    phantom = echo.Phantom(start[None, :], step[None, :] * generate.PRF, np.array([4000.0]))

    results = []
    for in_phase, quadrature in echo.emissions(acquisition, phantom, 4, generate.PRF, seed=1):
        samples = [list(zip(i_row, q_row)) for i_row, q_row in zip(in_phase.tolist(), quadrature.tolist())]
        results = beamformer.emit(samples)
    assert beamformer.saturated == 0

    fields = model.result_fields(results[column])
    assert fields["pixel"] == column

    # expected phases of a point scatterer seen by apertures centred at dx = +p and -p
    z = position.z / 64
    p = generate.PEAK_OFFSET / 64
    reach = math.hypot(z, p)
    expected_axial = -0.5 * dz * (1 + z / reach)
    expected_lateral = 0.5 * dx * p / reach
    return fields["axial"] / 65536, fields["lateral"] / 65536, expected_axial, expected_lateral


def check_motion(dx, dz):
    for column, depth in (CENTRED, OFF_CENTRE):
        axial, lateral, expected_axial, expected_lateral = ensemble_phases(column, depth, dx, dz)
        where = f"column {column}, depth {depth} u"
        assert abs(axial - expected_axial) < PHASE_TOLERANCE, (where, axial, expected_axial)
        if dx:
            assert math.copysign(1, lateral) == math.copysign(1, dx), (where, lateral)
            assert abs(lateral / expected_lateral - 1) < LATERAL_TOLERANCE, (where, lateral, expected_lateral)
        else:
            assert abs(lateral) < PHASE_TOLERANCE, (where, lateral)


def test_lateral_motion():
    check_motion(LATERAL_STEP, 0.0)


def test_axial_motion():
    check_motion(0.0, AXIAL_STEP)


def test_oblique_motion():
    check_motion(LATERAL_STEP, AXIAL_STEP)
    check_motion(-0.6 * LATERAL_STEP, -1.5 * AXIAL_STEP)


def test_isqrt():
    rng = random.Random(3)
    values = [0, 1, 2, 3, 4, (1 << 34) - 1, 32768 * 32768 + 65535 * 65535]
    values += [k * k + offset for k in (1, 255, 4096, 131071) for offset in (-1, 0, 1)]
    values += [rng.randrange(1 << 34) for _ in range(2000)]
    for value in values:
        root = model.isqrt(value)
        assert root * root <= value < (root + 1) * (root + 1)
        assert root < 1 << 17


def test_coefficient_quarter_wave():
    quarter = [round(32767 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]
    for phase in range(1024):
        j = phase & 255
        sine, cosine = [
            (quarter[j], quarter[256 - j]),
            (quarter[256 - j], -quarter[j]),
            (-quarter[j], -quarter[256 - j]),
            (-quarter[256 - j], quarter[j]),
        ][phase >> 8]
        assert (model.SINE[phase], model.COSINE[phase]) == (sine, cosine), phase
    assert model.COSINE[0] == 32767 and model.SINE[256] == 32767 and model.COSINE[512] == -32767


def test_arctangent_accuracy():
    rng = random.Random(7)
    for low, high, bound in ((16, 47, ARCTANGENT_BOUND), (12, 16, ARCTANGENT_BOUND_SMALL)):
        for _ in range(5000):
            magnitude = 2 ** rng.uniform(low, high)
            angle = rng.uniform(-math.pi, math.pi)
            re = round(magnitude * math.cos(angle))
            im = round(magnitude * math.sin(angle))
            theta, _ = model.arctangent(re, im)
            reference = math.atan2(im, re) / (2 * math.pi) * 65536
            error = (theta - reference + 32768) % 65536 - 32768
            assert abs(error) <= bound, (re, im, theta, reference)

    assert model.arctangent(-(1 << 47), 0) == (-32768, 47)
    assert model.arctangent(0, (1 << 47) - 1) == (16384, 47)


def test_combined_coefficient_ranges():
    # the rtl keeps coefficients to 18 bits and terms to 20 bits with no limit
    samples = [(i, q) for i in (-32768, 32767) for q in (-32768, 32767)]
    rng = random.Random(5)
    for phase in range(model.PHASE_STEPS):
        cosine, sine = model.COSINE[phase], model.SINE[phase]
        for weight in (8190, 4095, 1, 0, -1, -4095):
            coefficient = model.combine(weight, cosine, sine)
            assert all(-(1 << 17) <= value < 1 << 17 for value in coefficient), (phase, weight)
            for in_phase, quadrature in samples + [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))]:
                terms = model.weigh(in_phase, quadrature, coefficient)
                assert all(-(1 << 19) <= value < 1 << 19 for value in terms), (phase, weight, in_phase, quadrature)
                exact_i = (in_phase * cosine - quadrature * sine) * weight / 2**25
                exact_q = (in_phase * sine + quadrature * cosine) * weight / 2**25
                assert abs(terms[0] - exact_i) <= 2.5 and abs(terms[1] - exact_q) <= 2.5


def test_window_edges():
    partition = model.Partition(apod_table=[4095] * model.APOD_ENTRIES)
    for tau, sample in ((-33, None), (-32, 0), (16351, 255), (16352, None)):
        tap = model.channel_tap(partition, 0, model.Pixel(0, 0, 0, tau))
        assert (tap.sample if tap else None) == sample, tau


def test_apodization_profiles():
    partition = model.Partition(
        channel_x=[896, -896] + [0] * 6,
        peak_offset=896,
        apod_shift=4,
        apod_table=generate.HALF_WINDOW,
    )
    position = model.Pixel(0, 0, 64 * 60, 0)
    right = model.channel_tap(partition, 0, position)
    left = model.channel_tap(partition, 1, position)
    assert (right.even, right.odd) == (4095, 4095)
    assert (left.even, left.odd) == (4095, -4095)


def test_lines_and_sums_limits():
    assert model.saturate(40000, 16) == 32767 and model.saturate(-40000, 16) == -32768
    assert model.correlate((1 << 47) - 1, 0, (1, 0), (1, 0)) == (-(1 << 47), 0)
    assert model.correlate(0, 0, (3, 4), (1, 2)) == (11, -2)


def test_result_word_fields():
    word = model.result_word(2047, (1 << 40, 1 << 38, 1 << 40, -(1 << 38)), True)
    fields = model.result_fields(word)
    assert fields["pixel"] == 2047 and fields["dropped"] == 1
    assert fields["magnitude"] == 10
    assert fields["lateral"] > 0 and abs(fields["axial"]) <= 1


def test_misr_faults():
    top = model.top_signature()
    partition = model.partition_signature()
    assert model.top_signature(dead_rows=[(3, 100)]) != top
    assert model.top_signature(dead_macros=[7]) != top
    assert model.partition_signature(dead_rows=[(1, 7)]) != partition
    assert model.partition_signature(dead_macros=[0]) != partition


def test_committed_cases_are_current():
    committed = ROOT / "tests" / "cases"
    with tempfile.TemporaryDirectory() as folder:
        fresh = pathlib.Path(folder)
        generate.generate(fresh)
        names = sorted(path.relative_to(fresh) for path in fresh.rglob("*.hex"))
        assert names == sorted(path.relative_to(committed) for path in committed.rglob("*.hex"))
        for name in names:
            assert (fresh / name).read_bytes() == (committed / name).read_bytes(), name


def test_cases_reach_both_peaks_in_every_partition():
    # every bit of both window indexes takes both values in each partition's own logic
    half = generate.half()
    motion = generate.motion()
    for s in range(model.PARTITIONS):
        seen = {"upper": set(), "lower": set()}
        for settings, partitions in half.configurations + motion.configurations:
            partition = partitions[s]
            for index in range(settings.pixels):
                position = model.pixel(settings, index)
                for x in partition.channel_x:
                    dx, tau = model.channel_delay(x, position)
                    if not 0 <= (tau + 32) >> 6 < model.SAMPLES:
                        continue
                    for side, distance in (("upper", dx - partition.peak_offset), ("lower", dx + partition.peak_offset)):
                        scaled = abs(distance) >> partition.apod_shift
                        if scaled < model.APOD_ENTRIES:
                            seen[side].add(scaled)
        for side, indices in seen.items():
            for bit in range(5):
                assert {(index >> bit) & 1 for index in indices} == {0, 1}, (s, side, bit, sorted(indices))


def channel_samples(settings, partition):
    for index in range(settings.pixels):
        position = model.pixel(settings, index)
        for x in partition.channel_x:
            _, tau = model.channel_delay(x, position)
            yield position, tau, (tau + 32) >> 6


def test_cases_reach_window_edges_depth_and_coefficients():
    half = generate.half()
    motion = generate.motion()
    assert half.settings.ensemble % 2 == 1

    # per partition, since each holds its own delay and coefficient logic
    for s in range(model.PARTITIONS):
        samples = [sample for _, _, sample in channel_samples(half.settings, half.partitions[s])]
        assert min(samples) < 0 and max(samples) >= model.SAMPLES, s

        assert any(
            position.z >= 128 * 64 and 0 <= sample < model.SAMPLES
            for position, _, sample in channel_samples(motion.settings, motion.partitions[s])
        ), s

        # quarter-wave table entries reached by in-window channels
        indices = set()
        for settings, partitions in half.configurations + motion.configurations:
            demod = partitions[s].demod
            for _, tau, sample in channel_samples(settings, partitions[s]):
                if 0 <= sample < model.SAMPLES:
                    indices.add(((tau * demod) >> 12) % model.PHASE_STEPS & 255)
        assert len(indices) >= 248, (s, sorted(set(range(256)) - indices))
