import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import burgee_model as bm

CASE_WORDS = 16384

# records
REC_JOB = 0x01
REC_EST = 0x02
REC_SLOT = 0x03
REC_END = 0xFF

# steps
STEP_SEND = 0x10
STEP_SYNC = 0x11
STEP_EXPECT = 0x12
STEP_WAIT_RESP = 0x13
STEP_WAIT_IDLE = 0x14
STEP_WAIT_CYCLES = 0x15
STEP_CORE_RESET = 0x16
STEP_RING_UPD = 0x17
STEP_RING_SHIFT = 0x18
STEP_RING_RESET = 0x19
STEP_RELEASE = 0x1A
STEP_STRAY_RELEASE = 0x1B
STEP_RESP_MODE = 0x1C
STEP_READS = 0x1D
STEP_WAIT_OFFER = 0x1E
STEP_TEST_MODE = 0x1F

# release modes
RELEASE_AFTER = 0
RELEASE_TWO = 1
RELEASE_HOLD = 2
RELEASE_WITH_LAST = 3

# port states after a frame
FREE = 0
HELD = 1
BUSY_SLOT = 2

NO_HOLD = 0xFFFF

# idle cycles after the first slot's page is released, so that the second job starts 51,840 cycles or
# more after the first job's first word
TIMESLOT_WAIT = 47340


