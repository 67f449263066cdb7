# ULBP reference model checks

import math
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import ulbp_model as model  # noqa: E402

# Full generator polynomials of TS 38.212 clause 5.1, leading term included
GENERATORS = {
    "crc24a": [24, 23, 18, 17, 14, 11, 10, 7, 6, 5, 4, 3, 1, 0],
    "crc24b": [24, 23, 6, 5, 1, 0],
    "crc16": [16, 12, 5, 0],
}

# Check values of the CRC catalogue for the ASCII string 123456789
CATALOGUE_CHECKS = {"crc24a": 0xCDE703, "crc24b": 0x23EF52, "crc16": 0x31C3}


def long_division_parity(bits, name):
    # Divide a(D) D^L by g(D) on a list of coefficients, highest power first
    exponents = GENERATORS[name]
    length = exponents[0]
    generator = [1 if length - position in exponents else 0 for position in range(length + 1)]
    dividend = list(bits) + [0] * length
    for position in range(len(bits)):
        if dividend[position]:
            for offset, coefficient in enumerate(generator):
                dividend[position + offset] ^= coefficient
    return dividend[-length:]


def straightforward_gold(c_init, length):
    # TS 38.211 clause 5.2.1 written out on lists
    nc = 1600
    total = nc + length
    x1 = [1] + [0] * 30 + [0] * total
    x2 = [(c_init >> index) & 1 for index in range(31)] + [0] * total
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(length)]


def ascii_bits(text):
    bits = []
    for byte in text.encode():
        bits.extend((byte >> (7 - shift)) & 1 for shift in range(8))
    return bits


def example_grant(**changes):
    parameters = dict(tbs=8456, prbs=20, symbols=14, dmrs_mask=(1 << 2) | (1 << 11), qm=4, layers=2,
                      g_ack=480, g_csi1=1200, g_csi2=2400, ack_ph=1, csi1_ph=2)
    parameters.update(changes)
    return model.Grant(**parameters)


# CRC

def test_crc_against_long_division():
    generator = random.Random(1)
    for name in GENERATORS:
        for length in list(range(0, 40)) + [100, 257, 1000]:
            bits = [generator.randrange(2) for _ in range(length)]
            assert model.crc_parity(bits, name) == long_division_parity(bits, name), (name, length)


def test_crc_catalogue_vectors():
    bits = ascii_bits("123456789")
    for name, expected in CATALOGUE_CHECKS.items():
        parity = model.crc_parity(bits, name)
        value = int("".join(str(bit) for bit in parity), 2)
        assert value == expected, (name, hex(value))


def test_crc_codeword_divides():
    generator = random.Random(2)
    bits = [generator.randrange(2) for _ in range(500)]
    for name in GENERATORS:
        codeword = bits + model.crc_parity(bits, name)
        assert long_division_parity(codeword, name) == [0] * GENERATORS[name][0], name


def test_transport_block_crc_choice():
    assert model.transport_block_crc_name(3824) == "crc16"
    assert model.transport_block_crc_name(3840) == "crc24a"
    assert model.transport_block_crc_name(24) == "crc16"


# Gold sequence

def test_gold_sequence_start():
    for c_init in (0, 0x4321 * (1 << 15) + 517, (1 << 31) - 1):
        assert model.gold_sequence(c_init, 3000) == straightforward_gold(c_init, 3000), hex(c_init)


# Interleaver

def test_interleaver_inverse():
    generator = random.Random(3)
    for qm in model.VALID_QM:
        for rows in (1, 7, 64, 1001):
            bits = [generator.randrange(2) for _ in range(qm * rows)]
            assert model.deinterleave(model.interleave(bits, qm), qm) == bits, (qm, rows)


def test_interleaver_order():
    assert model.interleave(list(range(8)), 2) == [0, 4, 1, 5, 2, 6, 3, 7]
    assert model.interleave(list(range(12)), 6) == [0, 2, 4, 6, 8, 10, 1, 3, 5, 7, 9, 11]
    assert model.interleave(list(range(5)), 1) == list(range(5))


# Segmentation

