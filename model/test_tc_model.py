import contextlib
import io
import re
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from tc_model import SETS, TABLE_ENTRIES, TextureCache, chunk_data, decode, expected_texels  # noqa: E402


def line_of(tag, set_index):
    return tag * SETS + set_index


def quad(line, sectors=(0, 0, 0, 0), halves=(0, 0, 0, 0)):
    value = 0
    for pixel in range(4):
        address = line << 3 | sectors[pixel] << 1 | halves[pixel]
        value |= address << (32 * pixel)
    return value


def raw_quad(chunks):
    value = 0
    for pixel, address in enumerate(chunks):
        value |= address << (32 * pixel)
    return value


def serve(cache, unit, request):
    resolution = cache.request(unit, request)
    if resolution.kind == "allocate":
        cache.complete(resolution.fill_id)
    return resolution, cache.returns(unit)


class WayCounters(unittest.TestCase):
    def test_four_way_example_of_the_reference(self):
        # figure 4 of "Design of an Embedded Flash Controller Based on a Cache
        # Mechanism", section 2.2: counts 3, 2, 1, 0, a hit on way 2, then a miss
        cache = TextureCache(ways=4)
        set_index = 5
        for way in range(4):
            cache.valid[set_index][way] = True
            cache.tags[set_index][way] = 100 + way
            cache.data[set_index, way] = [0] * 8
        self.assertEqual(cache.counts[set_index], [3, 2, 1, 0])

        hit = cache.request(0, quad(line_of(102, set_index)))
        self.assertEqual((hit.kind, hit.way), ("hit", 2))
        self.assertEqual(cache.counts[set_index], [2, 1, 3, 0])
        cache.returns(0)

        miss = cache.request(0, quad(line_of(200, set_index)))
        self.assertEqual((miss.kind, miss.way), ("allocate", 3))
        self.assertEqual(cache.counts[set_index], [1, 0, 2, 3])

    def test_hit_on_the_newest_way_changes_nothing(self):
        cache = TextureCache()
        serve(cache, 0, quad(line_of(1, 9)))
        before = list(cache.counts[9])
        resolution, _ = serve(cache, 1, quad(line_of(1, 9)))
        self.assertEqual(resolution.kind, "hit")
        self.assertEqual(cache.counts[9], before)

    def test_replacement_order_of_one_set(self):
        cache = TextureCache()
        set_index = 17
        lines = [line_of(tag, set_index) for tag in range(10, 20)]

        ways = [serve(cache, tag % 2, quad(lines[tag]))[0].way for tag in range(8)]
        self.assertEqual(ways, [7, 6, 5, 4, 3, 2, 1, 0])
        self.assertEqual(sorted(cache.counts[set_index]), list(range(8)))

        self.assertEqual(serve(cache, 0, quad(lines[0]))[0].kind, "hit")

        # line 1 is now the least recently used, so line 8 takes its way
        resolution, _ = serve(cache, 1, quad(lines[8]))
        self.assertEqual((resolution.kind, resolution.way), ("allocate", 6))

        resolution, _ = serve(cache, 0, quad(lines[1]))
        self.assertEqual((resolution.kind, resolution.way), ("allocate", 5))
        self.assertEqual(serve(cache, 1, quad(lines[0]))[0].kind, "hit")
        self.assertEqual(serve(cache, 1, quad(lines[2]))[0].kind, "allocate")
        self.assertEqual(sorted(cache.counts[set_index]), list(range(8)))


