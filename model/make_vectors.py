import argparse
import random
from dataclasses import dataclass, replace
from pathlib import Path

import scc_model as m

SEED = 4790
DESCRIPTORS = 2000
TEMPLATES_PER_SLICE = 8
RULES_PER_SLICE = 36
SHARED_FLOWS = 10
CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
OUTPUT = CASES / "vectors"
SYMMETRIC_OUTPUT = CASES / "symmetric"

MASKS = [
    m.field_mask("src_addr", "dst_addr", "src_port", "dst_port", "protocol"),
    m.field_mask("dst_addr"),
    m.field_mask("vni"),
    m.field_mask("vni", "vlan"),
    m.field_mask("dscp", "protocol"),
    m.field_mask("ingress_port"),
    0xFFFFFF00,
    m.KEY_MASK,
]

# the final drop's vectors take masks that cover the pairs in every way that changes their order
ADDRESS_PREFIXES = 0xFFFFFF00 << 32 | 0xFFFFFF00
SOURCE_24_DESTINATION_16 = 0xFFFF0000 << 32 | 0xFFFFFF00
SYMMETRIC_MASKS = [
    MASKS[0],
    m.field_mask("dst_addr"),
    m.field_mask("vni"),
    ADDRESS_PREFIXES | m.field_mask("protocol"),
    m.field_mask("src_port", "dst_port", "protocol"),
    m.KEY_MASK,
    SOURCE_24_DESTINATION_16,
    m.KEY_MASK & ~m.DIRECTION_FIELDS,
]
TIE_SLICES = (0, 5)
BASE_RULE_SHARE = 4

PAIR_SLICE, VNI_SLICE, ASYMMETRIC_SLICE = 0, 2, 6

# unrelated flows with one canonical key under the asymmetric mask, as key, priority, spi, si
ASYMMETRIC_RULES = [
    (m.descriptor(src_addr=0x0A010000, dst_addr=0x14030000), 10, 100, 254),
    (m.descriptor(src_addr=0x14030000, dst_addr=0x0A010000), 20, 200, 250),
]
ASYMMETRIC_KEYS = [m.descriptor(src_addr=0x0A010005, dst_addr=0x14030909),
                   m.descriptor(src_addr=0x14030007, dst_addr=0x0A010404)]

# stored errors
SINGLE_RULE_SLICE = 1
SINGLE_TEMPLATE_SLICE, SINGLE_TEMPLATE = 3, 2
DOUBLE_RULE_SLICE = 6

END_TARGET = 0xFF


@dataclass
class Op:
    slice: int
    target: int
    addr: int
    stage: int
    raw: bool = False

    def word(self):
        return (int(self.raw) << 792 | self.slice << 784 | self.target << 776
                | self.addr << 768 | self.stage)


