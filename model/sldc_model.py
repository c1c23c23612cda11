#!/usr/bin/env python3
"""SLDC encoder reference model"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sldc_decode import DecodeError, Word, decode_words, format_event, format_word, word_bits  # noqa: E402

CHANNELS = 4
HISTORY_SIZE = 1024
WINDOW_GUARD = 16
MAX_DISTANCE = HISTORY_SIZE - WINDOW_GUARD
COMPARE_BYTES = 5
MAX_COPY = 271
CHECKPOINT_BYTES = 256
SCHEME_MARGIN = 26
POSITION_MASK = 0xFFFF
EPOCH_MASK = 0xFF

FLUSH, SCHEME1, SCHEME2, FILE_MARK, END_OF_RECORD, RESET1, RESET2 = range(7)

TUSER_CONFIG = 0b001
TUSER_RESET = 0b010
TUSER_FILE_MARK = 0b100

ADDRESS_CTRL = 0x00
ADDRESS_FLUSH = 0x01
CTRL_SCHEME2_ONLY = 0b01
CTRL_FALLBACK_EN = 0b10
CTRL_RESET_VALUE = CTRL_FALLBACK_EN

VALID_TKEEP = {(1 << count) - 1: count for count in range(1, 9)}


class Beat:
    __slots__ = ("tdest", "tuser", "tlast", "tkeep", "tdata")

    def __init__(self, tdest, tuser, tlast, tkeep, tdata):
        self.tdest = tdest
        self.tuser = tuser
        self.tlast = tlast
        self.tkeep = tkeep
        self.tdata = tdata

    def payload(self):
        count = VALID_TKEEP.get(self.tkeep, 0)
        return self.tdata.to_bytes(8, "little")[:count]


def data_beat(tdest, payload, last=False, reset=False):
    tkeep = (1 << len(payload)) - 1
    tdata = int.from_bytes(bytes(payload) + bytes(8 - len(payload)), "little")
    return Beat(tdest, TUSER_RESET if reset else 0, int(last), tkeep, tdata)


def record_beats(tdest, data, reset=False):
    beats = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        beats.append(data_beat(tdest, chunk, offset + 8 >= len(data), reset and offset == 0))
    if not data:
        beats.append(Beat(tdest, TUSER_RESET if reset else 0, 1, 0, 0))
    return beats


def file_mark_beat(tdest):
    return Beat(tdest, TUSER_FILE_MARK, 1, 0, 0)


def config_beat(tdest, address, value):
    return Beat(tdest, TUSER_CONFIG, 1, 0xFF, (value << 32) | address)


def parse_beat(line, where):
    fields = line.split()
    if len(fields) != 5:
        raise ValueError(f"{where}: expected 'tdest tuser tlast tkeep tdata', got {line!r}")
    try:
        tdest, tuser, tlast, tkeep, tdata = (int(field, 16) for field in fields)
    except ValueError:
        raise ValueError(f"{where}: field is not hexadecimal: {line!r}") from None
    if tdest > 3 or tuser > 7 or tlast > 1 or tkeep > 0xFF or tdata >> 64:
        raise ValueError(f"{where}: field out of range: {line!r}")
    return Beat(tdest, tuser, tlast, tkeep, tdata)


def read_host_file(path):
    beats = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if line:
                beats.append(parse_beat(line, f"{path}:{number}"))
    return beats


def format_beat(beat):
    return f"{beat.tdest:x} {beat.tuser:x} {beat.tlast} {beat.tkeep:02x} {beat.tdata:016x}"


def write_host_file(path, beats):
    with open(path, "w") as handle:
        for beat in beats:
            handle.write(format_beat(beat) + "\n")


def write_output_file(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(format_word(word) + "\n")


def classify(beat, record_open):
    """Returns the channel event of a host beat, or None for a malformed beat."""
    if beat.tuser in (0, TUSER_RESET):
        if beat.tkeep in VALID_TKEEP or (beat.tkeep == 0 and beat.tlast):
            return ("data", beat.payload(), beat.tuser == TUSER_RESET, bool(beat.tlast))
        return None
    if beat.tuser == TUSER_FILE_MARK:
        if beat.tkeep == 0 and beat.tlast and not record_open:
            return ("file_mark",)
        return None
    if beat.tuser == TUSER_CONFIG:
        address = beat.tdata & 0xFF
        value = beat.tdata >> 32
        if beat.tkeep != 0xFF or not beat.tlast or (beat.tdata >> 8) & 0xFFFFFF:
            return None
        if address == ADDRESS_CTRL and value >> 2 == 0:
            return ("config", address, value)
        if address == ADDRESS_FLUSH and value == 1:
            return ("config", address, value)
        return None
    return None


def byte_hash(first, second, third):
    def rotate(value, amount):
        return ((value << amount) | (value >> (8 - amount))) & 0xFF
    return first ^ rotate(second, 3) ^ rotate(third, 6)


def copy_cost(length):
    if length <= 3:
        return 13
    if length <= 7:
        return 15
    if length <= 15:
        return 17
    if length <= 31:
        return 19
    return 23


class BitPacker:
    def __init__(self, words):
        self.words = words
        self.value = 0
        self.count = 0

    def put(self, value, width):
        self.value = (self.value << width) | (value & ((1 << width) - 1))
        self.count += width
        while self.count >= 32:
            self.count -= 32
            chunk = (self.value >> self.count) & 0xFFFFFFFF
            self.value &= (1 << self.count) - 1
            tdata = int.from_bytes(chunk.to_bytes(4, "big"), "little")
            self.words.append(Word(0, 0, 0xF, tdata))

    def control(self, code):
        self.put(0x1FF, 9)
        self.put(code, 4)

    def pad(self, last):
        self.put(0, -self.count % 32)
        if last:
            self.words[-1].tlast = 1


class ChannelEncoder:
    """One channel from a core reset: bucket table, history, decisions and packer."""

    def __init__(self):
        self.words = []
        self.table = [0] * 256
        self.epoch = 0
        self.ctrl = CTRL_RESET_VALUE
        self.copies = []
        self._start()

    def _start(self):
        self.packer = BitPacker(self.words)
        self.history = bytearray()
        self.segment = bytearray()
        self.reset_position = 0
        self.reset_pending = True
        self.scheme = 1
        self.scheme1_bits = 0
        self.scheme2_bits = 0
        self.checkpoint_bytes = 0
        self.record_open = False
        self.discarding = False

    def restart(self, ctrl=None):
        """Formatter reset seen in the core domain: history cleared, table and CTRL kept."""
        open_record = self.record_open
        self.epoch = (self.epoch + 1) & EPOCH_MASK
        if ctrl is not None:
            self.ctrl = ctrl
        self._start()
        self.discarding = open_record

    # Host events

    def event(self, event):
        kind = event[0]
        if kind == "data":
            _, payload, reset, last = event
            if self.discarding:
                self.discarding = not last
                return
            if reset:
                self._close_segment()
                self._reset_mark()
            self.segment += payload
            self.record_open = not last
            if last:
                self._close_segment()
                self._emit_control(END_OF_RECORD)
                self.packer.pad(last=True)
        elif kind == "file_mark":
            self._emit_control(FILE_MARK)
            self.packer.pad(last=True)
        elif kind == "config":
            _, address, value = event
            self._close_segment()
            if address == ADDRESS_CTRL:
                self.ctrl = value
                if value & CTRL_SCHEME2_ONLY and self.scheme == 1 and not self.reset_pending:
                    self._emit_control(SCHEME2)
                    self.scheme = 2
            elif not self.discarding:
                self._emit_control(FLUSH)
                self.packer.pad(last=False)

    def _reset_mark(self):
        self.epoch = (self.epoch + 1) & EPOCH_MASK
        self.reset_position = len(self.history)
        self.reset_pending = True

    # Symbol output

    def _emit_pending_reset(self):
        if not self.reset_pending:
            return
        self.reset_pending = False
        self.scheme = 2 if self.ctrl & CTRL_SCHEME2_ONLY else 1
        self.scheme1_bits = 0
        self.scheme2_bits = 0
        self.checkpoint_bytes = 0
        self.packer.control(RESET2 if self.scheme == 2 else RESET1)

    def _emit_control(self, code):
        self._emit_pending_reset()
        self.packer.control(code)

    def _emit_data(self, position, length, distance):
        self._emit_pending_reset()
        data = self.history[position:position + length]

        # Write the symbol in the current scheme
        if self.scheme == 2:
            for value in data:
                self.packer.put(value, 8)
                if value == 0xFF:
                    self.packer.put(0, 1)
        elif distance is None:
            self.packer.put(data[0], 9)
        else:
            self._put_copy(position, length, distance)

        # Count both schemes
        self.scheme1_bits += 9 if distance is None else copy_cost(length)
        self.scheme2_bits += 8 * length + data.count(0xFF)
        self.checkpoint_bytes += length
        if self.checkpoint_bytes < CHECKPOINT_BYTES:
            return

        # Checkpoint
        if self.ctrl & CTRL_FALLBACK_EN and not self.ctrl & CTRL_SCHEME2_ONLY:
            if self.scheme == 1 and self.scheme1_bits > self.scheme2_bits + SCHEME_MARGIN:
                self.packer.control(SCHEME2)
                self.scheme = 2
            elif self.scheme == 2 and self.scheme1_bits + SCHEME_MARGIN < self.scheme2_bits:
                self.packer.control(SCHEME1)
                self.scheme = 1
        self.scheme1_bits = 0
        self.scheme2_bits = 0
        self.checkpoint_bytes = 0

    def _put_copy(self, position, length, distance):
        self.packer.put(1, 1)
        if length <= 3:
            self.packer.put(length - 2, 2)
        elif length <= 7:
            self.packer.put(0b10, 2)
            self.packer.put(length - 4, 2)
        elif length <= 15:
            self.packer.put(0b110, 3)
            self.packer.put(length - 8, 3)
        elif length <= 31:
            self.packer.put(0b1110, 4)
            self.packer.put(length - 16, 4)
        else:
            self.packer.put(0b1111, 4)
            self.packer.put(length - 32, 8)

        # The field is an absolute History Buffer location, which a Reset restarts at 0
        self.packer.put((position - distance - self.reset_position) % HISTORY_SIZE, 10)

    # Match decision

    def _accept(self, entry, position):
        if not entry >> 31 or (entry >> 16) & EPOCH_MASK != self.epoch:
            return None
        candidate = entry & POSITION_MASK
        here = position & POSITION_MASK
        reset = self.reset_position & POSITION_MASK
        if (candidate - reset) & POSITION_MASK > (here - reset) & POSITION_MASK:
            return None
        distance = (here - candidate) & POSITION_MASK
        if 1 <= distance <= MAX_DISTANCE:
            return distance
        return None

    def _match(self, position, distance, limit):
        history = self.history
        count = 0
        while count < limit and history[position + count] == history[position - distance + count]:
            count += 1
        return count

    def _close_segment(self):
        if not self.segment:
            return
        start = len(self.history)
        self.history += self.segment
        self.segment.clear()
        end = len(self.history)
        history = self.history

        # Read and update the bucket table in stream order
        candidates = {}
        entry_stamp = (1 << 31) | (self.epoch << 16)
        for position in range(start, end - 2):
            bucket = byte_hash(history[position], history[position + 1], history[position + 2])
            candidates[position] = self._accept(self.table[bucket], position)
            self.table[bucket] = entry_stamp | (position & POSITION_MASK)

        # Walk the segment greedily
        position = start
        while position < end:
            distance = candidates.get(position)
            length = 0
            if distance is not None:
                assert position - distance >= self.reset_position
                length = self._match(position, distance, min(COMPARE_BYTES, end - position))
            if length < 2:
                self._emit_data(position, 1, None)
                position += 1
                continue

            # Extend at the copy's own displacement, five bytes per compare
            literal_after = None
            full = length == COMPARE_BYTES
            while full and length < MAX_COPY and position + length < end:
                extension = position + length
                limit = min(COMPARE_BYTES, end - extension, MAX_COPY - length)
                matched = self._match(extension, distance, limit)
                if matched == 0:
                    literal_after = extension
                    break
                length += matched
                full = matched == COMPARE_BYTES

            self.copies.append((position, distance, length))
            self._emit_data(position, length, distance)
            position += length

            # An extension slot that matched nothing decides its own byte as a literal
            if literal_after is not None:
                self._emit_data(literal_after, 1, None)
                position += 1


class Block:
    """Four channels behind one host port, from a core reset."""

    def __init__(self):
        self.channels = [ChannelEncoder() for _ in range(CHANNELS)]
        self.discarded = 0

    def beat(self, beat):
        channel = self.channels[beat.tdest]
        event = classify(beat, channel.record_open or channel.discarding)
        if event is None:
            self.discarded += 1
            return
        channel.event(event)

    def restart(self, buffered=()):
        """Formatter reset. buffered holds the beats still in the host buffer, which the caller
        sends afterwards. CTRL takes the newest value accepted at the port, so a write among
        them also codes the buffered data beats ahead of it."""
        newest = [None] * CHANNELS
        for beat in buffered:
            event = classify(beat, False)
            if event is not None and event[0] == "config" and event[1] == ADDRESS_CTRL:
                newest[beat.tdest] = event[2]
        for channel, ctrl in zip(self.channels, newest):
            channel.restart(ctrl)

    def words(self, index):
        return self.channels[index].words


def encode_beats(beats):
    block = Block()
    for beat in beats:
        block.beat(beat)
    return [block.words(index) for index in range(CHANNELS)]


def expected_events(beats):
    """Events that a decoder must recover, derived from the beats without the encoder."""
    results = []
    for index in range(CHANNELS):
        events = []
        ctrl = CTRL_RESET_VALUE
        pending = True
        record = None
        for beat in beats:
            if beat.tdest != index:
                continue
            event = classify(beat, record is not None)
            if event is None:
                continue

            def open_reset():
                nonlocal pending
                if pending:
                    events.append(("reset", 2 if ctrl & CTRL_SCHEME2_ONLY else 1,
                                   len(record) if record is not None else 0))
                    pending = False

            kind = event[0]
            if kind == "data":
                _, payload, reset, last = event
                if reset:
                    pending = True
                if payload or last:
                    open_reset()
                if record is None:
                    record = bytearray()
                record += payload
                if last:
                    events.append(("record", bytes(record)))
                    record = None
            elif kind == "file_mark":
                open_reset()
                events.append(("file_mark",))
            elif event[1] == ADDRESS_CTRL:
                ctrl = event[2]
            else:
                open_reset()
                events.append(("flush", len(record) if record is not None else 0))
        results.append(events)
    return results


# Built-in streams for the self-test

def text_bytes(generator, length):
    words = ("tape", "drive", "record", "history", "buffer", "copy", "pointer", "literal",
             "scheme", "the", "a", "of", "and", "file", "mark", "flush", "reset", "data")
    out = bytearray()
    while len(out) < length:
        out += generator.choice(words).encode() + b" "
    return bytes(out[:length])


def stream_golden_literal():
    return record_beats(0, b"A")


def stream_golden_copy():
    return record_beats(0, b"abcabcabc")


def stream_golden_scheme2():
    return [config_beat(0, ADDRESS_CTRL, CTRL_SCHEME2_ONLY | CTRL_FALLBACK_EN)] + record_beats(0, b"\xff\x00")


def stream_golden_file_mark():
    return [file_mark_beat(0)]


GOLDEN = (
    ("golden literal", stream_golden_literal,
     ["1111111110101", "001000001", "1111111110100"]),
    ("golden copy", stream_golden_copy,
     ["1111111110101", "001100001", "001100010", "001100011",
      "1", "1010", "0000000000", "1111111110100"]),
    ("golden scheme 2", stream_golden_scheme2,
     ["1111111110110", "111111110", "00000000", "1111111110100"]),
    ("golden file mark", stream_golden_file_mark,
     ["1111111110101", "1111111110011"]),
)


def stream_short_records():
    generator = random.Random(1)
    beats = []
    for length in range(1, 21):
        beats += record_beats(0, text_bytes(generator, length))
        beats.append(file_mark_beat(0))
    beats += record_beats(0, b"")
    return beats


def stream_runs():
    beats = record_beats(1, b"\x00" * 700)
    beats += record_beats(1, b"xy" * 300 + b"z" * 271 + b"z" * 5)
    beats += record_beats(1, bytes(range(256)) * 3)
    return beats


def stream_text_and_resets():
    generator = random.Random(2)
    beats = []
    tail = text_bytes(generator, 40)
    beats += record_beats(2, tail)
    for shift in range(8):
        beats += record_beats(2, bytes(shift) + tail + b"hello world", reset=True)
    for _ in range(20):
        beats += record_beats(2, text_bytes(generator, generator.randrange(64, 3000)))
    return beats


def stream_config_and_fallback():
    generator = random.Random(3)
    noise = bytes(generator.randrange(256) for _ in range(3000))
    text = text_bytes(generator, 3000)
    beats = record_beats(3, text + noise + text)
    beats.append(config_beat(3, ADDRESS_FLUSH, 1))
    beats += record_beats(3, noise[:100])

    # Mid-record configuration writes and a reset request
    first = record_beats(3, text[:400])
    beats += first[:20]
    beats.append(config_beat(3, ADDRESS_CTRL, CTRL_SCHEME2_ONLY | CTRL_FALLBACK_EN))
    beats += first[20:30]
    beats.append(config_beat(3, ADDRESS_FLUSH, 1))
    beats.append(config_beat(3, ADDRESS_CTRL, CTRL_FALLBACK_EN))
    beats += first[30:]
    beats += record_beats(3, noise + text * 2, reset=True)
    beats.append(config_beat(3, ADDRESS_CTRL, 0))
    beats += record_beats(3, noise[:600] + text[:2000])
    beats.append(config_beat(3, ADDRESS_CTRL, CTRL_SCHEME2_ONLY))
    beats += record_beats(3, text[:300], reset=True)
    beats.append(config_beat(3, ADDRESS_CTRL, CTRL_FALLBACK_EN))

    # Malformed beats, all discarded
    beats.append(Beat(3, 0, 0, 0x05, 0x1234))
    beats.append(Beat(3, 0, 0, 0x00, 0))
    beats.append(config_beat(3, 0x02, 1))
    beats.append(config_beat(3, ADDRESS_CTRL, 4))
    beats.append(config_beat(3, ADDRESS_FLUSH, 2))
    beats.append(Beat(3, 0b011, 1, 0xFF, 0))
    open_record = record_beats(3, b"open record")
    beats.append(open_record[0])
    beats.append(file_mark_beat(3))
    beats += open_record[1:]
    return beats


def stream_interleaved_long():
    generator = random.Random(4)
    queues = []
    for index in range(CHANNELS):
        beats = []
        while len(beats) < 11000:
            length = generator.randrange(1, 5000)
            if generator.random() < 0.3:
                data = bytes(generator.randrange(256) for _ in range(length))
            else:
                data = text_bytes(generator, length)
            beats += record_beats(index, data, reset=generator.random() < 0.05)
            if generator.random() < 0.05:
                beats.append(file_mark_beat(index))
        queues.append(beats)
    merged = []
    while any(queues):
        queue = generator.choice([queue for queue in queues if queue])
        count = generator.randrange(1, 6)
        merged += queue[:count]
        del queue[:count]
    return merged


STREAMS = (
    ("short records", stream_short_records),
    ("runs and overlaps", stream_runs),
    ("text and resets", stream_text_and_resets),
    ("configuration and fallback", stream_config_and_fallback),
    ("four channels, positions past 2^16", stream_interleaved_long),
)


def bit_string(words):
    return "".join(word_bits(word) for word in words)


def describe(got, want):
    if got and want and got[0] == want[0] == "record":
        first = next((k for k, (a, b) in enumerate(zip(got[1], want[1])) if a != b),
                     min(len(got[1]), len(want[1])))
        return (f"decoded record of {len(got[1])} bytes, expected {len(want[1])}, "
                f"first difference at byte {first}")
    got_text = format_event(got)[:60] if got else "nothing"
    want_text = format_event(want)[:60] if want else "nothing"
    return f"decoded {got_text}, expected {want_text}"


def check_stream(name, beats, plant=False):
    """Encodes, decodes and compares one stream; returns a list of failures."""
    failures = []
    block = Block()
    for beat in beats:
        block.beat(beat)
    expected = expected_events(beats)
    for index in range(CHANNELS):
        words = [Word(w.tlast, w.tuser, w.tkeep, w.tdata) for w in block.words(index)]
        if plant and words:
            words[len(words) // 2].tdata ^= 1 << 13
        for position, distance, length in block.channels[index].copies:
            if not (1 <= distance <= MAX_DISTANCE and 2 <= length <= MAX_COPY):
                failures.append(f"{name}: channel {index} copy at {position} d={distance} len={length}")
        try:
            events = decode_words(words)
        except DecodeError as error:
            failures.append(f"{name}: channel {index}: decode error: {error}")
            continue
        if events != expected[index]:
            for number, (got, want) in enumerate(zip(events + [None] * len(expected[index]),
                                                     expected[index] + [None] * len(events))):
                if got != want:
                    failures.append(f"{name}: channel {index} event {number}: {describe(got, want)}")
                    break
    return failures, block


def selftest(plant=False):
    failures = []

    # Compare hand-written bit strings
    for name, build, symbols in GOLDEN:
        words = encode_beats(build())[0]
        wanted = "".join(symbols)
        wanted += "0" * (-len(wanted) % 32)
        got = bit_string(words)
        if plant:
            got = got[:10] + ("0" if got[10] == "1" else "1") + got[11:]
        flags = [word.tlast for word in words]
        status = "ok" if got == wanted and flags == [0] * (len(flags) - 1) + [1] else "FAIL"
        print(f"selftest: {name}: {len(words)} words {status}")
        if status != "ok":
            failures.append(f"{name}: got {got} tlast {flags}, expected {wanted}")

    # Round-trip every built-in stream
    for name, build in STREAMS:
        beats = build()
        found, block = check_stream(name, beats, plant)
        data_bytes = sum(len(channel.history) for channel in block.channels)
        words = sum(len(block.words(index)) for index in range(CHANNELS))
        copies = sum(len(channel.copies) for channel in block.channels)
        status = "ok" if not found else "FAIL"
        print(f"selftest: {name}: {len(beats)} beats, {data_bytes} bytes, {copies} copies, "
              f"{words} words, {block.discarded} discarded {status}")
        failures += found

    # Restart in mid-record with writes in the discarded tail
    block = Block()
    record = record_beats(1, b"R" * 24)
    tail = record_beats(1, b"hello hello hello")
    block.beat(record[0])
    before = len(block.words(1))
    block.restart()
    for beat in [config_beat(1, ADDRESS_CTRL, 3), config_beat(1, ADDRESS_FLUSH, 1), record[1],
                 file_mark_beat(1), record[2]] + tail:
        block.beat(beat)
    try:
        events = [format_event(event) for event in decode_words(block.words(1)[before:])]
    except DecodeError as error:
        events = [f"decode error: {error}"]
    wanted = ["reset 2 0", "record 17 " + b"hello hello hello".hex()]
    status = "ok" if events == wanted and block.discarded == 1 else "FAIL"
    print(f"selftest: restart with discarded tail: {len(events)} events {status}")
    if status != "ok":
        failures.append(f"restart: got {events}, expected {wanted}")

    # Restart with a data beat and a CTRL write still in the host buffer
    block = Block()
    for beat in record_beats(2, b"first record"):
        block.beat(beat)
    before = len(block.words(2))
    opening = data_beat(2, b"SECOND R")
    write = config_beat(2, ADDRESS_CTRL, CTRL_SCHEME2_ONLY | CTRL_FALLBACK_EN)
    rest = [write, data_beat(2, b"ecord", last=True)]
    block.restart(buffered=[opening, write])
    for beat in [opening] + rest:
        block.beat(beat)
    reference = Block()
    for beat in [write, opening] + rest:
        reference.beat(beat)
    got = block.words(2)[before:]
    status = "ok" if got == reference.words(2) and got else "FAIL"
    print(f"selftest: restart with a buffered CTRL write: {len(got)} words {status}")
    if status != "ok":
        failures.append(f"buffered CTRL: got {[format_word(word) for word in got]}, "
                        f"expected {[format_word(word) for word in reference.words(2)]}")

    # A corrupted word must be caught
    if not plant:
        caught = 0
        for name, build in STREAMS[:3]:
            found, _ = check_stream(name, build(), plant=True)
            caught += bool(found)
        status = "ok" if caught == 3 else "FAIL"
        print(f"selftest: planted bit errors caught in {caught} of 3 streams {status}")
        if caught != 3:
            failures.append("a planted bit error went undetected")

    for failure in failures:
        print(f"selftest: {failure}")
    print("selftest: PASS" if not failures else f"selftest: FAIL ({len(failures)} failures)")
    return 0 if not failures else 1


def command_encode(directory):
    beats = read_host_file(os.path.join(directory, "host.txt"))
    block = Block()
    for beat in beats:
        block.beat(beat)
    for index in range(CHANNELS):
        path = os.path.join(directory, f"out{index}.txt")
        write_output_file(path, block.words(index))
        channel = block.channels[index]
        pending = len(channel.segment) + (channel.packer.count + 7) // 8
        print(f"sldc_model: {path}: {len(block.words(index))} words"
              + (f", {len(channel.segment)} bytes of an open record not encoded" if pending else ""))
    print(f"sldc_model: {len(beats)} beats read, {block.discarded} malformed beats discarded")
    return 0


def command_expect(directory):
    beats = read_host_file(os.path.join(directory, "host.txt"))
    for index, events in enumerate(expected_events(beats)):
        path = os.path.join(directory, f"expect{index}.txt")
        with open(path, "w") as handle:
            for event in events:
                handle.write(format_event(event) + "\n")
        print(f"sldc_model: {path}: {len(events)} events")
    return 0


def command_example(directory):
    os.makedirs(directory, exist_ok=True)
    beats = []
    for name, build in STREAMS[:4]:
        beats += build()
    write_host_file(os.path.join(directory, "host.txt"), beats)
    print(f"sldc_model: {os.path.join(directory, 'host.txt')}: {len(beats)} beats")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="sldc_enc reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    encode = commands.add_parser("encode", help="DIR/host.txt to DIR/out0.txt .. out3.txt")
    encode.add_argument("directory")
    expect = commands.add_parser("expect", help="DIR/host.txt to the decoded events DIR/expect<n>.txt")
    expect.add_argument("directory")
    example = commands.add_parser("example", help="write the built-in streams as DIR/host.txt")
    example.add_argument("directory")
    test = commands.add_parser("selftest", help="encode, decode and compare built-in streams")
    test.add_argument("--plant", action="store_true", help="corrupt the output to see the check fail")
    arguments = parser.parse_args(argv)

    try:
        if arguments.command == "encode":
            return command_encode(arguments.directory)
        if arguments.command == "expect":
            return command_expect(arguments.directory)
        if arguments.command == "example":
            return command_example(arguments.directory)
        return selftest(arguments.plant)
    except (OSError, ValueError) as error:
        print(f"sldc_model: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
