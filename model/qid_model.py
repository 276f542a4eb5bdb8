# =============================================================================
# qid_model.py : transaction-level reference model of qid
# =============================================================================

import hashlib
import hmac
import struct

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM
from cryptography.exceptions import InvalidTag

INITIAL_SALT = bytes.fromhex("38762cf7f55934b34d179ae6a4c80cadccbb7f0a")

ENTRIES = 64
CONTEXTS = 16
RANGE_WORDS = 64
RANGES_PER_CONTEXT = 8
MAX_PACKET = 2048
MAX_CID = 20

FREE, DERIVING, READY, DELIVERED = "free", "deriving", "ready", "delivered"

COUNTERS = (
    "PACKET_IN", "DROP_HEADER", "DROP_SIZE", "DROP_DELIVERED", "DROP_COLLISION",
    "KEYS_DERIVED", "TAG_FAIL_LANE0", "TAG_FAIL_LANE1", "FRAME_ERROR",
    "NO_CONTEXT", "RANGE_FULL", "HELLO_OVERSIZE", "HELLO_BAD_TYPE",
    "HELLO_OUT", "ENTRY_AGED", "CRYPTO_LATE",
)


# -----------------------------------------------------------------------------
# Key schedule, RFC 9001 section 5.2 and RFC 5869
# -----------------------------------------------------------------------------

def hkdf_extract(salt, ikm):
    return hmac.new(salt, ikm, hashlib.sha256).digest()


def hkdf_expand_label(secret, label, length):
    full = b"tls13 " + label
    info = struct.pack(">HB", length, len(full)) + full + b"\x00"
    output = b""
    block = b""
    counter = 1
    while len(output) < length:
        block = hmac.new(secret, block + info + bytes([counter]), hashlib.sha256).digest()
        output += block
        counter += 1
    return output[:length]


def derive_keys(dcid):
    initial = hkdf_extract(INITIAL_SALT, dcid)
    client = hkdf_expand_label(initial, b"client in", 32)
    return {
        "initial_secret": initial,
        "client_secret": client,
        "key": hkdf_expand_label(client, b"quic key", 16),
        "iv": hkdf_expand_label(client, b"quic iv", 12),
        "hp": hkdf_expand_label(client, b"quic hp", 16),
    }


