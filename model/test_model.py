import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eft_model as model
import gen_cases

CASES = ('workload', 'stream', 'hazard', 'stall', 'retire', 'random', 'follow')
LOCKED_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
LOCKED_CASES = ('workload', 'stream', 'hazard', 'stall', 'retire', 'random', 'slots')


def status_mask_differences(locked_lines, model_lines):
    """Lines where the model's cases differ from the locked ones other than by the STATUS mask.

    The locked cases read STATUS bit 25 as reserved and 0. The model leaves it out of the mask
    (0x031FFF7F becomes 0x011FFF7F) and changes nothing else.
    """
    faults = []
    if len(locked_lines) != len(model_lines):
        faults.append(f'{len(locked_lines)} lines against {len(model_lines)}')
    for number, (locked, current) in enumerate(zip(locked_lines, model_lines), 1):
        if locked == current:
            continue
        status_read = locked.startswith('0300000028') and locked.replace('031fff7f', '011fff7f', 1) == current
        if not status_read:
            faults.append(f'line {number}')
    return faults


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

    def test_locked_cases_differ_in_status_mask_only(self):
        for name in LOCKED_CASES:
            for kind in ('stim', 'expect'):
                with self.subTest(case=name, kind=kind):
                    with open(os.path.join(LOCKED_DIR, f'{name}.{kind}.hex')) as locked, \
                            open(self.case_path(name, kind)) as current:
                        self.assertEqual(status_mask_differences(locked.readlines(), current.readlines()), [])

    def test_status_mask_comparison_rejects_other_changes(self):
        with open(os.path.join(LOCKED_DIR, 'hazard.stim.hex')) as handle:
            locked = handle.readlines()
        with open(self.case_path('hazard', 'stim')) as handle:
            current = handle.readlines()
        status = next(number for number, line in enumerate(current) if line.startswith('0300000028'))
        changed = list(current)
        changed[status] = changed[status].replace('011fff7f', '001fff7f')
        self.assertEqual(len(status_mask_differences(locked, changed)), 1)
        changed = list(current)
        changed[status + 1] = changed[status + 1][:-2] + ('0' if changed[status + 1][-2] != '0' else '1') + '\n'
        self.assertEqual(len(status_mask_differences(locked, changed)), 1)
        self.assertTrue(status_mask_differences(locked, current[:-1]))

    def test_generation_is_repeatable(self):
        saved = gen_cases.CASE_DIR
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.CASE_DIR = directory
            try:
                gen_cases.hazard()
            finally:
                gen_cases.CASE_DIR = saved
            for kind in ('stim', 'expect'):
                with open(os.path.join(directory, f'hazard.{kind}.hex')) as fresh, \
                        open(self.case_path('hazard', kind)) as stored:
                    self.assertEqual(fresh.read(), stored.read())


if __name__ == '__main__':
    unittest.main()
