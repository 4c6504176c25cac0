"""Reference model of Badajoz-SDI, bit-exact at the ports and line by line in time."""

import collections
import functools

LINE_CYCLES = 1100
LINE_WORDS = 2200
ACTIVE_WORDS = 1920
LINE_ENTRIES = 960
LINE_POPS = 961
LINE_SAMPLES = 7680
LINE_BEATS = 480
PAIR_BEATS = 960
BEAT_SAMPLES = 16
FIRST_ACTIVE_LINE = 42
LAST_ACTIVE_LINE = 1121
FRAME_LINES = 1125
WRITE_LATENCY = 6
START_CYCLES = 3
BUFFER_DEPTH = 256
HIGH_WATER_MARK = 192
LOG_DEPTH = 24
NO_MISMATCH = 8191
RATE_LINES = 8
RATE_TOLERANCE = 6

LCLK_PERIOD = 1000.0 / 74.25
CCLK_PERIOD = 1000.0 / 105.0

PATTERN_FLAT = 0
PATTERN_RAMP = 1
PATTERN_BARS = 2
PATTERN_PRBS = 3

TRS_BITS = "1" * 20 + "0" * 40

BAR_Y = (721, 646, 525, 450, 335, 260, 139, 64)
BAR_CB = (512, 176, 625, 289, 735, 399, 848, 512)
BAR_CR = (512, 567, 176, 231, 793, 848, 457, 512)


def parity(value):
    return bin(value).count("1") & 1


def with_inverse_bit9(value):
    value &= 0x1FF
    return value | ((~value >> 8) & 1) << 9


def parity_word(byte):
    byte &= 0xFF
    return with_inverse_bit9(byte | parity(byte) << 8)


def xyz_word(field, vertical, horizontal):
    protection = ((vertical ^ horizontal) << 3 | (field ^ horizontal) << 2
                  | (field ^ vertical) << 1 | (field ^ vertical ^ horizontal))
    return 0x200 | field << 8 | vertical << 7 | horizontal << 6 | protection << 2


def line_number_words(line):
    return (with_inverse_bit9((line & 0x7F) << 2),
            with_inverse_bit9(((line >> 7) & 0xF) << 2))


def decode_line_number(ln0, ln1):
    return ((ln0 >> 2) & 0x7F) | ((ln1 >> 2) & 0xF) << 7


def next_frame_line(line):
    return line % FRAME_LINES + 1


def next_active_line(line):
    return FIRST_ACTIVE_LINE if line >= LAST_ACTIVE_LINE else line + 1


def is_active(line):
    return FIRST_ACTIVE_LINE <= line <= LAST_ACTIVE_LINE


# crc-18, x^18 + x^5 + x^4 + 1, least significant bit first

CRC_REFLECTED = 0x23000


def crc18_bits(crc, word, width=10):
    for bit in range(width):
        feedback = ((word >> bit) ^ crc) & 1
        crc >>= 1
        if feedback:
            crc ^= CRC_REFLECTED
    return crc


_CRC_TABLE = tuple(crc18_bits(0, word) for word in range(1024))


def crc18(words, crc=0):
    """CRC bit i is the coefficient of x^(17-i) of the remainder, so CRC bit 0 is sent first."""
    for word in words:
        index = (crc ^ word) & 0x3FF
        crc = (crc >> 10) ^ _CRC_TABLE[index]
    return crc


def crc_words(crc):
    return with_inverse_bit9(crc & 0x1FF), with_inverse_bit9(crc >> 9)


# ancillary packets

def checksum_word(words):
    return with_inverse_bit9(sum(word & 0x1FF for word in words))


def ancillary_packet(did, sdid, user_words):
    """DID, SDID and the data count are 8-bit values sent with even parity in bit 8 (DID 41h is 241h)."""
    body = [parity_word(did), parity_word(sdid), parity_word(len(user_words))] + list(user_words)
    return [0x000, 0x3FF, 0x3FF] + body + [checksum_word(body)]


