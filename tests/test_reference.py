"""Unit tests of the dispatcher reference model."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model" / "reference"))

from dispatcher_ref import (  # noqa: E402
    CountMinSketch, Descriptor, DispatcherSlice, ElephantTable, EngineCredits,
    ReorderBuffer, Tag, TIMEOUT_VERDICT, clamp_spread, default_engine,
    dispatch_tag, effective_age_limit, pack_dispatch, pack_return, rotl8,
    row_address, row_index,
)


class HashTest(unittest.TestCase):

    def test_rotate(self):
        self.assertEqual(rotl8(0x34, 3), 0xA1)
        self.assertEqual(rotl8(0x34, 11), 0xA1)
        self.assertEqual(rotl8(0x81, 0), 0x81)

    def test_row_index(self):
        # 0x123456: 0x56 ^ rotl8(0x34, 2r+1) ^ rotl8(0x12, 3r+2), worked by hand
        self.assertEqual([row_index(0x123456, row) for row in range(4)], [0x76, 0xB5, 0xC2, 0xDC])
        self.assertEqual([row_index(0x800001, row) for row in range(4)], [0x03, 0x11, 0x81, 0x05])
        self.assertEqual([row_index(0xFFFFFF, row) for row in range(4)], [0xFF] * 4)

    def test_row_address(self):
        self.assertEqual(row_address(0x123456, 0), (0x3B, 0))
        self.assertEqual(row_address(0x123456, 1), (0x5A, 1))

    def test_default_engine(self):
        self.assertEqual(default_engine(0x123456), 7)
        self.assertEqual(default_engine(0x800001), 9)
        self.assertEqual(default_engine(0xFFFFFF), 0)


class PackingTest(unittest.TestCase):

    def test_descriptor(self):
        descriptor = Descriptor(flow_hash=0x123456, length=1500, subflow=0x2A, handle=0xABCDE)
        self.assertEqual(descriptor.pack(), 0x123456_0000000000 | 1500 << 26 | 0x2A << 20 | 0xABCDE)
        self.assertEqual(Descriptor.unpack(descriptor.pack()), descriptor)

    def test_dispatch_word_and_tag(self):
        word = pack_dispatch(5, 0xA3, 1, 0xABCDE, 1500, 0x123456)
        self.assertEqual(word >> 61, 5)
        self.assertEqual((word >> 53) & 0xFF, 0xA3)
        self.assertEqual((word >> 32) & 0xFFFFF, 0xABCDE)
        self.assertEqual((word >> 18) & 0x3FFF, 1500)
        self.assertEqual(word & 0x3FFFF, 0x23456)

        tag = dispatch_tag(word)
        self.assertEqual(tag, 0xB47ABCD)
        self.assertEqual(Tag.unpack(tag), Tag(slice_id=5, index=0xA3, gen=1, handle_high=0xABCD))
        self.assertEqual(pack_return(tag, 9), 0xB47ABCD9)


class SketchTest(unittest.TestCase):

    def test_own_bytes_and_halves(self):
        sketch = CountMinSketch()
        self.assertEqual(sketch.update(0x000001, 100), 100)
        self.assertEqual(sketch.update(0x000001, 60), 160)

        # 0x000000 shares word 0 with 0x000001 in every row, other half
        self.assertEqual(sketch.update(0x000000, 40), 40)
        self.assertEqual(sketch.word(0, 0), 160 << 32 | 40)

    def test_collisions_take_the_minimum(self):
        # 0x010000 has row indices (0x04, 0x20, 0x01, 0x08), each shared
        # with one of these flows, whose indices equal their low byte
        sketch = CountMinSketch()
        for flow_hash, length in ((0x04, 100), (0x20, 200), (0x01, 300), (0x08, 400)):
            sketch.update(flow_hash, length)
        self.assertEqual(sketch.update(0x010000, 50), 150)
        self.assertEqual([sketch.counter(row, index) for row, index in enumerate((0x04, 0x20, 0x01, 0x08))],
                         [150, 250, 350, 450])

    def test_counters_wrap(self):
        sketch = CountMinSketch()
        for row in range(4):
            sketch._rows[row][0] = (0xFFFF_FF00, 0)
        self.assertEqual(sketch.update(0x000000, 0x180), 0x80)

    def test_epoch_clears_words(self):
        sketch = CountMinSketch()
        sketch.update(0x000000, 700)
        sketch.update(0x000001, 900)
        self.assertTrue(sketch.word_valid(0, 0))

        sketch.epoch_pulse()
        self.assertEqual(sketch.epoch, 1)
        self.assertFalse(sketch.word_valid(0, 0))
        self.assertEqual(sketch.update(0x000001, 50), 50)
        self.assertEqual(sketch.counter(0, 0), 0)

    def test_stale_update_does_not_write(self):
        sketch = CountMinSketch()
        sketch.update(0x123456, 1000)
        sketch.epoch_pulse()

        self.assertEqual(sketch.update(0x123456, 500, stale=True), 1500)
        self.assertEqual(sketch.update(0x123456, 200, stale=True), 1700)
        self.assertEqual(sketch.update(0x123456, 300), 300)


class ElephantTableTest(unittest.TestCase):

    THRESHOLD = 0x4000

    def cross(self, table, flow_hash, subflow=0):
        return table.lookup(flow_hash, subflow, self.THRESHOLD, self.THRESHOLD)

    def test_miss_below_threshold(self):
        table = ElephantTable()
        self.assertEqual(table.lookup(0x123456, 3, self.THRESHOLD - 1, self.THRESHOLD), 7)
        self.assertIsNone(table.pending)

    def test_promotion_and_spread(self):
        table = ElephantTable()
        self.assertEqual(self.cross(table, 0x123456), 7)
        self.assertEqual(table.pending, 0x123456)

        # a second elephant waits while the first is pending
        self.cross(table, 0x800001)
        self.assertEqual(table.pending, 0x123456)
        self.assertEqual(table.promo_refused, 0)

        # the pending flow's descriptor in the promotion cycle still misses
        self.assertEqual(self.cross(table, 0x123456), 7)
        self.assertEqual(table.promote(0x4321, 3), (0x4321, 3))
        self.assertIsNone(table.pending)
        self.assertEqual(table.slots[0].engines, (1, 2, 3, 4))

        engines = [table.lookup(0x123456, subflow, 0, self.THRESHOLD) for subflow in range(6)]
        self.assertEqual(engines, [1, 2, 3, 1, 2, 3])
        self.assertIsNone(table.promote(0x4321, 3))

    def test_spread_clamp(self):
        self.assertEqual([clamp_spread(spread) for spread in range(8)], [1, 1, 2, 3, 4, 4, 4, 4])

    def test_retirement(self):
        table = ElephantTable()
        for flow_hash in (0x111111, 0x222222):
            self.cross(table, flow_hash)
            table.promote(0x3210, 4)

        table.epoch_pulse()
        self.assertEqual(table.occupancy, 2)
        self.assertFalse(table.slots[0].heavy)

        # only the first flow reaches the threshold in the second epoch
        table.lookup(0x111111, 0, self.THRESHOLD - 1, self.THRESHOLD)
        table.lookup(0x222222, 0, self.THRESHOLD - 1, self.THRESHOLD)
        self.cross(table, 0x111111)
        table.epoch_pulse()
        self.assertEqual(table.occupancy, 1)
        self.assertEqual(table.find(0x111111), 0)
        self.assertIsNone(table.find(0x222222))

        # the freed entry is the lowest free one
        self.cross(table, 0x333333)
        table.promote(0x3210, 4)
        self.assertEqual(table.find(0x333333), 1)

    def test_epoch_clears_pending(self):
        table = ElephantTable()
        self.cross(table, 0x123456)
        table.epoch_pulse()
        self.assertIsNone(table.pending)

    def test_full_table_refuses(self):
        table = ElephantTable(entries=8)
        for flow_hash in range(1, 9):
            self.cross(table, flow_hash)
            table.promote(0x3210, 4)
        self.assertTrue(table.full)

        self.assertEqual(self.cross(table, 0x123456), 7)
        self.cross(table, 0x123456)
        self.assertEqual(table.promo_refused, 2)
        self.assertIsNone(table.pending)

        table.promo_refused = 0xFFFF
        self.cross(table, 0x123456)
        self.assertEqual(table.promo_refused, 0xFFFF)

    def test_entries_range(self):
        with self.assertRaises(ValueError):
            ElephantTable(entries=7)
        with self.assertRaises(ValueError):
            ElephantTable(entries=33)


class ReorderBufferTest(unittest.TestCase):

    SLICE = 3

    def setUp(self):
        self.buffer = ReorderBuffer(self.SLICE)

    def dispatch(self, descriptor=0):
        index, gen = self.buffer.allocate(descriptor)
        self.buffer.hand_over(index)
        self.assertEqual(self.buffer.grant(), index)
        return index, gen

    def answer(self, index, gen, verdict, slice_id=SLICE, handle_high=0):
        tag = slice_id << 25 | index << 17 | gen << 16 | handle_high
        return self.buffer.receive(pack_return(tag, verdict))

    def test_generation_toggles(self):
        self.assertEqual(self.buffer.allocate(0), (0, 1))
        self.assertEqual(self.buffer.allocate(0), (1, 1))
        self.buffer.entries[2].gen = 1
        self.assertEqual(self.buffer.allocate(0), (2, 0))

    def test_in_order_release(self):
        handles = [self.dispatch(descriptor=0x100 + n) for n in range(3)]
        self.assertEqual(self.answer(*handles[2], verdict=2), "done")
        self.assertEqual(self.buffer.release(), [])

        self.answer(*handles[0], verdict=0)
        self.assertEqual([(r.index, r.verdict) for r in self.buffer.release()], [(0, 0)])

        self.answer(*handles[1], verdict=15)
        released = self.buffer.release()
        self.assertEqual([(r.index, r.descriptor, r.verdict) for r in released],
                         [(1, 0x101, 15), (2, 0x102, 2)])
        self.assertEqual(self.buffer.occupancy, 0)

    def test_return_check(self):
        index, gen = self.dispatch()
        queued_index, queued_gen = self.buffer.allocate(0)

        self.assertEqual(self.answer(index, gen, 1, slice_id=2), "dropped")
        self.assertEqual(self.answer(index, gen ^ 1, 1), "dropped")
        self.assertEqual(self.answer(queued_index, queued_gen, 1), "dropped")
        self.assertEqual(self.buffer.return_drops, 3)
        self.assertTrue(self.buffer.badtag_valid)
        self.assertEqual(self.buffer.badtag, self.SLICE << 25 | queued_index << 17 | queued_gen << 16)

        # handle bits are not checked, and a duplicate is dropped
        self.assertEqual(self.answer(index, gen, 4, handle_high=0xFFFF), "done")
        self.assertEqual(self.answer(index, gen, 4), "dropped")
        self.assertEqual(self.buffer.return_drops, 4)

    def test_return_over_core_reset(self):
        held = [self.dispatch() for _ in range(4)]
        self.assertEqual([gen for _, gen in held], [1, 1, 1, 1])
        self.buffer.core_reset()

        fresh = [self.dispatch() for _ in range(4)]
        self.assertEqual(fresh, [(0, 0), (1, 0), (2, 0), (3, 0)])
        self.assertEqual(self.answer(*held[0], verdict=7), "dropped")
        self.assertEqual(self.buffer.return_drops, 1)
        self.assertEqual(self.buffer.badtag, self.SLICE << 25 | 0 << 17 | 1 << 16)
        self.assertEqual(self.answer(*fresh[0], verdict=2), "done")
        self.assertEqual([(r.index, r.verdict) for r in self.buffer.release()], [(0, 2)])

    def test_return_over_cold_reset(self):
        self.dispatch()
        self.buffer.cold_reset()
        self.assertEqual(self.buffer.allocate(0), (0, 1))

    def test_age_limit_rule(self):
        self.assertIsNone(effective_age_limit(0))
        self.assertEqual(effective_age_limit(1), 16)
        self.assertEqual(effective_age_limit(15), 16)
        self.assertEqual(effective_age_limit(16), 16)
        self.assertEqual(effective_age_limit(0x1000), 0x1000)

    def test_timeout_of_granted_word(self):
        self.buffer.age_limit = 20
        index, gen = self.dispatch(descriptor=0xAA)
        self.assertEqual(self.buffer.tick(19), [])

        released = self.buffer.tick()
        self.assertEqual(released[0].verdict, TIMEOUT_VERDICT)
        self.assertEqual(released[0].timeout_action, "quarantine")
        self.assertEqual(self.buffer.timeouts, 1)
        self.assertEqual(self.buffer.quarantined_count, 1)

        self.assertEqual(self.answer(index, gen, 3), "late")
        self.assertEqual(self.buffer.late_returns, 1)
        self.assertTrue(self.buffer.entries[index].free)

    def test_flush_frees_quarantine(self):
        self.buffer.age_limit = 5
        index, gen = self.dispatch()
        self.assertEqual(self.buffer.tick(15), [])
        self.assertEqual(len(self.buffer.tick()), 1)

        self.buffer.flush()
        self.assertEqual(self.buffer.quarantined_count, 0)
        self.assertEqual(self.answer(index, gen, 3), "dropped")

    def test_timeout_of_word_in_slice(self):
        self.buffer.age_limit = 16
        index, _ = self.buffer.allocate(0)
        released = self.buffer.tick(16)
        self.assertEqual(released[0].timeout_action, "remove")
        self.assertTrue(self.buffer.entries[index].free)

    def test_timeout_of_word_in_top_skid(self):
        self.buffer.age_limit = 16
        dropped, _ = self.buffer.allocate(0)
        granted, _ = self.buffer.allocate(0)
        self.buffer.hand_over(dropped)
        self.buffer.hand_over(granted)

        released = self.buffer.tick(16)
        self.assertEqual([r.timeout_action for r in released], ["cancel"])
        self.assertFalse(self.buffer.entries[dropped].free)
        self.assertEqual(self.buffer.drop(), dropped)
        self.assertTrue(self.buffer.entries[dropped].free)

        # the next head's cancel loses to a grant
        released = self.buffer.tick(16)
        self.assertEqual(released[0].timeout_action, "cancel")
        self.assertEqual(self.buffer.grant(), granted)
        self.assertTrue(self.buffer.entries[granted].quarantined)

    def test_timeout_then_done_entries(self):
        self.buffer.age_limit = 16
        first = self.dispatch()
        second = self.dispatch()
        self.answer(*second, verdict=6)
        released = self.buffer.tick(17)
        self.assertEqual([(r.index, r.verdict) for r in released], [(0, 15), (1, 6)])
        self.assertEqual(self.answer(*first, verdict=1), "late")

    def test_tail_skips_quarantine_and_fills(self):
        self.buffer.age_limit = 16
        self.dispatch()
        self.buffer.tick(16)

        for _ in range(255):
            index, gen = self.dispatch()
            self.answer(index, gen, 0)
        self.assertEqual(len(self.buffer.release()), 255)

        self.assertEqual(self.buffer.allocate(0), (1, 0))
        for _ in range(254):
            self.assertIsNotNone(self.buffer.allocate(0))
        self.assertIsNone(self.buffer.allocate(0))
        self.assertEqual(self.buffer.occupancy, 255)
        self.assertEqual(self.buffer.quarantined_count, 1)


class SliceTest(unittest.TestCase):

    def test_elephant_path(self):
        dispatcher_slice = DispatcherSlice(slice_id=6)
        dispatcher_slice.threshold = 3000
        dispatcher_slice.spread = 2
        descriptor = Descriptor(flow_hash=0x123456, length=1000, subflow=5, handle=0x12345)

        results = [dispatcher_slice.accept(descriptor.pack()) for _ in range(3)]
        self.assertEqual([result.estimate for result in results], [1000, 2000, 3000])
        self.assertEqual({result.engine for result in results}, {7})
        self.assertEqual(dispatcher_slice.table.pending, 0x123456)
        self.assertEqual(dispatch_tag(results[2].word), 6 << 25 | 2 << 17 | 1 << 16 | 0x1234)

        self.assertEqual(dispatcher_slice.promote(0xFEDC), (0xFEDC, 2))
        self.assertEqual(dispatcher_slice.accept(descriptor.pack()).engine, 0xD)
        self.assertEqual(dispatcher_slice.status(3), 1 << 18 | 4)

    def test_status_words(self):
        dispatcher_slice = DispatcherSlice(slice_id=1)
        reorder = dispatcher_slice.reorder
        reorder.timeouts, reorder.return_drops, reorder.late_returns = 3, 4, 5
        dispatcher_slice.table.promo_refused = 6
        reorder.receive(pack_return(0xABCDEF1, 0))
        self.assertEqual(dispatcher_slice.status(0), 3 << 16 | 5)
        self.assertEqual(dispatcher_slice.status(1), 5 << 16 | 6)
        self.assertEqual(dispatcher_slice.status(2), 1 << 31 | 0xABCDEF1)

        dispatcher_slice.clear_status(0x1F)
        self.assertEqual(dispatcher_slice.status(0), 0)
        self.assertEqual(dispatcher_slice.status(1), 0)
        self.assertEqual(dispatcher_slice.status(2), 0xABCDEF1)


class CreditTest(unittest.TestCase):

    def setUp(self):
        self.credits = EngineCredits()

    def test_limit(self):
        self.credits.configure(4, 0x102)
        self.credits.step(grants=[4])
        self.credits.step(grants=[4])
        self.assertFalse(self.credits.can_grant(4))
        with self.assertRaises(ValueError):
            self.credits.step(grants=[4])

        # a credit and a grant in one cycle cancel
        self.credits.step(grants=[], credits=[4])
        self.credits.step(grants=[4], credits=[4])
        self.assertEqual(self.credits.outstanding[4], 1)

    def test_lowered_limit(self):
        for _ in range(5):
            self.credits.step(grants=[2])
        self.credits.configure(2, 0x103)
        self.assertFalse(self.credits.can_grant(2))
        self.credits.step(credits=[2])
        self.credits.step(credits=[2])
        self.assertFalse(self.credits.can_grant(2))
        self.credits.step(credits=[2])
        self.assertTrue(self.credits.can_grant(2))

    def test_credit_drops(self):
        self.credits.step(credits=[0, 1])
        self.assertEqual(self.credits.credit_drops, 2)

        # a credit at zero is dropped even when a grant lands in the same cycle
        self.credits.step(grants=[0], credits=[0])
        self.assertEqual(self.credits.outstanding[0], 1)
        self.assertEqual(self.credits.credit_drops, 3)

    def test_deficit_and_charge(self):
        self.credits.configure(9, 0x308)
        for _ in range(4):
            self.credits.step(grants=[9])
        self.assertEqual(self.credits.deficit(9), 12)

        self.credits.step(promotions=[(0xA987, 2)])
        self.assertEqual(self.credits.charge[7], 16)
        self.assertEqual(self.credits.charge[8], 16)
        self.assertEqual(self.credits.charge[9], 0)
        self.assertEqual(self.credits.eng_stat(8), 16 << 8)

        # cycles 1..5 so far, the first decay is at cycle 8
        self.credits.step()
        self.credits.step()
        self.assertEqual(self.credits.charge[7], 16)
        self.credits.step()
        self.assertEqual(self.credits.charge[7], 15)
        for _ in range(8):
            self.credits.step()
        self.assertEqual(self.credits.charge[7], 14)

    def test_charge_saturates(self):
        self.credits.promo_charge = 200
        self.credits.step(promotions=[(0x0003, 1), (0x0003, 1)])
        self.assertEqual(self.credits.charge[3], 255)

    def test_ranking_and_ties(self):
        self.assertEqual(self.credits.lightest(), [0, 1, 2, 3])
        self.assertEqual(self.credits.promo_set(), 0x3210)

        self.credits.step(grants=[0, 2], promotions=[(0x0001, 1)])
        self.assertEqual(self.credits.lightest(), [3, 4, 5, 6])

        for engine in range(3, 16):
            self.credits.outstanding[engine] = 2
        self.credits.outstanding[0] = 1
        self.credits.weight[15] = 0
        self.assertEqual(self.credits.lightest(), [15, 0, 2, 3])


if __name__ == "__main__":
    unittest.main()
