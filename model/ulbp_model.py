# ULBP reference model

import hashlib
import math
from dataclasses import dataclass, field

# CRC generators of TS 38.212 clause 5.1, without the leading term
CRC_POLYNOMIALS = {
    "crc24a": (0x864CFB, 24),
    "crc24b": (0x800063, 24),
    "crc16": (0x1021, 16),
}

# Limits of the block
MAX_NCB = 25344
MAX_PRBS = 273
SLOT_ENTRIES = 256
BANK_HALF_BITS = 32768
BANK_HALF_BITS_QM6 = 24576
VALID_QM = (1, 2, 4, 6, 8)

# Resource element owners and placeholder marks
ACK, CSI1, CSI2, ULSCH = 0, 1, 2, 3
PLAIN, X_PLACEHOLDER, Y_PLACEHOLDER = 0, 1, 2

# Descriptor layout: name, bit position in the 256-bit descriptor, width
DESCRIPTOR_LAYOUT = (
    ("deadline", 0, 20),
    ("urllc", 20, 1),
    ("carrier", 21, 2),
    ("nid_select", 23, 1),
    ("tbs", 24, 21),
    ("cb_count", 45, 8),
    ("k_prime", 53, 14),
    ("zc", 67, 9),
    ("bg", 76, 1),
    ("qm", 77, 4),
    ("layers", 81, 2),
    ("ncb", 83, 15),
    ("k0", 98, 15),
    ("ack_ph", 113, 2),
    ("csi1_ph", 115, 2),
    ("csi2_ph", 117, 2),
    ("reserved", 119, 9),
    ("e_small", 128, 20),
    ("g_ack_reserved", 148, 16),
    ("reserved_high", 164, 4),
    ("c0", 168, 8),
    ("dmrs_mask", 176, 14),
    ("dmrs_data", 190, 1),
    ("first_symbol", 191, 4),
    ("symbols", 195, 4),
    ("prbs", 199, 9),
    ("g_ack", 208, 16),
    ("g_csi1", 224, 16),
    ("g_csi2", 240, 16),
)


@dataclass
class Descriptor:
    deadline: int = 0
    urllc: int = 0
    carrier: int = 0
    nid_select: int = 0
    tbs: int = 0
    cb_count: int = 0
    k_prime: int = 0
    zc: int = 0
    bg: int = 0
    qm: int = 2
    layers: int = 0
    ncb: int = 0
    k0: int = 0
    ack_ph: int = 0
    csi1_ph: int = 0
    csi2_ph: int = 0
    reserved: int = 0
    e_small: int = 0
    g_ack_reserved: int = 0
    reserved_high: int = 0
    c0: int = 0
    dmrs_mask: int = 0
    dmrs_data: int = 0
    first_symbol: int = 0
    symbols: int = 0
    prbs: int = 0
    g_ack: int = 0
    g_csi1: int = 0
    g_csi2: int = 0


@dataclass
class CarrierRegisters:
    rnti: int = 0
    nid_data: int = 0
    nid_cell: int = 0


@dataclass
class ContextResult:
    code_blocks: list = field(default_factory=list)
    codewords: list = field(default_factory=list)
    rate_matched: list = field(default_factory=list)
    ulsch: list = field(default_factory=list)
    output_bits: list = field(default_factory=list)
    output_words: list = field(default_factory=list)
    output_blocks: list = field(default_factory=list)
    output_owners: list = field(default_factory=list)
    block_sizes: list = field(default_factory=list)
    c_init: int = 0


# Descriptor packing

def pack_descriptor(descriptor):
    value = 0
    for name, position, width in DESCRIPTOR_LAYOUT:
        field_value = getattr(descriptor, name)
        if not 0 <= field_value < (1 << width):
            raise ValueError(f"descriptor field {name} = {field_value} does not fit {width} bits")
        value |= field_value << position
    mask = (1 << 128) - 1
    return value & mask, value >> 128


def unpack_descriptor(beat0, beat1):
    value = beat0 | (beat1 << 128)
    values = {}
    for name, position, width in DESCRIPTOR_LAYOUT:
        values[name] = (value >> position) & ((1 << width) - 1)
    return Descriptor(**values)


