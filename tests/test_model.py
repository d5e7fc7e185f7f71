import pathlib
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import npd_model as npd  # noqa: E402
from npd_model import (  # noqa: E402
    NpdModel, flush_packet, grid_words, header, register_address, register_packet,
    round_packet, weight_packet, words_per_grid,
)

X, Z = 0, 1


def bit(*sites):
    value = 0
    for s in sites:
        value |= 1 << s
    return value


def zero_network():
    layer1 = np.zeros((2, 8, 27), dtype=np.int64)
    layer2 = np.zeros((2, 8, 216), dtype=np.int64)
    layer3 = np.zeros((2, 2, 8), dtype=np.int64)
    return layer1, layer2, layer3


def configure(model, layer1, layer2, layer3, registers=()):
    per_grid = words_per_grid(model.lanes)
    for g in range(2):
        for k, word in enumerate(grid_words(model.lanes, layer1[g], layer2[g], layer3[g])):
            model.push(weight_packet(g * per_grid + k, word))
    for address, value in registers:
        model.push(register_packet(address, value))


def thresholds(value=1):
    return [(register_address(g, npd.REG_THRESH + o), value) for g in range(2) for o in range(2)]


def identity(logit=0):
    """Channel 0 follows the site's own syndrome into logit 0 (flip) or 1 (fault)."""
    layer1, layer2, layer3 = zero_network()
    layer1[:, 0, 13] = 1
    layer2[:, 0, 8 * 13] = 1
    layer3[:, logit, 0] = 1
    return layer1, layer2, layer3


def identity_model(logit=0, registers=(), lanes=32):
    model = NpdModel(lanes, trace=True)
    configure(model, *identity(logit), list(thresholds()) + list(registers))
    return model


def send_rounds(model, rounds):
    for x_bits, z_bits in rounds:
        model.push(round_packet(x_bits, z_bits))


# single syndromes and record format

def test_single_x_syndrome_flips_site_and_right_neighbor():
    model = identity_model()
    send_rounds(model, [(bit(19), 0), (0, 0), (0, 0)])
    assert model.res_beats == [1 << 20, 1 << 40]
    assert model.cor_beats == [0, 1 << 19, 0, 0, 0, 0]


def test_single_z_syndrome_flips_site_and_lower_neighbor():
    model = identity_model()
    send_rounds(model, [(0, bit(15)), (0, 0), (0, 0)])
    assert model.res_beats == [0, (1 << 40) | (1 << 23)]
    assert model.cor_beats == [0, 0, 1 << 23, 0, 0, 0]


def test_record_waits_for_two_more_rounds():
    model = identity_model()
    send_rounds(model, [(bit(3), 0), (0, 0)])
    assert model.res_beats == [] and model.cor_beats == []
    send_rounds(model, [(0, 0)])
    assert len(model.records) == 1 and model.records[0]["center"] == 0


def test_record_beats_carry_round_number():
    assert npd.residual_beats(65537, bit(0), bit(39)) == [
        (1 << 48) | 1, (1 << 48) | (1 << 40) | (1 << 39)]
    beats = npd.correction_beats(0x1234, bit(39), bit(0), bit(1), bit(39))
    # bits 39, 40, 81 and 159 of the 160-bit vector
    assert beats == [0x1234, 0, 1 << 7 | 1 << 8, 1 << 17, 0, 1 << 31]


# arithmetic

@pytest.mark.parametrize("biased, shift, expected", [
    (-5, 1, -2), (5, 1, 3), (-7, 1, -3), (7, 1, 4), (-6, 2, -1), (6, 2, 2),
    (-10, 2, -2), (-32768, 15, -1), (32767, 15, 1), (9, 0, 9),
])
def test_round_half_up(biased, shift, expected):
    assert npd.round_shift(biased, shift) == expected