class Victims(unittest.TestCase):
    def test_pending_and_referenced_ways_are_never_victims(self):
        cache = TextureCache()
        set_index = 3
        first = cache.request(0, quad(line_of(1, set_index)))
        self.assertEqual(first.way, 7)
        cache.complete(first.fill_id)

        # way 7 stays referenced until unit 0 takes its texels
        pending = cache.request(1, quad(line_of(2, set_index)))
        self.assertEqual(pending.way, 6)
        cache.counts[set_index] = [1, 2, 3, 4, 5, 6, 0, 0]
        third = cache.request(1, quad(line_of(3, set_index)))
        self.assertEqual(third.way, 0)

    def test_no_free_way_stalls_without_a_trace(self):
        cache = TextureCache()
        set_index = 40
        for tag in range(8):
            self.assertIsNotNone(cache.request(tag % 2, quad(line_of(tag, set_index))))
        self.assertTrue(all(cache.pending[set_index]))
        counts = list(cache.counts[set_index])
        misses = len(cache.misses)

        self.assertIsNone(cache.request(0, quad(line_of(99, set_index))))
        self.assertEqual(cache.counts[set_index], counts)
        self.assertEqual(len(cache.misses), misses)
        self.assertEqual(cache.counters[0].access, 4)

    def test_full_table_stalls_allocation_but_not_merge(self):
        cache = TextureCache()
        for index in range(TABLE_ENTRIES):
            self.assertIsNotNone(cache.request(0, quad(line_of(index, index % SETS))))
        self.assertIsNone(cache.request(1, quad(line_of(500, 60))))
        merge = cache.request(1, quad(line_of(0, 0)))
        self.assertEqual((merge.kind, merge.fill_id), ("merge", 0))

        cache.complete(5)
        resolution = cache.request(1, quad(line_of(500, 60)))
        self.assertEqual((resolution.kind, resolution.fill_id), ("allocate", 5))


class AddressRule(unittest.TestCase):
    def test_two_sectors_with_b_below_a(self):
        line = line_of(0x12345, 7)
        decoded = decode(0, quad(line, sectors=(2, 0, 2, 0), halves=(1, 0, 0, 1)))
        self.assertEqual((decoded.line, decoded.sector_a, decoded.sector_b), (line, 2, 0))
        self.assertFalse(decoded.error)
        self.assertEqual(decoded.zero, [False] * 4)
        self.assertEqual(decoded.select, 0b011_000_010_001)

    def test_single_sector_reads_its_neighbour(self):
        for sector_a, sector_b in ((0, 1), (1, 0), (2, 3), (3, 2)):
            decoded = decode(1, quad(line_of(3, 3), sectors=(sector_a,) * 4))
            self.assertEqual((decoded.sector_a, decoded.sector_b), (sector_a, sector_b))
            self.assertFalse(decoded.error)

    def test_three_sectors_zero_the_third(self):
        decoded = decode(0, quad(line_of(8, 1), sectors=(1, 3, 2, 1)))
        self.assertEqual((decoded.sector_a, decoded.sector_b), (1, 2))
        self.assertTrue(decoded.error)
        self.assertEqual(decoded.zero, [False, True, False, False])

    def test_pixel_outside_the_line_names_no_sector(self):
        line = line_of(8, 1)
        chunks = [line << 3 | 1 << 1, (line + 1) << 3, line << 3 | 1 << 1 | 1, line << 3 | 1 << 1]
        decoded = decode(0, raw_quad(chunks))
        self.assertEqual((decoded.line, decoded.sector_a, decoded.sector_b), (line, 1, 0))
        self.assertTrue(decoded.error)
        self.assertEqual(decoded.zero, [False, True, False, False])

    def test_field_boundaries(self):
        chunk = 0xFFFFFFFF
        decoded = decode(0, raw_quad([chunk] * 4))
        self.assertEqual((decoded.tag, decoded.set), ((1 << 23) - 1, 63))
        self.assertEqual((decoded.sector_a, decoded.sector_b), (3, 2))