# Derived sizes

def layer_count(descriptor):
    return descriptor.layers + 1


def code_block_size(descriptor):
    return (22 if descriptor.bg == 0 else 10) * descriptor.zc


def codeword_length(descriptor):
    return (66 if descriptor.bg == 0 else 50) * descriptor.zc


def filler_range(descriptor):
    # Fillers sit at d indices K' - 2Zc to K - 2Zc - 1
    two_zc = 2 * descriptor.zc
    return descriptor.k_prime - two_zc, code_block_size(descriptor) - two_zc


def e_large(descriptor):
    # The larger E of clause 5.4.2.1 is one RE more than the smaller
    return descriptor.e_small + layer_count(descriptor) * descriptor.qm


def block_e(descriptor, index):
    return descriptor.e_small if index < descriptor.c0 else e_large(descriptor)


def uci_entry_count(descriptor):
    return (math.ceil(descriptor.ncb / 128)
            + math.ceil(descriptor.g_ack / 128)
            + math.ceil(descriptor.g_csi1 / 128)
            + math.ceil(descriptor.g_csi2 / 128))


def direct_mode(descriptor, e):
    limit = BANK_HALF_BITS_QM6 if descriptor.qm == 6 else BANK_HALF_BITS
    return e > limit


# Descriptor checks

def field_out_of_range(descriptor):
    return (descriptor.qm not in VALID_QM
            or descriptor.cb_count == 0
            or descriptor.c0 > descriptor.cb_count
            or descriptor.zc == 0
            or descriptor.ncb == 0
            or descriptor.ncb > MAX_NCB
            or descriptor.ncb > codeword_length(descriptor)
            or descriptor.k0 >= descriptor.ncb
            or descriptor.k_prime > code_block_size(descriptor)
            or descriptor.symbols == 0
            or descriptor.first_symbol + descriptor.symbols > 14
            or descriptor.prbs == 0
            or descriptor.prbs > MAX_PRBS)


def rejection_cause(descriptor, context, contexts_in_use, framing_error=False):
    # Return 0 when the descriptor is accepted, else the lowest failing cause
    if context in contexts_in_use:
        return 1
    if framing_error:
        # No whole descriptor exists, so cause 4 is not evaluated
        return 3
    if field_out_of_range(descriptor):
        return 4
    return 0


class GrantIntake:
    # Pair grant beats into descriptors the way the grant port frames them

    def __init__(self):
        self.pending_beat0 = None

    def beat(self, context, last, data):
        # Return None for a beat 0, else (context, beat0 data or None, beat1 data, framing error)
        if not last:
            self.pending_beat0 = (context, data)
            return None
        pending = self.pending_beat0
        self.pending_beat0 = None
        if pending is None:
            return context, None, data, True
        if pending[0] != context:
            return context, pending[1], data, True
        return context, pending[1], data, False


# CRC

def crc_parity(bits, name):
    polynomial, length = CRC_POLYNOMIALS[name]
    mask = (1 << length) - 1
    remainder = 0
    for bit in bits:
        feedback = ((remainder >> (length - 1)) & 1) ^ bit
        remainder = (remainder << 1) & mask
        if feedback:
            remainder ^= polynomial
    return [(remainder >> (length - 1 - index)) & 1 for index in range(length)]


def transport_block_crc_name(tbs):
    return "crc16" if tbs <= 3824 else "crc24a"


# Segmentation

LIFTING_SIZES = sorted(a << j for a in (2, 3, 5, 7, 9, 11, 13, 15) for j in range(8) if a << j <= 384)


def segmentation_parameters(tbs, base_graph):
    # Return C, K' and Zc of TS 38.212 clause 5.2.2 for base graph 1 or 2
    b_length = tbs + CRC_POLYNOMIALS[transport_block_crc_name(tbs)][1]
    max_block = 8448 if base_graph == 1 else 3840
    if b_length <= max_block:
        count = 1
        b_prime = b_length
    else:
        count = math.ceil(b_length / (max_block - 24))
        b_prime = b_length + 24 * count
    if b_prime % count:
        raise ValueError(f"B' = {b_prime} is not a multiple of C = {count}")
    k_prime = b_prime // count

    if base_graph == 1:
        kb = 22
    elif b_length > 640:
        kb = 10
    elif b_length > 560:
        kb = 9
    elif b_length > 192:
        kb = 8
    else:
        kb = 6
    zc = next(size for size in LIFTING_SIZES if kb * size >= k_prime)
    return count, k_prime, zc


