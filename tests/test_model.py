import random
import sys
import unittest
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import make_vectors  # noqa: E402
import scc_model as m  # noqa: E402

FIVE_TUPLE = m.field_mask("src_addr", "dst_addr", "src_port", "dst_port", "protocol")
PAIRS = m.field_mask("src_addr", "dst_addr", "src_port", "dst_port")
DIRECTION_FIELDS = m.field_mask("dscp", "ingress_port")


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

    def __init__(self, mask=FIVE_TUPLE, symmetric=False, seed=5):
        self.model = m.Classifier(symmetric=symmetric)
        self.generator = random.Random(seed)
        self.mask = mask
        for number in range(m.SLICES):
            self.model.apply_op(number, 3, 0, mask)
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


def reverse_key(key):
    return m.swap_pairs(key)


class SymmetricBench(Bench):
    """A classifier of the final drop, with its rules written as software writes them."""

    def __init__(self, mask=FIVE_TUPLE):
        super().__init__(mask, symmetric=True, seed=8)
        self.key = m.descriptor(src_addr=0x0A000001, dst_addr=0x0A000002, src_port=40000,
                                dst_port=443, protocol=6, vni=0x1234)

    def place_flow(self, key, number=0, way=0, priority=10, **fields):
        fields = dict(dict(spi=0x00F0F0, si=7, template=0, reverse_spi=0x00B0B0,
                           reverse_template=1, reverse_valid=1), **fields)
        rule = m.flow_rule(key, self.mask, priority=priority, **fields)
        entry = m.buckets(rule.key, self.model.slices[number].secret)[way]
        self.model.apply_op(number, way, entry, m.pack_codewords(rule.pack(), 2, encode=False))
        return rule, entry

    def result(self, key):
        hdr_len, _, data, events = self.model.lookup(key | 100 << 160)
        if hdr_len == 0:
            return None
        image = data.to_bytes(80, "big")
        offset = 18 if hdr_len == 78 else 14
        return dict(length=hdr_len, spi=field_bytes(image, offset + 40, 3), si=image[offset + 43],
                    port=field_bytes(image, offset + 20, 2), events=events)


FORWARD = dict(length=74, spi=0x00F0F0, si=7)
REVERSE = dict(length=78, spi=0x00B0B0, si=255)


