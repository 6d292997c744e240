# ======================================================================
# test_model.py        Checks of the Tunny-OCE reference model
# ======================================================================

import itertools
import random

import pytest

import oce_model as model
from oce_model import Engine, Sector, gf_mul, gf_pow

# ======================================================================
# Independent arithmetic
# ======================================================================


def slow_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def slow_powers(count):
    powers = [1]
    for _ in range(count - 1):
        powers.append(slow_mul(powers[-1], 2))
    return powers


POWERS = slow_powers(4 * 255)


def solve_linear(rows, values):
    """Gaussian elimination over GF(2^8). None when the system is inconsistent."""
    rows = [list(row) + [value] for row, value in zip(rows, values)]
    unknowns = len(rows[0]) - 1
    pivot_row = 0
    for column in range(unknowns):
        pivot = next(r for r in range(pivot_row, len(rows)) if rows[r][column])
        rows[pivot_row], rows[pivot] = rows[pivot], rows[pivot_row]
        scale = model.gf_inv(rows[pivot_row][column])
        rows[pivot_row] = [slow_mul(item, scale) for item in rows[pivot_row]]
        for r in range(len(rows)):
            if r != pivot_row and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [item ^ slow_mul(factor, lead) for item, lead in zip(rows[r], rows[pivot_row])]
        pivot_row += 1
    if any(row[-1] for row in rows[unknowns:]):
        return None
    return [rows[r][-1] for r in range(unknowns)]


def column_syndromes(errors):
    """Syndromes of a column holding value e at locator s, for (s, e) pairs."""
    syndromes = [0, 0, 0, 0]
    for index, value in errors:
        for j in range(4):
            syndromes[j] ^= slow_mul(value, POWERS[index * j])
    return syndromes


def solved_values(syndromes, indices, candidates):
    """Every assignment of values to the erased indices that zeroes all four syndromes."""
    found = []
    for values in candidates:
        total = list(syndromes)
        for index, value in zip(indices, values):
            for j in range(4):
                total[j] ^= slow_mul(value, POWERS[index * j])
        if not any(total):
            found.append(list(values))
    return found


# ======================================================================
# Group helpers
# ======================================================================


def codeword_group(rng, data_indices):
    data = [Sector(index, data=rng.randbytes(4096)) for index in data_indices]
    return model.encode_group(data) + data


def damaged(sector, rng, erased_columns=(), error_columns=()):
    data = bytearray(sector.data)
    erasures = [0] * 4096
    for column in erased_columns:
        data[column] ^= rng.randrange(1, 256)
        erasures[column] = 1
    for column in error_columns:
        data[column] ^= rng.randrange(1, 256)
    return Sector(sector.index, failed=True, data=data, erasures=erasures)


def buffer_view(engine, group):
    """The group with the buffer contents in place of the stored sectors."""
    stored = {index: slot for slot, index in enumerate(engine.slots) if index is not None}
    view = []
    for sector in group:
        if sector.index in stored:
            view.append(Sector(sector.index, data=engine.buffer[stored[sector.index]]))
        elif not sector.failed:
            view.append(sector)
    return view


def ready_engine(lanes=2):
    engine = Engine(lanes)
    assert engine.ingest([Sector(4)]).end == 'done'
    return engine


# ======================================================================
# Field and scale factors
# ======================================================================


def test_field_tables():
    for a in range(256):
        for b in range(256):
            assert gf_mul(a, b) == slow_mul(a, b)
    assert model.gf_inv(0) == 0
    for a in range(1, 256):
        assert gf_mul(a, model.gf_inv(a)) == 1
    assert sorted(model.EXP[:255]) == list(range(1, 256))


def test_scale_factors_every_index():
    for index in range(255):
        factors = model.scale_factors(index)
        for j in range(4):
            assert factors[j] == POWERS[index * j] == gf_pow(index * j)
    assert model.scale_factors(86)[3] == POWERS[3] == 0x08
    assert gf_pow(258) == gf_pow(3)


