# =============================================================================
# test_model.py : checks of the qid reference model
# =============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qid_model as qm

FIXTURE = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                       "..", "tests", "fixtures", "rfc9001_appendix_a.txt")


def load_fixture():
    figures = {}
    with open(FIXTURE) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                name, value = line.split()
                figures[name] = bytes.fromhex(value)
    return figures


def packets_for(hello, dcid, cuts, order=None, scid=b"\x11\x22", first_pn=0):
    """Split a ClientHello at the cut offsets, one CRYPTO frame a piece, a packet each."""
    edges = [0] + list(cuts) + [len(hello)]
    pieces = [(edges[i], hello[edges[i]:edges[i + 1]]) for i in range(len(edges) - 1)]
    order = order or range(len(pieces))
    return [qm.build_initial(dcid, qm.crypto_frame(*pieces[i]), packet_number=first_pn + n, scid=scid)
            for n, i in enumerate(order)]


class KeySchedule(unittest.TestCase):
    """RFC 9001, appendix A.1 and A.2."""

    def setUp(self):
        self.figures = load_fixture()
        self.keys = qm.derive_keys(self.figures["dcid"])

    def test_client_secret(self):
        self.assertEqual(self.keys["client_secret"], self.figures["client_initial_secret"])

    def test_key_iv_hp(self):
        self.assertEqual(self.keys["key"], self.figures["key"])
        self.assertEqual(self.keys["iv"], self.figures["iv"])
        self.assertEqual(self.keys["hp"], self.figures["hp"])

    def test_header_protection(self):
        mask = qm.header_mask(self.keys["hp"], self.figures["sample"])
        self.assertEqual(mask, self.figures["mask"])
        header = self.figures["unprotected_header"]
        protected = qm.protect_header(header, len(header) - 4, 4, self.figures["sample"], self.keys["hp"])
        self.assertEqual(protected, self.figures["protected_header"])

    def test_header_fields(self):
        header = qm.parse_header(self.figures["unprotected_header"] + bytes(1182))
        self.assertEqual(header["dcid"], self.figures["dcid"])
        self.assertEqual(header["pn_offset"], 18)
        self.assertEqual(header["end"], 18 + 0x049E)


class PacketNumbers(unittest.TestCase):
    """RFC 9000, appendix A.3."""

    def test_rfc_example(self):
        self.assertEqual(qm.decode_packet_number(0xA82F30EA, 0x9B32, 16), 0xA82F9B32)

    def test_first_packet(self):
        self.assertEqual(qm.decode_packet_number(0xFFFFFFFF, 0, 8), 0)
        self.assertEqual(qm.decode_packet_number(0xFFFFFFFF, 5, 8), 5)


class Hashes(unittest.TestCase):

    def test_indexes_differ(self):
        for length in range(0, 21):
            dcid = bytes(range(length))
            h0, h1 = qm.dcid_indexes(dcid)
            self.assertNotEqual(h0, h1)
            self.assertTrue(0 <= h0 < 64 and 0 <= h1 < 64)

    def test_flow_index(self):
        self.assertEqual(qm.flow_index(0), 0)
        self.assertEqual(qm.flow_index(0xC0000000), 3)
        self.assertEqual(qm.flow_index(0x0000003F), 0x3F)


