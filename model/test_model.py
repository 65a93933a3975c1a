"""Checks of the reference model and the shared tables."""
import random
import unittest
from unittest import mock

import scb_model as model
import scb_tables as tables

POLYNOMIAL = (1 << 64) | (1 << 4) | (1 << 3) | (1 << 1) | 1
PERIOD = (1 << 64) - 1
PERIOD_FACTORS = (3, 5, 17, 257, 641, 65537, 6700417)
INJECT_BITS = 4
PATTERN_LENGTH = 48


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def parity(value):
    return bin(value).count("1") & 1


# GF(2) helpers
def gf2_reduce(equations):
    """Row-reduce (mask, value) pairs. Returns the pivots, or None if inconsistent."""
    pivots = {}
    for mask, value in equations:
        while mask:
            top = mask.bit_length() - 1
            if top not in pivots:
                pivots[top] = (mask, value)
                break
            mask ^= pivots[top][0]
            value ^= pivots[top][1]
        if not mask and value:
            return None
    return pivots


def gf2_solve(equations):
    pivots = gf2_reduce(equations)
    if pivots is None:
        return None
    solution = 0
    for top in sorted(pivots):
        mask, value = pivots[top]
        solution |= (value ^ parity(mask & solution & ~(1 << top))) << top
    return solution


def ring_matrix():
    """Row i holds the ring bits of the previous state that reach bit i."""
    return model.ring_step([1 << j for j in range(tables.RING_BITS)], [0] * INJECT_BITS)


def matrix_multiply(left, right):
    result = []
    for row in left:
        value = 0
        for k in range(len(right)):
            if row >> k & 1:
                value ^= right[k]
        result.append(value)
    return result


def matrix_power(matrix, exponent):
    result = [1 << i for i in range(len(matrix))]
    while exponent:
        if exponent & 1:
            result = matrix_multiply(result, matrix)
        matrix = matrix_multiply(matrix, matrix)
        exponent >>= 1
    return result


def symbolic_scan_in(length):
    """Scan-in bits of every shift of one pattern as masks of the injected variables."""
    state = model.ring_clear()
    shifts = []
    for row in range(length):
        state = model.ring_step(state, [1 << INJECT_BITS * row + k for k in range(INJECT_BITS)])
        shifts.append(model.phase_shift(state))
    return shifts


def unreached_bits(shifts, first_shift):
    return sum(1 for bits in shifts[first_shift:] for bit in bits if bit == 0)


# checks
def check_polynomial():
    # Krylov sequence from ring bit 0 gives the minimal polynomial, which is
    # the characteristic one when the first 64 vectors are independent.
    vectors = [1]
    for _ in range(tables.RING_BITS):
        state = model.ring_step(model.unpack_bits(vectors[-1], tables.RING_BITS), [0] * INJECT_BITS)
        vectors.append(model.pack_bits(state))
    require(len(gf2_reduce((v, 0) for v in vectors[:-1])) == tables.RING_BITS,
            "ring bit 0 does not span the ring")
    equations = []
    for bit in range(tables.RING_BITS):
        mask = sum((v >> bit & 1) << k for k, v in enumerate(vectors[:-1]))
        equations.append((mask, vectors[-1] >> bit & 1))
    found = (1 << tables.RING_BITS) | gf2_solve(equations)
    require(found == POLYNOMIAL, f"characteristic polynomial {found:#x}")