def test_syndromes_match_definition():
    rng = random.Random(1)
    sectors = [Sector(index, data=rng.randbytes(4096)) for index in (0, 85, 86, 170, 254)]
    syndromes = model.syndromes_of_group(sectors)
    for column in rng.sample(range(4096), 64):
        expected = column_syndromes([(sector.index, sector.data[column]) for sector in sectors])
        assert syndromes[column] == expected


# ======================================================================
# Column rule against brute force
# ======================================================================


def random_indices(rng, count):
    return rng.sample(range(255), count)


def slots_for(indices):
    return list(indices) + [None] * (6 - len(indices))


@pytest.mark.parametrize('count', [1, 2])
def test_erasures_enumerated(count):
    rng = random.Random(10 + count)
    candidates = list(itertools.product(range(256), repeat=count))
    for trial in range(4):
        indices = random_indices(rng, count + 1)
        erased, other = indices[:count], indices[count]
        errors = [(index, rng.randrange(256)) for index in erased]
        if trial % 2:
            errors.append((other, rng.randrange(1, 256)))
        syndromes = column_syndromes(errors)
        solved, corrections = model.column_rule(syndromes, (1 << count) - 1, slots_for(erased), 0)
        found = solved_values(syndromes, erased, candidates)
        assert len(found) <= 1
        if found:
            assert solved and corrections[:count] == found[0]
        else:
            assert not solved and not any(corrections)


@pytest.mark.parametrize('count', [3, 4])
def test_erasures_solved_linear(count):
    rng = random.Random(20 + count)
    for trial in range(200):
        indices = random_indices(rng, count + 1)
        erased, other = indices[:count], indices[count]
        errors = [(index, rng.randrange(256)) for index in erased]
        if trial % 2:
            errors.append((other, rng.randrange(1, 256)))
        syndromes = column_syndromes(errors)
        rows = [[POWERS[index * j] for index in erased] for j in range(4)]
        solution = solve_linear(rows, syndromes)
        solved, corrections = model.column_rule(syndromes, (1 << count) - 1, slots_for(erased), 0)
        if solution is None:
            assert not solved
        else:
            assert solved and corrections[:count] == solution
        if count == 4:
            assert solved


def test_every_index_as_erasure():
    rng = random.Random(30)
    for index in range(255):
        group = [(index + 64 * k) % 255 for k in range(4)]
        for count in (1, 4):
            erased = group[:count]
            errors = [(locator, rng.randrange(256)) for locator in erased]
            solved, corrections = model.column_rule(column_syndromes(errors), (1 << count) - 1,
                                                    slots_for(erased), 0)
            assert solved
            assert corrections[:count] == [value for _, value in errors]


def test_no_erasures_needs_zero_syndromes():
    assert model.column_rule([0, 0, 0, 0], 0, [None] * 6, 0) == (True, [0] * 6)
    assert not model.column_rule([0, 0, 0, 1], 0, [None] * 6, 0)[0]


def test_more_than_four_never_solved():
    rng = random.Random(40)
    for count in range(6):
        for unstored in range(6):
            if count + unstored <= 4:
                continue
            erased = random_indices(rng, count)
            syndromes = [0, 0, 0, 0] if rng.random() < 0.5 else column_syndromes(
                [(index, rng.randrange(256)) for index in erased])
            solved, corrections = model.column_rule(syndromes, (1 << count) - 1,
                                                    slots_for(erased), unstored)
            assert not solved and not any(corrections)


def test_repeated_locator_left_unsolved():
    # Indices 0 and 255 share locator 1, so Lambda' vanishes there
    syndromes = column_syndromes([(0, 5)])
    assert not model.column_rule(syndromes, 0b11, slots_for([0, 255]), 0)[0]


