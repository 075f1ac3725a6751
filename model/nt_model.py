#!/usr/bin/env python3
# ------------------------------------------------------------------
# nt_model.py  Reference model of the neurosynaptic core tile
# ------------------------------------------------------------------

import sys

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

OK          = 0x00
BUSY        = 0x01
RESET       = 0x02
BAD_ADDRESS = 0x03
BAD_OPCODE  = 0x04

AXON_MAP    = 0
SYNAPSE0    = 1
SYNAPSE1    = 2
ACCUM0      = 3
STATE0      = 7
STATE1      = 8
PROFILE     = 9
CONTROL     = 10

TARGET_WORDS = [256, 512, 512, 512, 512, 512, 512, 256, 256, 32, 5]

CONTROL_REG   = 0
TILE_ID_REG   = 1
TIME_STEP_REG = 2
ERRORS_REG    = 3
STATUS_REG    = 4

PACKET_SPIKE      = 0
PACKET_BARRIER    = 1
PACKET_COMPARTMENT = 2

SLOTS = 8
PAIRS = 256
COMPARTMENTS = 512


class ModelError(Exception):
    pass


# ------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat14(value):
    return clamp(value, -8192, 8191)


def sat16(value):
    return clamp(value, -32768, 32767)


def loss(value, decay):
    """Decay loss, rounded away from zero for both signs."""
    if value > 0:
        return (value * decay + 4095) >> 12
    return (value * decay) >> 12


def compartment_update(u, v, total, du, dv, bias, threshold):
    """One compartment of the sweep: returns (u', v', spike)."""
    u_next = sat14(u - loss(u, du) + total)
    v_next = sat14(v - loss(v, dv) + u_next + bias)
    spike = v_next >= threshold
    if spike:
        v_next = 0
    return u_next, v_next, spike


# ------------------------------------------------------------------
# Word layouts
# ------------------------------------------------------------------

def axon_descriptor(base, length, dense, exponent, first=0):
    return ((base & 0x1FF)
            | (length & 0x3FF) << 9
            | (dense & 1) << 19
            | (exponent & 7) << 20
            | (first & 0x1FF) << 23)


def sparse_entry(compartment, weight, delay):
    return (compartment & 0x1FF) << 7 | (weight & 0xF) << 3 | (delay & 7)


def dense_entry(weight, delay):
    return (weight & 0x1F) << 3 | (delay & 7)


def state_word(u, v, profile):
    return (profile & 0xF) << 28 | (v & 0x3FFF) << 14 | (u & 0x3FFF)


def profile_words(du, dv, bias, threshold):
    return ((du & 0xFFF) << 12 | (dv & 0xFFF),
            (threshold & 0x3FFF) << 14 | (bias & 0x3FFF))


def accum_location(compartment, slot):
    """(target, address, half) of one accumulator."""
    bank = compartment & 3
    address = (compartment >> 2) << 2 | (slot >> 1)
    return ACCUM0 + bank, address, slot & 1


def spike_packet(axon, junk=0):
    return PACKET_SPIKE << 30 | (junk & 0x3FFFFF) << 8 | (axon & 0xFF)


def barrier_packet(junk=0):
    return PACKET_BARRIER << 30 | (junk & 0x3FFFFFFF)


def east_spike(tile_id, pair, mask):
    return PACKET_COMPARTMENT << 30 | (tile_id & 0xFF) << 16 | (pair & 0xFF) << 8 | (mask & 3)


def east_barrier(tile_id, step):
    return PACKET_BARRIER << 30 | (tile_id & 0xFF) << 16 | (step & 0xFFFF)


def loopback_axons(packet):
    """Axon spikes that the east_stall router returns for one east packet."""
    pair = (packet >> 8) & 0xFF
    mask = packet & 3
    return [(2 * pair + bit) & 0xFF for bit in range(2) if mask >> bit & 1]


# ------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------

