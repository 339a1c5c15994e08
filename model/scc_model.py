from dataclasses import dataclass, replace

SLICES = 8
WAYS = 2
ENTRIES = 256
TEMPLATES = 64

KEY_BITS = 160
KEY_MASK = (1 << KEY_BITS) - 1
SECRET_BITS = 175
DATA_MASK = (1 << 120) - 1
WORD_MASK = (1 << 128) - 1
IMAGE_BYTES = 80

# descriptor fields as (lsb, width)
FIELDS = {
    "src_addr": (0, 32),
    "dst_addr": (32, 32),
    "src_port": (64, 16),
    "dst_port": (80, 16),
    "protocol": (96, 8),
    "dscp": (104, 6),
    "ingress_port": (110, 8),
    "vni": (118, 24),
    "vlan": (142, 12),
    "reserved": (154, 6),
    "length": (160, 16),
    "tag": (176, 16),
}


def field_mask(*names):
    mask = 0
    for name in names:
        lsb, width = FIELDS[name]
        mask |= ((1 << width) - 1) << lsb
    return mask


def get_field(word, name):
    lsb, width = FIELDS[name]
    return word >> lsb & ((1 << width) - 1)


def descriptor(**values):
    word = 0
    for name, value in values.items():
        lsb, width = FIELDS[name]
        word |= (value & ((1 << width) - 1)) << lsb
    return word


# pair order of the final drop
def swap_pairs(key):
    swapped = key & ~field_mask("src_addr", "dst_addr", "src_port", "dst_port")
    for first, second in (("src_addr", "dst_addr"), ("src_port", "dst_port")):
        swapped |= get_field(key, first) << FIELDS[second][0]
        swapped |= get_field(key, second) << FIELDS[first][0]
    return swapped


# fields that can differ between the two directions of one flow
DIRECTION_FIELDS = field_mask("dscp", "ingress_port")


def order_pairs(key):
    """Return the key with its pairs in canonical order, and whether they were swapped."""
    source = get_field(key, "src_addr"), get_field(key, "src_port")
    destination = get_field(key, "dst_addr"), get_field(key, "dst_port")
    if source > destination:
        return swap_pairs(key), True
    return key, False


# sec-ded (128,120)
OK, CORRECTED, UNCORRECTABLE = 0, 1, 2
COLUMNS = [value for value in range(3, 128) if value & (value - 1)]
COLUMN_BIT = {column: bit for bit, column in enumerate(COLUMNS)}

BYTE_CHECKS = [[0] * 256 for _ in range(15)]
for position in range(15):
    for value in range(256):
        checks = 0
        for bit in range(8):
            if value >> bit & 1:
                checks ^= COLUMNS[8 * position + bit]
        BYTE_CHECKS[position][value] = checks


def check_bits(data):
    checks = 0
    for position in range(15):
        checks ^= BYTE_CHECKS[position][data >> (8 * position) & 0xFF]
    return checks


def ecc_encode(data):
    data &= DATA_MASK
    word = data | check_bits(data) << 120
    return word | (word.bit_count() & 1) << 127


def ecc_decode(word):
    data = word & DATA_MASK
    syndrome = (word >> 120 & 0x7F) ^ check_bits(data)
    if word.bit_count() & 1:
        if syndrome in COLUMN_BIT:
            data ^= 1 << COLUMN_BIT[syndrome]
        return data, CORRECTED
    if syndrome:
        return data, UNCORRECTABLE
    return data, OK


def pack_codewords(data, count, encode=True):
    stage = 0
    for index in range(count):
        chunk = data >> (120 * index) & DATA_MASK
        word = ecc_encode(chunk) if encode else chunk
        stage |= word << (128 * index)
    return stage


def encode_stage(stage, count):
    return pack_codewords(unpack_data(stage, count), count)


def unpack_data(stage, count):
    data = 0
    for index in range(count):
        data |= (stage >> (128 * index) & DATA_MASK) << (120 * index)
    return data