def check_blocks(tbs, base_graph, expected):
    count, k_prime, zc = model.segmentation_parameters(tbs, base_graph)
    assert (count, k_prime, zc) == expected, (tbs, base_graph, count, k_prime, zc)

    descriptor = model.Descriptor(tbs=tbs, cb_count=count, k_prime=k_prime, zc=zc, bg=base_graph - 1)
    tb_bits = model.transport_block(f"segmentation/{tbs}", tbs)
    blocks = model.code_blocks(tb_bits, descriptor)
    k = model.code_block_size(descriptor)
    assert len(blocks) == count
    assert all(len(block) == k for block in blocks)
    assert all(block[k_prime:] == [0] * (k - k_prime) for block in blocks)

    crc_name = model.transport_block_crc_name(tbs)
    b = tb_bits + long_division_parity(tb_bits, crc_name)
    if count == 1:
        assert blocks[0][:k_prime] == b
        return
    payload = []
    for block in blocks:
        assert long_division_parity(block[:k_prime], "crc24b") == [0] * 24
        payload.extend(block[:k_prime - 24])
    assert payload == b


def test_segmentation_sizes():
    check_blocks(3824, 1, (1, 3840, 176))
    check_blocks(3840, 1, (1, 3864, 176))
    check_blocks(3840, 2, (2, 1956, 208))
    check_blocks(296616, 1, (36, 8264, 384))
    check_blocks(200, 2, (1, 216, 28))


def test_lifting_sizes():
    assert len(model.LIFTING_SIZES) == 51
    assert model.LIFTING_SIZES[0] == 2 and model.LIFTING_SIZES[-1] == 384
    assert 176 in model.LIFTING_SIZES and 208 in model.LIFTING_SIZES and 200 not in model.LIFTING_SIZES


# Rate matching

def test_bit_selection_skips_fillers():
    descriptor = model.Descriptor(tbs=200, cb_count=1, k_prime=216, zc=36, bg=1)
    n = model.codeword_length(descriptor)
    descriptor.ncb = n - 100
    descriptor.k0 = model.redundancy_start(2, 2, descriptor.ncb, descriptor.zc)
    codeword = list(range(n))
    filler_start, filler_end = 216 - 2 * 36, 10 * 36 - 2 * 36
    order = [index for index in range(descriptor.ncb) if not filler_start <= index < filler_end]
    start = next(position for position, index in enumerate(order) if index >= descriptor.k0)
    expected = [order[(start + step) % len(order)] for step in range(3 * descriptor.ncb)]
    assert model.bit_selection(codeword, descriptor, len(expected)) == expected


def test_redundancy_starts():
    assert [model.redundancy_start(1, rv, 25344, 384) for rv in range(4)] == [0, 6528, 12672, 21504]
    assert [model.redundancy_start(2, rv, 19200, 384) for rv in range(4)] == [0, 4992, 9600, 16512]


def test_e_split():
    for qm in model.VALID_QM:
        for layers in (1, 2, 3):
            grant = example_grant(qm=qm, layers=layers, tbs=60000 if qm >= 4 else 9992,
                                  g_ack=0, g_csi1=0, g_csi2=0, prbs=40)
            descriptor = model.make_descriptor(grant)
            sizes = [model.block_e(descriptor, index) for index in range(descriptor.cb_count)]
            assert sum(sizes) == model.ulsch_capacity(descriptor), (qm, layers)
            assert all(size % (qm * layers) == 0 for size in sizes)
            assert max(sizes) - min(sizes) <= qm * layers


# UCI multiplexing

