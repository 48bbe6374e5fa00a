import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import NamedTuple

CHANNELS = 8
AZIMUTHS = 32
ELEVATIONS = 16
POINTS = AZIMUTHS * ELEVATIONS
MAX_GROUPS = 245
CAL_WORDS = 256
SYMBOL_COUNTS = (1, 2, 4, 6, 8)

STORE_BITS = 16
ACC_BITS = 34
RN_BITS = 16
PWR_BITS = 40

# upper triangle: diagonal first, then row-major
ENTRIES = [(i, i) for i in range(CHANNELS)] + [
    (i, j) for i in range(CHANNELS) for j in range(i + 1, CHANNELS)]


# NUMBER HELPERS

def mag(v):
    return v if v >= 0 else -v - 1


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def fits(v, bits):
    return mag(v) < 1 << (bits - 1)


def sat12(v):
    return max(-2048, min(2047, v))


def tone(g):
    return 4 * g - 488 if g < 122 else 4 * g - 484


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    antennas: int = 8
    symbols: int = 8
    groups: int = MAX_GROUPS
    order: int = 0

    def __post_init__(self):
        if not 1 <= self.antennas <= CHANNELS:
            raise ValueError(f"antennas {self.antennas} not in 1..8")
        if self.symbols not in SYMBOL_COUNTS or self.antennas > self.symbols:
            raise ValueError(f"symbols {self.symbols} with {self.antennas} antennas")
        if not 1 <= self.groups <= MAX_GROUPS:
            raise ValueError(f"groups {self.groups} not in 1..245")
        if self.order not in (0, 1):
            raise ValueError(f"order {self.order}")

    @classmethod
    def from_registers(cls, config, groups):
        return cls(config & 0xF, (config >> 4) & 0xF, groups & 0xFF, (config >> 8) & 1)

    @property
    def config_word(self):
        return self.antennas | self.symbols << 4 | self.order << 8

    @property
    def groups_word(self):
        return self.groups

    def sequence(self):
        """(symbol, tone group) of every bin of one NDP, in sending order."""
        if self.order == 0:
            return [(n, g) for n in range(self.symbols) for g in range(self.groups)]
        return [(n, g) for g in range(self.groups) for n in range(self.symbols)]


# BINS

class Bin(NamedTuple):
    sym: int
    tone: int
    data: int                                  # {rx1 Q, rx1 I, rx0 Q, rx0 I}
    wait: int = 0

    @classmethod
    def from_word(cls, word):
        return cls((word >> 58) & 7, signed(word >> 48, 10), word & (1 << 48) - 1, (word >> 61) & 1)

    @classmethod
    def pack(cls, sym, tone_index, rx0, rx1, wait=0):
        data = 0
        for position, value in enumerate((rx0[0], rx0[1], rx1[0], rx1[1])):
            if not -2048 <= value <= 2047:
                raise ValueError(f"bin component {value} outside 12 bits")
            data |= (value & 0xFFF) << (12 * position)
        return cls(sym, tone_index, data, wait)

    @property
    def word(self):
        return self.data | (self.tone & 0x3FF) << 48 | (self.sym & 7) << 58 | (self.wait & 1) << 61

    def sample(self, r):
        return signed(self.data >> (24 * r), 12), signed(self.data >> (24 * r + 12), 12)


# SEPARATION

P4 = ((1, -1, 1, 1),
      (1, 1, -1, 1),
      (1, 1, 1, -1),
      (-1, 1, 1, 1))

SIX_SIGNS = (1, -1, 1, 1, 1, -1)


def p_sign(symbols, m, n):
    if symbols == 8:
        sign = P4[m % 4][n % 4]
        return -sign if m >= 4 and n >= 4 else sign
    return P4[m][n]


def six_turns(m, n):
    return (m * n + (3 if SIX_SIGNS[n] < 0 else 0)) % 6


def t(v):
    return 2 * v - (v >> 2) - (v >> 6)


def rotate(x, y, q):
    if q == 0:
        return x, y
    if q == 1:
        return (x - t(y)) >> 1, (t(x) + y) >> 1
    if q == 2:
        return (-x - t(y)) >> 1, (t(x) - y) >> 1
    if q == 3:
        return -x, -y
    if q == 4:
        return (-x + t(y)) >> 1, (-t(x) - y) >> 1
    return (x + t(y)) >> 1, (-t(x) + y) >> 1


def contribution(symbols, m, n, x, y):
    if symbols == 6:
        return rotate(x, y, six_turns(m, n))
    if symbols == 1:
        return x, y
    sign = p_sign(symbols, m, n)
    return sign * x, sign * y


