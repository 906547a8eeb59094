"""Word-level model of the Celosia-CID client side (frames after ITU-T G.707 and G.709)."""

import zlib

STM1 = 0
STM4 = 1
STM16 = 2
OTU1 = 3

N_OF_RATE = {STM1: 1, STM4: 4, STM16: 16}
FRAME_WORDS = {STM1: 607.5, STM4: 2430, STM16: 9720, OTU1: 4080}
SOF_WORDS = {STM1: 1215, STM4: 2430, STM16: 9720, OTU1: 4080}
CCLK_NS = 8.573
# word periods in core cycles: 24, 6, 3/2 and 7/5, so that rate counts are exact
CORE_CYCLES_PER_WORD = {STM1: 24.0, STM4: 6.0, STM16: 1.5, OTU1: 1.4}
WORD_PERIOD_NS = {rate: CCLK_NS * ratio for rate, ratio in CORE_CYCLES_PER_WORD.items()}
RATE_PER_UNIT = {STM1: 7, STM4: 28, STM16: 112, OTU1: 120}
RATE_UNIT = 168
FRAME_PATTERN = 0xF6F62828

# vc structure of an STM-N
PLAIN = 0
CONCAT_4C = 1
CONCAT_16C = 2

# pointer commands, applied to the head of stream 0
PTR_NONE = 0
PTR_INC = 1
PTR_DEC = 2
PTR_NDF = 3
PTR_AIS = 4
PTR_LOP = 5

# OPU1 justification commands
JUST_NONE = 0
JUST_POS = 1
JUST_NEG = 2

# counter ids
EVT_LOF = 0
EVT_RATE_STEP = 1
EVT_B1 = 2
EVT_SM_BIP = 3
EVT_PM_BIP = 4
EVT_JUST_POS = 5
EVT_JUST_NEG = 6
EVT_DISCARD = 7
EVT_OVERFLOW = 8
EVT_UNDERFLOW = 9
EVT_REJECT = 10
EVT_PI_BASE = 16
EVT_PER_PI = 5
EVT_GROUP_LEAVE = 56
EVT_JOIN_REFUSED = 57
EVT_RATE_MISMATCH = 58
EVT_RATE_REMOVED = 59

J1_TRACE = bytes([0x80, 0x43, 0x45, 0x4C, 0x4F, 0x53, 0x49, 0x41,
                  0x2D, 0x43, 0x49, 0x44, 0x20, 0x20, 0x20, 0x20])


def sdh_scrambler_bytes(count):
    """Frame-synchronous scrambler 1 + x^6 + x^7, seeded with ones."""
    state = 0x7F
    out = bytearray(count)
    for index in range(count):
        value = 0
        for _ in range(8):
            bit = (state >> 6) & 1
            value = (value << 1) | bit
            feedback = ((state >> 6) ^ (state >> 5)) & 1
            state = ((state << 1) | feedback) & 0x7F
        out[index] = value
    return bytes(out)


def otu_scrambler_bytes(count):
    """Frame-synchronous scrambler 1 + x + x^3 + x^12 + x^16, seeded with ones."""
    state = 0xFFFF
    out = bytearray(count)
    for index in range(count):
        value = 0
        for _ in range(8):
            bit = (state >> 15) & 1
            value = (value << 1) | bit
            feedback = ((state >> 15) ^ (state >> 11) ^ (state >> 2) ^ state) & 1
            state = ((state << 1) | feedback) & 0xFFFF
        out[index] = value
    return bytes(out)


def bip8(data):
    value = 0
    for byte in data:
        value ^= byte
    return value


def bit_errors(a, b):
    return bin((a ^ b) & 0xFF).count("1")


