# ============================================================================
# test_model.py
# Unit tests of the reference model
# ============================================================================

import math
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import goshenite_model as model  # noqa: E402
from gen_cases import RANK, RANK2  # noqa: E402

# Seed table of the plan, t = 16 to 63
PLAN_SEEDS = [
    2017, 1958, 1905, 1855, 1809, 1767, 1727, 1690,
    1655, 1622, 1591, 1562, 1535, 1508, 1483, 1460,
    1437, 1415, 1395, 1375, 1356, 1338, 1320, 1303,
    1287, 1272, 1257, 1242, 1228, 1214, 1201, 1189,
    1176, 1164, 1153, 1142, 1131, 1120, 1110, 1100,
    1090, 1080, 1071, 1062, 1053, 1045, 1036, 1028,
]


def random_snapshots(rng):
    parts = rng.integers(-8, 8, size=(model.SNAPSHOTS, model.ELEMENTS, 2))
    return [[(int(parts[s, e, 0]), int(parts[s, e, 1])) for e in range(model.ELEMENTS)]
            for s in range(model.SNAPSHOTS)]


def plane_wave(rng, sine, amplitude=5.0, noise=0.3):
    shape = (model.SNAPSHOTS, model.ELEMENTS)
    steering = np.exp(1j * np.pi * sine * np.arange(model.ELEMENTS))
    phase = np.exp(2j * np.pi * rng.random(model.SNAPSHOTS))
    samples = amplitude * np.outer(phase, steering)
    samples += noise * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    real = np.clip(np.rint(samples.real), -8, 7).astype(int)
    imag = np.clip(np.rint(samples.imag), -8, 7).astype(int)
    snapshots = [[(int(real[s, e]), int(imag[s, e])) for e in range(model.ELEMENTS)]
                 for s in range(model.SNAPSHOTS)]
    return snapshots, steering


def column(U, b):
    return np.array([complex(*U[i][b]) for i in range(model.ELEMENTS)])


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def test_seed_table_matches_plan():
    assert model.SEED_TABLE[16:] == PLAN_SEEDS
    assert model.SEED_TABLE[:16] == [2047] * 16


def test_rne_ties_to_even():
    assert model.rne(5, 1) == 2
    assert model.rne(7, 1) == 4
    assert model.rne(-5, 1) == -2
    assert model.rne(-7, 1) == -4
    assert model.rne(1, 1) == 0
    assert model.rne(-1, 1) == 0
    assert model.rne(10, 2) == 2
    assert model.rne(14, 2) == 4
    assert model.rne(-32760, 4) == -2048
    assert model.rne(123, 0) == 123


def test_rne_against_exact_fractions():
    for s in range(1, 6):
        for x in range(-300, 301):
            exact = Fraction(x, 1 << s)
            below = math.floor(exact)
            difference = exact - below
            if difference > Fraction(1, 2):
                expected = below + 1
            elif difference < Fraction(1, 2):
                expected = below
            else:
                expected = below + (below & 1)
            assert model.rne(x, s) == expected, (x, s)


def test_symmetric_saturation():
    assert model.sat12(-2048) == -2047
    assert model.sat12(2048) == 2047
    assert model.sat12(-100000) == -2047
    assert model.sat12(-2047) == -2047
    assert model.sat12(5) == 5
    assert model.sat16(-32768) == -32767
    assert model.sat16(32768) == 32767
    assert model.sat16(-32767) == -32767


def test_shift_rule():
    assert model.shift_k(0) == 15
    assert model.shift_k(1) == 14
    assert model.shift_k(4095) == 3
    assert model.shift_k(4096) == 2
    assert model.shift_k(8192) == 1
    for D in range(1, 8193):
        k = model.shift_k(D)
        assert D << k <= 32767
        assert k == 15 or D << (k + 1) > 32767


# ----------------------------------------------------------------------------
# Covariance
# ----------------------------------------------------------------------------

def test_covariance_matches_numpy():
    rng = np.random.default_rng(11)
    for _ in range(4):
        snapshots = random_snapshots(rng)
        X = np.array([[complex(*x) for x in snapshot] for snapshot in snapshots])
        reference = X.T @ X.conj()
        R136 = model.covariance(snapshots)
        for e, (i, j) in enumerate(model.ENTRY_PAIRS):
            assert R136[e] == (int(reference[i, j].real), int(reference[i, j].imag))
        assert model.max_diagonal(R136) == int(max(np.diag(reference).real))


def test_covariance_extremes():
    snapshots = [[(-8, -8)] * model.ELEMENTS for _ in range(model.SNAPSHOTS)]
    R136 = model.covariance(snapshots)
    assert all(value == (8192, 0) for value in R136)
    assert model.shift_k(model.max_diagonal(R136)) == 1


# ----------------------------------------------------------------------------
# Normalization unit
# ----------------------------------------------------------------------------

def rsqrt_error(n):
    y, e = model.rsqrt(n)
    return abs(y * 2.0 ** (e - 22) * math.sqrt(n) - 1.0)