def test_rounding_two_and_a_half_reaches_decision():
    # layer 1 gives 2.5 -> 3, so the logit meets a threshold of 3 only with round-half-up
    model = NpdModel(32, trace=True)
    layer1, layer2, layer3 = zero_network()
    layer2[:, 0, 8 * 13] = 1
    layer3[:, 0, 0] = 1
    registers = [(register_address(g, o), v) for g in range(2) for o, v in (
        (npd.REG_L1_BIAS, 5), (npd.REG_L1_SHIFT, 1),
        (npd.REG_THRESH, 3), (npd.REG_THRESH + 1, 1))]
    configure(model, layer1, layer2, layer3, registers)
    send_rounds(model, [(0, 0)] * 3)
    assert model.trace[1]["layer1"][X][0, 0] == 3
    assert model.records[0]["flip"] == [(1 << 40) - 1, (1 << 40) - 1]


def test_rounding_minus_two_and_a_half_saturates_to_zero():
    model = NpdModel(32, trace=True)
    registers = [(register_address(X, npd.REG_L1_BIAS), -5 & 0xFFFF),
                 (register_address(X, npd.REG_L1_SHIFT), 1)] + thresholds()
    configure(model, *zero_network(), registers)
    send_rounds(model, [(0, 0)] * 2)
    assert np.all(model.trace[1]["layer1"][X] == 0)


def test_saturation_of_both_layers():
    model = NpdModel(32, trace=True)
    layer1, layer2, layer3 = zero_network()
    layer2[:, 0, 8 * 13] = 1
    registers = [
        (register_address(X, npd.REG_L1_BIAS), 100),
        (register_address(Z, npd.REG_L1_BIAS), -100 & 0xFFFF),
        (register_address(X, npd.REG_L2_BIAS + 1), 40000 & 0xFFFF),
    ] + thresholds()
    configure(model, layer1, layer2, layer3, registers)
    send_rounds(model, [(0, 0)] * 3)
    assert np.all(model.trace[1]["layer1"][X][:, 0] == 15)
    assert np.all(model.trace[1]["layer1"][Z] == 0)
    layer2_x = model.trace[2]["layer2"][X]
    assert np.all(layer2_x[:, 0] == 15)
    # 40000 wraps to -25536 as a 16-bit register value
    assert np.all(layer2_x[:, 1] == 0)


def test_extreme_sums_and_logits():
    model = NpdModel(32, trace=True)
    layer1, layer2, layer3 = zero_network()
    layer2[:] = -8
    layer3[X, 0, :] = 7
    layer3[Z, 1, :] = -8
    registers = [(register_address(g, npd.REG_L1_BIAS + k), 32767) for g in range(2) for k in range(8)]
    registers += [(register_address(X, npd.REG_L2_BIAS + k), 32767) for k in range(8)]
    registers += [(register_address(X, npd.REG_L3_BIAS), 32767), (register_address(X, npd.REG_THRESH), 32767),
                  (register_address(X, npd.REG_THRESH + 1), 32767),
                  (register_address(Z, npd.REG_L3_BIAS + 1), 0x8000), (register_address(Z, npd.REG_THRESH), 32767),
                  (register_address(Z, npd.REG_THRESH + 1), 0x8000)]
    configure(model, layer1, layer2, layer3, registers)
    send_rounds(model, [(0, 0)] * 4)
    entry = model.trace[3]
    assert entry["layer2_sums"][Z].min() == -25920
    # X: -25920 + 32767 = 6847 saturates to 15, 8 x 7 x 15 + 32767 = 33607 passes 32767
    assert entry["logits"][X][:, 0].max() == 33607
    assert entry["record"]["flip"][X] == (1 << 40) - 1
    # Z: the sums saturate to 0, so the fault logit is its bias -32768 and meets a threshold of -32768
    assert entry["logits"][Z][:, 1].min() == -32768
    assert entry["record"]["fault"][Z] == (1 << 40) - 1


# padding

def all_ones_layer1():
    layer1, layer2, layer3 = zero_network()
    layer1[:, 0, :] = 1
    return layer1, layer2, layer3