def misleading_column(rng):
    """Three flagged stored slots and two unstored errors, the second chosen to zero Omega_3."""
    stored, unstored = [7, 9, 11], [13, 14]
    flagged = [(index, rng.randrange(256)) for index in stored]
    first_error = rng.randrange(1, 256)
    locator_poly = [1]
    for index in stored:
        locator_poly = [a ^ slow_mul(b, POWERS[index]) for a, b in zip(locator_poly + [0], [0] + locator_poly)]
    for second_error in range(1, 256):
        syndromes = column_syndromes(flagged + [(unstored[0], first_error), (unstored[1], second_error)])
        omega_3 = 0
        for m in range(4):
            omega_3 ^= slow_mul(locator_poly[m], syndromes[3 - m])
        if omega_3 == 0:
            return stored, unstored, flagged, first_error, second_error, syndromes
    return None


def test_two_unstored_not_miscorrected():
    rng = random.Random(50)
    case = None
    while case is None:
        case = misleading_column(rng)
    stored, _, flagged, _, _, syndromes = case
    slots = stored + [20, 21, 22]

    # A rule that let f = 3 pass with overflow would take this column
    solved_one, corrections = model.column_rule(syndromes, 0b111, slots, 1)
    assert solved_one
    assert corrections[:3] != [value for _, value in flagged]

    assert model.column_rule(syndromes, 0b111, slots, 2) == (False, [0] * 6)


def test_two_unstored_not_miscorrected_in_engine():
    rng = random.Random(51)
    case = None
    while case is None:
        case = misleading_column(rng)
    stored, unstored, flagged, first_error, second_error, _ = case
    column = 1000
    group = codeword_group(rng, range(4, 16))
    failed_order = stored + [15, 6, 8] + unstored
    received = []
    for sector in group:
        if sector.index not in failed_order:
            received.append(sector)
            continue
        data = bytearray(sector.data)
        erasures = [0] * 4096
        if sector.index in stored:
            data[column] ^= dict(flagged)[sector.index]
            erasures[column] = 1
        elif sector.index == unstored[0]:
            data[column] ^= first_error
        elif sector.index == unstored[1]:
            data[column] ^= second_error
        received.append(Sector(sector.index, failed=True, data=data, erasures=erasures))
    received.sort(key=lambda sector: failed_order.index(sector.index) if sector.failed else -1)

    engine = Engine()
    engine.ingest(received)
    assert engine.unstored == 2
    before = (list(engine.syndromes[column]), [engine.buffer[slot][column] for slot in range(6)])
    result = engine.decode()
    assert result.solved[column] is False
    assert (engine.syndromes[column], [engine.buffer[slot][column] for slot in range(6)]) == before
    assert engine.flags[column] & model.FLAG_SOLVED == 0


# ======================================================================
# Encode
# ======================================================================


def test_encoded_group_has_zero_syndromes():
    rng = random.Random(60)
    group = codeword_group(rng, [4, 5, 17, 86, 170, 254])
    assert all(not any(syndromes) for syndromes in model.syndromes_of_group(group))


def test_encode_pass_returns_parity():
    rng = random.Random(61)
    data = [Sector(index, failed=index % 2, data=rng.randbytes(4096)) for index in (4, 9, 100, 254)]
    engine = Engine()
    assert engine.encode(data).end == 'done'
    assert engine.slots == [0, 1, 2, 3, None, None]
    assert engine.decode().unsolved == 0
    sent = engine.output()
    expected = model.encode_group(data)
    assert [index for index, _, _ in sent] == [0, 1, 2, 3]
    assert [bytes(data_) for _, data_, _ in sent] == [sector.data for sector in expected]
    assert all(all(resolved) for _, _, resolved in sent)


def test_encode_refuses_parity_index():
    engine = Engine()
    result = engine.encode([Sector(2, data=bytes([1]) * 4096), Sector(5)])
    assert result.end == 'done'
    assert engine.status()['index_refused'] == 1
    assert all(not any(syndromes) for syndromes in engine.syndromes)


# ======================================================================
# Read recovery and Update
# ======================================================================


