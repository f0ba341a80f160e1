import numpy as np

LIFT = 48
BASE = (
    (16, 1, 28, 9, 40, 38, 16, None, None, None),
    (28, 42, 36, 11, 39, 9, 8, 38, None, None),
    (5, 2, 18, 16, 25, 47, None, 2, 19, None),
    (18, 18, 40, 18, 0, 34, None, None, 7, 32),
)
MAX_BITS = 16200
FFT_CARRIERS = {8192: 7680, 4096: 3840}
NCP_MODULATION = {0: 1, 1: 2, 2: 3}


def parity_check_matrix():
    matrix = np.zeros((4 * LIFT, 10 * LIFT), dtype=np.uint8)
    for row, entries in enumerate(BASE):
        for column, shift in enumerate(entries):
            if shift is None:
                continue
            for r in range(LIFT):
                matrix[row * LIFT + r, column * LIFT + (r + shift) % LIFT] = 1
    return matrix


def gf2_inverse(matrix):
    size = matrix.shape[0]
    work = np.concatenate([matrix.copy() % 2, np.eye(size, dtype=np.uint8)], axis=1)
    for column in range(size):
        pivots = np.nonzero(work[column:, column])[0]
        if len(pivots) == 0:
            raise ValueError("parity part is singular")
        pivot = column + pivots[0]
        if pivot != column:
            work[[column, pivot]] = work[[pivot, column]]
        rows = np.nonzero(work[:, column])[0]
        rows = rows[rows != column]
        work[rows] ^= work[column]
    return work[:, size:]


class Encoder:
    def __init__(self):
        self.check = parity_check_matrix()
        self.info_part = self.check[:, :288].astype(np.int64)
        self.parity_inverse = gf2_inverse(self.check[:, 288:]).astype(np.int64)

    def encode(self, info):
        info = np.asarray(info, dtype=np.int64) % 2
        parity = self.parity_inverse @ (self.info_part @ info % 2) % 2
        return np.concatenate([info, parity]).astype(np.uint8)

    def ncp_bits(self, block):
        info = np.zeros(288, dtype=np.uint8)
        for j in range(48):
            info[j] = (block >> (47 - j)) & 1
        word = self.encode(info)
        return np.concatenate([word[0:48], word[288:384], word[432:480]])

    def plc_bits(self, info):
        word = self.encode(info)
        return np.concatenate([word[0:48], word[96:384], word[432:480]])


def crc24(blocks):
    bits = [(block >> position) & 1 for block in blocks for position in range(47, -1, -1)]
    register = [1] * 24
    taps = (0, 1, 5, 6, 23)
    for bit in bits:
        feedback = register[23] ^ bit
        register = [0] + register[:23]
        if feedback:
            for tap in taps:
                register[tap] ^= 1
    return sum(value << position for position, value in enumerate(register))


def message_block(profile, start, last=False, zero=False):
    return profile << 44 | zero << 43 | last << 40 | start << 16


def gray_levels(bits):
    spacing = 1 << (9 - bits)
    levels = {}
    for a in range(1 << bits):
        point = (2 * a + 1 - (1 << bits)) * spacing
        pattern = []
        level = point
        for j in range(bits):
            if j:
                level = (1 << (9 - j)) - abs(level)
            pattern.append(1 if level < 0 else 0)
        levels[tuple(pattern)] = point
    assert len(levels) == 1 << bits
    return levels


GRAY = {bits: gray_levels(bits) for bits in range(1, 7)}


def modulate(bits, per_dimension):
    return (GRAY[per_dimension][tuple(int(b) for b in bits[:per_dimension])],
            GRAY[per_dimension][tuple(int(b) for b in bits[per_dimension:])])


def subcarrier_word(i, q, reliability, sc_class):
    return (i & 0x3FF) | (q & 0x3FF) << 10 | reliability << 20 | sc_class << 24