def test_layer1_padding_at_edges_and_before_round_zero():
    model = NpdModel(32, trace=True)
    registers = [(register_address(g, npd.REG_L1_SHIFT), 2) for g in range(2)] + thresholds()
    configure(model, *all_ones_layer1(), registers)
    full = (1 << 40) - 1
    send_rounds(model, [(full, full)] * 3)
    round0 = model.trace[1]["layer1"][X][:, 0]
    round1 = model.trace[2]["layer1"][X][:, 0]
    # round 0 sees rounds 0 and 1 only: corner 8 -> 2, interior 18 -> 5
    assert round0[0] == 2 and round0[19] == 5
    # round 1: corner 12 -> 3, top edge 18 -> 5, interior 27 -> 7, far corner 12 -> 3
    assert round1[0] == 3 and round1[3] == 5 and round1[19] == 7 and round1[39] == 3


def test_masked_site_reads_zero_at_layer1():
    model = NpdModel(32, trace=True)
    registers = [(register_address(g, npd.REG_L1_SHIFT), 2) for g in range(2)]
    registers += [(register_address(X, npd.REG_SITE_MASK), bit(19))] + thresholds()
    configure(model, *all_ones_layer1(), registers)
    full = (1 << 40) - 1
    send_rounds(model, [(full, full)] * 3)
    assert model.trace[2]["layer1"][X][18, 0] == 6
    assert model.trace[2]["layer1"][Z][18, 0] == 7


def test_layer2_padding_before_round_zero_with_bias():
    model = NpdModel(32, trace=True)
    layer1, layer2, layer3 = zero_network()
    layer2[:, 0, 0::8] = 1
    registers = [(register_address(g, npd.REG_L1_BIAS + k), 5) for g in range(2) for k in range(8)]
    configure(model, layer1, layer2, layer3, registers + thresholds())
    send_rounds(model, [(0, 0)] * 4)
    center0 = model.trace[2]["layer2_sums"][X][:, 0]
    center1 = model.trace[3]["layer2_sums"][X][:, 0]
    assert center0[19] == 18 * 5 and center0[0] == 8 * 5
    assert center1[19] == 27 * 5 and center1[39] == 12 * 5
    model.push(flush_packet())
    send_rounds(model, [(0, 0)] * 3)
    assert model.trace[-1]["layer2_sums"][X][19, 0] == 18 * 5
    assert model.records[-1]["center"] == 0


# decisions and the residual

def test_adjacent_flips_toggle_twice():
    model = identity_model()
    send_rounds(model, [(bit(19, 20), 0), (0, 0), (0, 0)])
    assert model.records[0]["flip"][X] == bit(19, 20)
    assert model.records[0]["residual"][X] == bit(20, 21)


def test_flips_without_neighbor_at_grid_edge():
    model = identity_model()
    send_rounds(model, [(bit(7, 39), bit(32, 39)), (0, 0), (0, 0)])
    # X column 7 has no right neighbor, Z row 4 has no lower neighbor
    assert model.records[0]["residual"] == [0, 0]


def test_fault_toggles_site_in_two_rounds():
    model = identity_model(logit=1)
    send_rounds(model, [(bit(19), bit(2)), (0, 0), (0, 0), (0, 0)])
    first, second = model.records
    assert first["fault"] == [bit(19), bit(2)] and first["flip"] == [0, 0]
    assert first["residual"] == [0, 0]
    assert second["fault"] == [0, 0]
    assert second["residual"] == [bit(19), bit(2)]


def test_fault_carry_meets_syndrome_of_next_round():
    model = identity_model(logit=1)
    send_rounds(model, [(bit(5), 0), (bit(5), 0), (0, 0), (0, 0)])
    first, second = model.records
    assert first["residual"][X] == 0
    # round 1: syndrome 5 toggled by the carry from center 0 and by its own fault
    assert second["fault"][X] == bit(5)
    assert second["residual"][X] == bit(5)


def test_masked_site_takes_no_decision_and_is_never_toggled():
    model = identity_model(registers=[(register_address(X, npd.REG_SITE_MASK), bit(20))])
    send_rounds(model, [(bit(19, 20), 0), (0, 0), (0, 0)])
    assert model.records[0]["flip"][X] == bit(19)
    assert model.records[0]["residual"][X] == bit(20)


# flush

