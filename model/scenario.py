from dataclasses import dataclass

import numpy as np

import aod_model as model

LIGHT = 299_792_458.0
CARRIER = 5.5e9
SPACING = 78.125e3
WAVELENGTH = LIGHT / CARRIER
RADIUS = 0.6 * WAVELENGTH

# HE-LTF cyclic shifts of streams 1 to 8, one stream per transmit chain
CYCLIC_SHIFTS = np.array([0, -400, -200, -600, -350, -650, -100, -750]) * 1e-9

# array phases that firmware calibrated out, degrees
CAL_PHASES = np.radians([0.0, 137.0, -62.0, 21.0, -151.0, 98.0, 44.0, -115.0])

ELEMENT_AZIMUTHS = 2 * np.pi * np.arange(model.CHANNELS) / model.CHANNELS

# Azimuth index i is 11.25 i degrees and elevation index j is 5 j degrees above the array
# plane (0 to 75 degrees). The circular array is horizontal, so elevation only changes the
# projected radius, and near the horizon neighbouring rows differ by 0.01 % in power.
AZ_STEP = 360.0 / model.AZIMUTHS
EL_STEP = 5.0

STEERING_SCALE = 127
LOUD_SCALE = 180
CAL_SCALE = 2047
INPUT_LEVEL = 512


def tones(groups):
    return np.array([model.tone(g) for g in range(groups)])