def read_codewords(stage, count):
    data = 0
    worst = OK
    for index in range(count):
        chunk, status = ecc_decode(stage >> (128 * index) & WORD_MASK)
        data |= chunk << (120 * index)
        worst = max(worst, status)
    return data, worst


# hashes
def toeplitz(masked_key, secret):
    value = 0
    for i in range(KEY_BITS):
        if masked_key >> (159 - i) & 1:
            value ^= secret >> (159 - i) & 0xFFFF
    return value


def buckets(masked_key, secret):
    value = toeplitz(masked_key, secret)
    return value >> 8, value & 0xFF


def crc16(value, width=KEY_BITS):
    crc = 0xFFFF
    for bit in reversed(range(width)):
        feedback = (crc >> 15 ^ value >> bit) & 1
        crc = crc << 1 & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def flow_hash(key, symmetric=False):
    if symmetric:
        key = order_pairs(key & ~DIRECTION_FIELDS)[0]
    return crc16(key & KEY_MASK)


# rule entry
@dataclass(frozen=True)
class Rule:
    key: int
    priority: int
    spi: int
    si: int
    template: int
    valid: int = 1
    reverse_spi: int = 0
    reverse_template: int = 0
    orientation: int = 0
    reverse_valid: int = 0
    spare: int = 0

    def pack(self):
        return (self.key & KEY_MASK
                | (self.priority & 0xFF) << 160
                | (self.valid & 1) << 168
                | (self.spi & 0xFFFFFF) << 169
                | (self.si & 0xFF) << 193
                | (self.template & 0x3F) << 201
                | (self.reverse_spi & 0xFFFFFF) << 207
                | (self.reverse_template & 0x3F) << 231
                | (self.orientation & 1) << 237
                | (self.reverse_valid & 1) << 238
                | (self.spare & 1) << 239)

    @classmethod
    def unpack(cls, data):
        return cls(key=data & KEY_MASK,
                   priority=data >> 160 & 0xFF,
                   valid=data >> 168 & 1,
                   spi=data >> 169 & 0xFFFFFF,
                   si=data >> 193 & 0xFF,
                   template=data >> 201 & 0x3F,
                   reverse_spi=data >> 207 & 0xFFFFFF,
                   reverse_template=data >> 231 & 0x3F,
                   orientation=data >> 237 & 1,
                   reverse_valid=data >> 238 & 1,
                   spare=data >> 239 & 1)


def flow_rule(key, mask, **fields):
    """A rule of the final drop for the flow of key in its forward direction."""
    ordered, swapped = order_pairs(key & mask)
    return Rule(key=ordered, orientation=int(swapped), **fields)


# template entry
def template_entry(image, vlan):
    length = len(image)
    assert length <= IMAGE_BYTES
    padded = bytes(image) + bytes(IMAGE_BYTES - length)
    return int.from_bytes(padded, "big") | length << 640 | int(vlan) << 647


def nsh_template(dst_mac, src_mac, src_addr, dst_addr, vni, vlan=None,
                 priority_code=0, dscp=0, ttl=64, identification=0,
                 next_protocol=3, context=bytes(16)):
    image = bytearray(dst_mac + src_mac)
    if vlan is not None:
        image += (0x8100).to_bytes(2, "big")
        image += (priority_code << 13 | vlan).to_bytes(2, "big")
    image += (0x0800).to_bytes(2, "big")

    # ipv4, total length and checksum left zero
    image += bytes([0x45, dscp << 2, 0, 0])
    image += identification.to_bytes(2, "big") + (0x4000).to_bytes(2, "big")
    image += bytes([ttl, 17, 0, 0])
    image += src_addr.to_bytes(4, "big") + dst_addr.to_bytes(4, "big")

    # udp, destination port 4790
    image += bytes([0, 0]) + (4790).to_bytes(2, "big") + bytes(4)

    # vxlan-gpe, flags I and P, next protocol nsh
    image += bytes([0x0C, 0, 0, 0x04]) + vni.to_bytes(3, "big") + bytes([0])

    # nsh base header: ttl 63, length 6, md type 1
    image += bytes([0x0F, 0xC6, 0x01, next_protocol])
    image += bytes(4)
    image += bytes(context)
    return template_entry(image, vlan is not None)


