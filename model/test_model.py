import contextlib
import io
import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eft_model as model
import gen_cases

CASES = ('workload', 'stream', 'hazard', 'stall', 'retire', 'random', 'follow')
CASE_FILES = ('.stim.hex', '.expect.hex')


def case_differences(generated, stored):
    """Case files that differ between two folders, byte for byte, or stand in one alone."""
    def names(directory):
        return {name for name in os.listdir(directory) if name.endswith(CASE_FILES)}
    faults = []
    for name in sorted(names(generated) | names(stored)):
        paths = [os.path.join(directory, name) for directory in (generated, stored)]
        if not all(os.path.exists(path) for path in paths):
            faults.append(f'{name}: in one folder only')
            continue
        with open(paths[0], 'rb') as fresh, open(paths[1], 'rb') as kept:
            if fresh.read() != kept.read():
                faults.append(f'{name}: differs')
    return faults


def generate_all(directory):
    saved = gen_cases.CASE_DIR
    gen_cases.CASE_DIR = directory
    try:
        with contextlib.redirect_stdout(io.StringIO()):
            gen_cases.main()
    finally:
        gen_cases.CASE_DIR = saved


def seeded(centres, **registers):
    tracker = model.Tracker()
    for address, value in registers.items():
        tracker.ahb_write(getattr(model, 'ADDR_' + address.upper()), value)
    words = []
    for start in range(0, len(centres), 8):
        for cx, cy in centres[start:start + 8]:
            tracker.ahb_write(model.ADDR_SEED, cx | (cy << 16))
        words += tracker.wait_idle()
    return tracker, words


