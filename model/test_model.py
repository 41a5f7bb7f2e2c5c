import pytest

import crosstrack_model as model
import generate_cases
from crosstrack_model import MINUS, MAIN, PLUS, RegisterWrite, StreamCycle

CASES = generate_cases.ROOT / "tests" / "cases"
PACKAGE = generate_cases.ROOT / "rtl" / "common" / "crosstrack_pkg.sv"

# G00 G01 G02 G11 G12 G22 with a determinant of 98
GRAM = (4, 1, 0, 5, 2, 6)


def idle(cycles, **ports):
    return [StreamCycle(**ports) for _ in range(cycles)]


def mark(stimulus, cycle, **ports):
    for name, value in ports.items():
        setattr(stimulus[cycle], name, value)


def run_small(stimulus, writes=(), phases=4):
    return model.run(stimulus, writes, phases, skew_reset=0, sample_delay_reset=0, fill_margin=0)


def test_centred_on_plus_track():
    solution = model.solve(GRAM, (0, 2, 6), 6, 0)
    assert solution.offset == 32767
    assert solution.saturated
    assert not (solution.singular or solution.nonpositive or solution.below)
    assert solution.selected_set == 63
    assert solution.fraction == 65535


def test_centred_on_minus_track():
    solution = model.solve(GRAM, (4, 1, 0), 4, 0)
    assert solution.offset == -32768
    assert solution.saturated
    assert solution.selected_set == 0


def test_saturated_estimate_is_flagged_and_streamed():
    solution = model.solve(GRAM, (0, 2, 6), 6, 0)
    estimate = model.Estimate(reader=3, cycle=0, solution=solution, top_hold=False,
                              sample_hold=False, current_set=63)
    assert estimate.flag and not estimate.keep
    assert estimate.word() == (3 | 0x7FFF << 2 | 1 << 18 | 63 << 19 | 65535 << 25 | 1 << 41 | 1 << 47
                               | 112 << 48)


def test_estimate_latency_by_reader():
    assert [model.estimate_latency(reader) for reader in range(4)] == [115, 114, 113, 112]
    solution = model.solve(GRAM, (6, 11, 4), 56, 0)
    for reader in range(4):
        estimate = model.Estimate(reader=reader, cycle=300, solution=solution, top_hold=False,
                                  sample_hold=False, current_set=21)
        assert estimate.word() >> 48 == 115 - reader


def test_offset_between_tracks():
    # weights (1, 2, 0) give c = G w and n = 98 w
    solution = model.solve(GRAM, (6, 11, 4), 56, 0)
    assert solution.offset == -10922
    assert not solution.saturated
    assert solution.selected_set == 21
    assert solution.fraction == 32768


def test_fraction_under_floor():
    assert not model.solve(GRAM, (6, 11, 4), 56, 32768).below
    solution = model.solve(GRAM, (6, 11, 4), 56, 32769)
    assert solution.below
    estimate = model.Estimate(reader=0, cycle=0, solution=solution, top_hold=False,
                              sample_hold=False, current_set=5)
    assert estimate.keep and estimate.flag
    assert estimate.flags == 0b1000


def test_singular_gram():
    for gram in ((4, 1, 0, 5, 0, 0), (1, 2, 0, 1, 0, 1)):
        solution = model.solve(gram, (3, 7, 0), 100, 40000)
        assert solution.singular
        assert solution.offset == 0
        assert solution.fraction == 0
        assert not (solution.saturated or solution.nonpositive or solution.below)


def test_denominator_zero_or_less():
    negative = model.solve(GRAM, (-1, -5, -2), 5, 0)
    zero = model.solve(GRAM, (2, -7, 2), 20, 0)
    for solution in (negative, zero):
        assert solution.nonpositive
        assert solution.offset == 0
        assert not (solution.singular or solution.saturated or solution.below)


def test_normalisation_floors_negative_terms():
    # bit length 20 gives a shift of 4, and -131077 >> 4 is -8193
    big = 3 << 18
    solution = model.solve((big, 0, 0, big, 0, big), (131077, big, -131077), big, 0)
    assert solution.offset == -10923


def test_correlation_saturates_to_17_bits():
    solution = model.solve((100, 0, 0, 100, 0, 100), (-70000, 140000, 0), 100, 0)
    assert solution.nonpositive


def test_fir_saturates_to_7_bits():
    assert model.rebuild((127,) * 8, (1,) * 8) == 63
    assert model.rebuild((127,) * 8, (-1,) * 8) == -64
    assert model.rebuild((64, 0, 0, 0, 0, 0, 0, 0), (1,) * 8) == 63
    assert model.rebuild((-65, 0, 0, 0, 0, 0, 0, 0), (1,) * 8) == -64
    assert model.rebuild((1, 2, 3, 4, 5, 6, 7, 8), (1, -1, 1, -1, 0, 0, 0, 0)) == -2