class VcStream:
    """One VC-4 or VC-4-Xc, with its pointer and its path overhead."""

    def __init__(self, width, pointer, sequence, repeat):
        self.width = width
        self.size = 2349 * width
        self.pointer = pointer
        self.sequence = sequence
        self.sequence_start = sequence
        self.repeat = repeat
        self.position = 0
        self.frame = 0
        self.bip_running = 0
        self.bip_last = 0
        self.payload_word = 0
        self.payload_index = 0
        self.b3_flip = 0
        self.false_bytes = {}

    def align(self, period_position):
        # position in this VC frame of the first byte of the pointer period
        self.position = (period_position - 3 * self.width * self.pointer) % self.size

    def next_byte(self):
        if self.position == 0:
            self.bip_last = self.bip_running
            self.bip_running = 0
            self.frame += 1
            if self.repeat:
                self.sequence = self.sequence_start
                self.payload_index = 0
        columns = 261 * self.width
        row, column = divmod(self.position, columns)
        if column == 0:
            frame = 0 if self.repeat else self.frame
            poh = [J1_TRACE[frame % 16], self.bip_last ^ self.b3_flip, 0x02, 0x00, 0x00,
                   frame % 4, 0x00, 0x00, 0x00]
            value = poh[row]
            if row == 1:
                self.b3_flip = 0
        elif column < self.width:
            value = 0x00
        else:
            if self.payload_index == 0:
                self.payload_word = self.sequence
                self.sequence = (self.sequence + 1) & 0xFFFFFFFF
            value = (self.payload_word >> (24 - 8 * self.payload_index)) & 0xFF
            self.payload_index = (self.payload_index + 1) % 4
        self.position = (self.position + 1) % self.size
        return value

    def account(self, value):
        self.bip_running ^= value


