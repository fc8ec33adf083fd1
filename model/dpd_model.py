SYMBOLS_PER_WORD = 25
TABLE_ENTRIES = 64
SEGMENT_SLOTS = 3        # segment numbers 0..2 in addresses and master fields
LEVEL_SEGMENT = 3        # load address seg code of the level map
RECORDS = 512
ENTRY_BITS = 20
ENTRY_MIN = -(1 << (ENTRY_BITS - 1))
ENTRY_MAX = (1 << (ENTRY_BITS - 1)) - 1
STEP_MIN = 1
STEP_MAX = 11
LEVEL_RESET = (0x20, 0x60, 0xA0, 0xE0)


# FIELD HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def existing_segments(segments):
    """Segments present at a given SEGMENTS value (SEGMENTS = 2 drops seg 0)."""
    if segments not in (2, 3):
        raise ValueError(f"SEGMENTS must be 2 or 3, not {segments}")
    return range(SEGMENT_SLOTS - segments, SEGMENT_SLOTS)


# LANE TABLES

class LaneTables:
    def __init__(self, segments=3):
        self.segments = segments
        self.corr = [[0] * TABLE_ENTRIES for _ in range(SEGMENT_SLOTS)]
        self.level = list(LEVEL_RESET)

    def load(self, word):
        seg, index, data = decode_load_word(word)
        if seg == LEVEL_SEGMENT:
            self.level[index & 3] = data
        elif seg in existing_segments(self.segments):
            self.corr[seg][index] = to_signed(data, 4)


def encode_load_word(seg, index, data):
    """LOAD register value: [7:0] = {seg, index} (tload_addr), [15:8] = data (tload_data)."""
    return (to_unsigned(data, 8) << 8) | (seg << 6) | index


def decode_load_word(word):
    return (word >> 6) & 3, word & 0x3F, (word >> 8) & 0xFF


def table_load_words(tables):
    """Loads of every corr entry (seg 0..2) and then the level map, in address order."""
    words = []
    for seg in range(SEGMENT_SLOTS):
        for index in range(TABLE_ENTRIES):
            words.append(encode_load_word(seg, index, to_unsigned(tables.corr[seg][index], 4)))
    for index in range(4):
        words.append(encode_load_word(LEVEL_SEGMENT, index, tables.level[index]))
    return words


# HOST WORDS

def encode_host_word(valid, symbols):
    value = int(valid) << (2 * SYMBOLS_PER_WORD)
    for slot, symbol in enumerate(symbols):
        value |= (symbol & 3) << (2 * slot)
    return value


def decode_host_word(value):
    valid = (value >> (2 * SYMBOLS_PER_WORD)) & 1
    symbols = [(value >> (2 * slot)) & 3 for slot in range(SYMBOLS_PER_WORD)]
    return valid, symbols


def symbol_history(words):
    """Flat symbol sequence as the windows see it: an invalid word reads as zeros."""
    history = []
    for valid, symbols in words:
        history.extend(symbols if valid else [0] * SYMBOLS_PER_WORD)
    return history


def symbol_at(history, position):
    # Words outside the stream count as invalid, as a host gap or an empty FIFO does.
    if 0 <= position < len(history):
        return history[position]
    return 0


def window_index(history, position, seg):
    """Index {oldest, middle, newest} of seg 0 (n-4..n-2), seg 1 (n-2..n) or seg 2 (n..n+2)."""
    oldest = position - 4 + 2 * seg
    return (symbol_at(history, oldest) << 4) | (symbol_at(history, oldest + 1) << 2) | symbol_at(history, oldest + 2)


# LANE DATAPATH

def idle_code(tables):
    return encode_code([tables.level[0]] * SYMBOLS_PER_WORD)


def slot_code(tables, history, position):
    total = tables.level[symbol_at(history, position)]
    for seg in existing_segments(tables.segments):
        total += tables.corr[seg][window_index(history, position, seg)]
    return clamp(total, 0, 255)


