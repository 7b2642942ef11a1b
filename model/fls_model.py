import random
from collections import deque
from dataclasses import dataclass

# FLIT FORMATS
FLIT_W = 288
LINK_W = 320
PAYLOAD_W = 256
SEQ_W = 8
SEQ_MOD = 1 << SEQ_W
CRD_MOD = 32
CRC_W = 32

F_VN = 256
F_DST = 258
F_KIND = 263
F_SEQ = 264
F_ACK = 272
F_NACK = 280
F_CRD_VN = 281
F_CRD_CNT = 283
F_CRC = 288
OVERLAY_LO = 263

# field name, low bit, width
FIELDS = (
    ("payload", 0, PAYLOAD_W),
    ("vn", F_VN, 2),
    ("dst", F_DST, 5),
    ("kind", F_KIND, 1),
    ("seq", F_SEQ, SEQ_W),
    ("ack", F_ACK, SEQ_W),
    ("nack", F_NACK, 1),
    ("crd_vn", F_CRD_VN, 2),
    ("crd_cnt", F_CRD_CNT, 5),
)

KIND_CONTROL = 0
KIND_DATA = 1

# link states, carried in payload[1:0] of a control flit
LINK_DOWN = 0
LINK_INIT = 1
LINK_READY = 2
LINK_UP = 3

# CRC-32
# generator x^32+x^26+x^23+x^22+x^16+x^12+x^11+x^10+x^8+x^7+x^5+x^4+x^2+x+1
CRC_POLY_TERMS = (32, 26, 23, 22, 16, 12, 11, 10, 8, 7, 5, 4, 2, 1, 0)
CRC_INIT = 0xFFFF_FFFF
CRC_MASK = (1 << CRC_W) - 1
FLIT_MASK = (1 << FLIT_W) - 1
REPLAY_DEPTH = 128


# generator terms to the 32-bit constant (x^32 implied)
def poly_from_terms(terms):
    return sum(1 << t for t in terms if t < CRC_W)


CRC_POLY = poly_from_terms(CRC_POLY_TERMS)


# reference CRC, one bit a step, bit 287 first, no final inversion
def crc32_bitwise(flit, poly=CRC_POLY, width=FLIT_W):
    crc = CRC_INIT
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> (CRC_W - 1)) ^ (flit >> i)) & 1
        crc = (crc << 1) & CRC_MASK
        if feedback:
            crc ^= poly
    return crc


# byte table for the fast CRC
def crc_table(poly=CRC_POLY):
    table = []
    for byte in range(256):
        crc = byte << (CRC_W - 8)
        for _ in range(8):
            crc = ((crc << 1) ^ poly) if crc & (1 << (CRC_W - 1)) else (crc << 1)
            crc &= CRC_MASK
        table.append(crc)
    return table


CRC_TABLE = crc_table()