class Channel:
    def __init__(self, fft=8192, seed=1, sigma=1.5, reliability=(6, 12), plc_carriers=16,
                 cycles_per_symbol=0, scattered_shift=1, plc_start=None, ncp_sigma=None, plc_sigma=None,
                 spread=None):
        self.carriers = FFT_CARRIERS[fft]
        self.rng = np.random.default_rng(seed)
        self.encoder = Encoder()
        self.sigma = sigma
        self.reliability = reliability
        self.plc_carriers = plc_carriers
        self.plc_start = plc_start
        self.ncp_sigma = ncp_sigma
        self.plc_sigma = plc_sigma
        self.spread = spread
        self.cycles_per_symbol = cycles_per_symbol
        self.scattered_shift = scattered_shift
        self.words = []
        self.tables = [np.zeros(256 * 32, dtype=np.int64) for _ in range(4)]
        self.ncp_mod = 0
        self.mask = 0
        self.symbols = 0
        self.pending = None
        self.plc_queue = []
        self.plc_sent = []
        self.codewords = []
        self.records = []

    # configuration words

    def config(self, word, idle=0):
        self.words.append((idle, 2, word))

    def register(self, address, value, idle=0):
        self.config(1 << 28 | address << 16 | 1, idle)
        self.config(value)
        if address == 0:
            self.mask = value & 0xF
            self.ncp_mod = (value >> 4) & 0x3

    def status_request(self):
        self.config(3 << 28)

    def table(self, profile, codes):
        codes = np.asarray(codes, dtype=np.int64)
        rows = (len(codes) + 31) // 32
        padded = np.zeros(rows * 32, dtype=np.int64)
        padded[:len(codes)] = codes
        self.config(2 << 28 | profile << 24 | rows * 4)
        for word_index in range(rows * 4):
            chunk = padded[8 * word_index:8 * word_index + 8]
            self.config(sum(int(code) << (4 * k) for k, code in enumerate(chunk)))
        self.tables[profile][:rows * 32] = padded

    # layout

    def classes(self, number):
        layout = np.zeros(self.carriers, dtype=np.int64)
        offset = (number * self.scattered_shift) % 128
        layout[offset::128] = 2
        layout[np.arange(60, self.carriers, 397)] = 2
        layout[:24] = 3
        middle = self.carriers // 4
        layout[middle:middle + 48] = 3
        centre = self.carriers // 2 if self.plc_start is None else self.plc_start
        layout[centre:centre + self.plc_carriers] = 1
        layout[centre - 1] = 2
        if centre + self.plc_carriers < self.carriers:
            layout[centre + self.plc_carriers] = 2
        return layout

    def bits_at(self, profile, index, layout):
        code = int(self.tables[profile][index])
        if layout[index] != 0 or not 1 <= code <= 6:
            return 0
        return 2 * code

    def walk(self, profile, start, need, layout, limit):
        index = start
        bits = 0
        while index < limit and bits < need:
            bits += self.bits_at(profile, index, layout)
            index += 1
        return index, bits

    def region_bits(self, profile, start, end, layout):
        return sum(self.bits_at(profile, index, layout) for index in range(start, end))

    # symbols

    def allocate(self, plan, first_start=None, pad=0, last_bits=None, number=None):
        number = self.symbols if number is None else number
        layout = self.classes(number)
        per_dimension = NCP_MODULATION.get(self.ncp_mod, 1)
        per_codeword = 96 // per_dimension
        field = [index for index in range(self.carriers - 1, -1, -1) if layout[index] == 0]
        ncp_carriers = field[:(len(plan) + 1) * per_codeword]
        field_start = ncp_carriers[-1]

        if self.pending is not None and first_start is None:
            profile = self.pending["profile"]
            end, _ = self.walk(profile, 0, MAX_BITS - len(self.pending["bits"]), layout, field_start)
            first_start = min(end + pad, field_start)
        elif first_start is None:
            first_start = 0

        last_start = None
        if last_bits is not None:
            last_start = field_start
            bits = 0
            while bits < last_bits and last_start > 0:
                last_start -= 1
                bits += self.bits_at(plan[-1][0], last_start, layout)

        starts = [first_start]
        for n_block, (profile, need, *_) in enumerate(plan[:-1]):
            if last_start is not None and n_block == len(plan) - 2:
                starts.append(last_start)
                break
            end, _ = self.walk(profile, starts[-1], need, layout, field_start)
            starts.append(min(end + pad, field_start))
        if any(later <= earlier for earlier, later in zip(starts, starts[1:] + [field_start])):
            raise ValueError(f"symbol {number}: codewords do not fit below the NCP field")
        last = self.region_bits(plan[-1][0], starts[-1], field_start, layout)
        return dict(layout=layout, field_start=field_start, ncp_carriers=ncp_carriers,
                    per_dimension=per_dimension, starts=starts, last_bits=last)

    def symbol(self, plan, first_start=None, pad=0, last_bits=None, ncp_fail=None, crc_error=False,
               idle_after=0, inserts=None):
        number = self.symbols
        place = self.allocate(plan, first_start, pad, last_bits)
        self.symbols += 1
        layout = place["layout"]
        field_start = place["field_start"]
        starts = place["starts"]
        per_dimension = place["per_dimension"]
        per_codeword = 96 // per_dimension
        ncp_carriers = place["ncp_carriers"]
        n = self.carriers

        values = np.zeros((n, 2), dtype=np.int64)
        written = np.zeros(n, dtype=bool)
        record = dict(number=number, plan=plan, field_start=field_start, codewords=[], starts=starts,
                      mask=self.mask, continued=None, carriers=n)

        def fill(profile, start, end, codeword):
            for index in range(start, end):
                if layout[index] != 0:
                    continue
                width = self.bits_at(profile, index, layout)
                written[index] = True
                if width == 0:
                    continue
                bits = self.rng.integers(0, 2, width)
                values[index] = modulate(bits, width // 2)
                if codeword is not None:
                    room = MAX_BITS - len(codeword["bits"])
                    codeword["bits"].extend(int(b) for b in bits[:room])

        if self.pending is not None:
            codeword = self.pending
            self.pending = None
            codeword["split"] = len(codeword["bits"])
            fill(codeword["profile"], 0, starts[0], codeword)
            codeword["symbols"].append(number)
            record["continued"] = codeword

        blocks = []
        for n_block, (entry, start) in enumerate(zip(plan, starts)):
            profile, _, *flags = entry
            zero = "zero" in flags
            end = starts[n_block + 1] if n_block + 1 < len(plan) else field_start
            codeword = dict(profile=profile, start_symbol=number, start=start, end=end, zero=zero,
                            bits=[], symbols=[number], split=None)
            fill(profile, start, end, codeword)
            record["codewords"].append(codeword)
            self.codewords.append(codeword)
            blocks.append(message_block(profile, start, last=n_block == len(plan) - 1, zero=zero))
            if n_block == len(plan) - 1 and len(codeword["bits"]) < MAX_BITS:
                self.pending = codeword
        record["blocks"] = blocks

        crc = crc24(blocks)
        if crc_error:
            crc ^= 1 << 5
        for n_codeword, block in enumerate(blocks + [crc << 24]):
            bits = self.encoder.ncp_bits(block)
            carriers = ncp_carriers[n_codeword * per_codeword:(n_codeword + 1) * per_codeword]
            for n_carrier, index in enumerate(carriers):
                chunk = bits[2 * per_dimension * n_carrier:2 * per_dimension * (n_carrier + 1)]
                values[index] = modulate(chunk, per_dimension)
                written[index] = True
        if ncp_fail is not None:
            carriers = ncp_carriers[ncp_fail * per_codeword:(ncp_fail + 1) * per_codeword]
            values[carriers] = self.rng.integers(-400, 401, (len(carriers), 2))

        for index in range(n):
            if layout[index] == 0 and not written[index]:
                values[index] = modulate(self.rng.integers(0, 2, 2), 1)
            elif layout[index] == 2:
                values[index] = (256 if (index // 128) % 2 else -256, 0)
            elif layout[index] == 1:
                values[index] = self.next_plc_point()

        noise = np.rint(self.rng.normal(0.0, self.sigma, (n, 2))).astype(np.int64)
        received = np.clip(values + noise, -512, 511)
        received[layout == 3] = np.clip(noise[layout == 3], -512, 511)
        low, high = self.reliability
        reliability = self.rng.integers(low, high + 1, n)
        reliability[layout == 3] = 0

        # harder channel on the NCP field and the PLC only, so the data codewords stay clean
        for sigma, chosen in ((self.ncp_sigma, np.asarray(ncp_carriers)), (self.plc_sigma, np.flatnonzero(layout == 1))):
            if sigma is None or len(chosen) == 0:
                continue
            extra = np.rint(self.rng.normal(0.0, sigma, (len(chosen), 2))).astype(np.int64)
            received[chosen] = np.clip(values[chosen] + extra, -512, 511)
            if self.spread is not None:
                reliability[chosen] = self.rng.integers(self.spread[0], self.spread[1] + 1, len(chosen))

        inserts = inserts or {}
        idle_total = max(self.cycles_per_symbol - (n + 1), 0)
        for index in range(n):
            for word in inserts.get(index, ()):
                self.config(word)
            idle = (index + 1) * idle_total // n - index * idle_total // n
            word = subcarrier_word(int(received[index, 0]), int(received[index, 1]),
                                   int(reliability[index]), int(layout[index]))
            self.words.append((idle, 0, word))
        self.words.append((idle_after, 1, 0))
        record["crc_error"] = crc_error
        record["ncp_fail"] = ncp_fail
        self.records.append(record)
        return record

    def short_symbol(self, classes, idle_after=0):
        # no room for an NCP field, and the receiver discards the symbol
        low, high = self.reliability
        for sc_class in classes:
            point = modulate(self.rng.integers(0, 2, 2), 1)
            noise = np.rint(self.rng.normal(0.0, self.sigma, 2)).astype(np.int64)
            i, q = np.clip(np.asarray(point) + noise, -512, 511)
            reliability = int(self.rng.integers(low, high + 1))
            self.words.append((0, 0, subcarrier_word(int(i), int(q), reliability, int(sc_class))))
        self.words.append((idle_after, 1, 0))

    def reserved(self, data, idle=0):
        self.words.append((idle, 3, data))

    def next_plc_point(self):
        if not self.plc_queue:
            info = self.rng.integers(0, 2, 288).astype(np.uint8)
            self.plc_sent.append(info)
            bits = self.encoder.plc_bits(info)
            self.plc_queue = [bits[4 * k:4 * k + 4] for k in range(96)]
        return modulate(self.plc_queue.pop(0), 2)


def stim_lines(words):
    return [f"{idle << 34 | kind << 32 | data:013x}" for idle, kind, data in words]