def code_blocks(tb_bits, descriptor):
    # Attach the transport-block CRC, split, add CRC24B and fillers (fillers as 0)
    if len(tb_bits) != descriptor.tbs:
        raise ValueError("transport block length differs from tbs")
    b = tb_bits + crc_parity(tb_bits, transport_block_crc_name(descriptor.tbs))
    k = code_block_size(descriptor)
    fillers = [0] * (k - descriptor.k_prime)

    if descriptor.cb_count == 1:
        if len(b) != descriptor.k_prime:
            raise ValueError("C = 1 needs K' = B")
        return [b + fillers]

    payload = descriptor.k_prime - 24
    if payload * descriptor.cb_count != len(b):
        raise ValueError("C (K' - 24) differs from B")
    blocks = []
    for index in range(descriptor.cb_count):
        chunk = b[index * payload:(index + 1) * payload]
        blocks.append(chunk + crc_parity(chunk, "crc24b") + fillers)
    return blocks


# Neighbour stand-ins

def pseudo_random_bits(seed, count):
    bits = []
    counter = 0
    while len(bits) < count:
        digest = hashlib.sha256(f"{seed}/{counter}".encode()).digest()
        for byte in digest:
            bits.extend((byte >> shift) & 1 for shift in range(8))
        counter += 1
    return bits[:count]


def transport_block(seed, tbs):
    return pseudo_random_bits(f"tb/{seed}", tbs)


def ldpc_stand_in(block, descriptor):
    # Not an LDPC code: systematic part d_j = c_(j + 2Zc), parity hashed from the whole block
    systematic = block[2 * descriptor.zc:]
    parity_length = codeword_length(descriptor) - len(systematic)
    block_text = "".join(str(bit) for bit in block)
    block_seed = hashlib.sha256(block_text.encode()).hexdigest()
    return systematic + pseudo_random_bits(f"parity/{block_seed}", parity_length)


def placeholder_mark(position, pattern, qm):
    if qm < 2 or pattern == 0:
        return PLAIN
    column = position % qm
    if pattern == 1 and column == 1:
        return Y_PLACEHOLDER
    if column >= 2:
        return X_PLACEHOLDER
    return PLAIN


def uci_stream(seed, length, pattern, qm):
    # Coded bits with 0 at every placeholder position
    bits = pseudo_random_bits(f"uci/{seed}", length)
    return [0 if placeholder_mark(k, pattern, qm) != PLAIN else bit for k, bit in enumerate(bits)]


# Rate matching