def check_ancillary(words):
    """Return (packets, checksum errors) for the ancillary space of one stream.

    A packet whose flag is found but whose checksum word would fall beyond the
    ancillary space counts as one packet with a checksum error. The search
    continues after the checksum word of each packet.
    """
    packets = 0
    errors = 0
    index = 0
    while index + 2 < len(words):
        if words[index] != 0x000 or words[index + 1] != 0x3FF or words[index + 2] != 0x3FF:
            index += 1
            continue
        packets += 1
        if index + 5 >= len(words):
            errors += 1
            break
        end = index + 6 + (words[index + 5] & 0xFF)
        if end >= len(words):
            errors += 1
            break
        if words[end] != checksum_word(words[index + 3:end]):
            errors += 1
        index = end + 1
    return packets, errors


# scrambler and nrzi

class Transmitter:
    def __init__(self):
        self.history = 0
        self.level = 0

    def encode(self, words):
        cycles = []
        for start in range(0, len(words), 4):
            value = 0
            position = 0
            for word in words[start:start + 4]:
                for bit in range(10):
                    scrambled = ((word >> bit) ^ (self.history >> 3) ^ (self.history >> 8)) & 1
                    self.history = ((self.history << 1) | scrambled) & 0x1FF
                    self.level ^= scrambled
                    value |= self.level << position
                    position += 1
            cycles.append(value)
        return cycles


def descramble(cycles):
    """Descrambled bits of a stream as a string, bit 0 first, from a receiver at reset."""
    width = 40 * len(cycles)
    raw = int.from_bytes(b"".join(cycle.to_bytes(5, "little") for cycle in cycles), "little")
    mask = (1 << width) - 1
    nrzi = raw ^ (raw << 1) & mask
    data = (nrzi ^ (nrzi << 4) ^ (nrzi << 9)) & mask
    return format(data, "0%db" % width)[::-1] if width else ""


def find_references(bits, start=0):
    positions = []
    index = bits.find(TRS_BITS, start)
    while index >= 0:
        positions.append(index)
        index = bits.find(TRS_BITS, index + 1)
    return positions


def bits_word(bits, position):
    return int(bits[position:position + 10][::-1], 2)


# link stream construction

def multiplex(chroma, luma):
    words = []
    for c_word, y_word in zip(chroma, luma):
        words.append(c_word)
        words.append(y_word)
    return words


def line_streams(line, active_chroma, active_luma, packet_chroma=(), packet_luma=(),
                 field=0, blank_chroma=0x200, blank_luma=0x040, vertical=None, next_vertical=None):
    """Both streams of one line, with its own CRC words.

    A line is 2,200 words unless fewer active words are given, which ends it
    early. V follows the line numbers unless vertical or next_vertical is given.
    """
    if vertical is None:
        vertical = 0 if is_active(line) else 1
    if next_vertical is None:
        next_vertical = 0 if is_active(next_frame_line(line)) else 1
    streams = []
    for active, packet, blank in ((active_chroma, packet_chroma, blank_chroma),
                                  (active_luma, packet_luma, blank_luma)):
        words = list(active)
        words += [0x3FF, 0x000, 0x000, xyz_word(field, vertical, 1)]
        words += line_number_words(line)
        words += crc_words(crc18(words))
        hanc = list(packet) + [blank] * (LINE_WORDS - 4 - 1928 - len(packet))
        words += hanc
        words += [0x3FF, 0x000, 0x000, xyz_word(field, next_vertical, 0)]
        streams.append(words)
    return streams


# buffer entries

class Entry:
    __slots__ = ("value", "time")

    def __init__(self, value, time=0):
        self.value = value
        self.time = time

    @property
    def data(self):
        return self.value & ((1 << 40) - 1)

    @property
    def sol(self):
        return (self.value >> 40) & 1

    @property
    def status(self):
        return (self.value >> 41) & 1

    @property
    def line(self):
        return (self.value >> 42) & 0x7FF

    @property
    def flags(self):
        return self.value & 0xF

    def __repr__(self):
        return "Entry(%016x, %s)" % (self.value, self.time)


