import filecmp
import os
import random

import pytest

import badajoz_model as model
import make_golden

GOLDEN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "golden")


# crc-18

def crc_by_division(words):
    generator = 1 << 18 | 1 << 5 | 1 << 4 | 1
    message = 0
    for word in words:
        for bit in range(10):
            message = message << 1 | (word >> bit) & 1
    remainder = message << 18
    while remainder.bit_length() > 18:
        remainder ^= generator << (remainder.bit_length() - 19)
    return int(format(remainder, "018b")[::-1], 2)


def crc_by_bits(words):
    crc = 0
    for word in words:
        crc = model.crc18_bits(crc, word)
    return crc


def blanking_stream(line):
    words = [0x200] * model.ACTIVE_WORDS + [0x3FF, 0x000, 0x000, model.xyz_word(0, 1, 1)]
    return words + list(model.line_number_words(line))


def test_crc_two_ways():
    sequences = [
        [0x3FF, 0x000, 0x000, 0x274],
        [0x001],
        blanking_stream(40),
        [random.Random(seed).randrange(4, 0x3FC) for seed in range(1926)],
    ]
    for words in sequences:
        assert model.crc18(words) == crc_by_division(words) == crc_by_bits(words)


def test_crc_single_bit():
    # one bit at the very end leaves x^18 mod G, which reads reversed
    assert crc_by_division([0x200]) == model.crc18([0x200])
    assert model.crc18([0x200]) == int(format(0b110001, "018b")[::-1], 2)


def test_crc_words_close_the_division():
    words = blanking_stream(1121)
    chroma_crc = model.crc18(words)
    closing = list(model.crc_words(chroma_crc))
    crc = chroma_crc
    for word in closing:
        crc = model.crc18_bits(crc, word, 9)
    assert crc == 0
    assert closing[0] >> 9 == 1 - (closing[0] >> 8 & 1)


# timing reference, line number, checksum

def test_timing_reference_words():
    assert model.xyz_word(0, 0, 0) == 0x200
    assert model.xyz_word(0, 0, 1) == 0x274
    assert model.xyz_word(0, 1, 0) == 0x2AC
    assert model.xyz_word(0, 1, 1) == 0x2D8


def test_line_number_words():
    assert model.line_number_words(1121) == (0x184, 0x220)
    for line in (1, 42, 127, 128, 1121, 1125):
        assert model.decode_line_number(*model.line_number_words(line)) == line


def test_checksum():
    users = [model.parity_word(value) for value in (1, 2, 3, 4)]
    assert users == [0x101, 0x102, 0x203, 0x104]
    packet = model.ancillary_packet(0x41, 0x01, users)
    assert packet[3:6] == [0x241, 0x101, 0x104]
    assert packet[-1] == 0x150
    blank = [0x040] * 20
    assert model.check_ancillary(blank + packet + blank) == (1, 0)
    broken = packet[:-1] + [model.with_inverse_bit9(packet[-1] + 1)]
    assert model.check_ancillary(blank + broken + blank) == (1, 1)
    assert model.check_ancillary(blank + packet[:-1]) == (1, 1)


# scrambler and nrzi

def bits_of(words):
    return "".join(format(word, "010b")[::-1] for word in words)


def test_scrambler_round_trip():
    generator = random.Random(7)
    words = [generator.randrange(1024) for _ in range(4000)]
    cycles = model.Transmitter().encode(words)
    raw = "".join(format(cycle, "040b")[::-1] for cycle in cycles)
    assert model.descramble(cycles) == bits_of(words)
    assert raw != bits_of(words)