# header builder
def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += header[index] << 8 | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def put(image, offset, size, value):
    image[offset:offset + size] = (value % (1 << (8 * size))).to_bytes(size, "big")


def build_header(template, spi, si, packet_length, flow_hash):
    image = bytearray((template & ((1 << 640) - 1)).to_bytes(IMAGE_BYTES, "big"))
    length = template >> 640 & 0x7F
    offset = 18 if template >> 647 & 1 else 14

    put(image, offset + 2, 2, length - offset + packet_length)
    put(image, offset + 10, 2, 0)
    put(image, offset + 20, 2, 0xC000 | flow_hash & 0x3FFF)
    put(image, offset + 24, 2, length - offset - 20 + packet_length)
    put(image, offset + 40, 3, spi)
    put(image, offset + 43, 1, si)
    put(image, offset + 10, 2, ipv4_checksum(image[offset:offset + 20]))
    return length, int.from_bytes(image, "big")


# classifier
WAY0, WAY1, TEMPLATE = 0, 1, 2
TARGET_WORDS = {0: 1, 1: 1, 2: 3, 3: 1, 4: 1, 5: 1}


@dataclass(frozen=True)
class Event:
    slice: int
    uncorrectable: bool
    table: int
    entry: int


REVERSE_SI = 255


@dataclass
class Candidate:
    rule: Rule
    template: int
    reverse: bool = False

    @property
    def spi(self):
        return self.rule.reverse_spi if self.reverse else self.rule.spi

    @property
    def si(self):
        return REVERSE_SI if self.reverse else self.rule.si


class Slice:
    def __init__(self, symmetric=False):
        self.symmetric = symmetric
        self.mask = 0
        self.secret = 0
        self.ways = [[0] * ENTRIES for _ in range(WAYS)]
        self.templates = [0] * TEMPLATES

    def lookup_key(self, key):
        """The masked key that is hashed and compared, and whether its pairs were swapped."""
        masked = key & self.mask
        if self.symmetric:
            return order_pairs(masked)
        return masked, False

    def lookup(self, key):
        masked, swapped = self.lookup_key(key)
        indices = buckets(masked, self.secret)
        reads = []
        best = None
        reverse = False
        for way, index in enumerate(indices):
            data, status = read_codewords(self.ways[way][index], 2)
            reads.append((status, way, index))
            rule = Rule.unpack(data)
            if status == UNCORRECTABLE or not rule.valid or rule.key != masked:
                continue

            # the spare bits are read only by the final drop
            direction = self.symmetric and bool(swapped) != bool(rule.orientation)
            if direction and not rule.reverse_valid:
                continue
            if best is None or rule.priority > best.priority:
                best, reverse = rule, direction

        candidate = None
        if best is not None:
            index = best.reverse_template if reverse else best.template
            template, status = read_codewords(self.templates[index], 6)
            reads.append((status, TEMPLATE, index))
            if status != UNCORRECTABLE:
                candidate = Candidate(best, template, reverse)

        for severity in (UNCORRECTABLE, CORRECTED):
            for status, table, entry in reads:
                if status == severity:
                    return candidate, (severity == UNCORRECTABLE, table, entry)
        return candidate, None