class SdhClient:
    """STM-N line generator (N = 1, 4 or 16)."""

    def __init__(self, rate, structure=PLAIN, pointer=0, lane=0, repeat=False, false_at=None):
        self.rate = rate
        self.n = N_OF_RATE[rate]
        self.length = 2430 * self.n
        self.row_length = 270 * self.n
        self.scrambler = sdh_scrambler_bytes(self.length - 9 * self.n)
        self.structure = structure
        self.repeat = repeat
        self.false_at = false_at
        self.false_window_bip = 0
        self.false_head = 0
        self.false_tails = [0, 0]
        if false_at is not None:
            self.false_start = false_at - (3 * self.n - 2)
            self.false_check = self.false_start + 270 * self.n - self.length
        self.b1_last = 0
        self.b1_flip = 0
        self.command = PTR_NONE
        self.command_value = 0
        self.ais_frames = 0
        self.lop_frames = 0
        self.ndf_positions = set()
        self.frame_count = 0
        self.pending_restart = None
        self.heads = []
        self.stream_of_position = []
        width = {PLAIN: 1, CONCAT_4C: 4, CONCAT_16C: 16}[structure]
        if self.n == 1:
            width = 1
        groups = self.n // width
        # G.707 interleave: position j of STM-16 is AUG-4 (j mod 4), AUG-1 (j div 4)
        for j in range(self.n):
            if width == 1:
                group = j
            elif width == self.n:
                group = 0
            else:
                group = j % groups
            self.stream_of_position.append(group)
        self.streams = []
        for group in range(groups):
            head_pointer = (pointer + 87 * group) % 783
            sequence = (lane << 28) | (group << 22)
            self.streams.append(VcStream(width, head_pointer, sequence, repeat))
        self.heads = [self.stream_of_position.index(group) for group in range(groups)]
        self.rank = [self.stream_of_position[:j].count(self.stream_of_position[j]) for j in range(self.n)]
        for stream in self.streams:
            stream.align(6 * 261 * stream.width)

    def pointer_bytes(self, position):
        group = self.stream_of_position[position]
        stream = self.streams[group]
        if group == 0 and self.ais_frames:
            return 0xFF, 0xFF
        if position != self.heads[group]:
            return 0x9B, 0xFF
        value = stream.pointer
        ndf = 0x9 if position in self.ndf_positions else 0x6
        if group == 0:
            if self.lop_frames:
                ndf = 0x0
            elif self.command == PTR_INC:
                value ^= 0x2AA
            elif self.command == PTR_DEC:
                value ^= 0x155
            elif self.command == PTR_NDF:
                ndf = 0x9
        h1 = (ndf << 4) | (0x2 << 2) | ((value >> 8) & 0x3)
        return h1, value & 0xFF

    def frame(self):
        n = self.n
        length = self.length
        plain = bytearray(length)
        head0 = self.streams[0]

        # B1 of the window that starts at the false frame start, checked by a byte of this frame
        self.false_window_bip = self.false_tails[0] ^ self.false_head

        # commands taking effect in this frame
        if self.command == PTR_NDF:
            head0.pointer = self.command_value
            self.pending_restart = (self.frame_count, 3 * head0.width * head0.pointer)
        elif self.command == PTR_AIS:
            self.ais_frames = self.command_value
        elif self.command == PTR_LOP:
            self.lop_frames = self.command_value

        # section overhead, row 1
        for column in range(3 * n):
            plain[column] = 0xF6
            plain[3 * n + column] = 0x28
        plain[6 * n] = 0x01
        for column in range(6 * n + 1, 9 * n):
            plain[column] = 0xAA

        # pointers, row 4
        base = 3 * self.row_length
        for j in range(n):
            h1, h2 = self.pointer_bytes(j)
            ais = self.ais_frames and self.stream_of_position[j] == 0
            plain[base + j] = h1
            plain[base + n + j] = 0x9B
            plain[base + 2 * n + j] = 0x9B
            plain[base + 3 * n + j] = h2
            plain[base + 4 * n + j] = 0xFF
            plain[base + 5 * n + j] = 0xFF
            for k in range(3):
                plain[base + (6 + k) * n + j] = 0xFF if ais else 0x00

        # payload and justification opportunities, in time order
        for row in range(9):
            period = self.frame_count if row >= 3 else self.frame_count - 1
            row_offset = (row - 3) if row >= 3 else (row + 6)
            row_base = row * self.row_length
            if row == 3 and self.command == PTR_DEC and not self.ais_frames:
                for k in range(3):
                    for j in range(n):
                        if self.stream_of_position[j] == 0:
                            self.place(head0, plain, base + (6 + k) * n + j, period, -1)
            for column in range(9 * n, self.row_length):
                j = (column - 9 * n) % n
                group = self.stream_of_position[j]
                stream = self.streams[group]
                address = row_base + column
                slot = (row_offset * 261 + (column - 9 * n) // n) * stream.width + self.rank[j]
                if group == 0 and self.ais_frames:
                    plain[address] = 0xFF
                    continue
                if group == 0 and self.command == PTR_INC and row == 3 and slot < 3 * stream.width:
                    continue
                self.place(stream, plain, address, period, slot)

        # B1 and scrambling
        plain[self.row_length] = self.b1_last ^ self.b1_flip
        self.b1_flip = 0
        line = bytearray(plain)
        start = 9 * n
        for index in range(start, length):
            line[index] ^= self.scrambler[index - start]
        self.b1_last = bip8(line)
        if self.false_at is not None:
            self.false_head = bip8(line[:self.false_start])
            self.false_tails = [self.false_tails[1], bip8(line[self.false_start:])]

        # pointer state after this frame
        if self.command == PTR_INC:
            head0.pointer = (head0.pointer + 1) % 783
        elif self.command == PTR_DEC:
            head0.pointer = (head0.pointer - 1) % 783
        if self.ais_frames:
            self.ais_frames -= 1
        if self.lop_frames:
            self.lop_frames -= 1
        self.command = PTR_NONE
        self.ndf_positions = set()
        self.frame_count += 1
        return bytes(line)

    def reprovision_plain(self):
        """Every AU-4 carries a VC-4 of its own from the next frame on; the new ones start with NDF."""
        head0 = self.streams[0]
        head0.width = 1
        head0.size = 2349
        head0.position %= 2349
        self.pending_restart = (self.frame_count, 3 * head0.pointer)
        self.stream_of_position = list(range(self.n))
        self.heads = list(range(self.n))
        self.rank = [0] * self.n
        self.ndf_positions = set(range(1, self.n))
        seed = head0.sequence_start >> 28
        for j in range(1, self.n):
            stream = VcStream(1, (head0.pointer + 87 * j) % 783, (seed << 28) | (j << 22), self.repeat)
            stream.align(6 * 261)
            if j < len(self.streams):
                self.streams[j] = stream
            else:
                self.streams.append(stream)

    def place(self, stream, plain, address, period, slot):
        if self.pending_restart is not None and stream is self.streams[0]:
            if (period, slot) == self.pending_restart:
                stream.position = 0
                self.pending_restart = None
        value = stream.next_byte()
        if self.false_at is not None and self.false_at <= address < self.false_at + 4:
            pattern = (FRAME_PATTERN >> (24 - 8 * (address - self.false_at))) & 0xFF
            value = pattern ^ self.scrambler[address - 9 * self.n]
        if self.false_at is not None and address == self.false_check:
            # every bit of B1 is wrong for a lane that locks on the false frame start
            value = ~self.false_window_bip & 0xFF
            value ^= self.scrambler[270 * self.n - 9 * self.n] ^ self.scrambler[address - 9 * self.n]
        plain[address] = value
        stream.account(value)


class OtuClient:
    """OTU1 line generator with OPU1 justification and SM and PM BIP-8."""

    length = 16320
    row_length = 4080

    def __init__(self, lane=0):
        self.scrambler = otu_scrambler_bytes(self.length - 6)
        self.frame_count = 0
        self.bip_history = [0, 0]
        self.sm_flip = 0
        self.pm_flip = 0
        self.justification = JUST_NONE
        self.sequence = (lane << 28) | (1 << 27)
        self.payload_word = 0
        self.payload_index = 0

    def payload_byte(self):
        if self.payload_index == 0:
            self.payload_word = self.sequence
            self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        value = (self.payload_word >> (24 - 8 * self.payload_index)) & 0xFF
        self.payload_index = (self.payload_index + 1) % 4
        return value

    def frame(self):
        plain = bytearray(self.length)
        for column in range(3):
            plain[column] = 0xF6
            plain[3 + column] = 0x28
        plain[6] = self.frame_count & 0xFF
        bip_old = self.bip_history[0]
        plain[8] = bip_old ^ self.sm_flip
        plain[2 * self.row_length + 10] = bip_old ^ self.pm_flip
        self.sm_flip = 0
        self.pm_flip = 0
        jc = {JUST_NONE: 0x00, JUST_NEG: 0x01, JUST_POS: 0x03}[self.justification]
        for row in range(3):
            plain[row * self.row_length + 15] = jc
        plain[3 * self.row_length + 14] = 0x02 if (self.frame_count & 0xFF) == 0 else 0x00

        # OPU1 payload, NJO and PJO in time order
        for row in range(4):
            row_base = row * self.row_length
            if row == 3:
                njo = row_base + 15
                if self.justification == JUST_NEG:
                    plain[njo] = self.payload_byte()
            for column in range(16, 3824):
                address = row_base + column
                if row == 3 and column == 16 and self.justification == JUST_POS:
                    continue
                plain[address] = self.payload_byte()

        opu = bytearray()
        for row in range(4):
            opu += plain[row * self.row_length + 14: row * self.row_length + 3824]
        self.bip_history = [self.bip_history[1], bip8(opu)]

        line = bytearray(plain)
        for index in range(6, self.length):
            line[index] ^= self.scrambler[index - 6]
        self.justification = JUST_NONE
        self.frame_count += 1
        return bytes(line)


def make_client(rate, structure=PLAIN, pointer=0, lane=0, repeat=False, false_at=None):
    if rate == OTU1:
        return OtuClient(lane)
    return SdhClient(rate, structure, pointer, lane, repeat, false_at)


def frames_crc(client, count):
    crc = 0
    for _ in range(count):
        crc = zlib.crc32(client.frame(), crc)
    return crc


def sdh_false_alignment_errors(client, false_start, frames=3):
    """B1 bit errors per frame that a lane finds when it locks at a false frame start."""
    n = client.n
    length = client.length
    stream = b"".join(client.frame() for _ in range(frames + 2))
    descrambler = client.scrambler
    errors = []
    previous = None
    for index in range(frames):
        start = false_start + index * length
        window = stream[start: start + length]
        if len(window) < length:
            break
        if previous is not None:
            received = window[client.row_length] ^ descrambler[client.row_length - 9 * n]
            errors.append(bit_errors(received, bip8(previous)))
        previous = window
    return errors


class LaneModel:
    """Event counts of one lane, as its counters must show them."""

    def __init__(self):
        self.counts = {}

    def count(self, event, amount=1):
        self.counts[event] = self.counts.get(event, 0) + amount

    def bip_errors(self, event, bits):
        # every injected bit error is found once, in the frame that carries the BIP
        self.count(event, bits)


class TopModel:
    """Frame phase and rate meter of the top."""

    def __init__(self, gate=100, tolerance=16):
        self.gate = gate
        self.tolerance = tolerance

    def expected_count(self, rate, ppm=0.0):
        cycles = self.gate * RATE_UNIT
        return cycles * CCLK_NS / (WORD_PERIOD_NS[rate] * (1 + ppm * 1e-6))


def sdh_receive(client, frames, position=0):
    """Receive frames of an SdhClient: B1 and B3 bit errors per frame, and the pointer events."""
    n = client.n
    group = client.stream_of_position[position]
    width = client.streams[group].width
    members = [j for j in range(n) if client.stream_of_position[j] == group]
    descrambler = client.scrambler
    b1_errors = []
    events = []
    vc_bytes = []
    j1_marks = []
    pointer = None
    previous_bip = None
    previous_period = (None, "none")
    base = 3 * client.row_length
    for frame_index, line in enumerate(frames):
        plain = bytearray(line)
        for index in range(9 * n, client.length):
            plain[index] ^= descrambler[index - 9 * n]
        if previous_bip is not None:
            b1_errors.append(bit_errors(plain[client.row_length], previous_bip))
        previous_bip = bip8(line)
        h1 = plain[base + position]
        h2 = plain[base + 3 * n + position]
        ndf = h1 >> 4
        value = ((h1 & 3) << 8) | h2
        kind = "norm"
        if h1 == 0xFF and h2 == 0xFF:
            kind = "ais"
        elif ndf == 0x9 and value < 783:
            kind = "ndf"
            pointer = value
        elif pointer is not None and value != pointer:
            diff = value ^ pointer
            if bin(diff & 0x2AA).count("1") >= 3 and bin(diff & 0x155).count("1") <= 2:
                kind = "inc"
            elif bin(diff & 0x155).count("1") >= 3 and bin(diff & 0x2AA).count("1") <= 2:
                kind = "dec"
            elif value < 783:
                kind = "new"
            else:
                kind = "inv"
        elif pointer is None:
            pointer = value
        events.append(kind)
        j1 = pointer
        if kind == "inc":
            j1 = (pointer + 1) % 783
        elif kind == "dec":
            j1 = (pointer - 1) % 783
        for row in range(9):
            row_offset = (row - 3) if row >= 3 else (row + 6)
            if row == 3 and kind == "dec":
                for k in range(3):
                    for j in members:
                        vc_bytes.append(plain[base + (6 + k) * n + j])
            for column in range(9 * n, client.row_length):
                j = (column - 9 * n) % n
                if j not in members:
                    continue
                slot = (row_offset * 261 + (column - 9 * n) // n) * width + members.index(j)
                if kind == "inc" and row == 3 and slot < 3 * width:
                    continue
                period_j1, period_kind = (j1, kind) if row >= 3 else previous_period
                if period_kind in ("norm", "inc", "dec", "ndf") and slot == 3 * width * period_j1:
                    j1_marks.append(len(vc_bytes))
                vc_bytes.append(plain[row * client.row_length + column])
        previous_period = (j1, kind)
        if kind in ("inc", "dec"):
            pointer = j1
    b3_errors = []
    for first, second in zip(j1_marks, j1_marks[1:]):
        if second + 261 * width < len(vc_bytes):
            b3_errors.append(bit_errors(vc_bytes[second + 261 * width], bip8(vc_bytes[first:second])))
    return b1_errors, b3_errors, events


def otu_receive(client, frames):
    """SM and PM BIP-8 bit errors and justifications of received OTU1 frames."""
    history = []
    sm_errors = []
    pm_errors = []
    justifications = []
    for line in frames:
        plain = bytearray(line)
        for index in range(6, client.length):
            plain[index] ^= client.scrambler[index - 6]
        if len(history) >= 2:
            sm_errors.append(bit_errors(plain[8], history[-2]))
            pm_errors.append(bit_errors(plain[2 * client.row_length + 10], history[-2]))
        opu = bytearray()
        for row in range(4):
            opu += plain[row * client.row_length + 14: row * client.row_length + 3824]
        history.append(bip8(opu))
        jc = [plain[row * client.row_length + 15] & 3 for row in range(3)]
        justifications.append(max(set(jc), key=jc.count))
    return sm_errors, pm_errors, justifications


def sd_words(line, offset):
    """SerDes words of a line byte stream shifted by a bit offset, as the testbench drives them."""
    words = [int.from_bytes(line[4 * i: 4 * i + 4], "big") for i in range(len(line) // 4)]
    out = []
    previous = 0
    for word in words:
        out.append((((previous << 32) | word) >> offset) & 0xFFFFFFFF)
        previous = word
    return out


HUNT_RESET = 0x542


def hunt_value(lock_frames, miss_frames, otu_miss_frames):
    return ((otu_miss_frames & 0xF) << 8) | ((miss_frames & 0xF) << 4) | (lock_frames & 0xF)


def miss_limit(rate, hunt):
    """Consecutive missed checks that end lock: otu_miss_frames at OTU1, miss_frames otherwise, 0 as 1."""
    field = (hunt >> 8) & 0xF if rate == OTU1 else (hunt >> 4) & 0xF
    return max(field, 1)


class FramerModel:
    """Hunt, verify and lock of one lane at STM-4, STM-16 or OTU1, with B1 or SM confirmation.

    hunt_writes maps the word of a commit to the HUNT value it brings, in use from the second word
    after it. At each word of leaves a rate step, enable low or rclk reset ends lock without LOF.
    """

    def __init__(self, rate, lock_frames=1, miss_frames=2, confirm_frames=1, err_threshold=2, reject_frames=6,
                 otu_miss_frames=5, hunt_writes=None, leaves=()):
        self.rate = rate
        self.frame_words = {STM4: 2430, STM16: 9720, OTU1: 4080}[rate]
        self.pattern_bytes = 1 if rate == OTU1 else 3 * N_OF_RATE[rate] - 2
        self.hunt = hunt_value(lock_frames, miss_frames, otu_miss_frames)
        self.hunt_writes = {index + 2: value for index, value in (hunt_writes or {}).items()}
        self.leaves = set(leaves)
        self.confirm_frames = max(confirm_frames, 1)
        self.err_threshold = err_threshold
        self.reject_frames = reject_frames
        self.events = []

    @property
    def lock_frames(self):
        return max(self.hunt & 0xF, 1)

    def frame_bytes(self, bits, total_bits, start_bit, length):
        if start_bit < 0 or start_bit + 8 * length > total_bits:
            return None
        value = (bits >> (total_bits - start_bit - 8 * length)) & ((1 << (8 * length)) - 1)
        return value.to_bytes(length, "big")

    def check_errors(self, bits, total_bits, start_bit):
        """BIP bit errors found by the check that falls in the frame starting at start_bit."""
        length = 4 * self.frame_words
        if self.rate == OTU1:
            frames = [self.frame_bytes(bits, total_bits, start_bit - k * 8 * length, length) for k in (2, 0)]
            if None in frames:
                return None
            client = OtuClient()
            older = bytearray(frames[0])
            for index in range(6, length):
                older[index] ^= client.scrambler[index - 6]
            opu = bytearray()
            for row in range(4):
                opu += older[row * 4080 + 14: row * 4080 + 3824]
            received = frames[1][8] ^ client.scrambler[2]
            return bit_errors(received, bip8(opu))
        previous = self.frame_bytes(bits, total_bits, start_bit - 8 * length, length)
        current = self.frame_bytes(bits, total_bits, start_bit, length)
        if previous is None or current is None:
            return None
        n = N_OF_RATE[self.rate]
        descrambler = sdh_scrambler_bytes(270 * n - 9 * n + 1)
        received = current[270 * n] ^ descrambler[270 * n - 9 * n]
        return bit_errors(received, bip8(previous))

    def run(self, words):
        total_bits = 32 * len(words)
        bits = int.from_bytes(b"".join(word.to_bytes(4, "big") for word in words), "big")
        state = "hunt"
        expected = None
        offset = 0
        count = 0
        checks = 0
        good = 0
        confirmed = False
        first_check = None
        start_search = 0
        index = 1
        while index < len(words):
            self.hunt = self.hunt_writes.get(index, self.hunt)
            if index in self.leaves:
                self.leaves.discard(index)
                if state != "hunt":
                    self.events.append(("leave", index, offset))
                state = "hunt"
                start_search = 0
            window = (words[index - 1] << 32) | words[index]
            matches = [o for o in range(start_search, 32) if (window >> (32 - o)) & 0xFFFFFFFF == FRAME_PATTERN]
            start_search = 0
            if state == "hunt":
                if matches:
                    offset = matches[0]
                    state = "verify"
                    count = 0
                    expected = index + self.frame_words
                index += 1
                continue
            if index != expected:
                index += 1
                continue
            hit = offset in matches
            expected = index + self.frame_words
            frame_bit = 32 * (index - 1) + offset - 8 * self.pattern_bytes
            if state == "verify":
                if hit:
                    count += 1
                    if count >= self.lock_frames:
                        state = "lock"
                        self.events.append(("lock", index, offset))
                        misses = 0
                        checks = 0
                        good = 0
                        confirmed = False
                        first_check = 2 if self.rate != OTU1 else 3
                        locked_frames = 0
                    index += 1
                    continue
                state = "hunt"
                start_search = offset + 1
                continue
            # the pattern check at the frame start decides loss and reject before the frame's own BIP
            locked_frames += 1
            checks += 1
            misses = 0 if hit else misses + 1
            if misses >= miss_limit(self.rate, self.hunt):
                self.events.append(("lof", index, offset))
                state = "hunt"
                start_search = offset + 1
                continue
            if self.reject_frames and checks >= self.reject_frames and not confirmed:
                self.events.append(("reject", index, offset))
                state = "hunt"
                start_search = offset + 1
                continue
            if locked_frames >= first_check and not confirmed:
                errors = self.check_errors(bits, total_bits, frame_bit)
                if errors is not None and errors <= self.err_threshold:
                    good += 1
                    if good >= self.confirm_frames:
                        confirmed = True
                        self.events.append(("confirm", index, offset))
                elif errors is not None:
                    good = 0
            index += 1
        return self.events