def test_recovery_and_update_keep_invariant():
    rng = random.Random(70)
    group = codeword_group(rng, range(4, 14))
    erased = {6: range(0, 4096, 2), 9: range(0, 4096, 3), 0: range(0, 4096, 5)}
    received = [damaged(sector, rng, erased[sector.index]) if sector.index in erased else sector
                for sector in group]
    for sector in received:
        if sector.index == 9:
            sector.data = bytes(value ^ (column == 77) for column, value in enumerate(sector.data))

    engine = Engine()
    engine.ingest(received)
    assert engine.slots[:3] == [0, 6, 9]
    assert engine.syndromes == model.syndromes_of_group(buffer_view(engine, received))

    first = engine.decode()
    assert first.solved[77] is False
    assert first.unsolved == 1
    assert engine.syndromes == model.syndromes_of_group(buffer_view(engine, received))

    # Update brings sector 9 clean and sector 6 with one unflagged change in column 30
    originals = {sector.index: sector for sector in group}
    replacement_9 = Sector(9, failed=True, data=originals[9].data)
    changed = bytearray(originals[6].data)
    changed[30] ^= 0x5A
    replacement_6 = Sector(6, failed=True, data=changed)
    assert engine.update([replacement_9, replacement_6]).end == 'done'
    assert engine.syndromes == model.syndromes_of_group(buffer_view(engine, received))
    assert not any(flags & model.FLAG_SOLVED for flags in engine.flags)

    second = engine.decode()
    assert engine.syndromes == model.syndromes_of_group(buffer_view(engine, received))
    assert second.solved[30] is False and second.solved[77] is True
    sent = {index: (data, resolved) for index, data, resolved in engine.output()}
    for index in (0, 9):
        assert sent[index][0] == originals[index].data
    assert sent[6][1][30] == 0 and sent[6][1][31] == 1


def test_update_discards_unknown_index():
    rng = random.Random(71)
    group = codeword_group(rng, range(4, 8))
    engine = Engine()
    engine.ingest([damaged(group[4], rng, range(10))] + group[:4] + group[5:])
    engine.decode()
    snapshot = ([list(s) for s in engine.syndromes], list(engine.flags),
                [bytes(b) for b in engine.buffer])
    result = engine.update([Sector(5, failed=True, data=rng.randbytes(4096)), Sector(255)])
    assert result.end == 'done' and result.sectors_taken == 2
    status = engine.status()
    assert status['update_discarded'] == 1 and status['index_refused'] == 1
    assert ([list(s) for s in engine.syndromes], list(engine.flags),
            [bytes(b) for b in engine.buffer]) == snapshot


def test_overflow_counts_and_saturates():
    engine = Engine()
    engine.ingest([Sector(index, failed=True) for index in range(4, 11)])
    status = engine.status()
    assert status['slots_allocated'] == 6 and status['unstored'] == 1 and status['overflow'] == 1
    engine.ingest([Sector(index, failed=True) for index in range(4, 16)])
    assert engine.status()['unstored'] == 5


def test_refused_indices_enter_as_zero():
    rng = random.Random(72)
    engine = Engine()
    sectors = [Sector(7, failed=True, data=rng.randbytes(4096)),
               Sector(7, failed=True, data=rng.randbytes(4096)),
               Sector(255, data=rng.randbytes(4096)),
               Sector(255, failed=True, data=rng.randbytes(4096))]
    engine.ingest(sectors)
    assert engine.slots == [7, None, None, None, None, None]
    assert engine.status()['index_refused'] == 1
    assert engine.syndromes == model.syndromes_of_group(sectors[:1])


def test_new_group_clears_solved_bits():
    rng = random.Random(73)
    engine = Engine()
    group = codeword_group(rng, range(4, 8))
    engine.ingest(group)
    engine.decode()
    assert all(flags & model.FLAG_SOLVED for flags in engine.flags)
    engine.ingest([damaged(sector, rng, error_columns=[3]) for sector in group[:1]] + group[1:])
    assert not any(flags & model.FLAG_SOLVED for flags in engine.flags)
    assert all(not any(resolved) for _, _, resolved in engine.output())


# ======================================================================
# Commands and status
# ======================================================================