def test_rsqrt_sampled_accuracy():
    rng = np.random.default_rng(12)
    samples = list(rng.integers(1, 1 << 24, size=20000))
    samples += [1, 2, 3, 15, 16, 17, (1 << 22) - 1, 1 << 22, (1 << 24) - 1]
    samples += [1 << b for b in range(24)]
    worst = max(rsqrt_error(int(n)) for n in samples)
    assert worst < 0.002, worst


def test_rsqrt_every_mantissa():
    # y depends on m >> 12 only, so both ends of every such interval cover
    # every input.
    worst = 0.0
    for mt in range(1 << 10, 1 << 12):
        for m in (mt << 12, (mt << 12) | 0xFFF):
            worst = max(worst, rsqrt_error(m))
    assert worst < 0.002, worst


def test_rsqrt_zero_and_ranges():
    assert model.rsqrt(0) == (2047, 11)
    for n in (1, 16, 1000, 1 << 22, (1 << 24) - 1):
        steps = model.rsqrt_steps(n)
        assert 1 << 22 <= steps["m"] < 1 << 24
        assert 0 <= steps["e"] <= 11
        assert 0 < steps["c"] < 1 << 12


# ----------------------------------------------------------------------------
# Tracker step
# ----------------------------------------------------------------------------

def test_saturated_cross_term():
    element0 = [(-8, 7)] * 36 + [(1, 0)] * 27 + [(0, 0)]
    snapshots = [[x, (-x[1], x[0])] + [(0, 0)] * 14 for x in element0]
    R136 = model.covariance(snapshots)
    assert R136[model.entry_index(0, 1)] == (0, -4095)
    step = model.tracker_step(R136, model.default_subspace())
    assert step.k == 3
    assert step.trace["R12"][0][1] == (0, -2047)
    assert step.trace["R12"][1][0] == (0, 2047)
    assert step.trace["R12"][0][0] == (2047, 0)


def test_plane_wave_gives_orthonormal_subspace():
    rng = np.random.default_rng(13)
    U = model.default_subspace()
    for sine in (0.37, -0.61):
        snapshots, steering = plane_wave(rng, sine)
        step = model.tracker_step(model.covariance(snapshots), U)
        assert not step.floor
        q1 = column(step.u_new, 0)
        q2 = column(step.u_new, 1)
        assert abs(np.linalg.norm(q1) / 2048 - 1) < 0.005
        assert abs(np.linalg.norm(q2) / 2048 - 1) < 0.005
        assert abs(np.vdot(q1, q2)) / 2048 ** 2 < 0.005
        alignment = abs(np.vdot(steering, q1)) / (np.linalg.norm(steering) * np.linalg.norm(q1))
        assert alignment > 0.99

        # The next burst of the same scene is projected off the interferer.
        snapshots, _ = plane_wave(rng, sine)
        R136 = model.covariance(snapshots)
        following = model.tracker_step(R136, step.u_new)
        projected = sum(following.out[model.entry_index(i, i)][0]
                        for i in range(model.ELEMENTS)) / 2.0 ** following.k
        total = sum(R136[model.entry_index(i, i)][0] for i in range(model.ELEMENTS))
        assert projected < 0.05 * total


def test_rank1_substitution():
    rng = np.random.default_rng(14)
    stream = rng.choice([-8, 7], size=(model.SNAPSHOTS, 2))
    snapshots = [[(int(v[0]), int(v[1]))] * model.ELEMENTS for v in stream]
    step = model.tracker_step(model.covariance(snapshots), model.default_subspace())
    trace = step.trace
    assert not step.floor
    assert trace["m"] == 0
    assert [attempt["usable"] for attempt in trace["attempts"]] == [False, True]
    assert trace["attempts"][1]["n_v"] >= 200000
    q1 = column(step.u_new, 0)
    q2 = column(step.u_new, 1)
    assert np.allclose(np.abs(q1), 512, atol=2)
    assert abs(np.vdot(q1, q2)) / 2048 ** 2 < 0.005
    assert abs(np.linalg.norm(q2) / 2048 - 1) < 0.005


def test_floor_keeps_subspace():
    zero = [[(0, 0)] * model.ELEMENTS for _ in range(model.SNAPSHOTS)]
    step = model.tracker_step(model.covariance(zero), model.default_subspace())
    assert step.floor and step.u_new is None
    assert step.k == 15
    assert all(value == (0, 0) for value in step.out)

    rng = np.random.default_rng(15)
    snapshots = random_snapshots(rng)
    for x in snapshots:
        x[0] = (0, 0)
        x[1] = (0, 0)
    step = model.tracker_step(model.covariance(snapshots), model.default_subspace())
    assert step.floor
    assert step.trace["n"] == [0, 0]


