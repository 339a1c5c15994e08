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
OUTPUT = Path(__file__).resolve().parents[1] / "tests" / "cases" / "vectors"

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
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.prefixes = [0x0A000000 | self.random.getrandbits(16) << 8 for _ in range(96)]
        self.vnis = [self.random.getrandbits(24) for _ in range(160)]
        self.ops = []
        self.tables = []
        self.placed = [[] for _ in range(m.SLICES)]
        self.special = {}
        self.failed = 0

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

    def rule(self, slice_number, key, priority):
        return m.Rule(key=key & MASKS[slice_number], priority=priority,
                      spi=self.random.getrandbits(24), si=self.random.randint(1, 255),
                      template=self.random.randrange(TEMPLATES_PER_SLICE))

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
            self.tables.append(m.slice_table(MASKS[number], secret))
            self.ops.append(Op(number, 3, 0, MASKS[number]))
            self.ops.append(Op(number, 4, 0, secret))
            for index in range(TEMPLATES_PER_SLICE):
                stage = m.pack_codewords(self.template(index), 6, encode=False)
                self.ops.append(Op(number, m.TEMPLATE, index, stage))

    def rule_sets(self):
        inserts = []
        for number in range(m.SLICES):
            keys = set()
            while len(keys) < RULES_PER_SLICE:
                keys.add(self.flow() & MASKS[number])
            rules = [self.rule(number, key, self.random.randrange(200)) for key in sorted(keys)]

            # way ties: one at equal priority, one where the later rule is higher
            for position, step in ((0, 0), (1, 5)):
                original = replace(rules[position], priority=200 + 10 * position)
                rules[position] = original
                duplicate = replace(self.rule(number, original.key, 0),
                                    priority=original.priority + step)
                rules.append(duplicate)
                self.special.setdefault("way_ties", []).append((number, original.key))

            if number == SINGLE_RULE_SLICE:
                rules[2] = replace(rules[2], priority=225)
                self.special["single_rule"] = rules[2]
            if number == DOUBLE_RULE_SLICE:
                rules[2] = replace(rules[2], priority=222)
                self.special["double_rule"] = rules[2]
            inserts += [(number, rule) for rule in rules]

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

    def insert_rules(self):
        inserts = self.rule_sets()
        self.random.shuffle(inserts)
        for number, rule in inserts:
            writes = self.tables[number].insert(rule)
            if writes is None:
                self.failed += 1
                continue
            for way, entry, item in writes:
                stage = m.pack_codewords(item.pack(), 2, encode=False)
                self.ops.append(Op(number, way, entry, stage))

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
        return key | self.flow() & ~MASKS[number] & m.KEY_MASK

    def keys(self, model):
        keys = []
        for number in range(m.SLICES):
            rules = [item for _, _, item in self.tables[number].rules()]
            for _ in range(120):
                keys.append(self.hit_key(number, self.random.choice(rules).key))

        for key in self.special["shared"]:
            keys += [key] * 20
        for number, key in self.special["way_ties"]:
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

        while len(keys) < DESCRIPTORS:
            key = self.random.getrandbits(m.KEY_BITS)
            if all(unit.lookup(key)[0] is None for unit in model.slices):
                keys.append(key)

        self.random.shuffle(keys)
        return [key | self.packet_length() << 160 | (index * 40503 & 0xFFFF) << 176
                for index, key in enumerate(keys)]


def way_hit_priorities(unit, key):
    masked = key & unit.mask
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


def generate(seed=SEED):
    generator = Generator(seed)
    generator.setup()
    generator.insert_rules()
    generator.delete_rules()
    generator.inject_errors()
    generator.finish_ops()

    model = m.Classifier()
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
                   statistics=statistics(model, descriptors))
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    files, summary = generate()
    arguments.output.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.output / name).write_text(text)

    winners, slice_ties, way_ties = summary["statistics"]
    print(f"operations {summary['ops']}, failed inserts {summary['failed_inserts']}")
    print(f"descriptors {DESCRIPTORS}, misses {winners[-1]}, "
          f"wins by slice {winners[:-1]}")
    print(f"ties across slices {slice_ties}, ties across ways in the winner {way_ties}")
    print(f"counters {summary['counters']}, errcap 0x{summary['errcap']:08x}")


if __name__ == "__main__":
    main()
