# ======================================================================
# oce_model.py         Tunny-OCE bit-exact reference model
# ======================================================================

from dataclasses import dataclass, field

SECTOR_BYTES = 4096
BEATS = 512
SLOTS = 6
PARITY = 4
UNSTORED_MAX = 5

PASS_INGEST = 1
PASS_DECODE = 2
PASS_OUTPUT = 3
PASS_UPDATE = 4
PASS_ENCODE = 5
PASS_ABORT = 7
INPUT_PASSES = (PASS_INGEST, PASS_UPDATE, PASS_ENCODE)

RESULT_CODES = {None: 0, 'accepted': 1, 'busy': 2, 'order': 3, 'bad': 4}

FLAG_SOLVED = 0x40
FLAG_MORE_THAN_FOUR = 0x80
FLAG_SLOTS = 0x3F

DECODE_LATENCY = 11
REGISTER_ID = 0x0CE1

# ======================================================================
# GF(2^8), x^8+x^4+x^3+x^2+1, alpha = 2
# ======================================================================

PRIMITIVE = 0x11D

EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    EXP[_power + 255] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def gf_pow(exponent):
    return EXP[exponent % 255]


# Row k holds k times every byte, for the symbol loops
MUL = [bytes(gf_mul(a, b) for b in range(256)) for a in range(256)]


def scale_factors(index):
    """alpha^0, alpha^s, alpha^2s, alpha^3s by repeated products, as the accumulator forms them."""
    first = gf_pow(index)
    second = gf_mul(first, first)
    third = gf_mul(second, first)
    return (1, first, second, third)


# ======================================================================
# Sectors and the input stream
# ======================================================================

class Sector:
    def __init__(self, index, failed=False, data=None, erasures=None,
                 tlast_at=511, no_tlast=False, header_change_at=None,
                 changed_index=None, first_beat_missing=False,
                 extra_first_at=None):
        if not 0 <= index <= 255:
            raise ValueError('a sector index is one byte')
        self.index = index
        self.failed = bool(failed)
        self.data = bytes(SECTOR_BYTES) if data is None else bytes(data)
        self.erasures = [0] * SECTOR_BYTES if erasures is None else [int(bool(bit)) for bit in erasures]
        if len(self.data) != SECTOR_BYTES or len(self.erasures) != SECTOR_BYTES:
            raise ValueError('a sector holds exactly 4096 symbols and 4096 flags')
        self.tlast_at = tlast_at
        self.no_tlast = no_tlast
        self.header_change_at = header_change_at
        self.changed_index = index ^ 1 if changed_index is None else changed_index
        self.first_beat_missing = first_beat_missing
        self.extra_first_at = extra_first_at

    def beats(self):
        beats = []
        for beat in range(BEATS):
            low = 8 * beat
            tdata = int.from_bytes(self.data[low:low + 8], 'little')
            flags = 0
            for lane in range(8):
                flags |= self.erasures[low + lane] << lane
            index = self.index
            if self.header_change_at is not None and beat >= self.header_change_at:
                index = self.changed_index
            first = beat == 0 and not self.first_beat_missing
            if beat == self.extra_first_at:
                first = True
            tuser = flags | (index << 8) | (int(self.failed) << 16) | (int(first) << 17)
            tlast = beat == self.tlast_at and not self.no_tlast
            beats.append((tdata, tuser, tlast))
        return beats


def stream_of(sectors):
    beats = []
    for sector in sectors:
        beats.extend(sector.beats())
    return beats


def output_beats(index, data, resolved):
    """Beats of one sector on the output stream."""
    beats = []
    for beat in range(BEATS):
        low = 8 * beat
        tdata = int.from_bytes(data[low:low + 8], 'little')
        flags = 0
        for lane in range(8):
            flags |= resolved[low + lane] << lane
        tuser = flags | (index << 8) | (int(beat == 0) << 17)
        beats.append((tdata, tuser, beat == BEATS - 1))
    return beats


# ======================================================================
# Code helpers
# ======================================================================

def syndromes_of_group(sectors):
    """S_0..S_3 of every column, summed from scratch over the sectors given."""
    syndromes = [[0, 0, 0, 0] for _ in range(SECTOR_BYTES)]
    for sector in sectors:
        rows = [MUL[factor] for factor in scale_factors(sector.index)]
        for column, symbol in enumerate(sector.data):
            if symbol:
                column_syndromes = syndromes[column]
                for j in range(4):
                    column_syndromes[j] ^= rows[j][symbol]
    return syndromes


