#!/usr/bin/env python3
import random
import sys

import dpd_model as dpd

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def word(valid, symbols):
    return (valid, list(symbols) + [0] * (dpd.SYMBOLS_PER_WORD - len(symbols)))


def tables_with(segments, corr_entries, level=dpd.LEVEL_RESET):
    tables = dpd.LaneTables(segments)
    tables.level = list(level)
    for (seg, index), value in corr_entries.items():
        tables.corr[seg][index] = value
    return tables


def blank_master():
    return [[0] * dpd.SEGMENT_SLOTS for _ in range(dpd.TABLE_ENTRIES)]


def records_and_samples(pairs):
    """(record valid, window, sample valid, error) per k, padded with invalid records."""
    records = [dpd.encode_record(0, 0)] * dpd.RECORDS
    samples = [dpd.encode_sample(0, 0)] * dpd.RECORDS
    for k, (record_valid, window, sample_valid, error) in enumerate(pairs):
        records[k] = dpd.encode_record(record_valid, window)
        samples[k] = dpd.encode_sample(sample_valid, error)
    return records, samples


# SLOT SUM AND SATURATION

# Symbols 3,3,3,3,3,3,3 index 63 in every seg; 0,0,0,... index 0.
high = tables_with(3, {(0, 63): 7, (1, 63): 7, (2, 63): 7}, level=(0x06, 0x52, 0xAE, 0xFA))
low = tables_with(3, {(0, 0): -8, (1, 0): -8, (2, 0): -8}, level=(0x06, 0x52, 0xAE, 0xFA))
history = [3] * 25
check("sum saturates at 255", dpd.slot_code(high, history, 12), 255)
history = [0] * 25
check("sum saturates at 0", dpd.slot_code(low, history, 12), 0)

# n = 12 with symbols 1 2 3 0 1 2 3 at n-4..n+2: seg0 = 0x1B, seg1 = 0x31, seg2 = 0x1B
middle = tables_with(3, {(0, 0x1B): 3, (1, 0x31): -2, (2, 0x1B): 1})
history = [0] * 8 + [1, 2, 3, 0, 1, 2, 3] + [0] * 10
check("seg indices", [dpd.window_index(history, 12, seg) for seg in range(3)], [0x1B, 0x31, 0x1B])
check("plain sum", dpd.slot_code(middle, history, 12), 0x60 + 3 - 2 + 1)
middle.segments = 2
check("SEGMENTS 2 drops seg 0", dpd.slot_code(middle, history, 12), 0x60 - 2 + 1)

# IDLE CODE AND INVALID NEIGHBOURS

tables = tables_with(3, {(0, 0): 5, (1, 0): 5, (2, 0): 5}, level=(0x11, 0x52, 0xAE, 0xFA))
codes = dpd.lane_codes(tables, [word(1, [0] * 25), word(0, [3] * 25), word(1, [0] * 25)])
check("idle code", codes[1], int("11" * 25, 16))
check("invalid neighbour reads as 0", codes[2] & 0xFF, 0x11 + 15)
check("valid word ahead of a gap", codes[0] >> 192, 0x11 + 15)

# WINDOW ACROSS A WORD BOUNDARY

# Word 0 ends ... a b c d at slots 21..24, word 1 starts x y z.
first = word(1, [0] * 21 + [1, 2, 3, 2])
second = word(1, [1, 0, 3])
history = dpd.symbol_history([first, second])
check("seg1 of slot 0 crosses back", dpd.window_index(history, 25, 1), (3 << 4) | (2 << 2) | 1)
check("seg0 of slot 1 crosses back", dpd.window_index(history, 26, 0), (2 << 4) | (3 << 2) | 2)
check("seg2 of slot 24 crosses forward", dpd.window_index(history, 24, 2), (2 << 4) | (1 << 2) | 0)
check("capture window of slot 0", dpd.capture_records([first, second], 0)[1],
      (1 << 15) | 0b01_10_11_10_01_00_11)
check("capture slot above 24 acts as 24", dpd.capture_records([first, second], 31), dpd.capture_records([first, second], 24))
check("record of an invalid word", dpd.capture_records([first, word(0, [3] * 25)], 0)[1],
      0b01_10_11_10_00_00_00)

# SCALED ERROR ROUNDING

check("step 1 ties", [dpd.scaled_error(e, 1) for e in (1, -1, 3, -3, 2, -2)], [1, 0, 2, -1, 1, -1])
check("step 11 ties", [dpd.scaled_error(e, 11) for e in (1024, -1024, 1023, -1025, 2047, -2048)],
      [1, 0, 0, -1, 1, -1])
check("step 4", [dpd.scaled_error(e, 4) for e in (8, -8, 7, -9, 100)], [1, 0, 0, -1, 6])

# ENTRY SATURATION

check("entry saturates high", dpd.saturate_entry(dpd.ENTRY_MAX - 10 + 1024), dpd.ENTRY_MAX)
check("entry saturates low", dpd.saturate_entry(dpd.ENTRY_MIN + 5 - 1024), dpd.ENTRY_MIN)
records, samples = records_and_samples([(1, 0, 1, 2047)] * 4)
master = blank_master()
master[0] = [dpd.ENTRY_MAX - 1500] * 3
result, _ = dpd.run_batch(master, records, samples, 1, 0, 3)
check("batch saturates and holds", result[0], [dpd.ENTRY_MAX] * 3)