class RoundTrip(unittest.TestCase):

    def setUp(self):
        self.dcid = bytes.fromhex("8394c8f03e515708")
        self.hello = qm.client_hello(600)

    def deliver(self, packets, tag=0x1234, block=None):
        block = block or qm.Qid()
        for packet in packets:
            block.push(packet, tag)
        return block

    def test_one_packet(self):
        block = self.deliver(packets_for(self.hello, self.dcid, []))
        self.assertEqual(block.hellos, [(self.hello, 0x1234)])
        self.assertEqual(block.counters["HELLO_OUT"], 1)
        self.assertEqual(block.counters["KEYS_DERIVED"], 1)
        self.assertEqual(block.state_of(self.dcid), qm.DELIVERED)

    def test_split_unaligned_both_orders(self):
        for order in ([0, 1], [1, 0]):
            block = self.deliver(packets_for(self.hello, self.dcid, [331], order))
            self.assertEqual(block.hellos, [(self.hello, 0x1234)], order)

    def test_shuffled_frames_in_one_packet(self):
        rng = random.Random(7)
        cuts = sorted(rng.sample(range(1, len(self.hello)), 12))
        edges = [0] + cuts + [len(self.hello)]
        frames = [qm.crypto_frame(edges[i], self.hello[edges[i]:edges[i + 1]]) for i in range(len(edges) - 1)]
        rng.shuffle(frames)
        packet = qm.build_initial(self.dcid, b"".join(frames) + b"\x01")
        block = self.deliver([packet])
        self.assertEqual(block.hellos, [(self.hello, 0x1234)])

    def test_overlap_and_duplicate(self):
        first = qm.build_initial(self.dcid, qm.crypto_frame(0, self.hello[:400]), packet_number=0)
        second = qm.build_initial(self.dcid, qm.crypto_frame(200, self.hello[200:]), packet_number=1)
        block = self.deliver([first, first, second, second])
        self.assertEqual(block.hellos, [(self.hello, 0x1234)])
        self.assertEqual(block.counters["DROP_DELIVERED"], 1)

    def test_later_initial_by_flow_tag(self):
        hello = qm.client_hello(1500)
        keys = qm.derive_keys(self.dcid)
        first = qm.build_initial(self.dcid, qm.crypto_frame(0, hello[:1000]), packet_number=0)
        later = qm.build_initial(b"\xab" * 8, qm.crypto_frame(1000, hello[1000:]), packet_number=1, keys=keys)
        block = self.deliver([first, later])
        self.assertEqual(block.hellos, [(hello, 0x1234)])
        self.assertEqual(block.counters["KEYS_DERIVED"], 1)

    def test_forged_on_flow_is_retried_and_freed(self):
        forged = bytearray(qm.build_initial(b"\xcd" * 8, qm.crypto_frame(0, self.hello), keys=qm.derive_keys(self.dcid)))
        forged[-1] ^= 1
        block = qm.Qid()
        block.receive(packets_for(self.hello, self.dcid, [100])[0], 0x1234)
        block.receive(bytes(forged), 0x1234)
        block.run()
        self.assertEqual(block.counters["KEYS_DERIVED"], 2)
        self.assertEqual(block.counters["TAG_FAIL_LANE0"], 1)
        self.assertEqual(block.state_of(b"\xcd" * 8), qm.FREE)
        self.assertEqual(block.state_of(self.dcid), qm.READY)

    def test_later_initial_after_delivery(self):
        server_cid = b"\x5c" * 8
        keys = qm.derive_keys(self.dcid)
        first = packets_for(self.hello, self.dcid, [])[0]
        later = qm.build_initial(server_cid, b"\x02\x00\x00\x00\x00" + qm.crypto_frame(0, self.hello[:50]),
                                 packet_number=1, keys=keys)
        block = self.deliver([first, later])
        self.assertEqual(block.hellos, [(self.hello, 0x1234)])
        self.assertEqual(block.counters["KEYS_DERIVED"], 1)
        self.assertEqual(block.counters["CRYPTO_LATE"], 1)
        self.assertEqual(block.counters["DROP_DELIVERED"], 0)
        self.assertEqual(block.counters["TAG_FAIL_LANE0"], 0)
        self.assertEqual(block.state_of(self.dcid), qm.DELIVERED)
        self.assertEqual(block.state_of(server_cid), qm.FREE)
        self.assertTrue(all(entry.inflight == 0 for entry in block.entries))

    def test_new_connection_on_same_socket(self):
        old_index = qm.dcid_indexes(self.dcid)[0]
        new_dcid = next(bytes([0x5E] * 7 + [i]) for i in range(256)
                        if qm.dcid_indexes(bytes([0x5E] * 7 + [i]))[0] == old_index)
        new_hello = qm.client_hello(700, fill=0x33)
        block = self.deliver(packets_for(self.hello, self.dcid, []))
        block.push(packets_for(new_hello, new_dcid, [])[0], 0x1234)
        self.assertEqual(block.hellos, [(self.hello, 0x1234), (new_hello, 0x1234)])
        self.assertEqual(block.counters["KEYS_DERIVED"], 2)
        self.assertEqual(block.counters["TAG_FAIL_LANE0"], 0)
        self.assertEqual(block.state_of(new_dcid), qm.DELIVERED)

        # the delivered entry was reused, and the new connection holds the index
        later = qm.build_initial(b"\x5d" * 8, b"\x01", packet_number=1, keys=qm.derive_keys(new_dcid))
        block.push(later, 0x1234)
        self.assertEqual(block.counters["KEYS_DERIVED"], 2)
        self.assertEqual(block.counters["TAG_FAIL_LANE0"], 0)

    def test_forged_retry_keeps_index(self):
        server_cid = b"\x5c" * 8
        keys = qm.derive_keys(self.dcid)
        first = packets_for(self.hello, self.dcid, [100])[0]
        forged = bytearray(qm.build_initial(server_cid, b"\x01", packet_number=1, keys=keys))
        forged[-1] ^= 1
        second = qm.build_initial(server_cid, qm.crypto_frame(100, self.hello[100:]), packet_number=2, keys=keys)

        # before the first pass the pass restores the index, after it the allocation keeps it
        for forged_first in (True, False):
            with self.subTest(forged_first=forged_first):
                block = qm.Qid()
                first_packet = block.receive(first, 0x1234)
                if not forged_first:
                    block.derive()
                    self.assertEqual(block.verdict(first_packet)[0], "pass")
                forged_packet = block.receive(bytes(forged), 0x1234)
                block.derive()
                self.assertEqual(block.verdict(forged_packet)[0], "retry")
                block.derive()
                self.assertEqual(block.verdict(forged_packet)[0], "fail")
                if forged_first:
                    self.assertEqual(block.verdict(first_packet)[0], "pass")
                block.push(second, 0x1234)
                self.assertEqual(block.hellos, [(self.hello, 0x1234)])
                self.assertEqual(block.counters["KEYS_DERIVED"], 2)
                self.assertEqual(block.counters["TAG_FAIL_LANE0"], 1)

    def test_flipped_key_byte_fails(self):
        keys = dict(qm.derive_keys(self.dcid))
        keys["key"] = bytes([keys["key"][0] ^ 0x01]) + keys["key"][1:]
        packet = qm.build_initial(self.dcid, qm.crypto_frame(0, self.hello), keys=keys)
        block = self.deliver([packet])
        self.assertEqual(block.hellos, [])
        self.assertEqual(block.counters["TAG_FAIL_LANE0"], 1)
        self.assertEqual(block.state_of(self.dcid), qm.FREE)

    def test_range_cap(self):
        pieces = [qm.crypto_frame(20 * i, self.hello[20 * i:20 * i + 10]) for i in range(10)]
        block = self.deliver([qm.build_initial(self.dcid, b"".join(pieces))])
        self.assertEqual(block.counters["RANGE_FULL"], 2)

    def test_aging(self):
        block = qm.Qid()
        block.push(packets_for(self.hello, self.dcid, [100])[0], 0x1234)
        index = [i for i in qm.dcid_indexes(self.dcid) if block.entries[i].dcid == self.dcid][0]
        block.age(index)
        block.sweep()
        self.assertEqual(block.counters["ENTRY_AGED"], 1)
        self.assertEqual(block.state_of(self.dcid), qm.FREE)
        self.assertTrue(all(c is None for c in block.contexts))

    def test_header_drops(self):
        block = qm.Qid()
        packet = bytearray(packets_for(self.hello, self.dcid, [])[0])
        bad_version = bytes(packet[:4]) + b"\x02" + bytes(packet[5:])
        block.receive(bad_version, 1)
        block.receive(bytes(2049), 1)
        self.assertEqual(block.counters["DROP_HEADER"], 1)
        self.assertEqual(block.counters["DROP_SIZE"], 1)


if __name__ == "__main__":
    unittest.main()