def test_rank_one_tracker():
    rng = np.random.default_rng(16)
    snapshots, steering = plane_wave(rng, 0.2)
    step = model.tracker_step(model.covariance(snapshots), model.default_subspace(1), rank=1)
    assert len(step.u_new[0]) == 1
    assert not step.trace["attempts"]
    q1 = column(step.u_new, 0)
    assert abs(np.linalg.norm(q1) / 2048 - 1) < 0.005
    alignment = abs(np.vdot(steering, q1)) / (np.linalg.norm(steering) * np.linalg.norm(q1))
    assert alignment > 0.99


def test_rank_one_floor():
    assert model.default_subspace(1) == [[(2047, 0)]] + [[(0, 0)]] * 15
    rng = np.random.default_rng(18)
    snapshots = random_snapshots(rng)
    for x in snapshots:
        x[0] = (0, 0)
    R136 = model.covariance(snapshots)
    step = model.tracker_step(R136, model.default_subspace(1), rank=1)
    assert step.floor and step.u_new is None
    assert step.trace["n"] == [0]
    assert step.out == [model.cshl(v, step.k) for v in R136]


# ----------------------------------------------------------------------------
# Packing and the block
# ----------------------------------------------------------------------------

def test_beat_packing():
    elements = [(-8, 7), (7, -8), (0, -1), (-1, 0), (3, 4), (-5, -6), (1, 1), (0, 0)]
    word = model.pack_beat(elements)
    assert word & 0xFF == 0x78
    assert (word >> 8) & 0xFF == 0x87
    assert model.unpack_beat(word) == elements
    beats = model.output_beats([(e, -e) for e in range(model.ENTRIES)], 5, 3)
    assert len(beats) == 68
    assert beats[0] == (0, 0x53, (model.pack_entry((1, -1)) << 32) | model.pack_entry((0, 0)))
    assert beats[67][0] == 1
    assert model.unpack_entry(model.pack_entry((-32767, 12345))) == (-32767, 12345)
    assert model.window_address(15, 15, 1) == 0xFFC


def feed(block, snapshots, channel, tlast_at=127, beats=None):
    words = model.snapshot_beats(snapshots)[:beats]
    for b, word in enumerate(words):
        block.beat(word, channel, int(b == tlast_at))


@pytest.mark.parametrize("rank", [1, 2])
def test_block_framing_and_registers(rank):
    rng = np.random.default_rng(17)
    block = model.Block(rank)
    assert block.host_read(model.ADDR_ID) == 0x52464E00 | rank
    assert block.host_read(model.ADDR_ENABLE) == 0xFFFF
    block.poll(model.ADDR_STATUS, 1, 0)

    # Early tlast, then a good burst of the same channel
    feed(block, random_snapshots(rng), 1, tlast_at=5, beats=6)
    assert block.drops == 1 and not block.outputs
    feed(block, random_snapshots(rng), 1)
    assert len(block.outputs) == 68

    # Disabled channel
    block.host_write(model.ADDR_ENABLE, 0xFFFF & ~(1 << 4))
    feed(block, random_snapshots(rng), 4)
    assert len(block.outputs) == 68

    # Status reads wait for the step to settle.
    with pytest.raises(model.AmbiguousAccess):
        block.host_read(model.ADDR_BUSY)
    block.wait_bursts(1)
    block.poll(model.ADDR_BUSY, 0xFFFF, 0)
    assert block.host_read(model.ADDR_BUSY) == 0
    assert block.host_read(model.ADDR_DROPS) == 1
    block.host_write(model.ADDR_DROPS, 0)
    assert block.host_read(model.ADDR_DROPS) == 0

    # Subspace window, second column at RANK 2 only
    address = model.window_address(9, 3, 0)
    block.host_write(address, 0xAB_800_7FF)
    assert block.host_read(address) == 0x8007FF
    assert block.subspace[9][3][0] == (2047, -2048)
    address = model.window_address(9, 3, 1)
    block.host_write(address, 0x123456)
    assert block.host_read(address) == (0x123456 if rank == 2 else 0)
    assert block.host_read(model.window_address(9, 3, 0)) == 0x8007FF


def test_generated_cases_are_current():
    generator = Path(__file__).resolve().parent / "gen_cases.py"
    result = subprocess.run([sys.executable, str(generator), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


R2_CASES = ["workload", "single", "backtoback", "dr_edges", "malformed", "host", "track", "rules"]


@pytest.mark.parametrize("name, rank", [("workload", RANK), ("single", RANK),
                                        ("backtoback", RANK), ("dr_edges", RANK),
                                        ("malformed", RANK), ("host", RANK),
                                        ("rank2_track", RANK2), ("rank2_rules", RANK2)]
                         + [("goshenite_r2/" + name, RANK2) for name in R2_CASES])
def test_case_files_replay(name, rank):
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / name
    stim = (folder / "stim.hex").read_text().splitlines()
    expected = (folder / "expect.hex").read_text().splitlines()
    assert stim[0].startswith("// generated") and expected[0].startswith("// generated")
    assert all(len(line) == 24 for line in stim[1:])
    assert all(len(line) == 20 for line in expected[1:])
    assert int(stim[-1], 16) == 0
    assert model.Block(rank).replay(stim) == expected[1:]