def test_command_results():
    engine = Engine()
    assert engine.status()['restricted'] == 1
    assert engine.command(0) == 'bad' and engine.command(6) == 'bad'
    assert engine.command(model.PASS_INGEST, 0) == 'bad'
    for code in (model.PASS_DECODE, model.PASS_OUTPUT, model.PASS_UPDATE):
        assert engine.command(code, 1) == 'order'
    assert engine.command(model.PASS_ABORT) == 'accepted'
    assert engine.pass_count == 0

    assert engine.command(model.PASS_INGEST, 2) == 'accepted'
    assert engine.feed(Sector(4).beats()) == 512
    assert engine.status()['busy'] == 1
    assert engine.command(model.PASS_DECODE) == 'busy'
    engine.feed(Sector(5).beats())
    assert engine.status()['busy'] == 0 and engine.status()['restricted'] == 0
    assert engine.command(model.PASS_DECODE) == 'accepted'
    status = engine.status()
    assert status['PASS_COUNT'] == 2 and status['pass_code'] == model.PASS_DECODE
    assert status['DECODE_CYCLES'] == 2048 and status['DECODE_UNSOLVED'] == 0


def test_sector_count_limits_the_pass():
    engine = Engine()
    result = engine.ingest([Sector(4), Sector(5), Sector(6)], sector_count=2)
    assert (result.end, result.beats_taken, result.sectors_taken) == ('done', 1024, 2)
    result = engine.ingest([Sector(4)], sector_count=2)
    assert result.end == 'waiting' and engine.status()['busy'] == 1
    assert engine.feed(Sector(5).beats() + Sector(6).beats()) == 512
    assert engine.input_end == 'done'


def test_status_word_layout():
    engine = Engine()
    engine.ingest([Sector(index, failed=True) for index in (4, 5, 6, 7, 8, 9, 10, 9)])
    status = engine.status()
    assert status['STATUS'] == (model.PASS_INGEST << 1 | 6 << 5 | 1 << 8 | 1 << 12 | 1 << 15)
    assert status['SLOT0'] == 0x104 and status['SLOT5'] == 0x109


# ======================================================================
# Framing, alignment, abort and reset
# ======================================================================


@pytest.mark.parametrize('fault, offending', [
    ({'tlast_at': 299}, 299),
    ({'no_tlast': True}, 511),
    ({'header_change_at': 256}, 256),
    ({'extra_first_at': 100}, 100),
    ({'first_beat_missing': True}, 0),
])
def test_framing_error_ends_pass(fault, offending):
    rng = random.Random(80)
    good = Sector(4, data=rng.randbytes(4096))
    bad = Sector(5, data=rng.randbytes(4096), **fault)
    engine = Engine()
    result = engine.ingest([good, bad, Sector(6)])
    assert result.end == 'framing_error'
    assert result.beats_taken == 512 + offending + 1
    status = engine.status()
    assert status['framing_error'] == 1 and status['restricted'] == 1 and not engine.aligned

    # beats before the offending one are applied, later columns are not
    applied = model.syndromes_of_group([good, bad])
    first_only = model.syndromes_of_group([good])
    for column in (0, 8 * offending - 1, 8 * offending, 4095):
        if column < 0:
            continue
        expected = applied if column < 8 * offending else first_only
        assert engine.syndromes[column] == expected[column]
    assert engine.command(model.PASS_DECODE) == 'order'


def test_alignment_after_reset_and_framing_error():
    rng = random.Random(81)
    group = codeword_group(rng, range(4, 8))
    engine = Engine()
    partial = group[0].beats()[200:]
    assert engine.command(model.PASS_INGEST, 8) == 'accepted'
    assert engine.feed(partial + model.stream_of(group)) == 312 + 4096
    assert engine.input_end == 'done'
    assert engine.decode().unsolved == 0

    # an abort leaves the rest of the sector to be dropped by the next pass
    result = engine.ingest(group, abort_at_beat=700)
    assert result.end == 'aborted' and result.beats_taken == 700
    assert engine.command(model.PASS_OUTPUT) == 'order'
    rest = model.stream_of(group)[700:]
    assert engine.command(model.PASS_INGEST, 8) == 'accepted'
    assert engine.feed(rest + model.stream_of(group)) == len(rest) + 1024
    assert engine.sectors_taken == 8
    assert engine.decode().unsolved == 0


