# ============================================================================
# belluno_model.py: bit-exact reference model of Belluno-FEC
# ============================================================================

import math
from fractions import Fraction

# ============================================================================
# Constants
# ============================================================================

FIELD_POLYNOMIAL   = 0x409
FIELD_ORDER        = 1023
SYMBOL_BITS        = 10
SYMBOL_MASK        = 0x3FF

CODE_LENGTH        = 544
MESSAGE_LENGTH     = 514
PARITY_LENGTH      = 30
NUM_SYNDROMES      = 30

LANES              = 16
PARTITIONS         = 4
SLOTS              = 4
LANE_SYMBOLS       = 68
PAIR_BITS          = 680
LANE_WORD_BITS     = 25
HOST_WORD_BITS     = 100
SUPERFRAME_PAIRS   = 5
SUPERFRAME_BITS    = 3400
SUPERFRAME_CYCLES  = 136

MARKER_COMMON      = 0xB52E6C1D
MARKER_BITS        = 40
MARKER_SYMBOLS     = 4
AM_INTERVAL_RESET  = 4096

BITS_PER_NS        = Fraction(425, 16)
NOMINAL_PERIOD_PS  = 941
DESKEW_WORD_BITS   = 50
DESKEW_WORDS       = 64

# Deskew bounds, stated by the specification rather than derived from the
# depth. The limit is 120 ns at 1.0625 GHz rounded up to whole bits, and the
# shortest interval holds P > D + 25W and P > 2D.
SKEW_LIMIT_BITS    = 3188
WINDOW_CYCLES      = 136
WINDOW_BITS        = LANE_WORD_BITS * WINDOW_CYCLES
AM_INTERVAL_MIN    = 10

# Main reset release in rising edges of clk, edge 1 being the first that
# samples rst_n high; ring write timing in ring_clk cycles
RESET_END_EDGE     = 3
FIRST_WORD_EDGE    = 4
RELEASE_RESET_MIN  = 32
RING_NODE_CYCLES   = 2

# CONTROL register, bit 1 (poison_all) from release 1.1
CONTROL_RESET      = 0x0001

# Poison pipeline in clk edges. A pair's decision cycle starts at edge E+1;
# the transmit flop takes its first parity word at E+4.
LANE_DELAY_CYCLES    = 6
DECISION_TO_TRANSMIT = 3

# ============================================================================
# GF(2^10)
# ============================================================================

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * (FIELD_ORDER + 1)

_value = 1
for _power in range(FIELD_ORDER):
    EXP[_power] = _value
    EXP[_power + FIELD_ORDER] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x400:
        _value ^= FIELD_POLYNOMIAL
del _value, _power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^10)")
    return EXP[(FIELD_ORDER - LOG[a]) % FIELD_ORDER]


def alpha_power(exponent):
    return EXP[exponent % FIELD_ORDER]


def gf_mul_alpha_power(a, exponent):
    if a == 0:
        return 0
    return EXP[(LOG[a] + exponent) % FIELD_ORDER]


def poly_eval(coefficients, x):
    # Coefficients are given lowest degree first
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result

# ============================================================================
# RS(544,514) encoder and syndromes
# ============================================================================


def generator_polynomial():
    # Lowest degree first, monic, degree PARITY_LENGTH
    generator = [1]
    for j in range(PARITY_LENGTH):
        root = alpha_power(j)
        product = [0] * (len(generator) + 1)
        for degree, coefficient in enumerate(generator):
            product[degree + 1] ^= coefficient
            product[degree] ^= gf_mul(coefficient, root)
        generator = product
    return generator


GENERATOR = generator_polynomial()
_GENERATOR_LOG = [LOG[c] if c else None for c in GENERATOR[:PARITY_LENGTH]]


def rs_encode(message):
    # Symbol i is the coefficient of x^(543-i); the remainder register is
    # kept lowest degree first.
    if len(message) != MESSAGE_LENGTH:
        raise ValueError("message must hold 514 symbols")
    remainder = [0] * PARITY_LENGTH
    for symbol in message:
        feedback = symbol ^ remainder[PARITY_LENGTH - 1]
        for degree in range(PARITY_LENGTH - 1, 0, -1):
            remainder[degree] = remainder[degree - 1]
            if feedback and _GENERATOR_LOG[degree] is not None:
                remainder[degree] ^= EXP[LOG[feedback] + _GENERATOR_LOG[degree]]
        if feedback and _GENERATOR_LOG[0] is not None:
            remainder[0] = EXP[LOG[feedback] + _GENERATOR_LOG[0]]
        else:
            remainder[0] = 0
    return list(message) + remainder[::-1]


