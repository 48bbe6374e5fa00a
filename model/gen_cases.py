import argparse
import sys
from pathlib import Path

import numpy as np

import aod_model as model
import scenario
from scenario import Ray

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUT = ROOT / "tests" / "cases"
LANES = 4                                      # beamscan lanes of the RTL, point p on lane p % LANES


def table_files(tables, folder=""):
    return {
        f"{folder}cal.hex": "".join(f"{word:048x}\n" for word in tables[0]),
        f"{folder}stv.hex": "".join(f"{word:032x}\n" for word in tables[1]),
    }


class Case:
    def __init__(self, name, config, ndps, tables=None, takes=()):
        self.name = name
        self.config = config
        self.bins = [item for ndp in ndps for item in ndp]
        self.tables = tables                   # own tables, written beside the case
        self.takes = list(takes)               # results taken next to a bin, written as takes.hex
        self.results = []

    def solve(self, tables):
        self.results = model.run(self.config, *(self.tables or tables), self.bins, takes=self.takes)
        marks = {result.last_bin for result in self.results}
        self.bins = [item._replace(wait=int(index in marks)) for index, item in enumerate(self.bins)]
        return self

    def files(self):
        config = [self.config.config_word, self.config.groups_word, len(self.bins), len(self.results)]
        files = {
            "config.hex": "".join(f"{value:04x}\n" for value in config),
            "bins.hex": "".join(f"{item.word:016x}\n" for item in self.bins),
            "expect.hex": "".join(f"{result.word:016x}\n" for result in self.results),
        }
        if self.takes:
            files["takes.hex"] = "".join(f"{(take.cycle + 1) << 16 | take.bin:05x}\n" for take in self.takes)
        if self.tables:
            files.update(table_files(self.tables))
        return files


def ndp(config, rays, seed, snr_db=30.0, level=scenario.INPUT_LEVEL):
    bins, _ = scenario.plane_wave_ndp(config, rays, np.random.RandomState(seed), snr_db, level)
    return bins


def echoes(seed, count=3, strongest=0.3):
    rng = np.random.RandomState(seed)
    return [Ray(rng.uniform(0, 360), rng.uniform(0, 75), strongest * 0.7 ** i, rng.uniform(30e-9, 300e-9))
            for i in range(count)]


def require(condition, case, text):
    if not condition:
        raise RuntimeError(f"{case.name}: {text}")


def or_length(result):
    """bitlen of the normalization's OR over the entries of R."""
    flags = 0
    for e, (re, im) in enumerate(result.trace["r"]):
        flags |= model.mag(re) | (model.mag(im) if e >= model.CHANNELS else 0)
    return flags.bit_length()


def peak_power(result):
    return result.trace["power"][result.trace["peak"]]


def shifted_peak(result, stv, extra=0):
    """Peak, offsets and power of a result, with R shifted by extra bits more."""
    shift = result.trace["r_shift"] + extra
    power = model.beamscan([(re >> shift, im >> shift) for re, im in result.trace["r"]], stv)
    peak, _, offset_az, offset_el, _ = model.refine(power)
    centre = power[peak]
    scale = max(0, centre.bit_length() - 16)
    return peak, offset_az, offset_el, centre >> scale, scale + shift


# CASES

def workload(tables):
    config = model.Config(8, 8, 245, 0)
    rays = [Ray(203.4, 31.7, 1.0, 25e-9)] + echoes(11)
    return Case("workload", config, [ndp(config, rays, 12, snr_db=25.0)]).solve(tables)


def antennas(tables):
    plan = [("ants1", 1, 1, 40.0, 20.0), ("ants2", 2, 2, 100.0, 35.0), ("ants4", 4, 4, 160.0, 50.0),
            ("ants5", 5, 6, 215.0, 25.0), ("ants6", 6, 6, 280.0, 45.0), ("ants8", 8, 8, 330.0, 60.0)]
    cases = []
    for number, (name, a, s, az, el) in enumerate(plan):
        config = model.Config(a, s, 16, 0)
        rays = [Ray(az, el, 1.0, 20e-9)] + echoes(100 + number, count=1, strongest=0.2)
        cases.append(Case(name, config, [ndp(config, rays, 200 + number)]).solve(tables))
    return cases


def tonemajor(tables):
    config = model.Config(8, 8, 16, 1)
    rays = [Ray(57.0, 12.0, 1.0, 40e-9)] + echoes(21, count=2)
    return Case("tonemajor", config, [ndp(config, rays, 22)]).solve(tables)


def errors(tables):
    config = model.Config(4, 4, 16, 0)
    whole = [ndp(config, [Ray(az, el)], 300 + number) for number, (az, el) in
             enumerate([(75.0, 30.0), (190.0, 55.0), (305.0, 15.0)])]
    broken = [ndp(config, [Ray(az, 40.0)], 310 + number) for number, az in enumerate([10.0, 120.0, 250.0])]
    missing = broken[0][:37] + broken[0][38:]
    repeated = broken[1][:21] + broken[1][20:]
    cut = broken[2][:45]
    case = Case("errors", config, [missing, whole[0], repeated, whole[1], cut, whole[2]]).solve(tables)
    require([r.flags >> 1 for r in case.results] == [1, 1, 1], case, "each result must carry one drop")
    return case