class Generator:
    def __init__(self, seed, symmetric=False):
        self.symmetric = symmetric
        self.masks = SYMMETRIC_MASKS if symmetric else MASKS
        self.random = random.Random(seed)
        self.prefixes = [0x0A000000 | self.random.getrandbits(16) << 8 for _ in range(96)]
        self.vnis = [self.random.getrandbits(24) for _ in range(160)]
        self.ops = []
        self.tables = []
        self.placed = [[] for _ in range(m.SLICES)]
        self.special = {}
        self.failed = 0

        # masked flow key behind each stored key of the final drop, by slice and stored key
        self.sources = {}

    def flow(self):
        pick = self.random
        return m.descriptor(
            src_addr=pick.choice(self.prefixes) | pick.getrandbits(8),
            dst_addr=pick.choice(self.prefixes) | pick.getrandbits(8),
            src_port=pick.getrandbits(16),
            dst_port=pick.choice([53, 80, 443, 4789, 8080, pick.getrandbits(16)]),
            protocol=pick.choice([1, 6, 17, 47, 50, 132]),
            dscp=pick.getrandbits(6),
            ingress_port=pick.getrandbits(8),
            vni=pick.choice(self.vnis),
            vlan=pick.getrandbits(12),
            reserved=pick.getrandbits(6))

    def rule(self, slice_number, key, priority, reverse=None):
        rule = m.Rule(key=key & self.masks[slice_number], priority=priority,
                      spi=self.random.getrandbits(24), si=self.random.randint(1, 255),
                      template=self.random.randrange(TEMPLATES_PER_SLICE))
        if not self.symmetric:
            return rule
        ordered, swapped = m.order_pairs(rule.key)
        self.sources[slice_number, ordered] = rule.key
        rule = replace(rule, key=ordered, orientation=int(swapped))

        # about one rule in four is written as in the base revision, with zero spare bits
        if reverse is None:
            reverse = self.random.randrange(BASE_RULE_SHARE) != 0
        if not reverse:
            return rule
        return replace(rule, reverse_valid=1, reverse_spi=self.random.getrandbits(24),
                       reverse_template=self.random.randrange(TEMPLATES_PER_SLICE))

    def stored_key(self, slice_number, key):
        masked = key & self.masks[slice_number]
        return m.order_pairs(masked)[0] if self.symmetric else masked

    def source(self, slice_number, key):
        """The masked flow key from which a stored key was made."""
        return self.sources.get((slice_number, key), key)

    def template(self, index):
        pick = self.random
        vlan = pick.getrandbits(12) if index % 2 else None
        return m.nsh_template(
            dst_mac=bytes([0x02]) + pick.randbytes(5),
            src_mac=bytes([0x02, 0x5C, 0xC0]) + pick.randbytes(3),
            src_addr=0xC0A80000 | pick.getrandbits(16),
            dst_addr=0xC0A80000 | pick.getrandbits(16),
            vni=pick.getrandbits(24),
            vlan=vlan,
            priority_code=pick.getrandbits(3),
            dscp=pick.choice([0, 10, 46]),
            identification=pick.getrandbits(16),
            context=pick.randbytes(16))

    # table set-up
    def setup(self):
        for number in range(m.SLICES):
            secret = self.random.getrandbits(m.SECRET_BITS)
            if self.symmetric:
                # stored keys are already masked and ordered
                self.tables.append(m.RuleTable(
                    lambda rule, secret=secret: m.buckets(rule.key, secret)))
            else:
                self.tables.append(m.slice_table(self.masks[number], secret))
            self.ops.append(Op(number, 3, 0, self.masks[number]))
            self.ops.append(Op(number, 4, 0, secret))
            for index in range(TEMPLATES_PER_SLICE):
                stage = m.pack_codewords(self.template(index), 6, encode=False)
                self.ops.append(Op(number, m.TEMPLATE, index, stage))

    def rule_sets(self):
        inserts = []
        for number in range(m.SLICES):
            keys = {}
            while len(keys) < RULES_PER_SLICE:
                key = self.flow() & self.masks[number]
                keys.setdefault(self.stored_key(number, key), key)
            rules = [self.rule(number, key, self.random.randrange(200))
                     for _, key in sorted(keys.items())]

            # way ties: one at equal priority, one where the later rule is higher
            for position, step in ((0, 0), (1, 5)):
                original = replace(rules[position], priority=200 + 10 * position)
                rules[position] = original
                duplicate = replace(self.rule(number, self.source(number, original.key), 0),
                                    priority=original.priority + step)
                rules.append(duplicate)
                self.special.setdefault("way_ties", []).append((number, original.key))

            # keys whose pairs are equal, one wholly and one in the addresses only
            if self.symmetric and number in TIE_SLICES:
                for step in (0, 1):
                    key = self.flow()
                    address = m.get_field(key, "src_addr")
                    port = m.get_field(key, "src_port") + step
                    key = key & ~m.field_mask("dst_addr", "dst_port") | m.descriptor(
                        dst_addr=address, dst_port=port)
                    rules.append(self.rule(number, key, 210 + step))
                    self.special.setdefault("ties", []).append((number, rules[-1].key))

            if number == SINGLE_RULE_SLICE:
                rules[2] = replace(rules[2], priority=225)
                self.special["single_rule"] = rules[2]
            if number == DOUBLE_RULE_SLICE:
                rules[2] = replace(rules[2], priority=222)
                self.special["double_rule"] = rules[2]
            inserts += [(number, rule) for rule in rules]

        if self.symmetric:
            inserts += self.symmetric_cases()

        # flows with rules in several slices, tied or ranked
        self.special["shared"] = []
        for index in range(SHARED_FLOWS):
            key = self.flow()
            owners = sorted(self.random.sample(range(m.SLICES), 3))
            for rank, number in enumerate(owners):
                priority = 240 if index % 2 == 0 else 231 + 3 * rank
                inserts.append((number, self.rule(number, key, priority)))
            self.special["shared"].append(key)
        return inserts

    def symmetric_cases(self):
        inserts = []
        fields = dict(template=0, reverse_spi=0, reverse_template=0)
        keys = self.special["symmetric"] = []

        # unrelated flows with one canonical key under an asymmetric mask, base rules
        for key, priority, spi, si in ASYMMETRIC_RULES:
            rule = m.flow_rule(key, self.masks[ASYMMETRIC_SLICE], priority=priority, spi=spi,
                               si=si, **fields)
            inserts.append((ASYMMETRIC_SLICE, rule))
        keys += [(self.masks[ASYMMETRIC_SLICE], key) for key in ASYMMETRIC_KEYS]

        # base rules for both directions of one flow under the five-tuple mask
        flow = self.flow()
        for key, spi, si in ((flow, 100, 254), (m.swap_pairs(flow), 200, 250)):
            rule = m.flow_rule(key, self.masks[PAIR_SLICE], priority=230, spi=spi, si=si, **fields)
            inserts.append((PAIR_SLICE, rule))
            keys.append((self.masks[PAIR_SLICE], key))

        # a base rule whose reverse direction falls to the default rule of vni 0 in another slice
        flow = self.flow() & ~m.field_mask("vni")
        rule = m.flow_rule(flow, self.masks[PAIR_SLICE], priority=232, spi=300, si=9, **fields)
        inserts.append((PAIR_SLICE, rule))
        kept = self.masks[PAIR_SLICE] | self.masks[VNI_SLICE]
        keys += [(kept, flow), (kept, m.swap_pairs(flow))]

        # key 0, one with the pairs only and one without them, for the constant of the flow hash
        self.special["flow_hash"] = [
            0,
            self.flow() & m.field_mask("src_addr", "dst_addr", "src_port", "dst_port"),
            self.flow() & ~m.field_mask("src_addr", "dst_addr", "src_port", "dst_port", "vni"),
        ]

        # a flow whose reverse direction is added to its stored rule by the insert procedure
        flow = self.flow()
        self.special["joined"] = [
            m.flow_rule(flow, self.masks[PAIR_SLICE], priority=234, spi=400, si=11, template=2),
            m.flow_rule(m.swap_pairs(flow), self.masks[PAIR_SLICE], priority=234, spi=500, si=11,
                        template=3),
        ]
        keys += [(self.masks[PAIR_SLICE], flow), (self.masks[PAIR_SLICE], m.swap_pairs(flow))]
        return inserts

    def insert_rules(self):
        inserts = self.rule_sets()
        self.random.shuffle(inserts)
        if self.symmetric:
            first, second = self.special["joined"]
            inserts += [(PAIR_SLICE, first), (PAIR_SLICE, second, "join")]
        for number, rule, *join in inserts:
            if join:
                writes = self.tables[number].add_reverse(rule)
            else:
                writes = self.tables[number].insert(rule)
            self.write(number, writes)

    def write(self, number, writes):
        if writes is None:
            self.failed += 1
            return
        for way, entry, item in writes:
            stage = m.pack_codewords(item.pack(), 2, encode=False)
            self.ops.append(Op(number, way, entry, stage))

    def insert_default(self):
        # written after the deletes, which would take this rule first
        rule = m.Rule(key=0, priority=1, spi=0x000DEF, si=1, template=1)
        self.write(VNI_SLICE, self.tables[VNI_SLICE].insert(rule))

    def delete_rules(self):
        self.special["deleted"] = []
        for number in range(4):
            rule = next(item for _, _, item in self.tables[number].rules()
                        if item.priority < 200)
            way, entry = self.tables[number].delete(rule)
            self.ops.append(Op(number, way, entry, 0))
            self.special["deleted"].append((number, rule))

    def locate(self, number, rule):
        return next((way, entry) for way, entry, item in self.tables[number].rules()
                    if item == rule)

    def inject_errors(self):
        # single-bit error in a key bit of codeword A
        rule = self.special["single_rule"]
        way, entry = self.locate(SINGLE_RULE_SLICE, rule)
        stage = m.pack_codewords(rule.pack(), 2) ^ 1 << 37
        self.ops.append(Op(SINGLE_RULE_SLICE, way, entry, stage, raw=True))

        # double-bit error in codeword B
        rule = self.special["double_rule"]
        way, entry = self.locate(DOUBLE_RULE_SLICE, rule)
        stage = m.pack_codewords(rule.pack(), 2) ^ 1 << 130 ^ 1 << 200
        self.ops.append(Op(DOUBLE_RULE_SLICE, way, entry, stage, raw=True))

        # single-bit error in the image of one template
        template = next(op.stage for op in self.ops
                        if (op.slice, op.target, op.addr) ==
                        (SINGLE_TEMPLATE_SLICE, m.TEMPLATE, SINGLE_TEMPLATE))
        stage = m.encode_stage(template, 6) ^ 1 << (3 * 128 + 50)
        self.ops.append(Op(SINGLE_TEMPLATE_SLICE, m.TEMPLATE, SINGLE_TEMPLATE, stage, raw=True))

    def finish_ops(self):
        self.ops.append(Op(0, 5, 0, (1 << m.SLICES) - 1))
        self.ops.append(Op(0, END_TARGET, 0, 0))

    # descriptors
    def packet_length(self):
        pick = self.random.random()
        if pick < 0.8:
            return self.random.randint(46, 1500)
        if pick < 0.9:
            return self.random.randint(1501, 9216)
        return self.random.choice([0, 1, 46, 65456, 65476, 65500, 65535,
                                   self.random.getrandbits(16)])

    def hit_key(self, number, key):
        key = self.source(number, key) | self.flow() & ~self.masks[number] & m.KEY_MASK
        # about half of the hits of the final drop come from the reverse direction, on its own
        # ingress port and dscp
        if self.symmetric and self.random.getrandbits(1):
            key = m.swap_pairs(key) & ~m.DIRECTION_FIELDS | self.flow() & m.DIRECTION_FIELDS
        return key

    def flow_key(self, kept, key):
        """A descriptor of a given flow, with random bits outside the kept ones."""
        return key & kept | self.flow() & ~kept & m.KEY_MASK

    def keys(self, model):
        keys = []
        for number in range(m.SLICES):
            rules = [item for _, _, item in self.tables[number].rules()]
            for _ in range(120):
                keys.append(self.hit_key(number, self.random.choice(rules).key))

        for key in self.special["shared"]:
            keys += [key] * 20
        for number, key in self.special["way_ties"] + self.special.get("ties", []):
            keys += [self.hit_key(number, key) for _ in range(8)]
        for name, number in (("single_rule", SINGLE_RULE_SLICE),
                             ("double_rule", DOUBLE_RULE_SLICE)):
            keys += [self.hit_key(number, self.special[name].key) for _ in range(40)]
        users = [item for _, _, item in self.tables[SINGLE_TEMPLATE_SLICE].rules()
                 if item.template == SINGLE_TEMPLATE]
        for _ in range(40):
            keys.append(self.hit_key(SINGLE_TEMPLATE_SLICE, self.random.choice(users).key))
        for number, rule in self.special["deleted"]:
            keys += [self.hit_key(number, rule.key) for _ in range(10)]
        if self.symmetric:
            for kept, key in self.special["symmetric"]:
                keys += [self.flow_key(kept, key) for _ in range(6)]
            keys += self.special["flow_hash"] * 4

        while len(keys) < DESCRIPTORS:
            key = self.random.getrandbits(m.KEY_BITS)
            if all(unit.lookup(key)[0] is None for unit in model.slices):
                keys.append(key)

        self.random.shuffle(keys)
        return [key | self.packet_length() << 160 | (index * 40503 & 0xFFFF) << 176
                for index, key in enumerate(keys)]