def syndromes(codeword, count=NUM_SYNDROMES):
    result = [0] * count
    for index, symbol in enumerate(codeword):
        if symbol == 0:
            continue
        degree = CODE_LENGTH - 1 - index
        log_symbol = LOG[symbol]
        for j in range(count):
            result[j] ^= EXP[(log_symbol + j * degree) % FIELD_ORDER]
    return result

# ============================================================================
# Symbol distribution and lane bits
# ============================================================================


def symbol_lane(codeword, index):
    # Codeword 0 is A, 1 is B; returns (PCS lane, lane symbol k)
    stream_index = 2 * index + codeword
    return stream_index % LANES, stream_index // LANES


def lane_symbol_source(lane, k):
    # Returns (codeword, symbol index) carried by lane symbol k
    return lane % 2, 8 * k + lane // 2


def distribute(codeword_a, codeword_b):
    lanes = [0] * LANES
    for lane in range(LANES):
        source = codeword_a if lane % 2 == 0 else codeword_b
        half = lane // 2
        bits = 0
        for k in range(LANE_SYMBOLS):
            bits |= source[8 * k + half] << (SYMBOL_BITS * k)
        lanes[lane] = bits
    return lanes


def collect(lanes):
    codeword_a = [0] * CODE_LENGTH
    codeword_b = [0] * CODE_LENGTH
    for lane in range(LANES):
        target = codeword_a if lane % 2 == 0 else codeword_b
        half = lane // 2
        for k in range(LANE_SYMBOLS):
            target[8 * k + half] = lane_symbol(lanes[lane], k)
    return codeword_a, codeword_b


def lane_symbol(lane_bits, k):
    return (lane_bits >> (SYMBOL_BITS * k)) & SYMBOL_MASK


def parity_bit_range(lane):
    # First and one past last lane bit of the lane's parity symbols
    if lane < 4:
        return 650, PAIR_BITS
    return 640, PAIR_BITS


def parity_mask(lane):
    first, end = parity_bit_range(lane)
    return ((1 << (end - first)) - 1) << first

# ============================================================================
# Alignment markers
# ============================================================================


def marker_bits(lane):
    number = lane & 0xF
    return MARKER_COMMON | (number << 32) | ((~number & 0xF) << 36)


