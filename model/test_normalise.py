import math
import random

import pytest

import crosstrack_model as model
import generate_cases
from crosstrack_model import GRAM_TERMS, MAIN, PHASES_PER_CYCLE, READERS, RegisterWrite, StreamCycle

SETTINGS = dict(skew_reset=generate_cases.SKEW_LOWEST, sample_delay_reset=generate_cases.L_MIN,
                fill_margin=0)
SCALED_LOW = -(1 << (model.SCALED_BITS - 1))
SCALED_HIGH = (1 << (model.SCALED_BITS - 1)) - 1
DIAGONAL = (0, 3, 5)

# the first sector starts once the longest sample delay has samples to pair
LEAD = 300
ADJACENT_GAP_SPACING = 1100
TRACK_REGISTERS = ("TAP_MINUS", "TAP_MAIN", "TAP_PLUS")


def scaled_terms(estimate):
    shift = model.normalising_shift(estimate.gram, estimate.energy)
    return [term >> shift for term in estimate.gram + estimate.correlation], estimate.energy >> shift


def check_within_clamp(estimate):
    gram, correlation, energy = estimate.gram, estimate.correlation, estimate.energy

    # no sum wraps in its format
    assert all(-(1 << 31) <= term < 1 << 31 for term in gram + correlation)
    assert 0 <= energy < 1 << 32

    # Cauchy-Schwarz over the same decisions and samples
    diagonal = [gram[k] for k in DIAGONAL]
    for k, (t, u) in enumerate(GRAM_TERMS):
        assert abs(gram[k]) <= max(diagonal[t], diagonal[u])
    for t in range(3):
        assert abs(correlation[t]) <= max(diagonal[t], energy)

    terms, energy_scaled = scaled_terms(estimate)
    for term in terms:
        assert model.saturate(term, model.SCALED_BITS) == term
    assert energy_scaled < 1 << 16


def tap_writes(cycle, taps):
    writes = []
    for track, name in enumerate(TRACK_REGISTERS):
        for half, suffix in enumerate(("LO", "HI")):
            word = model.tap_word(taps[track][4 * half:4 * half + 4])
            writes.append(RegisterWrite(cycle, model.register_address(f"{name}_{suffix}"), word))
    return writes


def draw_taps(rng):
    style = rng.choice(("uniform", "ends", "single", "zero"))
    if style == "uniform":
        return [rng.randrange(-128, 128) for _ in range(8)]
    if style == "ends":
        return [rng.choice((-128, 127)) for _ in range(8)]
    if style == "single":
        taps = [0] * 8
        taps[rng.randrange(8)] = rng.choice((-128, -64, 63, 127))
        return taps
    return [0] * 8


def draw_length(rng):
    ends = (model.SECTOR_MIN, model.SECTOR_MAX)
    if rng.random() < 0.25:
        return rng.choice(ends)
    return round(math.exp(rng.uniform(*map(math.log, ends))))


def pack(samples, cycles):
    data = [0] * cycles
    for reader in range(READERS):
        for index, value in enumerate(samples[reader]):
            u, phase = divmod(index, PHASES_PER_CYCLE)
            data[u] |= (value & 0xFF) << (32 * reader + 8 * phase)
    return data