def separate(config, bins):
    """Channel store after the accepted bins of one NDP: store[r][g][m] = (I, Q)."""
    zero = (0, 0)
    store = [[[zero] * CHANNELS for _ in range(CAL_WORDS)] for _ in range(2)]
    group_of = {tone(g): g for g in range(config.groups)}
    for item in bins:
        g = group_of[item.tone]
        for r in range(2):
            x, y = item.sample(r)
            row = store[r][g]
            for m in range(config.antennas):
                dx, dy = contribution(config.symbols, m, item.sym, x, y)
                sx, sy = row[m][0] + dx, row[m][1] + dy
                if not (fits(sx, STORE_BITS) and fits(sy, STORE_BITS)):
                    raise OverflowError(f"store overflow at r={r} g={g} m={m}")
                row[m] = (sx, sy)
    return store


def store_word(row):
    word = 0
    for m, (i, q) in enumerate(row):
        word |= (i & 0xFFFF) << (32 * m) | (q & 0xFFFF) << (32 * m + 16)
    return word


def block_exponent(config, store):
    flags = 0
    for r in range(2):
        for g in range(config.groups):
            for i, q in store[r][g]:
                flags |= mag(i) | mag(q)
    return flags.bit_length()


# CORRECTION

def coefficient(word, m):
    return signed(word >> (24 * m), 12), signed(word >> (24 * m + 12), 12)


def correct(config, store, cal, exponent):
    shift = exponent + 1
    z = []
    for g in range(config.groups):
        word = cal[g]
        coefficients = [coefficient(word, m) for m in range(CHANNELS)]
        per_rx = []
        for r in range(2):
            row = []
            for (hi, hq), (ci, cq) in zip(store[r][g], coefficients):
                row.append((sat12((hi * ci - hq * cq) >> shift), sat12((hi * cq + hq * ci) >> shift)))
            per_rx.append(row)
        z.append(per_rx)
    return z


# COVARIANCE

def covariance(z):
    acc = [[0, 0] for _ in ENTRIES]
    for per_rx in z:
        for row in per_rx:
            for e, (i, j) in enumerate(ENTRIES):
                ai, aq = row[i]
                bi, bq = row[j]
                acc[e][0] += ai * bi + aq * bq
                acc[e][1] += aq * bi - ai * bq
    for re, im in acc:
        if not (fits(re, ACC_BITS) and fits(im, ACC_BITS)):
            raise OverflowError("covariance accumulator overflow")
    return [tuple(entry) for entry in acc]


def normalize(acc):
    flags = 0
    for e, (re, im) in enumerate(acc):
        flags |= mag(re) if e < CHANNELS else mag(re) | mag(im)
    shift = max(0, flags.bit_length() - (RN_BITS - 1))
    return [(re >> shift, im >> shift) for re, im in acc], shift


# BEAMSCAN

def weights(word):
    return [(signed(word >> (16 * i), 8), signed(word >> (16 * i + 8), 8)) for i in range(CHANNELS)]


def quadratic_form(rn, a):
    total = 0
    for (i, j), (re, im) in zip(ENTRIES, rn):
        ai, aq = a[i]
        if i == j:
            total += re * (ai * ai + aq * aq)
        else:
            bi, bq = a[j]
            ui = ai * bi + aq * bq
            uq = ai * bq - aq * bi
            total += 2 * (ui * re - uq * im)
    if not fits(total, PWR_BITS):
        raise OverflowError("quadratic form overflow")
    return total


def beamscan(rn, stv):
    return [quadratic_form(rn, weights(stv[p])) for p in range(POINTS)]


# REFINEMENT

def parabola(minus, centre, plus):
    d = 2 * centre - minus - plus
    n = plus - minus
    if d <= 0:
        return 0, False
    step = (abs(n) << 9) // d
    return (step if n >= 0 else -step), True


def refine(power):
    peak = max(range(POINTS), key=lambda p: (power[p], -p))
    az, el = peak % AZIMUTHS, peak // AZIMUTHS
    centre = power[peak]
    row = el * AZIMUTHS
    neighbours = {
        "az_minus": power[row + (az - 1) % AZIMUTHS],
        "az_plus": power[row + (az + 1) % AZIMUTHS],
    }
    offset_az, az_ok = parabola(neighbours["az_minus"], centre, neighbours["az_plus"])
    offset_el, el_ok = 0, True
    if 0 < el < ELEVATIONS - 1:
        neighbours["el_minus"] = power[row - AZIMUTHS + az]
        neighbours["el_plus"] = power[row + AZIMUTHS + az]
        offset_el, el_ok = parabola(neighbours["el_minus"], centre, neighbours["el_plus"])
    return peak, neighbours, offset_az, offset_el, not (az_ok and el_ok)


