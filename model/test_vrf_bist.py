# ----------------------------------------------------------------------------
# test_vrf_bist.py  Unit checks of the BIST model
# ----------------------------------------------------------------------------

import unittest

import vrf_bist


class Polynomial(unittest.TestCase):

    def test_primitive(self):
        self.assertTrue(vrf_bist.is_primitive(vrf_bist.POLYNOMIAL))
        self.assertTrue(vrf_bist.is_primitive(vrf_bist.reciprocal(vrf_bist.POLYNOMIAL)))

    def test_not_primitive(self):
        # (x^32 + x^22 + x^2 + x + 1)^2 has an odd constant term but is reducible
        square = (1 << 64) | (1 << 44) | (1 << 4) | (1 << 2) | 1
        self.assertFalse(vrf_bist.is_primitive(square))
        self.assertFalse(vrf_bist.is_primitive((1 << 64) | 1))

    def test_small_degree(self):
        self.assertTrue(vrf_bist.is_primitive(0b10011, factors=(3, 5)))
        self.assertFalse(vrf_bist.is_primitive(0b11111, factors=(3, 5)))

    def test_lfsr_period(self):
        self.assertTrue(vrf_bist.lfsr_period_is_maximal())

        def short_step(state):
            return ((state << 1) & vrf_bist.MASK) | ((state >> 63) & 1)

        self.assertFalse(vrf_bist.lfsr_period_is_maximal(short_step))


class Sequence(unittest.TestCase):

    def test_lfsr_step(self):
        self.assertEqual(vrf_bist.lfsr_step(1 << 63), 1)
        self.assertEqual(vrf_bist.lfsr_step(0b1101), 0b11011)
        self.assertEqual(vrf_bist.lfsr_step(0b0001), 0b00011)
        self.assertEqual(vrf_bist.pattern()[0], vrf_bist.SEED)

    def test_each_cell_sees_both_values(self):
        true_words = vrf_bist.pattern()
        for word in true_words:
            complement = ~word & vrf_bist.MASK
            self.assertEqual(word ^ complement, vrf_bist.MASK)

    def test_golden_is_stable(self):
        self.assertEqual(vrf_bist.golden_signature(), vrf_bist.golden_signature())
        self.assertNotEqual(vrf_bist.golden_signature(), 0)

    def test_signature_depends_on_seed(self):
        def first_pass(seed):
            signature = 0
            for word in vrf_bist.pattern(seed=seed):
                signature = vrf_bist.misr_step(signature, word)
            return signature

        self.assertNotEqual(first_pass(0x1234), 0)
        self.assertNotEqual(first_pass(0x1234), first_pass(0x1235))
        self.assertNotEqual(first_pass(vrf_bist.SEED), first_pass(vrf_bist.lfsr_step(vrf_bist.SEED)))

    def test_misr_step(self):
        self.assertEqual(vrf_bist.misr_step(1 << 63, 0), 0x1B)
        self.assertEqual(vrf_bist.misr_step(0b101, 0b1), 0b1011)

    def test_stuck_at_cells(self):
        golden = vrf_bist.golden_signature()
        for address, bit in ((0, 0), (0, 63), (17, 31), (42, 5), (63, 0), (63, 63)):
            for value in (0, 1):
                memory = vrf_bist.Memory((address, bit, value))
                self.assertNotEqual(vrf_bist.run_bist(memory), golden, (address, bit, value))

    def test_stuck_at_one_pass_each(self):
        for address, bit in ((3, 9), (60, 40)):
            passes = {vrf_bist.stuck_at_pass(address, bit, value) for value in (0, 1)}
            self.assertEqual(passes, {0, 1})