def test_realigning_beat_is_beat_zero():
    engine = Engine()
    assert engine.command(model.PASS_INGEST, 1) == 'accepted'
    # TUSER[17] on beat 100 of an unaligned stream starts a sector there
    odd = Sector(9, first_beat_missing=True, extra_first_at=100, no_tlast=True).beats()
    result = engine.feed(odd)
    assert result == 512 and engine.running is not None and engine.beat == 412
    engine.command(model.PASS_ABORT)
    assert engine.status()['aborted'] == 1 and engine.slots == [None] * 6


def test_decode_abort_writes_complete_words_only():
    rng = random.Random(82)
    group = codeword_group(rng, range(4, 8))
    failed = [damaged(group[0], rng, range(4096))] + group[1:]
    for lanes, issued in ((1, 37), (2, 100), (4, 200)):
        engine = Engine(lanes)
        engine.ingest(failed)
        before = [list(s) for s in engine.syndromes]
        result = engine.decode(abort_after_columns=issued)
        assert result.end == 'aborted' and result.columns_issued == issued
        assert engine.status()['restricted'] == 1 and engine.status()['aborted'] == 1
        words = 4 * (issued // 4)
        addresses = 16 * (issued // 16)
        assert all(not any(engine.syndromes[c]) for c in range(words))
        assert engine.syndromes[words:] == before[words:]
        assert bytes(engine.buffer[0][:addresses]) == group[0].data[:addresses]
        assert bytes(engine.buffer[0][addresses:]) == failed[0].data[addresses:]
        assert all(engine.flags[c] & model.FLAG_SOLVED for c in range(addresses))
        assert not any(engine.flags[c] & model.FLAG_SOLVED for c in range(addresses, 4096))
    with pytest.raises(ValueError):
        Engine(4).decode(abort_after_columns=6)


def test_output_abort_finishes_sector():
    engine = Engine()
    engine.ingest([Sector(index, failed=True) for index in (4, 5, 6)])
    assert len(engine.output(abort_after_beats=600)) == 2
    assert engine.status()['aborted'] == 1 and engine.status()['restricted'] == 0
    assert len(engine.output(abort_after_beats=1024)) == 2
    assert len(engine.output(abort_after_beats=0)) == 0
    assert engine.output(abort_after_beats=1536).end == 'done'


def test_output_beats_layout():
    data = bytes(range(256)) * 16
    resolved = [column % 2 for column in range(4096)]
    beats = model.output_beats(9, data, resolved)
    assert beats[0] == (int.from_bytes(data[:8], 'little'), 0xAA | 9 << 8 | 1 << 17, False)
    assert beats[511][2] and not beats[511][1] & (1 << 17)


def test_core_reset_keeps_memories():
    rng = random.Random(83)
    engine = Engine()
    engine.ingest([Sector(5, failed=True, data=rng.randbytes(4096))])
    buffer = bytes(engine.buffer[0])
    engine.command(model.PASS_INGEST, 3)
    engine.feed(Sector(6).beats()[:100])
    engine.reset_core()
    status = engine.status()
    assert status['restricted'] == 1 and status['PASS_COUNT'] == 0 and status['busy'] == 0
    assert status['SLOT0'] == 0 and not engine.aligned
    assert bytes(engine.buffer[0]) == buffer
    assert engine.command(model.PASS_UPDATE, 1) == 'order'


def test_decode_same_for_every_lane_count():
    rng = random.Random(84)
    group = codeword_group(rng, range(4, 10))
    received = [damaged(group[2], rng, range(0, 4096, 7), [5, 6])] + group[:2] + group[3:]
    results = []
    for lanes in (1, 2, 4):
        engine = Engine(lanes)
        engine.ingest(received)
        results.append((engine.decode().solved, [bytes(b) for b in engine.buffer]))
    assert results[0] == results[1] == results[2]
