import functools
import sys

import numpy as np

import aod_model as model
import scenario
from scenario import Ray

@functools.cache
def tables():
    return scenario.calibration_table(), scenario.steering_table()


def integer_ndp(config, h):
    """Bins of small integer channels h[r][g][m] under a +1/-1 cover."""
    bins = []
    for n, g in config.sequence():
        rx = []
        for r in range(2):
            yi = sum(model.p_sign(config.symbols, m, n) * h[r][g][m][0] for m in range(config.antennas))
            yq = sum(model.p_sign(config.symbols, m, n) * h[r][g][m][1] for m in range(config.antennas))
            rx.append((yi, yq))
        bins.append(model.Bin.pack(n, model.tone(g), *rx))
    return bins


def random_channels(rng, groups, limit):
    return [[[(int(rng.randint(-limit, limit + 1)), int(rng.randint(-limit, limit + 1))) for _ in range(8)]
             for _ in range(groups)] for _ in range(2)]


# NUMBER FORMATS

def test_mag_and_bitlen():
    assert [model.mag(v) for v in (-4, -3, -1, 0, 1, 3)] == [3, 2, 0, 0, 1, 3]
    for b in range(1, 15):
        assert model.mag(-(1 << b)) < 1 << b <= model.mag(1 << b)


def test_bin_and_result_words():
    item = model.Bin.pack(5, -488, (-2048, 2047), (1, -1), wait=1)
    again = model.Bin.from_word(item.word)
    assert again == item
    assert again.sample(0) == (-2048, 2047) and again.sample(1) == (1, -1)
    result = model.Result(0x7FD6, 15 << 10, 0xABCD, 50, 0x03)
    assert model.Result.from_word(result.word).fields() == result.fields()


# SEPARATION

def test_separation_recovers_channels():
    rng = np.random.RandomState(5)
    for antennas, symbols in ((1, 1), (1, 2), (2, 2), (3, 4), (4, 4), (5, 8), (8, 8)):
        config = model.Config(antennas, symbols, 3, 0)
        h = random_channels(rng, 3, 200)
        store = model.separate(config, integer_ndp(config, h))
        for r in range(2):
            for g in range(3):
                for m in range(8):
                    want = (symbols * h[r][g][m][0], symbols * h[r][g][m][1]) if m < antennas else (0, 0)
                    assert store[r][g][m] == want, (antennas, symbols, r, g, m)


def test_six_symbol_rotation_table():
    expected = {0: (2048, 0), 1: (1024, 1776), 2: (-1024, 1776),
                3: (-2048, 0), 4: (-1024, -1776), 5: (1024, -1776)}
    for q, value in expected.items():
        assert model.rotate(2048, 0, q) == value
    assert model.t(2048) == 3552
    assert model.rotate(0, 2048, 1) == (-1776, 1024)


def test_six_symbol_separation_is_close():
    rng = np.random.RandomState(6)
    p = scenario.mapping_matrix(6)
    for antennas in (5, 6):
        config = model.Config(antennas, 6, 4, 0)
        h = rng.randint(-150, 151, (2, 4, antennas)) + 1j * rng.randint(-150, 151, (2, 4, antennas))
        bins = []
        for n, g in config.sequence():
            y = [h[r, g] @ p[:antennas, n] for r in range(2)]
            bins.append(model.Bin.pack(n, model.tone(g), *[(int(round(v.real)), int(round(v.imag))) for v in y]))
        store = model.separate(config, bins)
        for r in range(2):
            for g in range(4):
                for m in range(antennas):
                    got = complex(*store[r][g][m])
                    assert abs(got - 6 * h[r, g, m]) <= 0.002 * abs(6 * h[r, g, m]) + 8


def test_block_exponent_bounds_store():
    config = model.Config(8, 8, 4, 0)
    h = random_channels(np.random.RandomState(7), 4, 255)
    store = model.separate(config, integer_ndp(config, h))
    exponent = model.block_exponent(config, store)
    values = [v for bank in store for row in bank[:4] for pair in row for v in pair]
    assert all(-(1 << exponent) <= v < 1 << exponent for v in values)
    assert any(not -(1 << exponent - 1) <= v < 1 << exponent - 1 for v in values)


# REFINEMENT

def test_parabola_offsets():
    assert model.parabola(10, 20, 10) == (0, True)
    assert model.parabola(20, 20, 10) == (-512, True)
    assert model.parabola(10, 20, 20) == (512, True)
    assert model.parabola(0, 30, 10) == (102, True)
    assert model.parabola(0, 30, 20) == (256, True)
    assert model.parabola(10, 30, 0) == (-102, True)
    assert model.parabola(20, 30, 0) == (-256, True)
    assert model.parabola(7, 7, 7) == (0, False)


# WHOLE ESTIMATOR

def test_zero_ndp_gives_no_peak_at_point_zero():
    config = model.Config(8, 8, 16, 0)
    bins = [model.Bin.pack(n, model.tone(g), (0, 0), (0, 0)) for n, g in config.sequence()]
    (result,) = model.run(config, *tables(), bins)
    assert result.fields() == (0, 0, 0, 0, 1)
    assert result.trace["peak"] == 0


