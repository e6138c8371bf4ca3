# ----------------------------------------------------------------------------
# test_vrf_model.py  Unit checks of the reference model
# ----------------------------------------------------------------------------

import unittest

import vrf_vectors
from vrf_model import (CAUSE_ABORT, CAUSE_COMMIT, CAUSE_CONFLICT, CAUSE_OPEN, Request,
                       VrfModel, package_levels)


def request(reads=(), writes=(), command=(), level=0):
    built = Request()
    for port, address in reads:
        built.rd_valid[port] = 1
        built.rd_addr[port] = address
    for port, address, data in writes:
        built.wr_valid[port] = 1
        built.wr_addr[port] = address
        built.wr_data[port] = data
    for name in command:
        setattr(built, f"nest_{name}", 1)
    built.nest_level = level
    return built


class ModelCase(unittest.TestCase):

    def setUp(self):
        self.model = VrfModel(levels=8)

    def apply(self, *arguments, **keywords):
        return self.model.apply(request(*arguments, **keywords))

    def read(self, address):
        return self.apply(reads=[(0, address)]).rd_data[0]


# ----------------------------------------------------------------------------
# Reads and writes
# ----------------------------------------------------------------------------

class ReadWrite(ModelCase):

    def test_reset_reads_zero(self):
        result = self.apply(reads=[(port, port * 21) for port in range(6)])
        self.assertEqual(result.rd_data, [0] * 6)
        self.assertEqual((result.depth, result.error), (0, 0))

    def test_read_sees_previous_set_only(self):
        result = self.apply(reads=[(0, 7)], writes=[(1, 7, 0x55)])
        self.assertEqual(result.rd_data[0], 0)
        self.assertEqual(self.read(7), 0x55)

    def test_invalid_ports_ignored(self):
        built = request()
        built.wr_addr = [3, 3, 3]
        built.wr_data = [1, 2, 3]
        built.rd_addr = [3] * 6
        result = self.model.apply(built)
        self.assertEqual(result.rd_data, [0] * 6)
        self.assertEqual(self.read(3), 0)

    def test_highest_port_wins(self):
        self.apply(writes=[(0, 9, 0xA), (1, 9, 0xB), (2, 9, 0xC)])
        self.assertEqual(self.read(9), 0xC)
        self.apply(writes=[(0, 9, 0xD), (1, 9, 0xE)])
        self.assertEqual(self.read(9), 0xE)
        self.apply(writes=[(0, 9, 0xF), (2, 9, 0x1)])
        self.assertEqual(self.read(9), 0x1)

    def test_alternating_ports(self):
        self.apply(writes=[(2, 5, 0xAAAA)])
        self.apply(writes=[(0, 5, 0xBBBB)])
        self.assertEqual(self.read(5), 0xBBBB)


# ----------------------------------------------------------------------------
# Open, commit and abort
# ----------------------------------------------------------------------------

class Nesting(ModelCase):

    def test_visible_is_highest_level(self):
        self.apply(writes=[(0, 1, 0x10)])
        self.apply(command=["open"])
        self.assertEqual(self.read(1), 0x10)
        self.apply(writes=[(0, 1, 0x11)])
        self.assertEqual(self.read(1), 0x11)
        self.assertEqual(sorted(self.model.versions[1]), [0, 1])

    def test_commit_folds_level(self):
        self.apply(writes=[(0, 1, 0x10), (1, 2, 0x20)])
        self.apply(command=["open"])
        self.apply(writes=[(0, 1, 0x11)])
        result = self.apply(command=["commit"])
        self.assertEqual((result.depth, result.error), (0, 0))
        self.assertEqual(self.model.versions[1], {0: 0x11})
        self.assertEqual(self.read(2), 0x20)

    def test_abort_frees_levels(self):
        self.apply(writes=[(0, 1, 0x10)])
        self.apply(command=["open"])
        self.apply(writes=[(0, 1, 0x11)])
        self.apply(command=["open"])
        self.apply(writes=[(0, 1, 0x12), (1, 2, 0x22)])
        result = self.apply(command=["abort"], level=1)
        self.assertEqual((result.depth, result.error, result.restored), (0, 0, 2))
        self.assertEqual(self.read(1), 0x10)
        self.assertEqual(self.read(2), 0)

    def test_write_in_abort_cycle_discarded(self):
        self.apply(writes=[(0, 4, 0x40)])
        self.apply(command=["open"])
        result = self.apply(writes=[(0, 4, 0x41), (1, 6, 0x61)], command=["abort"], level=1)
        self.assertEqual(result.depth, 0)
        self.assertEqual(self.read(4), 0x40)
        self.assertEqual(self.read(6), 0)

    def test_write_in_commit_cycle_kept(self):
        self.apply(command=["open"])
        self.apply(writes=[(0, 4, 0x41)], command=["commit"])
        self.assertEqual(self.model.versions[4], {0: 0x41})

    def test_write_in_open_cycle_at_old_depth(self):
        self.apply(writes=[(0, 4, 0x40)], command=["open"])
        self.assertEqual(self.model.versions[4], {0: 0x40})
        self.apply(command=["abort"], level=1)
        self.assertEqual(self.read(4), 0x40)

    def test_read_in_abort_cycle_sees_old_value(self):
        self.apply(command=["open"])
        self.apply(writes=[(0, 4, 0x41)])
        result = self.apply(reads=[(0, 4)], command=["abort"], level=1)
        self.assertEqual(result.rd_data[0], 0x41)
        self.assertEqual(self.read(4), 0)