def test_adjacent_alignment_in_bits():
    stimulus = idle(6, dec_valid=1)
    minus = (0x1, 0x3, 0xF, 0x0, 0x8, 0x5)
    plus = (0x2, 0x0, 0xF, 0x7, 0x1, 0xA)
    valid = (1, 1, 0, 1, 1, 1)
    for cycle, ports in enumerate(zip(minus, plus, valid)):
        mark(stimulus, cycle, dec_adj_minus=ports[0], dec_adj_plus=ports[1],
             dec_adj_valid=ports[2])
    mark(stimulus, 0, dec_sector_start=1)
    writes = [RegisterWrite(0, model.register_address("TAP_MINUS_LO"), 1),
              RegisterWrite(0, model.register_address("TAP_PLUS_LO"), 1),
              RegisterWrite(0, model.register_address("SKEW_MINUS"), 5),
              RegisterWrite(0, model.register_address("SKEW_PLUS"), 6),
              RegisterWrite(0, model.register_address("COMMIT"), 1)]
    estimator = run_small(stimulus, writes)
    assert estimator.rebuilt[MINUS] == [0, 0, 0, 0, 0,
                                        1, -1, -1, -1,
                                        1, 1, -1, -1,
                                        0, 0, 0, 0,
                                        -1, -1, -1, -1,
                                        -1, -1, -1]
    assert estimator.rebuilt[PLUS] == [0, 0, 0, 0, 0, 0,
                                       -1, 1, -1, -1,
                                       -1, -1, -1, -1,
                                       0, 0, 0, 0,
                                       1, 1, 1, -1,
                                       1, -1]


def test_adjacent_gap_holds_the_sector():
    stimulus = idle(600, dec_valid=1, dec_adj_valid=1)
    mark(stimulus, 20, dec_sector_start=1)
    mark(stimulus, 200, dec_adj_valid=0)
    mark(stimulus, 299, dec_sector_end=1)
    mark(stimulus, 310, dec_adj_valid=0)
    mark(stimulus, 320, dec_sector_start=1)
    mark(stimulus, 599, dec_sector_end=1)
    estimator = run_small(stimulus)
    held = [estimate.top_hold for estimate in estimator.estimates]
    assert held == [True] * 4 + [False] * 4
    for estimate in estimator.estimates[:4]:
        assert estimate.keep
        assert estimate.flags & 0b10000


def test_shadow_registers_wait_for_commit_and_start():
    stimulus = idle(40, dec_valid=1, dec_main=0xF)
    mark(stimulus, 5, dec_sector_start=1)
    mark(stimulus, 30, dec_sector_start=1)
    tap = model.register_address("TAP_MAIN_LO")
    writes = [RegisterWrite(0, tap, 5),
              RegisterWrite(10, model.register_address("COMMIT"), 1),
              RegisterWrite(12, tap, 7),
              RegisterWrite(20, model.register_address("SAMPLE_DELAY", 2), 9),
              RegisterWrite(34, tap, 7)]
    estimator = run_small(stimulus, writes)
    assert [okay for *_, okay in estimator.responses] == [True, True, False, False, True]
    assert set(estimator.rebuilt[MAIN][:4 * 30]) == {0}
    assert set(estimator.rebuilt[MAIN][4 * 30:]) == {5}
    assert estimator.delays[2] == [0] * 40


D_MIN = 48
SKEW_MINUS = model.register_address("SKEW_MINUS")
SKEW_PLUS = model.register_address("SKEW_PLUS")
COMMIT = model.register_address("COMMIT")


def top_estimator():
    estimator = model.Estimator(skew_reset=D_MIN, sample_delay_reset=generate_cases.L_MIN)
    assert estimator.write(model.register_address("TAP_MAIN_LO"), 0x0102_0304)
    assert estimator.write(SKEW_MINUS, 1000)
    assert estimator.write(SKEW_PLUS, 2000)
    return estimator


def top_registers(estimator):
    return (repr(estimator.shadow_taps), tuple(estimator.shadow_skew), tuple(estimator.skew),
            estimator.commit_pending)


def test_skew_write_of_d_max_is_taken():
    estimator = top_estimator()
    assert estimator.write(SKEW_MINUS, 8163)
    assert estimator.write(SKEW_PLUS, 8163)
    assert estimator.shadow_skew == [8163, 8163]


@pytest.mark.parametrize("data", [8164, 8191, D_MIN - 1, 0, 0xFFFF_FFFF])
def test_skew_write_outside_the_range_changes_nothing(data):
    estimator = top_estimator()
    before = top_registers(estimator)
    assert not estimator.write(SKEW_MINUS, data)
    assert not estimator.write(SKEW_PLUS, data)
    assert top_registers(estimator) == before