def _flag_list(flags):
    if isinstance(flags, int):
        return [(flags >> slot) & 1 for slot in range(SLOTS)]
    return [int(bool(bit)) for bit in flags]


def column_rule(syndromes, flags, slot_indices, unstored):
    """Solve one column. Returns (solved, corrections), corrections being the
    value XORed into each slot's symbol (0 where nothing changes)."""
    flag_bits = _flag_list(flags)
    erased = [slot for slot in range(SLOTS)
              if flag_bits[slot] and slot_indices[slot] is not None]
    corrections = [0] * SLOTS
    count = len(erased)

    if count + unstored > 4:
        return False, corrections
    if count == 0:
        return not any(syndromes), corrections

    # erasure locator
    locators = [gf_pow(slot_indices[slot]) for slot in erased]
    locator_poly = [1]
    for locator in locators:
        product = locator_poly + [0]
        for degree, coefficient in enumerate(locator_poly):
            product[degree + 1] ^= gf_mul(coefficient, locator)
        locator_poly = product

    # evaluator and spare-syndrome check
    evaluator = [0, 0, 0, 0]
    for k in range(4):
        for m in range(min(k, count) + 1):
            evaluator[k] ^= gf_mul(locator_poly[m], syndromes[k - m])
    if any(evaluator[count:]):
        return False, corrections

    # Forney
    for slot, locator in zip(erased, locators):
        inverse = gf_inv(locator)
        numerator = 0
        power = 1
        for coefficient in evaluator:
            numerator ^= gf_mul(coefficient, power)
            power = gf_mul(power, inverse)
        numerator = gf_mul(numerator, locator)
        derivative = 0
        power = 1
        for degree in range(1, count + 1, 2):
            derivative ^= gf_mul(locator_poly[degree], power)
            power = gf_mul(power, gf_mul(inverse, inverse))
        if derivative == 0:
            return False, [0] * SLOTS
        corrections[slot] = gf_div(numerator, derivative)
    return True, corrections


def encode_group(data_sectors):
    """The four parity sectors (indices 0 to 3) of a group of data sectors."""
    syndromes = syndromes_of_group(data_sectors)
    parity = [bytearray(SECTOR_BYTES) for _ in range(PARITY)]
    slot_indices = [0, 1, 2, 3, None, None]
    for column in range(SECTOR_BYTES):
        solved, corrections = column_rule(syndromes[column], 0x0F, slot_indices, 0)
        assert solved
        for slot in range(PARITY):
            parity[slot][column] = corrections[slot]
    return [Sector(slot, data=parity[slot]) for slot in range(PARITY)]


# ======================================================================
# Pass results
# ======================================================================

@dataclass
class InputResult:
    result: str
    end: str = None
    beats_taken: int = 0
    sectors_taken: int = 0


@dataclass
class DecodeResult:
    result: str
    end: str = None
    solved: list = field(default_factory=list)
    unsolved: int = 0
    columns_issued: int = 0


@dataclass
class OutputResult:
    result: str
    end: str = None
    sectors: list = field(default_factory=list)

    def __iter__(self):
        return iter(self.sectors)

    def __len__(self):
        return len(self.sectors)

    def __getitem__(self, position):
        return self.sectors[position]

    def beats(self):
        beats = []
        for index, data, resolved in self.sectors:
            beats.extend(output_beats(index, data, resolved))
        return beats


# ======================================================================
# Engine
# ======================================================================