def grid_angles(point):
    return AZ_STEP * (point % model.AZIMUTHS), EL_STEP * (point // model.AZIMUTHS)


def steps_to_degrees(az_steps, el_steps):
    return (az_steps * AZ_STEP) % 360.0, el_steps * EL_STEP


def response(azimuth, elevation, frequency=CARRIER):
    """Array response, element by frequency (degrees in, unit phasors out)."""
    frequency = np.atleast_1d(frequency)
    projected = RADIUS * np.cos(np.radians(elevation)) * np.cos(np.radians(azimuth) - ELEMENT_AZIMUTHS)
    return np.exp(2j * np.pi * np.outer(projected, frequency) / LIGHT)


def steering_vectors():
    return np.array([response(*grid_angles(p))[:, 0] for p in range(model.POINTS)])


# TABLES

def _quantize_steering(vector):
    # Plain rounding lets |a|^2 wander by 0.5 %, which biases the Bartlett power more than
    # the 0.01 % between the lowest elevation rows. Each component may therefore move one
    # step from its rounded value, and a search over the sum of squares picks the choice
    # nearest |a|^2 = 8 * 127^2, and among those the one nearest the exact vector.
    exact = np.concatenate([vector.real, vector.imag]) * STEERING_SCALE
    near = np.round(exact).astype(int)
    target = model.CHANNELS * STEERING_SCALE ** 2 - int((near ** 2).sum())
    span = 256 * len(exact)
    error = np.full(2 * span + 1, np.inf)
    error[span] = 0.0
    moves = []
    for x, n in zip(exact, near):
        updated = np.full_like(error, np.inf)
        move = np.zeros(len(error), dtype=int)
        for step in (0, -1, 1):
            value = n + step
            if abs(value) > STEERING_SCALE:
                continue
            shift = value * value - n * n
            shifted = np.full_like(error, np.inf)
            if shift >= 0:
                shifted[shift:] = error[:len(error) - shift]
            else:
                shifted[:shift] = error[-shift:]
            shifted += (value - x) ** 2
            better = shifted < updated
            updated[better] = shifted[better]
            move[better] = step
        error = updated
        moves.append(move)

    reach = np.flatnonzero(np.isfinite(error)) - span
    miss = np.abs(reach - target)
    total = reach[np.lexsort((error[reach + span], miss))[0]]
    chosen = near.copy()
    for i in reversed(range(len(exact))):
        step = moves[i][total + span]
        chosen[i] += step
        total -= (near[i] + step) ** 2 - near[i] ** 2
    return chosen


def steering_word(parts):
    word = 0
    for i in range(model.CHANNELS):
        word |= (int(parts[i]) & 0xFF) << (16 * i) | (int(parts[i + model.CHANNELS]) & 0xFF) << (16 * i + 8)
    return word


def steering_table():
    return [steering_word(_quantize_steering(vector)) for vector in steering_vectors()]


def loud_steering_table(scale=LOUD_SCALE):
    """Weights rounded past full scale, each component clipped to 8 bits."""
    words = []
    for vector in steering_vectors():
        exact = np.concatenate([vector.real, vector.imag]) * scale
        words.append(steering_word(np.clip(np.round(exact), -128, 127).astype(int)))
    return words


def calibration(groups=model.MAX_GROUPS):
    """Cyclic-shift ramp times array phase, channel by tone group."""
    ramp = np.exp(-2j * np.pi * np.outer(CYCLIC_SHIFTS, tones(groups)) * SPACING)
    return ramp * np.exp(1j * CAL_PHASES)[:, None]


def calibration_table(scale=CAL_SCALE):
    coefficients = np.conj(calibration())
    words = []
    for g in range(model.CAL_WORDS):
        word = 0
        if g < model.MAX_GROUPS:
            for m in range(model.CHANNELS):
                ci = int(np.round(scale * coefficients[m, g].real))
                cq = int(np.round(scale * coefficients[m, g].imag))
                word |= (ci & 0xFFF) << (24 * m) | (cq & 0xFFF) << (24 * m + 12)
        words.append(word)
    return words


# CHANNEL

@dataclass
class Ray:
    azimuth: float                             # degrees
    elevation: float                           # degrees
    gain: float = 1.0
    delay: float = 0.0                         # seconds


def mapping_matrix(symbols):
    p = np.zeros((symbols, symbols), dtype=complex)
    for m in range(symbols):
        for n in range(symbols):
            if symbols == 6:
                p[m, n] = model.SIX_SIGNS[n] * np.exp(-2j * np.pi * m * n / 6)
            elif symbols == 1:
                p[m, n] = 1
            else:
                p[m, n] = model.p_sign(symbols, m, n)
    return p


def channel(rays, groups, rng, wideband=False):
    """Channel h[r, m, g] after the transmit cyclic shifts and array phases.

    Each station antenna sees every ray with its own random phase.
    """
    k = tones(groups)
    # The steering table is for the carrier alone. Across the segment the projected radius
    # in wavelengths moves by 0.7 %, as much as the first 7 degrees of elevation, so
    # the array response is taken at the carrier unless the wideband effect is wanted.
    frequency = CARRIER + k * SPACING if wideband else np.full(groups, CARRIER)
    h = np.zeros((2, model.CHANNELS, groups), dtype=complex)
    for ray in rays:
        shape = response(ray.azimuth, ray.elevation, frequency) * np.exp(-2j * np.pi * k * SPACING * ray.delay)
        for r in range(2):
            h[r] += ray.gain * np.exp(2j * np.pi * rng.uniform()) * shape
    return h * calibration(groups)


def received(h, config):
    """HE-LTF bins y[r, n, g] of the first A chains, with the P-matrix cover."""
    p = mapping_matrix(config.symbols)[:config.antennas]
    return np.einsum("mn,rmg->rng", p, h[:, :config.antennas])


def add_noise(y, snr_db, rng):
    power = np.mean(np.abs(y) ** 2)
    sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
    return y + sigma * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))


def quantize(y, level=INPUT_LEVEL):
    peak = max(np.abs(y.real).max(), np.abs(y.imag).max())
    scale = level / peak if peak > 0 else 0.0
    return np.clip(np.round(y.real * scale), -2048, 2047).astype(int), \
        np.clip(np.round(y.imag * scale), -2048, 2047).astype(int)


def ndp_bins(config, yi, yq):
    bins = []
    for n, g in config.sequence():
        rx0 = (int(yi[0, n, g]), int(yq[0, n, g]))
        rx1 = (int(yi[1, n, g]), int(yq[1, n, g]))
        bins.append(model.Bin.pack(n, model.tone(g), rx0, rx1))
    return bins


def plane_wave_ndp(config, rays, rng, snr_db=None, level=INPUT_LEVEL, wideband=False):
    """Quantized bins of one NDP and the unquantized y they came from."""
    y = received(channel(rays, config.groups, rng, wideband), config)
    if snr_db is not None:
        y = add_noise(y, snr_db, rng)
    yi, yq = quantize(y, level)
    return ndp_bins(config, yi, yq), y