STATUS_CRC_C = 1
STATUS_CRC_Y = 2
STATUS_CHECKSUM = 4
STATUS_TRUNCATED = 8

BREAK_TAG = 0
BREAK_TRUNCATED = 1
BREAK_ENDED = 2
BREAK_RESET = 3


def sample_entry(words, line, start):
    data = 0
    for index, word in enumerate(words):
        data |= (word & 0x3FF) << (10 * index)
    return data | int(start) << 40 | (line & 0x7FF) << 42


def status_entry(flags, line):
    return (flags & 0xF) | 1 << 41 | (line & 0x7FF) << 42


# link receiver

class LinkReceiver:
    """Framer, decoder and writer of one link, from raw 40-bit cycles to buffer entries.

    The bit position of a timing reference is its first bit's index modulo 40.
    Two timing references in a row at one position lock the framer at the
    second. After a lock ends, the next timing reference sets the candidate
    position and the one after it at that position locks again. The
    1,100-cycle miss timer restarts at every timing reference at any position.

    A line is predicted from an LN pair decoded since the previous SAV, so the
    line in progress when lock is reached (or the line opened by the locking
    SAV) is never written. Active words are counted from the SAV, and a
    written line ends after 960 entries, at the next timing reference, or when
    the lock ends, whichever is first. The CRC covers the words from the SAV up
    to LN1 of the following EAV. A line closed by an SAV without an EAV has
    both CRC error bits set. The status entry is written in the cycle that
    holds the XYZ word of the closing SAV, which for line N is the last cycle
    of the line (words 2198 and 2199). Every entry's time is that cycle (or the
    cycle of the entry's last word) plus the write latency.

    start_cycle is the first cycle of the link clock with both run bits set.
    The framer starts there from reset, while the descrambler has run on every
    earlier bit. A timing reference counts only when the cycle that holds its
    last bit comes after the first START_CYCLES cycles of the run.
    """

    def __init__(self, start_cycle=0):
        self.start_cycle = start_cycle
        self.entries = []
        self.lock_cycles = []
        self.counters = collections.Counter()

    def receive(self, cycles):
        bits = descramble(cycles)
        references = find_references(bits, 40 * (self.start_cycle + START_CYCLES) - 79)
        for start, end in self._lock_spans(references, len(bits)):
            self._decode(bits, start, end, references)
        self.entries.sort(key=lambda entry: entry.time)
        return self.entries

    def _lock_spans(self, references, length):
        line_bits = 40 * LINE_CYCLES
        spans = []
        locked = False
        candidate = None
        misses = 0
        timer = 0
        start = 0

        for position in references + [None]:
            limit = length if position is None else position
            while locked and limit - timer >= line_bits:
                timer += line_bits
                misses += 1
                if misses == 3:
                    locked = False
                    candidate = None
                    spans.append((start, timer))
                    self.counters["lock_loss"] += 1
            if position is None:
                break
            if locked:
                timer = position
                if position % 40 == start % 40:
                    misses = 0
                    continue
                misses += 1
                if misses == 3:
                    locked = False
                    candidate = None
                    spans.append((start, position))
                    self.counters["lock_loss"] += 1
                continue
            if candidate is not None and position % 40 == candidate:
                locked = True
                misses = 0
                timer = position
                start = position
                self.lock_cycles.append(position // 40)
            else:
                candidate = position % 40

        if locked:
            spans.append((start, length))
        return spans

    def _decode(self, bits, start, end, references):
        pair_count = (end - start) // 20
        chroma = [bits_word(bits, start + 20 * pair) for pair in range(pair_count)]
        luma = [bits_word(bits, start + 20 * pair + 10) for pair in range(pair_count)]
        pairs = [(position - start) // 20 for position in references
                 if start <= position and position + 80 <= end and (position - start) % 40 == 0]

        def cycle_of(pair):
            return (start + 20 * pair + 19) // 40 + WRITE_LATENCY

        line = None
        line_number = None
        for index, pair in enumerate(pairs):
            xyz = chroma[pair + 3]
            horizontal = (xyz >> 6) & 1
            vertical = (xyz >> 7) & 1

            # eav, line number and crc
            if horizontal:
                if pair + 5 < pair_count:
                    line_number = decode_line_number(chroma[pair + 4], chroma[pair + 5])
                if line is not None and line["eav"] is None:
                    line["eav"] = pair
                    if pair + 7 < pair_count:
                        checked = []
                        for stream in (chroma, luma):
                            crc = crc18(stream[line["sav"] + 4:pair + 6])
                            checked.append(crc_words(crc) != (stream[pair + 6], stream[pair + 7]))
                        line["crc"] = checked
                        self.counters["crc_c"] += checked[0]
                        self.counters["crc_y"] += checked[1]
                continue

            # sav closes one line and opens the next
            if line is not None:
                flags = 0
                crc = line["crc"] if line["crc"] is not None else (True, True)
                flags |= STATUS_CRC_C if crc[0] else 0
                flags |= STATUS_CRC_Y if crc[1] else 0
                if line["eav"] is not None:
                    for stream in (chroma, luma):
                        packets, errors = check_ancillary(stream[line["eav"] + 8:pair])
                        self.counters["packets"] += packets
                        self.counters["checksum"] += errors
                        flags |= STATUS_CHECKSUM if errors else 0
                if line["written"]:
                    self.entries.append(Entry(status_entry(flags, line["number"]), cycle_of(pair + 3)))
            predicted = next_frame_line(line_number) if line_number is not None else None
            line_number = None
            written = vertical == 0 and predicted is not None and is_active(predicted)
            line = {"sav": pair, "eav": None, "crc": None, "number": predicted, "written": written}
            if not written:
                continue

            # sample entries up to the next reference or the end of lock
            limit = pairs[index + 1] if index + 1 < len(pairs) else pair_count
            first = pair + 4
            count = min(LINE_ENTRIES, (limit - first) // 2)
            for entry_index in range(count):
                base = first + 2 * entry_index
                words = (chroma[base], luma[base], chroma[base + 1], luma[base + 1])
                self.entries.append(Entry(sample_entry(words, predicted, entry_index == 0),
                                          cycle_of(base + 1)))
            if count:
                self.counters["lines"] += 1

        # a line cut by the end of lock gets no status entry


# elastic buffer, write side and queue

class ElasticBuffer:
    def __init__(self, depth=BUFFER_DEPTH):
        self.depth = depth
        self.queue = collections.deque()
        self.discarding = False
        self.truncated = 0
        self.marks = []

    def __len__(self):
        return len(self.queue)

    def write(self, entry):
        if entry.sol:
            self.discarding = False
        if self.discarding:
            if entry.status and len(self.queue) < self.depth:
                self.queue.append(Entry(entry.value | STATUS_TRUNCATED, entry.time))
            return
        if len(self.queue) >= self.depth:
            self.discarding = True
            self.truncated += 1
            return
        self.queue.append(entry)
        if entry.sol:
            self.marks.append(entry.time)

    def reset(self):
        self.queue.clear()
        self.discarding = False


# release

class Release:
    """Acquire, wait and pop across the four buffers.

    The rules are applied once per cclk cycle, after every write and link
    reset that falls in that cycle, so heads written in one cycle are voted on
    together. Pops are taken as soon as all four buffers hold an entry, which
    stands for a core clock faster than the links. A buffer is high once it
    holds 192 entries or more. A head that would be released in the same step
    is not waiting, so the high-water flush is applied only after the acquire
    and wait rules. During pop a high buffer aborts the pair only while the
    pops wait for an entry, that is while some buffer is empty. The model
    counts no cycles and ends that wait at once, where the design waits 16
    cclk cycles. A pair whose lagging buffer the design would see refilled
    within them can therefore be aborted here and delivered by the design.
    A pair aborted before its first pop loses its line starts. Flushes for the
    high-water mark and for stray entries are not counted in FLUSH_LINKn. A
    pair aborted before pop 960 completes in all four links has its link
    fields zero. The line buffer bank alternates on every released pair,
    aborted ones included.

    An abort hands on_pair the breaks as {link: kind}. A link reset during pop
    is taken as an abort in the step of its cclk cycle, so links reset in one
    cycle are named together, and a reset link is named as reset alone. At
    high water the links with an empty buffer are named as ended early, and
    the high buffer itself is not named. A buffer emptied by its own reset
    does not start that wait. A stop names no link.
    """

    def __init__(self, on_pair=None, depth=BUFFER_DEPTH):
        self.buffers = [ElasticBuffer(depth) for _ in range(4)]
        self.flushing = [False] * 4
        self.on_pair = on_pair
        self.state = "acquire"
        self.expected = None
        self.line = None
        self.pops = 0
        self.popped = None
        self.counters = collections.Counter()
        self.flush_link = [0] * 4
        self.skew_last = 0
        self.skew_max = 0
        self.rate = 0
        self.released = []
        self.resets = set()

    def run(self, events, held=()):
        """Play (time in ns, link, Entry or None for a link reset) in time order.

        held lists (start, end) times in ns in which cclk is held, so that
        writes go on while the release does nothing.
        """
        cycle = None
        for time, link, entry in sorted(events, key=lambda event: (event[0], event[1])):
            now = int(time // CCLK_PERIOD)
            if now != cycle:
                if not any(start <= time < end for start, end in held):
                    self.service()
                cycle = now
            if entry is None:
                self._reset_link(link)
            else:
                self.buffers[link].write(Entry(entry.value, time))
                self._update_rate()
        self.service()

    def _reset_link(self, link):
        self.buffers[link].reset()
        self.flushing[link] = False
        if self.state == "pop":
            self.resets.add(link)

    def stop(self):
        if self.state == "pop":
            self._abort({})
        for link in range(4):
            self.buffers[link].reset()
            self.flushing[link] = False
        self.state = "acquire"
        self.expected = None

    def _head(self, link):
        queue = self.buffers[link].queue
        return queue[0] if queue else None

    def _drain(self):
        for link in range(4):
            queue = self.buffers[link].queue
            while self.flushing[link] and queue:
                if queue[0].sol:
                    self.flushing[link] = False
                else:
                    queue.popleft()

    def _flush(self, link):
        queue = self.buffers[link].queue
        if queue and queue[0].sol:
            queue.popleft()
        self.flushing[link] = True

    def _ready(self):
        ready = {}
        for link in range(4):
            head = self._head(link)
            if head is not None and head.sol and not self.flushing[link]:
                ready[link] = head.line
        return ready

    def _high(self):
        return any(len(buffer) >= HIGH_WATER_MARK for buffer in self.buffers)

    def service(self):
        # raise rather than hang when two rules undo each other
        try:
            for _ in range(4 * BUFFER_DEPTH):
                if not self._step():
                    return
        finally:
            self.resets.clear()
        raise RuntimeError("release makes no progress in state %s" % self.state)

    def _step(self):
        self._drain()
        if self.state == "pop":
            empty = [link for link in range(4) if not self.buffers[link].queue]
            waiting = [link for link in empty if link not in self.resets]
            high = bool(waiting) and self._high()
            if self.resets or high:
                breaks = {link: BREAK_RESET for link in self.resets}
                if high:
                    for link in empty:
                        breaks.setdefault(link, BREAK_ENDED)
                self._abort(breaks)
                return True
            if not empty:
                self._pop()
                return True
            return False

        # stray heads
        for link in range(4):
            head = self._head(link)
            if head is not None and not head.sol and not self.flushing[link]:
                self.flushing[link] = True
                return True

        # acquire and wait
        ready = self._ready()
        if self.state == "acquire":
            votes = collections.Counter(ready.values())
            agreed = [line for line, count in votes.items() if count >= 3]
            if agreed:
                self.expected = agreed[0]
                self.state = "wait"
                return True
        if self.state == "wait":
            wrong = [link for link, line in ready.items() if line != self.expected]
            matching = [link for link, line in ready.items() if line == self.expected]
            if len(matching) == 4:
                self._release()
                return True

            # source jumped
            votes = collections.Counter(ready[link] for link in wrong)
            jumped = [line for line, count in votes.items() if count >= 3]
            if jumped:
                self.expected = jumped[0]
                return True

            # flush a mismatching head only beside one on the expected line, since
            # the heads of a jumped source arrive in different cycles
            if wrong and matching:
                for link in wrong:
                    self._flush(link)
                    self.flush_link[link] += 1
                return True

        # high water while waiting
        if ready and self._high():
            for link in ready:
                self._flush(link)
            self.counters["high_water"] += 1
            self.state = "acquire"
            self.expected = None
            return True
        return False

    def _release(self):
        self.state = "pop"
        self.line = self.expected
        self.pops = 0
        self.popped = [[] for _ in range(4)]
        times = [self._head(link).time for link in range(4)]
        self.skew_last = int((max(times) - min(times)) // CCLK_PERIOD)
        self.skew_max = max(self.skew_max, self.skew_last)
        self.counters["released"] += 1
        self.released.append(self.line)

    def _pop(self):
        entries = [self.buffers[link].queue.popleft() for link in range(4)]
        index = self.pops
        self.pops += 1
        breaks = {}
        for link, entry in enumerate(entries):
            kind = pop_break(index, entry, self.line)
            if kind is not None:
                breaks[link] = kind
        if breaks:
            self._abort(breaks)
            return
        for link in range(4):
            self.popped[link].append(entries[link])
        if self.pops == LINE_POPS:
            status = [self.popped[link][-1].flags for link in range(4)]
            data = [[entry.data for entry in self.popped[link][:LINE_ENTRIES]] for link in range(4)]
            line = self.line
            self.state = "wait"
            self.expected = next_active_line(line)
            self.line = None
            self.popped = None
            if self.on_pair:
                self.on_pair(line, data, status, False, {})

    def _abort(self, breaks):
        line = self.line
        for link in range(4):
            # line start of a pair aborted before its first pop
            if self.pops == 0 and self.buffers[link].queue:
                self.buffers[link].queue.popleft()
            self.flushing[link] = True
        self.counters["aborted"] += 1
        self.state = "acquire"
        self.expected = None
        self.line = None
        self.popped = None
        if self.on_pair:
            self.on_pair(line, None, [0, 0, 0, 0], True, dict(breaks))

    def _update_rate(self):
        periods = []
        for buffer in self.buffers:
            if len(buffer.marks) <= RATE_LINES:
                return
            periods.append((buffer.marks[-1] - buffer.marks[-1 - RATE_LINES]) / CCLK_PERIOD)
        self.rate = rate_flags(periods)


def pop_break(index, entry, line):
    """Kind of break that one popped entry makes, or None."""
    if index == 0:
        return None if entry.sol and entry.line == line else BREAK_TAG
    if index < LINE_POPS - 1:
        if entry.status:
            return BREAK_TRUNCATED if entry.flags & STATUS_TRUNCATED else BREAK_ENDED
        return BREAK_ENDED if entry.sol else None
    return None if entry.status else BREAK_TAG


def rate_flags(periods):
    flags = 0
    for link, period in enumerate(periods):
        apart = sum(1 for other, value in enumerate(periods)
                    if other != link and abs(period - value) > RATE_TOLERANCE)
        if apart >= 2:
            flags |= 1 << link
    return flags


# line buffer

def pack_word(samples):
    value = 0
    for index, sample in enumerate(samples):
        value |= (sample & 0x3FF) << (10 * index)
    return value | parity(value & 0x7FFF) << 30 | parity((value >> 15) & 0x7FFF) << 31


def unpack_word(word):
    samples = [(word >> (10 * index)) & 0x3FF for index in range(3)]
    good = (parity(word & 0x7FFF) == (word >> 30) & 1
            and parity((word >> 15) & 0x7FFF) == (word >> 31) & 1)
    return samples, good


def lb_location(word, odd, bank):
    return (word + 5 * odd) % 10, 512 * bank + 256 * odd + word // 10


def words_completed(pop):
    """Words of one picture line whose last sample arrives with pop t."""
    first = 8 * pop
    return [word for word in range(LINE_SAMPLES // 3) if first <= 3 * word + 2 < first + 8]


class LineBuffer:
    def __init__(self):
        self.macros = [[0] * 1024 for _ in range(10)]

    def write_pair(self, bank, lines):
        for odd, samples in enumerate(lines):
            for word in range(LINE_SAMPLES // 3):
                macro, address = lb_location(word, odd, bank)
                self.macros[macro][address] = pack_word(samples[3 * word:3 * word + 3])

    def read_line(self, bank, odd):
        samples = []
        bad_words = []
        for row in range(256):
            address = 512 * bank + 256 * odd + row
            for position in range(10):
                macro = (position + 5 * odd) % 10
                values, good = unpack_word(self.macros[macro][address])
                samples += values
                if not good:
                    bad_words.append(10 * row + position)
        beats = [samples[BEAT_SAMPLES * beat:BEAT_SAMPLES * (beat + 1)] for beat in range(LINE_BEATS)]
        parity_beats = set()
        for word in bad_words:
            parity_beats.add(3 * word // BEAT_SAMPLES)
            parity_beats.add((3 * word + 2) // BEAT_SAMPLES)
        return beats, parity_beats


# test patterns

@functools.lru_cache(maxsize=16)
def prbs_line(picture_line):
    count = 10 * LINE_SAMPLES
    bits = bytearray(count)
    seed = picture_line + 1
    for index in range(23):
        bits[index] = (seed >> index) & 1
    for index in range(23, count):
        bits[index] = bits[index - 23] ^ bits[index - 18]
    text = bits.translate(bytes.maketrans(b"\x00\x01", b"01")).decode()
    samples = []
    for sample in range(LINE_SAMPLES):
        low = int(text[10 * sample:10 * sample + 9][::-1], 2)
        samples.append(with_inverse_bit9(low))
    return tuple(samples)


def expected_sample(pattern, picture_line, sample, flat=(0x040, 0x200)):
    pixel = sample // 2
    luma = sample % 2 == 1
    if pattern == PATTERN_FLAT:
        return flat[0] if luma else flat[1]
    if pattern == PATTERN_RAMP:
        return 64 + (pixel + picture_line) % 512 if luma else 512
    if pattern == PATTERN_BARS:
        bar = pixel // 480
        if luma:
            return BAR_Y[bar]
        return BAR_CB[bar] if sample % 4 == 0 else BAR_CR[bar]
    return prbs_line(picture_line)[sample]


def expected_line(pattern, picture_line, flat=(0x040, 0x200)):
    if pattern == PATTERN_PRBS:
        return prbs_line(picture_line)
    return tuple(expected_sample(pattern, picture_line, sample, flat) for sample in range(LINE_SAMPLES))


# log and records

def log_entry(picture_line, sample, received, expected):
    return ((picture_line & 0xFFF) | (sample & 0x1FFF) << 12
            | (received & 0x3FF) << 25 | (expected & 0x3FF) << 35)


def error_record(mismatches=0, first_sample=NO_MISMATCH, first_odd=False, status=(0, 0, 0, 0),
                 abandoned=False, parity_error=False, breaks=None):
    """The truncation bit of a status never reaches the record, only a break of kind 1 does."""
    record = mismatches & 0x3FFF | (first_sample & 0x1FFF) << 14 | int(first_odd) << 27
    for link, flags in enumerate(status):
        record |= (flags & STATUS_CRC_C and 1) << (28 + 2 * link)
        record |= (flags & STATUS_CRC_Y and 1) << (29 + 2 * link)
        record |= (flags & STATUS_CHECKSUM and 1) << (36 + link)
    for link, kind in (breaks or {}).items():
        record |= 1 << (40 + link) | (kind & 3) << (47 + 2 * link)
    return record | int(abandoned) << 44 | int(parity_error) << 45 | 1 << 46


class MismatchLog:
    def __init__(self, depth=LOG_DEPTH):
        self.depth = depth
        self.entries = []
        self.armed = False

    def arm(self):
        self.entries = []
        self.armed = True

    def observe(self, picture_line, beat, received, expected):
        for lane in range(BEAT_SAMPLES):
            if not self.armed or len(self.entries) >= self.depth:
                return
            if received[lane] != expected[lane]:
                sample = BEAT_SAMPLES * beat + lane
                self.entries.append(log_entry(picture_line, sample, received[lane], expected[lane]))


def picture_lines(data):
    """Two picture lines of a pair from the four links' 960 sample entries each."""
    lines = []
    for first_link in (0, 2):
        samples = []
        for pop in range(LINE_ENTRIES):
            for link in (first_link, first_link + 1):
                value = data[link][pop]
                samples += [(value >> (10 * index)) & 0x3FF for index in range(4)]
        lines.append(samples)
    return lines


def beat_value(samples):
    value = 0
    for lane, sample in enumerate(samples):
        value |= sample << (10 * lane)
    return value


# whole block

class Analyzer:
    """Release, line buffer, compare, log and error map behind four receivers.

    Every completed pair is read at once with raster_ready high, so no pair is
    abandoned for a stall.
    """

    def __init__(self, pattern=PATTERN_PRBS, flat=(0x040, 0x200), arm_log=True):
        self.pattern = pattern
        self.flat = flat
        self.release = Release(self._pair)
        self.line_buffer = LineBuffer()
        self.log = MismatchLog()
        if arm_log:
            self.log.arm()
        self.records = {}
        self.pair_order = []
        self.beats = []
        self.counters = collections.Counter()
        self.bank = 0

    def run(self, events):
        self.release.run(events)

    def _pair(self, line, data, status, aborted, breaks):
        pair = line - FIRST_ACTIVE_LINE
        bank = self.bank
        self.bank ^= 1
        self.pair_order.append(pair)
        if aborted:
            self.records[pair] = error_record(status=status, abandoned=True, breaks=breaks)
            return

        self.line_buffer.write_pair(bank, picture_lines(data))
        mismatches = 0
        first = None
        parity_error = False
        for odd in (0, 1):
            picture_line = 2 * pair + odd
            expected = expected_line(self.pattern, picture_line, self.flat)
            beats, parity_beats = self.line_buffer.read_line(bank, odd)
            for beat, received in enumerate(beats):
                wanted = expected[BEAT_SAMPLES * beat:BEAT_SAMPLES * (beat + 1)]
                start = beat == 0
                self.beats.append((picture_line, beat, received, start, start and picture_line == 0))
                self.log.observe(picture_line, beat, received, wanted)
                if beat in parity_beats:
                    parity_error = True
                    self.counters["parity_errors"] += 1
                for lane in range(BEAT_SAMPLES):
                    if received[lane] != wanted[lane]:
                        mismatches += 1
                        if first is None:
                            first = (BEAT_SAMPLES * beat + lane, odd)
        self.counters["mismatches"] += mismatches
        self.counters["pairs_out"] += 1
        first_sample, first_odd = first if first else (NO_MISMATCH, 0)
        self.records[pair] = error_record(mismatches, first_sample, first_odd, status,
                                          parity_error=parity_error)


def link_events(link, cycles, start_cycle=0, period=LCLK_PERIOD, offset=0.0):
    receiver = LinkReceiver(start_cycle)
    entries = receiver.receive(cycles)
    return [(offset + entry.time * period, link, entry) for entry in entries], receiver