@pytest.mark.parametrize("count", [0, 1, 2, 5])
def test_flush_emits_every_center(count):
    model = identity_model()
    send_rounds(model, [(bit(k), 0) for k in range(count)])
    model.push(flush_packet())
    assert [r["center"] for r in model.records] == list(range(count))
    for k, record in enumerate(model.records):
        assert record["flip"][X] == bit(k)
        assert record["residual"][X] == bit(k + 1)
    assert len(model.res_beats) == 2 * count and len(model.cor_beats) == 6 * count
    send_rounds(model, [(0, 0)] * 3)
    assert model.records[-1]["center"] == 0
    assert model.res_beats[-2:] == [0, 1 << 40]


def test_flush_clears_pending_fault():
    model = identity_model(logit=1)
    send_rounds(model, [(0, 0), (0, 0), (bit(9), 0)])
    model.push(flush_packet())
    assert model.records[-1]["center"] == 2 and model.records[-1]["fault"][X] == bit(9)
    send_rounds(model, [(0, 0)] * 3)
    assert model.records[-1]["residual"] == [0, 0]


def test_back_to_back_flushes():
    model = identity_model()
    model.push(flush_packet() * 3)
    send_rounds(model, [(bit(1), 0)])
    model.push(flush_packet() * 2)
    assert [r["center"] for r in model.records] == [0]


# configuration

def test_register_write_takes_effect_from_next_pass():
    model = NpdModel(32, trace=True)
    configure(model, *zero_network(), thresholds())
    send_rounds(model, [(0, 0)] * 3)
    model.push(register_packet(register_address(X, npd.REG_L1_BIAS), 3))
    send_rounds(model, [(0, 0)] * 2)
    # the pass of round 3 computes layer 1 of round 2 with the new bias
    assert np.all(model.trace[2]["layer1"][X][:, 0] == 0)
    assert np.all(model.trace[3]["layer1"][X][:, 0] == 3)


def test_mid_stream_bias_change_mixes_layer1_rounds():
    model = NpdModel(32, trace=True)
    layer1, layer2, layer3 = zero_network()
    layer2[:, 0, 0::8] = 1
    configure(model, layer1, layer2, layer3, thresholds())
    send_rounds(model, [(0, 0)] * 4)
    model.push(register_packet(register_address(X, npd.REG_L1_BIAS), 2))
    send_rounds(model, [(0, 0)])
    # center 2 reads layer 1 of rounds 1 and 2 (old bias 0) and round 3 (new bias 2)
    assert model.trace[4]["layer2_sums"][X][19, 0] == 9 * 2


def test_weight_packet_writes_quarters():
    model = NpdModel(32)
    old = (1 << 1024) - 1
    new = 0x0123456789ABCDEF << 320
    model.push(weight_packet(5, old))
    model.push(weight_packet(5, new)[:9])
    model.reset()
    assert model.memory[5] == (new & ((1 << 512) - 1)) | (old & ~((1 << 512) - 1))


def test_weight_packet_complete_before_reset_is_written_whole():
    # the last beat may transfer as late as edge a + 1 of the reset, and the packet is then complete
    model = NpdModel(32)
    old = (1 << 1024) - 1
    new = 0x0123456789ABCDEF << 960 | 0x5A5A
    model.push(weight_packet(5, old))
    model.push(weight_packet(5, new))
    model.reset()
    assert model.memory[5] == new


# malformed packets

def junk_packets():
    junk = [
        [header(0x05, 3), *round_packet(bit(1), bit(1))],
        [header(0x00, 0)],
        [header(0xFF, 2), header(npd.TYPE_FLUSH, 0), 7],
        [header(npd.TYPE_ROUND, 1), bit(4)],
        [header(npd.TYPE_ROUND, 3), bit(4), bit(4), bit(4)],
        weight_packet(0, 0)[:16],
        weight_packet(0, 0) + [0],
        weight_packet(64, (1 << 1024) - 1),
        weight_packet(0x8000, (1 << 1024) - 1),
        [header(npd.TYPE_REGISTER, 0, 0x12)],
        [header(npd.TYPE_REGISTER, 2, 0x12), 0, 0],
        [header(npd.TYPE_FLUSH, 1), 0],
    ]
    junk[6][0] = header(npd.TYPE_WEIGHT, 17, 0)
    junk[5][0] = header(npd.TYPE_WEIGHT, 15, 0)
    for address in (0x17, 0x1F, 0x37, 0x3F, 0x40, 0x100, 0x112, 0xFFFF):
        junk.append(register_packet(address, 0x7FFF))
    return junk