def check_period():
    product = 1
    for factor in PERIOD_FACTORS:
        product *= factor
    require(product == PERIOD, "factor list")
    matrix = ring_matrix()
    identity = [1 << i for i in range(tables.RING_BITS)]
    require(matrix_power(matrix, PERIOD) == identity, "period does not divide 2^64 - 1")
    for factor in PERIOD_FACTORS:
        require(matrix_power(matrix, PERIOD // factor) != identity,
                f"period divides (2^64 - 1) / {factor}")


def check_phase_loads():
    loads = [0] * tables.RING_BITS
    for taps in tables.PHASE_TAPS:
        require(len(set(taps)) == 3, f"scan-in taps {taps} are not three ring bits")
        for tap in taps:
            loads[tap] += 1
    require(loads == [3] * tables.RING_BITS, f"ring bit loads {loads}")


def check_compactor_triples():
    triples = tables.COMPACT_TRIPLES
    require(all(len(set(t)) == 3 and max(t) < tables.OUTPUTS for t in triples), "bad triple")
    require(len(set(triples)) == 56, f"{len(set(triples))} distinct triples")
    pairs = tuple((a, b) for a in range(tables.CHAINS) for b in range(a + 1, tables.CHAINS)
                  if triples[a] == triples[b])
    require(pairs == tables.SHARED_PAIRS and len(pairs) == 8, f"shared pairs {pairs}")


def check_pairs_cancel():
    for a, b in tables.SHARED_PAIRS:
        require(model.compact(1 << a | 1 << b) == 0, f"pair {a}, {b} does not cancel")


def check_single_errors_show():
    for chain in range(tables.CHAINS):
        require(model.compact(1 << chain) != 0, f"chain {chain} is invisible")
        require(model.compact(1 << chain, mask=1 << chain) == 0, f"chain {chain} ignores its mask")


def check_initialization():
    shifts = symbolic_scan_in(PATTERN_LENGTH)
    unreached = unreached_bits(shifts, model.INIT_ROWS)
    require(unreached == 0, f"{unreached} scan-in bits after initialization see no variable")
    return unreached, min(bin(bit).count("1") for bits in shifts[model.INIT_ROWS:] for bit in bits)


def check_gap_without_initialization():
    unreached = unreached_bits(symbolic_scan_in(PATTERN_LENGTH), 0)
    require(unreached > 0, "every scan-in bit sees a variable from the first shift")
    return unreached


def pattern_rank(length):
    shifts = symbolic_scan_in(length)
    return len(gf2_reduce((bit, 0) for bits in shifts[model.INIT_ROWS:] for bit in bits))


def check_rank():
    # Shift 16 sees the whole ring, and the four bits injected at that shift
    # fold into it, so each later shift adds four more.
    rank = pattern_rank(PATTERN_LENGTH)
    expected = tables.RING_BITS + INJECT_BITS * (PATTERN_LENGTH - model.INIT_ROWS - 1)
    require(rank == expected, f"rank {rank}, expected {expected}")
    return rank


def independent_cares(length, seed):
    """Care bits (shift, chain, value) with one independent equation each, as many as the rank."""
    generator = random.Random(seed)
    shifts = symbolic_scan_in(length)
    positions = [(s, j) for s in range(model.INIT_ROWS, length) for j in range(tables.CHAINS)]
    generator.shuffle(positions)
    chosen, pivots = [], {}
    for shift, chain in positions:
        mask = shifts[shift][chain]
        while mask and mask.bit_length() - 1 in pivots:
            mask ^= pivots[mask.bit_length() - 1]
        if mask:
            pivots[mask.bit_length() - 1] = mask
            chosen.append((shift, chain, generator.getrandbits(1)))
    return chosen, positions


def check_care_bits(length, cares):
    shifts = symbolic_scan_in(length)
    solution = gf2_solve([(shifts[s][j], value) for s, j, value in cares])
    require(solution is not None, "care bits cannot be met")
    rows = [model.row_pack([model.field_pack(solution >> INJECT_BITS * n & 15, 0, 0)])
            for n in range(length)]
    test = model.ScanTest(length, 1, rows, [0])
    result = model.simulate(test, [model.CoreGroup(1)])
    for shift, chain, value in cares:
        require(result.scan_in[shift][0] >> chain & 1 == value, f"care bit {shift}, {chain} missed")


def check_clear_at_first_row():
    # two patterns, so the second starts from a ring that is not empty
    generator = random.Random(5)
    length = 20
    rows = [model.row_pack([model.field_pack(generator.getrandbits(4), 0, 0)])
            for _ in range(2 * length)]
    result = model.simulate(model.ScanTest(length, 2, rows, [0]), [model.CoreGroup(1)])
    for pattern in range(2):
        inject = model.unpack_bits(model.row_field(rows[pattern * length], 0) & 15, INJECT_BITS)
        first = model.pack_bits(model.phase_shift(model.ring_step([0] * 64, inject)))
        require(result.scan_in[pattern * length][0] == first, f"pattern {pattern} not cleared")


def check_word_layout():
    known = [
        (model.fail_word(3, 17, 5, 0x81), 0xA000308AC0800000),
        (model.encode("REPLY", address=0x2D, value=0x12345678), 0x80002D0012345678),
        (model.encode("ERROR", code=5, opcode=4), 0x9540000000000000),
        (model.done_word(7, 300), 0xB00000070000012C),
        (model.encode("NOTICE", link_reset=1, core_reset=1), 0xC000000000000003),
        (model.start_packet(512, 65535)[0], 0x300002000000FFFF),
        (model.write_packet(0x1D, 0xDEADBEEF)[0], 0x10001D00DEADBEEF),
        (model.read_packet(0x05)[0], 0x2000050000000000),
        (model.rows_packet([0, 0, 0])[0], 0x4000000000000003),
    ]
    for found, expected in known:
        require(found == expected, f"word {found:#018x}, expected {expected:#018x}")
        name, fields = model.decode(expected)
        require(model.encode(name, **fields) == expected, f"{name} does not round-trip")


BAD_TABLES = [
    (check_polynomial, tables, "RING_FEEDBACK", (4, 2, 1)),
    (check_period, tables, "RING_FEEDBACK", (32,)),
    (check_phase_loads, tables, "PHASE_TAPS", ((0, 11, 46),) + tables.PHASE_TAPS[1:]),
    (check_compactor_triples, tables, "COMPACT_TRIPLES",
     tables.COMPACT_TRIPLES[:5] + tables.COMPACT_TRIPLES[6:7] * 2 + tables.COMPACT_TRIPLES[7:]),
    (check_pairs_cancel, tables, "COMPACT_TRIPLES", tables.COMPACT_TRIPLES[:63] + ((0, 1, 3),)),
    (check_single_errors_show, tables, "COMPACT_TRIPLES",
     tables.COMPACT_TRIPLES[:9] + ((2, 2),) + tables.COMPACT_TRIPLES[10:]),
    (check_initialization, tables, "INJECT_TAPS", (0, 1, 2, 3)),
    (check_gap_without_initialization, model, "ring_clear",
     lambda: [1 << 4096 + j for j in range(64)]),
    (check_rank, tables, "INJECT_TAPS", (0, 0, 16, 32)),
    (check_clear_at_first_row, model, "ring_clear", lambda: [1] + [0] * 63),
    (check_word_layout, model, "WORD_FIELDS",
     dict(model.WORD_FIELDS, FAIL=(0xA, (("pattern", 59, 44), ("shift", 43, 35),
                                        ("channel", 34, 31), ("mismatch", 31, 24))))),
]


class TableTests(unittest.TestCase):
    def test_polynomial(self):
        check_polynomial()

    def test_period(self):
        check_period()

    def test_phase_shifter_loads(self):
        check_phase_loads()

    def test_compactor_triples(self):
        check_compactor_triples()

    def test_shared_pairs_cancel(self):
        check_pairs_cancel()

    def test_single_errors_show(self):
        check_single_errors_show()

    def test_bad_tables_are_caught(self):
        for check, owner, name, bad in BAD_TABLES:
            with self.subTest(check=check.__name__), mock.patch.object(owner, name, bad):
                with self.assertRaises(AssertionError):
                    check()


class InitializationTests(unittest.TestCase):
    def test_initialization(self):
        with_rows, fewest = check_initialization()
        without_rows = check_gap_without_initialization()
        total = tables.CHAINS * PATTERN_LENGTH
        print(f"\nscan-in bits with no injected variable, L = {PATTERN_LENGTH}:"
              f" {with_rows} of {total - tables.CHAINS * model.INIT_ROWS} from shift 16"
              f" (fewest variables {fewest}),"
              f" {without_rows} of {total} from shift 0 without initialization rows")

    def test_rank_and_care_bits(self):
        rank = check_rank()
        cares, _ = independent_cares(PATTERN_LENGTH, seed=11)
        self.assertEqual(len(cares), rank)
        check_care_bits(PATTERN_LENGTH, cares)
        print(f"\nrank of one pattern, L = {PATTERN_LENGTH}: {rank} of"
              f" {INJECT_BITS * PATTERN_LENGTH} variables, {rank} care bits met")

    def test_care_bits_beyond_rank_fail(self):
        cares, positions = independent_cares(PATTERN_LENGTH, seed=11)
        shifts = symbolic_scan_in(PATTERN_LENGTH)
        solution = gf2_solve([(shifts[s][j], value) for s, j, value in cares])
        used = {(s, j) for s, j, _ in cares}
        shift, chain = next(p for p in positions if p not in used)
        extra = (shift, chain, 1 ^ parity(shifts[shift][chain] & solution))
        with self.assertRaises(AssertionError):
            check_care_bits(PATTERN_LENGTH, cares + [extra])

    def test_clear_at_first_row(self):
        check_clear_at_first_row()


class FormatTests(unittest.TestCase):
    def test_words(self):
        check_word_layout()

    def test_row_packing(self):
        row = model.row_pack([model.field_pack(0x5, 0xA3, 0x21)], compare_enable=True)
        self.assertEqual(model.row_to_words(row), [0x21A35, 0, 0, 1 << 60])
        self.assertEqual(model.words_to_row(model.row_to_words(row)), row)
        self.assertEqual(model.macro_word(row, 7), 1 << 28)
        full = model.row_pack([0] * 13 + [0x3FFFF], end_of_test=True)
        self.assertEqual(model.row_to_words(full)[3], 0x3FFFF << 42 | 1 << 61)
        self.assertTrue(model.row_end_of_test(full) and not model.row_compare_enable(full))
        with self.assertRaises(ValueError):
            model.field_pack(16, 0, 0)

    def test_mask_codes(self):
        self.assertEqual(model.dynamic_mask(0x00), 0)
        self.assertEqual(model.dynamic_mask(0x13), 0xF000)
        self.assertEqual(model.dynamic_mask(0x2F), model.ALL_CHAINS >> 4)
        self.assertEqual(model.dynamic_mask(0x35), model.ALL_CHAINS)
        self.assertEqual(model.chain_mask(1 << 63, 0x10), 1 << 63 | 0xF)

    def test_inject_taps(self):
        for k in range(INJECT_BITS):
            inject = [int(k == n) for n in range(INJECT_BITS)]
            self.assertEqual(model.pack_bits(model.ring_step(model.ring_clear(), inject)), 1 << 16 * k)


def random_test(channels=3, length=20, count=3, seed=1, masks=None):
    generator = random.Random(seed)
    rows = []
    for _ in range(length * count):
        fields = [model.field_pack(generator.getrandbits(4), 0, 0) for _ in range(channels)]
        rows.append(model.row_pack(fields, compare_enable=True))
    return model.ScanTest(length, count, rows, masks or [0] * channels)


def groups_for(test, response=model.mix_response):
    lengths = [1 + j % (test.length - model.INIT_ROWS) for j in range(tables.CHAINS)]
    return [model.CoreGroup(lengths, response) for _ in test.static_masks]


def golden(test):
    result = model.simulate(test, groups_for(test))
    test.rows = model.with_expected(test.rows, result.compacted)
    return test


def flip_cells(chains_hit):
    def response(chains):
        captured = model.mix_response(chains)
        for chain in chains_hit:
            captured[chain][0] ^= 1
        return captured
    return response


class FlowTests(unittest.TestCase):
    def test_golden_run_passes(self):
        test = golden(random_test())
        result = model.simulate(test, groups_for(test))
        self.assertEqual(result.words, [model.done_word(3, 0)])

    def test_fault_gives_ordered_fail_records(self):
        test = golden(random_test())
        groups = groups_for(test)
        groups[2] = groups_for(test, flip_cells([9]))[2]
        result = model.simulate(test, groups)
        self.assertTrue(result.fails)
        records = [model.decode(word)[1] for word in result.fails]
        for record in records:
            self.assertEqual((record["channel"], record["mismatch"]), (2, 0x45))
            self.assertGreaterEqual(record["pattern"], 1)
        keys = [(r["pattern"], r["shift"], r["channel"]) for r in records]
        self.assertEqual(keys, sorted(keys))
        self.assertEqual(result.done, model.done_word(3, len(result.fails)))

    def test_shared_pair_cancels_in_a_test(self):
        test = golden(random_test())
        for chains_hit, fails_expected in (([0, 56], False), ([56], True)):
            result = model.simulate(test, groups_for(test, flip_cells(chains_hit)))
            self.assertEqual(bool(result.fails), fails_expected, chains_hit)

    def test_masks_hide_a_fault(self):
        test = golden(random_test(masks=[1 << 9] * 3))
        groups = groups_for(test, flip_cells([9]))
        self.assertEqual(model.simulate(test, groups).fails, [])

        # mask group 2 (chains 8 to 11) at every shift of every channel
        test = random_test()
        group_code = sum(model.field_pack(0, 0, 0x12) << model.FIELD_BITS * c for c in range(3))
        test.rows = [row | group_code for row in test.rows]
        test = golden(test)
        groups = groups_for(test, flip_cells([9]))
        self.assertEqual(model.simulate(test, groups).fails, [])

    def test_end_of_test_skips_capture(self):
        captures = []

        def counted(chains):
            captures.append(1)
            return model.mix_response(chains)
        test = random_test(channels=1)
        test.rows[-1] |= 1 << model.END_OF_TEST_BIT
        model.simulate(test, groups_for(test, counted))
        self.assertEqual(len(captures), test.count - 1)

    def test_table_mismatch_gives_fails(self):
        test = golden(random_test())
        bad = tables.PHASE_TAPS[:1] + ((1, 11, 45),) + tables.PHASE_TAPS[2:]
        with mock.patch.object(tables, "PHASE_TAPS", bad):
            result = model.simulate(test, groups_for(test))
        self.assertTrue(result.fails)

    def test_link_words(self):
        test = random_test(channels=2, length=17, count=1, masks=[0x123456789, 0])
        words = model.link_words(test, rows_per_packet=3)
        self.assertEqual(words[:6], model.write_packet(model.REG_CONTROL, 0)
                         + model.write_packet(0x10, 0x23456789) + model.write_packet(0x20, 0x1)
                         + model.write_packet(0x11, 0) + model.write_packet(0x21, 0)
                         + model.start_packet(17, 1))
        self.assertEqual(len(words), 6 + 6 + 17 * 4)
        self.assertEqual(model.decode(words[-9]), ("ROWS", {"rows": 2}))


def check_clear_against_records(records=(3, 5, 7, 9), cycles=14):
    """A clear of fail_seen applied at every cycle in turn, with records counted two cycles apart."""
    for clear_cycle in range(cycles):
        status = model.Status()
        status.cycle(record_written=True)
        for cycle in range(cycles):
            status.cycle(write=model.FAIL_SEEN if cycle == clear_cycle else 0,
                         record_written=cycle in records, test_active=True)
        later = any(cycle >= clear_cycle for cycle in records)
        require(bool(status.read() & model.FAIL_SEEN) == later,
                f"clear at cycle {clear_cycle}, records at {records}")


def clear_beats_set(self, write=0, record_written=False, error=False, flush=False, test_active=False):
    self.sticky |= model.FAIL_SEEN if record_written and not flush else 0
    self.sticky &= ~(write & model.STICKY)


class StatusTests(unittest.TestCase):
    def test_id(self):
        self.assertEqual(model.id_value(14), 0x5CB0110E)
        self.assertEqual(model.id_value(14, revision=0), 0x5CB0010E)
        value = model.id_value(10)
        self.assertEqual((value >> 16, value >> 12 & 0xF, value >> 8 & 0xF, value & 0xFF),
                         (0x5CB0, model.METAL_REVISION, 1, 10))

    def test_reset_value(self):
        self.assertEqual(model.Status().read(), model.CORE_RESET)

    def test_fail_seen_is_sticky(self):
        status = model.Status()
        status.cycle(record_written=True, test_active=True)
        # later tests, STARTs and W1C of every other bit leave it
        for write in (0, model.ERROR_SEEN, 0xFFFFFFEF, 0):
            status.cycle(write=write, test_active=write == 0)
            self.assertTrue(status.read() & model.FAIL_SEEN, hex(write))
        self.assertEqual(status.read(), model.FAIL_SEEN)
        status.cycle(write=model.FAIL_SEEN)
        self.assertEqual(status.read(), 0)

    def test_read_in_the_cycle_of_a_set(self):
        status = model.Status()
        reply = status.read(test_active=True)
        status.cycle(record_written=True, test_active=True)
        self.assertEqual(reply & model.FAIL_SEEN, 0)
        self.assertTrue(status.read() & model.FAIL_SEEN)

    def test_set_wins_over_clear(self):
        status = model.Status()
        status.cycle(write=model.STICKY, record_written=True)
        self.assertEqual(status.read(), model.FAIL_SEEN)
        check_clear_against_records()
        with mock.patch.object(model.Status, "cycle", clear_beats_set):
            with self.assertRaises(AssertionError):
                check_clear_against_records()

    def test_link_reset_keeps_it(self):
        status = model.Status()
        status.cycle(flush=True)
        self.assertEqual(status.read(), model.CORE_RESET)
        status.cycle(record_written=True, test_active=True)
        status.cycle(flush=True, test_active=True)
        self.assertEqual(status.read(), model.CORE_RESET | model.LINK_ABORT | model.FAIL_SEEN)

    def test_record_in_the_flush_is_not_counted(self):
        status = model.Status()
        status.cycle(record_written=True, flush=True, test_active=True)
        self.assertEqual(status.read() & model.FAIL_SEEN, 0)

    def test_core_reset_clears_it(self):
        status = model.Status()
        status.cycle(write=model.STICKY, record_written=True, error=True)
        status.core_reset()
        self.assertEqual(status.read(), model.STATUS_RESET)



class NoticeTests(unittest.TestCase):
    def test_power_up_reports_both(self):
        causes = model.NoticeCauses()
        self.assertEqual(causes.notice(), model.encode("NOTICE", link_reset=1, core_reset=1))

    def test_taken_notice_clears_its_causes(self):
        causes = model.NoticeCauses()
        causes.taken(causes.notice())
        self.assertEqual(causes.pending, 0)

    def test_lost_notice_keeps_the_core_cause(self):
        # core reset, its NOTICE lost to a link reset before it was taken
        causes = model.NoticeCauses()
        causes.taken(causes.notice())
        causes.reset(core=True)
        lost = causes.notice()
        causes.reset(link=True)
        self.assertEqual(model.decode(lost)[1], {"link_reset": 0, "core_reset": 1})
        causes.taken(causes.notice())
        self.assertEqual(causes.pending, 0)

    def test_reset_after_the_notice_left_stays_pending(self):
        causes = model.NoticeCauses()
        causes.taken(causes.notice())
        causes.reset(link=True)
        sent = causes.notice()
        causes.reset(core=True)
        causes.taken(sent)
        self.assertEqual(causes.pending, 0b01)

    def test_other_words_are_refused(self):
        with self.assertRaises(ValueError):
            model.NoticeCauses().taken(model.done_word(1, 0))

if __name__ == "__main__":
    unittest.main()