def way_hit_priorities(unit, key):
    masked = unit.lookup_key(key)[0]
    priorities = []
    for way, entry in enumerate(m.buckets(masked, unit.secret)):
        data, status = m.read_codewords(unit.ways[way][entry], 2)
        rule = m.Rule.unpack(data)
        if status != m.UNCORRECTABLE and rule.valid and rule.key == masked:
            priorities.append(rule.priority)
    return priorities


def statistics(model, descriptors):
    winners = [0] * (m.SLICES + 1)
    slice_ties = way_ties = 0
    for key_data in descriptors:
        key = key_data & m.KEY_MASK
        candidates = [(unit.lookup(key)[0], number) for number, unit in enumerate(model.slices)]
        hits = [(candidate.rule.priority, number) for candidate, number in candidates
                if candidate is not None]
        if not hits:
            winners[m.SLICES] += 1
            continue
        best = max(priority for priority, _ in hits)
        tied = [number for priority, number in hits if priority == best]
        winners[tied[0]] += 1
        slice_ties += len(tied) > 1
        ways = way_hit_priorities(model.slices[tied[0]], key)
        way_ties += len(ways) == 2 and ways[0] == ways[1]
    return winners, slice_ties, way_ties


def reverse_hits(model, descriptors):
    count = 0
    for key_data in descriptors:
        key = key_data & m.KEY_MASK
        best = None
        for number, unit in enumerate(model.slices):
            candidate = unit.lookup(key)[0]
            if candidate is None or not model.enables >> number & 1:
                continue
            if best is None or candidate.rule.priority > best.rule.priority:
                best = candidate
        count += best is not None and best.reverse
    return count


