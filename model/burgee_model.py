RESP_CHIPS = 31
LAG1_CHIPS = 15
TAPS = 16
ANTENNAS = 2
DEFAULT_SHIFT = 4
REJECT_LIMIT = 31


def parity(value):
    return bin(value).count("1") & 1


def bit_reverse(value, width):
    result = 0
    for bit in range(width):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def saturate12(value):
    return max(-2048, min(2047, value))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# codes

def ovsf_negative(q, k, m):
    return parity(k & bit_reverse(m, q.bit_length() - 1)) == 1


def chip_phase(q, k, s, m, scrambling):
    i = q * s + m + 1
    phase = i % 4
    if (scrambling >> (i - 1)) & 1:
        phase += 2
    if ovsf_negative(q, k, m):
        phase += 2
    return phase % 4


def column_phases(column, scrambling):
    q, k, s = column
    return [chip_phase(q, k, s, m, scrambling) for m in range(q)]


def columns_of(codes):
    columns = []
    for q, k in codes:
        for s in range(16 // q):
            columns.append((q, k, s))
    return columns


# convolver

def rotate(tap, phase):
    re, im = tap
    if phase == 0:
        return re, im
    if phase == 1:
        return -im, re
    if phase == 2:
        return -re, -im
    return im, -re


def round_shift(value, shift):
    if shift == 0:
        return saturate12(value)
    return saturate12((value + (1 << (shift - 1))) >> shift)


def responses(columns, scrambling, taps, shift):
    """r[j][a][p] as (I, Q) for every column, antenna and chip."""
    result = []
    for column in columns:
        q, _, s = column
        phases = column_phases(column, scrambling)
        offset = q * s
        per_antenna = []
        for a in range(ANTENNAS):
            chips = []
            for p in range(RESP_CHIPS):
                acc_re = 0
                acc_im = 0
                for w in range(TAPS):
                    n = p - offset - w
                    if 0 <= n < q:
                        re, im = rotate(taps[a][w], phases[n])
                        acc_re += re
                        acc_im += im
                chips.append((round_shift(acc_re, shift), round_shift(acc_im, shift)))
            per_antenna.append(chips)
        result.append(per_antenna)
    return result


def pack_iq(value):
    re, im = value
    return ((re & 0xFFF) << 12) | (im & 0xFFF)


def unpack_iq(word):
    return signed(word >> 12, 12), signed(word, 12)


def response_stream(resp):
    """Words in port order: chip, column, antenna."""
    words = []
    for p in range(RESP_CHIPS):
        for column in resp:
            for a in range(ANTENNAS):
                words.append(pack_iq(column[a][p]))
    return words


# gram

def gram_entry(resp, lag, i, j):
    chips = RESP_CHIPS if lag == 0 else LAG1_CHIPS
    acc_re = 0
    acc_im = 0
    for a in range(ANTENNAS):
        for p in range(chips):
            xr, xi = resp[i][a][p + 16 * lag]
            yr, yi = resp[j][a][p]
            acc_re += xr * yr + xi * yi
            acc_im += xr * yi - xi * yr
    return acc_re, acc_im


def gram_addresses(k_columns, page):
    addresses = []
    for i in range(k_columns):
        for j in range(i, k_columns):
            addresses.append((page << 9) | (i << 4) | j)
    for i in range(k_columns):
        for j in range(k_columns):
            addresses.append((page << 9) | (1 << 8) | (i << 4) | j)
    return addresses


def pack_gram(value):
    re, im = value
    return ((re & 0xFFFFFFFF) << 32) | (im & 0xFFFFFFFF)


def gram_page(resp):
    """Entries of a page in the order of gram_addresses()."""
    count = len(resp)
    return [pack_gram(gram_entry(resp, (a >> 8) & 1, (a >> 4) & 15, a & 15))
            for a in gram_addresses(count, 0)]


# job words

def header_word(tag, count, scrambling):
    return (1 << 31) | ((tag & 15) << 24) | ((count & 31) << 16) | (scrambling & 0xFFFF)


def code_words(codes):
    words = []
    for first in range(0, len(codes), 4):
        word = 0
        for e, (log2q, k) in enumerate(codes[first:first + 4]):
            word |= ((log2q & 7) << (8 * e + 4)) | ((k & 15) << (8 * e))
        words.append(word)
    return words


def job_frame(tag, codes, scrambling, count=None):
    """Job words as (word, last) for codes given as (Q, k)."""
    if count is None:
        count = len(codes)
    encoded = [(q.bit_length() - 1, k) for q, k in codes]
    words = [header_word(tag, count, scrambling)] + code_words(encoded)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def decode_job(words):
    """Check a closed job. Returns (accepted, tag, scrambling, codes)."""
    header = words[0]
    tag = (header >> 24) & 15
    count = (header >> 16) & 31
    scrambling = header & 0xFFFF
    code_part = words[1:]
    accepted = 1 <= count <= 16
    if len(code_part) != (count + 3) // 4:
        accepted = False
    if any(word >> 31 for word in code_part):
        accepted = False
    codes = []
    leaves = 0
    if accepted:
        for index in range(count):
            field = (code_part[index // 4] >> (8 * (index % 4))) & 0x7F
            log2q = field >> 4
            k = field & 15
            if log2q > 4:
                accepted = False
                continue
            q = 1 << log2q
            if k >= q:
                accepted = False
                continue
            span = 16 // q
            mask = ((1 << span) - 1) << (k * span)
            if leaves & mask:
                accepted = False
            leaves |= mask
            codes.append((q, k))
    return accepted, tag, scrambling, codes


def estimate_frame(tag, taps, length=32, later_tag=None):
    """Estimate words as (data, tag, last); later_tag goes on words after the first."""
    words = []
    flat = list(taps[0]) + list(taps[1])
    for index in range(length):
        re, im = flat[index % 32]
        word_tag = tag if index == 0 or later_tag is None else later_tag
        words.append((pack_iq((re, im)), word_tag, index == length - 1))
    return words


# intake and core state

class Slot:
    def __init__(self, number, tag, scrambling, codes, taps, shift):
        self.number = number
        self.tag = tag
        self.scrambling = scrambling
        self.codes = codes
        self.taps = taps
        self.shift = shift
        self.columns = columns_of(codes)
        self.resp = responses(self.columns, scrambling, taps, shift)

    @property
    def k(self):
        return len(self.columns)

    def stream(self):
        return response_stream(self.resp)

    def gram(self):
        return gram_page(self.resp)


class Burgee:
    """Port-level behaviour, event by event in the order of the transfers."""

    def __init__(self):
        self.ring_cfg = DEFAULT_SHIFT
        self.core_reset()

    def core_reset(self):
        self.job_open = None
        self.job_buffer = None
        self.set_open = None
        self.store = None
        self.rejects = 0
        self.slots_since_reset = 0
        self.core_cfg = self.ring_cfg
        self.status = self.make_status()

    def make_status(self):
        return (min(self.rejects, REJECT_LIMIT) << 3) | (self.core_cfg & 7)

    def capture(self):
        self.core_cfg = self.ring_cfg
        self.status = self.make_status()

    def ring_update(self, value):
        self.ring_cfg = value & 7
        self.capture()

    def ring_reset(self):
        self.ring_cfg = DEFAULT_SHIFT
        self.capture()

    def job_port_free(self):
        return self.job_buffer is None

    def store_free(self):
        return self.store is None

    def job_word(self, word, last):
        """Returns a list of events: ('reject',) or ('slot', Slot)."""
        events = []
        if self.job_open is None:
            if not word >> 31:
                return events
            self.job_open = [word]
        else:
            self.job_open.append(word)
        if last:
            accepted, tag, scrambling, codes = decode_job(self.job_open)
            self.job_open = None
            self.job_buffer = {"accepted": accepted, "tag": tag,
                               "scrambling": scrambling, "codes": codes}
            if not accepted:
                self.reject(events)
            self.pair(events)
        return events

    def est_word(self, data, tag, last):
        events = []
        if self.set_open is None:
            self.set_open = {"tag": tag, "words": []}
        self.set_open["words"].append(data)
        if last:
            done = self.set_open
            self.set_open = None
            if len(done["words"]) == 32:
                taps = [[unpack_iq(w) for w in done["words"][a * 16:(a + 1) * 16]]
                        for a in range(ANTENNAS)]
                self.store = {"tag": done["tag"], "taps": taps}
                self.pair(events)
        return events

    def reject(self, events):
        self.rejects += 1
        events.append(("reject",))

    def pair(self, events):
        job = self.job_buffer
        store = self.store
        if job is None or store is None:
            return
        older = (job["tag"] - store["tag"]) % 16
        if older == 0:
            if job["accepted"]:
                slot = Slot(self.slots_since_reset, job["tag"], job["scrambling"],
                            job["codes"], store["taps"], self.core_cfg)
                self.slots_since_reset += 1
                events.append(("slot", slot))
            self.job_buffer = None
            self.store = None
        elif older <= 8:
            self.store = None
        else:
            if job["accepted"]:
                job["accepted"] = False
                self.reject(events)
            self.job_buffer = None