# ----------------------------------------------------------------------------
# Refused commands
# ----------------------------------------------------------------------------

class Refused(ModelCase):

    def assert_refused(self, result, cause, depth):
        self.assertEqual((result.error, result.cause, result.depth), (1, cause, depth))

    def test_open_at_top(self):
        for _ in range(7):
            self.assertEqual(self.apply(command=["open"]).error, 0)
        result = self.apply(writes=[(0, 3, 0x33)], command=["open"])
        self.assert_refused(result, CAUSE_OPEN, 7)
        self.assertEqual(self.model.versions[3], {0: 0, 7: 0x33})

    def test_commit_at_zero(self):
        result = self.apply(writes=[(2, 3, 0x33)], command=["commit"])
        self.assert_refused(result, CAUSE_COMMIT, 0)
        self.assertEqual(self.read(3), 0x33)

    def test_abort_out_of_range(self):
        self.assert_refused(self.apply(command=["abort"], level=1), CAUSE_ABORT, 0)
        self.apply(command=["open"])
        self.apply(command=["open"])
        self.assert_refused(self.apply(command=["abort"], level=0), CAUSE_ABORT, 2)
        self.assert_refused(self.apply(command=["abort"], level=3), CAUSE_ABORT, 2)
        self.assertEqual(self.apply(command=["abort"], level=2).depth, 1)

    def test_conflicts(self):
        self.apply(command=["open"])
        for command in (["open", "commit"], ["open", "abort"], ["commit", "abort"],
                        ["open", "commit", "abort"]):
            result = self.apply(writes=[(0, 8, 0x88)], command=command, level=1)
            self.assert_refused(result, CAUSE_CONFLICT, 1)
        self.assertEqual(self.model.versions[8], {0: 0, 1: 0x88})

    def test_error_lasts_one_set(self):
        self.apply(command=["commit"])
        self.assertEqual(self.apply().error, 0)


# ----------------------------------------------------------------------------
# Levels and vector records
# ----------------------------------------------------------------------------

class Records(unittest.TestCase):

    def test_package_levels(self):
        self.assertIn(package_levels(), (6, 7, 8))

    def test_levels_six(self):
        model = VrfModel(levels=6)
        for _ in range(5):
            model.apply(request(command=["open"]))
        self.assertEqual(model.apply(request(command=["open"])).cause, CAUSE_OPEN)

    def test_record_round_trip(self):
        offsets = vrf_vectors.field_offsets()
        built = request(reads=[(5, 127), (0, 1)], writes=[(2, 100, 0xFEDC_BA98_7654_3210)],
                        command=["abort"], level=5)
        result = VrfModel(levels=8).apply(built)
        word = int(vrf_vectors.encode(vrf_vectors.KIND_SET, built, result), 16)

        def field(name):
            low, width = offsets[name]
            return (word >> low) & ((1 << width) - 1)

        self.assertEqual(field("kind"), 1)
        self.assertEqual(field("command"), 0b001)
        self.assertEqual(field("nest_level"), 5)
        self.assertEqual(field("rd_valid"), 0b100001)
        self.assertEqual((field("rd_addr") >> 35) & 0x7F, 127)
        self.assertEqual((field("wr_addr") >> 14) & 0x7F, 100)
        self.assertEqual(field("wr_data") >> 128, 0xFEDC_BA98_7654_3210)
        self.assertEqual((field("exp_error"), field("exp_cause")), (1, CAUSE_ABORT))

    def test_vectors_reproducible(self):
        first = vrf_vectors.generate(8)
        second = vrf_vectors.generate(8)
        self.assertEqual(first, second)