# RESULT

@dataclass
class Result:
    az: int
    el: int
    pwr_man: int
    pwr_exp: int
    flags: int
    last_bin: int = -1                         # index of the bin that ended the NDP
    trace: dict = field(default_factory=dict, repr=False)

    @property
    def word(self):
        return self.az | self.el << 16 | self.pwr_man << 32 | self.pwr_exp << 48 | self.flags << 56

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x7FFF, (word >> 16) & 0x3FFF, (word >> 32) & 0xFFFF,
                   (word >> 48) & 0xFF, (word >> 56) & 0xFF)

    def fields(self):
        return (self.az, self.el, self.pwr_man, self.pwr_exp, self.flags)

    def describe(self):
        return (f"res_az 0x{self.az:04x} ({self.az / 1024:.4f})  res_el 0x{self.el:04x} ({self.el / 1024:.4f})  "
                f"res_pwr_man 0x{self.pwr_man:04x}  res_pwr_exp {self.pwr_exp}  "
                f"res_flags 0x{self.flags:02x} (drops {self.flags >> 1}, no peak {self.flags & 1})")


def estimate(config, cal, stv, store, drops=0):
    exponent = block_exponent(config, store)
    z = correct(config, store, cal, exponent)
    acc = covariance(z)
    rn, shift = normalize(acc)
    power = beamscan(rn, stv)
    peak, neighbours, offset_az, offset_el, no_peak = refine(power)
    az, el = peak % AZIMUTHS, peak // AZIMUTHS

    centre = power[peak]
    if centre > 0:
        scale = max(0, centre.bit_length() - 16)
        pwr_man, pwr_exp = centre >> scale, scale + shift + 2 * exponent + 2
    else:
        pwr_man, pwr_exp = 0, 0

    trace = {
        "store": [[store_word(store[r][g]) for g in range(config.groups)] for r in range(2)],
        "block_exponent": exponent,
        "z": z,
        "r": acc,
        "r_shift": shift,
        "rn": rn,
        "power": power,
        "peak": peak,
        "neighbours": neighbours,
        "offset_az": offset_az,
        "offset_el": offset_el,
    }
    return Result(((az << 10) + offset_az) % (1 << 15), (el << 10) + offset_el, pwr_man, pwr_exp,
                  min(drops, 127) << 1 | int(no_peak), trace=trace)


# SEQUENCE CHECK

# Release 1.0 discards an NDP whose start bin comes in the cycle in which the result is taken.
# From release 1.1 on, that start bin begins the NDP. Release 1.2 has the rules of 1.1, and 1.3
# adds the clear of the STATUS drop total by CTRL bit 1.
RELEASES = ("1.0", "1.1", "1.3")
RELEASE = "1.3"


class Take(NamedTuple):
    """Result offered before bin `bin`, which is accepted `cycle` clk cycles after the take (-1, 0 or 1)."""
    bin: int
    cycle: int = 0


def run(config, cal, stv, bins, enable=True, takes=(), release=RELEASE):
    """Results of a bin stream.

    takes[k] places the take of result k. Without one, the result is taken before the next bin.
    """
    if release not in RELEASES:
        raise ValueError(f"release {release}")
    expected = [(n, tone(g)) for n, g in config.sequence()]
    start = expected[0]
    results = []
    drops = 0
    receiving = False
    accepted = []
    waiting = None                             # bins and last index of an NDP not yet offered
    for index, item in enumerate(bins):
        key = (item.sym, item.tone)

        # ESTIMATOR BUSY
        # A drop before the result is offered counts toward that result, a later one toward the next.
        if waiting is not None:
            take = takes[len(results)]
            if take.cycle not in (-1, 0, 1) or take.bin < index:
                raise ValueError(f"take {take} of result {len(results)} does not follow its NDP")
            busy = True
            if index == take.bin:
                results.append(estimate(config, cal, stv, separate(config, waiting[0]), drops))
                results[-1].last_bin = waiting[1]
                drops = 0
                waiting = None
                busy = take.cycle < 0 or take.cycle == 0 and release == "1.0"
            if busy:
                if key == start and enable:
                    drops = min(drops + 1, 127)
                continue

        if key == start:
            if not enable:
                receiving = False
                continue
            if receiving:
                drops = min(drops + 1, 127)
            receiving, accepted = True, [item]
        elif receiving:
            if key == expected[len(accepted)]:
                accepted.append(item)
            else:
                drops = min(drops + 1, 127)
                receiving = False
                continue
        else:
            continue

        if len(accepted) == len(expected):
            receiving = False
            if len(results) < len(takes):
                waiting = (accepted, index)
                continue
            result = estimate(config, cal, stv, separate(config, accepted), drops)
            result.last_bin = index
            results.append(result)
            drops = 0
    if waiting is not None:
        results.append(estimate(config, cal, stv, separate(config, waiting[0]), drops))
        results[-1].last_bin = waiting[1]
    return results