def draw_case(seed):
    rng = random.Random(seed)
    phases = PHASES_PER_CYCLE - seed % 3
    lengths = [draw_length(rng) for _ in range(rng.randint(2, 3))]
    invalid_share = rng.choice((0.0, 0.05, 0.5))

    # sector plan, each sector applying the shadows written after the previous start
    starts = []
    u = LEAD
    for length in lengths:
        starts.append(u)
        u += length + rng.choice((0, 1, rng.randint(2, 40)))
    cycles = u + 20

    writes = []
    previous = 0
    for start in starts:
        taps = [draw_taps(rng) for _ in range(3)]
        writes += tap_writes(previous, taps)
        for name in ("SKEW_MINUS", "SKEW_PLUS"):
            skew = rng.choice((generate_cases.SKEW_LOWEST, model.SKEW_MAX,
                               rng.randint(generate_cases.SKEW_LOWEST, 2000)))
            writes.append(RegisterWrite(previous, model.register_address(name), skew))
        for reader in range(READERS):
            delay = rng.choice((generate_cases.L_MIN, model.SAMPLE_DELAY_MAX,
                                rng.randint(generate_cases.L_MIN, model.SAMPLE_DELAY_MAX)))
            writes.append(RegisterWrite(previous, model.register_address("SAMPLE_DELAY", reader), delay))
        writes.append(RegisterWrite(previous, model.register_address("COMMIT"), 1))
        previous = start + 1

    # decisions, with invalid cycles and sparse gaps in the adjacent valid
    stimulus = [StreamCycle(dec_main=rng.getrandbits(4),
                            dec_valid=int(rng.random() >= invalid_share),
                            dec_adj_minus=rng.getrandbits(4),
                            dec_adj_plus=rng.getrandbits(4),
                            dec_adj_valid=1) for _ in range(cycles)]
    for gap in range(rng.randint(1, ADJACENT_GAP_SPACING), cycles, ADJACENT_GAP_SPACING):
        for u in range(gap, min(cycles, gap + rng.randint(1, 60))):
            stimulus[u].dec_adj_valid = 0
    for start, length in zip(starts, lengths):
        stimulus[start].dec_sector_start = 1
        stimulus[start].dec_valid = 1
        stimulus[start + length - 1].dec_sector_end = 1
        stimulus[start + length - 1].dec_valid = 1

    # the streams do not depend on the samples, so a first pass gives them
    streams = model.run(stimulus, writes, phases, **SETTINGS)

    # Reader 0 draws from the full sample range. The others follow a stream times -2 to 2,
    # reader 1 the stream of the largest diagonal term exactly, which meets the bound.
    samples = [[rng.choice((rng.randrange(-128, 128), -128, 127))
                for _ in range(PHASES_PER_CYCLE * cycles)] for _ in range(READERS)]
    for sector, (start, length) in enumerate(zip(starts, lengths)):
        gram = streams.estimates[READERS * sector].gram
        for reader in range(1, READERS):
            if reader == 1:
                track = max(range(3), key=lambda t: gram[DIAGONAL[t]])
                gain, noise = 1, 0
            else:
                track = rng.randrange(3)
                gain = rng.choice((-2, -1, 1, 2))
                noise = rng.choice((0, 0, 3))
            for u in range(start, start + length):
                delay = streams.delays[reader][u]
                for phase in range(PHASES_PER_CYCLE):
                    m = PHASES_PER_CYCLE * u + phase
                    value = gain * streams.rebuilt[track][m] + rng.randint(-noise, noise)
                    samples[reader][m - delay] = model.saturate(value, 8)
    for u, data in enumerate(pack(samples, cycles)):
        stimulus[u].smp_data = data
    return stimulus, writes, phases, len(lengths)


@pytest.mark.parametrize("seed", range(5))
def test_scaled_terms_stay_within_the_clamp(seed):
    stimulus, writes, phases, sectors = draw_case(seed)
    estimator = model.run(stimulus, writes, phases, **SETTINGS)
    assert len(estimator.estimates) == READERS * sectors
    assert not [response for response in estimator.responses if not response[3]]
    largest_cross = 0
    for estimate in estimator.estimates:
        check_within_clamp(estimate)
        terms, _ = scaled_terms(estimate)
        largest_cross = max([largest_cross] + [abs(term) for term in terms[6:]])

    # the draw must come near the bound
    assert largest_cross >= 1 << 15


def constant_sector(length, taps, dec_main, samples):
    cycles = LEAD + length + 20
    stimulus = [StreamCycle(smp_data=samples, dec_main=dec_main, dec_valid=1,
                            dec_adj_valid=1) for _ in range(cycles)]
    stimulus[LEAD].dec_sector_start = 1
    stimulus[LEAD + length - 1].dec_sector_end = 1
    writes = tap_writes(0, taps) + [RegisterWrite(0, model.register_address("COMMIT"), 1)]
    return model.run(stimulus, writes, PHASES_PER_CYCLE, **SETTINGS)


def replicate(sample_by_reader):
    return sum((sample & 0xFF) * 0x01010101 << (32 * reader)
               for reader, sample in enumerate(sample_by_reader))


def test_clamp_range_is_met_at_both_ends():
    # a main stream of 63 for 8,454 cycles gives G11 = 134,215,704, a shift of 11 and
    # G11 >> 11 = 65,535; samples of -63 give c1 = -G11, which scales to -65,536
    taps = [[0] * 8, [63] + [0] * 7, [0] * 8]
    estimator = constant_sector(8454, taps, 0xF, replicate((63, -63, 127, -128)))
    for estimate in estimator.estimates:
        check_within_clamp(estimate)
    terms = [scaled_terms(estimate)[0] for estimate in estimator.estimates]
    assert estimator.estimates[0].gram[3] == 134215704
    assert terms[0][3] == terms[0][6 + MAIN] == SCALED_HIGH
    assert terms[1][6 + MAIN] == SCALED_LOW


def test_longest_sector_of_largest_products():
    # every stream at -64 and every sample at -128 for 32,767 cycles gives the largest
    # sums of the widths table
    taps = [[127] * 8 for _ in range(3)]
    estimator = constant_sector(model.SECTOR_MAX, taps, 0x0, replicate((-128,) * READERS))
    for estimate in estimator.estimates:
        check_within_clamp(estimate)
        assert estimate.energy == 2147418112
        assert estimate.correlation == (1073709056,) * 3
        assert estimate.gram == (536854528,) * 6