class RegisterTests(unittest.TestCase):
    def test_reset_values(self):
        tracker = model.Tracker()
        self.assertEqual(tracker.ahb_read(model.ADDR_ID), 0x45465400 + model.LANES)
        self.assertEqual(tracker.ahb_read(model.ADDR_BATCH), 0x10)
        self.assertEqual(tracker.ahb_read(model.ADDR_WINDOW), 0x00041000)
        for address in (model.ADDR_CTRL, model.ADDR_TIMEOUT, model.ADDR_RESID, 0x018, 0x030, 0x034):
            self.assertEqual(tracker.ahb_read(address), 0)

    def test_batch_size_clamp(self):
        tracker = model.Tracker()
        tracker.ahb_write(model.ADDR_BATCH, 100)
        tracker.wait_idle()
        self.assertEqual(tracker.ahb_read(model.ADDR_BATCH), 100)
        self.assertEqual(tracker.config.batch_size, 64)

    def test_seed_queue_full(self):
        tracker, _ = seeded([(40 + 32 * (slot % 8), 40 + 32 * (slot // 8)) for slot in range(model.Tracker().slots)])
        for index in range(8):
            self.assertEqual(tracker.ahb_write(model.ADDR_SEED, 1000 + index), 0)
        self.assertEqual(tracker.ahb_write(model.ADDR_SEED, 2000), 1)
        self.assertEqual((tracker.ahb_read(model.ADDR_STATUS) >> 17) & 0xF, 8)


class WordTests(unittest.TestCase):
    def test_field_positions(self):
        word = model.pack_word(model.KIND_SPLIT, 77, 2, tlast=0x89ABCDEF, px=0x1234, py=0x5678, vx=-2, vy=3,
                               res=0xABC, count_less_one=63, reason=2)
        self.assertEqual(word >> 126, 3)
        self.assertEqual((word >> 116) & 0x7F, 77)
        self.assertEqual((word >> 64) & 0xFFFF, 0xFFFE)
        self.assertEqual(word & 0xFFFFFFFF, 0x89ABCDEF)
        fields = model.unpack_word(word)
        self.assertEqual((fields['vx'], fields['vy'], fields['res'], fields['reason']), (-2, 3, 0xABC, 2))
        self.assertEqual(fields['count_less_one'], 63)


class TrackManagerTests(unittest.TestCase):
    def test_overlapping_seeds_spread_over_lanes(self):
        _, words = seeded([(108, 108)] * 4 + [(300, 300)])
        slots = [model.unpack_word(word)['slot'] for word in words]
        self.assertEqual(slots, [0, 16, 1, 2, 3])
        fields = model.unpack_word(words[0])
        self.assertEqual((fields['kind'], fields['gen'], fields['px'], fields['py']), (model.KIND_SEED, 1, 1728, 1728))

    def test_origin_clamp(self):
        _, words = seeded([(3, 4095)])
        fields = model.unpack_word(words[0])
        self.assertEqual((fields['px'], fields['py']), (128, 16 * 4080 + 128))

    def test_split_leaves_parent_lane(self):
        tracker, _ = seeded([(108, 108), (300, 300)])
        self.assertEqual(tracker.choose_slot(100, 100, excluded_lane=0), 16)

    def test_host_retire_and_reuse(self):
        tracker, _ = seeded([(108, 108)])
        for step in range(5):
            tracker.event(model.event_word(107, 107, 1000 + step))
        tracker.ahb_write(model.ADDR_RETIRE, 0)
        words = tracker.wait_idle()
        fields = model.unpack_word(words[0])
        self.assertEqual((fields['kind'], fields['reason'], fields['gen']), (model.KIND_RETIRE, model.REASON_HOST, 2))
        tracker.ahb_write(model.ADDR_RETIRE, 0)
        self.assertEqual(tracker.wait_idle(), [])
        tracker.ahb_write(model.ADDR_SEED, 108 | (108 << 16))
        tracker.wait_idle()
        self.assertEqual(tracker.accumulators[0].n, 0)
        self.assertEqual(tracker.count[0], 0)


class SolverTests(unittest.TestCase):
    def test_truncating_division_and_residual(self):
        tracker, _ = seeded([(108, 108)])
        batch = model.Accumulator()
        batch.sxx, batch.syy, batch.sxy, batch.sx, batch.sy, batch.sw = 100, 100, 0, -10, 5, 10
        batch.n, batch.su, batch.sv, batch.tlast = 16, 112, 128, 77
        tracker.step_batch((0, 1, batch))
        fields = model.unpack_word(tracker.words[-1])
        self.assertEqual((fields['vx'], fields['vy']), (-1638, 819))
        self.assertEqual(fields['res'], 3584)
        self.assertEqual((fields['px'], fields['py']), (1600 + 112, 1600 + 128))
        self.assertEqual((fields['count_less_one'], fields['tlast']), (15, 77))

    def test_stale_generation_dropped(self):
        tracker, _ = seeded([(108, 108)])
        tracker.words = []
        tracker.step_batch((0, 0, model.Accumulator()))
        self.assertEqual(tracker.words, [])


class LaneTests(unittest.TestCase):
    def test_one_sided_gradient_and_scrub(self):
        tracker, _ = seeded([(108, 108)], window=100)
        tracker.event(model.event_word(100, 100, 0x10000))
        row = tracker.pixels[0:16]
        self.assertEqual(row[0], 0)
        self.assertEqual(set(row[1:]), {0x8000})
        tracker.event(model.event_word(101, 100, 0x10010))
        tracker.event(model.event_word(100, 101, 0x10020))
        tracker.event(model.event_word(101, 101, 0x10040))
        accumulator = tracker.accumulators[0]
        self.assertEqual((accumulator.sx, accumulator.sy, accumulator.sw, accumulator.n), (32, 48, 1, 4))

    def test_sweep_by_one_keeps_recent_rows(self):
        tracker, _ = seeded([(108, 108)])
        tracker.event(model.event_word(100, 100, 0x2000))
        tracker.event(model.event_word(100, 101, 0x4000))
        self.assertEqual(tracker.row_valid[0], 0b11)
        tracker.event(model.event_word(100, 102, 0x6000))
        self.assertEqual(tracker.row_valid[0], 0b110)
        tracker.event(model.event_word(100, 103, 0xA000))
        self.assertEqual(tracker.row_valid[0], 0b1000)


class VectorTests(unittest.TestCase):
    def case_path(self, name, kind):
        return os.path.join(gen_cases.CASE_DIR, f'{name}.{kind}.hex')

    def test_cases_replay(self):
        for name in CASES:
            with self.subTest(case=name):
                with open(self.case_path(name, 'stim')) as handle:
                    self.assertEqual(handle.readline(), gen_cases.HEADER)
                words, faults = model.replay(model.read_hex(self.case_path(name, 'stim')))
                self.assertEqual(faults, [])
                self.assertEqual(model.check_updates(model.read_hex(self.case_path(name, 'expect')), words), [])

    def test_harness_rejects_corrupted_word(self):
        expected = model.read_hex(self.case_path('hazard', 'expect'))
        observed = list(expected)
        observed[len(observed) // 2] ^= 1 << 40
        self.assertEqual(len(model.check_updates(expected, observed)), 1)
        self.assertTrue(model.check_updates(expected, observed[:-1]))
        self.assertTrue(model.check_updates(expected, observed + [expected[0]]))

    def test_harness_allows_slot_interleave(self):
        expected = [model.pack_word(model.KIND_UPDATE, slot, 1, tlast=step) for step in range(3) for slot in (4, 9)]
        observed = [word for word in expected if (word >> 116) & 0x7F == 9] + \
                   [word for word in expected if (word >> 116) & 0x7F == 4]
        self.assertEqual(model.check_updates(expected, observed), [])
        self.assertTrue(model.check_updates(expected, list(reversed(expected))))

    def test_generation_gives_the_stored_cases(self):
        # Every case in tests/cases, the locked ones among them, is what the generator writes.
        with tempfile.TemporaryDirectory() as directory:
            generate_all(directory)
            self.assertEqual(case_differences(directory, gen_cases.CASE_DIR), [])

    def test_case_comparison_rejects_changes(self):
        with tempfile.TemporaryDirectory() as directory:
            for name in ('hazard.stim.hex', 'hazard.expect.hex'):
                shutil.copy(os.path.join(gen_cases.CASE_DIR, name), directory)
            reference = os.path.join(directory, 'reference')
            os.mkdir(reference)
            for name in ('hazard.stim.hex', 'hazard.expect.hex'):
                shutil.copy(os.path.join(gen_cases.CASE_DIR, name), reference)
            self.assertEqual(case_differences(directory, reference), [])
            with open(os.path.join(directory, 'hazard.stim.hex')) as handle:
                lines = handle.readlines()
            status = next(number for number, line in enumerate(lines) if line.startswith('0300000028'))
            lines[status] = lines[status].replace('011fff7f', '031fff7f')
            with open(os.path.join(directory, 'hazard.stim.hex'), 'w') as handle:
                handle.writelines(lines)
            self.assertEqual(case_differences(directory, reference), ['hazard.stim.hex: differs'])
            os.remove(os.path.join(reference, 'hazard.expect.hex'))
            self.assertEqual(len(case_differences(directory, reference)), 2)


if __name__ == '__main__':
    unittest.main()