def check_placement(grant):
    descriptor = model.make_descriptor(grant)
    bits_per_re = grant.layers * grant.qm
    subcarriers = 12 * grant.prbs
    owners = model.resource_map(descriptor)
    dmrs = model.dmrs_symbols(descriptor)

    # Check RE counts per symbol
    for symbol, symbol_owners in enumerate(owners):
        if dmrs[symbol]:
            assert len(symbol_owners) == (subcarriers // 2 if grant.dmrs_data else 0)
            assert set(symbol_owners) <= {model.ULSCH}
        else:
            assert len(symbol_owners) == subcarriers

    # Check HARQ-ACK starts at the first non-DMRS symbol after the first DMRS symbol
    mask = [(grant.dmrs_mask >> (grant.first_symbol + symbol)) & 1 for symbol in range(grant.symbols)]
    ack_start = next(symbol for symbol in range(mask.index(1), grant.symbols) if not mask[symbol])
    ack_symbols = [symbol for symbol, symbol_owners in enumerate(owners) if model.ACK in symbol_owners]
    if grant.g_ack:
        assert ack_symbols[0] == ack_start, (ack_symbols, ack_start)

    # Check every stream is complete
    counts = {owner: 0 for owner in (model.ACK, model.CSI1, model.CSI2, model.ULSCH)}
    for symbol_owners in owners:
        for owner in symbol_owners:
            counts[owner] += 1
    assert counts[model.ACK] * bits_per_re == grant.g_ack
    assert counts[model.CSI1] * bits_per_re == grant.g_csi1
    assert counts[model.CSI2] * bits_per_re == grant.g_csi2
    assert counts[model.ULSCH] * bits_per_re == model.ulsch_capacity(descriptor)

    # Check every stream bit goes out once, in order
    streams = [[(stream, position) for position in range(length)]
               for stream, length in ((0, grant.g_ack), (1, grant.g_csi1), (2, grant.g_csi2))]
    ulsch = [(3, position) for position in range(model.ulsch_capacity(descriptor))]
    blocks = [0] * len(ulsch)
    bits, marks, stream_owners, _ = model.multiplex(descriptor, ulsch, blocks, streams)
    total = sum(len(symbol_owners) for symbol_owners in owners) * bits_per_re
    assert len(bits) == total
    for stream in range(4):
        placed = [bit for bit in bits if bit[0] == stream]
        assert placed == [(stream, position) for position in range(len(placed))]
    assert len(set(bits)) == total


def test_uci_placement_totals():
    check_placement(example_grant())
    check_placement(example_grant(dmrs_data=1))
    check_placement(example_grant(qm=2, layers=1, prbs=50, g_ack=1200, g_csi1=1202, g_csi2=0,
                                  tbs=8456))
    check_placement(example_grant(qm=6, layers=1, prbs=3, symbols=4, first_symbol=8,
                                  dmrs_mask=1 << 8, g_ack=6, g_csi1=360, g_csi2=30, tbs=1000))
    check_placement(example_grant(qm=8, layers=2, prbs=2, g_ack=16, g_csi1=3200, g_csi2=16, tbs=2000))


def one_symbol(g_ack, g_ack_reserved, g_csi1=0, g_csi2=0):
    # DMRS symbol 0 without data, then one symbol of 12 REs at Q = 2
    return model.Descriptor(qm=2, layers=0, prbs=1, symbols=2, first_symbol=0, dmrs_mask=1,
                            g_ack=g_ack, g_ack_reserved=g_ack_reserved, g_csi1=g_csi1, g_csi2=g_csi2)


def placed_res(descriptor):
    # Return the (stream, first position) of each RE of the output, for Q = 2
    capacity = model.ulsch_capacity(descriptor)
    ulsch = [(model.ULSCH, position) for position in range(capacity)]
    streams = [[(stream, position) for position in range(length)]
               for stream, length in enumerate((descriptor.g_ack, descriptor.g_csi1, descriptor.g_csi2))]
    bits, _, _, _ = model.multiplex(descriptor, ulsch, [0] * capacity, streams)
    assert all(bits[index + 1] == (bits[index][0], bits[index][1] + 1) for index in range(0, len(bits), 2))
    return bits[::2]


A, C1, C2, U = model.ACK, model.CSI1, model.CSI2, model.ULSCH


def test_reserved_one_ack_bit():
    # Reserve REs 0 and 6, puncture RE 0, UL-SCH bits 0 and 1 are not sent
    descriptor = one_symbol(g_ack=2, g_ack_reserved=4)
    assert model.ulsch_capacity(descriptor) == 24
    assert placed_res(descriptor) == [(A, 0)] + [(U, 2 * re) for re in range(1, 12)]


def test_reserved_two_ack_bits():
    descriptor = one_symbol(g_ack=4, g_ack_reserved=4)
    assert model.ulsch_capacity(descriptor) == 24
    expected = [(A, 0)] + [(U, 2 * re) for re in range(1, 6)] + [(A, 2)] + [(U, 2 * re) for re in range(7, 12)]
    assert placed_res(descriptor) == expected


def test_reserved_three_res():
    # Reserve REs 0, 4 and 8 (d = 4), then two HARQ-ACK REs at d = 1 within that list
    descriptor = one_symbol(g_ack=4, g_ack_reserved=6)
    expected = [(A, 0)] + [(U, 2 * re) for re in range(1, 4)] + [(A, 2)] + [(U, 2 * re) for re in range(5, 12)]
    assert placed_res(descriptor) == expected


def test_reserved_no_ack_bits():
    # Reserved REs that HARQ-ACK does not take carry UL-SCH
    descriptor = one_symbol(g_ack=0, g_ack_reserved=4)
    assert placed_res(descriptor) == [(U, 2 * re) for re in range(12)]


def test_reserved_with_csi_part_1():
    # CSI part 1 avoids REs 0 and 6 and takes 1, 4 and 8 (d = 3 over ten REs)
    descriptor = one_symbol(g_ack=4, g_ack_reserved=4, g_csi1=6)
    assert model.ulsch_capacity(descriptor) == 18
    expected = [(A, 0), (C1, 0), (U, 2), (U, 4), (C1, 2), (U, 6), (A, 2), (U, 10), (C1, 4), (U, 12),
                (U, 14), (U, 16)]
    assert placed_res(descriptor) == expected


def test_reserved_with_csi_parts_1_and_2():
    # CSI part 2 takes REs 0, 3, 6 and 9 (d = 2 over nine REs), so HARQ-ACK punctures CSI part 2
    descriptor = one_symbol(g_ack=4, g_ack_reserved=4, g_csi1=6, g_csi2=8)
    assert model.ulsch_capacity(descriptor) == 10
    expected = [(A, 0), (C1, 0), (U, 0), (C2, 2), (C1, 2), (U, 2), (A, 2), (U, 4), (C1, 4), (C2, 6),
                (U, 6), (U, 8)]
    assert placed_res(descriptor) == expected

    # Count the CSI part 2 bits under HARQ-ACK as passed
    progress = model.stream_positions(descriptor, word_bits=2)
    assert progress[0] == (2, 0, 2) and progress[6] == (4, 4, 6) and progress[-1] == (4, 6, 8)


def test_reserved_one_ack_bit_with_csi():
    descriptor = one_symbol(g_ack=2, g_ack_reserved=4, g_csi1=6, g_csi2=8)
    assert model.ulsch_capacity(descriptor) == 10
    expected = [(A, 0), (C1, 0), (U, 0), (C2, 2), (C1, 2), (U, 2), (C2, 4), (U, 4), (C1, 4), (C2, 6),
                (U, 6), (U, 8)]
    assert placed_res(descriptor) == expected


def test_reserved_over_two_symbols():
    # Twelve reserved REs at Q = 2 fill symbol 1 and HARQ-ACK then punctures REs 0 and 6 of it
    descriptor = model.Descriptor(qm=2, layers=0, prbs=1, symbols=3, first_symbol=0, dmrs_mask=1,
                                  g_ack=4, g_ack_reserved=26)
    owners, displaced = model.placement(descriptor)
    assert [re for re, owner in enumerate(owners[1]) if owner == A] == [0, 6]
    assert A not in owners[2]
    assert displaced[1][0] == displaced[1][6] == U
    assert model.ulsch_capacity(descriptor) == 48


def test_reserved_after_first_dmrs():
    # Symbol 0 carries CSI part 1 only, because HARQ-ACK starts after the DMRS of symbol 1
    descriptor = model.Descriptor(qm=2, layers=0, prbs=1, symbols=3, first_symbol=0, dmrs_mask=2,
                                  g_ack=2, g_ack_reserved=4, g_csi1=6)
    owners, displaced = model.placement(descriptor)
    assert [re for re, owner in enumerate(owners[0]) if owner == C1] == [0, 4, 8]
    assert [re for re, owner in enumerate(owners[2]) if owner == A] == [0]
    assert displaced[2][0] == U and set(displaced[0]) == {None}
    assert model.ulsch_capacity(descriptor) == 2 * (9 + 12)


def test_uci_spread():
    # Stream smaller than a symbol is spread with distance d
    grant = example_grant(qm=2, layers=1, prbs=1, g_ack=8, g_csi1=0, g_csi2=0, tbs=56,
                          symbols=4, first_symbol=0, dmrs_mask=1)
    owners = model.resource_map(model.make_descriptor(grant))
    assert [index for index, owner in enumerate(owners[1]) if owner == model.ACK] == [0, 3, 6, 9]


# Scrambling

def test_placeholder_marks():
    marks = [model.placeholder_mark(position, 1, 4) for position in range(8)]
    assert marks == [0, 2, 1, 1, 0, 2, 1, 1]
    marks = [model.placeholder_mark(position, 2, 6) for position in range(6)]
    assert marks == [0, 0, 1, 1, 1, 1]
    assert model.placeholder_mark(1, 1, 1) == model.PLAIN


def test_scramble_placeholders():
    bits = [0, 1, 0, 1, 0, 0, 1, 1]
    marks = [0, 2, 1, 1, 0, 0, 2, 1]
    c_init = 12345
    sequence = straightforward_gold(c_init, len(bits))
    output = model.scramble(bits, marks, c_init)
    assert output[0] == bits[0] ^ sequence[0]
    assert output[1] == output[0]
    assert output[2] == 1 and output[3] == 1 and output[7] == 1
    assert output[6] == output[5] == bits[5] ^ sequence[5]


# Descriptor

def test_descriptor_layout():
    descriptor = model.Descriptor(tbs=1, qm=0, g_csi2=0x8001, deadline=0xFFFFF, reserved=0x1FF)
    beat0, beat1 = model.pack_descriptor(descriptor)
    assert beat0 == (1 << 24) | 0xFFFFF | (0x1FF << 119)
    assert beat1 == 0x8001 << 112
    beat0, beat1 = model.pack_descriptor(model.Descriptor(qm=0, g_ack_reserved=0xFFFF, reserved_high=0xF))
    assert beat0 == 0 and beat1 == 0xFFFFF << 20
    assert model.unpack_descriptor(0, 1 << 36).reserved_high == 1
    total = sum(width for _, _, width in model.DESCRIPTOR_LAYOUT)
    assert total == 256
    covered = set()
    for _, position, width in model.DESCRIPTOR_LAYOUT:
        bits = set(range(position, position + width))
        assert not covered & bits
        covered |= bits


def test_descriptor_round_trip():
    descriptor = model.make_descriptor(example_grant(deadline=0x12345, urllc=1, carrier=3, nid_select=1))
    assert model.unpack_descriptor(*model.pack_descriptor(descriptor)) == descriptor


def test_rejection_causes():
    good = model.make_descriptor(example_grant())
    assert model.rejection_cause(good, 4, set()) == 0
    assert model.rejection_cause(good, 4, {4}) == 1
    assert model.rejection_cause(good, 4, set(), framing_error=True) == 3

    # Accept coded UCI that does not fit the slot, because it is fetched in pieces
    oversize = model.make_descriptor(example_grant(g_csi2=256 * 128 - 128 * math.ceil(good.ncb / 128)
                                                   - 128 * 4 - 128 * 10 + 8))
    assert model.uci_entry_count(oversize) == 257
    assert model.rejection_cause(oversize, 4, set()) == 0

    for name, value in (("qm", 3), ("cb_count", 0), ("c0", good.cb_count + 1), ("zc", 0),
                        ("ncb", 0), ("ncb", 25345), ("k0", good.ncb), ("symbols", 0),
                        ("first_symbol", 1), ("prbs", 0), ("prbs", 274)):
        changed = model.unpack_descriptor(*model.pack_descriptor(good))
        setattr(changed, name, value)
        assert model.rejection_cause(changed, 4, set()) == 4, name
    changed = model.unpack_descriptor(*model.pack_descriptor(good))
    changed.k_prime = model.code_block_size(changed) + 1
    assert model.rejection_cause(changed, 4, set()) == 4


def test_grant_framing():
    intake = model.GrantIntake()
    assert intake.beat(3, 0, 10) is None
    assert intake.beat(3, 1, 11) == (3, 10, 11, False)
    assert intake.beat(5, 1, 12) == (5, None, 12, True)
    assert intake.beat(6, 0, 13) is None
    assert intake.beat(7, 1, 14) == (7, 13, 14, True)
    assert intake.beat(8, 0, 15) is None
    assert intake.beat(8, 0, 16) is None
    assert intake.beat(8, 1, 17) == (8, 16, 17, False)


# Whole chain

def test_ldpc_stand_in():
    descriptor = model.make_descriptor(example_grant())
    tb_bits = model.transport_block("chain", descriptor.tbs)
    block = model.code_blocks(tb_bits, descriptor)[0]
    codeword = model.ldpc_stand_in(block, descriptor)
    k = model.code_block_size(descriptor)
    assert len(codeword) == model.codeword_length(descriptor)
    assert codeword[:k - 2 * descriptor.zc] == block[2 * descriptor.zc:]
    flipped = list(block)
    flipped[0] ^= 1
    other = model.ldpc_stand_in(flipped, descriptor)
    assert other[k - 2 * descriptor.zc:] != codeword[k - 2 * descriptor.zc:]


def test_chain_descrambles():
    grant = example_grant(ack_ph=1, csi1_ph=2, csi2_ph=0)
    descriptor = model.make_descriptor(grant)
    carriers = [model.CarrierRegisters(rnti=0x4601, nid_data=33, nid_cell=901)] * 4
    tb_bits = model.transport_block("descramble", descriptor.tbs)
    streams = [model.uci_stream(f"descramble/{index}", length, pattern, descriptor.qm)
               for index, (length, pattern) in enumerate(((grant.g_ack, 1), (grant.g_csi1, 2), (grant.g_csi2, 0)))]
    result = model.run_context(descriptor, carriers, tb_bits, streams)
    sequence = straightforward_gold(901 + 0x4601 * (1 << 15), len(result.output_bits))
    plain = [bit ^ chip for bit, chip in zip(result.output_bits, sequence)]

    # Check the UL-SCH bits come back as the interleaved code blocks
    ulsch = [bit for bit, owner in zip(plain, result.output_owners) if owner == model.ULSCH]
    assert ulsch == result.ulsch
    for index, codeword in enumerate(result.codewords):
        start = sum(result.block_sizes[:index])
        rows = model.deinterleave(ulsch[start:start + result.block_sizes[index]], descriptor.qm)
        assert rows == model.bit_selection(codeword, descriptor, result.block_sizes[index])
    assert len(result.output_words) == math.ceil(len(result.output_bits) / 64)


# Committed cases

CASES_FOLDER = Path(__file__).resolve().parent / "cases"
CASE_SETS = ("basic", "workload", "coding", "direct", "preempt", "schedule", "stalls", "straddles", "uci")


def read_hex(folder, name):
    lines = (folder / name).read_text().splitlines()
    assert lines[0].startswith("// Generated by model/make_cases.py"), name
    return [int(line, 16) for line in lines[1:]]


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def check_case_set(folder):
    run = read_hex(folder, "run.hex")
    beats = read_hex(folder, "grants.hex")
    jobs = read_hex(folder, "jobs.hex")
    blocks = read_hex(folder, "blocks.hex")
    registers = read_hex(folder, "registers.hex")
    data = {name: read_hex(folder, f"{name}.hex") for name in ("tb", "cb", "cw", "uci", "mod", "mod_blocks",
                                                               "mod_uci")}
    assert run[0] == 1
    assert run[1:] == [len(beats), len(jobs) // 32, len(registers), len(blocks) // 8, len(data["tb"]),
                       len(data["cb"]), len(data["cw"]), len(data["uci"]), len(data["mod"])]
    assert len(data["mod_blocks"]) == len(data["mod"])
    assert len(data["mod_uci"]) == len(data["mod"])

    # Rebuild the carrier registers from the writes
    carriers = [model.CarrierRegisters() for _ in range(4)]
    names = {0x0: "rnti", 0x4: "nid_data", 0x8: "nid_cell"}
    for write in registers:
        address = write >> 32
        setattr(carriers[(address - 0x20) // 0x10], names[(address - 0x20) % 0x10], write & 0xFFFFFFFF)

    # Note the jobs whose carrier the bench inverts while they are displaced, which can scramble with those values
    inverted = {field_of(beat, 176, 16) for beat in beats if field_of(beat, 240, 8) & 8}

    # Pair the beats into descriptors
    descriptors = {}
    pending = None
    for beat in beats:
        job = field_of(beat, 152, 16)
        if not field_of(beat, 136, 1):
            pending = beat
            continue
        assert field_of(beat, 144, 8) == jobs[32 * job + 1]
        assert field_of(beat, 128, 5) == jobs[32 * job]
        if pending is not None and field_of(pending, 152, 16) == job:
            descriptors[job] = model.unpack_descriptor(field_of(pending, 0, 128), field_of(beat, 0, 128))
        pending = None

    # Recompute every accepted job from the words the testbench hands over
    for job, descriptor in descriptors.items():
        record = jobs[32 * job:32 * job + 32]
        if record[1]:
            assert record[21] == 0
            continue
        assert record[4] == descriptor.qm and record[5] == descriptor.carrier and record[7] == descriptor.cb_count
        tb_bits = model.words_to_bits(data["tb"][record[8]:record[8] + record[9]], 64, descriptor.tbs)
        code_blocks = model.code_blocks(tb_bits, descriptor)
        streams = []
        for stream, length in enumerate((descriptor.g_ack, descriptor.g_csi1, descriptor.g_csi2)):
            offset, count = record[14 + 2 * stream], record[15 + 2 * stream]
            assert count == math.ceil(length / 32)
            streams.append(model.words_to_bits(data["uci"][offset:offset + count], 32, length))
        ulsch = []
        ulsch_blocks = []
        for index, block in enumerate(code_blocks):
            cb_start = record[10] + index * record[11]
            assert data["cb"][cb_start:cb_start + record[11]] == model.bits_to_words(block, 64)
            cw_start = record[12] + index * record[13]
            codeword = model.words_to_bits(data["cw"][cw_start:cw_start + record[13]], 64,
                                           model.codeword_length(descriptor))
            assert codeword[:len(block) - 2 * descriptor.zc] == block[2 * descriptor.zc:]
            e = model.block_e(descriptor, index)
            assert blocks[8 * (record[6] + index)] == e
            ulsch.extend(model.interleave(model.bit_selection(codeword, descriptor, e), descriptor.qm))
            ulsch_blocks.extend([index] * e)
        bits, marks, _, _ = model.multiplex(descriptor, ulsch, ulsch_blocks, streams)
        choices = [carriers]
        if job in inverted:
            registers = carriers[descriptor.carrier]
            choices.append(list(carriers))
            choices[1][descriptor.carrier] = model.CarrierRegisters(rnti=~registers.rnti & 0xFFFF,
                                                                    nid_data=~registers.nid_data & 0x3FF,
                                                                    nid_cell=~registers.nid_cell & 0x3FF)
        outputs = [model.scramble(bits, marks, model.scrambling_init(descriptor, choice)) for choice in choices]
        assert data["mod"][record[20]:record[20] + record[21]] in [model.bits_to_words(output, 64)
                                                                   for output in outputs]

        # Check each stream ends at its length, consumed bits included
        last = data["mod_uci"][record[20] + record[21] - 1]
        for stream, length in enumerate((descriptor.g_ack, descriptor.g_csi1, descriptor.g_csi2)):
            assert (last >> (16 * stream)) & 0xFFFF <= length


def test_cases_read_back():
    for name in CASE_SETS:
        check_case_set(CASES_FOLDER / name)


# Runner for use without pytest

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