def redundancy_start(base_graph, rv, ncb, zc):
    # k0 of TS 38.212 table 5.4.2.1-2
    n_factor = 66 if base_graph == 1 else 50
    numerators = (0, 17, 33, 56) if base_graph == 1 else (0, 13, 25, 43)
    return (numerators[rv] * ncb // (n_factor * zc)) * zc


def bit_selection(codeword, descriptor, e):
    filler_start, filler_end = filler_range(descriptor)
    if descriptor.ncb > len(codeword):
        raise ValueError("Ncb exceeds N")
    if filler_start == 0 and filler_end >= descriptor.ncb:
        raise ValueError("circular buffer holds fillers only")
    selected = []
    index = descriptor.k0
    while len(selected) < e:
        if not filler_start <= index < filler_end:
            selected.append(codeword[index])
        index += 1
        if index == descriptor.ncb:
            index = 0
    return selected


def interleave(bits, qm):
    if len(bits) % qm:
        raise ValueError("E is not a multiple of Qm")
    row_length = len(bits) // qm
    interleaved = [0] * len(bits)
    for row in range(qm):
        for column in range(row_length):
            interleaved[row + column * qm] = bits[row * row_length + column]
    return interleaved


def deinterleave(bits, qm):
    row_length = len(bits) // qm
    restored = [0] * len(bits)
    for row in range(qm):
        for column in range(row_length):
            restored[row * row_length + column] = bits[row + column * qm]
    return restored


# UCI multiplexing

def dmrs_symbols(descriptor):
    start = descriptor.first_symbol
    return [(descriptor.dmrs_mask >> (start + symbol)) & 1 for symbol in range(descriptor.symbols)]


def ack_start_symbol(dmrs):
    # First non-DMRS symbol after the first DMRS symbol of the allocation
    if 1 not in dmrs:
        raise ValueError("HARQ-ACK start is not defined without a DMRS symbol")
    first = dmrs.index(1)
    for symbol in range(first + 1, len(dmrs)):
        if not dmrs[symbol]:
            return symbol
    return len(dmrs)


def spread(elements, remaining, bits_per_re):
    # Take REs of one symbol's list with the spacing rule of clause 6.2.7
    count = len(elements)
    if count == 0 or remaining <= 0:
        return []
    if remaining >= count * bits_per_re:
        step = 1
        taken_count = count
    else:
        step = count * bits_per_re // remaining
        taken_count = math.ceil(remaining / bits_per_re)
    return [elements[position * step] for position in range(taken_count)]


def place_stream(owners, lists, stream, length, start, bits_per_re, exclude=None):
    # Give REs to one stream symbol by symbol and remove them from the lists
    remaining = length
    symbol = start
    while remaining > 0 and symbol < len(lists):
        candidates = lists[symbol]
        if exclude is not None:
            candidates = [element for element in candidates if element not in exclude[symbol]]
        taken = spread(candidates, remaining, bits_per_re)
        for element in taken:
            owners[symbol][element] = stream
        taken_set = set(taken)
        lists[symbol] = [element for element in lists[symbol] if element not in taken_set]
        remaining -= len(taken) * bits_per_re
        symbol += 1


def placement(descriptor):
    # Return, per OFDM symbol in output order, the owner of each RE and the owner that a
    # HARQ-ACK puncture displaced (None where no puncture happened)
    bits_per_re = layer_count(descriptor) * descriptor.qm
    subcarriers = 12 * descriptor.prbs
    dmrs = dmrs_symbols(descriptor)

    owners = []
    available = []
    for symbol_has_dmrs in dmrs:
        if symbol_has_dmrs:
            owners.append([ULSCH] * (subcarriers // 2 if descriptor.dmrs_data else 0))
            available.append([])
        else:
            owners.append([ULSCH] * subcarriers)
            available.append(list(range(subcarriers)))
    displaced = [[None] * len(symbol) for symbol in owners]

    # Place HARQ-ACK of more than two bits first (step 2)
    if not descriptor.g_ack_reserved:
        if descriptor.g_ack:
            place_stream(owners, available, ACK, descriptor.g_ack, ack_start_symbol(dmrs), bits_per_re)
        place_stream(owners, available, CSI1, descriptor.g_csi1, 0, bits_per_re)
        place_stream(owners, available, CSI2, descriptor.g_csi2, 0, bits_per_re)
        return owners, displaced

    # Reserve REs for HARQ-ACK of one or two bits (step 1)
    ack_start = ack_start_symbol(dmrs)
    reserved = [[] for _ in dmrs]
    remaining = descriptor.g_ack_reserved
    for symbol in range(ack_start, len(dmrs)):
        if remaining <= 0:
            break
        reserved[symbol] = spread(available[symbol], remaining, bits_per_re)
        remaining -= len(reserved[symbol]) * bits_per_re

    # Place CSI part 1 around the reserved REs and CSI part 2 over them (steps 3 and 4)
    reserved_sets = [set(symbol) for symbol in reserved]
    place_stream(owners, available, CSI1, descriptor.g_csi1, 0, bits_per_re, exclude=reserved_sets)
    place_stream(owners, available, CSI2, descriptor.g_csi2, 0, bits_per_re)

    # Puncture UL-SCH or CSI part 2 with HARQ-ACK (step 5)
    remaining = descriptor.g_ack
    for symbol in range(ack_start, len(dmrs)):
        if remaining <= 0:
            break
        punctured = spread(reserved[symbol], remaining, bits_per_re)
        for element in punctured:
            displaced[symbol][element] = owners[symbol][element]
            owners[symbol][element] = ACK
        remaining -= len(punctured) * bits_per_re
    return owners, displaced


def resource_map(descriptor):
    # Return, per OFDM symbol of the allocation, the owner of each RE in output order
    return placement(descriptor)[0]


def ulsch_capacity(descriptor):
    # Count UL-SCH REs before the HARQ-ACK puncture
    bits_per_re = layer_count(descriptor) * descriptor.qm
    owners, displaced = placement(descriptor)
    count = 0
    for symbol_owners, symbol_displaced in zip(owners, displaced):
        for owner, before in zip(symbol_owners, symbol_displaced):
            count += (before if before is not None else owner) == ULSCH
    return bits_per_re * count


def multiplex(descriptor, ulsch_bits, ulsch_blocks, uci_streams):
    # Return output bits, placeholder marks, owners and code-block index per bit (-1: none)
    bits_per_re = layer_count(descriptor) * descriptor.qm
    patterns = (descriptor.ack_ph, descriptor.csi1_ph, descriptor.csi2_ph)
    positions = [0, 0, 0, 0]
    bits = []
    marks = []
    owners = []
    blocks = []
    resource_owners, displaced = placement(descriptor)
    for symbol_owners, symbol_displaced in zip(resource_owners, displaced):
        for owner, before in zip(symbol_owners, symbol_displaced):

            # Skip the bits that a HARQ-ACK puncture consumes
            if before is not None:
                positions[before] += bits_per_re

            for _ in range(bits_per_re):
                position = positions[owner]
                positions[owner] += 1
                owners.append(owner)
                if owner == ULSCH:
                    if position < len(ulsch_bits):
                        bits.append(ulsch_bits[position])
                        blocks.append(ulsch_blocks[position])
                    else:
                        bits.append(0)
                        blocks.append(-1)
                    marks.append(PLAIN)
                else:
                    bits.append(uci_streams[owner][position])
                    blocks.append(-1)
                    marks.append(placeholder_mark(position, patterns[owner], descriptor.qm))
    return bits, marks, owners, blocks


# Scrambling

def gold_sequence(c_init, length):
    # Length-31 Gold sequence of TS 38.211 clause 5.2.1, registers held as integers
    x1 = 1
    x2 = c_init
    sequence = []
    for step in range(1600 + length):
        if step >= 1600:
            sequence.append((x1 ^ x2) & 1)
        x1_next = (x1 ^ (x1 >> 3)) & 1
        x2_next = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (x1_next << 30)
        x2 = (x2 >> 1) | (x2_next << 30)
    return sequence


def scrambling_init(descriptor, carriers):
    registers = carriers[descriptor.carrier]
    nid = registers.nid_data if descriptor.nid_select else registers.nid_cell
    return registers.rnti * (1 << 15) + nid


def scramble(bits, marks, c_init):
    sequence = gold_sequence(c_init, len(bits))
    output = []
    for index, bit in enumerate(bits):
        if marks[index] == X_PLACEHOLDER:
            output.append(1)
        elif marks[index] == Y_PLACEHOLDER:
            output.append(output[index - 1])
        else:
            output.append(bit ^ sequence[index])
    return output


# Words

def bits_to_words(bits, width):
    words = []
    for start in range(0, len(bits), width):
        word = 0
        for offset, bit in enumerate(bits[start:start + width]):
            word |= bit << offset
        words.append(word)
    return words


def words_to_bits(words, width, length):
    bits = []
    for word in words:
        bits.extend((word >> offset) & 1 for offset in range(width))
    return bits[:length]


# Whole context

def run_context(descriptor, carriers, tb_bits, uci_streams):
    result = ContextResult()
    result.code_blocks = code_blocks(tb_bits, descriptor)
    result.codewords = [ldpc_stand_in(block, descriptor) for block in result.code_blocks]

    ulsch_blocks = []
    for index, codeword in enumerate(result.codewords):
        e = block_e(descriptor, index)
        selected = bit_selection(codeword, descriptor, e)
        result.rate_matched.append(interleave(selected, descriptor.qm))
        result.block_sizes.append(e)
        result.ulsch.extend(result.rate_matched[-1])
        ulsch_blocks.extend([index] * e)

    bits, marks, owners, blocks = multiplex(descriptor, result.ulsch, ulsch_blocks, uci_streams)
    result.c_init = scrambling_init(descriptor, carriers)
    result.output_bits = scramble(bits, marks, result.c_init)
    result.output_words = bits_to_words(result.output_bits, 64)
    result.output_blocks = blocks
    result.output_owners = owners
    return result


# Descriptors from grant parameters

@dataclass
class Grant:
    tbs: int
    prbs: int
    symbols: int = 14
    first_symbol: int = 0
    dmrs_mask: int = 1 << 2
    dmrs_data: int = 0
    qm: int = 2
    layers: int = 1
    rv: int = 0
    base_graph: int = 0
    g_ack: int = 0
    g_ack_reserved: int = 0
    g_csi1: int = 0
    g_csi2: int = 0
    ack_ph: int = 0
    csi1_ph: int = 0
    csi2_ph: int = 0
    tbs_lbrm: int = 0
    ulsch_shortfall: int = 0
    carrier: int = 0
    nid_select: int = 0
    deadline: int = 0
    urllc: int = 0


def choose_base_graph(tbs, rate):
    # TS 38.212 clause 6.2.2, with the effective code rate standing in for the MCS rate
    if tbs <= 292 or (tbs <= 3824 and rate <= 0.67) or rate <= 0.25:
        return 2
    return 1


def make_descriptor(grant):
    descriptor = Descriptor(
        deadline=grant.deadline, urllc=grant.urllc, carrier=grant.carrier,
        nid_select=grant.nid_select, tbs=grant.tbs, qm=grant.qm, layers=grant.layers - 1,
        ack_ph=grant.ack_ph, csi1_ph=grant.csi1_ph, csi2_ph=grant.csi2_ph,
        dmrs_mask=grant.dmrs_mask, dmrs_data=grant.dmrs_data,
        first_symbol=grant.first_symbol, symbols=grant.symbols, prbs=grant.prbs,
        g_ack=grant.g_ack, g_ack_reserved=grant.g_ack_reserved, g_csi1=grant.g_csi1, g_csi2=grant.g_csi2)

    # Check UCI sizes against the RE size
    bits_per_re = grant.layers * grant.qm
    for length in (grant.g_ack, grant.g_ack_reserved, grant.g_csi1, grant.g_csi2):
        if length % bits_per_re:
            raise ValueError("coded UCI size is not a multiple of NL Qm")
    if grant.g_ack_reserved and grant.g_ack > grant.g_ack_reserved:
        raise ValueError("HARQ-ACK exceeds its reserved bits")

    # Segment the transport block
    capacity = ulsch_capacity(descriptor)
    base_graph = grant.base_graph or choose_base_graph(grant.tbs, grant.tbs / max(capacity, 1))
    count, k_prime, zc = segmentation_parameters(grant.tbs, base_graph)
    descriptor.bg = base_graph - 1
    descriptor.cb_count = count
    descriptor.k_prime = k_prime
    descriptor.zc = zc

    # Size the circular buffer
    n = codeword_length(descriptor)
    descriptor.ncb = n
    if grant.tbs_lbrm:
        descriptor.ncb = min(n, 3 * grant.tbs_lbrm // (2 * count))
    descriptor.k0 = redundancy_start(base_graph, grant.rv, descriptor.ncb, zc)

    # Split G over the code blocks (TS 38.212 clause 5.4.2.1)
    total = capacity - grant.ulsch_shortfall
    if total % bits_per_re or total <= 0:
        raise ValueError("UL-SCH bits are not a positive multiple of NL Qm")
    symbols_total = total // bits_per_re
    descriptor.c0 = count - symbols_total % count
    descriptor.e_small = bits_per_re * (symbols_total // count)
    return descriptor
