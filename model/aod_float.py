import argparse
import sys

import numpy as np

import aod_model as model
import scenario
from scenario import Ray


def parabola(minus, centre, plus):
    d = 2 * centre - minus - plus
    return (plus - minus) / (2 * d) if d > 0 else 0.0


def estimate(config, y):
    """Angle in grid steps (azimuth, elevation) from unquantized bins y[r, n, g]."""
    p = scenario.mapping_matrix(config.symbols)[:config.antennas]
    h = np.einsum("mn,rng->rmg", np.conj(p), y) / config.symbols
    z = h * np.conj(scenario.calibration(config.groups)[:config.antennas])
    r = np.einsum("rig,rjg->ij", z, np.conj(z))
    v = scenario.steering_vectors()[:, :config.antennas]
    power = np.real(np.einsum("pi,ij,pj->p", np.conj(v), r, v))

    peak = int(np.argmax(power))
    az, el = peak % model.AZIMUTHS, peak // model.AZIMUTHS
    row = el * model.AZIMUTHS
    offset_az = parabola(power[row + (az - 1) % model.AZIMUTHS], power[peak],
                            power[row + (az + 1) % model.AZIMUTHS])
    offset_el = 0.0
    if 0 < el < model.ELEVATIONS - 1:
        offset_el = parabola(power[peak - model.AZIMUTHS], power[peak], power[peak + model.AZIMUTHS])
    return az + offset_az, el + offset_el


def azimuth_error(a, b):
    return (a - b + 180.0) % 360.0 - 180.0


def summary(label, az_errors, el_errors):
    az_errors, el_errors = np.asarray(az_errors), np.asarray(el_errors)
    return (f"{label:18s} azimuth RMS {np.sqrt(np.mean(az_errors ** 2)):6.2f} worst {np.max(np.abs(az_errors)):6.2f}   "
            f"elevation RMS {np.sqrt(np.mean(el_errors ** 2)):6.2f} worst {np.max(np.abs(el_errors)):6.2f}  (deg)")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Angle error of the bit-exact model against the truth "
                                                 "and against the floating-point chain.")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snr", type=float, default=20.0, help="per-bin SNR in dB")
    parser.add_argument("--groups", type=int, default=model.MAX_GROUPS)
    parser.add_argument("--min-elevation", type=float, default=0.0)
    parser.add_argument("--max-elevation", type=float, default=75.0)
    parser.add_argument("--wideband", action="store_true", help="array response at each tone's frequency")
    args = parser.parse_args(argv)

    config = model.Config(8, 8, args.groups, 0)
    cal, stv = scenario.calibration_table(), scenario.steering_table()
    rng = np.random.RandomState(args.seed)
    errors = {"fixed vs truth": ([], []), "float vs truth": ([], []), "fixed vs float": ([], [])}

    for _ in range(args.trials):
        true_az = rng.uniform(0.0, 360.0)
        true_el = rng.uniform(args.min_elevation, args.max_elevation)
        h = scenario.channel([Ray(true_az, true_el, 1.0, rng.uniform(0.0, 100e-9))], config.groups, rng,
                             args.wideband)
        y = scenario.add_noise(scenario.received(h, config), args.snr, rng)
        bins = scenario.ndp_bins(config, *scenario.quantize(y))
        result = model.run(config, cal, stv, bins)[0]

        fixed = scenario.steps_to_degrees(result.az / 1024, result.el / 1024)
        exact = scenario.steps_to_degrees(*estimate(config, y))
        for label, (a, b) in (("fixed vs truth", (fixed, (true_az, true_el))),
                              ("float vs truth", (exact, (true_az, true_el))),
                              ("fixed vs float", (fixed, exact))):
            errors[label][0].append(azimuth_error(a[0], b[0]))
            errors[label][1].append(a[1] - b[1])

    print(f"{args.trials} trials, seed {args.seed}: plane wave plus noise at {args.snr:g} dB per bin, "
          f"A=8 S=8 G={config.groups}, elevation {args.min_elevation:g} to {args.max_elevation:g} deg"
          f"{', wideband' if args.wideband else ''}")
    for label, (az_errors, el_errors) in errors.items():
        print(summary(label, az_errors, el_errors))
    return 0


if __name__ == "__main__":
    sys.exit(main())