def op(code, low=0):
    return (code << 56) | low


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.records = []
        self.frame_count = 0
        self.slot_blocks = {}
        self.steps = []
        self.model = bm.Burgee()
        self.serial = 0
        self.unstarted = []
        self.held = []
        self.ring_held = False

    # data records

    def add_frame(self, port, words):
        record = [op(REC_JOB if port == 0 else REC_EST, len(words))]
        for word in words:
            if port == 0:
                data, last = word
                record.append((int(last) << 32) | data)
            else:
                data, tag, last = word
                record.append((int(last) << 32) | ((tag & 15) << 24) | data)
        self.records.append(record)
        self.frame_count += 1
        return self.frame_count - 1

    def slot_block(self, slot):
        key = (tuple(slot.codes), slot.scrambling, tuple(map(tuple, slot.taps)), slot.shift)
        if key not in self.slot_blocks:
            stream = slot.stream()
            gram = slot.gram()
            record = [op(REC_SLOT, (slot.shift << 16) | slot.k)] + stream + gram
            self.records.append(record)
            self.slot_blocks[key] = len(self.slot_blocks)
        return self.slot_blocks[key]

    # frames

    def port_states(self, events):
        if any(e[0] == "slot" for e in events):
            return BUSY_SLOT, BUSY_SLOT
        job = FREE if self.model.job_buffer is None else HELD
        store = FREE if self.model.store is None else HELD
        return job, store

    def feed(self, port, words):
        events = []
        for word in words:
            if port == 0:
                events += self.model.job_word(*word)
            else:
                events += self.model.est_word(*word)
        return events

    def expect(self, slot, release):
        block = self.slot_block(slot)
        flags = (int(self.ring_held) << 12) | ((slot.tag & 15) << 8) | release
        self.steps.append(op(STEP_EXPECT, (block << 32) | flags))
        slot.serial = self.serial
        self.serial += 1
        self.unstarted.append(slot)
        return slot

    def frame_flags(self, events):
        job, store = self.port_states(events)
        rejected = any(e[0] == "reject" for e in events)
        return (int(rejected) << 8) | (job << 10) | (store << 12)

    def send(self, port, words, release=RELEASE_AFTER, nowait=False, hold=None):
        if port == 0:
            assert self.model.job_port_free() or hold is not None, "job port blocked"
        else:
            assert self.model.store_free() or hold is not None, "estimate port blocked"
        frame = self.add_frame(port, words)
        events = self.feed(port, words if hold is None else words[:hold])
        slots = [e[1] for e in events if e[0] == "slot"]
        for slot in slots:
            self.expect(slot, release)
        flags = int(nowait) << 9
        if hold is None:
            flags |= self.frame_flags(events)
            hold_field = NO_HOLD
        else:
            assert not events
            self.held.append((len(self.steps), port, words, hold, release))
            hold_field = hold
        self.steps.append(op(STEP_SEND, (frame << 32) | (hold_field << 16) | flags))
        return slots[0] if slots else None

    def job(self, words, **options):
        return self.send(0, words, **options)

    def est(self, words, **options):
        return self.send(1, words, **options)

    # sequencing

    def sync(self):
        self.steps.append(op(STEP_SYNC))

    def wait_resp(self, slot, count):
        assert slot in self.unstarted or count == 0
        if slot in self.unstarted:
            self.unstarted.remove(slot)
        self.steps.append(op(STEP_WAIT_RESP, (slot.serial << 32) | count))

    def wait_idle(self):
        self.unstarted = []
        self.steps.append(op(STEP_WAIT_IDLE))

    def wait_cycles(self, count):
        self.steps.append(op(STEP_WAIT_CYCLES, count))

    def config_change_allowed(self):
        assert not self.unstarted, "configuration change next to a slot start"

    def core_reset(self, hold=6, req_in_reset=False, reads_after=0, cut=False):
        flags = (int(cut) << 17) | (int(req_in_reset) << 16)
        self.steps.append(op(STEP_CORE_RESET, (reads_after << 24) | flags | hold))
        self.model.core_reset()
        self.unstarted = []
        resumed = self.held
        self.held = []
        # the job tail is shorter than any set, so it completes first
        resumed.sort(key=lambda held: held[1])
        for index, port, words, hold, release in resumed:
            events = self.feed(port, words[hold:])
            for slot in [e[1] for e in events if e[0] == "slot"]:
                self.expect(slot, release)
            self.steps[index] |= self.frame_flags(events)
        if resumed:
            self.sync()

    def ring_upd(self, value):
        assert not self.ring_held, "ring update in a held ring reset"
        self.config_change_allowed()
        self.steps.append(op(STEP_RING_UPD, value & 0xFF))
        self.model.ring_update(value)

    def ring_shift(self, value, with_update=False):
        self.steps.append(op(STEP_RING_SHIFT, (int(with_update) << 8) | (value & 0xFF)))

    def ring_reset(self, hold=3, drive=False):
        assert not self.ring_held
        self.config_change_allowed()
        self.steps.append(op(STEP_RING_RESET, (int(drive) << 16) | hold))
        self.model.ring_reset()

    def ring_reset_hold(self, drive=False):
        assert not self.ring_held
        self.config_change_allowed()
        self.steps.append(op(STEP_RING_RESET, (1 << 17) | (int(drive) << 16)))
        self.model.ring_reset()
        self.ring_held = True

    def ring_reset_end(self):
        # every slot paired in the reset must have started before it ends
        assert self.ring_held
        self.config_change_allowed()
        self.steps.append(op(STEP_RING_RESET, 1 << 18))
        self.model.ring_reset()
        self.ring_held = False

    def release(self, two_cycles=False):
        self.steps.append(op(STEP_RELEASE, int(two_cycles)))

    def stray_release(self):
        self.steps.append(op(STEP_STRAY_RELEASE))

    def resp_mode(self, percent_low):
        self.steps.append(op(STEP_RESP_MODE, percent_low))

    def reads(self, count, page=None):
        fixed = page is not None
        self.steps.append(op(STEP_READS, (int(fixed) << 17) | ((page or 0) << 16) | count))

    def test_mode(self, shifts):
        self.config_change_allowed()
        self.steps.append(op(STEP_TEST_MODE, shifts))
        self.model.core_reset()

    def hammer(self, count, longest):
        self.steps.append(op(STEP_READS, (longest << 20) | (1 << 18) | count))

    def wait_offer(self):
        self.steps.append(op(STEP_WAIT_OFFER))

    def slot_page(self, slot):
        return slot.number % 2

    # output

    def write(self, folder):
        assert not self.held and not self.ring_held
        lines = ["// generated by model/gen_cases.py: " + self.title]
        for record in self.records:
            lines.extend("%016x" % word for word in record)
        lines.append("// steps")
        lines.extend("%016x" % word for word in self.steps)
        lines.append("%016x" % op(REC_END))
        words = sum(1 for line in lines if not line.startswith("//"))
        assert words <= CASE_WORDS, (self.name, words)
        with open(os.path.join(folder, self.name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return words


# stimulus helpers

def random_taps(rng, amplitude):
    return [[(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
             for _ in range(16)] for _ in range(2)]


def sf16_codes(rng, count):
    ks = list(range(16))
    rng.shuffle(ks)
    return [(16, k) for k in ks[:count]]


def raw_job(words):
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


# runs

def case_workload():
    case = Case("workload", "six back-to-back slots of sixteen SF 16 codes")
    rng = random.Random(16)
    data = [(sf16_codes(rng, 16), rng.randint(0, 0xFFFF), random_taps(rng, amplitude))
            for amplitude in (700, 1500, 400)]
    for number in range(6):
        codes, scrambling, taps = data[number % 3]
        tag = number + 1
        case.job(bm.job_frame(tag, codes, scrambling))
        case.est(bm.estimate_frame(tag, taps))
    case.wait_idle()
    return case


def case_sf_mix():
    case = Case("sf_mix", "mixed spreading factors, shifts and a single column, under back-pressure")
    rng = random.Random(4)
    case.resp_mode(30)

    case.job(bm.job_frame(1, [(4, 1), (16, 0), (8, 6), (16, 15)], 0x8001))
    case.est(bm.estimate_frame(1, random_taps(rng, 900)))
    case.wait_idle()

    case.ring_upd(0)
    full_scale = [[(2047, -2048)] * 8 + [(-2048, 2047)] * 8, [(2047, 2047)] * 16]
    case.job(bm.job_frame(2, [(16, 9)], 0x0001))
    case.est(bm.estimate_frame(2, full_scale))
    case.job(bm.job_frame(3, [(16, 4)], 0x7FFE))
    case.est(bm.estimate_frame(3, random_taps(rng, 2048)))
    case.wait_idle()

    case.ring_upd(7)
    case.job(bm.job_frame(4, [(1, 0)], 0x6A5B))
    case.est(bm.estimate_frame(4, random_taps(rng, 2048)))
    case.wait_idle()

    case.ring_upd(2)
    case.job(bm.job_frame(5, [(4, 0), (4, 3), (8, 2), (16, 6), (16, 7)], 0x13C9))
    case.est(bm.estimate_frame(5, random_taps(rng, 500)))
    case.est(bm.estimate_frame(6, random_taps(rng, 300)))
    case.job(bm.job_frame(6, [(2, 1)], 0xFFFE))
    case.wait_idle()
    return case


def case_reject():
    case = Case("reject", "every rejection rule, pairing outcomes and framing")
    rng = random.Random(2)

    def taps():
        return random_taps(rng, 800)

    def valid(tag, codes, set_first=False):
        if set_first:
            case.est(bm.estimate_frame(tag, taps()))
            return case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
        case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
        return case.est(bm.estimate_frame(tag, taps()))

    def rejected(tag, words):
        case.job(raw_job(words))
        case.est(bm.estimate_frame(tag, taps()))

    # stray code words ahead of the first header
    case.job(raw_job([0x00000011, 0x00000022]))
    case.job([(0x7FFFFFFF, True)])
    valid(1, [(16, 2), (8, 7)])

    header = bm.header_word
    rejected(2, [header(2, 0, 0x1111)])
    rejected(3, [header(3, 17, 0x2222)] + bm.code_words([(4, k) for k in range(17)]))
    rejected(4, [header(4, 2, 0x3333), (4 << 4) | 1 | (5 << 12) | (2 << 8)])
    rejected(5, [header(5, 1, 0x4444), (2 << 4) | 4])
    valid(6, [(4, 2)])
    rejected(7, [header(7, 2, 0x5555), bm.code_words([(4, 3), (4, 3)])[0]])
    rejected(8, [header(8, 2, 0x6666), bm.code_words([(3, 0), (4, 0)])[0]])
    rejected(9, [header(9, 2, 0x7777), bm.code_words([(4, 1), (3, 0)])[0]])
    rejected(10, [header(10, 8, 0x8888)] + bm.code_words([(4, 9)] * 4))
    rejected(11, [header(11, 4, 0x9999)] + bm.code_words([(4, 1), (4, 2), (4, 3), (4, 4)]) + [0])
    rejected(12, [header(12, 1, 0xAAAA), (1 << 31) | (4 << 4) | 5])
    rejected(13, [header(13, 1, 0xBBBB)])
    rejected(14, [header(14, 5, 0xCCCC), header(14, 5, 0xCCCC)] + bm.code_words([(4, 0)] * 5)[1:])
    valid(15, [(16, 11), (16, 12)], set_first=True)
    case.wait_idle()
    case.ring_upd(4)

    # older set is discarded, the job waits for its own
    case.job(bm.job_frame(1, [(8, 3)], 0x0F0F))
    case.est(bm.estimate_frame(0, taps()))
    case.est(bm.estimate_frame(1, taps(), later_tag=9))
    # a waiting set that is older than the next job
    case.est(bm.estimate_frame(2, taps()))
    case.job(bm.job_frame(3, [(16, 5)], 0x1357))
    case.est(bm.estimate_frame(3, taps()))
    # skipped set, decided by the newer set
    case.job(bm.job_frame(4, [(16, 5)], 0x2468))
    case.est(bm.estimate_frame(5, taps()))
    case.job(bm.job_frame(5, [(16, 6), (2, 1)], 0x9ABC))
    # skipped set, decided by the job
    case.est(bm.estimate_frame(7, taps()))
    case.job(bm.job_frame(6, [(16, 5)], 0x1111))
    case.job(bm.job_frame(7, [(16, 1)], 0x2222))
    # rejected job freed by a newer set
    case.job(raw_job([header(8, 0, 0)]))
    case.est(bm.estimate_frame(9, taps()))
    case.job(bm.job_frame(9, [(4, 3)], 0x3333))
    # rejected job waits past an older set
    case.job(bm.job_frame(10, [(16, 2), (16, 2)], 0))
    case.est(bm.estimate_frame(9, taps()))
    case.est(bm.estimate_frame(10, taps()))
    # sets of the wrong length
    case.est(bm.estimate_frame(11, taps(), length=31))
    case.est(bm.estimate_frame(11, taps(), length=33))
    valid(11, [(16, 0)])
    # job and set in flight together
    case.job(bm.job_frame(12, [(16, 3), (4, 2)], 0x4321), nowait=True)
    case.est(bm.estimate_frame(12, taps()))
    case.sync()
    case.job(bm.job_frame(13, [(16, 4)], 0x1234), nowait=True)
    case.est(bm.estimate_frame(14, taps()))
    case.sync()
    case.job(bm.job_frame(14, [(8, 1)], 0x5555))
    case.wait_idle()

    # reject count holds at 31
    for count in range(20):
        tag = 12 + count
        rejected(tag & 15, [header(tag, 0, 0)])
    case.ring_upd(4)
    valid(0, [(16, 14)])
    case.wait_idle()
    return case


def case_reject_hold():
    case = Case("reject_hold", "reject count held at 31, STATUS read after every rejection")
    rng = random.Random(19)

    def rejected(tag):
        case.job(raw_job([bm.header_word(tag, 0, 0)]))
        case.est(bm.estimate_frame(tag, random_taps(rng, 50)))

    for count in range(1, 41):
        rejected(count & 15)
        case.ring_upd(count & 7)

    # a slot after the count holds, then the count from a core reset
    case.job(bm.job_frame(9, [(16, 5)], 0x3C5A))
    case.est(bm.estimate_frame(9, random_taps(rng, 900)))
    case.wait_idle()
    case.core_reset(hold=4)
    case.wait_cycles(60)
    for tag in (10, 11):
        rejected(tag)
    case.ring_upd(5)
    case.wait_idle()
    return case


def case_core_reset():
    case = Case("core_reset", "core reset alone in mid-job, mid-set and mid-slot")
    rng = random.Random(5)
    case.resp_mode(20)

    def pair(tag, codes, release=RELEASE_AFTER):
        case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
        return case.est(bm.estimate_frame(tag, random_taps(rng, 1000)), release=release)

    case.ring_upd(2)
    case.ring_upd(6)
    pair(1, [(16, 3), (8, 6)])
    pair(2, [(4, 1)])
    case.wait_idle()
    running = pair(3, [(4, 2), (8, 0)])
    case.wait_resp(running, 60)
    case.job(bm.job_frame(4, [(16, 8), (2, 0)], 0x5A5A), hold=0)
    case.est(bm.estimate_frame(4, random_taps(rng, 1000)), hold=0)
    case.wait_cycles(20)
    case.core_reset(hold=5, req_in_reset=True, reads_after=6, cut=True)
    pair(5, [(16, 1)])
    case.wait_idle()

    # mid-job, then mid-set
    case.job(bm.job_frame(6, [(16, k) for k in range(6)], 0x0001), hold=2)
    case.core_reset(hold=4, reads_after=2)
    case.job(bm.job_frame(6, [(16, 7)], 0x0003))
    case.est(bm.estimate_frame(6, random_taps(rng, 1000)), hold=10)
    case.core_reset(hold=7)
    case.job(bm.job_frame(6, [(16, 7), (16, 0)], 0x0003))
    case.est(bm.estimate_frame(6, random_taps(rng, 1000)))
    case.wait_idle()

    # odd number of updates, reset mid-slot with a page still offered
    case.ring_upd(3)
    pair(7, [(8, 1)], release=RELEASE_HOLD)
    case.wait_offer()
    running = pair(8, [(4, 0), (4, 3)])
    case.wait_resp(running, 100)
    case.job(bm.job_frame(9, [(16, 12)], 0x8000), hold=0)
    case.wait_cycles(10)
    case.core_reset(hold=3, cut=True)
    case.est(bm.estimate_frame(9, random_taps(rng, 1000)))
    case.wait_idle()

    # cut frame, then a job whose set is discarded for its length
    running = pair(10, [(8, 5), (4, 1)])
    case.wait_resp(running, 90)
    case.core_reset(hold=4, cut=True)
    case.job(bm.job_frame(11, [(16, 2), (16, 9)], 0x2C2C))
    case.est(bm.estimate_frame(11, random_taps(rng, 1000), length=33))
    case.est(bm.estimate_frame(12, random_taps(rng, 1000)))
    case.job(bm.job_frame(12, [(4, 0)], 0x0F00))
    case.wait_idle()
    return case


def case_ring():
    case = Case("ring", "ring protocol, updates during a slot and ring reset alone")
    rng = random.Random(7)

    def pair(tag, codes):
        case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
        return case.est(bm.estimate_frame(tag, random_taps(rng, 1500)))

    case.ring_shift(0xA5)
    case.ring_shift(0x3C)
    case.ring_shift(0x0F, with_update=True)
    case.wait_cycles(40)
    case.ring_upd(5)
    running = pair(1, [(4, 3), (16, 1)])
    case.wait_resp(running, 40)
    case.ring_upd(0x81)
    pair(2, [(8, 5)])
    case.wait_idle()

    # even number of updates, then ring reset mid-slot
    running = pair(3, [(4, 1), (4, 2)])
    case.wait_resp(running, 30)
    case.ring_reset(hold=2)
    case.ring_shift(0x66)
    case.ring_shift(0x99)
    case.wait_idle()
    pair(4, [(2, 0)])
    case.wait_idle()

    # odd number of updates, then ring reset mid-slot
    case.ring_upd(7)
    running = pair(5, [(16, 2), (16, 9), (8, 7)])
    case.wait_resp(running, 30)
    case.ring_reset(hold=3, drive=True)
    pair(6, [(16, 13)])
    case.wait_idle()

    # capture after a core reset, and the reject count in STATUS
    case.job(raw_job([bm.header_word(7, 0, 0)]))
    case.est(bm.estimate_frame(7, random_taps(rng, 10)))
    case.ring_upd(2)
    case.core_reset(hold=4)
    case.wait_cycles(60)
    pair(8, [(4, 1)])
    case.wait_idle()

    # ring on clk and core reset straight through in test mode
    case.test_mode(12)
    return case


def case_tags():
    case = Case("tags", "tags across the wrap, a job whose set was discarded, sets eight ahead")
    rng = random.Random(13)

    def taps():
        return random_taps(rng, 1200)

    def pair(tag, codes):
        case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
        return case.est(bm.estimate_frame(tag, taps()))

    pair(12, [(16, 1)])
    pair(13, [(8, 3)])
    pair(14, [(16, 6), (16, 9)])

    # set 15 is discarded for its length, and set 0 is newer than job 15
    case.job(bm.job_frame(15, [(4, 2)], 0x0FF0))
    case.est(bm.estimate_frame(15, taps(), length=31))
    case.est(bm.estimate_frame(0, taps()))
    case.job(bm.job_frame(0, [(8, 2), (16, 7)], 0x5AA5))

    # sets eight and thirteen ahead of job 1 are older
    case.job(bm.job_frame(1, [(2, 1)], 0x3C3C))
    case.est(bm.estimate_frame(9, taps()))
    case.est(bm.estimate_frame(14, taps()))
    case.est(bm.estimate_frame(1, taps()))

    # a set seven ahead of job 2 is newer
    case.job(bm.job_frame(2, [(16, 11)], 0x8421))
    case.est(bm.estimate_frame(9, taps()))
    case.job(bm.job_frame(9, [(16, 12)], 0x1248))
    case.wait_idle()
    return case


def case_ring_hold():
    case = Case("ring_hold", "slots started in a held ring reset, after one and after two updates")
    rng = random.Random(17)

    def pair(tag, codes):
        case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
        return case.est(bm.estimate_frame(tag, random_taps(rng, 1500)))

    # one update, so the update toggle stands at 1
    case.ring_upd(6)
    pair(1, [(16, 4), (8, 1)])
    case.wait_idle()
    running = pair(2, [(4, 2)])
    case.wait_resp(running, 30)
    case.ring_reset_hold()
    pair(3, [(16, 10), (16, 3)])
    pair(4, [(8, 6)])
    case.wait_idle()
    case.ring_reset_end()
    pair(5, [(2, 1)])
    case.wait_idle()

    # two updates, so the toggle is back at 0, and ring_upd high through the reset
    case.ring_upd(1)
    case.ring_upd(6)
    pair(6, [(16, 5)])
    case.wait_idle()
    case.ring_reset_hold(drive=True)
    pair(7, [(4, 1), (16, 0)])
    case.wait_idle()
    case.ring_reset_end()
    return case


def case_pages():
    case = Case("pages", "page hand-over, releases and reads outside the offered page")
    rng = random.Random(9)
    case.resp_mode(40)

    def pair(tag, codes, release=RELEASE_AFTER):
        case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
        return case.est(bm.estimate_frame(tag, random_taps(rng, 1200)), release=release)

    held = pair(1, [(8, 2), (16, 1)], release=RELEASE_HOLD)
    pair(2, [(4, 1), (16, 3)], release=RELEASE_TWO)
    pair(3, [(16, 7), (16, 8)], release=RELEASE_WITH_LAST)
    case.wait_offer()
    case.reads(12)
    case.wait_cycles(1500)
    case.release(two_cycles=True)
    case.wait_idle()

    running = pair(4, [(8, 4), (4, 3)])
    case.wait_resp(running, 5)
    case.stray_release()
    case.reads(40, page=case.slot_page(running))
    case.wait_idle()
    pair(5, [(16, 15)])
    case.wait_idle()
    return case


def case_collide():
    case = Case("collide", "Gram reads that crowd out the accumulation, single-column passes")
    rng = random.Random(11)

    def pair(tag, codes, release=RELEASE_AFTER):
        case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
        return case.est(bm.estimate_frame(tag, random_taps(rng, 1800)), release=release)

    pair(1, [(4, 0)], release=RELEASE_HOLD)
    case.wait_offer()
    pair(2, [(8, 1)])
    case.hammer(400, 3)
    pair(3, [(4, 1), (8, 0), (16, 2)], release=RELEASE_HOLD)
    case.release()
    case.wait_offer()
    pair(4, [(2, 0), (4, 2), (16, 12)])
    case.hammer(2600, 8)
    case.release()
    case.wait_idle()

    # sums two cycles apart on every bank, from reads that delay them
    pair(5, [(16, 3), (16, 10)])
    case.hammer(500, 3)
    case.wait_idle()
    pair(6, [(16, 6), (16, 13)])
    case.hammer(500, 2)
    case.wait_idle()
    return case


def case_timeslot():
    case = Case("timeslot", "one slot of sixteen SF 16 codes in a 51,840-cycle timeslot, idle, and the next timeslot's slot")
    rng = random.Random(675)
    for tag in (1, 2):
        codes = sf16_codes(rng, 16)
        case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
        case.est(bm.estimate_frame(tag, random_taps(rng, 1000)))
        case.wait_idle()
        if tag == 1:
            case.wait_cycles(TIMESLOT_WAIT)
    return case


def case_overlap():
    case = Case("overlap", "every SF 16 leaf under every shorter code, in every code position, then a slot")
    rng = random.Random(4)
    tag = 0
    for q in (1, 2, 4, 8):
        width = 16 // q
        for k in range(q):
            span = range(width * k, width * (k + 1))
            # spare leaves far from the span, so that a shifted span meets none of them
            spare = sorted((leaf for leaf in range(16) if leaf not in span),
                           key=lambda leaf: -min(abs(leaf - width * k), abs(leaf - span[-1])))
            for offset in range(width):
                tag += 1
                codes = [(q, k), (16, span[offset])]
                if (tag // 4) % 2:
                    codes.reverse()
                if q > 1:
                    codes += [(16, leaf) for leaf in spare[:2]]
                turn = tag % len(codes)
                codes = codes[turn:] + codes[:turn]
                case.job(bm.job_frame(tag, codes, rng.randint(0, 0xFFFF)))
                case.est(bm.estimate_frame(tag, random_taps(rng, 600)))
    case.wait_idle()

    # codes side by side on neighbouring leaves are accepted
    tag += 1
    case.job(bm.job_frame(tag, [(4, 1), (16, 3), (8, 0), (16, 2), (2, 1)], rng.randint(0, 0xFFFF)))
    case.est(bm.estimate_frame(tag, random_taps(rng, 600)))
    case.wait_idle()
    return case


CASES = [case_workload, case_sf_mix, case_reject, case_core_reset, case_ring, case_pages, case_collide,
         case_tags, case_ring_hold, case_reject_hold, case_timeslot, case_overlap]


def main():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for build in CASES:
        case = build()
        words = case.write(folder)
        print("%-12s %5d words %3d steps" % (case.name, words, len(case.steps)))
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write("Every .hex file here is written by model/gen_cases.py; run it to regenerate them.\n")


if __name__ == "__main__":
    main()