# PUSH ROUNDING

entries = (32767, 32768, -32768, -32769, 3 * 65536 + 32767, 491520, dpd.ENTRY_MAX, dpd.ENTRY_MIN)
check("push rounding", [dpd.push_value(e) for e in entries], [0, 1, 0, -1, 3, 7, 7, -8])

# WORD ENCODINGS

check("load word", dpd.encode_load_word(2, 5, 0x0F), 0x0F85)
check("load word decode", dpd.decode_load_word(0xC3C1), (3, 1, 0xC3))
check("master word", dpd.encode_master_word([1, -1, dpd.ENTRY_MIN]), 1 | (0xFFFFF << 20) | (0x80000 << 40))
check("master word decode", dpd.decode_master_word(0x80000FFFFF00001), [1, -1, dpd.ENTRY_MIN])
check("sample decode", dpd.decode_sample(0x1800), (1, -2048))
check("capture SRAM word", dpd.capture_sram_words(list(range(512)))[3], (7 << 16) | 6)
check("obs SRAM word", dpd.obs_sram_words(list(range(512)))[1], 4 | (5 << 16) | (6 << 32) | (7 << 48))
lane = dpd.LaneTables(2)
lane.load(dpd.encode_load_word(0, 9, 0x07))
lane.load(dpd.encode_load_word(1, 9, 0x0C))
lane.load(dpd.encode_load_word(3, 2, 0x9D))
check("load to missing seg ignored", (lane.corr[0][9], lane.corr[1][9], lane.level[2]), (0, -4, 0x9D))
pushes = dpd.push_words([[0, 65536, -65536]] * 64, 2)
check("push order", pushes[:3], [dpd.encode_load_word(1, 0, 1), dpd.encode_load_word(2, 0, 15), dpd.encode_load_word(1, 1, 1)])

# BATCH PAIRING AND SKIPS

# Offset 2: record k meets sample k + 2. Record 1 is invalid, sample 4 is invalid.
records = [dpd.encode_record(1, 0x0000), dpd.encode_record(0, 0x0000), dpd.encode_record(1, 0x0000)]
records += [dpd.encode_record(1, 0x0000)] * (dpd.RECORDS - 3)
samples = [dpd.encode_sample(1, 1000)] * dpd.RECORDS
samples[2] = dpd.encode_sample(1, 400)
samples[4] = dpd.encode_sample(0, 400)
result, applied = dpd.run_batch(blank_master(), records, samples, 2, 2, 3)
check("records applied with offset 2", applied, 510 - 2)
check("pairing with offset", result[0][1], 100 + 250 * 508 - 250)
result, applied = dpd.run_batch(blank_master(), records, samples, 2, 511, 3)
check("offset 511 pairs record 0 only", (applied, result[0][0]), (1, 250))

# R5 ZERO-MEAN ERRORS

rng = random.Random(5)
for step in (1, 11):
    pairs = []
    odd_pairs = 0
    while len(pairs) < dpd.RECORDS:
        error = rng.randint(-2047, 2047)
        if step == 11 and abs(error) == 1024:
            continue
        odd_pairs += error & 1
        pairs += [(1, 0x2A2A, 1, error), (1, 0x2A2A, 1, -error)]
    records, samples = records_and_samples(pairs)
    result, _ = dpd.run_batch(blank_master(), records, samples, step, 0, 3)
    drift = result[dpd.record_index(0x2A2A, 1)][1]
    expected = odd_pairs if step == 1 else 0
    check(f"R5 drift at step {step}", drift, expected)

# R12 SAME INDEX IN CONSECUTIVE RECORDS

# A constant window hits one index in all three fields, so the fields of one word must not clobber
# each other, and six updates in a row must all count.
window = 0b10_10_10_10_10_10_10
records, samples = records_and_samples([(1, window, 1, 100 * (k + 1)) for k in range(6)])
result, _ = dpd.run_batch(blank_master(), records, samples, 3, 0, 3)
total = sum(dpd.scaled_error(100 * (k + 1), 3) for k in range(6))
check("R12 fields of one word", result[0b101010], [total] * 3)
result, _ = dpd.run_batch(blank_master(), records, samples, 3, 0, 2)
check("R12 at SEGMENTS 2", result[0b101010], [0, total, total])

# HALF THE RECORDS INVALID

pairs = []
for k in range(dpd.RECORDS // 2):
    pairs += [(1, 0x1B1B, 1, 2047), (0, 0x1B1B, 1, 2047)]
records, samples = records_and_samples(pairs)
result, applied = dpd.run_batch(blank_master(), records, samples, 1, 0, 3)
entry = result[dpd.record_index(0x1B1B, 2)][2]
check("half invalid entry", (applied, entry, dpd.push_value(entry)), (256, 4 << 16, 4))

# RESULT

if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("model checks passed")
