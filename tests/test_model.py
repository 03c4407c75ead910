import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

import make_vectors  # noqa: E402
import txffe_model as model  # noqa: E402

PLUS3 = 0xAAAA_AAAA_AAAA_AAAA
PLUS1 = 0xFFFF_FFFF_FFFF_FFFF
MINUS1 = 0x5555_5555_5555_5555
MINUS3 = 0x0
RAMP = 0xB4B4_B4B4_B4B4_B4B4


def repeated(pattern, digits=64):
    return int(pattern * (digits // len(pattern)), 16)


def word_of(pattern):
    return repeated(pattern, 16)


ENTRIES = make_vectors.ENTRIES


def middle_code(words, taps, corr=None, entries=ENTRIES):
    return model.equalize(words, taps, corr, entries)[1]


class SymbolCoding(unittest.TestCase):

    def test_gray_table(self):
        for gray, index, level in [(0b00, 0, -3), (0b01, 1, -1), (0b11, 2, 1), (0b10, 3, 3)]:
            self.assertEqual(model.gray_decode(gray), index)
            self.assertEqual(model.gray_encode(index), gray)
            self.assertEqual(model.level(index), level)

    def test_symbol_zero_in_low_bits(self):
        indices = model.word_indices(0x8000_0000_0000_0006)
        self.assertEqual(indices[0], 3)
        self.assertEqual(indices[1], 1)
        self.assertEqual(indices[31], 3)
        self.assertEqual(indices[2:31], [0] * 29)
        self.assertEqual(model.indices_word(indices), 0x8000_0000_0000_0006)

    def test_code_packing(self):
        codes = list(range(32))
        value = model.pack_codes(codes)
        self.assertEqual(value & 0xFF, 0)
        self.assertEqual(value >> 248, 31)
        self.assertEqual(value >> 40 & 0xFF, 5)
        self.assertEqual(model.unpack_codes(value), codes)

    def test_lane_packing(self):
        bus = model.pack_bus([0x11, 0x22, 0, 0, 0, 0, 0, 0x88], 64)
        self.assertEqual(bus >> 448, 0x88)
        self.assertEqual(bus >> 64 & 0xFF, 0x22)
        self.assertEqual(model.unpack_bus(bus, 64)[0], 0x11)


class EqualizerSum(unittest.TestCase):

    def test_round_half_up(self):
        for total, code in [(2, 129), (-2, 128), (6, 130), (-6, 127), (10, 131), (-10, 126),
                            (30, 136), (-30, 121), (1, 128), (-1, 128), (3, 129), (-3, 127),
                            (9, 130), (-9, 126), (0, 128), (-7, 126), (-5, 127)]:
            self.assertEqual(model.round_saturate(total), code, f"sum {total}")

    def test_saturation(self):
        for total, code in [(505, 254), (506, 255), (510, 255), (831, 255),
                            (-510, 1), (-511, 0), (-512, 0), (-515, 0), (-832, 0)]:
            self.assertEqual(model.round_saturate(total), code, f"sum {total}")

    def test_sum_range(self):
        self.assertEqual(middle_code([PLUS3] * 3, (-64, -64, -64, -64), [-64] * ENTRIES), 0)
        self.assertEqual(middle_code([MINUS3] * 3, (-64, -64, -64, -64), [63] * ENTRIES),
                         repeated("ff"))
        with self.assertRaises(ValueError):
            model.round_saturate(1024)
        with self.assertRaises(ValueError):
            model.equalize([PLUS3] * 3, (0, 0, 64, 0))

    def test_main_only(self):
        self.assertEqual(middle_code([PLUS3] * 3, (0, 0, 20, 0)), repeated("8f"))
        self.assertEqual(middle_code([PLUS3] * 3, (0, 0, 32, 0)), repeated("98"))
        self.assertEqual(middle_code([PLUS1] * 3, (0, 0, 32, 0)), repeated("88"))
        self.assertEqual(middle_code([MINUS1] * 3, (0, 0, 32, 0)), repeated("78"))
        self.assertEqual(middle_code([MINUS3] * 3, (0, 0, 32, 0)), repeated("68"))
        self.assertEqual(middle_code([RAMP] * 3, (0, 0, 32, 0)), repeated("98887868"))

    def test_alternating_levels(self):
        self.assertEqual(middle_code([0x8888_8888_8888_8888] * 3, (0, 0, 32, -8)),
                         repeated("9e62"))
        self.assertEqual(middle_code([0xDDDD_DDDD_DDDD_DDDD] * 3, (0, -8, 32, -8)),
                         repeated("8c74"))

    def test_taps_across_words(self):
        post1 = middle_code([0x8000_0000_0000_0000, MINUS3, MINUS3], (0, 0, 0, 16))
        self.assertEqual(post1, repeated("74") - 0x74 + 0x8C)
        pre1 = middle_code([MINUS3, MINUS3, 0x2], (0, 16, 0, 0))
        self.assertEqual(pre1, repeated("74") + ((0x8C - 0x74) << 248))
        pre2 = middle_code([MINUS3, MINUS3, 0xE], (16, 0, 0, 0))
        self.assertEqual(pre2, repeated("74") + ((0x84 - 0x74) << 248) + ((0x8C - 0x74) << 240))

    def test_entry_rules(self):
        self.assertEqual(model.correction_entry(3, 2, 0, 16), 14)
        self.assertEqual(model.correction_entry(1, 3, 0, 16), 7)
        self.assertEqual(model.correction_entry(3, 2, 3, 4), 2)
        self.assertEqual(model.correction_entry(3, 2, 2, 32), 29)
        self.assertEqual(model.correction_entry(3, 2, 1, 32), 28)
        self.assertEqual(model.correction_entry(0, 1, 3, 32), 3)
        with self.assertRaises(ValueError):
            model.correction_entry(0, 0, 0, 8)

    def test_every_entry_selected_once(self):
        sequence = make_vectors.ALL_ENTRIES
        word = model.indices_word(sequence)
        codes = model.unpack_codes(middle_code([word] * 3, (0, 0, 0, 0),
                                               [4 * entry - 64 for entry in range(32)], 32))
        for n in range(32):
            previous, current, following = sequence[n - 1], sequence[n], sequence[(n + 1) % 32]
            entry = 8 * previous + 2 * current + following // 2
            self.assertEqual(codes[n], 0x70 + entry, f"symbol {n}")
        self.assertEqual(sorted(codes), list(range(0x70, 0x90)))

    def test_next_sign_from_next_word(self):
        wide = [0] * 32
        wide[1] = 40
        wide[0] = -40
        for following, last in [(0x2, 0x8A), (0x3, 0x8A), (0x1, 0x76), (0x0, 0x76)]:
            codes = model.unpack_codes(middle_code([MINUS3, MINUS3, following], (0, 0, 0, 0), wide, 32))
            self.assertEqual(codes[:31], [0x76] * 31)
            self.assertEqual(codes[31], last, f"next word {following:x}")

    def test_four_and_thirty_two_entries(self):
        four = [0, 0, 8, 0]
        self.assertEqual(middle_code([PLUS1] * 3, (0, 0, 0, 0), four, 4), repeated("82"))
        self.assertEqual(middle_code([PLUS3] * 3, (0, 0, 0, 0), four, 4), repeated("80"))
        wide = [0] * 32
        wide[0b10101] = 40
        wide[0b10100] = -40
        self.assertEqual(middle_code([PLUS1] * 3, (0, 0, 0, 0), wide, 32), repeated("8a"))
        word = model.indices_word([2, 2, 1, 1] * 8)
        self.assertEqual(middle_code([word] * 3, (0, 0, 0, 0), wide, 32), repeated("80807680"))


class Feeder(unittest.TestCase):

    def test_precoder_hand(self):
        for state, word, sent, state_out in [
                (0, MINUS3, MINUS3, 0), (0, PLUS3, word_of("22"), 0), (1, MINUS3, word_of("66"), 1),
                (2, MINUS3, PLUS1, 2), (3, MINUS3, word_of("99"), 3),
                (0, RAMP, 0x2BD4_2BD4_2BD4_2BD4, 0), (0, 0x1, word_of("99"), 3)]:
            self.assertEqual(model.precode(word, state), (sent, state_out), f"{state} {word:x}")

    def test_precoder_across_words(self):
        sent, state = model.feed([0x1, MINUS3, 0x4000_0000_0000_0000], True, 0)
        self.assertEqual(sent[:2], [word_of("99")] * 2)
        self.assertEqual(sent[2], word_of("99") ^ 0x4000_0000_0000_0000 ^ 0xC000_0000_0000_0000)
        self.assertEqual(state, 0)

    def test_state_follows_unprecoded_words(self):
        self.assertEqual(model.precode(RAMP, 1, enable=False), (RAMP, 3))
        sent, state = model.feed([PLUS1], False, 0)
        self.assertEqual(state, 2)
        self.assertEqual(model.precode(MINUS3, state)[0], PLUS1)

    def test_playback_order(self):
        self.assertEqual(model.playback_addresses(3, 5, 7), [3, 4, 5, 3, 4, 5, 3])
        self.assertEqual(model.playback_addresses(254, 1, 6), [254, 255, 0, 1, 254, 255])
        self.assertEqual(model.playback_addresses(9, 9, 3), [9, 9, 9])
        self.assertEqual(len(set(model.playback_addresses(0, 255, 256))), 256)

    def test_pattern_is_precoded(self):
        memory = [MINUS1] * 256
        memory[7] = PLUS3
        words = model.playback(memory, 7, 7, 2)
        self.assertEqual(model.feed(words, True, 0), ([word_of("22")] * 2, 0))


class Stream(unittest.TestCase):

    def test_latency(self):
        expected = model.dac_stream([PLUS3, PLUS1, PLUS3, MINUS1])
        self.assertEqual(len(expected), 11)
        self.assertEqual(expected[:8], [None] * 8)
        self.assertEqual(model.unpack_codes(expected[8]), [0x88] * 32)
        self.assertEqual(model.unpack_codes(expected[9]), [0x98] * 32)
        self.assertIsNone(expected[10])

    def test_write_back_timing(self):
        words = [PLUS1] * 8
        expected = model.dac_stream(words, (0, 0, 0, 0), entries=32, writes=[(2, 21, 40), (3, 20, 63)])
        self.assertEqual(expected[7 + 4], repeated("80"))
        self.assertEqual(expected[7 + 5], repeated("8a"))
        self.assertEqual(expected[7 + 6], repeated("8a"))

    def test_precoded_stream(self):
        expected = model.dac_stream([PLUS3] * 3, precode_en=True, state=0)
        self.assertEqual(expected[8], repeated("6898"))


class Adaptation(unittest.TestCase):

    def test_update(self):
        for acc, sign, step, result in [
                (0, 0, 1, 1), (0, 1, 1, -1), (5, 1, 5, 0), (0, 1, 0, 0),
                (8388607, 0, 127, 8388607), (8388500, 0, 127, 8388607),
                (-8388608, 1, 127, -8388608), (-8388500, 1, 127, -8388608),
                (8388607, 1, 127, 8388480), (-8388608, 0, 127, -8388481)]:
            self.assertEqual(model.lms_update(acc, sign, step), result)
        with self.assertRaises(ValueError):
            model.lms_update(0, 0, 128)

    def test_correction_bits(self):
        for acc, corr in [(0, 0), (131071, 0), (131072, 1), (-1, -1), (-131072, -1),
                          (-131073, -2), (8388607, 63), (-8388608, -64), (-8388607, -64)]:
            self.assertEqual(model.acc_correction(acc), corr, f"acc {acc}")

    def test_back_channel_word(self):
        word = model.bc_word(5, 17, 1, 100)
        self.assertEqual(word, 0b101_10001_1_1100100)
        self.assertEqual(model.bc_fields(word), (5, 17, 1, 100))

    def test_updates_in_arrival_order(self):
        engine = model.Adaptation()
        x = model.bc_word(2, 6, 0, 100)
        y = model.bc_word(2, 9, 1, 40)
        for word in [x, y, x, x, model.bc_word(2, 6, 1, 1)]:
            engine.update(word)
        self.assertEqual(engine.acc[2][6], 299)
        self.assertEqual(engine.acc[2][9], -40)
        self.assertEqual(engine.corrections(2)[9], -1)
        self.assertEqual(engine.drop_count, 0)

    def test_saturation_makes_order_matter(self):
        engine = model.Adaptation()
        engine.set(0, 0, 8388600)
        engine.update(model.bc_word(0, 0, 0, 100))
        engine.update(model.bc_word(0, 0, 1, 100))
        self.assertEqual(engine.acc[0][0], 8388507)

    def test_drops(self):
        engine = model.Adaptation()
        self.assertIsNone(engine.update(model.bc_word(1, 3, 0, 5), adapt_en=False))
        self.assertIsNone(engine.update(model.bc_word(1, 16, 0, 5)))
        self.assertEqual(engine.drop_count, 2)
        self.assertEqual(engine.acc[1][3], 0)
        wide = model.Adaptation(entries=32)
        self.assertEqual(wide.update(model.bc_word(1, 16, 0, 5)), (1, 16, 0))
        self.assertIsNone(wide.update(model.bc_word(1, 31, 0, 5), adapt_en=False))
        four = model.Adaptation(entries=4)
        self.assertIsNone(four.update(model.bc_word(0, 4, 0, 5)))

    def test_drop_count_saturates(self):
        engine = model.Adaptation()
        for _ in range(65537):
            engine.update(0, adapt_en=False)
        self.assertEqual(engine.drop_count, 65535)

    def test_set_and_capture(self):
        engine = model.Adaptation()
        self.assertEqual(engine.set(3, 4, 0xFF_FFFF), (3, 4, -1))
        self.assertEqual(engine.capture(3, 4), 0xFFFF_FFFF)
        self.assertEqual(engine.set(3, 5, 0x0102_0000), (3, 5, 1))
        self.assertIsNone(engine.set(3, 20, 5))
        self.assertEqual(engine.capture(3, 20), 0)


class RegisterRing(unittest.TestCase):

    def test_request_bytes(self):
        self.assertEqual(model.request(model.READ, 0x0001, hop=2), bytes([2, 1, 0, 1, 0, 0, 0, 0]))
        self.assertEqual(model.request(model.WRITE, 0x1022, 0x0000_0030),
                         bytes([0, 2, 0x10, 0x22, 0, 0, 0, 0x30]))
        self.assertEqual(model.request(model.CAPTURE, 0x2065, 0xDEAD_BEEF)[4:], b"\xde\xad\xbe\xef")

    def test_forward(self):
        frame = model.request(model.READ, 0, hop=3)
        self.assertEqual(model.forward(frame)[0], 2)
        self.assertEqual(model.forward(frame)[1:], frame[1:])
        reply = bytes([0x80, 1, 0, 0, 0x54, 0x58, 0x46, 0x45])
        self.assertEqual(model.forward(reply), reply)
        with self.assertRaises(ValueError):
            model.forward(model.request(model.READ, 0))

    def test_answer(self):
        frame = model.request(model.READ, model.ID)
        reply = model.answer(frame, model.ACCEPTED, model.ID_VALUE)
        self.assertEqual(reply, bytes([0x80, 0x01, 0x00, 0x00, 0x54, 0x58, 0x46, 0x45]))
        self.assertEqual(model.parse_answer(reply),
                         {"status": 1, "address": 0, "data": 0x5458_4645})
        busy = model.answer(model.request(model.WRITE, 0x1F00, 1), model.BUSY)
        self.assertEqual(busy, bytes([0x80, 0x02, 0x1F, 0x00, 0, 0, 0, 1]))
        with self.assertRaises(ValueError):
            model.parse_answer(model.request(model.READ, 0))

    def test_status_rules(self):
        for command, address, ready, bridge, status in [
                (model.READ, 0x0003, True, False, 1), (model.WRITE, 0x0001, True, False, 1),
                (model.READ, 0x1000, True, False, 4), (model.CAPTURE, 0x0002, True, False, 4),
                (model.WRITE, 0x1000, True, False, 1), (model.WRITE, 0x1000, False, False, 2),
                (model.CAPTURE, 0x2FFF, True, True, 2), (model.WRITE, 0x0100, True, False, 4),
                (model.WRITE, 0x3000, True, False, 4), (0x04, 0x0000, True, False, 4),
                (0x00, 0x1000, True, False, 4)]:
            self.assertEqual(model.expected_status(command, address, ready, bridge), status,
                             f"command {command} address {address:04x}")

    def test_address_map(self):
        self.assertEqual(model.lane_address(0, model.TAP_PRE2), 0x1000)
        self.assertEqual(model.lane_address(7, model.PAT_WRITE), 0x10EA)
        self.assertEqual(model.acc_address(3, 5), 0x2065)
        self.assertEqual(model.acc_address(7, 31), 0x20FF)
        self.assertEqual(model.LANE_RESET[model.TAP_MAIN], 32)
        self.assertEqual(model.RING_RESET[model.STATUS], 0b1000)
        self.assertEqual(model.RING_RESET[model.ID], 0x5458_4645)

    def test_capture_extension(self):
        self.assertEqual(model.capture_value(0x2065, 0xFF_FFFF), 0xFFFF_FFFF)
        self.assertEqual(model.capture_value(0x2065, 0x7F_FFFF), 0x007F_FFFF)
        self.assertEqual(model.capture_value(0x1002, 0x7F), 0x7F)


class VectorFiles(unittest.TestCase):

    def test_committed_files_match_generation(self):
        for name, text in make_vectors.render().items():
            with self.subTest(file=name):
                committed = (ROOT / "tests" / "cases" / name).read_text()
                self.assertEqual(committed.splitlines()[0], "# Generated by python3 model/make_vectors.py")
                self.assertEqual(committed, text, f"{name} differs, rerun {make_vectors.COMMAND}")

    def test_block_files_read_back(self):
        for name, extra in [("fir_vectors.txt", False), ("top_pin_vectors.txt", True)]:
            cases = read_blocks(ROOT / "tests" / "cases" / name)
            self.assertGreater(len(cases), 10)
            for case in cases:
                with self.subTest(file=name, case=case["name"]):
                    self.assertEqual(len(case["taps"]), 4)
                    self.assertEqual(len(case["corr"]), ENTRIES)
                    self.assertEqual("precode" in case, extra)
                    precode_en, state = case.get("precode", (0, 0))
                    words = [word for word, _ in case["words"]]
                    sent, _ = model.feed(words, bool(precode_en), state)
                    if extra:
                        sent = [model.indices_word([state] * 32)] + sent
                    codes = model.equalize(sent, case["taps"], case["corr"], ENTRIES)[int(extra):]
                    self.assertEqual([code for _, code in case["words"]], codes)

    def test_fir_file_contents(self):
        cases = read_blocks(ROOT / "tests" / "cases" / "fir_vectors.txt")
        random_cases = [case for case in cases if case["name"].startswith("random_")]
        self.assertEqual(len(random_cases), 40)
        self.assertTrue(all(len(case["words"]) == 6 for case in random_cases))
        symbols = {symbol for case in random_cases for _, code in case["words"]
                   if code is not None for symbol in model.unpack_codes(code)}
        self.assertIn(0, symbols)
        self.assertIn(255, symbols)

    def test_line_files_read_back(self):
        precode = read_lines(ROOT / "tests" / "cases" / "precode_vectors.txt")
        self.assertGreater(len(precode), 100)
        for state, word, sent, state_out in precode:
            self.assertEqual(model.precode(int(word, 16), int(state)),
                             (int(sent, 16), int(state_out)))
        lms = read_lines(ROOT / "tests" / "cases" / "lms_vectors.txt")
        self.assertGreater(len(lms), 100)
        for acc, sign, step, result, corr in (map(int, line) for line in lms):
            self.assertEqual(model.lms_update(acc, sign, step), result)
            self.assertEqual(model.acc_correction(result), corr)


def read_lines(path):
    rows = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.append(line.split())
    return rows


def read_blocks(path):
    cases = []
    for fields in read_lines(path):
        key = fields[0]
        if key == "case":
            case = {"name": fields[1], "words": []}
        elif key in ("taps", "corr"):
            case[key] = [int(value) for value in fields[1:]]
        elif key == "precode":
            case[key] = (int(fields[1]), int(fields[2]))
        elif key == "word":
            assert len(fields[1]) == 16 and (fields[2] == "-" or len(fields[2]) == 64)
            case["words"].append((int(fields[1], 16), None if fields[2] == "-" else int(fields[2], 16)))
        elif key == "end":
            cases.append(case)
        else:
            raise ValueError(f"unknown line {fields}")
    return cases


if __name__ == "__main__":
    unittest.main()