class SymmetricTest(unittest.TestCase):
    def setUp(self):
        self.bench = SymmetricBench()

    def check(self, key, expected):
        result = self.bench.result(key)
        self.assertIsNotNone(result)
        self.assertEqual({name: result[name] for name in expected}, expected)

    def test_forward_hit(self):
        self.bench.place_flow(self.bench.key)
        self.check(self.bench.key, FORWARD)

    def test_reverse_hit(self):
        self.bench.place_flow(self.bench.key)
        self.check(reverse_key(self.bench.key), REVERSE)

    def test_both_directions_one_rule(self):
        unit = self.bench.model.slices[0]
        forward, backward = self.bench.key, reverse_key(self.bench.key)
        self.assertEqual(unit.lookup_key(forward)[0], unit.lookup_key(backward)[0])
        _, entry = self.bench.place_flow(forward)
        written = [(way, index) for way in range(m.WAYS) for index in range(m.ENTRIES)
                   if unit.ways[way][index]]
        self.assertEqual(written, [(0, entry)])
        self.check(forward, FORWARD)
        self.check(backward, REVERSE)

    def test_rule_written_from_higher_address(self):
        backward = reverse_key(self.bench.key)
        rule, _ = self.bench.place_flow(backward)
        self.assertEqual((rule.orientation, rule.key), (1, self.bench.key & FIVE_TUPLE))
        self.check(backward, FORWARD)
        self.check(self.bench.key, REVERSE)

    def test_reverse_si_is_255_whatever_the_rule_holds(self):
        for si in (0, 1, 254, 255):
            rule = m.flow_rule(self.bench.key, FIVE_TUPLE, priority=10, spi=1, si=si, template=0,
                               reverse_spi=2, reverse_template=0, reverse_valid=1)
            entry = m.buckets(rule.key, self.bench.model.slices[0].secret)[0]
            self.bench.model.apply_op(0, 0, entry, m.pack_codewords(rule.pack(), 2, encode=False))
            self.check(self.bench.key, dict(spi=1, si=si))
            self.check(reverse_key(self.bench.key), dict(spi=2, si=255))

    def test_ports_decide_between_equal_addresses(self):
        key = m.descriptor(src_addr=0x0A000001, dst_addr=0x0A000001, src_port=443, dst_port=40000,
                           protocol=6)
        self.assertEqual(m.order_pairs(key), (key, False))
        self.assertTrue(m.order_pairs(reverse_key(key))[1])
        self.bench.place_flow(reverse_key(key))
        self.check(reverse_key(key), FORWARD)
        self.check(key, REVERSE)

    def test_tie_is_forward(self):
        key = m.descriptor(src_addr=0x0A000001, dst_addr=0x0A000001, src_port=80, dst_port=80,
                           protocol=17)
        self.assertEqual(reverse_key(key), key)
        self.assertEqual(m.order_pairs(key), (key, False))
        rule, _ = self.bench.place_flow(key)
        self.assertEqual(rule.orientation, 0)
        self.check(key, FORWARD)

    def test_tie_with_orientation_set_is_reverse(self):
        key = m.descriptor(src_addr=0x0A000001, dst_addr=0x0A000001, src_port=80, dst_port=80)
        rule, entry = self.bench.place_flow(key)
        stage = m.pack_codewords(replace(rule, orientation=1).pack(), 2, encode=False)
        self.bench.model.apply_op(0, 0, entry, stage)
        self.check(key, REVERSE)

    def test_cleared_bits_do_not_order(self):
        prefixes = make_vectors.ADDRESS_PREFIXES | m.field_mask("src_port", "dst_port")
        self.bench = SymmetricBench(prefixes)

        # with equal prefixes the host bytes would swap this key, the ports do not
        key = m.descriptor(src_addr=0x0A0002FE, dst_addr=0x0A000201, src_port=5, dst_port=6)
        self.assertTrue(m.order_pairs(key)[1])
        self.assertFalse(self.bench.model.slices[0].lookup_key(key)[1])
        self.bench.place_flow(key)
        self.check(key, FORWARD)
        self.check(key ^ 0xFF, FORWARD)
        self.check(reverse_key(key) ^ 0x42 << 32, REVERSE)

        # and here the host bytes would keep the order that the ports swap
        key = m.descriptor(src_addr=0x0A000301, dst_addr=0x0A0003FE, src_port=9, dst_port=8)
        self.assertFalse(m.order_pairs(key)[1])
        self.assertTrue(self.bench.model.slices[0].lookup_key(key)[1])
        self.bench.place_flow(key, number=1)
        self.check(key, FORWARD)
        self.check(reverse_key(key) ^ 0xFF << 32, REVERSE)

        # the prefixes decide before the ports
        key = m.descriptor(src_addr=0x0A000401, dst_addr=0x0A0005FE, src_port=9, dst_port=8)
        self.assertFalse(self.bench.model.slices[0].lookup_key(key)[1])

    def test_mask_without_pairs_never_swaps(self):
        vni = m.field_mask("vni")
        self.bench = SymmetricBench(vni)
        base = Bench()
        generator = random.Random(9)
        for number in range(m.SLICES):
            base.model.apply_op(number, 3, 0, vni)
            base.model.apply_op(number, 4, 0, self.bench.model.slices[number].secret)
        rule = m.Rule(key=self.bench.key & vni, priority=5, spi=0x0A0A0A, si=3, template=0)
        for model in (base.model, self.bench.model):
            entry = m.buckets(rule.key, model.slices[4].secret)[1]
            model.apply_op(4, 1, entry, m.pack_codewords(rule.pack(), 2, encode=False))
        for _ in range(200):
            key = self.bench.key & vni | generator.getrandbits(160) & ~vni & m.KEY_MASK
            self.assertFalse(self.bench.model.slices[4].lookup_key(key)[1])
            drop, old = self.bench.model.lookup(key), base.model.lookup(key)
            self.assertEqual(drop[0], old[0])
            self.assertEqual(self.bench.result(key)["spi"], 0x0A0A0A)

            # only the source port and the checksum can differ, since the flow hash is symmetric
            ignored = 0xFFFF << 8 * (80 - 14 - 22) | 0xFFFF << 8 * (80 - 14 - 12)
            self.assertEqual(drop[2] & ~ignored, old[2] & ~ignored)

    def test_one_sided_mask_orders_masked_values(self):
        source = 0xFFFFFF00
        self.bench = SymmetricBench(source)
        key = m.descriptor(src_addr=0x0A0B0C0D, dst_addr=0x01020304)
        rule, _ = self.bench.place_flow(key)
        self.assertEqual((rule.key, rule.orientation), (0x0A0B0C00 << 32, 1))
        self.check(key, FORWARD)
        self.assertIsNone(self.bench.result(reverse_key(key)))

    def test_spare_bit_layout(self):
        rule = m.Rule(key=0, priority=0, spi=0, si=0, template=0, valid=0,
                      reverse_spi=0xA5A5A5, reverse_template=0x2B, orientation=1, reverse_valid=1)
        data = rule.pack()
        self.assertEqual(data >> 207 & 0xFFFFFF, 0xA5A5A5)
        self.assertEqual(data >> 231 & 0x3F, 0x2B)
        self.assertEqual(data >> 237 & 1, 1)
        self.assertEqual(data >> 238 & 1, 1)
        self.assertEqual(data >> 239, 0)
        self.assertEqual(m.Rule.unpack(data), rule)

        # in the staging register, codeword b holds entry bits 239:120 at 247:128
        stage = m.pack_codewords(data, 2, encode=False)
        self.assertEqual(stage >> 215 & 0xFFFFFF, 0xA5A5A5)
        self.assertEqual(stage >> 239 & 0x3F, 0x2B)
        self.assertEqual(stage >> 245 & 1, 1)
        self.assertEqual(stage >> 246 & 1, 1)
        self.assertEqual(stage >> 247 & 1, 0)

        # the base fields are where they were
        base = m.Rule(key=1, priority=2, spi=3, si=4, template=5)
        self.assertEqual(base.pack(), 1 | 2 << 160 | 1 << 168 | 3 << 169 | 4 << 193 | 5 << 201)

    def test_code_covers_spare_bits(self):
        rule, entry = self.bench.place_flow(self.bench.key)
        unit = self.bench.model.slices[0]
        for bit in (215, 239, 245, 246):
            stage = m.pack_codewords(rule.pack(), 2) ^ 1 << bit
            self.bench.model.apply_op(0, 0, entry, stage, raw=True)
            self.check(self.bench.key, FORWARD)
            self.check(reverse_key(self.bench.key), REVERSE)
            self.assertEqual(self.bench.result(self.bench.key)["events"],
                             [m.Event(0, False, m.WAY0, entry)])
            self.assertEqual(unit.ways[0][entry], stage)

    def test_reverse_template_error_names_reverse_template(self):
        _, entry = self.bench.place_flow(self.bench.key)
        self.bench.corrupt(0, m.TEMPLATE, 1, 300, 310)
        self.check(self.bench.key, FORWARD)
        self.assertIsNone(self.bench.result(reverse_key(self.bench.key)))
        self.assertEqual(self.bench.model.lookup(reverse_key(self.bench.key))[3],
                         [m.Event(0, True, m.TEMPLATE, 1)])

    def test_symmetric_source_port(self):
        generator = random.Random(10)
        for _ in range(200):
            key = generator.getrandbits(160)
            ordered = m.order_pairs(key & ~DIRECTION_FIELDS)[0]
            self.assertEqual(m.flow_hash(key, True), m.flow_hash(reverse_key(key), True))
            self.assertEqual(m.flow_hash(key, True), bytewise_crc(ordered.to_bytes(20, "big")))
        self.bench.place_flow(self.bench.key)
        forward = self.bench.result(self.bench.key)["port"]
        self.assertEqual(forward, self.bench.result(reverse_key(self.bench.key))["port"])
        self.assertEqual(forward, 0xC000 | m.flow_hash(self.bench.key, True) & 0x3FFF)

    def test_base_flow_hash_unchanged(self):
        key = reverse_key(self.bench.key)
        self.assertEqual(m.flow_hash(key), m.crc16(key))
        self.assertNotEqual(m.flow_hash(key), m.flow_hash(self.bench.key))

    def test_flow_hash_ignores_ingress_port_and_dscp(self):
        forward = m.descriptor(src_addr=0x0A000002, dst_addr=0x0A000001, src_port=5000,
                               dst_port=80, protocol=6, ingress_port=3)
        reply = m.descriptor(src_addr=0x0A000001, dst_addr=0x0A000002, src_port=80,
                             dst_port=5000, protocol=6, ingress_port=7)

        # ordered with these fields in, the two directions leave on two source ports
        self.assertEqual(m.crc16(m.order_pairs(forward)[0]), 0xBDAB)
        self.assertEqual(m.crc16(m.order_pairs(reply)[0]), 0x1357)

        self.assertEqual(m.flow_hash(forward, True), m.flow_hash(reply, True))
        reply |= m.descriptor(dscp=46)
        self.assertEqual(m.flow_hash(forward, True), m.flow_hash(reply, True))
        self.assertEqual(m.flow_hash(forward, True),
                         m.crc16(reverse_key(forward & ~DIRECTION_FIELDS)))

        # vlan stays in the hash
        tagged = reply | m.descriptor(vlan=100)
        self.assertNotEqual(m.flow_hash(tagged, True), m.flow_hash(forward, True))

        # a key already in order keeps the base value only where these fields are zero
        self.assertFalse(m.order_pairs(reply)[1])
        self.assertNotEqual(m.flow_hash(reply, True), m.flow_hash(reply))
        plain = reply & ~DIRECTION_FIELDS
        self.assertEqual(m.flow_hash(plain, True), m.flow_hash(plain))

    def test_flow_hash_constant_applied_once(self):
        pairs_only = m.descriptor(src_addr=0x0A000002, dst_addr=0x0A000001, src_port=5000,
                                  dst_port=80)
        others_only = m.descriptor(protocol=17, dscp=10, ingress_port=9, vni=0x123456, vlan=100,
                                   reserved=5)
        constant = m.crc16(0)
        self.assertEqual(constant, 0xF6B8)
        for key in (0, pairs_only, others_only, random.Random(11).getrandbits(160)):
            ordered = m.order_pairs(key & ~DIRECTION_FIELDS)[0]
            shares = m.crc16(ordered & PAIRS) ^ m.crc16(ordered & ~PAIRS)
            self.assertEqual(shares ^ constant, m.flow_hash(key, True), hex(key))

        # key 0 leaves with source port 0xf6b8, and 0xc000 if the constant cancels
        self.bench = SymmetricBench(m.field_mask("vni"))
        self.bench.place_flow(0)
        self.assertEqual(self.bench.result(0)["port"], 0xF6B8)
        self.assertEqual(self.bench.result(pairs_only)["port"],
                         0xC000 | m.crc16(reverse_key(pairs_only)) & 0x3FFF)

    def test_mask_must_clear_direction_fields(self):
        forward = self.bench.key | m.descriptor(ingress_port=3, dscp=10)
        reply = reverse_key(self.bench.key) | m.descriptor(ingress_port=7, dscp=46)

        # a full mask treats the sides of each pair alike, but keeps the ingress port
        self.bench = SymmetricBench(m.KEY_MASK)
        self.bench.place_flow(forward)
        self.check(forward, FORWARD)
        self.check(reverse_key(forward), REVERSE)
        self.assertIsNone(self.bench.result(reply))

        self.bench = SymmetricBench(m.KEY_MASK & ~DIRECTION_FIELDS)
        self.bench.place_flow(forward)
        self.check(forward, FORWARD)
        self.check(reply, REVERSE)
        self.assertEqual(self.bench.result(forward)["port"], self.bench.result(reply)["port"])

    def test_unrelated_rules_with_one_canonical_key(self):
        first = m.descriptor(src_addr=0x0A010000, dst_addr=0x14030000)
        second = m.descriptor(src_addr=0x14030000, dst_addr=0x0A010000)
        packets = (m.descriptor(src_addr=0x0A010005, dst_addr=0x14030909),
                   m.descriptor(src_addr=0x14030007, dst_addr=0x0A010404))
        base = dict(reverse_spi=0, reverse_template=0, reverse_valid=0)

        # in one slice, one rule a way, and in two slices
        for places in (((0, 0), (0, 1)), ((0, 0), (1, 0))):
            self.bench = SymmetricBench(make_vectors.SOURCE_24_DESTINATION_16)
            unit = self.bench.model.slices[0]
            self.assertEqual(unit.lookup_key(packets[0])[0], unit.lookup_key(packets[1])[0])
            (number, way), (other, other_way) = places
            self.bench.place_flow(first, number, way, priority=10, spi=100, si=254, **base)
            self.bench.place_flow(second, other, other_way, priority=20, spi=200, si=250, **base)
            self.check(packets[0], dict(spi=100, si=254))
            self.check(packets[1], dict(spi=200, si=250))

    def test_base_rules_for_both_directions(self):
        forward, backward = self.bench.key, reverse_key(self.bench.key)
        base = dict(reverse_spi=0, reverse_template=0, reverse_valid=0)
        self.bench.place_flow(forward, way=0, priority=10, spi=100, si=254, **base)
        self.bench.place_flow(backward, way=1, priority=20, spi=200, si=250, **base)
        self.check(forward, dict(spi=100, si=254))
        self.check(backward, dict(spi=200, si=250))

    def test_zero_spare_bits_leave_reverse_to_other_rules(self):
        forward, backward = self.bench.key, reverse_key(self.bench.key)
        self.bench.place_flow(forward, priority=90, reverse_valid=0)
        self.check(forward, FORWARD)
        self.assertIsNone(self.bench.result(backward))
        self.bench.place_flow(backward, number=3, priority=5, spi=0x000300,
                              reverse_spi=0, reverse_template=0, reverse_valid=0)
        self.check(backward, dict(spi=0x000300, si=7))
        self.check(forward, FORWARD)

    def test_insert_joins_reverse_direction(self):
        unit = self.bench.model.slices[0]
        table = m.RuleTable(lambda rule: m.buckets(rule.key, unit.secret))
        forward = m.flow_rule(self.bench.key, FIVE_TUPLE, priority=10, spi=0x00F0F0, si=7,
                              template=0)
        backward = m.flow_rule(reverse_key(self.bench.key), FIVE_TUPLE, priority=10,
                               spi=0x00B0B0, si=7, template=1)
        self.assertNotEqual(forward.orientation, backward.orientation)
        placed = table.insert(forward)
        joined = table.add_reverse(backward)
        self.assertEqual([item[:2] for item in joined], [item[:2] for item in placed])
        self.assertEqual(joined[0][2], replace(forward, reverse_spi=0x00B0B0, reverse_template=1,
                                               reverse_valid=1))
        for way, entry, rule in joined:
            self.bench.model.apply_op(0, way, entry,
                                      m.pack_codewords(rule.pack(), 2, encode=False))
        self.check(self.bench.key, FORWARD)
        self.check(reverse_key(self.bench.key), REVERSE)

        # a rule of the same direction, or one for a direction already answered, takes a slot
        self.assertEqual(table.add_reverse(replace(forward, priority=20))[0][0], 1)
        table = m.RuleTable(lambda rule: m.buckets(rule.key, unit.secret))
        table.insert(joined[0][2])
        self.assertEqual(table.add_reverse(backward)[0][0], 1)

    def test_switch_off_ignores_spare_bits(self):
        model = m.Classifier()
        unit = model.slices[0]
        model.apply_op(0, 3, 0, FIVE_TUPLE)
        model.apply_op(0, 4, 0, self.bench.model.slices[0].secret)
        model.apply_op(0, 5, 0, 1)
        model.apply_op(0, 2, 0, self.bench.model.slices[0].templates[0], raw=True)
        rule = m.flow_rule(reverse_key(self.bench.key), FIVE_TUPLE, priority=1, spi=0x00F0F0,
                           si=7, template=0, reverse_spi=0x00B0B0, reverse_template=1,
                           reverse_valid=1)
        entry = m.buckets(rule.key, unit.secret)[0]
        model.apply_op(0, 0, entry, m.pack_codewords(rule.pack(), 2, encode=False))
        hdr_len, _, data, _ = model.lookup(self.bench.key)
        offset = 14
        image = data.to_bytes(80, "big")
        self.assertEqual((hdr_len, field_bytes(image, offset + 40, 3), image[offset + 43]),
                         (74, 0x00F0F0, 7))
        self.assertEqual(model.lookup(reverse_key(self.bench.key))[0], 0)