def insert_marker(message_a, message_b):
    # Markers are message symbols k = 0 to 3 of every lane
    message_a = list(message_a)
    message_b = list(message_b)
    for lane in range(LANES):
        target = message_a if lane % 2 == 0 else message_b
        bits = marker_bits(lane)
        for k in range(MARKER_SYMBOLS):
            target[8 * k + lane // 2] = (bits >> (SYMBOL_BITS * k)) & SYMBOL_MASK
    return message_a, message_b


def encode_pair(message_a, message_b, marker=False):
    if marker:
        message_a, message_b = insert_marker(message_a, message_b)
    return distribute(rs_encode(message_a), rs_encode(message_b))

# ============================================================================
# Partition partial syndromes and spine combine
# ============================================================================


def partition_symbol_degree(partition, k, half):
    return 8 * (LANE_SYMBOLS - 1 - k) + 1 - half


def partial_syndromes(lanes, partition, count=NUM_SYNDROMES, extra_degree=0):
    # Returns (U_A, U_B); lanes 4p+2h' carry A, lanes 4p+2h'+1 carry B
    result = []
    for codeword in range(2):
        partial = [0] * count
        for half in range(2):
            lane_bits = lanes[4 * partition + 2 * half + codeword]
            for k in range(LANE_SYMBOLS):
                symbol = lane_symbol(lane_bits, k)
                if symbol == 0:
                    continue
                degree = partition_symbol_degree(partition, k, half) + extra_degree
                log_symbol = LOG[symbol]
                for j in range(count):
                    partial[j] ^= EXP[(log_symbol + j * degree) % FIELD_ORDER]
        result.append(partial)
    return result[0], result[1]


def partial_syndromes_horner(lanes, partition, count=NUM_SYNDROMES):
    # Horner's rule over k with the constant multipliers alpha^8j and alpha^j
    result = []
    for codeword in range(2):
        even_lane = lanes[4 * partition + codeword]
        odd_lane = lanes[4 * partition + 2 + codeword]
        partial = []
        for j in range(count):
            accumulator = 0
            for k in range(LANE_SYMBOLS):
                accumulator = gf_mul_alpha_power(accumulator, 8 * j)
                accumulator ^= gf_mul_alpha_power(lane_symbol(even_lane, k), j)
                accumulator ^= lane_symbol(odd_lane, k)
            partial.append(accumulator)
        result.append(partial)
    return result[0], result[1]


def spine_weight(j, partition):
    return alpha_power(2 * j * (PARTITIONS - 1 - partition))


def combine(partials):
    # partials[p] is U_j(p) for j = 0 to N-1 of one codeword
    count = len(partials[0])
    combined = [0] * count
    for partition in range(PARTITIONS):
        for j in range(count):
            combined[j] ^= gf_mul(spine_weight(j, partition), partials[partition][j])
    return combined


def pair_syndromes(lanes, count=NUM_SYNDROMES):
    partials = [partial_syndromes(lanes, p, count) for p in range(PARTITIONS)]
    combined_a = combine([partial[0] for partial in partials])
    combined_b = combine([partial[1] for partial in partials])
    return combined_a, combined_b


def pair_errors(lanes, count=NUM_SYNDROMES):
    combined_a, combined_b = pair_syndromes(lanes, count)
    return any(combined_a), any(combined_b)

# ============================================================================
# Poison
# ============================================================================


def poison_flags(errors, enable=True, poison_all=False):
    # Forced poison marks both codewords, in error or not
    return tuple(bool((enable and error) or poison_all) for error in errors)


def poison(lanes, errors, enable=True, poison_all=False):
    # errors[0] for codeword A (even lanes), errors[1] for B (odd lanes)
    flags = poison_flags(errors, enable, poison_all)
    return [bits ^ parity_mask(lane) if flags[lane % 2] else bits
            for lane, bits in enumerate(lanes)]


def check_pair(lanes, count=NUM_SYNDROMES, enable=True, poison_all=False):
    errors = pair_errors(lanes, count)
    return poison(lanes, errors, enable, poison_all), errors


def counter_steps(errors):
    # POISON_COUNT and CODEWORD_COUNT steps of one decided pair. Forced
    # poison adds nothing, since only codewords in error are counted.
    return sum(1 for error in errors if error), 2

# ============================================================================
# CONTROL register
# ============================================================================


def control_write(data):
    # One write sets poison_enable (bit 0) and poison_all (bit 1) together
    return bool(data & 1), bool(data >> 1 & 1)


def control_read(enable, poison_all):
    return int(enable) | int(poison_all) << 1

# ============================================================================
# Lane streams, receive interleave and transmit interleave
# ============================================================================


def concatenate_pairs(pairs):
    # pairs[n] is the 16-lane list of pair n; returns 16 lane streams
    streams = [0] * LANES
    for n, lanes in enumerate(pairs):
        for lane in range(LANES):
            streams[lane] |= lanes[lane] << (PAIR_BITS * n)
    return streams


def cyclic_bits(stream, stream_bits, start, count):
    start %= stream_bits
    result = 0
    filled = 0
    while filled < count:
        take = min(count - filled, stream_bits - start)
        chunk = (stream >> start) & ((1 << take) - 1)
        result |= chunk << filled
        filled += take
        start = 0
    return result


_SPREAD = []
for _chunk in range(32):
    _spread = 0
    for _bit in range(5):
        if _chunk >> _bit & 1:
            _spread |= 1 << (4 * _bit)
    _SPREAD.append(_spread)
del _chunk, _spread, _bit


def interleave(slot_words):
    # Bit 4i+s of the lane word is bit i of slot s
    word = 0
    for slot, slot_word in enumerate(slot_words):
        for group in range(5):
            word |= _SPREAD[(slot_word >> (5 * group)) & 0x1F] << (20 * group + slot)
    return word


def deinterleave(word):
    slot_words = [0] * SLOTS
    for slot in range(SLOTS):
        value = 0
        for i in range(LANE_WORD_BITS):
            value |= ((word >> (4 * i + slot)) & 1) << i
        slot_words[slot] = value
    return slot_words


def join_lane_words(lane_words):
    word = 0
    for lane, lane_word in enumerate(lane_words):
        word |= lane_word << (HOST_WORD_BITS * lane)
    return word


def split_lane_words(word):
    return [(word >> (HOST_WORD_BITS * lane)) & ((1 << HOST_WORD_BITS) - 1)
            for lane in range(SLOTS)]


def rx_words(streams, stream_bits, slot_lanes, skews, cycles):
    # slot_lanes[4p+s] is the PCS lane in slot s of physical lane p. A lane
    # with skew d bits shows its stream bit t as slot bit t+d, cyclically.
    words = []
    slot_streams = []
    for slot in range(LANES):
        lane = slot_lanes[slot]
        slot_streams.append(cyclic_bits(streams[lane], stream_bits,
                                        -skews[lane] % stream_bits,
                                        cycles * LANE_WORD_BITS))
    mask = (1 << LANE_WORD_BITS) - 1
    for cycle in range(cycles):
        shift = cycle * LANE_WORD_BITS
        lane_words = []
        for physical in range(PARTITIONS):
            slot_words = [(slot_streams[4 * physical + s] >> shift) & mask
                          for s in range(SLOTS)]
            lane_words.append(interleave(slot_words))
        words.append(join_lane_words(lane_words))
    return words


def tx_words(streams, stream_bits, start_bit, cycles):
    # Host lane p carries logical lanes 4p to 4p+3; word q holds stream bits
    # start_bit+25q to start_bit+25q+24 of every lane.
    words = []
    for cycle in range(cycles):
        start = start_bit + cycle * LANE_WORD_BITS
        lane_words = []
        for physical in range(PARTITIONS):
            slot_words = [cyclic_bits(streams[4 * physical + s], stream_bits,
                                      start, LANE_WORD_BITS)
                          for s in range(SLOTS)]
            lane_words.append(interleave(slot_words))
        words.append(join_lane_words(lane_words))
    return words


def slot_streams_from_words(words):
    streams = [0] * LANES
    for cycle, word in enumerate(words):
        for physical, lane_word in enumerate(split_lane_words(word)):
            for s, slot_word in enumerate(deinterleave(lane_word)):
                streams[4 * physical + s] |= slot_word << (LANE_WORD_BITS * cycle)
    return streams

# ============================================================================
# Marker search and deskew
# ============================================================================


def marker_positions(stream, stream_bits):
    # Returns (bit position, lane number) of every complete marker
    text = format(stream, "0{}b".format(stream_bits))[::-1]
    pattern = format(MARKER_COMMON, "032b")[::-1]
    found = []
    position = text.find(pattern)
    while position >= 0:
        if position + MARKER_BITS <= stream_bits:
            field = (stream >> (position + 32)) & 0xFF
            number = field & 0xF
            if field >> 4 == (~number & 0xF):
                found.append((position, number))
        position = text.find(pattern, position + 1)
    return found


def recover_lanes(words, pair_count, first_word=0, window_bits=WINDOW_BITS,
                  skew_limit=SKEW_LIMIT_BITS):
    # Marker search, lane order and deskew of a received word sequence. The
    # first marker seen opens a window of window_bits; an attempt with a
    # slot missing, or with a skew above the limit, is refused and the next
    # marker opens a new window. A marker that begins before first_word (the
    # first word taken after a reset) is not seen. Returns the lane of each
    # slot, the measured skew in bits, the marker positions and the logical
    # lane streams from the chosen marker instance on.
    stream_bits = len(words) * LANE_WORD_BITS
    slot_streams = slot_streams_from_words(words)
    found = [[m for m in marker_positions(stream, stream_bits)
              if m[0] // LANE_WORD_BITS >= first_word]
             for stream in slot_streams]
    events = sorted(position for markers in found for position, _ in markers)
    refused = None
    opening = events[0] if events else None
    while opening is not None:
        chosen = []
        for markers in found:
            inside = [m for m in markers
                      if opening <= m[0] < opening + window_bits]
            chosen.append(inside[0] if inside else None)
        if all(chosen):
            positions = [position for position, _ in chosen]
            skew = max(positions) - min(positions)
            if skew <= skew_limit:
                break
            refused = skew
        later = [e for e in events if e >= opening + window_bits]
        opening = later[0] if later else None
    if opening is None:
        if refused is not None:
            raise ValueError("skew of {} bits is refused".format(refused))
        raise ValueError("no complete marker instance")
    slot_lanes = [number for _, number in chosen]
    if sorted(slot_lanes) != list(range(LANES)):
        raise ValueError("lane numbers are not a permutation")
    length = pair_count * PAIR_BITS
    if max(positions) + length > stream_bits:
        raise ValueError("too few words for the requested pairs")
    logical = [0] * LANES
    for slot, (position, number) in enumerate(chosen):
        logical[number] = (slot_streams[slot] >> position) & ((1 << length) - 1)
    return {"slot_lanes": slot_lanes, "skew_bits": skew,
            "positions": positions, "streams": logical}


def skew_bits_from_ns(nanoseconds):
    # Rounded up to whole bits, the worst case for the buffer
    return math.ceil(Fraction(nanoseconds) * BITS_PER_NS)


def skew_bits_at_period(nanoseconds, period_ps):
    # The same at another clock, 25 bits a cycle
    return math.ceil(Fraction(str(nanoseconds)) * 1000 * LANE_WORD_BITS / Fraction(str(period_ps)))


def window_outcomes(period_bits, arrivals, arm_bits, attempts,
                    window_bits=WINDOW_BITS, skew_limit=SKEW_LIMIT_BITS):
    # Alignment attempts of deskew_control after arming. Slot s sends a
    # marker pulse at arrivals[s] + k x period_bits; pulses before arm_bits
    # are not seen. A pulse opens a window of window_bits, which holds each
    # slot's first pulse in it. A complete window is accepted when its skew
    # is within the limit and refused otherwise; a window with a slot
    # missing is retried when it is the first after arming and refused
    # when it is not. The next pulse after a window's end opens the next.
    # Returns (opening, outcome, skew) for each attempt up to the first
    # accepted one.
    def next_pulse(slot, after):
        k = -(-(after - arrivals[slot]) // period_bits)
        return arrivals[slot] + max(k, 0) * period_bits

    results = []
    start = arm_bits
    for attempt in range(attempts):
        opening = min(next_pulse(slot, start) for slot in range(len(arrivals)))
        end = opening + window_bits
        seen = [next_pulse(slot, opening) for slot in range(len(arrivals))]
        if all(pulse < end for pulse in seen):
            skew = max(seen) - min(seen)
            outcome = "aligned" if skew <= skew_limit else "refused"
        else:
            skew = None
            outcome = "retry" if attempt == 0 else "refused"
        results.append((opening, outcome, skew))
        if outcome == "aligned":
            break
        start = end
    return results


def read_offset(skew_bits, phase):
    # Cycles from the earliest slot's word completion to the latest slot's,
    # with the earliest slot's word starting at bit phase 0 to 24
    word_end = phase + DESKEW_WORD_BITS - 1
    return ((word_end + skew_bits) // LANE_WORD_BITS
            - word_end // LANE_WORD_BITS)


def buffer_timing(offset, depth=DESKEW_WORDS):
    # Edges relative to the completion of the slot's word 0 in its write
    # register: word w completes at 2w, is written to the SRAM at 2w+1 and is
    # read at 2w+offset. The margin is the number of edges from a read to the
    # overwrite of what it reads (the write register at 2w+2, the SRAM
    # address at the write of word w+depth). A collision is an SRAM read at
    # an address that is written on the same edge or not yet written.
    source = "register" if offset <= 1 else "sram"
    words = 3 * depth
    write_edges = {}
    for word in range(words + depth):
        write_edges.setdefault(word % depth, []).append(2 * word + 1)
    margin = None
    collision = False
    for word in range(words):
        read_edge = 2 * word + offset
        if source == "register":
            overwrite_edge = 2 * word + 2
        else:
            address = word % depth
            overwrite_edge = min(e for e in write_edges[address]
                                 if e > 2 * word + 1)
            if read_edge in write_edges[address] or read_edge <= 2 * word + 1:
                collision = True
        distance = overwrite_edge - read_edge
        margin = distance if margin is None else min(margin, distance)
    return {"source": source, "overwrite_margin": margin,
            "collision": collision}


def deskew_margin(skew_bits, depth=DESKEW_WORDS, skew_limit=SKEW_LIMIT_BITS):
    # One row per bit phase of the earliest slot
    rows = []
    for phase in range(LANE_WORD_BITS):
        offset = read_offset(skew_bits, phase)
        timing = buffer_timing(offset, depth)
        fits = (skew_bits <= skew_limit and timing["overwrite_margin"] >= 1
                and not timing["collision"])
        rows.append({"phase": phase, "read_offset": offset,
                     "source": timing["source"],
                     "overwrite_margin": timing["overwrite_margin"],
                     "collision": timing["collision"], "fits": fits})
    return rows

# ============================================================================
# Reset release, ring writes and CONTROL loads
# ============================================================================


def first_word_after_reset(release_word):
    # release_word is the rx_data word sampled at edge 1
    return release_word + FIRST_WORD_EDGE - 1


def alignment_pair_after_reset(marker_words, release_word, interval):
    # marker_words maps each marker pair to the word in which its first bit
    # arrives on every slot. The slots find the first instance that begins in
    # a word taken after the reset, lock on the next, and the block aligns on
    # the one after and sends from the superframe that follows it.
    first = first_word_after_reset(release_word)
    found = min(pair for pair, word in marker_words.items() if word >= first)
    return found + 2 * interval + SUPERFRAME_PAIRS


def control_applies(decision_edge, load_edge):
    # decision_edge starts the pair's decision cycle, load_edge is the clk
    # edge at which the configuration shadow takes a new CONTROL value
    return decision_edge >= load_edge


def first_forced_parity_edge(load_edge, decisions, lane):
    # Transmit edge of the first parity bits on a lane of the first pair that
    # uses the value loaded at load_edge. decisions holds (decision edge,
    # pair number in the superframe) in order. The word two before a pair's
    # last leaves DECISION_TO_TRANSMIT edges after the decision; where the
    # parity starts in the next word, its first bits leave one edge later.
    edge, pair = min(entry for entry in decisions if control_applies(entry[0], load_edge))
    end_cycle = superframe_position(PAIR_BITS * pair + PAIR_BITS - 1)[0]
    parity_cycle = superframe_position(PAIR_BITS * pair + parity_bit_range(lane)[0])[0]
    return edge + DECISION_TO_TRANSMIT + 2 - (end_cycle - parity_cycle)


def write_cycle(data_cycle, node_position):
    # Cycle in which a node performs a write whose data word was taken on
    # ring_in in data_cycle, with the ring not stalled. The spine is at
    # position 0 and partition p at p + 1.
    return data_cycle + RING_NODE_CYCLES * (node_position + 1)

# ============================================================================
# Superframe grid
# ============================================================================


def superframe_position(bit):
    return bit // LANE_WORD_BITS, bit % LANE_WORD_BITS


def superframe_table():
    rows = []
    for n in range(SUPERFRAME_PAIRS):
        end = PAIR_BITS * n + PAIR_BITS - 1
        end_cycle, end_bit = superframe_position(end)
        parity_four = PAIR_BITS * n + parity_bit_range(LANES - 1)[0]
        parity_three = PAIR_BITS * n + parity_bit_range(0)[0]
        rows.append({"pair": n, "end_cycle": end_cycle, "end_bit": end_bit,
                     "parity_cycle_four": parity_four // LANE_WORD_BITS,
                     "parity_cycle_three": parity_three // LANE_WORD_BITS,
                     "parity_words_before_end":
                         end_cycle - parity_four // LANE_WORD_BITS})
    return rows


def superframe_parity_masks(lane):
    # Returns {cycle: [(pair, 25-bit mask)]} for the lane's parity bits
    masks = {}
    first, end = parity_bit_range(lane)
    for n in range(SUPERFRAME_PAIRS):
        for bit in range(PAIR_BITS * n + first, PAIR_BITS * n + end):
            cycle, offset = superframe_position(bit)
            entries = masks.setdefault(cycle, [])
            if entries and entries[-1][0] == n:
                entries[-1] = (n, entries[-1][1] | (1 << offset))
            else:
                entries.append((n, 1 << offset))
    return masks