# STATUS DROP TOTAL

class Cycle(NamedTuple):
    """What reaches the drop total in one clk cycle."""
    drop: bool = False
    clear: bool = False                        # a CTRL write with bit 1 set
    reset: bool = False


def drop_total(cycles, release=RELEASE):
    """STATUS bits 15:8 after the given clk cycles, from reset."""
    if release not in RELEASES:
        raise ValueError(f"release {release}")
    total = 0
    for step in cycles:
        if step.reset:
            total = 0
        elif step.clear and release == "1.3":
            # a drop in the cycle of the clear is counted
            total = int(step.drop)
        elif step.drop:
            total = min(total + 1, 255)
    return total


# FILES

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def load_case(case_dir, tables_dir=None):
    case_dir = Path(case_dir)
    tables_dir = Path(tables_dir) if tables_dir else case_dir.parent / "tables"
    config_word, groups_word, bin_count, result_count = read_hex(case_dir / "config.hex")
    config = Config.from_registers(config_word, groups_word)
    bins = [Bin.from_word(w) for w in read_hex(case_dir / "bins.hex")]
    expect = [Result.from_word(w) for w in read_hex(case_dir / "expect.hex")]
    if len(bins) != bin_count or len(expect) != result_count:
        raise ValueError(f"{case_dir}: counts in config.hex do not match the files")
    return config, read_hex(tables_dir / "cal.hex"), read_hex(tables_dir / "stv.hex"), bins, expect


def read_takes(case_dir):
    """takes.hex of a case, one word per take: bits 19:16 the cycle plus one, bits 15:0 the bin."""
    path = Path(case_dir) / "takes.hex"
    if not path.exists():
        return []
    return [Take(word & 0xFFFF, (word >> 16) - 1) for word in read_hex(path)]


def print_trace(result):
    trace = result.trace
    power = trace["power"]
    print(f"  E_b {trace['block_exponent']}  N_r {trace['r_shift']}  peak {trace['peak']} "
          f"(az {trace['peak'] % AZIMUTHS}, el {trace['peak'] // AZIMUTHS})  P0 {power[trace['peak']]}")
    print("  neighbours " + "  ".join(f"{k} {v}" for k, v in trace["neighbours"].items()))
    print(f"  offsets az {trace['offset_az']} el {trace['offset_el']}")
    print("  Rn diagonal " + " ".join(str(re) for re, _ in trace["rn"][:CHANNELS]))
    ranked = sorted(range(POINTS), key=lambda p: -power[p])[:5]
    print("  largest P " + "  ".join(f"{p}:{power[p]}" for p in ranked))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the bit-exact model on a test case directory.")
    parser.add_argument("case", help="directory holding config.hex and bins.hex")
    parser.add_argument("--tables", help="directory holding cal.hex and stv.hex (default: ../tables)")
    parser.add_argument("--trace", action="store_true", help="print intermediate values")
    parser.add_argument("--release", choices=RELEASES, default=RELEASE, help=f"rules of this release (default: {RELEASE})")
    args = parser.parse_args(argv)

    config, cal, stv, bins, expect = load_case(args.case, args.tables)
    try:
        results = run(config, cal, stv, bins, takes=read_takes(args.case), release=args.release)
    except ValueError as error:
        print(f"{args.case}: {error}")
        return 1
    print(f"A={config.antennas} S={config.symbols} G={config.groups} ORDER={config.order}, "
          f"{len(bins)} bins, {len(results)} results")
    failed = len(results) != len(expect)
    for number, result in enumerate(results):
        match = number < len(expect) and expect[number].word == result.word
        failed |= not match
        print(f"{number}: {result.word:016x} {'ok' if match else 'DIFFERS'}  {result.describe()}")
        if args.trace:
            print_trace(result)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