def zero(tables):
    config = model.Config(8, 8, 16, 0)
    rx = (0, 0)
    bins = [model.Bin.pack(n, model.tone(g), rx, rx) for n, g in config.sequence()]
    case = Case("zero", config, [bins]).solve(tables)
    require(case.results[0].fields() == (0, 0, 0, 0, 1), case, "no-peak result at point 0 expected")
    return case


def edges(tables):
    config = model.Config(8, 8, 16, 0)
    rays = [[Ray(350.0, 40.0, 1.0, 10e-9)], [Ray(359.5, 0.0, 1.0, 10e-9)], [Ray(123.0, 80.0, 1.0, 10e-9)]]
    ndps = [ndp(config, ray, 400 + number, snr_db=40.0) for number, ray in enumerate(rays)]
    case = Case("edges", config, ndps).solve(tables)
    peaks = [result.trace["peak"] for result in case.results]
    require(peaks[0] % 32 == 31, case, "first peak must be at az 31")
    require(peaks[1] // 32 == 0 and case.results[1].az > 31 << 10, case, "second peak must be at el 0, az 0-")
    require(peaks[2] // 32 == 15, case, "third peak must be at el 15")
    return case


def pair6db(tables):
    config = model.Config(8, 8, 16, 0)
    rays = [Ray(142.0, 22.0, 1.0, 30e-9)] + echoes(51, count=2)
    first = ndp(config, rays, 52)
    second = []
    for item in first:
        rx0, rx1 = item.sample(0), item.sample(1)
        double = [tuple(max(-2048, min(2047, 2 * v)) for v in rx) for rx in (rx0, rx1)]
        second.append(model.Bin.pack(item.sym, item.tone, *double))
    case = Case("pair6db", config, [first, second]).solve(tables)
    low, high = case.results
    require(high.pwr_exp == low.pwr_exp + 2 and high.pwr_man == low.pwr_man, case, "power must rise by four")
    return case


def onebin(tables):
    config = model.Config(1, 1, 1, 1)
    ndps = [ndp(config, [Ray(az, 20.0, 1.0, 10e-9)], 500 + number) for number, az in enumerate([15.0, 160.0, 290.0])]
    return Case("onebin", config, ndps).solve(tables)


def onesym(tables):
    config = model.Config(1, 1, 24, 1)
    rays = [Ray(250.0, 35.0, 1.0, 30e-9)] + echoes(511, count=2)
    return Case("onesym", config, [ndp(config, rays, 512)]).solve(tables)


def fullscale(tables):
    # A noise-free plane wave has one magnitude on every tone and channel. At this level the
    # store tops out just under 2^10, which drives R over all tone groups to N_r = 14.
    config = model.Config(8, 8, 245, 0)
    case = Case("fullscale", config, [ndp(config, [Ray(203.4, 31.7)], 520, snr_db=None, level=900)]).solve(tables)
    require(case.results[0].trace["r_shift"] >= 14, case, "N_r of 14 or more expected")
    return case


def smallcal(tables):
    # Coefficients with a unit phasor of 16 keep R so small that the normalization's OR ends
    # near bit 10, where the result still shows a change of the R shift by one.
    config = model.Config(8, 8, 16, 0)
    own = (scenario.calibration_table(scale=16), tables[1])
    ndps = [ndp(config, [Ray(120.0, 30.0)], 530, snr_db=None, level=900),
            ndp(config, [Ray(120.0, 30.0, 1.0, 50e-9), Ray(300.0, 10.0, 0.8, 200e-9)], 531, snr_db=10.0, level=900)]
    case = Case("smallcal", config, ndps, own).solve(tables)
    for result in case.results:
        require(or_length(result) <= 12, case, "the OR must end at bit 11 or below")
        require(any(re < 0 for re, _ in result.trace["r"][model.CHANNELS:]), case, "a negative Re R_ij expected")
        require(shifted_peak(result, own[1]) != shifted_peak(result, own[1], 1), case, "an extra R shift must show")
    return case


def loud(tables):
    # Weights past full scale lift the peak of a coherent channel over 2^35, once in each lane.
    config = model.Config(8, 8, 16, 0)
    own = (tables[0], scenario.loud_steering_table())
    rays = [(180.0, 20.0), (326.25, 20.0), (247.5, 50.0), (84.375, 50.0)]
    ndps = [ndp(config, [Ray(az, el)], 540 + number, snr_db=None, level=1000) for number, (az, el) in enumerate(rays)]
    case = Case("loud", config, ndps, own).solve(tables)
    require(all(peak_power(result) >= 1 << 35 for result in case.results), case, "peaks of 2^35 or more expected")
    require(sorted(result.trace["peak"] % LANES for result in case.results) == list(range(LANES)), case,
            "a peak in each lane expected")
    return case


# TAKES
# The bin next to each take is a start bin. Accepted one cycle before the take, it is dropped
# and counted toward the next result. In the take cycle or one cycle after it, it begins an NDP.

def take_cases(tables):
    start = (0, model.tone(0))
    cases = []

    config = model.Config(8, 8, 16, 0)
    rays = [(35.0, 10.0), (120.0, 45.0), (200.0, 25.0), (260.0, 60.0), (310.0, 5.0)]
    ndps = [ndp(config, [Ray(az, el, 1.0, 20e-9)] + echoes(600 + number, count=1), 610 + number)
            for number, (az, el) in enumerate(rays)]
    size = len(ndps[0])
    takes = [model.Take(size, 0), model.Take(2 * size, -1), model.Take(4 * size, 1)]
    cases.append(Case("takesym", config, ndps, takes=takes).solve(tables))

    config = model.Config(8, 8, 16, 1)
    ndps = [ndp(config, [Ray(az, 30.0, 1.0, 20e-9)] + echoes(620 + number, count=1), 630 + number)
            for number, az in enumerate([80.0, 240.0])]
    cases.append(Case("taketone", config, ndps, takes=[model.Take(len(ndps[0]), 0)]).solve(tables))

    config = model.Config(1, 1, 1, 1)
    ndps = [ndp(config, [Ray(az, 20.0, 1.0, 10e-9)], 640 + number)
            for number, az in enumerate([50.0, 140.0, 230.0, 275.0, 330.0])]
    takes = [model.Take(1, 0), model.Take(2, 0), model.Take(3, -1)]
    cases.append(Case("takeonebin", config, ndps, takes=takes).solve(tables))

    for case in cases:
        for take in case.takes:
            item = case.bins[take.bin]
            require((item.sym, item.tone) == start, case, f"bin {take.bin} at a take must be a start bin")
        drops = [result.flags >> 1 for result in case.results]
        require(drops.count(1) == sum(take.cycle < 0 for take in case.takes) and max(drops) <= 1, case,
                "one drop for each start bin before a take expected")
        require(len(case.results) == len(case.takes) + 1, case, "one result for each take and one after")
    return cases


def build():
    tables = (scenario.calibration_table(), scenario.steering_table())
    cases = [workload(tables), *antennas(tables), tonemajor(tables), errors(tables), zero(tables),
             edges(tables), pair6db(tables), onebin(tables), onesym(tables), fullscale(tables),
             smallcal(tables), loud(tables), *take_cases(tables)]
    files = table_files(tables, "tables/")
    for case in cases:
        for name, text in case.files().items():
            files[f"{case.name}/{name}"] = text
    return cases, files


# FILE CHECK

def replay(out):
    """Run the model on the files themselves and compare with their expect.hex."""
    failures = []
    for config_file in sorted(out.glob("*/config.hex")):
        folder = config_file.parent
        tables = folder if (folder / "cal.hex").exists() else out / "tables"
        config, cal, stv, bins, wanted = model.load_case(folder, tables)
        try:
            got = model.run(config, cal, stv, bins, takes=model.read_takes(folder))
        except ValueError as error:
            failures.append(f"{folder.name}: {error}")
            continue
        if [r.word for r in got] != [r.word for r in wanted]:
            failures.append(f"{config_file.parent.name}: model and expect.hex differ")
    return failures


def check(out, files):
    failures = []
    for name, text in files.items():
        path = out / name
        if not path.exists():
            failures.append(f"{name}: missing")
        elif path.read_text() != text:
            failures.append(f"{name}: differs from the regenerated text")
    known = set(files)
    for path in out.rglob("*.hex"):
        if path.relative_to(out).as_posix() not in known:
            failures.append(f"{path.relative_to(out)}: not written by the generator")
    return failures + replay(out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write or check the test vector files.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT, help="case tree (default: tests/cases)")
    parser.add_argument("--check", action="store_true", help="recompute every case and compare with the files")
    args = parser.parse_args(argv)

    cases, files = build()
    for case in cases:
        summary = ", ".join(f"{r.word:016x}" for r in case.results)
        print(f"{case.name:10s} A={case.config.antennas} S={case.config.symbols} G={case.config.groups} "
              f"ORDER={case.config.order}  {len(case.bins)} bins  results {summary}")
    print("workload expected result:")
    for result in cases[0].results:
        az, el = scenario.steps_to_degrees(result.az / 1024, result.el / 1024)
        print(f"  {result.describe()}")
        print(f"  azimuth {az:.2f} deg, elevation {el:.2f} deg")

    if args.check:
        failures = check(args.out, files)
        for line in failures:
            print(f"CHECK FAIL {line}")
        print(f"check: {len(files)} files, {len(failures)} differences")
        return 1 if failures else 0

    for name, text in files.items():
        path = args.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"wrote {len(files)} files under {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