class VectorTest(unittest.TestCase):
    symmetric = False
    folder = ROOT / "tests" / "cases" / "vectors"

    @classmethod
    def setUpClass(cls):
        cls.files, cls.summary = make_vectors.generate(symmetric=cls.symmetric)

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

        model = m.Classifier(symmetric=self.symmetric)
        for word in ops[:-1]:
            self.assertEqual(word >> 793, 0)
            stage = word & ((1 << 768) - 1)
            model.apply_op(word >> 784 & 0xFF, word >> 776 & 0xFF, word >> 768 & 0xFF,
                           stage, raw=bool(word >> 792 & 1))
        for key, expect in zip(keys[1:], expects):
            hdr_len, tag, data, _ = model.lookup(key)
            self.assertEqual(hdr_len << 656 | tag << 640 | data, expect)
        self.assertGreater(sum(1 for expect in expects if expect >> 656), 1000)


class SymmetricVectorTest(VectorTest):
    symmetric = True
    folder = ROOT / "tests" / "cases" / "symmetric"

    def test_reverse_hits(self):
        self.assertGreater(self.summary["reverse_hits"], 200)

    def test_flow_hash_keys(self):
        keys = [int(line, 16) for line in self.read("keys.hex").split()[1:]]
        expects = [int(line, 16) for line in self.read("expect.hex").split()]
        ports = {}
        for key, expect in zip(keys, expects):
            if key & m.KEY_MASK == 0:
                image = (expect & ((1 << 640) - 1)).to_bytes(80, "big")
                offset = 18 if expect >> 656 == 78 else 14
                ports[field_bytes(image, offset + 20, 2)] = expect >> 656
        self.assertEqual(list(ports), [0xF6B8])


if __name__ == "__main__":
    unittest.main()