def aes_block(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def hash_subkey(key):
    return aes_block(key, bytes(16))


# -----------------------------------------------------------------------------
# Variable-length integers, RFC 9000 section 16
# -----------------------------------------------------------------------------

def read_varint(data, position):
    if position >= len(data):
        return None, position
    length = 1 << (data[position] >> 6)
    if position + length > len(data):
        return None, position
    value = data[position] & 0x3F
    for i in range(1, length):
        value = (value << 8) | data[position + i]
    return value, position + length


def encode_varint(value):
    if value < 0x40:
        return bytes([value])
    if value < 0x4000:
        return struct.pack(">H", 0x4000 | value)
    if value < 0x40000000:
        return struct.pack(">I", 0x80000000 | value)
    return struct.pack(">Q", 0xC000000000000000 | value)


# -----------------------------------------------------------------------------
# Header parse, section 2.1
# -----------------------------------------------------------------------------

def parse_header(packet):
    """Return the header fields, or None for DROP_HEADER."""
    if len(packet) < 7 or (packet[0] >> 4) != 0xC:
        return None
    if packet[1:5] != b"\x00\x00\x00\x01":
        return None
    position = 5
    dcid_length = packet[position]
    position += 1
    if dcid_length > MAX_CID or position + dcid_length > len(packet):
        return None
    dcid = packet[position:position + dcid_length]
    position += dcid_length
    if position >= len(packet):
        return None
    scid_length = packet[position]
    position += 1
    if scid_length > MAX_CID or position + scid_length > len(packet):
        return None
    position += scid_length
    token_length, position = read_varint(packet, position)
    if token_length is None or position + token_length > len(packet):
        return None
    position += token_length
    length, position = read_varint(packet, position)
    if length is None or length < 20 or position + length > len(packet):
        return None
    return {"dcid": bytes(dcid), "pn_offset": position, "end": position + length}


# -----------------------------------------------------------------------------
# Hashes, section 2.2
# -----------------------------------------------------------------------------

def dcid_indexes(dcid):
    t = len(dcid)
    for i, byte in enumerate(dcid):
        t ^= (byte << ((3 * i) % 5)) & 0xFFF
    h0 = (t & 0x3F) ^ ((t >> 6) & 0x3F)
    h1 = h0 ^ (((t >> 6) & 0x3F) | 1)
    return h0, h1


def flow_index(tag):
    f = 0
    for shift in (0, 6, 12, 18, 24):
        f ^= (tag >> shift) & 0x3F
    return f ^ ((tag >> 30) & 0x3)


# -----------------------------------------------------------------------------
# Packet numbers, RFC 9000 appendix A.3 in 32 bits
# -----------------------------------------------------------------------------

def decode_packet_number(largest, truncated, pn_bits):
    expected = (largest + 1) & 0xFFFFFFFF
    window = 1 << pn_bits
    half = window // 2
    mask = window - 1
    candidate = (expected & ~mask & 0xFFFFFFFF) | truncated
    if candidate <= expected - half and candidate < (1 << 32) - window:
        return candidate + window
    if candidate > expected + half and candidate >= window:
        return candidate - window
    return candidate


# -----------------------------------------------------------------------------
# Header protection and packet protection, RFC 9001 sections 5.3 and 5.4
# -----------------------------------------------------------------------------

def header_mask(hp, sample):
    return aes_block(hp, sample)[:5]


def protect_header(header, pn_offset, pn_length, sample, hp):
    mask = header_mask(hp, sample)
    out = bytearray(header)
    out[0] ^= mask[0] & 0x0F
    for i in range(pn_length):
        out[pn_offset + i] ^= mask[1 + i]
    return bytes(out)


def make_nonce(iv, packet_number):
    return bytes(a ^ b for a, b in zip(iv, packet_number.to_bytes(12, "big")))


def build_initial(dcid, frames, packet_number=0, pn_length=4, scid=b"",
                  token=b"", pad_to=1200, keys=None, trailer=b""):
    """Build a protected client Initial carrying the given frame bytes."""
    keys = keys or derive_keys(dcid)
    payload = bytes(frames)
    total_fixed = 1 + 4 + 1 + len(dcid) + 1 + len(scid)
    total_fixed += len(encode_varint(len(token))) + len(token)
    while True:
        length = pn_length + len(payload) + 16
        size = total_fixed + len(encode_varint(length)) + length
        if size >= pad_to and pn_length + len(payload) >= 4:
            break
        payload += bytes(max(1, pad_to - size))
    truncated = packet_number & ((1 << (8 * pn_length)) - 1)
    header = bytes([0xC0 | (pn_length - 1)]) + b"\x00\x00\x00\x01"
    header += bytes([len(dcid)]) + dcid + bytes([len(scid)]) + scid
    header += encode_varint(len(token)) + token + encode_varint(length)
    pn_offset = len(header)
    header += truncated.to_bytes(pn_length, "big")
    sealed = AESGCM(keys["key"]).encrypt(make_nonce(keys["iv"], packet_number), payload, header)
    sample = sealed[4 - pn_length:4 - pn_length + 16]
    return protect_header(header, pn_offset, pn_length, sample, keys["hp"]) + sealed + trailer


def crypto_frame(offset, data):
    return b"\x06" + encode_varint(offset) + encode_varint(len(data)) + bytes(data)


def client_hello(body_length, fill=0x5A):
    body = bytes((fill + i) & 0xFF for i in range(body_length))
    return b"\x01" + body_length.to_bytes(3, "big") + body


# -----------------------------------------------------------------------------
# Frame parser, section 2.7
# -----------------------------------------------------------------------------

def parse_frames(payload):
    """Return (list of (offset, data or None if oversize), frame_error)."""
    frames = []
    position = 0
    while position < len(payload):
        frame_type = payload[position]
        position += 1
        if frame_type in (0x00, 0x01):
            continue
        if frame_type in (0x02, 0x03):
            fields = []
            for _ in range(4):
                value, position = read_varint(payload, position)
                if value is None:
                    return frames, True
                fields.append(value)
            for _ in range(2 * fields[2] + (3 if frame_type == 0x03 else 0)):
                value, position = read_varint(payload, position)
                if value is None:
                    return frames, True
            continue
        if frame_type == 0x06:
            offset, position = read_varint(payload, position)
            length, position = read_varint(payload, position) if offset is not None else (None, position)
            if length is None or position + length > len(payload):
                return frames, True
            data = payload[position:position + length]
            position += length
            if length == 0:
                continue
            if offset + length > MAX_PACKET:
                frames.append((offset, None))
            else:
                frames.append((offset, bytes(data)))
            continue
        if frame_type in (0x1C, 0x1D):
            count = 2 if frame_type == 0x1C else 1
            for _ in range(count):
                value, position = read_varint(payload, position)
                if value is None:
                    return frames, True
            reason, position = read_varint(payload, position)
            if reason is None or position + reason > len(payload):
                return frames, True
            position += reason
            continue
        return frames, True
    return frames, False


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class Entry:
    def __init__(self):
        self.state = FREE
        self.dcid = b""
        self.tag = 0
        self.largest_pn = 0
        self.pn_valid = False
        self.inflight = 0
        self.marked = False
        self.aged = False
        self.context = None
        self.keys = None


class Context:
    def __init__(self, entry):
        self.entry = entry
        self.data = bytearray(MAX_PACKET)
        self.ranges = []


class Packet:
    def __init__(self, data, tag, header):
        self.data = data
        self.tag = tag
        self.header = header
        self.entry = None
        self.flow_match = False
        self.retry = False


class Qid:
    """qid at transaction level.

    receive() takes a packet through ingress and lookup and returns it queued
    (or None if dropped). derive() completes key derivations in request order.
    verdict() runs one queued packet through a lane, the frame parser and
    reassembly, so a list of verdict() calls is the order of the lanes.
    age() and sweep() stand for the timestamp and the background sweep.
    run() does everything in arrival order.
    """

    def __init__(self):
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.flow = [None] * 64
        self.contexts = [None] * CONTEXTS
        self.counters = {name: 0 for name in COUNTERS}
        self.derive_queue = []
        self.queue = []
        self.hellos = []

    # ingress and lookup ------------------------------------------------------

    def receive(self, data, tag):
        data = bytes(data)
        if len(data) > MAX_PACKET:
            self.counters["DROP_SIZE"] += 1
            return None
        header = parse_header(data)
        if header is None:
            self.counters["DROP_HEADER"] += 1
            return None
        self.counters["PACKET_IN"] += 1
        packet = Packet(data, tag & 0xFFFFFFFF, header)
        return self._lookup(packet)

    def _reusable(self, entry):
        if entry.state == FREE:
            return True
        if entry.state == DELIVERED and entry.inflight == 0:
            return True
        return entry.aged and entry.inflight == 0 and entry.state != DERIVING

    def _proven(self, tag):
        index = self.flow[flow_index(tag)]
        if index is None:
            return False
        entry = self.entries[index]
        return entry.state in (READY, DELIVERED) and entry.tag == tag and entry.pn_valid

    def _queue(self, packet, index, flow_match):
        entry = self.entries[index]
        packet.entry = index
        packet.flow_match = flow_match
        entry.inflight += 1
        entry.aged = False
        self.queue.append(packet)
        return packet

    def _lookup(self, packet):
        dcid = packet.header["dcid"]
        h0, h1 = dcid_indexes(dcid)

        # rule 1
        for index in (h0, h1):
            entry = self.entries[index]
            if entry.state != FREE and entry.dcid == dcid:
                if entry.state == DELIVERED:
                    entry.aged = False
                    self.counters["DROP_DELIVERED"] += 1
                    return None
                return self._queue(packet, index, False)

        # rule 2, delivered entries included
        if not packet.retry:
            index = self.flow[flow_index(packet.tag)]
            if index is not None:
                entry = self.entries[index]
                if entry.state != FREE and entry.tag == packet.tag:
                    return self._queue(packet, index, True)

        # rule 3
        for index in (h0, h1):
            entry = self.entries[index]
            if self._reusable(entry):
                if entry.state != FREE:
                    self._free(index)
                    entry = self.entries[index]
                entry.state = DERIVING
                entry.dcid = dcid
                entry.tag = packet.tag
                entry.keys = None
                if not self._proven(packet.tag):
                    self.flow[flow_index(packet.tag)] = index
                self.derive_queue.append((index, dcid))
                return self._queue(packet, index, False)

        # rule 4
        self.counters["DROP_COLLISION"] += 1
        return None

    def _free(self, index):
        entry = self.entries[index]
        if entry.context is not None:
            self.contexts[entry.context] = None
        self.entries[index] = Entry()

    def _leave(self, index):
        entry = self.entries[index]
        entry.inflight -= 1
        if entry.marked and entry.inflight == 0:
            self._free(index)

    # key derivation ----------------------------------------------------------

    def derive(self, count=None):
        while self.derive_queue and (count is None or count > 0):
            index, dcid = self.derive_queue.pop(0)
            entry = self.entries[index]
            entry.keys = derive_keys(dcid)
            entry.keys["h"] = hash_subkey(entry.keys["key"])
            entry.state = READY
            self.counters["KEYS_DERIVED"] += 1
            if count is not None:
                count -= 1

    # lanes -------------------------------------------------------------------

    def decrypt(self, packet, keys, largest, pn_valid):
        """Lane function: return (plaintext, packet number) or None on a failed tag."""
        data = packet.data
        pn_offset = packet.header["pn_offset"]
        end = packet.header["end"]
        mask = header_mask(keys["hp"], data[pn_offset + 4:pn_offset + 20])
        first = data[0] ^ (mask[0] & 0x0F)
        pn_length = (first & 0x03) + 1
        truncated = 0
        for i in range(pn_length):
            truncated = (truncated << 8) | (data[pn_offset + i] ^ mask[1 + i])
        # no largest held: the expected packet number is 0
        full = decode_packet_number(largest if pn_valid else 0xFFFFFFFF, truncated, 8 * pn_length)
        aad = bytes([first]) + data[1:pn_offset] + truncated.to_bytes(pn_length, "big")
        body = data[pn_offset + pn_length:end]
        if len(body) < 16:
            return None
        try:
            plain = AESGCM(keys["key"]).decrypt(make_nonce(keys["iv"], full), body, aad)
        except InvalidTag:
            return None
        return plain, full

    def verdict(self, packet=None, lane=0):
        """Run the oldest queued packet with keys (or the one given) through a lane."""
        if packet is None:
            ready = [p for p in self.queue if self.entries[p.entry].keys is not None]
            if not ready:
                return None
            packet = ready[0]
        self.queue.remove(packet)
        index = packet.entry
        entry = self.entries[index]
        result = self.decrypt(packet, entry.keys, entry.largest_pn, entry.pn_valid)

        if result is None:
            if packet.flow_match and not packet.retry:
                self._leave(index)
                packet.retry = True
                packet.flow_match = False
                packet.entry = None
                return ("retry", self._lookup(packet))
            self.counters["TAG_FAIL_LANE1" if lane else "TAG_FAIL_LANE0"] += 1
            if not packet.flow_match and not entry.pn_valid:
                entry.marked = True
            self._leave(index)
            return ("fail", None)

        plain, number = result
        entry.marked = False
        if not entry.pn_valid:
            self.flow[flow_index(entry.tag)] = index
        if not entry.pn_valid or number > entry.largest_pn:
            entry.largest_pn = number
        entry.pn_valid = True
        frames, error = parse_frames(plain)
        for offset, data in frames:
            self._crypto(index, offset, data)
        if error:
            self.counters["FRAME_ERROR"] += 1
        self._leave(index)
        return ("pass", number)

    # reassembly, section 2.8 ---------------------------------------------------

    def _pool_used(self):
        return sum(len(c.ranges) for c in self.contexts if c is not None)

    def _abandon(self, index, counter):
        entry = self.entries[index]
        if entry.context is not None:
            self.contexts[entry.context] = None
            entry.context = None
        entry.state = DELIVERED
        self.counters[counter] += 1

    def _crypto(self, index, offset, data):
        entry = self.entries[index]
        if entry.state == DELIVERED:
            self.counters["CRYPTO_LATE"] += 1
            return
        if data is None:
            self._abandon(index, "HELLO_OVERSIZE")
            return
        if entry.context is None:
            free = [c for c in range(CONTEXTS) if self.contexts[c] is None]
            if not free:
                self.counters["NO_CONTEXT"] += 1
                return
            entry.context = free[0]
            self.contexts[free[0]] = Context(index)
        context = self.contexts[entry.context]

        first, last = offset, offset + len(data) - 1
        merged = []
        for low, high in sorted(context.ranges + [(first, last)]):
            if merged and low <= merged[-1][1] + 1:
                merged[-1] = (merged[-1][0], max(merged[-1][1], high))
            else:
                merged.append((low, high))
        growth = len(merged) - len(context.ranges)
        if len(merged) > RANGES_PER_CONTEXT or growth > RANGE_WORDS - self._pool_used():
            self.counters["RANGE_FULL"] += 1
            return
        context.data[first:last + 1] = data
        context.ranges = merged

        low, high = merged[0]
        if low != 0 or high < 3:
            return
        if context.data[0] != 0x01:
            self._abandon(index, "HELLO_BAD_TYPE")
            return
        size = 4 + int.from_bytes(context.data[1:4], "big")
        if size > MAX_PACKET:
            self._abandon(index, "HELLO_OVERSIZE")
            return
        if high + 1 >= size:
            self.hellos.append((bytes(context.data[:size]), entry.tag))
            self.counters["HELLO_OUT"] += 1
            entry.state = DELIVERED
            self.contexts[entry.context] = None
            entry.context = None

    # aging, section 2.9 --------------------------------------------------------

    def age(self, index):
        if self.entries[index].state != FREE:
            self.entries[index].aged = True

    def sweep(self):
        for index, entry in enumerate(self.entries):
            if entry.state != FREE and entry.aged and entry.state != DERIVING and entry.inflight == 0:
                self._free(index)
                self.counters["ENTRY_AGED"] += 1

    # everything in order -------------------------------------------------------

    def run(self):
        while self.queue or self.derive_queue:
            self.derive()
            while self.verdict() is not None:
                pass
            if self.queue and not self.derive_queue:
                break

    def push(self, data, tag):
        packet = self.receive(data, tag)
        self.run()
        return packet

    def state_of(self, dcid):
        for index in dcid_indexes(dcid):
            entry = self.entries[index]
            if entry.state != FREE and entry.dcid == dcid:
                return entry.state
        return FREE