def test_skew_write_ignores_bits_above_the_field():
    estimator = top_estimator()
    assert estimator.write(SKEW_MINUS, 8192 + D_MIN)
    assert estimator.write(SKEW_PLUS, 0xFFFF_E000 | 8163)
    assert estimator.shadow_skew == [D_MIN, 8163]
    assert not estimator.write(SKEW_PLUS, 8192 + 8164)
    assert estimator.shadow_skew == [D_MIN, 8163]


def test_skew_write_while_a_commit_is_pending_stays_refused():
    stimulus = idle(40, dec_valid=1, dec_main=0xF)
    mark(stimulus, 20, dec_sector_start=1)
    writes = [RegisterWrite(0, SKEW_MINUS, 1000),
              RegisterWrite(1, COMMIT, 1),
              RegisterWrite(5, SKEW_MINUS, 8164),
              RegisterWrite(6, SKEW_PLUS, 8191),
              RegisterWrite(7, SKEW_MINUS, 8163),
              RegisterWrite(8, SKEW_PLUS, 8192 + D_MIN),
              RegisterWrite(30, SKEW_PLUS, 8164)]
    estimator = model.run(stimulus, writes, skew_reset=D_MIN,
                          sample_delay_reset=generate_cases.L_MIN, fill_margin=0)
    assert [okay for *_, okay in estimator.responses] == [True, True, False, False, False, False, False]
    assert estimator.skew == [1000, D_MIN]
    assert estimator.shadow_skew == [1000, D_MIN]
    assert not estimator.commit_pending