# CRC over bits 287:0, eight bits a step, same result as crc32_bitwise
def crc32_flit(flit):
    crc = CRC_INIT
    data = (flit & FLIT_MASK).to_bytes(FLIT_W // 8, "big")
    for byte in data:
        crc = ((crc << 8) & CRC_MASK) ^ CRC_TABLE[(crc >> (CRC_W - 8)) ^ byte]
    return crc


# fields to a 288-bit fabric flit
def pack_flit(**fields):
    known = {name for name, _, _ in FIELDS}
    unknown = set(fields) - known
    if unknown:
        raise ValueError(f"unknown fields {sorted(unknown)}")
    flit = 0
    for name, low, width in FIELDS:
        value = fields.get(name, 0)
        if value < 0 or value >= (1 << width):
            raise ValueError(f"{name}={value} does not fit {width} bits")
        flit |= value << low
    return flit


# 288-bit (or 320-bit) word to its fields
def unpack_flit(word):
    fields = {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}
    fields["crc"] = (word >> F_CRC) & CRC_MASK
    return fields


# overlay cleared, as the flit leaves for the switch
def fabric_part(word):
    return word & ((1 << OVERLAY_LO) - 1)


# control flit carrying the sender's link state
def control_flit(state, ack=0, nack=0, crd_vn=0, crd_cnt=0):
    return pack_flit(payload=state, kind=KIND_CONTROL, ack=ack, nack=nack,
                     crd_vn=crd_vn, crd_cnt=crd_cnt)


# 288-bit flit with overlay filled to a 320-bit link flit
def build_link_flit(flit):
    flit &= FLIT_MASK
    return (crc32_flit(flit) << F_CRC) | flit


# CRC check of a 320-bit link flit
def check_link_flit(word):
    return crc32_flit(word & FLIT_MASK) == (word >> F_CRC) & CRC_MASK


# sequence distance a - b modulo 256
def seq_diff(a, b):
    return (a - b) % SEQ_MOD


@dataclass
class Stats:
    sent_new: int = 0
    sent_replay: int = 0
    crc_errors: int = 0
    seq_errors: int = 0
    nacks: int = 0
    timeouts: int = 0
    replays: int = 0
    duplicates: int = 0


# GO-BACK-N SENDER
class Sender:
    # replay window of 128, 8-bit sequence numbers
    def __init__(self, retry_timeout, depth=REPLAY_DEPTH):
        self.depth = depth
        self.retry_timeout = retry_timeout
        self.base = 0
        self.next_seq = 0
        self.resend = None
        self.stored = {}
        self.idle_cycles = 0

    # flits sent and not yet acknowledged
    def unacknowledged(self):
        return seq_diff(self.next_seq, self.base)

    # room for one more new flit
    def can_send_new(self):
        return self.unacknowledged() < self.depth

    # seq within the unacknowledged window
    def in_window(self, seq):
        return seq_diff(seq, self.base) < self.unacknowledged()

    # cumulative ack frees entries up to and including it
    def take_ack(self, ack):
        if not self.in_window(ack):
            return False
        for _ in range(seq_diff(ack, self.base) + 1):
            del self.stored[self.base]
            self.base = (self.base + 1) % SEQ_MOD
        self.idle_cycles = 0
        if self.resend is not None and not self.in_window(self.resend):
            self.resend = None if self.unacknowledged() == 0 else self.base
        return True

    # NACK restarts the replay from ack+1
    def take_nack(self, ack, stats):
        start = (ack + 1) % SEQ_MOD
        if not self.in_window(start):
            return
        self.resend = start
        stats.replays += 1

    # retry timer, replay from the oldest unacknowledged
    def tick(self, stats):
        if self.unacknowledged() == 0:
            self.idle_cycles = 0
            return
        self.idle_cycles += 1
        if self.idle_cycles >= self.retry_timeout:
            self.idle_cycles = 0
            self.resend = self.base
            stats.timeouts += 1
            stats.replays += 1

    # next data flit: a replayed one first, else a new one, else None
    def next_flit(self, source, stats):
        if self.resend is not None:
            seq = self.resend
            self.resend = (seq + 1) % SEQ_MOD
            if self.resend == self.next_seq:
                self.resend = None
            stats.sent_replay += 1
            return self.stored[seq]
        if source and self.can_send_new():
            flit = source.popleft() | pack_flit(kind=KIND_DATA, seq=self.next_seq)
            self.stored[self.next_seq] = flit
            self.next_seq = (self.next_seq + 1) % SEQ_MOD
            stats.sent_new += 1
            return flit
        return None


# GO-BACK-N RECEIVER
class Receiver:
    # expected number, cumulative ack, one NACK until the next accept
    def __init__(self):
        self.expected = 0
        self.nack_outstanding = False
        self.nack_request = False
        self.delivered = []

    # ack field sent, expected - 1 (255 after reset)
    def ack_field(self):
        return seq_diff(self.expected, 1)

    # a failure asks for one NACK
    def fail(self):
        if not self.nack_outstanding:
            self.nack_outstanding = True
            self.nack_request = True

    # one received link flit, returns its fields if the CRC is good
    def receive(self, word, stats):
        if not check_link_flit(word):
            stats.crc_errors += 1
            self.fail()
            return None
        fields = unpack_flit(word)
        if fields["kind"] == KIND_DATA:
            self.take_data(word, fields, stats)
        return fields

    # accept in sequence, drop duplicates, NACK ahead of sequence
    def take_data(self, word, fields, stats):
        behind = seq_diff(self.expected, fields["seq"])
        if behind == 0:
            self.delivered.append(fabric_part(word))
            self.expected = (self.expected + 1) % SEQ_MOD
            self.nack_outstanding = False
        elif 1 <= behind <= REPLAY_DEPTH:
            stats.duplicates += 1
        else:
            stats.seq_errors += 1
            self.fail()

    # NACK bit for the next flit sent
    def take_nack_request(self, stats):
        if self.nack_request:
            self.nack_request = False
            stats.nacks += 1
            return 1
        return 0


# one end of a link in UP: sender, receiver and framer
class LinkEnd:
    def __init__(self, retry_timeout):
        self.sender = Sender(retry_timeout)
        self.receiver = Receiver()
        self.stats = Stats()

    # frame one link flit: data if any, else control
    def transmit(self, source):
        flit = self.sender.next_flit(source, self.stats)
        if flit is None:
            flit = control_flit(LINK_UP)
        nack = self.receiver.take_nack_request(self.stats)
        flit |= pack_flit(ack=self.receiver.ack_field(), nack=nack)
        return build_link_flit(flit)

    # take one link flit from the partner
    def receive(self, word):
        fields = self.receiver.receive(word, self.stats)
        if fields is None:
            return
        self.sender.take_ack(fields["ack"])
        if fields["nack"]:
            self.sender.take_nack(fields["ack"], self.stats)


# CHANNEL
class Channel:
    # in-order channel with fixed latency, loss and single-bit corruption
    def __init__(self, latency, p_drop, p_flip, rng):
        self.slots = deque([None] * latency)
        self.p_drop = p_drop
        self.p_flip = p_flip
        self.rng = rng

    # one cycle: a flit in, a flit (or None) out
    def step(self, word):
        if word is not None:
            roll = self.rng.random()
            if roll < self.p_drop:
                word = None
            elif roll < self.p_drop + self.p_flip:
                word ^= 1 << self.rng.randrange(LINK_W)
        self.slots.append(word)
        return self.slots.popleft()


# random fabric flit without overlay
def random_fabric_flit(rng):
    return pack_flit(payload=rng.getrandbits(PAYLOAD_W), vn=rng.randrange(4),
                     dst=rng.randrange(32))


# lossy two-way scenario, returns what each end delivered and sent
def run_link(n_flits=1000, p_drop=0.02, p_flip=0.02, latency=6,
             retry_timeout=64, seed=1, max_cycles=200000):
    rng = random.Random(seed)
    ends = (LinkEnd(retry_timeout), LinkEnd(retry_timeout))
    sources = [deque(random_fabric_flit(rng) for _ in range(n_flits)) for _ in ends]
    sent = [list(s) for s in sources]
    channels = [Channel(latency, p_drop, p_flip, rng) for _ in ends]
    for _ in range(max_cycles):
        if all(len(end.receiver.delivered) >= n_flits for end in ends) and \
                all(end.sender.unacknowledged() == 0 for end in ends):
            break
        words = [end.transmit(src) for end, src in zip(ends, sources)]
        for side, end in enumerate(ends):
            end.sender.tick(end.stats)
            arrived = channels[1 - side].step(words[1 - side])
            if arrived is not None:
                end.receive(arrived)
    return {
        "delivered": [end.receiver.delivered for end in ends],
        "sent": [sent[1], sent[0]],  # what each end should deliver
        "stats": [end.stats for end in ends],
    }
