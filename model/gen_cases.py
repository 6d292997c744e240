#!/usr/bin/env python3
# ======================================================================
# gen_cases.py         Testbench cases from the reference model
# ======================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import oce_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = '// Written by model/gen_cases.py from the reference model; do not edit, regenerate instead.'

BEATS = model.BEATS
NODE = 0x0C
MAX_PROGRAM = 16384
MAX_PATCHES = 65536
MAX_IMAGES = 40

# ======================================================================
# Scenario words
# ======================================================================

OP_END = 0x00
OP_STEP = 0x01
OP_RING_WRITE = 0x02
OP_RING_READ = 0x03
OP_COMMAND = 0x04
OP_WAIT_PASS = 0x05
OP_SEND = 0x06
OP_EXPECT = 0x07
OP_INPUT_MODE = 0x08
OP_OUTPUT_MODE = 0x09
OP_WAIT_INPUT = 0x0A
OP_WAIT_OUTPUT = 0x0B
OP_DELAY = 0x0C
OP_CORE_RESET = 0x0D
OP_CORE_RELEASE = 0x0E
OP_RING_RESET = 0x0F
OP_RING_RELEASE = 0x10
OP_DECODE_CHECK = 0x11
OP_MEASURE = 0x12
OP_FLUSH = 0x13
OP_FILLER = 0x14
OP_OUTPUT_HOLD = 0x16
OP_OUTPUT_RELEASE = 0x17
OP_QUIET = 0x18
OP_BEATS = 0x19
OP_POLL = 0x1A
OP_IRQ = 0x1B
OP_CAPABILITY = 0x1C
OP_COMMAND_RESULT = 0x1D
OP_COMMAND_PAIR = 0x1E
OP_OUTPUT_HELD = 0x1F
OP_RESET_READ = 0x20
OP_OUTPUT_ABORT = 0x21
OP_SECTORS_SENT = 0x22
OP_INPUT_GATE = 0x23
OP_TIMED_START = 0x24
OP_ABORT_START = 0x25
OP_HEADER = 0xA5
OP_WATCHDOG = 0xA6

# Register addresses
ID = 0x00
CAPABILITY = 0x01
COMMAND = 0x02
SECTOR_COUNT = 0x03
COMMAND_STATUS = 0x04
STATUS = 0x05
PASS_COUNT = 0x06
IRQ_STATUS = 0x07
IRQ_ENABLE = 0x08
DECODE_CYCLES = 0x09
DECODE_LATENCY = 0x0A
DECODE_UNSOLVED = 0x0B
SLOT0 = 0x10

# Ring read outcomes
READ_VALUE = 0
READ_NOT_READY = 1
READ_EITHER = 2
READ_DROPPED = 3
READ_FORWARDED = 4

# Ring write outcomes
WRITE_SERVED = 0
WRITE_FORWARDED = 1
WRITE_DROPPED = 2

# Command outcomes beyond the result codes 1 to 6
RESULT = {'accepted': 1, 'busy': 2, 'order': 3, 'bad': 4, 'not ready': 5, 'dropped': 6}
RESULT_RETRY = 8
RESULT_ACCEPTED_OR_NOT_READY = 9
RESULT_NO_WAIT = 15
SPACING_DRAIN = 0xFFFFFFFF

# Sector faults
FAULT_NONE = 0
FAULT_TLAST_AT = 1
FAULT_NO_TLAST = 2
FAULT_HEADER_CHANGE = 3
FAULT_FIRST_MISSING = 4
FAULT_EXTRA_FIRST = 5

# Core reset timing
RESET_NOW = 0
RESET_AFTER_COMMAND = 1
RESET_BEFORE_TRANSFER = 2
RESET_PULSE_AFTER_COMMAND = 3
RESET_PULSE = 4

# Stream modes
MODE_FULL = 0
MODE_PATTERN = 1
MODE_RANDOM = 2

# Bias of the signed m_axis_tready release of a timed Output abort
RELEASE_BIAS = 16

IRQ_DONE = 0x1
IRQ_DONE_FAULT = 0x3

# ======================================================================
# Images and codewords
# ======================================================================


def beat_words(data):
    return [int.from_bytes(data[8 * beat:8 * beat + 8], 'little') for beat in range(BEATS)]


class Library:
    """Random base images and the parity images of a few codewords."""

    def __init__(self, seed):
        rng = random.Random(seed)
        self.images = []
        self.words = []
        bases = [self.add(bytes(rng.randrange(256) for _ in range(model.SECTOR_BYTES))) for _ in range(16)]
        self.bases = bases

        # General 16-sector codeword
        self.wide = self.codeword(bases[0:12], sorted(rng.sample(range(4, 255), 12)))

        # Six members, all of them failed in the index sweep
        self.small = self.codeword(bases[12:14], sorted(rng.sample(range(4, 255), 2)))

        # Sixteen data sectors for Encode
        self.encode = self.codeword(bases[0:16], sorted(rng.sample(range(4, 255), 16)))

        # Indices 0 to 15, streamed with a wrap from 15 to 0
        self.low = self.codeword(bases[4:16], list(range(4, 16)))

        # Twelve members, for seven failed sectors and two refused ones
        self.mid = self.codeword(bases[2:10], sorted(rng.sample(range(4, 255), 8)))

        # Twelve consecutive indices, a window for the index sweep
        self.window = self.codeword(bases[6:14], list(range(4, 12)))

        assert len(self.images) <= MAX_IMAGES

    def add(self, data):
        self.images.append(bytes(data))
        self.words.append(beat_words(data))
        return len(self.images) - 1

    def codeword(self, images, indices):
        data = [model.Sector(index, data=self.images[image]) for image, index in zip(images, indices)]
        parity = model.encode_group(data)
        members = [(sector.index, self.add(sector.data)) for sector in parity]
        members += list(zip(indices, images))
        check = model.syndromes_of_group([model.Sector(index, data=self.images[image]) for index, image in members])
        assert not any(any(column) for column in check)
        return members

    def write(self, path):
        with open(path, 'w') as handle:
            handle.write(HEADER + '\n')
            for number, words in enumerate(self.words):
                handle.write('// image %d\n' % number)
                handle.write(''.join('%016x\n' % word for word in words))


def shifted(members, shift):
    """A codeword moved along the cyclic code, index s becoming s + shift mod 255."""
    return [((index + shift) % 255, image) for index, image in members]


# ======================================================================
# Groups
# ======================================================================

class Member:
    def __init__(self, library, index, image, failed=False):
        self.index = index
        self.image = image
        self.failed = failed
        self.hard = bytearray(library.images[image])
        self.flags = [0] * model.SECTOR_BYTES

    def sector(self, **faults):
        return model.Sector(self.index, self.failed, self.hard, self.flags, **faults)


class Group:
    def __init__(self, library, members, failed_indices, order=None, rng=None):
        failed_indices = list(failed_indices)
        self.library = library
        self.members = {index: Member(library, index, image, index in failed_indices) for index, image in members}
        self.failed = failed_indices
        if order is None:
            order = [index for index, _ in members]
            if rng is not None:
                rng.shuffle(order)
        self.order = order
        assert sorted(order) == sorted(self.members)

    def stored(self):
        return [index for index in self.order if index in self.failed][:model.SLOTS]

    def unstored(self):
        return [index for index in self.order if index in self.failed][model.SLOTS:]

    def corrupt(self, rng, beats=48, weights=(3, 4, 4, 4, 4, 1, 1), unflagged=0.08,
                column_zero=None, zero_error=0.12, unstored_rate=0.5):
        """Erasures and errors in a random set of beats, with the rest of every sector clean."""
        stored = self.stored()
        unstored = self.unstored()
        chosen = set(rng.sample(range(BEATS), beats))
        if column_zero is not None:
            chosen.add(0)
        limit = min(len(weights) - 1, len(stored))
        for beat in sorted(chosen):
            for lane in range(8):
                column = 8 * beat + lane
                count = rng.choices(range(limit + 1), weights[:limit + 1])[0]
                if column == 0 and column_zero is not None:
                    count = column_zero
                flagged = rng.sample(stored, count)
                for index in flagged:
                    member = self.members[index]
                    member.flags[column] = 1
                    if rng.random() >= zero_error:
                        member.hard[column] ^= rng.randrange(1, 256)
                for index in unstored:
                    if rng.random() < unstored_rate:
                        member = self.members[index]
                        member.flags[column] = 1
                        member.hard[column] ^= rng.randrange(1, 256)
                if column == 0:
                    continue
                if count <= 3 and rng.random() < unflagged:
                    others = [index for index in self.order if index not in flagged]
                    member = self.members[rng.choice(others)]
                    member.hard[column] ^= rng.randrange(1, 256)

    def sectors(self):
        return [self.members[index] for index in self.order]

    def wrong(self, index, column):
        member = self.members[index]
        return member.hard[column] != self.library.images[member.image][column]

    def erasures(self, column):
        return sum(self.members[index].flags[column] for index in self.stored())

    def unflagged_columns(self):
        """Columns where a member taken into the syndromes is wrong without a stored flag."""
        lost = set(self.unstored())
        return [column for column in range(model.SECTOR_BYTES)
                if any(self.wrong(index, column) and (index in lost or not self.members[index].flags[column])
                       for index in self.order)]

    def true_images(self):
        return {index: member.image for index, member in self.members.items()}