def test_sector_rules():
    stimulus = idle(700, dec_valid=1, dec_adj_valid=1, smp_data=(1 << 128) // 255)
    mark(stimulus, 10, dec_sector_start=1)
    mark(stimulus, 100, dec_sector_start=1)
    mark(stimulus, 400, dec_sector_end=1)
    mark(stimulus, 450, dec_sector_end=1)
    mark(stimulus, 500, dec_sector_start=1, dec_valid=0)
    mark(stimulus, 699, dec_sector_end=1)
    for cycle in range(200, 210):
        mark(stimulus, cycle, dec_valid=0)
    for phases in (2, 3, 4):
        estimator = run_small(stimulus, phases=phases)
        assert [estimate.cycle for estimate in estimator.estimates] == [400] * 4
        assert estimator.estimates[0].energy == phases * 291


def test_sector_length_limits():
    stimulus = idle(300, dec_valid=1)
    mark(stimulus, 10, dec_sector_start=1)
    mark(stimulus, 264, dec_sector_end=1)
    with pytest.raises(ValueError, match="255 cycles"):
        run_small(stimulus)


def test_buffer_fill_at_sector_start():
    stimulus = idle(380, dec_valid=1, dec_adj_valid=1)
    mark(stimulus, 60, dec_sector_start=1)
    mark(stimulus, 359, dec_sector_end=1)
    writes = [RegisterWrite(0, model.register_address("SAMPLE_DELAY", 1), 200),
              RegisterWrite(0, model.register_address("COMMIT"), 1)]
    with pytest.raises(ValueError, match="before the buffers have filled"):
        model.run(stimulus, writes, skew_reset=0, sample_delay_reset=0)
    estimator = model.run(stimulus, writes, skew_reset=0, sample_delay_reset=0, fill_margin=30)
    assert [estimate.sample_hold for estimate in estimator.estimates] == [False, True, False, False]
    assert estimator.estimates[1].flags & 0b100000


def pulsed(cycles, pulses):
    stimulus = idle(cycles)
    for cycle in pulses:
        mark(stimulus, cycle, dec_adj_valid=1)
    return stimulus


STATUS = model.register_address("STATUS")

# four one-cycle pulses make the eight changes that fill the queue
FILL = (0, 2, 4, 6)


def test_change_queue_holds_eight_changes():
    estimator = run_small(pulsed(40, FILL))
    assert estimator.queued_changes == list(range(8))
    assert not estimator.overflowed
    estimator = run_small(pulsed(40, FILL + (20,)))
    assert estimator.overflows == [20]
    assert estimator.overflowed
    assert estimator.queued_valid == 0


def test_refused_change_is_refused_until_the_port_returns():
    stimulus = pulsed(40, FILL)
    for cycle in range(20, 23):
        mark(stimulus, cycle, dec_adj_valid=1)
    assert run_small(stimulus).overflows == [20, 21, 22]


def test_change_leaves_the_queue_after_its_retention():
    assert run_small(pulsed(2100, FILL + (2048,))).overflows == [2048]
    estimator = run_small(pulsed(2100, FILL + (2049,)))
    assert estimator.overflows == []
    assert estimator.queued_changes[-2:] == [2049, 2050]


def test_status_write_clears_overflow():
    writes = [RegisterWrite(30, STATUS, 0x2)]
    estimator = run_small(pulsed(40, FILL + (20,)), writes)
    assert not estimator.overflowed
    assert estimator.responses[0][3]


def test_status_write_without_overflow():
    writes = [RegisterWrite(5, STATUS, 0xFFFFFFFF), RegisterWrite(30, STATUS, 0x2)]
    estimator = run_small(pulsed(40, ()), writes)
    assert not estimator.overflowed
    assert [okay for *_, okay in estimator.responses] == [True, True]


def test_status_write_of_zero_keeps_overflow():
    for data in (0x0, 0x1, 0xFFFFFFFD):
        estimator = run_small(pulsed(40, FILL + (20,)), [RegisterWrite(30, STATUS, data)])
        assert estimator.overflowed
        assert estimator.responses[0][3]


def test_overflow_in_the_clearing_cycle_keeps_the_bit():
    stimulus = pulsed(40, FILL + (20,))
    assert run_small(stimulus, [RegisterWrite(20, STATUS, 0x2)]).overflowed
    assert not run_small(stimulus, [RegisterWrite(21, STATUS, 0x2)]).overflowed
    assert run_small(stimulus, [RegisterWrite(19, STATUS, 0x2)]).overflowed


def test_overflow_puts_nearby_sectors_out_of_reach():
    stimulus = pulsed(5000, FILL + (20,))
    for cycle in range(4000, 5000):
        mark(stimulus, cycle, dec_valid=1)
    mark(stimulus, 4000, dec_sector_start=1)
    mark(stimulus, 4300, dec_sector_end=1)
    with pytest.raises(ValueError, match="within reach of an adjacent change queue overflow"):
        run_small(stimulus)


@pytest.mark.parametrize("case", [case.name for case in generate_cases.CASES])
def test_case_replays_from_files(case):
    stimulus, writes, expected = model.read_case(CASES, case)
    estimator = model.run(stimulus, writes, generate_cases.correlated_phases(PACKAGE),
                          skew_reset=generate_cases.SKEW_LOWEST,
                          sample_delay_reset=generate_cases.L_MIN)
    assert [estimate.word() for estimate in estimator.estimates] == expected


def test_case_files_are_up_to_date(tmp_path):
    generate_cases.generate(tmp_path, PACKAGE)
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated == sorted(path.name for path in CASES.glob("*.mem"))
    for name in generated:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def compact_bank_after(commands):
    estimator = model.Estimator(skew_reset=D_MIN, sample_delay_reset=generate_cases.L_MIN,
                                bank_form="compact")
    for name, data in commands:
        assert estimator.write(model.register_address(name, 1), data)
    return estimator


def test_compact_bank_holds_beat_b_of_set_s_in_word_4s_plus_b():
    words = [0x1000_0000 + w for w in range(8)]
    estimator = compact_bank_after([(f"STAGE{w}", words[w]) for w in range(8)] + [("BANK_CMD", 5)])
    for beat in range(4):
        assert estimator.bank[1][4 * 5 + beat] == [words[2 * beat], words[2 * beat + 1]]
    assert estimator.bank[1][4 * 5 - 1] == [None, None]
    assert estimator.bank[1][4 * 6] == [None, None]
    assert estimator._beats(1, 5) == tuple(words[2 * b + 1] << 32 | words[2 * b] for b in range(4))


def test_compact_commit_keeps_words_not_staged():
    full = [(f"STAGE{w}", 0x100 + w) for w in range(8)] + [("BANK_CMD", 9)]
    estimator = compact_bank_after(full + [("STAGE3", 0xABC), ("BANK_CMD", 9), ("BANK_CMD", 0x109)])
    assert estimator.staging[1] == [0x100, 0x101, 0x102, 0xABC, 0x104, 0x105, 0x106, 0x107]
    assert estimator.bank[1][4 * 9 + 1] == [0x102, 0xABC]


def test_both_bank_forms_stream_the_same_sets():
    stimulus, writes, expected = model.read_case(CASES, generate_cases.CASES[0].name)
    streamed = []
    for form in ("wide", "compact"):
        estimator = model.run(stimulus, writes, generate_cases.correlated_phases(PACKAGE),
                              skew_reset=generate_cases.SKEW_LOWEST,
                              sample_delay_reset=generate_cases.L_MIN, bank_form=form)
        assert [estimate.word() for estimate in estimator.estimates] == expected
        streamed.append(estimator.selections)
    assert streamed[0] == streamed[1]
