import random
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import make_vectors  # noqa: E402
import scc_model as m  # noqa: E402

FIVE_TUPLE = m.field_mask("src_addr", "dst_addr", "src_port", "dst_port", "protocol")


def textbook_checksum(data):
    total = 0
    for index in range(0, len(data), 2):
        total += data[index] * 256 + data[index + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return 0xFFFF - total


def bytewise_crc(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = (crc << 1 ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def field_bytes(image, offset, size):
    return int.from_bytes(image[offset:offset + size], "big")


class EccTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(1)
        self.data = self.random.getrandbits(120)

    def test_check_bits_from_columns(self):
        columns = [value for value in range(3, 128) if bin(value).count("1") > 1]
        self.assertEqual(len(columns), 120)
        word = m.ecc_encode(self.data)
        for bit in range(7):
            expected = 0
            for position, column in enumerate(columns):
                if column >> bit & 1:
                    expected ^= self.data >> position & 1
            self.assertEqual(word >> (120 + bit) & 1, expected, f"check bit {bit}")
        self.assertEqual(bin(word).count("1") % 2, 0)

    def test_clean_read(self):
        self.assertEqual(m.ecc_decode(m.ecc_encode(self.data)), (self.data, m.OK))
        self.assertEqual(m.ecc_decode(0), (0, m.OK))

    def test_single_error_every_position(self):
        word = m.ecc_encode(self.data)
        for bit in range(128):
            self.assertEqual(m.ecc_decode(word ^ 1 << bit), (self.data, m.CORRECTED),
                             f"bit {bit}")

    def test_double_error_sample(self):
        word = m.ecc_encode(self.data)
        for _ in range(500):
            first, second = self.random.sample(range(128), 2)
            _, status = m.ecc_decode(word ^ 1 << first ^ 1 << second)
            self.assertEqual(status, m.UNCORRECTABLE, f"bits {first} and {second}")


class HashTest(unittest.TestCase):
    def test_crc_known_value(self):
        self.assertEqual(m.crc16(int.from_bytes(b"123456789", "big"), 72), 0x29B1)
        self.assertEqual(bytewise_crc(b"123456789"), 0x29B1)

    def test_crc_of_key(self):
        generator = random.Random(2)
        for _ in range(50):
            key = generator.getrandbits(160)
            self.assertEqual(m.crc16(key), bytewise_crc(key.to_bytes(20, "big")))

    def test_toeplitz_single_bits(self):
        secret = random.Random(3).getrandbits(175)
        bits = format(secret, "0175b")
        for i in range(160):
            self.assertEqual(m.toeplitz(1 << (159 - i), secret), int(bits[i:i + 16], 2))

    def test_toeplitz_linear(self):
        generator = random.Random(4)
        secret = generator.getrandbits(175)
        self.assertEqual(m.toeplitz(0, secret), 0)
        for _ in range(100):
            first, second = generator.getrandbits(160), generator.getrandbits(160)
            self.assertEqual(m.toeplitz(first ^ second, secret),
                             m.toeplitz(first, secret) ^ m.toeplitz(second, secret))


class Bench:
    """A classifier with rules written through the command path."""

    def __init__(self):
        self.model = m.Classifier()
        self.generator = random.Random(5)
        for number in range(m.SLICES):
            self.model.apply_op(number, 3, 0, FIVE_TUPLE)
            self.model.apply_op(number, 4, 0, self.generator.getrandbits(175))
            self.write_template(number, 0, vlan=None)
            self.write_template(number, 1, vlan=100)
        self.model.apply_op(0, 5, 0, 0xFF)
        self.key = self.generator.getrandbits(160)

    def write_template(self, number, index, vlan):
        template = m.nsh_template(bytes.fromhex("02aabbccddee"), bytes.fromhex("025cc0000001"),
                                  0xC0A80001, 0xC0A80002, 0x123456, vlan=vlan,
                                  context=bytes(range(16)))
        self.model.apply_op(number, 2, index, m.pack_codewords(template, 6, encode=False))
        return template

    def place(self, number, way, priority, spi, template=0):
        rule = m.Rule(key=self.key & FIVE_TUPLE, priority=priority, spi=spi,
                      si=0x20 + way, template=template)
        entry = m.buckets(rule.key, self.model.slices[number].secret)[way]
        self.model.apply_op(number, way, entry, m.pack_codewords(rule.pack(), 2, encode=False))
        return entry

    def corrupt(self, number, table, entry, *bits):
        unit = self.model.slices[number]
        store = unit.templates if table == m.TEMPLATE else unit.ways[table]
        stage = store[entry]
        for bit in bits:
            stage ^= 1 << bit
        self.model.apply_op(number, table, entry, stage, raw=True)

    def lookup(self, length=100, tag=0xBEEF):
        return self.model.lookup(self.key | length << 160 | tag << 176)

    def spi(self, length=100):
        hdr_len, _, image, _ = self.lookup(length)
        if hdr_len == 0:
            return None
        offset = 18 if hdr_len == 78 else 14
        return field_bytes(image.to_bytes(80, "big"), offset + 40, 3)


class HeaderTest(unittest.TestCase):
    def setUp(self):
        self.bench = Bench()

    def test_checksum_known_value(self):
        header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
        self.assertEqual(textbook_checksum(header), 0xB861)

    def check_header(self, template_index, vlan, packet_length):
        template = self.bench.write_template(0, template_index, vlan)
        self.bench.place(0, 0, 10, 0xABCDEF, template=template_index)
        hdr_len, tag, data, _ = self.bench.lookup(packet_length, 0x1234)
        image = data.to_bytes(80, "big")
        reference = bytearray((template & ((1 << 640) - 1)).to_bytes(80, "big"))
        offset = 14 if vlan is None else 18
        length = 74 if vlan is None else 78

        self.assertEqual((hdr_len, tag), (length, 0x1234))
        self.assertEqual(field_bytes(image, offset + 2, 2), (length - offset + packet_length) % 65536)
        self.assertEqual(field_bytes(image, offset + 24, 2),
                         (length - offset - 20 + packet_length) % 65536)
        self.assertEqual(field_bytes(image, offset + 20, 2),
                         0xC000 | bytewise_crc(self.bench.key.to_bytes(20, "big")) & 0x3FFF)
        self.assertEqual(field_bytes(image, offset + 40, 3), 0xABCDEF)
        self.assertEqual(image[offset + 43], 0x20)

        ipv4 = bytearray(image[offset:offset + 20])
        ipv4[10:12] = b"\0\0"
        self.assertEqual(field_bytes(image, offset + 10, 2), textbook_checksum(ipv4))
        self.assertEqual(textbook_checksum(image[offset:offset + 20]), 0)

        written = {2, 3, 10, 11, 20, 21, 24, 25, 40, 41, 42, 43}
        for index in range(80):
            if index - offset not in written:
                self.assertEqual(image[index], reference[index], f"byte {index}")

    def test_untagged(self):
        self.check_header(0, None, 1000)

    def test_tagged(self):
        self.check_header(1, 100, 64)

    def test_length_wraps(self):
        self.check_header(0, None, 65535)
        self.check_header(1, 4000, 65476)

    def test_template_layout(self):
        template = m.nsh_template(bytes(6), bytes(6), 1, 2, 0x123456, vlan=7)
        image = (template & ((1 << 640) - 1)).to_bytes(80, "big")
        self.assertEqual((template >> 640 & 0x7F, template >> 647 & 1), (78, 1))
        self.assertEqual(field_bytes(image, 12, 2), 0x8100)
        self.assertEqual(field_bytes(image, 16, 2), 0x0800)
        self.assertEqual(field_bytes(image, 18 + 22, 2), 4790)
        self.assertEqual(image[18 + 28 + 3], 0x04)
        self.assertEqual(field_bytes(image, 18 + 36, 4), 0x0FC60103)
        self.assertEqual(image[78:], b"\0\0")

    def test_miss(self):
        self.assertEqual(self.bench.lookup(100, 0x4321), (0, 0x4321, 0, []))


class LookupTest(unittest.TestCase):
    def setUp(self):
        self.bench = Bench()

    def test_way_tie_goes_to_way_0(self):
        self.bench.place(2, 0, 50, 0x000100)
        self.bench.place(2, 1, 50, 0x000101)
        self.assertEqual(self.bench.spi(), 0x000100)

    def test_higher_way_1_wins(self):
        self.bench.place(2, 0, 50, 0x000100)
        self.bench.place(2, 1, 51, 0x000101)
        self.assertEqual(self.bench.spi(), 0x000101)

    def test_slice_tie_goes_to_lowest(self):
        self.bench.place(5, 0, 90, 0x000500)
        self.bench.place(3, 1, 90, 0x000300)
        self.bench.place(6, 0, 89, 0x000600)
        self.assertEqual(self.bench.spi(), 0x000300)

    def test_higher_slice_wins_on_priority(self):
        self.bench.place(1, 0, 90, 0x000100)
        self.bench.place(7, 0, 91, 0x000700)
        self.assertEqual(self.bench.spi(), 0x000700)

    def test_disabled_slice_misses(self):
        self.bench.place(1, 0, 90, 0x000100)
        self.bench.place(4, 0, 10, 0x000400)
        self.bench.model.apply_op(7, 5, 0, 0xFD)
        self.assertEqual(self.bench.spi(), 0x000400)
        self.bench.model.apply_op(0, 5, 0, 0)
        self.assertIsNone(self.bench.spi())

    def test_corrected_rule_hits(self):
        entry = self.bench.place(0, 0, 10, 0x000001)
        self.bench.corrupt(0, m.WAY0, entry, 5)
        self.assertEqual(self.bench.spi(), 0x000001)
        self.assertEqual(self.bench.lookup()[3], [m.Event(0, False, m.WAY0, entry)])

    def test_uncorrectable_rule_misses(self):
        entry = self.bench.place(0, 0, 90, 0x000001)
        self.bench.place(0, 1, 10, 0x000002)
        self.bench.corrupt(0, m.WAY0, entry, 130, 140)
        self.assertEqual(self.bench.spi(), 0x000002)
        self.assertEqual(self.bench.lookup()[3], [m.Event(0, True, m.WAY0, entry)])

    def test_uncorrectable_reported_before_corrected(self):
        first = self.bench.place(0, 0, 90, 0x000001)
        second = self.bench.place(0, 1, 10, 0x000002)
        self.bench.corrupt(0, m.WAY0, first, 3)
        self.bench.corrupt(0, m.WAY1, second, 3, 4)
        self.assertEqual(self.bench.lookup()[3], [m.Event(0, True, m.WAY1, second)])
        self.bench.corrupt(0, m.WAY1, second, 4)
        self.assertEqual(self.bench.lookup()[3], [m.Event(0, False, m.WAY0, first)])

    def test_uncorrectable_template_misses(self):
        self.bench.place(0, 0, 90, 0x000001, template=1)
        self.bench.place(1, 0, 10, 0x000002, template=0)
        self.bench.corrupt(0, m.TEMPLATE, 1, 300, 310)
        self.assertEqual(self.bench.spi(), 0x000002)
        self.assertEqual(self.bench.lookup()[3], [m.Event(0, True, m.TEMPLATE, 1)])

    def test_template_read_only_on_rule_hit(self):
        self.bench.corrupt(0, m.TEMPLATE, 0, 1)
        self.assertEqual(self.bench.lookup()[3], [])
        self.bench.place(0, 0, 10, 0x000001)
        self.assertEqual(self.bench.spi(), 0x000001)
        self.assertEqual(self.bench.lookup()[3], [m.Event(0, False, m.TEMPLATE, 0)])

    def test_masked_bits_ignored(self):
        self.bench.place(0, 0, 10, 0x000001)
        self.bench.key ^= 1 << 150
        self.assertEqual(self.bench.spi(), 0x000001)
        self.bench.key ^= 1 << 100
        self.assertIsNone(self.bench.spi())


class CommandTest(unittest.TestCase):
    def test_encoding_replaces_check_bits(self):
        model = m.Classifier()
        data = random.Random(6).getrandbits(240)
        stage = m.pack_codewords(data, 2, encode=False) | 0xFF << 120
        model.apply_op(0, m.WAY1, 9, stage)
        self.assertEqual(model.slices[0].ways[1][9], m.pack_codewords(data, 2))
        model.apply_op(0, m.WAY1, 9, stage, raw=True)
        self.assertEqual(model.slices[0].ways[1][9], stage)

    def test_words_and_undefined_targets(self):
        model = m.Classifier()
        self.assertEqual([model.apply_op(3, target, 0, 1) for target in range(8)],
                         [1, 1, 3, 1, 1, 1, 0, 0])
        self.assertEqual(model.counters["words"], 7)

    def test_core_reset_keeps_tables(self):
        bench = Bench()
        bench.place(0, 0, 10, 0x000001)
        bench.model.core_reset()
        self.assertEqual((bench.model.enables, bench.model.slices[0].mask), (0, 0))
        self.assertIsNone(bench.spi())
        self.assertNotEqual(bench.model.slices[0].templates[0], 0)


class InsertTest(unittest.TestCase):
    def table(self, places):
        return m.RuleTable(lambda rule: places[rule])

    def test_free_ways_in_order(self):
        table = self.table({"a": (1, 2), "b": (1, 3), "c": (1, 3)})
        self.assertEqual(table.insert("a"), [(0, 1, "a")])
        self.assertEqual(table.insert("b"), [(1, 3, "b")])

    def test_moves_way_0_occupant_first(self):
        table = self.table({"q": (4, 7), "r": (4, 8), "s": (4, 8)})
        table.insert("q")
        table.insert("s")
        self.assertEqual(table.insert("r"), [(1, 7, "q"), (0, 4, "r")])

    def test_moves_way_1_occupant(self):
        table = self.table({"y": (6, 9), "q": (6, 8), "p": (4, 7), "x": (4, 7), "r": (4, 8)})
        for rule in ("y", "q", "p", "x"):
            table.insert(rule)
        table.delete("y")
        self.assertEqual(table.insert("r"), [(0, 6, "q"), (1, 8, "r")])

    def test_fails_when_both_blocked(self):
        table = self.table({"a": (1, 1), "b": (1, 1), "c": (1, 1)})
        table.insert("a")
        table.insert("b")
        self.assertIsNone(table.insert("c"))


class VectorTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = ROOT / "tests" / "cases" / "vectors"
        cls.files, _ = make_vectors.generate()

    def read(self, name):
        return (self.folder / name).read_text()

    def test_files_current(self):
        for name, text in self.files.items():
            self.assertEqual(self.read(name), text, f"{name} differs from the generator")

    def test_size(self):
        total = sum((self.folder / name).stat().st_size for name in self.files)
        self.assertLess(total, 2 << 20)

    def test_replay(self):
        ops = [int(line, 16) for line in self.read("ops.hex").split()]
        keys = [int(line, 16) for line in self.read("keys.hex").split()]
        expects = [int(line, 16) for line in self.read("expect.hex").split()]
        self.assertTrue(all(len(line) == 200 for line in self.read("ops.hex").split()))
        self.assertEqual(ops[-1] >> 776 & 0xFF, 0xFF)
        self.assertEqual(keys[0], len(keys) - 1)
        self.assertEqual(len(expects), keys[0])

        model = m.Classifier()
        for word in ops[:-1]:
            self.assertEqual(word >> 793, 0)
            stage = word & ((1 << 768) - 1)
            model.apply_op(word >> 784 & 0xFF, word >> 776 & 0xFF, word >> 768 & 0xFF,
                           stage, raw=bool(word >> 792 & 1))
        for key, expect in zip(keys[1:], expects):
            hdr_len, tag, data, _ = model.lookup(key)
            self.assertEqual(hdr_len << 656 | tag << 640 | data, expect)
        self.assertGreater(sum(1 for expect in expects if expect >> 656), 1000)


if __name__ == "__main__":
    unittest.main()