# ======================================================================
# One run
# ======================================================================

class Case:
    def __init__(self, name, library, seed, coverage):
        self.name = name
        self.library = library
        self.rng = random.Random(seed)
        self.model = model.Engine(2)
        self.coverage = coverage
        self.lines = []
        self.patches = []
        self.steps = 0
        self.sector_count = 0
        self.cycles = 2000
        self.pending = []
        self.images_by_index = {}
        self.stored_failed = {}
        self.ring_period_ps = 10000
        self.ring_phase_ps = self.rng.randrange(700, 9300, 10)

    # ------------------------------------------------------------------
    # Words
    # ------------------------------------------------------------------

    def emit(self, op, value, comment=''):
        assert 0 <= value < (1 << 56)
        self.lines.append(((op << 56) | value, comment))

    def emit_pair(self, op, value, second, comment=''):
        self.emit(op, value, comment)
        self.lines.append((second, ''))

    def step(self, text):
        self.steps += 1
        self.emit(OP_STEP, self.steps, 'step %d: %s' % (self.steps, text))

    def patch(self, entries):
        start = len(self.patches)
        self.patches.extend(entries)
        assert len(self.patches) <= MAX_PATCHES
        return (len(entries) << 32) | start

    # ------------------------------------------------------------------
    # Register ring
    # ------------------------------------------------------------------

    def write(self, address, data, node=NODE, outcome=WRITE_SERVED, served=False):
        self.emit(OP_RING_WRITE, (int(served) << 53) | (node << 48) | (address << 40) | (outcome << 36) | data,
                  'write 0x%02x = 0x%04x' % (address, data))
        self.cycles += 60

    def read(self, address, value=0, mask=0xFFFF, outcome=READ_VALUE, node=NODE, served=False):
        self.emit(OP_RING_READ, (int(served) << 53) | (node << 48) | (address << 40) | (outcome << 36)
                  | (mask << 16) | (value & mask), 'read 0x%02x expect 0x%04x mask 0x%04x' % (address, value & mask, mask))
        self.cycles += 60

    def poll(self, address, value, mask=0xFFFF):
        self.emit(OP_POLL, (address << 40) | (mask << 16) | (value & mask), 'poll 0x%02x for 0x%04x' % (address, value))
        self.cycles += 2000

    def set_count(self, count):
        if count != self.sector_count:
            self.write(SECTOR_COUNT, count)
            self.sector_count = count

    def command(self, code, outcome, spacing=0):
        expect = outcome if isinstance(outcome, int) else RESULT[outcome]
        self.emit(OP_COMMAND, (code << 40) | (expect << 36) | spacing,
                  'command %d expect %s' % (code, outcome))
        self.cycles += 200

    def command_result(self, outcome):
        expect = outcome if isinstance(outcome, int) else RESULT[outcome]
        self.emit(OP_COMMAND_RESULT, expect << 36, 'command result %s' % outcome)
        self.cycles += 200

    def irq_level(self, level):
        self.emit(OP_IRQ, level, 'irq %d' % level)

    # ------------------------------------------------------------------
    # Status
    # ------------------------------------------------------------------

    def check_status(self, slots=False, unsolved=False):
        status = self.model.status()
        self.read(STATUS, status['STATUS'])
        self.read(PASS_COUNT, status['PASS_COUNT'])
        if slots:
            for slot in range(model.SLOTS):
                self.read(SLOT0 + slot, status['SLOT%d' % slot])
        if unsolved:
            self.read(DECODE_UNSOLVED, status['DECODE_UNSOLVED'])

    def wait_pass(self, end):
        bits = IRQ_DONE if end == 'done' else IRQ_DONE_FAULT
        self.emit(OP_WAIT_PASS, bits, 'wait for pass end (%s)' % end)

    # ------------------------------------------------------------------
    # Streams
    # ------------------------------------------------------------------

    def input_mode(self, mode, probability=128, seed=1):
        self.emit(OP_INPUT_MODE, (seed << 16) | (probability << 8) | mode, 'input mode %d' % mode)

    def output_mode(self, mode, probability=128, seed=1):
        self.emit(OP_OUTPUT_MODE, (seed << 16) | (probability << 8) | mode, 'output mode %d' % mode)

    def send(self, member, fault=FAULT_NONE, fault_beat=0, changed=None, hold=None, junk=None, failed=None, feed=True):
        failed = member.failed if failed is None else failed
        changed = member.index ^ 1 if changed is None else changed
        junk = self.rng.randrange(64) if junk is None else junk
        image_words = self.library.words[member.image]
        sector = model.Sector(member.index, failed, member.hard, member.flags,
                              **fault_arguments(fault, fault_beat, changed))
        entries = []
        for beat, (tdata, tuser, _) in enumerate(sector.beats()):
            flags = tuser & 0xFF
            if tdata != image_words[beat] or flags:
                entries.append((beat, flags, tdata))
        value = ((member.index << 48) | (int(failed) << 47) | (member.image << 40) | (fault << 36)
                 | (fault_beat << 27) | (changed << 19) | (junk << 13))
        if hold is not None:
            value |= (1 << 12) | hold
        self.emit_pair(OP_SEND, value, self.patch(entries),
                       'send index %d failed %d image %d fault %d at %d' % (member.index, failed, member.image, fault, fault_beat))
        beats = sector.beats()
        assert beats == replay_send(self.library, member.index, failed, member.image, fault, fault_beat, changed, entries)
        if hold is not None:
            beats = beats[:hold]
        if feed:
            self.pending.extend(beats)
        self.cycles += 600
        return sector

    def filler(self, count, image=0, start=0):
        """Beats with TUSER[17] low, TLAST on the last, as the rest of a cut sector looks."""
        words = self.library.words[image]
        beats = []
        for number in range(count):
            beat = (start + number) % BEATS
            tuser = (beat * 37 + 11) & 0xFF | (((image * 29 + beat) & 0x1FF) << 8)
            beats.append((words[beat], tuser, number == count - 1))
        self.emit(OP_FILLER, (image << 40) | (start << 16) | count, 'filler of %d beats' % count)
        self.pending.extend(beats)
        self.cycles += count + 50

    def feed(self):
        """Offer the queued beats to the model's input pass."""
        offered = len(self.pending)
        taken = self.model.feed(self.pending)
        self.pending = []
        return offered, taken

    def beats(self, count, at_least=False):
        self.emit(OP_BEATS, (int(at_least) << 32) | count, 'accepted beats %s%d' % ('>= ' if at_least else '', count))

    def expect(self, output):
        for index, data, resolved in output.sectors:
            image = self.images_by_index.get(index, 0)
            words = self.library.words[image]
            got = model.output_beats(index, data, resolved)
            best = None
            for default in (0xFF, 0x00):
                entries = [(beat, tuser & 0xFF, tdata) for beat, (tdata, tuser, _) in enumerate(got)
                           if tdata != words[beat] or (tuser & 0xFF) != default]
                if best is None or len(entries) < len(best[1]):
                    best = (default, entries)
            default, entries = best
            assert got == replay_expect(self.library, index, image, default, entries)
            self.emit_pair(OP_EXPECT, (index << 48) | (image << 40) | (default << 32), self.patch(entries),
                           'expect index %d image %d' % (index, image))
            self.cycles += 600

    def delay(self, cycles):
        self.emit(OP_DELAY, cycles, 'delay %d' % cycles)
        self.cycles += cycles

    # ------------------------------------------------------------------
    # Passes
    # ------------------------------------------------------------------

    def use_group(self, group):
        self.images_by_index = group.true_images()

    def input_pass(self, code, members, count=None, early=False, filler=0, filler_image=0,
                   faults=None, hold=None, cover=True):
        """An input pass run to its end, with every member queued and the model fed."""
        faults = faults or {}
        count = len(members) if count is None else count
        self.set_count(count)
        if early:
            queued = self.queue(members, filler, filler_image, faults, hold)
        result = self.model.command(code, self.sector_count)
        self.command(code, result)
        if result != 'accepted':
            assert not early
            return result, None
        if not early:
            queued = self.queue(members, filler, filler_image, faults, hold)
        offered, taken = self.feed()
        if hold is not None:
            return result, (queued, taken)
        end = self.model.input_end if self.model.running is None else 'running'
        assert end != 'running', 'the pass would wait for more sectors'
        self.wait_pass(end)
        if taken < offered:
            self.emit(OP_FLUSH, 0, 'drop the beats the pass left')
        self.beats(taken, at_least=end == 'framing_error')
        self.check_status(slots=True)
        if cover and end == 'done':
            for member in members:
                if code == model.PASS_ENCODE and 4 <= member.index < 255:
                    self.coverage['good'].add(member.index)
                elif code == model.PASS_INGEST and not member.failed and member.index < 255:
                    self.coverage['good'].add(member.index)
        return result, end

    def queue(self, members, filler, filler_image, faults, hold):
        if filler:
            self.filler(filler, filler_image, BEATS - filler)
        queued = []
        for position, member in enumerate(members):
            fault = faults.get(position, (FAULT_NONE, 0, None))
            held = hold[1] if hold is not None and hold[0] == position else None
            after_hold = hold is not None and position > hold[0]
            queued.append(self.send(member, fault[0], fault[1], fault[2], hold=held, feed=not after_hold))
        return queued

    def ingest(self, group, **options):
        self.use_group(group)
        return self.input_pass(model.PASS_INGEST, group.sectors(), **options)

    def decode(self, column_zero=None, abort=False):
        self.step('decode')
        if abort:
            result = self.model.decode(abort_after_columns=1024)
        else:
            result = self.model.decode()
        self.command(model.PASS_DECODE, result.result)
        if result.result != 'accepted':
            return result
        if abort:
            self.command(model.PASS_ABORT, 'accepted')
        self.wait_pass(result.end)
        self.cycles += 4200
        erasures = 255 if column_zero is None else column_zero
        self.emit(OP_DECODE_CHECK, (int(abort) << 9) | (int(not abort) << 8) | erasures,
                  'decode counters, column 0 erasures %s' % column_zero)
        self.check_status(unsolved=not abort)
        return result

    def output(self, hold=None, release=None):
        """An Output, aborted with beat hold on the pins when hold is given.

        With release, the abort is accepted on a predicted edge, and
        m_axis_tready is sampled high from that many edges after it.
        """
        self.step('output')
        presented = None if hold is None else presented_beats(hold, release)
        result = self.model.output(abort_after_beats=presented)
        if result.result != 'accepted':
            self.command(model.PASS_OUTPUT, result.result)
            return result
        if hold is not None:
            self.emit(OP_OUTPUT_HOLD, hold, 'hold output after %d beats' % hold)
        self.expect(result)
        self.command(model.PASS_OUTPUT, result.result)
        if hold is not None:
            index = result.sectors[hold // BEATS][0]
            beat = hold % BEATS
            self.emit(OP_WAIT_OUTPUT, 1, 'wait for the output hold')
            self.emit(OP_OUTPUT_HELD, (beat << 16) | index, 'held beat %d of index %d' % (beat, index))
            if release is None:
                self.command(model.PASS_ABORT, 'accepted')
                self.emit(OP_OUTPUT_RELEASE, 0, 'release output')
            else:
                self.emit(OP_OUTPUT_ABORT, ((release + RELEASE_BIAS) << 16) | beat,
                          'abort, m_axis_tready high from %+d edges after its accepting edge' % release)
                self.cycles += 200
        self.emit(OP_WAIT_OUTPUT, 0, 'wait for expected output')
        if result.end == 'aborted':
            self.emit(OP_QUIET, 600, 'no beat after the aborted pass')
            self.cycles += 600
        self.wait_pass(result.end)
        self.check_status()
        if hold is not None:
            self.emit(OP_SECTORS_SENT, len(result.sectors), 'sectors sent %d' % len(result.sectors))
        for index, _, _ in result.sectors:
            if index in self.stored_failed.get('current', ()):
                self.coverage['failed'].add(index)
        return result

    def refuse(self, code, outcome, count=None):
        if count is not None:
            self.set_count(count)
        if code == model.PASS_DECODE:
            result = self.model.decode().result
        elif code == model.PASS_OUTPUT:
            result = self.model.output().result
        else:
            result = self.model.command(code, self.sector_count)
        assert result == outcome, (code, result, outcome)
        self.command(code, result)

    def busy(self, code, spacing=0):
        """A start while a pass runs, which the model has already finished."""
        if spacing:
            self.command(code, 'busy', spacing)
        else:
            self.command(code, 'busy')

    def mark_failed(self, group):
        self.stored_failed['current'] = set(group.stored())

    # ------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------

    def finish(self, folder):
        self.emit(OP_END, 0, 'end')
        os.makedirs(folder, exist_ok=True)
        watchdog = 3 * self.cycles * self.ring_period_ps // 10000 + 100000
        words = [((OP_HEADER << 56) | (self.ring_period_ps << 24) | self.ring_phase_ps, 'ring period and phase in ps'),
                 ((OP_WATCHDOG << 56) | watchdog, 'watchdog in core cycles')] + self.lines
        assert len(words) <= MAX_PROGRAM
        with open(os.path.join(folder, 'scenario.hex'), 'w') as handle:
            handle.write(HEADER + '\n')
            handle.write('// run %s\n' % self.name)
            for value, comment in words:
                handle.write('%016x%s\n' % (value, ' // ' + comment if comment else ''))
        with open(os.path.join(folder, 'patches.hex'), 'w') as handle:
            handle.write(HEADER + '\n')
            for beat, flags, data in self.patches:
                handle.write('%03x%02x%016x\n' % (beat, flags, data))
        return self.cycles


def presented_beats(hold, release=None):
    """Output beats on the pins before the abort's accepting edge.

    The held beat counts, and so does each beat that m_axis_tready moves
    onto the pins ahead of that edge. A beat 0 loaded on the accepting edge
    itself has not been presented, so its sector has not started.
    """
    return hold + 1 + max(0, -(release or 0))


def fault_arguments(fault, beat, changed):
    if fault == FAULT_TLAST_AT:
        return {'tlast_at': beat}
    if fault == FAULT_NO_TLAST:
        return {'no_tlast': True}
    if fault == FAULT_HEADER_CHANGE:
        return {'header_change_at': beat, 'changed_index': changed}
    if fault == FAULT_FIRST_MISSING:
        return {'first_beat_missing': True}
    if fault == FAULT_EXTRA_FIRST:
        return {'extra_first_at': beat}
    return {}


def replay_send(library, index, failed, image, fault, fault_beat, changed, entries):
    """The beats as the testbench rebuilds them from one SEND word and its patch."""
    patch = {beat: (flags, data) for beat, flags, data in entries}
    beats = []
    for beat in range(BEATS):
        flags, data = patch.get(beat, (0, library.words[image][beat]))
        header = changed if fault == FAULT_HEADER_CHANGE and beat >= fault_beat else index
        first = (beat == 0 and fault != FAULT_FIRST_MISSING) or (fault == FAULT_EXTRA_FIRST and beat == fault_beat)
        if fault == FAULT_TLAST_AT:
            last = beat == fault_beat
        elif fault == FAULT_NO_TLAST:
            last = False
        else:
            last = beat == BEATS - 1
        beats.append((data, flags | (header << 8) | (int(failed) << 16) | (int(first) << 17), last))
    return beats


def replay_expect(library, index, image, default, entries):
    patch = {beat: (flags, data) for beat, flags, data in entries}
    beats = []
    for beat in range(BEATS):
        flags, data = patch.get(beat, (default, library.words[image][beat]))
        beats.append((data, flags | (index << 8) | (int(beat == 0) << 17), beat == BEATS - 1))
    return beats


# ======================================================================
# Runs
# ======================================================================

def start_run(case):
    """Checks after the testbench's resets, with IRQ_ENABLE set for every event."""
    case.step('after reset')
    case.emit(OP_CAPABILITY, 0, 'read CAPABILITY')
    case.read(ID, model.REGISTER_ID)
    case.write(IRQ_ENABLE, 0x7)
    case.read(IRQ_ENABLE, 0x7)
    case.poll(STATUS, case.model.status()['STATUS'])
    case.read(PASS_COUNT, 0)


def best_shift(case, members, failed_count):
    """The shift that brings the most indices not yet seen as failed, then as good."""
    best = None
    for shift in range(255):
        indices = [(index + shift) % 255 for index, _ in members]
        new_failed = min(failed_count, sum(index not in case.coverage['failed'] for index in indices))
        new_good = sum(index not in case.coverage['good'] for index in indices)
        gain = (3 * new_failed + new_good, case.rng.random())
        if best is None or gain > best[0]:
            best = (gain, shift)
    return best[1]


def wide_group(case, shift=None, failed_count=6, members=None):
    """A group of one codeword with failed members chosen among indices not yet seen as failed."""
    members = case.library.wide if members is None else members
    if shift is None:
        shift = best_shift(case, members, failed_count)
    members = shifted(members, shift)
    indices = [index for index, _ in members]
    missing = [index for index in indices if index not in case.coverage['failed']]
    case.rng.shuffle(missing)
    others = [index for index in indices if index not in missing]
    case.rng.shuffle(others)
    failed = (missing + others)[:failed_count]
    return Group(case.library, members, failed, rng=case.rng)


def failed_group(case, members):
    """Every member failed, as when a burst has taken a whole small group."""
    group = Group(case.library, members, [index for index, _ in members], rng=case.rng)
    group.corrupt(case.rng, beats=40, weights=(2, 3, 3, 3, 3, 0, 0))
    return group


def shift_for(members, index, position):
    """The shift that puts member number position at index."""
    return (index - members[position][0]) % 255


def run_decode(case):
    lib = case.library
    start_run(case)

    # Column 0 with four erasures, then three, two, one and none through Update
    case.step('group with four erasures in column 0')
    group = wide_group(case)
    group.corrupt(case.rng, beats=64, column_zero=4)
    case.ingest(group)
    case.mark_failed(group)
    result = case.decode(column_zero=4)
    case.output()
    unflagged = group.unflagged_columns()
    assert unflagged and not any(result.solved[column] for column in unflagged)
    assert all(any(result.solved[column] and group.erasures(column) == count for column in range(8, 4096))
               for count in range(5))
    flagged = [index for index in group.stored() if group.members[index].flags[0]]
    for count in (3, 2, 1, 0):
        case.step('update to %d erasures in column 0' % count)
        member = group.members[flagged.pop()]
        member.flags[0] = 0
        member.hard[0] = lib.images[member.image][0]
        case.input_pass(model.PASS_UPDATE, [member])
        case.decode(column_zero=count)

    # The last columns are still in the lanes when this Output start arrives
    case.step('an Output start in the drain of a Decode is refused')
    result = case.model.decode()
    case.command(model.PASS_DECODE, result.result)
    case.busy(model.PASS_OUTPUT, spacing=SPACING_DRAIN)
    case.wait_pass(result.end)
    case.emit(OP_DECODE_CHECK, 0, 'decode counters, column 0 erasures 0')
    case.check_status(unsolved=True)
    case.output()

    # Two unstored failed sectors
    case.step('eight failed sectors, two of them unstored')
    group = wide_group(case, failed_count=8)
    group.corrupt(case.rng, beats=80, weights=(4, 4, 4, 2, 1, 1, 1), unstored_rate=0.35)
    case.ingest(group)
    case.mark_failed(group)
    result = case.decode()
    case.output()
    lost = group.unstored()
    hit = [column for column in range(model.SECTOR_BYTES)
           if group.erasures(column) <= 2 and any(group.wrong(index, column) for index in lost)]
    unflagged = set(group.unflagged_columns())
    clean = [column for column in range(model.SECTOR_BYTES)
             if 0 < group.erasures(column) <= 2 and column not in unflagged]
    assert hit and not any(result.solved[column] for column in hit)
    assert clean and all(result.solved[column] for column in clean)

    # Seven failed sectors with index 0, a refused 255 and a repeated index
    case.step('seven failed sectors, index 0, refused 255 and a repeated index')
    members = shifted(lib.mid, shift_for(lib.mid, 0, 6))
    group = Group(lib, members, [], rng=case.rng)
    failed = [0] + [index for index in group.order if index != 0][:6]
    group.failed = [index for index in group.order if index in failed]
    for index in failed:
        group.members[index].failed = True
    group.corrupt(case.rng, beats=64, weights=(2, 2, 2, 2, 6, 1, 1), unstored_rate=0.6)
    sectors = group.sectors()
    sectors.insert(2, Member(lib, 255, lib.bases[3], failed=True))
    sectors.append(Member(lib, group.stored()[1], lib.bases[7], failed=True))
    case.use_group(group)
    case.input_pass(model.PASS_INGEST, sectors)
    case.mark_failed(group)
    result = case.decode()
    case.output()
    stored = group.stored()
    lost = group.members[group.unstored()[0]]
    cases = [column for column in range(model.SECTOR_BYTES)
             if sum(group.members[index].flags[column] for index in stored) == 4
             and lost.hard[column] != lib.images[lost.image][column]]
    assert cases and not any(result.solved[column] for column in cases)


def run_update(case):
    lib = case.library
    start_run(case)

    # Decode 1 solves, an unflagged change makes Decode 2 leave the column unsolved
    case.step('two iterations with an unflagged change')
    group = wide_group(case, failed_count=7)
    group.corrupt(case.rng, beats=64, weights=(3, 5, 4, 3, 2, 0, 0), unstored_rate=0.0)
    case.ingest(group)
    case.mark_failed(group)
    case.decode()
    first = case.output()

    stored = group.stored()
    solved_columns = [column for column in range(8, model.SECTOR_BYTES)
                      if first.sectors[0][2][column] and group.members[stored[0]].flags[column]]
    changes = []
    for index in stored[:4]:
        member = group.members[index]
        truth = lib.images[member.image]
        for column in range(model.SECTOR_BYTES):
            if member.flags[column] and case.rng.random() < 0.5:
                member.flags[column] = 0
                member.hard[column] = truth[column]
        changes.append(member)
    target = group.members[stored[0]]
    for column in solved_columns[:6]:
        target.flags[column] = 0
        target.hard[column] = lib.images[target.image][column] ^ 0x5A
    case.input_mode(MODE_PATTERN)
    case.step('update four sectors, TVALID 1,0,1,1')
    case.input_pass(model.PASS_UPDATE, changes)
    case.input_mode(MODE_FULL)
    case.decode()
    second = case.output()
    for column in solved_columns[:6]:
        assert first.sectors[0][2][column] == 1 and second.sectors[0][2][column] == 0

    # Update of the overflow sector, of a good sector and of index 255
    case.step('update of sectors that hold no slot')
    unstored = group.members[group.unstored()[0]]
    good = group.members[[index for index in group.order if index not in group.failed][0]]
    stray = Member(lib, 255, lib.bases[2])
    unstored.hard[5] ^= 0x33
    good.hard[9] ^= 0x44
    case.input_mode(MODE_RANDOM, 150, 77)
    case.input_pass(model.PASS_UPDATE, [unstored, good, stray])
    case.input_mode(MODE_FULL)
    case.decode()
    case.output()

    # A new group: Output right after Ingest shows no solved bit of the old one
    case.step('new group after a solved group')
    group = wide_group(case, failed_count=6)
    group.corrupt(case.rng, beats=40)
    case.ingest(group)
    case.mark_failed(group)
    out = case.output()
    assert not any(any(resolved) for _, _, resolved in out.sectors)
    case.decode()
    case.output()

    # Second iteration brings the sectors fully
    case.step('update every failed sector with its true data')
    members = []
    for index in group.stored():
        member = group.members[index]
        member.hard = bytearray(lib.images[member.image])
        member.flags = [0] * model.SECTOR_BYTES
        members.append(member)
    case.input_mode(MODE_PATTERN)
    case.input_pass(model.PASS_UPDATE, members)
    case.input_mode(MODE_FULL)
    case.decode()
    case.output()


def run_encode(case):
    lib = case.library
    start_run(case)

    # Sixteen data sectors, parity returned by Decode and Output
    case.step('encode sixteen data sectors')
    data = [Member(lib, index, image) for index, image in lib.encode if index >= 4]
    case.rng.shuffle(data)
    for number, member in enumerate(data[:5]):
        member.failed = True
        for column in case.rng.sample(range(model.SECTOR_BYTES), 40):
            member.flags[column] = 1
    case.images_by_index = dict(lib.encode)
    case.input_pass(model.PASS_ENCODE, data)
    case.stored_failed['current'] = set()
    case.decode()
    case.output()

    # Data index 2 and index 255 are refused, parity unchanged
    case.step('encode with refused indices 2 and 255')
    data = [Member(lib, index, image) for index, image in lib.wide if index >= 4]
    case.rng.shuffle(data)
    data.insert(3, Member(lib, 2, lib.bases[9]))
    data.insert(8, Member(lib, 255, lib.bases[10]))
    case.images_by_index = dict(lib.wide)
    case.input_mode(MODE_RANDOM, 180, 5)
    case.input_pass(model.PASS_ENCODE, data)
    case.input_mode(MODE_FULL)
    case.decode()
    case.output()

    # Indices 0 to 15, back to back, with a wrap from 15 to 0
    case.step('ingest indices 0 to 15 with a wrap from 15 to 0')
    order = [9, 3, 12, 6, 15, 0, 10, 4, 1, 13, 7, 2, 14, 11, 5, 8]
    group = Group(lib, lib.low, [3, 15, 0, 4, 13, 2], order=order)
    group.corrupt(case.rng, beats=64)
    case.ingest(group)
    case.mark_failed(group)
    case.decode()
    case.output()

    # Encode of the same group followed by an Ingest that reuses the slots
    case.step('encode indices 4 to 15')
    data = [Member(lib, index, image) for index, image in lib.low if index >= 4]
    case.images_by_index = dict(lib.low)
    case.input_pass(model.PASS_ENCODE, data)
    case.decode()
    case.output()


def run_backpressure(case):
    lib = case.library
    start_run(case)

    case.step('ingest with random TVALID gaps, output with random TREADY gaps')
    group = wide_group(case, failed_count=6)
    group.corrupt(case.rng, beats=48)
    case.input_mode(MODE_RANDOM, 140, 11)
    case.output_mode(MODE_RANDOM, 120, 23)
    case.ingest(group)
    case.mark_failed(group)
    case.decode()
    case.output()

    case.step('update with TVALID 1,0,1,1, output with TREADY 1,0,1,1')
    members = []
    for index in group.stored()[:3]:
        member = group.members[index]
        for column in case.rng.sample(range(model.SECTOR_BYTES), 30):
            member.flags[column] = 0
            member.hard[column] = lib.images[member.image][column]
        members.append(member)
    case.input_mode(MODE_PATTERN)
    case.output_mode(MODE_PATTERN)
    case.input_pass(model.PASS_UPDATE, members)
    case.decode()
    case.output()

    case.step('sparse TVALID and TREADY')
    group = wide_group(case, failed_count=6)
    group.corrupt(case.rng, beats=48)
    case.input_mode(MODE_RANDOM, 40, 3)
    case.output_mode(MODE_RANDOM, 30, 4)
    case.ingest(group)
    case.mark_failed(group)
    case.decode()
    case.output()
    case.input_mode(MODE_FULL)
    case.output_mode(MODE_FULL)

    case.step('encode with random TVALID gaps')
    data = [Member(lib, index, image) for index, image in lib.wide if index >= 4]
    case.images_by_index = dict(lib.wide)
    case.input_mode(MODE_RANDOM, 200, 9)
    case.output_mode(MODE_RANDOM, 90, 10)
    case.input_pass(model.PASS_ENCODE, data, early=True)
    case.decode()
    case.output()
    case.input_mode(MODE_FULL)
    case.output_mode(MODE_FULL)


def run_refusals(case):
    lib = case.library
    start_run(case)

    case.step('order after reset, bad codes and counts')
    case.set_count(2)
    for code in (model.PASS_DECODE, model.PASS_OUTPUT, model.PASS_UPDATE):
        case.refuse(code, 'order')
    for code in (0, 6):
        case.refuse(code, 'bad')
    case.set_count(0)
    case.refuse(model.PASS_INGEST, 'bad')
    case.refuse(model.PASS_ENCODE, 'bad')
    case.read(COMMAND, model.PASS_ENCODE)
    case.read(SECTOR_COUNT, 0)
    case.read(STATUS, case.model.status()['STATUS'])
    case.read(PASS_COUNT, 0)

    case.step('writes to read-only registers')
    case.write(ID, 0x1234)
    case.read(ID, model.REGISTER_ID)
    case.write(STATUS, 0xFFFF)
    case.read(STATUS, case.model.status()['STATUS'])

    case.step('starts while Ingest runs')
    group = failed_group(case, shifted(lib.small, 17))
    case.use_group(group)
    case.set_count(len(group.order))
    result = case.model.command(model.PASS_INGEST, case.sector_count)
    case.command(model.PASS_INGEST, result)
    for code in (model.PASS_INGEST, model.PASS_DECODE, model.PASS_OUTPUT, model.PASS_UPDATE, model.PASS_ENCODE):
        assert case.model.command(code, case.sector_count) == 'busy'
        case.command(code, 'busy')
    case.read(STATUS, 0x0003, 0x000F)
    for member in group.sectors():
        case.send(member)
    offered, taken = case.feed()
    case.wait_pass(case.model.input_end)
    case.beats(taken)
    case.check_status(slots=True)
    case.mark_failed(group)

    case.step('starts while Decode runs and in its drain')
    result = case.model.decode()
    case.command(model.PASS_DECODE, result.result)
    case.busy(model.PASS_DECODE)
    case.busy(model.PASS_OUTPUT)
    case.read(STATUS, 0x0005, 0x000F)
    case.busy(model.PASS_OUTPUT, spacing=SPACING_DRAIN)
    case.wait_pass(result.end)
    case.emit(OP_DECODE_CHECK, 255, 'decode counters')
    case.check_status(unsolved=True)

    case.step('starts while Output runs')
    result = case.model.output()
    case.expect(result)
    case.command(model.PASS_OUTPUT, result.result)
    case.busy(model.PASS_DECODE)
    case.busy(model.PASS_UPDATE)
    case.read(STATUS, 0x0007, 0x000F)
    case.emit(OP_WAIT_OUTPUT, 0, 'wait for expected output')
    case.wait_pass(result.end)
    case.check_status()

    case.step('decode and output after the refusals')
    case.decode()
    case.output()

    case.step('a COMMAND written while one is pending is dropped')
    result = case.model.decode()
    case.emit(OP_COMMAND_PAIR, (model.PASS_DECODE << 40) | (RESULT['accepted'] << 36) | model.PASS_OUTPUT,
              'decode, then output while the decode command is pending')
    case.wait_pass(result.end)
    case.emit(OP_DECODE_CHECK, (1 << 8) | 255, 'decode counters')
    case.check_status(unsolved=True)
    case.read(COMMAND, model.PASS_OUTPUT)

    # The model has no drain, so the Decode finishes there and the abort adds its bits
    case.step('an abort in the drain of a Decode ends it aborted')
    result = case.model.decode()
    case.command(model.PASS_DECODE, result.result)
    case.command(model.PASS_ABORT, 'accepted', SPACING_DRAIN)
    case.wait_pass('aborted')
    case.emit(OP_DECODE_CHECK, 255, 'decode counters')
    status = case.model.status()
    case.read(STATUS, status['STATUS'] | 0x4010)
    case.read(PASS_COUNT, status['PASS_COUNT'])
    case.read(DECODE_UNSOLVED, status['DECODE_UNSOLVED'])
    case.command(model.PASS_OUTPUT, 'order')

    case.step('Update with a zero count and an Update while Encode runs')
    case.set_count(0)
    case.refuse(model.PASS_UPDATE, 'bad')
    data = [Member(lib, index, image) for index, image in lib.small if index >= 4]
    case.images_by_index = dict(lib.small)
    case.set_count(len(data))
    result = case.model.command(model.PASS_ENCODE, case.sector_count)
    case.command(model.PASS_ENCODE, result)
    assert case.model.command(model.PASS_UPDATE, case.sector_count) == 'busy'
    case.command(model.PASS_UPDATE, 'busy')
    for member in data:
        case.send(member)
    offered, taken = case.feed()
    case.wait_pass(case.model.input_end)
    case.beats(taken)
    case.check_status(slots=True)
    case.decode()
    case.output()
    case.read(COMMAND, model.PASS_OUTPUT)


def run_framing(case):
    lib = case.library
    start_run(case)
    faults = [
        ('TLAST at beat 299', (FAULT_TLAST_AT, 299, None)),
        ('missing TLAST', (FAULT_NO_TLAST, 0, None)),
        ('header change at beat 256', (FAULT_HEADER_CHANGE, 256, None)),
        ('TUSER[17] on beat 100', (FAULT_EXTRA_FIRST, 100, None)),
        ('TUSER[17] missing on beat 0', (FAULT_FIRST_MISSING, 0, None)),
    ]
    filler = 0
    for number, (text, fault) in enumerate(faults):
        case.step('framing error: %s' % text)
        members = shifted(lib.wide, 40 * number + 3)
        group = Group(lib, members, [members[5][0], members[9][0]], rng=case.rng)
        group.corrupt(case.rng, beats=16)
        sectors = group.sectors()[:2]
        case.use_group(group)
        case.input_pass(model.PASS_INGEST, sectors, count=3, faults={1: fault}, filler=filler,
                        filler_image=lib.bases[number])
        case.refuse(model.PASS_DECODE, 'order')
        filler = [130, 1, 257, 211, 4][number]
        if number == 2:
            case.refuse(model.PASS_OUTPUT, 'order')
            case.refuse(model.PASS_UPDATE, 'order', count=1)

    case.step('realigned group after the framing errors')
    group = wide_group(case, failed_count=6)
    group.corrupt(case.rng, beats=48)
    case.ingest(group, filler=filler, filler_image=lib.bases[8])
    case.mark_failed(group)
    case.decode()
    case.output()

    case.step('framing error in Update leaves the engine restricted')
    member = group.members[group.stored()[2]]
    case.input_pass(model.PASS_UPDATE, [member], faults={0: (FAULT_TLAST_AT, 17, None)})
    case.refuse(model.PASS_DECODE, 'order')
    case.refuse(model.PASS_OUTPUT, 'order')

    case.step('framing error in Encode')
    data = [Member(lib, index, image) for index, image in lib.small if index >= 4]
    case.images_by_index = dict(lib.small)
    case.input_pass(model.PASS_ENCODE, data, filler=300, filler_image=lib.bases[1],
                    faults={1: (FAULT_HEADER_CHANGE, 1, 200)})
    case.refuse(model.PASS_DECODE, 'order')
    case.input_pass(model.PASS_ENCODE, data, filler=211, filler_image=lib.bases[2])
    case.decode()
    case.output()

    # The abort's accepting edge also calibrates the timed starts below
    case.step('abort of Ingest and a start right behind it')
    first, second = [Member(lib, index, image) for index, image in lib.small[4:6]]
    case.set_count(1)
    for gap in (8, 9):
        case.emit(OP_INPUT_GATE, 1, 'gate the input')
        case.command(model.PASS_INGEST, case.model.command(model.PASS_INGEST, 1))
        sector = case.send(first, feed=False)
        case.model.command(model.PASS_ABORT)
        assert case.model.command(model.PASS_INGEST, 1) == 'accepted'
        case.model.feed(sector.beats())
        case.emit(OP_ABORT_START, (model.PASS_INGEST << 40) | gap,
                  'abort, then Ingest %d ring cycles later' % gap)
        case.cycles += 800
        case.wait_pass('done')
        case.beats(BEATS)
        case.check_status(slots=True)

    # Beat 0 without TUSER[17] ends the pass, and the next start comes soon after
    case.step('framing error and a start 14 to 43 cycles after the offending beat')
    for offset in range(14, 44):
        case.emit(OP_INPUT_GATE, 1, 'gate the input')
        case.command(model.PASS_INGEST, case.model.command(model.PASS_INGEST, 1))
        broken = case.send(first, fault=FAULT_FIRST_MISSING, feed=False).beats()
        following = case.send(second, feed=False).beats()
        assert case.model.feed(broken) == 1 and case.model.input_end == 'framing_error'
        assert case.model.command(model.PASS_INGEST, 1) == 'accepted'
        case.model.feed(broken[1:] + following)
        case.emit(OP_TIMED_START, (model.PASS_INGEST << 40) | offset,
                  'Ingest accepted %d cycles after the offending beat' % offset)
        case.cycles += 800
        case.wait_pass('done')
        case.beats(2 * BEATS)
        case.check_status(slots=True)


def run_abort(case):
    lib = case.library
    start_run(case)

    case.step('abort while idle')
    case.command(model.PASS_ABORT, case.model.command(model.PASS_ABORT))
    case.delay(300)
    case.irq_level(0)
    case.check_status()

    case.step('abort mid-Ingest')
    group = wide_group(case, failed_count=6)
    group.corrupt(case.rng, beats=48)
    case.use_group(group)
    result, (queued, taken) = case.input_pass(model.PASS_INGEST, group.sectors(), hold=(3, 300))
    case.emit(OP_WAIT_INPUT, 1, 'wait for the input hold')
    case.command(model.PASS_ABORT, case.model.command(model.PASS_ABORT))
    case.wait_pass(case.model.input_end)
    case.emit(OP_FLUSH, 0, 'drop the rest of the group')
    case.beats(taken)
    case.check_status(slots=True)
    case.refuse(model.PASS_DECODE, 'order')
    case.refuse(model.PASS_OUTPUT, 'order')
    case.refuse(model.PASS_UPDATE, 'order')

    case.step('ingest realigns after the cut sector')
    case.ingest(group, filler=212, filler_image=group.members[group.order[3]].image)
    case.mark_failed(group)

    case.step('abort mid-Decode')
    case.decode(abort=True)
    case.refuse(model.PASS_DECODE, 'order')
    case.refuse(model.PASS_OUTPUT, 'order')

    case.step('ingest again, decode, abort mid-Output')
    case.ingest(group)
    case.decode()
    case.output(hold=700)
    case.step('output after an aborted Output')
    case.output()

    # TLAST of the first slot held while the abort's handshake crosses the ring
    case.step('abort mid-Output with the next beat 0 in the skid entry')
    case.output(hold=BEATS - 1)
    case.step('output after the dropped beat 0')
    case.output()

    case.step('abort mid-Update')
    members = [group.members[index] for index in group.stored()[:3]]
    case.input_mode(MODE_PATTERN)
    case.input_pass(model.PASS_UPDATE, members, hold=(1, 45))
    case.emit(OP_WAIT_INPUT, 1, 'wait for the input hold')
    case.command(model.PASS_ABORT, case.model.command(model.PASS_ABORT))
    case.wait_pass(case.model.input_end)
    case.emit(OP_FLUSH, 0, 'drop the rest of the update')
    case.beats(512 + 45)
    case.check_status(slots=True)
    case.refuse(model.PASS_DECODE, 'order')
    case.input_mode(MODE_FULL)

    case.step('abort mid-Encode')
    data = [Member(lib, index, image) for index, image in lib.wide if index >= 4]
    case.images_by_index = dict(lib.wide)
    case.input_pass(model.PASS_ENCODE, data, hold=(0, 1), filler=10, filler_image=lib.bases[4])
    case.emit(OP_WAIT_INPUT, 1, 'wait for the input hold')
    case.command(model.PASS_ABORT, case.model.command(model.PASS_ABORT))
    case.wait_pass(case.model.input_end)
    case.emit(OP_FLUSH, 0, 'drop the rest of the encode')
    case.beats(11)
    case.check_status(slots=True)
    case.refuse(model.PASS_OUTPUT, 'order')

    case.step('encode after the aborts')
    case.input_pass(model.PASS_ENCODE, data, filler=511, filler_image=lib.bases[5])
    case.decode()
    case.output()

    # Accepting edge predicted from the Ingest abort above
    case.step('abort of Output as beat 0 of the second sector is pushed')
    case.output(hold=BEATS - 2, release=-1)
    case.output(hold=BEATS - 2, release=-2)

    case.step('abort of Output as m_axis_tready rises with beat 0 in the skid entry')
    for release in (-1, 0, 1):
        case.output(hold=BEATS - 1, release=release)
    case.output(hold=2 * BEATS - 1, release=0)

    case.step('abort of Output with beat 0 of the second sector held on the pins')
    case.output(hold=BEATS)

    case.step('output after the aborts at the sector boundary')
    case.output()

    # An aborted Output ends only after the TLAST of its started sector. Each
    # Ingest leaves one slot for the next Output.
    case.step('aborted Output and an Ingest start soon after its TLAST')
    member = Member(lib, lib.small[4][0], lib.small[4][1], failed=True)
    case.images_by_index = dict(lib.small)
    case.set_count(1)
    held = 300
    for offset in range(5, 25):
        result = case.model.output(abort_after_beats=presented_beats(held))
        case.emit(OP_OUTPUT_HOLD, held, 'hold output after %d beats' % held)
        case.expect(result)
        case.command(model.PASS_OUTPUT, result.result)
        case.emit(OP_WAIT_OUTPUT, 1, 'wait for the output hold')
        case.emit(OP_OUTPUT_HELD, (held << 16) | result.sectors[0][0], 'held beat %d' % held)
        case.command(model.PASS_ABORT, 'accepted')
        assert case.model.command(model.PASS_INGEST, 1) == 'accepted'
        case.emit(OP_TIMED_START, (model.PASS_INGEST << 40) | (1 << 32) | (held << 16) | offset,
                  'Ingest accepted %d cycles after the TLAST' % offset)
        case.emit(OP_WAIT_OUTPUT, 0, 'wait for expected output')
        case.emit(OP_SECTORS_SENT, 1, 'sectors sent 1')
        case.send(member)
        case.feed()
        case.wait_pass(case.model.input_end)
        case.beats(BEATS)
        case.check_status(slots=True)


def run_core_reset(case):
    lib = case.library
    case.step('registers while the core is held in reset')
    case.emit(OP_CAPABILITY, 0, 'read CAPABILITY')
    case.emit(OP_CORE_RESET, RESET_NOW, 'hold the core in reset')
    case.read(ID, model.REGISTER_ID)
    case.read(STATUS, outcome=READ_NOT_READY)
    case.read(PASS_COUNT, outcome=READ_NOT_READY)
    case.read(DECODE_CYCLES, outcome=READ_NOT_READY)
    case.write(IRQ_ENABLE, 0x7)
    case.read(IRQ_ENABLE, 0x7)
    case.set_count(6)
    case.command(model.PASS_INGEST, 'not ready')
    case.read(IRQ_STATUS, 0x0)

    # The first sector after release waits with TVALID high from before it
    case.step('first sector after core reset, TVALID high before release')
    group = failed_group(case, shifted(lib.small, 91))
    case.use_group(group)
    for member in group.sectors():
        case.send(member)
    case.emit(OP_CORE_RELEASE, 6, 'release the core')
    case.command(model.PASS_INGEST, RESULT_RETRY)
    case.model.command(model.PASS_INGEST, case.sector_count)
    offered, taken = case.feed()
    case.wait_pass(case.model.input_end)
    case.beats(taken)
    case.check_status(slots=True)
    case.mark_failed(group)
    case.decode()
    case.output()

    # Core reset 1 to 20 ns after a start
    for number, delay_ns in enumerate((1, 2, 3, 5, 8, 11, 14, 17, 20)):
        code = model.PASS_ENCODE if number % 2 else model.PASS_INGEST
        case.step('core reset %d ns after a start of pass %d' % (delay_ns, code))
        case.send(group.members[group.order[number % 6]], feed=False)
        case.emit(OP_CORE_RESET, (delay_ns * 1000 << 16) | RESET_AFTER_COMMAND, 'core reset %d ns after the next start' % delay_ns)
        case.command(code, RESULT_NO_WAIT)
        case.model.reset_core()
        case.emit(OP_CORE_RELEASE, 5 + number, 'release the core')
        case.read(STATUS, case.model.status()['STATUS'], outcome=READ_EITHER)
        case.command_result(RESULT_ACCEPTED_OR_NOT_READY)
        case.emit(OP_QUIET, 400, 'no pass replayed after release')
        case.poll(STATUS, case.model.status()['STATUS'])
        case.read(PASS_COUNT, 0)
        case.read(IRQ_STATUS, 0, 0x3)
        case.write(IRQ_STATUS, 0x7)
        case.emit(OP_FLUSH, 0, 'drop the waiting sector')
        case.beats(0, at_least=True)

    # Reset just before an edge with TVALID high
    case.step('rst_n falls just before an edge with TVALID high')
    group = wide_group(case, failed_count=6)
    group.corrupt(case.rng, beats=48)
    case.use_group(group)
    case.set_count(16)
    case.command(model.PASS_INGEST, case.model.command(model.PASS_INGEST, 16))
    for member in group.sectors()[:3]:
        case.send(member)
    case.delay(700)
    case.emit(OP_CORE_RESET, RESET_BEFORE_TRANSFER, 'core reset just before a transfer')
    case.model.reset_core()
    case.pending = []
    case.emit(OP_CORE_RELEASE, 4, 'release the core')
    case.emit(OP_QUIET, 200, 'ports idle after release')
    case.poll(STATUS, case.model.status()['STATUS'])
    case.read(PASS_COUNT, 0)
    case.read(IRQ_STATUS, 0, 0x3)
    case.write(IRQ_STATUS, 0x7)
    case.beats(0, at_least=True)

    case.step('ingest realigns after the core reset')
    case.ingest(group, filler=300, filler_image=group.members[group.order[1]].image)
    case.mark_failed(group)
    case.decode()

    case.step('core reset in the middle of Output')
    result = case.model.output()
    case.expect(result)
    case.command(model.PASS_OUTPUT, result.result)
    case.delay(1500)
    case.emit(OP_CORE_RESET, (370 << 16) | RESET_NOW, 'core reset during output')
    case.model.reset_core()
    case.emit(OP_CORE_RELEASE, 9, 'release the core')
    case.emit(OP_QUIET, 300, 'ports idle after release')
    case.poll(STATUS, case.model.status()['STATUS'])
    case.read(IRQ_STATUS, 0, 0x3)
    case.write(IRQ_STATUS, 0x7)
    case.refuse(model.PASS_OUTPUT, 'order')

    case.step('full group after the resets')
    case.ingest(group)
    case.decode()
    case.output()

    # rst_n falls 0.2 to 9.8 ns ahead of the ring edge that takes the header
    case.step('read of PASS_COUNT as rst_n falls')
    case.emit(OP_CORE_RESET, RESET_NOW, 'core reset')
    case.model.reset_core()
    case.emit(OP_CORE_RELEASE, 4, 'release the core')
    case.poll(STATUS, case.model.status()['STATUS'])
    member = group.members[group.order[0]]
    for lead_ps in (200, 2500, 5000, 7500, 9800):
        case.input_pass(model.PASS_INGEST, [member])
        assert case.model.status()['PASS_COUNT'] == 1
        case.emit(OP_RESET_READ, (PASS_COUNT << 40) | lead_ps,
                  'read PASS_COUNT, rst_n falling %d ps before the header edge' % lead_ps)
        case.model.reset_core()
        case.emit(OP_CORE_RELEASE, 4, 'release the core')
        case.poll(STATUS, case.model.status()['STATUS'])
        case.read(PASS_COUNT, 0)
        case.read(IRQ_STATUS, 0, 0x3)

    start_after_reset(case, group, (150, 2500, 5000, 7500, 9500))


def pulse_after_command(delay_ps, cycles):
    return (delay_ps << 16) | (cycles << 8) | RESET_PULSE_AFTER_COMMAND


def start_after_reset(case, group, delays_ps):
    """An Ingest pending when a four-cycle rst_n pulse falls in the ring cycle after its write.

    The pulse ends before the next ring edge, so a core released in the
    meantime must not see the command. The two sectors are put on the input
    after the write, with TVALID high, and stay there."""
    case.set_count(2)
    for delay_ps in delays_ps:
        case.step('four-cycle core reset %d ps after the ring edge of an Ingest write' % delay_ps)
        case.emit(OP_CORE_RESET, pulse_after_command(delay_ps, 4),
                  'core reset %d ps after the next start, released after four cycles' % delay_ps)
        case.command(model.PASS_INGEST, RESULT_NO_WAIT)
        case.model.reset_core()
        for position in range(2):
            case.send(group.members[group.order[position]], feed=False)
        case.command_result('not ready')
        case.emit(OP_QUIET, 600, 'no pass starts')
        case.beats(0)
        case.poll(STATUS, case.model.status()['STATUS'])
        case.read(PASS_COUNT, 0)
        case.read(IRQ_STATUS, 0, 0x3)
        case.write(IRQ_STATUS, 0x7)
        case.emit(OP_FLUSH, 0, 'drop the waiting sectors')


def run_reset_timing(case):
    """Short core resets with ring_clk at 25.6 MHz."""
    lib = case.library
    case.ring_period_ps = 39000
    case.ring_phase_ps = case.rng.randrange(700, 38300, 10)
    start_run(case)
    group = failed_group(case, shifted(lib.small, 37))
    case.use_group(group)
    start_after_reset(case, group, (150, 3000, 9000, 17000, 25000, 31000, 36000))

    # The status snapshot handshake runs on; each pulse lands at another
    # point of it and of the ring cycle
    member = group.members[group.order[0]]
    for number in range(48):
        delay_ps = 5000 + (number * 37300) % 235000 + case.rng.randrange(0, 3000, 10)
        cycles = 4 + number % 3
        case.step('%d-cycle core reset %d ps into a clock cycle after a pass end' % (cycles, delay_ps))
        case.input_pass(model.PASS_INGEST, [member])
        assert case.model.status()['PASS_COUNT'] == 1
        case.write(IRQ_STATUS, 0x7)
        case.read(IRQ_STATUS, 0)
        case.emit(OP_CORE_RESET, (delay_ps << 16) | (cycles << 8) | RESET_PULSE,
                  'core reset, released after %d cycles' % cycles)
        case.model.reset_core()
        case.delay(600)
        case.poll(STATUS, case.model.status()['STATUS'])
        case.read(PASS_COUNT, 0)
        case.read(IRQ_STATUS, 0, 0x3)


def run_ring_reset(case):
    lib = case.library
    start_run(case)

    case.step('other nodes and served headers pass through')
    case.read(ID, 0x5A5A, node=0x0B, outcome=READ_FORWARDED)
    case.write(COMMAND, 0x0001, node=0x1F, outcome=WRITE_FORWARDED)
    case.read(STATUS, 0x1234, node=NODE, served=True, outcome=READ_FORWARDED)
    case.write(COMMAND, 0x0002, node=NODE, served=True, outcome=WRITE_FORWARDED)
    case.read(COMMAND_STATUS, 0)

    group = failed_group(case, shifted(lib.small, 150))
    case.ingest(group)
    case.mark_failed(group)

    case.step('ring reset while Decode runs')
    result = case.model.decode()
    case.command(model.PASS_DECODE, result.result)
    case.emit(OP_RING_RESET, 0, 'ring reset')
    case.read(ID, outcome=READ_DROPPED)
    case.write(COMMAND, model.PASS_OUTPUT, outcome=WRITE_DROPPED)
    case.emit(OP_RING_RELEASE, (1 << 32) | 520, 'release the ring with words at edges 1 to 4')
    case.read(IRQ_ENABLE, 0)
    case.read(IRQ_STATUS, 0)
    case.read(COMMAND_STATUS, 0)
    case.read(SECTOR_COUNT, 0)
    case.sector_count = 0
    case.poll(STATUS, case.model.status()['STATUS'])
    case.check_status(unsolved=True)
    case.write(IRQ_ENABLE, 0x7)
    case.output()

    case.step('ring reset with a pass-done event pending')
    result = case.model.decode()
    case.command(model.PASS_DECODE, result.result)
    case.emit(OP_POLL, (IRQ_STATUS << 40) | (0x1 << 16) | 0x1, 'wait for the done event')
    case.irq_level(1)
    case.emit(OP_RING_RESET, 0, 'ring reset')
    case.emit(OP_RING_RELEASE, 12, 'release the ring')
    case.read(IRQ_STATUS, 0)
    case.irq_level(0)
    case.check_status(unsolved=True)
    case.write(IRQ_ENABLE, 0x7)

    case.step('ring reset with a command pending')
    case.command(model.PASS_ABORT, RESULT_NO_WAIT)
    case.model.command(model.PASS_ABORT)
    case.emit(OP_RING_RESET, 0, 'ring reset')
    case.emit(OP_RING_RELEASE, 8, 'release the ring')
    case.read(COMMAND_STATUS, 0)
    case.write(IRQ_ENABLE, 0x7)
    case.delay(200)
    case.check_status()
    case.output()

    # Packets cut between their two words
    case.step('ring reset with a Decode start in flight')
    case.emit(OP_RING_RESET, ring_in_flight(1, COMMAND, model.PASS_DECODE), 'ring reset between the words of a COMMAND write')
    case.emit(OP_RING_RELEASE, 8, 'release the ring')
    case.read(COMMAND_STATUS, 0)
    case.read(IRQ_ENABLE, 0)
    case.poll(STATUS, case.model.status()['STATUS'])
    case.check_status()
    case.read(IRQ_STATUS, 0)
    case.write(IRQ_ENABLE, 0x7)

    case.step('ring reset with a read in flight')
    case.emit(OP_RING_RESET, ring_in_flight(0, STATUS, 0), 'ring reset between the words of a read')
    case.emit(OP_RING_RELEASE, 8, 'release the ring')
    case.read(IRQ_ENABLE, 0)
    case.poll(STATUS, case.model.status()['STATUS'])
    case.write(IRQ_ENABLE, 0x7)

    case.step('IRQ_ENABLE masks the interrupt')
    case.write(IRQ_ENABLE, 0x0)
    result = case.model.decode()
    case.command(model.PASS_DECODE, result.result)
    case.delay(4400)
    case.read(IRQ_STATUS, 0x1)
    case.irq_level(0)
    case.write(IRQ_ENABLE, 0x1)
    case.irq_level(1)
    case.write(IRQ_STATUS, 0x1)
    case.irq_level(0)
    case.write(IRQ_ENABLE, 0x7)
    case.check_status(unsolved=True)

    case.step('ring reset while Ingest streams')
    group = wide_group(case, failed_count=6)
    group.corrupt(case.rng, beats=48)
    case.use_group(group)
    case.set_count(16)
    case.command(model.PASS_INGEST, case.model.command(model.PASS_INGEST, 16))
    for member in group.sectors():
        case.send(member)
    offered, taken = case.feed()
    case.delay(1200)
    case.emit(OP_RING_RESET, 0, 'ring reset')
    case.emit(OP_RING_RELEASE, 40, 'release the ring')
    case.sector_count = 0
    case.emit(OP_WAIT_INPUT, 0, 'wait for the group')
    case.poll(STATUS, case.model.status()['STATUS'])
    case.check_status(slots=True)
    case.write(IRQ_STATUS, 0x7)
    case.write(IRQ_ENABLE, 0x7)
    case.beats(taken)
    case.mark_failed(group)
    case.decode()
    case.output()


def ring_in_flight(write, address, data):
    header = (write << 15) | (NODE << 8) | address
    return (1 << 32) | (header << 16) | data


def run_workload(case):
    lib = case.library
    start_run(case)

    case.step('ingest sixteen sectors at full rate')
    group = wide_group(case, failed_count=6)
    group.corrupt(case.rng, beats=96)
    case.emit(OP_MEASURE, 0x3, 'measure the input')
    case.ingest(group, early=True)
    case.emit(OP_MEASURE, 0x0, 'stop measuring')
    case.mark_failed(group)
    case.decode(column_zero=sum(group.members[index].flags[0] for index in group.stored()))
    case.emit(OP_MEASURE, 0x5, 'measure the output')
    case.output()
    case.emit(OP_MEASURE, 0x0, 'stop measuring')

    case.step('update every failed sector at full rate')
    members = []
    for index in group.stored():
        member = group.members[index]
        truth = lib.images[member.image]
        for column in range(model.SECTOR_BYTES):
            if member.flags[column] and case.rng.random() < 0.6:
                member.flags[column] = 0
                member.hard[column] = truth[column]
        members.append(member)
    case.emit(OP_MEASURE, 0x3, 'measure the input')
    case.input_pass(model.PASS_UPDATE, members, early=True)
    case.emit(OP_MEASURE, 0x0, 'stop measuring')
    case.decode(column_zero=sum(group.members[index].flags[0] for index in group.stored()))
    case.emit(OP_MEASURE, 0x5, 'measure the output')
    case.output()
    case.emit(OP_MEASURE, 0x0, 'stop measuring')


def run_indices(case, groups):
    """Windows of twelve consecutive indices until every index has been both good and failed."""
    lib = case.library
    start_run(case)
    for number in range(groups):
        missing_failed = [index for index in range(255) if index not in case.coverage['failed']]
        missing_good = [index for index in range(255) if index not in case.coverage['good']]
        if not missing_failed and not missing_good:
            break
        best = None
        for shift in range(255):
            indices = [(index + shift) % 255 for index, _ in lib.window]
            wanted = sorted((index for index in indices if index in missing_failed),
                            key=lambda index: index in missing_good)[:6]
            spare = [index for index in indices if index not in wanted and index not in missing_good]
            failed = wanted + spare[:(6 if missing_failed else 1) - len(wanted)]
            good = sum(index in missing_good for index in indices if index not in failed)
            score = (3 * len(wanted) + good, -shift)
            if best is None or score > best[0]:
                best = (score, shift, failed)
        _, first, failed = best
        members = shifted(lib.window, first)
        group = Group(lib, members, failed, rng=case.rng)
        case.step('index sweep from %d' % first)
        group.corrupt(case.rng, beats=24, weights=(2, 3, 3, 3, 3, 1, 0))
        case.input_mode(MODE_PATTERN if number % 4 == 3 else MODE_FULL)
        case.output_mode(MODE_RANDOM if number % 4 == 1 else MODE_FULL, 150, number + 7)
        case.ingest(group)
        case.mark_failed(group)
        case.decode()
        case.output()


# ======================================================================
# Decoder lane vectors
# ======================================================================

def lane_vectors(seed, blocks=30, columns=20):
    """Columns in blocks that share the slot locators and u, which are pass constants."""
    rng = random.Random(seed)
    lines = []
    counts = [0] * 7
    for block in range(blocks):
        indices = rng.sample(range(255), 6)
        if block == 0:
            allocated, unstored = 6, 0
        else:
            allocated = rng.choice([6, 6, 6, 5, 4, 3, 2, 1, 0])
            unstored = 0 if rng.random() < 0.6 else rng.randrange(0, 6)
            if block % 7 == 3:
                indices[1] = indices[0]
            if block % 7 == 5:
                indices[0], indices[2] = 0, 255
        slots = [indices[slot] if slot < allocated else None for slot in range(6)]
        locators = [[0] * 6 for _ in range(4)]
        for slot, index in enumerate(slots):
            if index is None:
                continue
            locators[0][slot] = model.gf_pow(index)
            for power in (1, 2, 3):
                locators[power][slot] = model.gf_pow(-power * index)
        for number in range(columns):
            column = rng.randrange(model.SECTOR_BYTES)
            if block == 0:
                erasures, shape = min(number, 4), 1.0
            else:
                erasures = min(allocated, rng.choice([0, 1, 2, 3, 4, 4, 3, 2, 1, 5, 6]))
                shape = rng.random()
            flagged = rng.sample(range(allocated), erasures)
            flags = sum(1 << slot for slot in flagged)
            symbols = [rng.randrange(256) for _ in range(6)]
            syndromes = [0, 0, 0, 0]
            for slot in flagged:
                error = rng.randrange(256)
                for j in range(4):
                    syndromes[j] ^= model.gf_mul(error, model.gf_pow(slots[slot] * j))
            if shape < 0.12:
                stray = rng.randrange(255)
                error = rng.randrange(1, 256)
                for j in range(4):
                    syndromes[j] ^= model.gf_mul(error, model.gf_pow(stray * j))
            elif shape < 0.18:
                syndromes = [rng.randrange(256) for _ in range(4)]
            solved, corrections = model.column_rule(syndromes, flags, slots, unstored)
            counts[erasures] += 1
            out_symbols = [symbol ^ change for symbol, change in zip(symbols, corrections)] if solved else symbols
            out_syndromes = [0, 0, 0, 0] if solved else syndromes
            if block == 0:
                gap = 30
            else:
                gap = 0 if block % 2 else rng.choice([0, 0, 1, 2, 5])
            value = column
            value |= pack(syndromes) << 12
            value |= flags << 44
            value |= pack(symbols) << 50
            value |= unstored << 98
            for power in range(4):
                value |= pack(locators[power]) << (101 + 48 * power)
            value |= pack(out_symbols) << 293
            value |= pack(out_syndromes) << 341
            value |= int(solved) << 373
            value |= gap << 376
            lines.append(value)
    return lines, counts


def pack(values):
    word = 0
    for position, value in enumerate(values):
        word |= value << (8 * position)
    return word


# ======================================================================
# Main
# ======================================================================

RUNS = ['decode', 'update', 'encode', 'backpressure', 'refusals', 'framing', 'abort',
        'core_reset', 'ring_reset', 'workload', 'indices', 'reset_timing']


def main():
    parser = argparse.ArgumentParser(description='Write the testbench cases under tests/cases.')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--seed', type=int, default=2024)
    arguments = parser.parse_args()

    library = Library(arguments.seed)
    os.makedirs(os.path.join(arguments.out, 'common'), exist_ok=True)
    library.write(os.path.join(arguments.out, 'common', 'images.hex'))

    coverage = {'good': set(), 'failed': set()}
    builders = {
        'decode': run_decode, 'update': run_update, 'encode': run_encode,
        'backpressure': run_backpressure, 'refusals': run_refusals, 'framing': run_framing,
        'abort': run_abort, 'core_reset': run_core_reset, 'ring_reset': run_ring_reset,
        'workload': run_workload, 'reset_timing': run_reset_timing,
    }
    summary = []
    for number, name in enumerate(RUNS):
        case = Case(name, library, arguments.seed * 100 + number, coverage)
        if name == 'indices':
            run_indices(case, 60)
        else:
            builders[name](case)
        cycles = case.finish(os.path.join(arguments.out, name))
        summary.append((name, cycles, len(case.lines), len(case.patches)))

    for name, cycles, words, patches in summary:
        print('%-14s %8d cycles (estimate) %6d words %6d patch entries' % (name, cycles, words, patches))
    missing_good = sorted(set(range(255)) - coverage['good'])
    missing_failed = sorted(set(range(255)) - coverage['failed'])
    if missing_good or missing_failed:
        sys.exit('indices left out: good %s failed %s' % (missing_good, missing_failed))

    vectors, counts = lane_vectors(arguments.seed + 7)
    os.makedirs(os.path.join(arguments.out, 'lane'), exist_ok=True)
    with open(os.path.join(arguments.out, 'lane', 'vectors.hex'), 'w') as handle:
        handle.write(HEADER + '\n')
        handle.write(''.join('%096x\n' % value for value in vectors))

    print('lane vectors %d, by erasure count %s' % (len(vectors), counts))


if __name__ == '__main__':
    main()