class Classifier:
    def __init__(self, slices=SLICES, symmetric=False):
        self.symmetric = symmetric
        self.slices = [Slice(symmetric) for _ in range(slices)]
        self.core_reset()

    def core_reset(self):
        # sram contents survive rst_n
        self.enables = 0
        for unit in self.slices:
            unit.mask = 0
            unit.secret = 0
        self.counters = dict(headers=0, hits=0, words=0, corrected=0, uncorrectable=0)
        self.error_capture = None

    def apply_op(self, slice_number, target, addr, stage, raw=False):
        """Return the command words sent, 0 when the access ends with an error."""
        if target not in TARGET_WORDS:
            return 0
        if target != 5 and not 0 <= slice_number < len(self.slices):
            raise ValueError(f"slice {slice_number} is not placed")
        unit = self.slices[slice_number] if target != 5 else None
        if target in (WAY0, WAY1):
            word = stage & ((1 << 256) - 1)
            unit.ways[target][addr & 0xFF] = word if raw else encode_stage(word, 2)
        elif target == TEMPLATE:
            word = stage & ((1 << 768) - 1)
            unit.templates[addr & 0x3F] = word if raw else encode_stage(word, 6)
        elif target == 3:
            unit.mask = stage & KEY_MASK
        elif target == 4:
            unit.secret = stage & ((1 << SECRET_BITS) - 1)
        else:
            self.enables = stage & ((1 << len(self.slices)) - 1)
        # an enable write takes a bubble but sends no word to the slices
        words = TARGET_WORDS[target]
        if target != 5:
            self.counters["words"] += words
        return words

    def lookup(self, key_data):
        key = key_data & KEY_MASK
        packet_length = get_field(key_data, "length")
        tag = get_field(key_data, "tag")

        winner = None
        events = []
        for number, unit in enumerate(self.slices):
            candidate, event = unit.lookup(key)
            if event is not None:
                events.append(Event(number, *event))
            if candidate is None or not self.enables >> number & 1:
                continue
            if winner is None or candidate.rule.priority > winner.rule.priority:
                winner = candidate

        length, image = 0, 0
        if winner is not None:
            length, image = build_header(winner.template, winner.spi, winner.si,
                                         packet_length, flow_hash(key, self.symmetric))
        self.count(events, length)
        return length, tag, image, events

    def count(self, events, length):
        self.counters["headers"] += 1
        self.counters["hits"] += int(length != 0)
        for event in events:
            self.counters["uncorrectable" if event.uncorrectable else "corrected"] += 1
        # several slices can report in the first lookup, and no order between them is defined
        first = [event for event in events if event.uncorrectable]
        if first and self.error_capture is None:
            self.error_capture = first

    def errcap(self):
        if self.error_capture is None:
            return 0
        if len(self.error_capture) > 1:
            raise ValueError("several slices reported the first uncorrectable error")
        event = self.error_capture[0]
        return 1 << 31 | event.table << 12 | event.slice << 8 | event.entry


# insert procedure
class RuleTable:
    def __init__(self, indices):
        self.indices = indices
        self.ways = [[None] * ENTRIES for _ in range(WAYS)]

    def insert(self, rule):
        first, second = self.indices(rule)
        if self.ways[0][first] is None:
            writes = [(0, first, rule)]
        elif self.ways[1][second] is None:
            writes = [(1, second, rule)]
        else:
            writes = self.move(rule, first, second)
        for way, entry, item in writes or []:
            self.ways[way][entry] = item
        return writes

    def add_reverse(self, rule):
        """Insert of the final drop: a rule for the other direction of a stored rule joins its entry."""
        first, second = self.indices(rule)
        for way, entry in ((0, first), (1, second)):
            item = self.ways[way][entry]
            if (item is not None and item.key == rule.key and item.orientation != rule.orientation
                    and not item.reverse_valid):
                joined = replace(item, reverse_spi=rule.spi, reverse_template=rule.template,
                                 reverse_valid=1)
                self.ways[way][entry] = joined
                return [(way, entry, joined)]
        return self.insert(rule)

    def move(self, rule, first, second):
        occupant = self.ways[0][first]
        target = self.indices(occupant)[1]
        if self.ways[1][target] is None:
            return [(1, target, occupant), (0, first, rule)]
        occupant = self.ways[1][second]
        target = self.indices(occupant)[0]
        if self.ways[0][target] is None:
            return [(0, target, occupant), (1, second, rule)]
        return None

    def delete(self, rule):
        for way in range(WAYS):
            for entry, item in enumerate(self.ways[way]):
                if item == rule:
                    self.ways[way][entry] = None
                    return way, entry
        return None

    def rules(self):
        return [(way, entry, item) for way in range(WAYS)
                for entry, item in enumerate(self.ways[way]) if item is not None]


def slice_table(mask, secret):
    return RuleTable(lambda rule: buckets(rule.key & mask, secret))