class Tile:
    def __init__(self):
        self.memory = [[0] * TARGET_WORDS[t] for t in range(PROFILE)]
        self.known = [set() for _ in range(PROFILE)]
        self.profile = [0] * 32
        self.updates = 0
        self.order_hazards = []
        self.core_reset()

    # core reset
    def core_reset(self):
        self.run = 0
        self.tile_id = 0
        self.step = 0
        self.errors = 0
        self.profile = [0] * 32
        self.touched = {}
        # A reset in mid-traffic can cut an update or a sweep short, so the
        # accumulator and state words are unknown until the next clear.
        for target in range(ACCUM0, PROFILE):
            self.known[target].clear()

    # memory access
    def load(self, target, address, value):
        self.memory[target][address] = value & 0xFFFFFFFF
        self.known[target].add(address)

    def word(self, target, address):
        if address not in self.known[target]:
            raise ModelError("read of unloaded word %d:%d" % (target, address))
        return self.memory[target][address]

    def forget(self, target, address):
        self.known[target].discard(address)

    def hardware_clear(self):
        for target in range(ACCUM0, PROFILE):
            for address in range(TARGET_WORDS[target]):
                self.load(target, address, 0)
        self.touched = {}

    # accumulators
    def accumulator(self, compartment, slot):
        target, address, half = accum_location(compartment, slot)
        return sign_extend(self.word(target, address) >> (16 * half), 16)

    def set_accumulator(self, compartment, slot, value):
        target, address, half = accum_location(compartment, slot)
        word = self.word(target, address)
        shift = 16 * half
        word = (word & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)
        self.load(target, address, word)

    def add(self, compartment, slot, weight):
        key = (compartment, slot)
        start = self.accumulator(compartment, slot)
        record = self.touched.setdefault(key, [start, 0, 0])
        if weight > 0:
            record[1] += weight
        else:
            record[2] += weight
        self.set_accumulator(compartment, slot, sat16(start + weight))

    def settle(self):
        """Close an interval in which the update order is free."""
        for (compartment, slot), (start, positive, negative) in self.touched.items():
            mixed = positive != 0 and negative != 0
            reaches = start + positive > 32767 or start + negative < -32768
            if mixed and reaches:
                self.order_hazards.append((compartment, slot, self.step))
        self.touched = {}

    # list walk
    def list_entries(self, axon):
        descriptor = self.word(AXON_MAP, axon)
        base = descriptor & 0x1FF
        length = (descriptor >> 9) & 0x3FF
        dense = (descriptor >> 19) & 1
        exponent = (descriptor >> 20) & 7
        first = (descriptor >> 23) & 0x1FF
        entries = []
        for index in range(length):
            if dense:
                address = (base + index // 8) % 512
            else:
                address = (base + index // 4) % 512
            synapse = self.word(SYNAPSE1, address) << 32 | self.word(SYNAPSE0, address)
            if dense:
                field = (synapse >> (8 * (index % 8))) & 0xFF
                compartment = (first + index) % COMPARTMENTS
                weight = sign_extend(field >> 3, 5)
            else:
                field = (synapse >> (16 * (index % 4))) & 0xFFFF
                compartment = field >> 7
                weight = sign_extend((field >> 3) & 0xF, 4)
            delay = field & 7
            entries.append((compartment, weight << exponent, delay))
        return entries

    def integrate(self, axon):
        entries = self.list_entries(axon)
        for compartment, weight, delay in entries:
            self.add(compartment, (self.step + 1 + delay) % SLOTS, weight)
        self.updates += len(entries)

    # sweep
    def profile_fields(self, index):
        even = self.profile[2 * index]
        odd = self.profile[2 * index + 1]
        dv = even & 0xFFF
        du = (even >> 12) & 0xFFF
        bias = sign_extend(odd & 0x3FFF, 14)
        threshold = (odd >> 14) & 0x3FFF
        return du, dv, bias, threshold

    def sweep(self):
        self.settle()
        slot = (self.step + 1) % SLOTS
        packets = []
        for pair in range(PAIRS):
            mask = 0
            for bit in range(2):
                compartment = 2 * pair + bit
                total = self.accumulator(compartment, slot)
                self.set_accumulator(compartment, slot, 0)
                word = self.word(STATE0 + bit, pair)
                u = sign_extend(word, 14)
                v = sign_extend(word >> 14, 14)
                index = word >> 28
                du, dv, bias, threshold = self.profile_fields(index)
                u, v, spike = compartment_update(u, v, total, du, dv, bias, threshold)
                if spike:
                    mask |= 1 << bit
                self.load(STATE0 + bit, pair, state_word(u, v, index))
            if mask:
                packets.append(east_spike(self.tile_id, pair, mask))
        packets.append(east_barrier(self.tile_id, self.step))
        self.step = (self.step + 1) & 0xFFFF
        return packets

    # west port
    def west(self, packet):
        """Apply one west packet; returns the east packets it causes."""
        if not self.run:
            raise ModelError("west packet while run is clear")
        kind = packet >> 30
        if kind == PACKET_SPIKE:
            self.integrate(packet & 0xFF)
            return []
        if kind == PACKET_BARRIER:
            return self.sweep()
        self.errors = min(self.errors + 1, 255)
        return []

    # ring access
    def access(self, write, target, address, data=0, in_reset=False):
        """Returns (status, read data) of one ring command for this tile."""
        if in_reset:
            return RESET, 0
        if target > CONTROL or address >= TARGET_WORDS[target]:
            if target < CONTROL and self.run:
                raise ModelError("BUSY and BAD_ADDRESS together")
            return BAD_ADDRESS, 0
        if target < CONTROL:
            if self.run:
                return BUSY, 0
            if target == PROFILE:
                mask = 0x00FFFFFF if address % 2 == 0 else 0x0FFFFFFF
                if write:
                    self.profile[address] = data & mask
                    return OK, 0
                return OK, self.profile[address]
            if write:
                self.load(target, address, data)
                return OK, 0
            return OK, self.word(target, address)
        return self.control(write, address, data)

    def control(self, write, address, data):
        if address == CONTROL_REG:
            if write:
                run = data & 1
                clear = (data >> 1) & 1
                if clear and not run:
                    self.hardware_clear()
                self.run = run
                return OK, 0
            return OK, self.run
        if address == TILE_ID_REG:
            if write:
                self.tile_id = data & 0xFF
                return OK, 0
            return OK, self.tile_id
        if address == TIME_STEP_REG:
            if write:
                if self.run:
                    return BUSY, 0
                self.step = data & 0xFFFF
                return OK, 0
            return OK, self.step
        if address == ERRORS_REG:
            if write:
                self.errors = 0
                return OK, 0
            return OK, self.errors
        if write:
            return OK, 0
        return OK, 1


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

def self_test():
    # arithmetic
    assert sign_extend(0x8, 4) == -8 and sign_extend(0x7, 4) == 7
    assert sign_extend(0x10, 5) == -16
    assert compartment_update(0, 0, 0, 0, 0, 0, 0) == (0, 0, True)
    assert compartment_update(0, 0, 0, 0, 0, 0, 1) == (0, 0, False)
    assert compartment_update(-1, 0, 0, 4095, 0, 0, 100)[0] == 0
    assert compartment_update(-3, 0, 0, 2048, 0, 0, 100)[0] == -1
    assert compartment_update(0, 0, 32767, 0, 0, 0, 16383) == (8191, 8191, False)
    assert compartment_update(0, 0, -32768, 0, 0, 0, 0) == (-8192, -8192, False)
    assert compartment_update(0, 8191, 0, 0, 0, 0, 8191) == (0, 0, True)
    assert compartment_update(0, 8191, 0, 0, 0, 0, 8192) == (0, 8191, False)

    tile = Tile()
    assert tile.access(0, CONTROL, STATUS_REG) == (OK, 1)
    tile.hardware_clear()

    # sparse list, masked tail and word wrap
    tile.load(AXON_MAP, 1, axon_descriptor(511, 6, 0, 2))
    words = [sparse_entry(4 * e, 1, e % 8) for e in range(8)]
    tile.load(SYNAPSE0, 511, words[0] | words[1] << 16)
    tile.load(SYNAPSE1, 511, words[2] | words[3] << 16)
    tile.load(SYNAPSE0, 0, words[4] | words[5] << 16)
    tile.load(SYNAPSE1, 0, words[6] | words[7] << 16)
    entries = tile.list_entries(1)
    assert [e[0] for e in entries] == [0, 4, 8, 12, 16, 20]
    assert all(e[1] == 4 for e in entries)

    # dense list passing compartment 511
    tile.load(AXON_MAP, 2, axon_descriptor(3, 10, 1, 0, 509))
    tile.load(SYNAPSE0, 3, 0xFFFFFFFF)
    tile.load(SYNAPSE1, 3, 0x0F0F0F0F)
    tile.load(SYNAPSE0, 4, 0x000000F8)
    tile.load(SYNAPSE1, 4, 0)
    entries = tile.list_entries(2)
    assert [e[0] for e in entries] == [509, 510, 511, 0, 1, 2, 3, 4, 5, 6]
    assert entries[0] == (509, -1, 7)
    assert entries[4] == (1, 1, 7)
    assert entries[8] == (5, -1, 0)

    # saturation and slot of the sweep
    tile.profile[0:2] = profile_words(0, 0, 0, 16383)
    tile.run = 1
    tile.step = 0xFFFF
    for _ in range(40):
        tile.add(12, 0, 1024)
    assert tile.accumulator(12, 0) == 32767
    packets = tile.sweep()
    assert packets == [east_barrier(0, 0xFFFF)]
    assert tile.step == 0
    assert tile.accumulator(12, 0) == 0
    assert sign_extend(tile.word(STATE0, 6), 14) == 8191
    assert not tile.order_hazards

    # ring statuses
    assert tile.access(0, AXON_MAP, 0)[0] == BUSY
    assert tile.access(1, CONTROL, TIME_STEP_REG, 5)[0] == BUSY
    assert tile.access(0, 11, 0)[0] == BAD_ADDRESS
    assert tile.access(0, CONTROL, 5)[0] == BAD_ADDRESS
    tile.run = 0
    assert tile.access(0, PROFILE, 32)[0] == BAD_ADDRESS
    assert tile.access(1, PROFILE, 1, 0xFFFFFFFF) == (OK, 0)
    assert tile.access(0, PROFILE, 1) == (OK, 0x0FFFFFFF)
    assert tile.access(1, CONTROL, CONTROL_REG, 3) == (OK, 0)
    assert tile.access(0, CONTROL, CONTROL_REG) == (OK, 1)
    assert tile.access(0, CONTROL, 0, in_reset=True) == (RESET, 0)
    tile.errors = 255
    assert tile.west(0xC0000000) == [] and tile.errors == 255
    assert loopback_axons(east_spike(0, 200, 3)) == [144, 145]


if __name__ == "__main__":
    self_test()
    print("nt_model self-test passed")
    sys.exit(0)