def test_plane_wave_on_grid_point_is_the_peak():
    config = model.Config(8, 8, 16, 0)
    for az, el in ((13, 8), (31, 0), (0, 15), (5, 3), (20, 1), (27, 12)):
        point = 32 * el + az
        bins, _ = scenario.plane_wave_ndp(config, [Ray(*scenario.grid_angles(point))], np.random.RandomState(point))
        (result,) = model.run(config, *tables(), bins)
        assert result.trace["peak"] == point
        assert abs(result.az - (az << 10)) % (1 << 15) < 64 or abs(result.az - (az << 10)) % (1 << 15) > 32704
        assert result.flags == 0


def test_tone_major_order_gives_the_same_result():
    rays = [Ray(77.0, 33.0, 1.0, 50e-9), Ray(200.0, 10.0, 0.3, 120e-9)]
    results = []
    for order in (0, 1):
        config = model.Config(8, 8, 16, order)
        bins, _ = scenario.plane_wave_ndp(config, rays, np.random.RandomState(9), snr_db=25.0)
        results.append(model.run(config, *tables(), bins)[0].word)
    assert results[0] == results[1]


def test_sequence_check_counts_drops():
    config = model.Config(2, 2, 8, 0)
    rng = np.random.RandomState(10)

    def whole():
        return integer_ndp(config, random_channels(rng, 8, 100))

    first, second, third = whole(), whole(), whole()
    stray = model.Bin.pack(1, model.tone(3), (0, 0), (0, 0))
    stream = [stray] + first[:5] + first[6:] + second + third[:3] + third
    results = model.run(config, *tables(), stream)
    assert [r.flags >> 1 for r in results] == [1, 1]
    assert [r.last_bin for r in results] == [len(stream) - len(third) - 4, len(stream) - 1]
    assert model.run(config, *tables(), second, enable=False) == []


def test_start_bin_in_the_take_cycle():
    config = model.Config(2, 2, 8, 0)
    rng = np.random.RandomState(12)
    ndps = [integer_ndp(config, random_channels(rng, 8, 100)) for _ in range(3)]
    alone = [model.run(config, *tables(), bins)[0].word for bins in ndps]
    stream = [item for bins in ndps for item in bins]
    one_drop = 1 << 57

    def words(cycle, release, at=len(ndps[0])):
        results = model.run(config, *tables(), stream, takes=[model.Take(at, cycle)], release=release)
        return [result.word for result in results]

    assert words(0, "1.1") == alone
    assert words(0, "1.0") == [alone[0], alone[2] + one_drop]
    for release in model.RELEASES:
        assert words(-1, release) == [alone[0], alone[2] + one_drop]
        assert words(1, release) == alone

    # a start bin before the result is offered counts toward that result
    assert words(1, "1.1", at=len(ndps[0]) + 1) == [alone[0] + one_drop, alone[2]]


def test_one_bin_ndp_in_the_take_cycle():
    config = model.Config(1, 1, 1, 1)
    rng = np.random.RandomState(13)
    stream = []
    for _ in range(3):
        rx0, rx1 = rng.randint(-500, 500, (2, 2)).tolist()
        stream.append(model.Bin.pack(0, model.tone(0), rx0, rx1))
    alone = [model.run(config, *tables(), [item])[0].word for item in stream]
    takes = [model.Take(1, 0), model.Take(2, 0)]
    assert [r.word for r in model.run(config, *tables(), stream, takes=takes, release="1.1")] == alone
    assert [r.word for r in model.run(config, *tables(), stream, takes=takes, release="1.0")] == \
        [alone[0], alone[2] + (1 << 57)]


def test_drop_total_clear():
    drop, clear, both, reset = model.Cycle(True), model.Cycle(clear=True), model.Cycle(True, True), model.Cycle(reset=True)
    quiet = model.Cycle()
    assert model.drop_total([drop] * 3 + [quiet, clear]) == 0
    assert model.drop_total([drop] * 3 + [both]) == 1
    assert model.drop_total([drop, both, drop]) == 2
    assert model.drop_total([drop] * 300) == 255
    assert model.drop_total([drop] * 300 + [clear]) == 0
    assert model.drop_total([drop] * 300 + [both]) == 1
    assert model.drop_total([drop] * 3 + [model.Cycle(True, True, True)]) == 0

    # before release 1.3 bit 1 is ignored
    for release in ("1.0", "1.1"):
        assert model.drop_total([drop] * 3 + [both], release) == 4
        assert model.drop_total([drop] * 300 + [clear], release) == 255
        assert model.drop_total([drop, reset, drop], release) == 1


def test_power_of_doubled_input():
    config = model.Config(8, 8, 16, 0)
    bins, _ = scenario.plane_wave_ndp(config, [Ray(100.0, 40.0)], np.random.RandomState(11), snr_db=30.0)
    doubled = [model.Bin.pack(b.sym, b.tone, *[tuple(2 * v for v in b.sample(r)) for r in range(2)]) for b in bins]
    low, high = model.run(config, *tables(), bins + doubled)
    assert (high.az, high.el, high.pwr_man) == (low.az, low.el, low.pwr_man)
    assert high.pwr_exp == low.pwr_exp + 2


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