def test_malformed_packets_have_no_effect():
    reference = identity_model()
    model = identity_model()
    rounds = [(bit(k, k + 9), bit(k + 3)) for k in range(6)]
    for k, packet in enumerate(junk_packets()):
        model.push(packet)
        if k % 2:
            send_rounds(model, rounds[k // 2:k // 2 + 1])
            send_rounds(reference, rounds[k // 2:k // 2 + 1])
    assert model.res_beats == reference.res_beats
    assert model.cor_beats == reference.cor_beats
    assert model.memory == reference.memory
    assert model.regs.thresh.tolist() == reference.regs.thresh.tolist()
    assert model.regs.l1_bias.tolist() == reference.regs.l1_bias.tolist()
    assert len(model.records) == 4


def test_round_payload_above_bit_39_is_ignored():
    model = identity_model()
    send_rounds(model, [(bit(19) | (0xFFFFFF << 40), 0xFFFFFF << 40), (0, 0), (0, 0)])
    assert model.records[0]["residual"] == [bit(20), 0]


def test_register_value_is_right_aligned():
    model = NpdModel(32)
    model.push(register_packet(register_address(Z, npd.REG_L2_SHIFT), 0xFFFFFFFFFFFFFFF3))
    model.push(register_packet(register_address(Z, npd.REG_SITE_MASK), (1 << 64) - 1))
    model.push(register_packet(register_address(X, npd.REG_L2_BIAS + 7), 0x12348001))
    assert model.regs.l2_shift == [0, 3]
    assert model.regs.site_mask == [0, (1 << 40) - 1]
    assert model.regs.l2_bias[X, 7] == -32767


def test_reset_clears_registers_and_stream_but_keeps_weights():
    model = identity_model()
    send_rounds(model, [(bit(1), 0)] * 2)
    words = list(model.memory)
    model.push([header(npd.TYPE_ROUND, 2)])
    model.reset()
    assert model.memory == words
    assert model.rounds == 0 and model.packet is None
    assert model.regs.thresh.tolist() == [[0, 0], [0, 0]]


# lanes

def random_network(seed):
    rng = np.random.default_rng(seed)
    return (rng.integers(-8, 8, (2, 8, 27)), rng.integers(-8, 8, (2, 8, 216)),
            rng.integers(-8, 8, (2, 2, 8)))


def test_lanes_28_31_and_32_agree():
    network = random_network(4)
    rng = random.Random(4)
    registers = []
    for g in range(2):
        registers += [(register_address(g, npd.REG_L1_BIAS + k), rng.randrange(-8, 24) & 0xFFFF) for k in range(8)]
        registers += [(register_address(g, npd.REG_L2_BIAS + k), rng.randrange(-64, 192) & 0xFFFF) for k in range(8)]
        registers += [(register_address(g, npd.REG_L1_SHIFT), 1), (register_address(g, npd.REG_L2_SHIFT), 5),
                      (register_address(g, npd.REG_THRESH), 20), (register_address(g, npd.REG_THRESH + 1), 20)]
    rounds = [(rng.getrandbits(40), rng.getrandbits(40)) for _ in range(8)]
    results = []
    for lanes in (28, 31, 32):
        model = NpdModel(lanes)
        configure(model, *network, registers)
        send_rounds(model, rounds)
        model.push(flush_packet())
        results.append((model.res_beats, model.cor_beats))
    assert results[0] == results[1] == results[2]
    assert len(results[0][0]) == 16
    assert words_per_grid(28) == 10 and words_per_grid(31) == 9 and words_per_grid(32) == 9


def test_lanes_28_word_leaves_upper_lanes_zero():
    words = grid_words(28, *(part[0] for part in random_network(5)))
    assert len(words) == 10
    for word in words:
        for k in range(8):
            assert (word >> (4 * (32 * k + 28))) & 0xFFFF == 0
    last_step = npd.unpack_word(words[8])
    # step 7 holds inputs 196 to 215 in lanes 0 to 19
    assert np.all(last_step[:, 20:] == 0)


# decision enable

ENABLE = npd.REG_DECISION_ENABLE


def held_model(logit=0, registers=()):
    """The identity network with the decision enable, every threshold but THRESH1 of grid Z written."""
    model = NpdModel(32, trace=True, decision_enable=True)
    held = [(a, v) for a, v in thresholds() if a != ENABLE]
    configure(model, *identity(logit), held + list(registers))
    return model


def busy_rounds(count, seed=7):
    rng = random.Random(seed)
    return [(rng.getrandbits(40) & rng.getrandbits(40), rng.getrandbits(40) & rng.getrandbits(40))
            for _ in range(count)]


def test_enable_off_by_default():
    model = identity_model()
    assert not model.decision_enable and model.enabled
    send_rounds(model, [(bit(19), 0), (0, 0), (0, 0)])
    assert model.records[0]["flip"] == [bit(19), 0]


@pytest.mark.parametrize("logit", [0, 1])
def test_enable_clear_record_carries_syndrome_and_no_decision(logit):
    model = held_model(logit)
    rounds = busy_rounds(6)
    send_rounds(model, rounds)
    assert [r["center"] for r in model.records] == [0, 1, 2, 3]
    for record in model.records:
        assert record["flip"] == [0, 0] and record["fault"] == [0, 0]
        assert record["residual"] == list(rounds[record["center"]])


@pytest.mark.parametrize("value", [0, 1, 0x7FFF, 0x8000, 0xFFFF, 0xFF_FFFF_0000])
def test_enable_set_by_any_value_of_thresh1_z(value):
    model = held_model()
    model.push(register_packet(ENABLE, value))
    assert model.enabled


def test_enable_left_clear_by_other_registers_and_packets():
    model = held_model()
    for address in range(0x40):
        if address != ENABLE:
            model.push(register_packet(address, 0x1234))
    for address in (0x53, 0x73, 0x133, 0x8033, 0xFFF3):
        model.push(register_packet(address, 0x1234))
    model.push([header(npd.TYPE_REGISTER, 0, ENABLE)])
    model.push([header(npd.TYPE_REGISTER, 2, ENABLE), 1, 1])
    model.push(weight_packet(ENABLE, 0))
    model.push([header(npd.TYPE_FLUSH, 0, ENABLE)])
    assert not model.enabled


@pytest.mark.parametrize("behind", [1, 2, 3, 5])
def test_enable_write_behind_round_t_first_enables_center_t_minus_1(behind):
    model = held_model()
    rounds = busy_rounds(behind + 4)
    send_rounds(model, rounds[:behind])
    model.push(register_packet(ENABLE, 1))
    send_rounds(model, rounds[behind:])
    first = max(0, behind - 2)
    for record in model.records:
        decided = any(record["flip"]) or any(record["fault"])
        assert decided == (record["center"] >= first), record["center"]


def test_flush_keeps_enable_set_and_clear():
    model = held_model()
    send_rounds(model, busy_rounds(3))
    model.push(flush_packet())
    assert not model.enabled
    model.push(register_packet(ENABLE, 1))
    model.push(flush_packet())
    assert model.enabled
    send_rounds(model, busy_rounds(3, seed=8))
    assert any(model.records[-1]["flip"])


def test_reset_clears_enable():
    model = held_model()
    model.push(register_packet(ENABLE, 1))
    model.reset()
    assert not model.enabled
    configure(model, *identity(), [(a, v) for a, v in thresholds() if a != ENABLE])
    send_rounds(model, busy_rounds(4))
    assert all(r["flip"] == [0, 0] for r in model.records)


def test_enable_written_first_gives_release_2_0_records():
    rounds = busy_rounds(8)
    old = identity_model()
    send_rounds(old, rounds)
    model = NpdModel(32, trace=True, decision_enable=True)
    configure(model, *identity(), [(ENABLE, 1)] + list(thresholds()))
    send_rounds(model, rounds)
    assert model.res_beats == old.res_beats and model.cor_beats == old.cor_beats