def test_nrzi_polarity_and_error_spread():
    words = [0x200, 0x040] * 200
    cycles = model.Transmitter().encode(words)
    reference = model.descramble(cycles)

    # inverted line: only the first bit's nrzi history differs
    inverted = model.descramble([cycle ^ (1 << 40) - 1 for cycle in cycles])
    assert [index for index in range(len(reference)) if inverted[index] != reference[index]] == [0, 4, 9]

    # one raw bit error reaches exactly six descrambled bits
    position = 1234
    damaged = list(cycles)
    damaged[position // 40] ^= 1 << (position % 40)
    result = model.descramble(damaged)
    wrong = [index for index in range(len(reference)) if result[index] != reference[index]]
    assert wrong == [position + offset for offset in (0, 1, 4, 5, 9, 10)]


def test_scrambler_known_start():
    # one set bit scrambles to ones at bits 0, 4, 8 and 9, which nrzi holds as levels
    cycles = model.Transmitter().encode([0x001, 0, 0, 0])
    assert cycles[0] & 0x3FF == 0b0100001111


# test patterns

def prbs_by_register(picture_line, samples):
    state = picture_line + 1
    bits = []
    for index in range(10 * samples):
        if index < 23:
            bits.append(state >> index & 1)
        else:
            bits.append(bits[index - 23] ^ bits[index - 18])
    values = []
    for sample in range(samples):
        window = bits[10 * sample:10 * sample + 9]
        value = sum(bit << position for position, bit in enumerate(window))
        values.append(value | (1 - window[8]) << 9)
    return values


def test_prbs_known_values():
    line = model.prbs_line(0)
    assert line[0] == 0x201
    assert line[1] == 0x200
    assert line[2] == 0x208
    for picture_line in (0, 1, 3, 2159):
        assert list(model.prbs_line(picture_line)[:700]) == prbs_by_register(picture_line, 700)
    assert all(0x100 <= value <= 0x2FF for value in model.prbs_line(5))


def test_colour_bars():
    bars = model.PATTERN_BARS
    assert model.expected_sample(bars, 0, 0) == 512
    assert model.expected_sample(bars, 0, 1) == 721
    assert model.expected_sample(bars, 0, 2) == 512
    assert model.expected_sample(bars, 9, 960) == 176
    assert model.expected_sample(bars, 9, 961) == 646
    assert model.expected_sample(bars, 9, 962) == 567
    assert model.expected_sample(bars, 100, 959) == 721
    assert model.expected_sample(bars, 100, 4 * 960) == 735
    assert model.expected_sample(bars, 100, 4 * 960 + 2) == 793
    assert model.expected_sample(bars, 2159, 6720) == 512
    assert model.expected_sample(bars, 2159, 7679) == 64
    assert [model.expected_sample(bars, 0, 960 * bar + 1) for bar in range(8)] == list(model.BAR_Y)


def test_ramp_and_flat():
    assert model.expected_sample(model.PATTERN_RAMP, 10, 1) == 74
    assert model.expected_sample(model.PATTERN_RAMP, 10, 1023) == 73
    assert model.expected_sample(model.PATTERN_RAMP, 10, 1022) == 512
    assert model.expected_sample(model.PATTERN_FLAT, 3, 5, (0x123, 0x321)) == 0x123
    assert model.expected_sample(model.PATTERN_FLAT, 3, 6, (0x123, 0x321)) == 0x321


# line buffer

def test_line_buffer_locations_unique():
    seen = set()
    for bank in (0, 1):
        for odd in (0, 1):
            for word in range(model.LINE_SAMPLES // 3):
                seen.add(model.lb_location(word, odd, bank))
    assert len(seen) == 2 * 2 * 2560 == 10 * 1024


def test_line_buffer_writes_never_collide():
    for pop in range(model.LINE_ENTRIES):
        words = model.words_completed(pop)
        assert 1 <= len(words) <= 3
        macros = [model.lb_location(word, odd, 0)[0] for odd in (0, 1) for word in words]
        assert len(set(macros)) == len(macros)


def test_line_buffer_round_trip_and_parity():
    generator = random.Random(3)
    lines = [[generator.randrange(1024) for _ in range(model.LINE_SAMPLES)] for _ in range(2)]
    buffer = model.LineBuffer()
    buffer.write_pair(1, lines)
    for odd in (0, 1):
        beats, parity_beats = buffer.read_line(1, odd)
        assert sum(beats, []) == lines[odd]
        assert not parity_beats

    # one flipped bit in word 16 (samples 48 to 50) marks beat 3
    macro, address = model.lb_location(16, 1, 1)
    buffer.macros[macro][address] ^= 1 << 17
    beats, parity_beats = buffer.read_line(1, 1)
    assert parity_beats == {3}
    word = model.pack_word([0x3FF, 0, 1])
    assert word >> 30 & 1 == 0 and word >> 31 & 1 == 1


# release on entry streams

def synthetic_line(link, line, tag=None, samples=model.LINE_ENTRIES, status=True, flags=0):
    tag = line if tag is None else tag
    values = []
    for index in range(samples):
        words = (line & 0x3FF, index & 0x3FF, link, 0x155)
        values.append(model.sample_entry(words, tag, index == 0))
    if status:
        values.append(model.status_entry(flags, tag))
    return values


def schedule(link, lines, period=model.LCLK_PERIOD, offset=0.0, first_slot=0):
    """Events for a link writing one line per slot of 1,100 cycles, None leaving a slot empty."""
    events = []
    for slot, values in enumerate(lines, first_slot):
        if values is None:
            continue
        base = slot * model.LINE_CYCLES
        for index, value in enumerate(values):
            cycle = base + index if index < model.LINE_ENTRIES else base + model.LINE_CYCLES - 1
            events.append((offset + cycle * period, link, model.Entry(value)))
    return events


class Recorder:
    def __init__(self):
        self.pairs = []
        self.breaks = {}
        self.release = model.Release(self.pair)

    def pair(self, line, data, status, aborted, breaks):
        if not aborted:
            assert breaks == {}
            for link in range(4):
                for index, value in enumerate(data[link]):
                    assert value & 0x3FF == line & 0x3FF
                    assert value >> 10 & 0x3FF == index
                    assert value >> 20 & 0x3FF == link
        else:
            self.breaks[line] = breaks
        self.pairs.append((line, aborted, tuple(status)))

    def play(self, events, held=()):
        self.release.run(events, held)
        return self

    @property
    def released(self):
        return [line for line, aborted, _ in self.pairs if not aborted]

    @property
    def aborted(self):
        return [line for line, aborted, _ in self.pairs if aborted]


def normal_links(lines):
    return [schedule(link, [synthetic_line(link, line) for line in lines]) for link in range(4)]


def test_release_in_order():
    recorder = Recorder().play(sum(normal_links(range(42, 47)), []))
    assert recorder.released == [42, 43, 44, 45, 46]
    assert recorder.release.expected == 47
    assert recorder.release.counters["high_water"] == 0
    assert recorder.release.flush_link == [0, 0, 0, 0]


def test_release_wraps_to_first_active_line():
    recorder = Recorder().play(sum(normal_links([1120, 1121, 42, 43]), []))
    assert recorder.released == [1120, 1121, 42, 43]


def test_status_reaches_own_pair():
    links = [schedule(link, [synthetic_line(link, line, flags=(link + 1) if line == 1121 else 0)
                             for line in (1120, 1121)]) for link in range(4)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.pairs[1] == (1121, False, (1, 2, 3, 4))
    assert recorder.pairs[0][2] == (0, 0, 0, 0)


def test_acquire_on_three_heads():
    links = normal_links(range(100, 104))
    links[3] = schedule(3, [None] + [synthetic_line(3, line) for line in range(101, 104)])
    recorder = Recorder().play(sum(links, []))
    assert recorder.released == [101, 102, 103]
    assert recorder.release.counters["high_water"] == 1


def test_late_link_acquires_once_three_agree():
    links = normal_links(range(100, 104))
    links[3] = schedule(3, [synthetic_line(3, line) for line in range(100, 104)], offset=1500.0)
    recorder = Recorder().play(sum(links, []))
    assert recorder.released == [100, 101, 102, 103]
    assert recorder.release.skew_max == int(1500.0 // model.CCLK_PERIOD)


def test_skew_beyond_high_water_never_releases():
    links = normal_links(range(100, 104))
    links[3] = schedule(3, [synthetic_line(3, line) for line in range(100, 104)], offset=3000.0)
    recorder = Recorder().play(sum(links, []))
    assert recorder.released == []
    assert recorder.release.counters["high_water"] >= 4


def test_single_line_number_error():
    links = normal_links(range(98, 105))
    links[2] = schedule(2, [synthetic_line(2, line, 612 if line == 100 else None) for line in range(98, 105)])
    recorder = Recorder().play(sum(links, []))
    assert recorder.released == [98, 99, 101, 102, 103, 104]
    assert recorder.release.flush_link == [0, 0, 1, 0]
    assert recorder.release.counters["high_water"] == 1
    assert recorder.aborted == []


def test_source_jumps_back():
    tags = [98, 99, 100, 101, 96, 97, 98, 99, 100, 101, 102, 103]
    links = [schedule(link, [synthetic_line(link, tag) for tag in tags]) for link in range(4)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.released == tags
    assert recorder.release.flush_link == [0, 0, 0, 0]


@pytest.mark.parametrize("offsets, first, flushes", [
    ((0, 0, 0, 0), 110, [0, 0, 0, 0]),
    ((0, 0, 0, 100), 110, [0, 0, 0, 0]),
    ((0, 100, 100, 100), 110, [0, 0, 0, 0]),
])
def test_source_jumps_forward(offsets, first, flushes):
    tags = [98, 99, 100, 110, 111, 112, 113]
    links = [schedule(link, [synthetic_line(link, tag) for tag in tags], offset=offsets[link] * model.LCLK_PERIOD)
             for link in range(4)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.released == [98, 99, 100] + list(range(first, 114))
    assert recorder.aborted == []
    assert recorder.release.flush_link == flushes
    assert recorder.release.expected == 114


@pytest.mark.parametrize("offsets", [(0, 10, 20, 30), (0, 30, 60, 90), (0, 10, 40, 50), (30, 20, 10, 0)])
def test_forward_jump_with_heads_in_different_cycles(offsets):
    # after the jump the links lie offsets ns apart, and each jumped head arrives in a separate cclk cycle
    before = [97, 98, 99]
    after = [110, 111, 112, 113]
    links = [schedule(link, [synthetic_line(link, tag) for tag in before])
             + schedule(link, [synthetic_line(link, tag) for tag in after], offset=offsets[link],
                        first_slot=len(before))
             for link in range(4)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.released == before + after
    assert recorder.aborted == []
    assert recorder.release.flush_link == [0, 0, 0, 0]
    assert recorder.release.counters["high_water"] == 0
    assert recorder.release.expected == 114


def test_mismatching_head_ahead_of_the_expected_line():
    lines = range(98, 105)
    links = [schedule(link, [synthetic_line(link, line, 612 if link == 2 and line == 100 else None)
                             for line in lines], offset=0.0 if link == 2 else 30.0) for link in range(4)]
    events = sorted(sum(links, []), key=lambda event: (event[0], event[1]))
    mark = 2 * model.LINE_CYCLES * model.LCLK_PERIOD + 20.0
    recorder = Recorder().play([event for event in events if event[0] < mark])
    assert recorder.released == [98, 99]
    assert recorder.release.state == "wait" and recorder.release.expected == 100
    assert [entry.line for entry in recorder.release.buffers[2].queue][:1] == [612]
    assert recorder.release.flush_link == [0, 0, 0, 0]

    recorder.play([event for event in events if event[0] >= mark])
    assert recorder.released == [98, 99, 101, 102, 103, 104]
    assert recorder.release.flush_link == [0, 0, 1, 0]
    assert recorder.release.counters["high_water"] == 1


def test_lone_mismatching_head_waits_for_high_water():
    lines = range(98, 104)
    links = [schedule(0, [synthetic_line(0, line, 612 if line == 100 else None) for line in lines])]
    links += [schedule(link, [synthetic_line(link, line) if line != 100 else None for line in lines])
              for link in range(1, 4)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.released == [98, 99, 101, 102, 103]
    assert recorder.release.flush_link == [0, 0, 0, 0]
    assert recorder.release.counters["high_water"] == 1


def test_stray_head_is_flushed_uncounted():
    links = normal_links(range(42, 44))
    links[0] = schedule(0, [synthetic_line(0, 41)[-11:]] + [synthetic_line(0, line) for line in range(42, 44)])
    links[1:] = [schedule(link, [None] + [synthetic_line(link, line) for line in range(42, 44)])
                 for link in range(1, 4)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.released == [42, 43]
    assert recorder.release.flush_link == [0, 0, 0, 0]


def test_early_status_aborts():
    links = normal_links(range(42, 46))
    links[1] = schedule(1, [synthetic_line(1, line, samples=900 if line == 43 else model.LINE_ENTRIES)
                            for line in range(42, 46)])
    recorder = Recorder().play(sum(links, []))
    assert recorder.pairs[1] == (43, True, (0, 0, 0, 0))
    assert recorder.breaks == {43: {1: model.BREAK_ENDED}}
    assert recorder.released == [42, 44, 45]
    assert recorder.release.counters["aborted"] == 1


def test_early_line_start_is_lost_with_the_pair():
    links = normal_links(range(42, 47))
    links[1] = schedule(1, [synthetic_line(1, line, samples=900 if line == 43 else model.LINE_ENTRIES,
                                           status=line != 43) for line in range(42, 47)])
    recorder = Recorder().play(sum(links, []))
    assert recorder.aborted == [43]
    assert recorder.breaks == {43: {1: model.BREAK_ENDED}}
    assert recorder.released == [42, 45, 46]
    assert recorder.release.counters["high_water"] == 1


def test_lock_loss_mid_line():
    lines = range(98, 110)
    links = normal_links(lines)
    cut = [synthetic_line(2, 98), synthetic_line(2, 99), synthetic_line(2, 100, samples=500, status=False),
           None, None, None] + [synthetic_line(2, line) for line in range(104, 110)]
    links[2] = schedule(2, cut)
    recorder = Recorder().play(sum(links, []))
    assert recorder.aborted == [100]
    assert recorder.breaks == {100: {2: model.BREAK_ENDED}}
    assert recorder.released == [98, 99] + list(range(104, 110))
    assert recorder.release.counters["high_water"] == 3
    assert [buffer.truncated for buffer in recorder.release.buffers] == [0, 0, 0, 0]


def test_stopped_link_aborts_at_high_water():
    links = normal_links(range(98, 104))
    links[2] = schedule(2, [synthetic_line(2, 98), synthetic_line(2, 99),
                            synthetic_line(2, 100, samples=500, status=False)])
    events = sorted(sum(links, []), key=lambda event: (event[0], event[1]))
    mark = (2 * model.LINE_CYCLES + 500 + model.HIGH_WATER_MARK) * model.LCLK_PERIOD
    recorder = Recorder().play([event for event in events if event[0] < mark - 10 * model.LCLK_PERIOD])
    assert recorder.release.state == "pop"
    assert recorder.aborted == []

    recorder.play([event for event in events if mark - 10 * model.LCLK_PERIOD <= event[0] < mark])
    assert recorder.aborted == [100]
    assert recorder.breaks == {100: {2: model.BREAK_ENDED}}
    assert recorder.release.state == "acquire"
    assert max(len(buffer) for buffer in recorder.release.buffers) < model.HIGH_WATER_MARK

    recorder.play([event for event in events if event[0] >= mark])
    assert recorder.released == [98, 99]
    assert recorder.release.counters["aborted"] == 1
    assert [buffer.truncated for buffer in recorder.release.buffers] == [0, 0, 0, 0]


def test_high_buffers_with_entries_do_not_abort():
    # cclk held for 230 cycles inside released line 100, so every buffer passes 192 entries
    links = [schedule(link, [synthetic_line(link, line) for line in range(99, 102)],
                      offset=delay * model.LCLK_PERIOD) for link, delay in enumerate((0, 9, 4, 15))]
    start = (model.LINE_CYCLES + 100) * model.LCLK_PERIOD
    recorder = Recorder()
    release = recorder.release
    service = release.service
    lowest = []

    def watched_service():
        lowest.append(min(len(buffer) for buffer in release.buffers))
        service()

    release.service = watched_service
    recorder.play(sum(links, []), held=[(start, start + 230 * model.LCLK_PERIOD)])
    assert max(lowest) >= model.HIGH_WATER_MARK
    assert recorder.released == [99, 100, 101]
    assert recorder.aborted == []
    assert recorder.release.counters["high_water"] == 0
    assert [buffer.truncated for buffer in recorder.release.buffers] == [0, 0, 0, 0]


def test_link_reset_mid_pop():
    links = normal_links(range(98, 104))
    reset_time = (2 * model.LINE_CYCLES + 100.5) * model.LCLK_PERIOD
    kept = [event for event in links[1] if not 2 * model.LINE_CYCLES < event[0] / model.LCLK_PERIOD < 4 * model.LINE_CYCLES]
    links[1] = kept + [(reset_time, 1, None)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.aborted == [100]
    assert recorder.breaks == {100: {1: model.BREAK_RESET}}
    assert recorder.released == [98, 99, 102, 103]
    assert recorder.release.counters["aborted"] == 1


def test_mixed_rates_flag_and_high_water():
    lines = range(100, 120)
    links = [schedule(link, [synthetic_line(link, line) for line in lines],
                      period=model.LCLK_PERIOD * (1.001 if link == 3 else 1.0),
                      offset=185 * model.LCLK_PERIOD if link == 3 else 0.0) for link in range(4)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.release.rate == 0b1000
    assert recorder.release.counters["high_water"] >= 1
    assert recorder.released[0] == 100
    assert all(buffer.truncated == 0 for buffer in recorder.release.buffers)


def test_rate_flags():
    assert model.rate_flags([100.0, 100.0, 100.0, 107.0]) == 0b1000
    assert model.rate_flags([100.0, 100.0, 106.0, 106.0]) == 0
    assert model.rate_flags([100.0, 110.0, 120.0, 130.0]) == 0b1111


def test_full_buffer_truncates():
    buffer = model.ElasticBuffer(depth=4)
    values = synthetic_line(0, 42, samples=6) + synthetic_line(0, 43, samples=2)
    for value in values:
        buffer.write(model.Entry(value))
    assert buffer.truncated == 2
    assert [entry.status for entry in buffer.queue] == [0, 0, 0, 0]
    buffer.queue.popleft()
    buffer.queue.popleft()
    for value in synthetic_line(0, 44, samples=1):
        buffer.write(model.Entry(value))
    assert len(buffer) == 4

    spare = model.ElasticBuffer(depth=8)
    values = synthetic_line(0, 42, samples=10)
    for value in values[:-1]:
        spare.write(model.Entry(value))
    spare.queue.popleft()
    spare.write(model.Entry(values[-1]))
    assert spare.queue[-1].status and spare.queue[-1].flags == model.STATUS_TRUNCATED


# breaks named in the record of an aborted pair

def test_error_record_break_fields():
    record = model.error_record(abandoned=True, breaks={0: model.BREAK_RESET, 2: model.BREAK_TRUNCATED})
    assert record >> 40 & 0xF == 0b0101
    assert record >> 47 & 0xFF == 0b00010011
    assert record >> 55 == 0
    assert record >> 44 & 1 == 1
    assert model.error_record(abandoned=True, breaks={3: model.BREAK_TAG}) >> 40 & 0xF == 0b1000
    assert model.error_record(abandoned=True, breaks={3: model.BREAK_TAG}) >> 47 == 0

    # a truncation bit in a status does not reach bits 43:40
    flags = model.STATUS_TRUNCATED | model.STATUS_CRC_C
    assert model.error_record(status=(flags,) * 4) == model.error_record(status=(model.STATUS_CRC_C,) * 4)


def test_pop_break_kinds():
    sample = model.Entry(model.sample_entry((1, 2, 3, 4), 100, False))
    start = model.Entry(model.sample_entry((1, 2, 3, 4), 100, True))
    other_start = model.Entry(model.sample_entry((1, 2, 3, 4), 101, True))
    status = model.Entry(model.status_entry(model.STATUS_CRC_Y, 100))
    truncated = model.Entry(model.status_entry(model.STATUS_TRUNCATED | model.STATUS_CHECKSUM, 100))
    assert model.pop_break(0, start, 100) is None
    assert model.pop_break(0, other_start, 100) == model.BREAK_TAG
    for index in (1, 500, 959):
        assert model.pop_break(index, sample, 100) is None
        assert model.pop_break(index, truncated, 100) == model.BREAK_TRUNCATED
        assert model.pop_break(index, status, 100) == model.BREAK_ENDED
        assert model.pop_break(index, start, 100) == model.BREAK_ENDED
    assert model.pop_break(960, status, 100) is None
    assert model.pop_break(960, truncated, 100) is None
    assert model.pop_break(960, sample, 100) == model.BREAK_TAG
    assert model.pop_break(960, start, 100) == model.BREAK_TAG


def test_truncated_status_names_its_link():
    links = normal_links(range(42, 46))
    links[2] = schedule(2, [synthetic_line(2, line, samples=500 if line == 43 else model.LINE_ENTRIES,
                                           flags=model.STATUS_TRUNCATED if line == 43 else 0)
                            for line in range(42, 46)])
    recorder = Recorder().play(sum(links, []))
    assert recorder.breaks == {43: {2: model.BREAK_TRUNCATED}}
    assert recorder.released == [42, 44, 45]


def test_breaks_in_one_pop_are_all_named():
    links = normal_links(range(42, 46))
    links[0] = schedule(0, [synthetic_line(0, line, samples=500 if line == 43 else model.LINE_ENTRIES,
                                           flags=model.STATUS_TRUNCATED if line == 43 else 0)
                            for line in range(42, 46)])
    links[3] = schedule(3, [synthetic_line(3, line, samples=500 if line == 43 else model.LINE_ENTRIES)
                            for line in range(42, 46)])
    recorder = Recorder().play(sum(links, []))
    assert recorder.breaks == {43: {0: model.BREAK_TRUNCATED, 3: model.BREAK_ENDED}}


def held_core_clock_links():
    """Lines 77 to 79 with links 1 to 3 later by 9, 4 and 15 cycles, and line 77 ten samples short on links
    0, 1 and 3, which puts their later lines ten cycles earlier."""
    delays = (0, 9, 4, 15)
    links = []
    for link in range(4):
        offset = delays[link] * model.LCLK_PERIOD
        if link == 2:
            links.append(schedule(2, [synthetic_line(2, line) for line in range(77, 80)], offset=offset))
            continue
        late = [synthetic_line(link, line) for line in range(78, 80)]
        links.append(schedule(link, [synthetic_line(link, 77, samples=950)], offset=offset)
                     + schedule(link, late, offset=offset - 10 * model.LCLK_PERIOD, first_slot=1))
    return links


def test_held_core_clock_truncates_a_released_line():
    # cclk held from cycle 800 of line 77 to cycle 400 of line 78 on link 0. The full buffers pop on
    # to the early status entries of line 77, and line 78 waits on link 2 for its truncated status.
    held = (800 * model.LCLK_PERIOD, (model.LINE_CYCLES + 400) * model.LCLK_PERIOD)
    recorder = Recorder().play(sum(held_core_clock_links(), []), held=[held])
    assert recorder.aborted == [77, 78]
    assert recorder.breaks == {77: {0: model.BREAK_ENDED, 1: model.BREAK_ENDED, 3: model.BREAK_ENDED},
                               78: {2: model.BREAK_TRUNCATED}}
    assert recorder.released == [79]
    assert [buffer.truncated for buffer in recorder.release.buffers] == [1, 1, 1, 1]
    assert recorder.release.counters["high_water"] == 0


def test_held_core_clock_names_every_truncated_link():
    # cclk held for 400 cycles from cycle 100 of released line 55. Every link truncates the line at
    # the same entry, since the pops are shared, so the buffers empty together and the truncated
    # status entries are popped together.
    links = [schedule(link, [synthetic_line(link, line) for line in range(53, 58)],
                      offset=delay * model.LCLK_PERIOD) for link, delay in enumerate((0, 9, 4, 15))]
    start = (2 * model.LINE_CYCLES + 100) * model.LCLK_PERIOD
    recorder = Recorder().play(sum(links, []), held=[(start, start + 400 * model.LCLK_PERIOD)])
    assert recorder.aborted == [55]
    assert recorder.breaks == {55: {link: model.BREAK_TRUNCATED for link in range(4)}}
    assert recorder.released == [53, 54, 56, 57]
    assert [buffer.truncated for buffer in recorder.release.buffers] == [1, 1, 1, 1]
    assert recorder.release.counters["high_water"] == 0


def test_links_reset_in_one_cycle_are_named_together():
    links = normal_links(range(98, 104))
    reset_time = (2 * model.LINE_CYCLES + 100.5) * model.LCLK_PERIOD
    for link in (0, 3):
        kept = [event for event in links[link]
                if not 2 * model.LINE_CYCLES < event[0] / model.LCLK_PERIOD < 4 * model.LINE_CYCLES]
        links[link] = kept + [(reset_time + link, link, None)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.breaks == {100: {0: model.BREAK_RESET, 3: model.BREAK_RESET}}
    assert recorder.released == [98, 99, 102, 103]


def test_line_start_at_pop_960_is_a_tag_out_of_place():
    # line 101 is blanking, so the other buffers hold only their status entries until line 102 starts
    links = [schedule(link, [synthetic_line(link, 100, status=link != 2), None]
                      + [synthetic_line(link, line) for line in range(102, 106)]) for link in range(4)]
    recorder = Recorder().play(sum(links, []))
    assert recorder.aborted == [100]
    assert recorder.breaks == {100: {2: model.BREAK_TAG}}
    assert recorder.released == [103, 104, 105]
    assert recorder.release.counters["high_water"] == 1


def test_stop_names_no_link():
    events = sorted(sum(normal_links(range(98, 102)), []), key=lambda event: (event[0], event[1]))
    mark = (model.LINE_CYCLES + 500) * model.LCLK_PERIOD
    recorder = Recorder().play([event for event in events if event[0] < mark])
    assert recorder.release.state == "pop"
    recorder.release.stop()
    assert recorder.aborted == [99]
    assert recorder.breaks == {99: {}}
    assert all(len(buffer) == 0 for buffer in recorder.release.buffers)
    record = model.error_record(abandoned=True, breaks=recorder.breaks[99])
    assert record >> 40 == 0b101_0000


# misplaced timing references on a link stream

def reference_stream(link, lines, blank=(), short=(), misplaced=None):
    """Raw cycles of one link, from word 0 of the first line.

    Lines in blank carry V = 1, and lines in short have 160 active cycles.
    misplaced (line, cycle) puts three timing references 10 bits off the word
    grid at that cycle and 4 and 8 cycles later.
    """
    words = []
    for line in lines:
        if line in blank:
            count = model.ACTIVE_WORDS // 6 if line in short else model.ACTIVE_WORDS
            chroma, luma = [0x200] * count, [0x040] * count
        else:
            chroma, luma = make_golden.active_words(link, line, None)
        streams = model.line_streams(line, chroma, luma, vertical=1 if line in blank else 0,
                                     next_vertical=1 if model.next_frame_line(line) in blank else 0)
        multiplexed = model.multiplex(*streams)
        if misplaced and misplaced[0] == line:
            for cycle in range(misplaced[1], misplaced[1] + 12, 4):
                multiplexed[4 * cycle + 1:4 * cycle + 7] = [0x3FF, 0x3FF, 0x000, 0x000, 0x000, 0x000]
        words += multiplexed
    return model.Transmitter().encode(words)


def misplaced_reference_run(link, cycle):
    lines = range(69, 77)
    delays = (0, 9, 4, 15)
    analyzer = model.Analyzer()
    events = []
    receivers = []
    for index in range(4):
        cycles = reference_stream(index, lines, blank=(73,), short=(73,),
                                  misplaced=(72, cycle) if index == link else None)
        link_events, receiver = model.link_events(index, cycles, offset=delays[index] * model.LCLK_PERIOD)
        events += link_events
        receivers.append(receiver)
    analyzer.run(events)
    return analyzer, receivers


def test_misplaced_references_in_blanking_give_a_tag_out_of_place():
    # link 1 loses lock after the 960th sample entry of line 72 and before its status entry, and the
    # line start of line 74 reaches pop 960 while the other buffers hold only their status entries
    analyzer, receivers = misplaced_reference_run(1, 1000)
    assert [receiver.counters["lock_loss"] for receiver in receivers] == [0, 1, 0, 0]
    assert analyzer.records[72 - model.FIRST_ACTIVE_LINE] == model.error_record(
        abandoned=True, breaks={1: model.BREAK_TAG})
    assert analyzer.pair_order == [29, 30, 33, 34]
    assert analyzer.release.counters["high_water"] == 1
    assert analyzer.release.flush_link == [0, 0, 0, 0]


def test_misplaced_references_in_active_part_end_the_line_early():
    # link 3 loses lock near sample entry 900 of line 72, and its line start of line 74 is popped early
    analyzer, receivers = misplaced_reference_run(3, 900)
    assert [receiver.counters["lock_loss"] for receiver in receivers] == [0, 0, 0, 1]
    assert analyzer.records[72 - model.FIRST_ACTIVE_LINE] == model.error_record(
        abandoned=True, breaks={3: model.BREAK_ENDED})
    assert analyzer.pair_order == [29, 30, 33, 34]
    assert analyzer.release.counters["high_water"] == 1


# link receiver and whole block

def golden_events(**faults):
    events = []
    receivers = []
    for link in range(4):
        cycles = make_golden.link_cycles(link, **faults)
        link_events, receiver = model.link_events(link, cycles)
        events += link_events
        receivers.append(receiver)
    return events, receivers


def test_receiver_on_golden_stream():
    events, receivers = golden_events()
    assert [receiver.lock_cycles for receiver in receivers] == [[1098]] * 4
    first = [entry for _, link, entry in events if link == 0]
    assert len(first) == 4 * model.LINE_POPS
    assert first[0].sol and first[0].line == 42
    status = [(entry.line, entry.flags) for _, link, entry in events if entry.status and link == 1]
    assert status == [(42, 0), (43, model.STATUS_CRC_Y), (44, 0), (45, 0)]
    last = max(entry.time for _, _, entry in events)
    assert last == 6 * model.LINE_CYCLES - 1 + model.WRITE_LATENCY
    assert receivers[2].counters["checksum"] == 1
    assert receivers[2].counters["packets"] == 10


def test_golden_results():
    events, _ = golden_events()
    analyzer = model.Analyzer()
    analyzer.run(events)
    assert analyzer.pair_order == [0, 1, 2, 3]
    assert analyzer.counters["mismatches"] == 1
    record = analyzer.records[1]
    assert record & 0x3FFF == 1
    assert record >> 14 & 0x1FFF == 204
    assert record >> 27 & 1 == 1
    assert record >> 28 & 0xFF == 0b00001000
    assert analyzer.records[2] >> 36 & 0xF == 0b0100
    assert analyzer.records[0] == model.error_record()
    assert len(analyzer.log.entries) == 1
    assert analyzer.log.entries[0] & 0xFFF == 3
    assert analyzer.log.entries[0] >> 12 & 0x1FFF == 204
    assert len(analyzer.beats) == 4 * model.PAIR_BEATS
    picture_line, beat, samples, start, frame = analyzer.beats[0]
    assert (picture_line, beat, start, frame) == (0, 0, True, True)
    assert samples == list(model.prbs_line(0)[:16])


def test_late_start_loses_first_line():
    cycles = make_golden.link_cycles(0)
    receiver = model.LinkReceiver(start_cycle=1099)
    entries = receiver.receive(cycles)
    assert receiver.lock_cycles == [2198]
    assert entries[0].sol and entries[0].line == 43


# run start near the sav of line 40

def start_near_reference(delay, offset):
    """Link 0 delayed by some bits and started offset cycles ahead of the cycle with the last bit of SAV 40."""
    cycles = make_golden.link_cycles(0)
    raw = int.from_bytes(b"".join(cycle.to_bytes(5, "little") for cycle in cycles), "little") << delay
    cycles = [raw >> 40 * index & (1 << 40) - 1 for index in range(len(cycles) + 1)]
    last = (40 * 1098 + delay + 79) // 40
    receiver = model.LinkReceiver(start_cycle=last - offset)
    entries = receiver.receive(cycles)
    return receiver, entries


@pytest.mark.parametrize("delay", [0, 1, 20, 39])
def test_reference_before_start_is_not_counted(delay):
    receiver, entries = start_near_reference(delay, -1)
    assert receiver.lock_cycles == [2198]
    assert entries[0].sol and entries[0].line == 43


@pytest.mark.parametrize("delay", [0, 1, 20, 39])
@pytest.mark.parametrize("offset", [0, 1, 2])
def test_reference_in_first_cycles_is_not_counted(delay, offset):
    receiver, entries = start_near_reference(delay, offset)
    assert receiver.lock_cycles == [2198]
    assert entries[0].sol and entries[0].line == 43


@pytest.mark.parametrize("delay", [0, 1, 20, 39])
def test_reference_after_first_cycles_counts(delay):
    receiver, entries = start_near_reference(delay, 3)
    assert receiver.lock_cycles == [2060]
    assert entries[0].sol and entries[0].line == 42


@pytest.mark.parametrize("line, stream", [(1121, 0), (42, 1)])
def test_crc_error_on_edge_lines(line, stream):
    lines = range(line - 2, line + 2)
    events, _ = golden_events(lines=lines, crc_fault=(2, line), checksum_fault=None,
                              sample_fault=None, crc_stream=stream)
    analyzer = model.Analyzer()
    analyzer.run(events)
    pair = line - model.FIRST_ACTIVE_LINE
    assert pair in analyzer.records
    assert analyzer.records[pair] >> 28 & 0xFF == 1 << (4 + stream)
    assert all(analyzer.records[other] >> 28 & 0xFF == 0 for other in analyzer.records if other != pair)
    assert analyzer.counters["mismatches"] == 0


def test_golden_files_regenerate(tmp_path):
    assert os.path.isdir(GOLDEN), "golden files are missing"
    assert make_golden.main(str(tmp_path)) == 0
    names = sorted(os.listdir(GOLDEN))
    assert names == ["link0.hex", "link1.hex", "link2.hex", "link3.hex", "log.hex", "raster.hex", "records.hex"]
    match, mismatch, errors = filecmp.cmpfiles(GOLDEN, str(tmp_path), names, shallow=False)
    assert mismatch == [] and errors == []