class ErrorQuads(unittest.TestCase):
    def test_error_quad_is_served_from_pixel_0_line(self):
        cache = TextureCache()
        line = line_of(77, 12)
        chunks = [line << 3 | 2 << 1, line << 3 | 0 << 1, line << 3 | 3 << 1 | 1, (line + SETS) << 3]
        request = raw_quad(chunks)
        resolution, returned = serve(cache, 1, request)
        self.assertEqual(resolution.kind, "allocate")
        self.assertEqual(cache.misses[-1].line, line)

        expected = chunk_data(chunks[0]) | chunk_data(chunks[1]) << 128
        self.assertEqual(returned, [expected])
        self.assertEqual(expected_texels(request), expected)
        counters = cache.counters[1]
        self.assertEqual((counters.access, counters.miss, counters.error), (1, 1, 1))

        # the line is cached like any other
        resolution, _ = serve(cache, 0, quad(line, sectors=(3, 3, 2, 2)))
        self.assertEqual(resolution.kind, "hit")
        self.assertEqual(cache.counters[0].error, 0)


class MergeAndOrder(unittest.TestCase):
    def test_both_units_miss_on_one_line(self):
        cache = TextureCache()
        line = line_of(5, 30)
        first = cache.request(0, quad(line))
        second = cache.request(1, quad(line, sectors=(1, 1, 1, 1)))
        self.assertEqual(first.kind, "allocate")
        self.assertEqual((second.kind, second.way, second.fill_id), ("merge", first.way, first.fill_id))
        self.assertEqual(len(cache.misses), 1)
        self.assertEqual(cache.returns(0) + cache.returns(1), [])

        cache.complete(first.fill_id)
        self.assertEqual(cache.returns(0), [expected_texels(quad(line))])
        self.assertEqual(cache.returns(1), [expected_texels(quad(line, sectors=(1, 1, 1, 1)))])
        self.assertEqual([counters.miss for counters in cache.counters], [1, 1])
        self.assertTrue(cache.idle())

    def test_hit_waits_behind_its_unit_miss(self):
        cache = TextureCache()
        resident = line_of(1, 2)
        serve(cache, 1, quad(resident))
        missing = cache.request(0, quad(line_of(9, 2)))
        hit = cache.request(0, quad(resident, sectors=(2, 2, 2, 2)))
        self.assertEqual(hit.kind, "hit")
        self.assertEqual(cache.returns(0), [])

        cache.complete(missing.fill_id)
        self.assertEqual(
            cache.returns(0),
            [expected_texels(quad(line_of(9, 2))), expected_texels(quad(resident, sectors=(2, 2, 2, 2)))],
        )

    def test_invalidate_forgets_every_line(self):
        cache = TextureCache()
        serve(cache, 0, quad(line_of(1, 1)))
        cache.invalidate()
        self.assertEqual(serve(cache, 0, quad(line_of(1, 1)))[0].kind, "allocate")


class CaseFile(unittest.TestCase):
    def test_committed_file_matches_the_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            output = Path(folder) / "replacement.hex"
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main([str(output)])
            self.assertEqual(output.read_text(), gen_cases.OUTPUT.read_text())

    def test_case_file_format_and_content(self):
        lines = gen_cases.OUTPUT.read_text().splitlines()
        self.assertTrue(lines[0].startswith("//"))
        self.assertEqual(lines[-1], "f" * 34)
        rows = lines[1:-1]
        self.assertTrue(1000 <= len(rows) <= 4000)
        for row in rows:
            self.assertRegex(row, re.compile(r"^[01][01][0-9a-f]{32}$"))

        units = {row[0] for row in rows}
        self.assertEqual(units, {"0", "1"})
        requests = [int(row[2:], 16) for row in rows]
        self.assertGreater(sum(decode(0, request).error for request in requests), 50)

        # every hammered set sees more lines than ways, and evicted lines come back as misses
        for set_index in gen_cases.HAMMERED_SETS:
            seen = set()
            returns = 0
            for row, request in zip(rows, requests):
                decoded = decode(0, request)
                if decoded.set != set_index:
                    continue
                if row[1] == "1" and decoded.line in seen:
                    returns += 1
                seen.add(decoded.line)
            self.assertGreater(len(seen), 8)
            self.assertGreater(returns, 10)


if __name__ == "__main__":
    unittest.main()