def encode_code(codes):
    value = 0
    for slot, code in enumerate(codes):
        value |= code << (8 * slot)
    return value


def lane_codes(tables, words):
    """Expected dac_code of every word of an uninterrupted stream of (valid, symbols) words."""
    history = symbol_history(words)
    result = []
    for word_number, (valid, _) in enumerate(words):
        if not valid:
            result.append(idle_code(tables))
            continue
        first = word_number * SYMBOLS_PER_WORD
        result.append(encode_code([slot_code(tables, history, first + slot) for slot in range(SYMBOLS_PER_WORD)]))
    return result


# CAPTURE TAP

def capture_window(history, position):
    window = 0
    for offset in range(-4, 3):
        window = (window << 2) | symbol_at(history, position + offset)
    return window


def capture_records(words, cap_slot):
    """Record {cap_valid, 1'b0, cap_window} of every word for one cap_slot."""
    slot = min(cap_slot, SYMBOLS_PER_WORD - 1)
    history = symbol_history(words)
    return [encode_record(valid, capture_window(history, word_number * SYMBOLS_PER_WORD + slot))
            for word_number, (valid, _) in enumerate(words)]


def encode_record(valid, window):
    return (int(valid) << 15) | (window & 0x3FFF)


def decode_record(record):
    return (record >> 15) & 1, record & 0x3FFF


def record_index(window, seg):
    """seg 0 = window[13:8], seg 1 = [9:4], seg 2 = [5:0]."""
    return (window >> (8 - 4 * seg)) & 0x3F


def capture_sram_words(records):
    return [(records[2 * j + 1] << 16) | records[2 * j] for j in range(RECORDS // 2)]


# MONITOR SAMPLES

def encode_sample(valid, error):
    return (int(valid) << 12) | to_unsigned(error, 12)


def decode_sample(sample):
    return (sample >> 12) & 1, to_signed(sample, 12)


def obs_sram_words(samples):
    words = []
    for j in range(0, RECORDS, 4):
        words.append(sum(samples[j + slot] << (16 * slot) for slot in range(4)))
    return words


# MASTER TABLE

def encode_master_word(fields):
    return sum(to_unsigned(fields[seg], ENTRY_BITS) << (ENTRY_BITS * seg) for seg in range(SEGMENT_SLOTS))


def decode_master_word(word):
    return [to_signed(word >> (ENTRY_BITS * seg), ENTRY_BITS) for seg in range(SEGMENT_SLOTS)]


# LMS BATCH

def scaled_error(error, step):
    """Round to nearest, ties toward +inf: the 2^(step-1) is added before the arithmetic shift."""
    if not STEP_MIN <= step <= STEP_MAX:
        raise ValueError(f"step {step} outside {STEP_MIN}..{STEP_MAX}")
    return (error + (1 << (step - 1))) >> step


def saturate_entry(value):
    return clamp(value, ENTRY_MIN, ENTRY_MAX)


def run_batch(master, records, samples, step, align_offset, segments):
    """One batch on a copy of master (64 x 3 signed fields); returns (master, records applied)."""
    master = [list(fields) for fields in master]
    applied = 0
    for k in range(RECORDS - align_offset):
        record_valid, window = decode_record(records[k])
        sample_valid, error = decode_sample(samples[k + align_offset])
        if not (record_valid and sample_valid):
            continue
        update = scaled_error(error, step)
        for seg in existing_segments(segments):
            index = record_index(window, seg)
            master[index][seg] = saturate_entry(master[index][seg] + update)
        applied += 1
    return master, applied


# PUSH

def push_value(entry):
    return clamp((entry + (1 << 15)) >> 16, -8, 7)


def push_words(master, segments):
    """Load words of a push in order: index 0..63, existing segs ascending."""
    words = []
    for index in range(TABLE_ENTRIES):
        for seg in existing_segments(segments):
            words.append(encode_load_word(seg, index, to_unsigned(push_value(master[index][seg]), 4)))
    return words