def generate(seed=SEED, symmetric=False):
    generator = Generator(seed, symmetric)
    generator.setup()
    generator.insert_rules()
    generator.delete_rules()
    if symmetric:
        generator.insert_default()
    generator.inject_errors()
    generator.finish_ops()

    model = m.Classifier(symmetric=symmetric)
    for op in generator.ops[:-1]:
        assert model.apply_op(op.slice, op.target, op.addr, op.stage, op.raw)
    descriptors = generator.keys(model)

    expects = []
    for key_data in descriptors:
        length, tag, image, _ = model.lookup(key_data)
        expects.append(length << 656 | tag << 640 | image)

    counters = model.counters
    registers = [counters["headers"], counters["hits"], counters["words"],
                 counters["corrected"], counters["uncorrectable"], model.errcap(),
                 model.enables]
    files = {
        "ops.hex": [f"{op.word():0200x}" for op in generator.ops],
        "keys.hex": [f"{len(descriptors):048x}"] + [f"{key:048x}" for key in descriptors],
        "expect.hex": [f"{word:0166x}" for word in expects],
        "counters.hex": [f"{value:08x}" for value in registers],
    }
    summary = dict(ops=len(generator.ops) - 1, failed_inserts=generator.failed,
                   counters=counters, errcap=model.errcap(),
                   statistics=statistics(model, descriptors),
                   reverse_hits=reverse_hits(model, descriptors))
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--symmetric", action="store_true",
                        help="symmetric service chains of the final drop")
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()
    output = arguments.output or (SYMMETRIC_OUTPUT if arguments.symmetric else OUTPUT)

    files, summary = generate(symmetric=arguments.symmetric)
    output.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (output / name).write_text(text)

    winners, slice_ties, way_ties = summary["statistics"]
    print(f"operations {summary['ops']}, failed inserts {summary['failed_inserts']}")
    print(f"descriptors {DESCRIPTORS}, misses {winners[-1]}, "
          f"wins by slice {winners[:-1]}")
    print(f"ties across slices {slice_ties}, ties across ways in the winner {way_ties}")
    print(f"counters {summary['counters']}, errcap 0x{summary['errcap']:08x}")
    if arguments.symmetric:
        print(f"reverse hits {summary['reverse_hits']}")


if __name__ == "__main__":
    main()