class Engine:
    def __init__(self, lanes=2):
        if lanes not in (1, 2, 4):
            raise ValueError('LANES is 1, 2 or 4')
        self.lanes = lanes

        # SRAM contents
        self.syndromes = [[0, 0, 0, 0] for _ in range(SECTOR_BYTES)]
        self.flags = [0] * SECTOR_BYTES
        self.buffer = [bytearray(SECTOR_BYTES) for _ in range(SLOTS)]

        # control state
        self.slots = [None] * SLOTS
        self.unstored = 0
        self.restricted = True
        self.aligned = False
        self.pass_count = 0
        self.pass_code = 0
        self.status_bits = self._clear_bits()
        self.decode_unsolved = 0
        self.decode_cycles = 0
        self.decode_latency = 0
        self.last_result = None
        self.last_decode = None
        self.last_output = None

        # running input pass
        self.running = None
        self.input_end = None
        self.sector_count = 0
        self.sectors_taken = 0
        self.beats_taken = 0
        self.beat = 0
        self.header = 0
        self.role = None
        self.role_slot = None
        self.role_index = 0
        self.first_sector = False
        self.pending = []

    @staticmethod
    def _clear_bits():
        return {'framing_error': False, 'index_refused': False,
                'update_discarded': False, 'aborted': False}

    # ------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------

    def command(self, code, sector_count=0):
        return self._command(code, sector_count, None)

    def _command(self, code, sector_count, abort_after):
        code &= 7
        sector_count &= 0xFF
        if code == PASS_ABORT:
            self.last_result = 'accepted'
            if self.running is not None:
                self._end_input('aborted')
            return 'accepted'
        if code in (0, 6) or (code in INPUT_PASSES and sector_count == 0):
            self.last_result = 'bad'
        elif self.running is not None:
            self.last_result = 'busy'
        elif self.restricted and code in (PASS_DECODE, PASS_OUTPUT, PASS_UPDATE):
            self.last_result = 'order'
        else:
            self.last_result = 'accepted'
        if self.last_result != 'accepted':
            return self.last_result

        self.pass_code = code
        self.status_bits = self._clear_bits()
        if code in INPUT_PASSES:
            self._start_input(code, sector_count)
        elif code == PASS_DECODE:
            self.last_decode = self._run_decode(abort_after)
        else:
            self.last_output = self._run_output(abort_after)
        return 'accepted'

    def _end_pass(self):
        self.pass_count = (self.pass_count + 1) & 0xFFFF

    # ------------------------------------------------------------------
    # Input passes
    # ------------------------------------------------------------------

    def ingest(self, sectors, sector_count=None, abort_at_beat=None):
        return self._input_pass(PASS_INGEST, sectors, sector_count, abort_at_beat)

    def encode(self, sectors, sector_count=None, abort_at_beat=None):
        return self._input_pass(PASS_ENCODE, sectors, sector_count, abort_at_beat)

    def update(self, sectors, sector_count=None, abort_at_beat=None):
        return self._input_pass(PASS_UPDATE, sectors, sector_count, abort_at_beat)

    def _input_pass(self, code, sectors, sector_count, abort_at_beat):
        if sector_count is None:
            sector_count = len(sectors)
        result = self.command(code, sector_count)
        if result != 'accepted':
            return InputResult(result)
        beats = stream_of(sectors)
        if abort_at_beat is not None:
            beats = beats[:abort_at_beat]
        self.feed(beats)
        taken = self.beats_taken
        sectors_taken = self.sectors_taken
        if abort_at_beat is not None and self.running is not None:
            self.command(PASS_ABORT)
        end = self.input_end if self.running is None else 'waiting'
        return InputResult(result, end, taken, sectors_taken)

    def _start_input(self, code, sector_count):
        self.running = code
        self.sector_count = sector_count
        self.sectors_taken = 0
        self.beats_taken = 0
        self.first_sector = True
        self.pending = []
        self.input_end = None
        if code == PASS_INGEST:
            self.slots = [None] * SLOTS
            self.unstored = 0
        elif code == PASS_ENCODE:
            self.slots = [0, 1, 2, 3, None, None]
            self.unstored = 0

    def _end_input(self, end):
        self.running = None
        self.input_end = end
        self.pending = []
        if end == 'done':
            if self.pass_code in (PASS_INGEST, PASS_ENCODE):
                self.restricted = False
        else:
            self.aligned = False
            self.restricted = True
            if end == 'aborted':
                self.status_bits['aborted'] = True
            else:
                self.status_bits['framing_error'] = True
        self._end_pass()

    def feed(self, beats):
        """Offer beats to the running input pass. Returns how many it took."""
        taken = 0
        for tdata, tuser, tlast in beats:
            if self.running is None:
                break
            taken += 1
            self.beats_taken += 1
            self._take_beat(tdata, tuser, tlast)
        return taken

    def _take_beat(self, tdata, tuser, tlast):
        first = bool((tuser >> 17) & 1)
        tlast = bool(tlast)
        header = (tuser >> 8) & 0x1FF

        # alignment
        if not self.aligned:
            if not first:
                return
            self.aligned = True
            self.beat = 0

        # framing
        beat = self.beat
        if beat == 0:
            self.header = header
        framing_error = (first != (beat == 0)
                         or tlast != (beat == BEATS - 1)
                         or header != self.header)
        if framing_error:
            self._end_input('framing_error')
            return

        if beat == 0:
            self._open_sector(header)
        self._apply_beat(beat, tdata, tuser & 0xFF)

        if beat == BEATS - 1:
            self.beat = 0
            self.first_sector = False
            self.sectors_taken += 1
            if self.sectors_taken == self.sector_count:
                self._end_input('done')
        else:
            self.beat = beat + 1

    def _open_sector(self, header):
        index = header & 0xFF
        failed = bool(header >> 8)
        self.role_slot = None
        self.role_index = index
        code = self.running

        if index == 255 or (code == PASS_ENCODE and index < PARITY):
            self.role = 'refused'
        elif code == PASS_ENCODE:
            self.role = 'good'
        elif code == PASS_UPDATE:
            if index in self.slots:
                self.role = 'replaced'
                self.role_slot = self.slots.index(index)
            else:
                self.role = 'discarded'
        elif not failed:
            self.role = 'good'
        elif index in self.slots:
            self.role = 'refused'
        elif None in self.slots:
            self.role = 'stored'
            self.role_slot = self.slots.index(None)
            self.slots[self.role_slot] = index
        else:
            self.role = 'unstored'
            self.unstored = min(self.unstored + 1, UNSTORED_MAX)

        if self.role == 'refused':
            self.status_bits['index_refused'] = True
        elif self.role == 'discarded':
            self.status_bits['update_discarded'] = True

    def _apply_beat(self, beat, tdata, erasure_bits):
        role = self.role
        low = 8 * beat
        symbols = tdata.to_bytes(8, 'little')
        rows = [MUL[factor] for factor in scale_factors(self.role_index)]
        clear = self.first_sector and self.running != PASS_UPDATE

        # syndromes, one read-modify-write per beat
        for lane in range(8):
            column = low + lane
            if role in ('good', 'stored', 'unstored'):
                change = symbols[lane]
            elif role == 'replaced':
                change = symbols[lane] ^ self.buffer[self.role_slot][column]
            else:
                change = 0
            column_syndromes = self.syndromes[column]
            if clear:
                column_syndromes[:] = [0, 0, 0, 0]
            if change:
                for j in range(4):
                    column_syndromes[j] ^= rows[j][change]

        # flags and buffer, one read-modify-write per two beats
        self.pending.append((low, symbols, erasure_bits))
        if beat % 2 == 1:
            for pending_low, pending_symbols, pending_flags in self.pending:
                self._write_flags_and_buffer(pending_low, pending_symbols, pending_flags)
            self.pending = []

    def _write_flags_and_buffer(self, low, symbols, erasure_bits):
        code = self.running
        role = self.role
        slot = self.role_slot
        if code == PASS_UPDATE and role != 'replaced':
            return
        if code == PASS_ENCODE and not self.first_sector:
            return

        for lane in range(8):
            column = low + lane
            if code == PASS_ENCODE:
                self.flags[column] = 0x0F
                for parity_slot in range(PARITY):
                    self.buffer[parity_slot][column] = 0
                continue

            flags = self.flags[column]
            if code == PASS_INGEST and self.first_sector:
                flags = 0
            if role in ('stored', 'replaced'):
                erased = (erasure_bits >> lane) & 1
                flags = (flags & ~(1 << slot) & ~FLAG_SOLVED) | (erased << slot)
                self.buffer[slot][column] = symbols[lane]
            flags &= ~FLAG_MORE_THAN_FOUR
            if bin(flags & FLAG_SLOTS).count('1') > 4:
                flags |= FLAG_MORE_THAN_FOUR
            self.flags[column] = flags

    # ------------------------------------------------------------------
    # Decode
    # ------------------------------------------------------------------

    def decode(self, abort_after_columns=None):
        if abort_after_columns is not None and abort_after_columns % self.lanes:
            raise ValueError('columns issue in groups of LANES')
        result = self._command(PASS_DECODE, 0, abort_after_columns)
        if result != 'accepted':
            return DecodeResult(result)
        return self.last_decode

    def _run_decode(self, abort_after_columns):
        issued = SECTOR_BYTES
        aborted = abort_after_columns is not None and abort_after_columns < SECTOR_BYTES
        if aborted:
            issued = abort_after_columns
        syndrome_limit = 4 * (issued // 4)
        word_limit = 16 * (issued // 16)

        solved_list = [None] * SECTOR_BYTES
        unsolved = 0
        for column in range(issued):
            flags = self.flags[column]
            solved, corrections = column_rule(self.syndromes[column], flags & FLAG_SLOTS,
                                              self.slots, self.unstored)
            solved_list[column] = solved
            if not solved:
                unsolved += 1
            if solved and column < syndrome_limit:
                self.syndromes[column] = [0, 0, 0, 0]
            if column < word_limit:
                if solved:
                    for slot in range(SLOTS):
                        self.buffer[slot][column] ^= corrections[slot]
                    self.flags[column] = flags | FLAG_SOLVED
                else:
                    self.flags[column] = flags & ~FLAG_SOLVED

        self.decode_unsolved = unsolved
        self.decode_cycles = issued // self.lanes
        self.decode_latency = DECODE_LATENCY if issued else 0
        if aborted:
            self.status_bits['aborted'] = True
            self.restricted = True
        self._end_pass()
        return DecodeResult('accepted', 'aborted' if aborted else 'done',
                            solved_list, unsolved, issued)

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def output(self, abort_after_beats=None):
        result = self._command(PASS_OUTPUT, 0, abort_after_beats)
        if result != 'accepted':
            return OutputResult(result)
        return self.last_output

    def _run_output(self, abort_after_beats):
        allocated = [(slot, index) for slot, index in enumerate(self.slots) if index is not None]
        count = len(allocated)
        aborted = abort_after_beats is not None and abort_after_beats < count * BEATS
        if aborted:
            count = -(-abort_after_beats // BEATS)

        resolved = [(flags >> 6) & 1 for flags in self.flags]
        sectors = [(index, bytes(self.buffer[slot]), list(resolved))
                   for slot, index in allocated[:count]]

        if aborted:
            self.status_bits['aborted'] = True
        self._end_pass()
        return OutputResult('accepted', 'aborted' if aborted else 'done', sectors)

    # ------------------------------------------------------------------
    # Reset and status
    # ------------------------------------------------------------------

    def reset_core(self):
        self.running = None
        self.pending = []
        self.slots = [None] * SLOTS
        self.unstored = 0
        self.restricted = True
        self.aligned = False
        self.pass_count = 0
        self.pass_code = 0
        self.status_bits = self._clear_bits()
        self.decode_unsolved = 0
        self.decode_cycles = 0
        self.decode_latency = 0
        self.last_result = None

    def status(self):
        allocated = sum(index is not None for index in self.slots)
        bits = self.status_bits
        fields = {
            'busy': int(self.running is not None),
            'pass_code': self.pass_code,
            'restricted': int(self.restricted),
            'slots_allocated': allocated,
            'unstored': self.unstored,
            'framing_error': int(bits['framing_error']),
            'index_refused': int(bits['index_refused']),
            'update_discarded': int(bits['update_discarded']),
            'aborted': int(bits['aborted']),
            'overflow': int(self.unstored > 0),
        }
        status_word = (fields['busy']
                       | fields['pass_code'] << 1
                       | fields['restricted'] << 4
                       | allocated << 5
                       | self.unstored << 8
                       | fields['framing_error'] << 11
                       | fields['index_refused'] << 12
                       | fields['update_discarded'] << 13
                       | fields['aborted'] << 14
                       | fields['overflow'] << 15)
        registers = {
            'ID': REGISTER_ID,
            'CAPABILITY': self.lanes | SLOTS << 4,
            'STATUS': status_word,
            'PASS_COUNT': self.pass_count,
            'DECODE_CYCLES': self.decode_cycles,
            'DECODE_LATENCY': self.decode_latency,
            'DECODE_UNSOLVED': self.decode_unsolved,
            'command_result': RESULT_CODES[self.last_result],
        }
        for slot, index in enumerate(self.slots):
            registers['SLOT%d' % slot] = 0 if index is None else 0x100 | index
        registers.update(fields)
        return registers

    # ------------------------------------------------------------------
    # SRAM word images
    # ------------------------------------------------------------------

    def bank_word(self, bank, address):
        word = 0
        for position in range(4):
            column = 16 * address + 4 * bank + position
            for j in range(4):
                word |= self.syndromes[column][j] << (32 * position + 8 * j)
        return word

    def flag_word(self, address):
        word = 0
        for position in range(16):
            word |= self.flags[16 * address + position] << (8 * position)
        return word

    def buffer_word(self, macro, address):
        word = 0
        for half in range(2):
            slot = 2 * macro + half
            for position in range(16):
                word |= self.buffer[slot][16 * address + position] << (128 * half + 8 * position)
        return word
