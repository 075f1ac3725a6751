#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py  Stimulus and expected results of the testbench runs
# ------------------------------------------------------------------

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import nt_model as nt  # noqa: E402
from nt_model import (AXON_MAP, SYNAPSE0, SYNAPSE1, ACCUM0, STATE0, STATE1,  # noqa: E402
                      PROFILE, CONTROL, CONTROL_REG, TILE_ID_REG, TIME_STEP_REG,
                      ERRORS_REG, STATUS_REG, OK, BUSY)

CASES = os.path.join(HERE, "cases")
SCRIPT_WORDS = 16384

# ------------------------------------------------------------------
# Script codes, as in tb/nt_tb_constants.svh
# ------------------------------------------------------------------

OP_END       = 0x00
OP_POLL      = 0x03
OP_WEST      = 0x04
OP_EAST      = 0x05
OP_SYNC      = 0x06
OP_TIMED     = 0x07
OP_EAST_MODE = 0x08
OP_WEST_MODE = 0x09
OP_WAIT      = 0x0A
OP_PAUSE     = 0x0B
OP_UPDATES   = 0x0C
OP_LOOPBACK  = 0x0D
OP_WEST_SYNC = 0x0E
OP_WRITE     = 0x10
OP_READ      = 0x20

EAST_HIGH   = 0
EAST_LOW    = 1
EAST_TOGGLE = 2
EAST_RANDOM = 3

WEST_STEADY = 0
WEST_RANDOM = 1


# ------------------------------------------------------------------
# Script writer
# ------------------------------------------------------------------

class Script:
    def __init__(self, name, seed):
        self.name = name
        self.tile = nt.Tile()
        self.rng = random.Random(seed)
        self.words = []
        self.settled = True
        self.sweeps = []

    def emit(self, op, target=0, address=0, data=0):
        self.words.append((op & 0xFF) << 56 | (target & 0xFF) << 48
                          | (address & 0xFFFF) << 32 | (data & 0xFFFFFFFF))

    # ring commands
    def check_settled(self, target):
        if target < CONTROL and not self.tile.run and not self.settled:
            raise nt.ModelError("%s: memory access before the tile is idle" % self.name)

    def write(self, target, address, data):
        self.check_settled(target)
        status, _ = self.tile.access(1, target, address, data)
        self.emit(OP_WRITE | status, target, address, data)
        return status

    def read(self, target, address):
        self.check_settled(target)
        status, value = self.tile.access(0, target, address)
        self.emit(OP_READ | status, target, address, value)
        return value

    def raw_write(self, target, address, data, status):
        self.emit(OP_WRITE | status, target, address, data)

    def raw_read(self, target, address, status, value=0):
        self.emit(OP_READ | status, target, address, value)

    def poll(self, target, address, mask, value):
        self.emit(OP_POLL, target, address, mask << 16 | value)

    # control sequences
    def clear(self):
        self.write(CONTROL, CONTROL_REG, 2)
        self.poll(CONTROL, CONTROL_REG, 2, 0)
        self.settled = True

    def idle(self):
        self.poll(CONTROL, STATUS_REG, 1, 1)
        self.tile.settle()
        self.settled = True

    def start(self):
        self.write(CONTROL, CONTROL_REG, 1)

    def stop(self):
        self.write(CONTROL, CONTROL_REG, 0)

    # mesh traffic
    def west(self, packet):
        self.settled = False
        self.emit(OP_WEST, data=packet)
        packets = self.tile.west(packet)
        if packets:
            self.sweeps.append(len(packets) - 1)
        for packet in packets:
            self.emit(OP_EAST, data=packet)
        return packets

    def spike(self, axon):
        return self.west(nt.spike_packet(axon, self.rng.getrandbits(22)))

    def barrier(self):
        return self.west(nt.barrier_packet(self.rng.getrandbits(30)))

    def illegal(self):
        kind = self.rng.choice([2, 3])
        return self.west(kind << 30 | self.rng.getrandbits(30))

    def sync(self):
        self.emit(OP_SYNC)

    def west_sync(self):
        self.emit(OP_WEST_SYNC)

    def timed_barrier(self):
        self.sync()
        self.idle()
        self.emit(OP_TIMED)
        return self.barrier()

    def east_mode(self, mode, rate=0):
        self.emit(OP_EAST_MODE, mode, rate)

    def west_mode(self, mode, rate=0):
        self.emit(OP_WEST_MODE, mode, rate)

    def wait(self, cycles):
        self.emit(OP_WAIT, data=cycles)

    def pause(self):
        self.emit(OP_PAUSE)

    def end(self):
        self.emit(OP_END)

    # output
    def save(self):
        if self.tile.order_hazards:
            raise nt.ModelError("%s: saturation makes the update order visible at %s"
                                % (self.name, self.tile.order_hazards[:4]))
        if len(self.words) > SCRIPT_WORDS:
            raise nt.ModelError("%s: %d words exceed the script memory" % (self.name, len(self.words)))
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by tests/gen_cases.py, do not edit\n")
            for word in self.words:
                handle.write("%016x\n" % word)
        spikes = sum(self.sweeps)
        print("%-16s %6d words %3d sweeps %6d spike packets" % (self.name, len(self.words),
                                                                  len(self.sweeps), spikes))


# ------------------------------------------------------------------
# Configuration helpers
# ------------------------------------------------------------------

def setup(script, tile_id, step):
    script.clear()
    script.write(CONTROL, TILE_ID_REG, tile_id)
    script.write(CONTROL, TIME_STEP_REG, step)


def load_profile(script, index, du, dv, bias, threshold):
    even, odd = nt.profile_words(du, dv, bias, threshold)
    script.write(PROFILE, 2 * index, even)
    script.write(PROFILE, 2 * index + 1, odd)


def load_axon(script, axon, base, length, dense, exponent, first=0):
    script.write(AXON_MAP, axon, nt.axon_descriptor(base, length, dense, exponent, first))


def load_synapse(script, address, value):
    script.write(SYNAPSE0, address, value & 0xFFFFFFFF)
    script.write(SYNAPSE1, address, value >> 32)


def load_state(script, compartment, u, v, profile):
    script.write(STATE0 + (compartment & 1), compartment >> 1, nt.state_word(u, v, profile))


def sparse_word(entries):
    value = 0
    for lane, (compartment, weight, delay) in enumerate(entries):
        value |= nt.sparse_entry(compartment, weight, delay) << (16 * lane)
    return value


def dense_word(entries):
    value = 0
    for lane, (weight, delay) in enumerate(entries):
        value |= nt.dense_entry(weight, delay) << (8 * lane)
    return value


def random_sparse_word(rng, weight_low=-8, weight_high=7):
    return sparse_word([(rng.randrange(512), rng.randint(weight_low, weight_high), rng.randrange(8))
                        for _ in range(4)])


def read_states(script, compartments):
    for compartment in compartments:
        script.read(STATE0 + (compartment & 1), compartment >> 1)


def read_accumulators(script, keys):
    words = sorted({nt.accum_location(c, slot)[:2] for c, slot in keys})
    for target, address in words:
        script.read(target, address)


# ------------------------------------------------------------------
# workload: sustained uniform random fanout
# ------------------------------------------------------------------

STREAM_SPIKES = 1600


def gen_workload():
    script = Script("workload", 101)
    rng = script.rng
    setup(script, 0x21, 0x0100)
    load_profile(script, 0, 410, 205, 0, 40)
    for axon in range(256):
        load_axon(script, axon, 2 * axon, 8, 0, rng.randrange(3))
    for address in range(512):
        load_synapse(script, address, random_sparse_word(rng))
    script.east_mode(EAST_HIGH)
    script.west_mode(WEST_STEADY)
    script.start()

    # stream
    stream = [rng.randrange(256) for _ in range(STREAM_SPIKES)]
    stream_updates = sum(len(script.tile.list_entries(axon)) for axon in stream)
    script.emit(OP_UPDATES, data=stream_updates)
    for axon in stream:
        script.spike(axon)
    script.barrier()
    script.sync()

    # sweeps of an idle tile
    for _ in range(3):
        for _ in range(40):
            script.spike(rng.randrange(256))
        script.timed_barrier()
    script.sync()
    script.stop()
    script.idle()
    read_states(script, rng.sample(range(512), 16))
    script.end()
    script.save()


# ------------------------------------------------------------------
# lists: list formats, lengths and wrap
# ------------------------------------------------------------------

def gen_lists():
    script = Script("lists", 202)
    rng = script.rng
    setup(script, 0x12, 0x7FFC)
    load_profile(script, 0, 0, 0, 0, 16383)
    load_profile(script, 1, 300, 0, 0, 40)
    load_profile(script, 2, 0, 0, 0, 8192)
    load_profile(script, 3, 0, 0, 0, 8191)
    for address in range(512):
        load_synapse(script, address, random_sparse_word(rng))

    # (axon, base, length, dense, exponent, first)
    lists = [
        (0, 10, 0, 0, 3, 0),
        (1, 11, 1, 0, 7, 0),
        (2, 300, 1023, 0, 1, 0),
        (3, 510, 6, 0, 2, 0),
        (4, 509, 14, 0, 0, 0),
        (5, 20, 0, 1, 4, 7),
        (6, 21, 1, 1, 6, 511),
        (7, 100, 1023, 1, 1, 37),
        (8, 511, 13, 1, 3, 505),
        (9, 30, 8, 1, 5, 200),
        (10, 31, 4, 0, 5, 0),
        (11, 40, 9, 1, 0, 0),
        (12, 41, 5, 0, 4, 0),
    ]
    for axon, base, length, dense, exponent, first in lists:
        load_axon(script, axon, base, length, dense, exponent, first)

    # spiking and corner-threshold compartments
    for compartment in rng.sample(range(512), 24):
        load_state(script, compartment, 0, 0, 1)
    for compartment in (3, 4, 300, 301):
        load_state(script, compartment, 0, 8000, 2)
    for compartment in (5, 6, 302, 303):
        load_state(script, compartment, 0, 8000, 3)

    script.east_mode(EAST_HIGH)
    script.start()
    for axon, *_ in lists:
        script.spike(axon)
    for axon in (3, 8, 4, 11):
        script.spike(axon)
    script.barrier()
    for axon in (2, 7, 1, 6, 0, 5):
        script.spike(axon)
    script.sync()

    # accumulators before the sweeps
    script.idle()
    script.stop()
    script.idle()
    keys = [(c, slot) for c in (0, 1, 2, 3, 505, 506, 507, 508, 509, 510, 511) for slot in range(8)]
    read_accumulators(script, keys)
    script.start()

    for _ in range(8):
        script.barrier()
    script.sync()
    script.stop()
    script.idle()
    read_states(script, range(512))
    read_accumulators(script, keys[:16])
    script.end()
    script.save()


# ------------------------------------------------------------------
# forwarding: one word and half at short distances, saturation
# ------------------------------------------------------------------

def gen_forwarding():
    script = Script("forwarding", 303)
    rng = script.rng
    setup(script, 0x05, 0)
    load_profile(script, 0, 0, 0, 0, 16383)

    # sparse words, four entries each: (compartment, weight, delay)
    sparse_lists = {
        0: [[(0, 3, 0)] * 4],
        1: [[(0, 2, 0), (4, -1, 0), (0, 2, 0), (4, -1, 0)]],
        2: [[(0, 1, 0), (4, 1, 0), (8, -1, 0), (0, 1, 0)]],
        3: [[(0, 1, 0), (4, 1, 0), (8, 1, 0), (12, 1, 0)]] * 2,
        4: [[(16, 2, 1), (16, -1, 2), (16, 2, 1), (16, -1, 2)]],
        5: [[(16, 3, 1), (16, 1, 3), (16, -2, 1), (16, -1, 3)]],
        6: [[(1, 1, 0), (1, 1, 0), (2, -1, 0), (2, -1, 0)]],
        7: [[(5, 1, 4), (9, 2, 4), (5, 1, 5), (9, -1, 5)], [(5, 1, 4), (5, 1, 5), (9, 1, 4), (9, 1, 5)]],
        12: [[(100, 7, 1)] * 4] * 2,
        13: [[(104, -8, 1)] * 4] * 2,
        16: [[(100, -8, 2)] * 4] * 2,
        17: [[(33, 5, 6), (34, 6, 6), (35, 7, 6), (32, 4, 6)]],
        23: [[(200, 7, 0), (201, 7, 0), (202, 7, 0), (203, 7, 0)]],
        24: [[(204, 7, 1), (205, 7, 1), (206, 7, 1), (207, 7, 1)]],
        25: [[(208, -8, 0), (209, -8, 0), (210, -8, 0), (211, -8, 0)]],
        26: [[(212, -8, 1), (213, -8, 1), (214, -8, 1), (215, -8, 1)]],
        27: [[(216, 5, 0), (217, 5, 1), (218, 5, 2), (219, 5, 3)]],
    }
    exponents = {12: 7, 13: 7, 16: 7, 17: 0, 23: 7, 24: 7, 25: 7, 26: 7, 27: 6}
    address = 0
    for axon, words in sparse_lists.items():
        load_axon(script, axon, address, 4 * len(words), 0, exponents.get(axon, 1))
        for entries in words:
            load_synapse(script, address, sparse_word(entries))
            address += 1

    # dense runs repeated back to back: distances 1 to 5 in each bank
    dense_lists = {8: 4, 9: 8, 10: 12, 11: 16, 18: 20}
    for axon, length in dense_lists.items():
        load_axon(script, axon, address, length, 1, 2, 64)
        for word in range((length + 7) // 8):
            load_synapse(script, address, dense_word([(rng.randint(-3, 3), 0) for _ in range(8)]))
            address += 1
    # large sums of mixed magnitude in every bank and half
    for axon, exponent in ((19, 7), (20, 3), (21, 0), (22, 6)):
        load_axon(script, axon, address, 16, 1, exponent, 128)
        for word in range(2):
            load_synapse(script, address, dense_word([(rng.randint(-16, 15), rng.randrange(8))
                                                      for _ in range(8)]))
            address += 1
    load_axon(script, 14, address, 4, 1, 7, 120)
    load_synapse(script, address, dense_word([(15, 3)] * 8))
    address += 1
    load_axon(script, 15, address, 4, 1, 7, 124)
    load_synapse(script, address, dense_word([(-16, 3)] * 8))
    address += 1

    script.east_mode(EAST_HIGH)
    script.west_mode(WEST_STEADY)
    script.start()
    bursts = [(0, 3), (1, 3), (2, 3), (3, 3), (4, 3), (5, 2), (6, 2), (7, 3), (17, 2),
              (8, 6), (9, 4), (10, 4), (11, 3), (18, 3)]
    for axon, count in bursts:
        for _ in range(count):
            script.spike(axon)
    for _ in range(6):
        script.spike(12)
        script.spike(16)
    # Ramps of one sign cross bits 13 and 14 in every bank and half and stop
    # short of saturation, which would hide a wrong carry.
    for axon, count in ((23, 22), (24, 22), (25, 19), (26, 19), (27, 55)):
        for _ in range(count):
            script.spike(axon)
    for axon, count in ((13, 5), (14, 20), (15, 17)):
        for _ in range(count):
            script.spike(axon)
    mixed = [axon for axon, _ in bursts] * 6 + [19, 20, 21, 22] * 9
    rng.shuffle(mixed)
    for axon in mixed:
        script.spike(axon)
    script.sync()

    # accumulators, then the sweeps and the states
    keys = [(c, slot) for c in list(range(0, 20)) + list(range(32, 36)) + list(range(64, 84))
            + [100, 104] + list(range(120, 144)) + list(range(200, 220)) for slot in range(8)]
    script.idle()
    script.stop()
    script.idle()
    read_accumulators(script, keys)
    script.start()
    for _ in range(8):
        script.barrier()
    script.sync()
    script.stop()
    script.idle()
    compartments = sorted({c for c, _ in keys})
    read_states(script, compartments)
    read_accumulators(script, [key for key in keys if key[0] in (0, 16, 100, 120)])
    word_halves(script, 28, address)
    script.end()
    script.save()


# Each list below gives every bank exactly one entry per synapse word, so no
# bank queue receives more than one entry in a cycle or ever holds a backlog.
# The fetch reads one word per cycle and the lanes advance whenever no queue
# denies an entry, so each bank issues its entries one cycle apart in word
# order, and two entries that are d words apart reach their bank d cycles
# apart. In the list for distance d each bank hits the two halves of one
# accumulator word in turn at words 0, d, 2d and 3d, and the words between
# go to other words of the same bank. Both halves lead in every chain, and
# the halves of the word and the lane of each bank change from list to list.
HALF_DISTANCES = range(1, 7)
HALF_SLOTS = {0: (2, 3), 1: (1, 0), 2: (6, 7), 3: (5, 4)}
HALF_WEIGHTS = (3, 5, 6, 7)
HALF_EXPONENT = 3
HALF_PASSES = 2


def word_halves(script, first_axon, address):
    step = script.tile.step
    chains = {}
    axons = []
    for distance in HALF_DISTANCES:
        axon = first_axon + distance - 1
        axons.append(axon)
        words = 3 * distance + 1
        load_axon(script, axon, address, 4 * words, 0, HALF_EXPONENT)
        for position in range(words):
            lanes = [None] * 4
            for bank, slots in HALF_SLOTS.items():
                compartment = 256 + 16 * (distance - 1) + bank
                if position % distance == 0:
                    hit = position // distance
                    slot = slots[hit % 2]
                    weight = HALF_WEIGHTS[hit]
                else:
                    compartment += 4 * (1 + position % 3)
                    slot = slots[position % 2]
                    weight = 2
                lanes[(bank + position) % 4] = (compartment, weight, (slot - step - 1) % 8)
            load_synapse(script, address, sparse_word(lanes))
            address += 1

        # start values of the chain words, both halves set
        for bank, slots in HALF_SLOTS.items():
            compartment = 256 + 16 * (distance - 1) + bank
            first = 100 * distance + bank
            second = -(50 * distance + 10 * bank)
            target, word, half = nt.accum_location(compartment, slots[0])
            values = [0, 0]
            values[half] = first
            values[1 - half] = second
            script.write(target, word, (values[1] & 0xFFFF) << 16 | (values[0] & 0xFFFF))
            scale = HALF_PASSES << HALF_EXPONENT
            chains[compartment] = {
                slots[0]: first + scale * (HALF_WEIGHTS[0] + HALF_WEIGHTS[2]),
                slots[1]: second + scale * (HALF_WEIGHTS[1] + HALF_WEIGHTS[3]),
            }

    script.start()
    for axon in axons + axons[::-1]:
        script.spike(axon)
    script.sync()
    script.idle()
    script.stop()
    script.idle()

    # sums against the model and against the chain's own total
    keys = []
    for compartment, sums in chains.items():
        for slot, expected in sums.items():
            if script.tile.accumulator(compartment, slot) != expected:
                raise nt.ModelError("forwarding: accumulator %d slot %d is %d, expected %d"
                                    % (compartment, slot, script.tile.accumulator(compartment, slot),
                                       expected))
        for filler in range(1, 4):
            keys += [(compartment + 4 * filler, slot) for slot in sums]
        keys += [(compartment, slot) for slot in sums]
    read_accumulators(script, keys)


# ------------------------------------------------------------------
# handshake: port stalls and toggling ready
# ------------------------------------------------------------------

def random_lists(script, axons, lengths, exponents, dense_share=0.0):
    rng = script.rng
    address = 0
    for axon in axons:
        length = rng.randint(*lengths)
        dense = rng.random() < dense_share
        per_word = 8 if dense else 4
        words = (length + per_word - 1) // per_word
        load_axon(script, axon, address, length, int(dense), rng.randint(*exponents),
                  rng.randrange(512))
        for offset in range(words):
            word = (address + offset) % 512
            if dense:
                load_synapse(script, word, dense_word([(rng.randint(-8, 15), rng.randrange(8))
                                                       for _ in range(8)]))
            else:
                load_synapse(script, word, random_sparse_word(script.rng, -6, 7))
        address = (address + max(words, 1)) % 512


def gen_handshake():
    script = Script("handshake", 404)
    rng = script.rng
    setup(script, 0x7E, 0x0FF0)
    load_profile(script, 0, 1024, 512, 40, 120)
    random_lists(script, range(64), (4, 16), (0, 3))
    script.start()

    phases = [
        (EAST_TOGGLE, 0, WEST_RANDOM, 128),
        (EAST_TOGGLE, 0, WEST_STEADY, 0),
        (EAST_RANDOM, 64, WEST_RANDOM, 200),
        (EAST_RANDOM, 192, WEST_STEADY, 0),
        (EAST_RANDOM, 16, WEST_RANDOM, 96),
        (EAST_TOGGLE, 0, WEST_STEADY, 0),
    ]
    for east, east_rate, west, west_rate in phases:
        script.east_mode(east, east_rate)
        script.west_mode(west, west_rate)
        for _ in range(2):
            for _ in range(rng.randint(20, 40)):
                script.spike(rng.randrange(64))
            script.barrier()
    script.barrier()
    script.barrier()
    script.sync()

    # whole sweep against a stopped port, then a burst
    script.east_mode(EAST_LOW)
    for _ in range(30):
        script.spike(rng.randrange(64))
    script.barrier()
    script.wait(700)
    script.east_mode(EAST_HIGH)
    script.sync()

    # sweep timing after the stalls
    script.west_mode(WEST_STEADY)
    for _ in range(20):
        script.spike(rng.randrange(64))
    script.timed_barrier()
    script.sync()
    script.end()
    script.save()


# ------------------------------------------------------------------
# east_stall: self-addressed traffic against a stopped east port
# ------------------------------------------------------------------

def gen_east_stall():
    script = Script("east_stall", 505)
    rng = script.rng
    setup(script, 0x33, 0x0200)
    load_profile(script, 0, 600, 300, 0, 24)
    random_lists(script, range(256), (4, 8), (1, 3))
    load_axon(script, 0, 400, 512, 1, 2, 0)
    for word in range(64):
        load_synapse(script, 400 + word, dense_word([(15, 0)] * 8))
    targets = rng.sample(range(512), 32)
    load_axon(script, 1, 470, 32, 0, 3)
    for word in range(8):
        load_synapse(script, 470 + word, sparse_word([(c, 7, 0) for c in targets[4 * word:4 * word + 4]]))

    # step with the router looping spikes back
    script.east_mode(EAST_HIGH)
    script.west_mode(WEST_STEADY)
    script.start()
    script.emit(OP_LOOPBACK, 1)
    script.spike(1)
    for _ in range(60):
        script.spike(rng.randrange(2, 256))
    first = script.barrier()
    script.sync()
    script.emit(OP_LOOPBACK, 0)
    script.pause()
    loopback = [axon for packet in first[:-1] for axon in nt.loopback_axons(packet)]

    # step swept with east_ready low
    script.east_mode(EAST_LOW)
    script.spike(0)
    for _ in range(20):
        script.spike(rng.randrange(2, 256))
    script.barrier()
    script.pause()

    # Once the stalled barrier is taken, the bench sends the looped-back
    # spikes and one more barrier, which the model sees here.
    for axon in loopback:
        script.tile.west(nt.spike_packet(axon))
    steps_after = script.tile.step
    later = script.tile.west(nt.barrier_packet())
    script.sweeps.append(len(later) - 1)
    script.wait(400)
    script.raw_read(CONTROL, TIME_STEP_REG, OK, steps_after)
    script.raw_read(CONTROL, STATUS_REG, OK, 0)
    script.east_mode(EAST_HIGH)
    for packet in later:
        script.emit(OP_EAST, data=packet)
    script.sync()
    for _ in range(30):
        script.spike(rng.randrange(1, 256))
    script.timed_barrier()
    script.sync()
    script.stop()
    script.idle()
    read_states(script, range(0, 512, 7))
    script.end()
    script.save()


# ------------------------------------------------------------------
# all_spike: sweeps in which most compartments spike
# ------------------------------------------------------------------

def gen_all_spike():
    script = Script("all_spike", 606)
    setup(script, 0x3C, 0x0040)
    load_profile(script, 0, 0, 0, 0, 0)
    load_axon(script, 0, 0, 200, 1, 0, 0)
    for word in range(25):
        load_synapse(script, word, dense_word([(1, 0)] * 8))
    odd = list(range(201, 512, 2))
    even = list(range(200, 512, 2))
    for axon, compartments, base in ((1, odd, 32), (2, even, 80)):
        load_axon(script, axon, base, len(compartments), 0, 0)
        for index in range(0, len(compartments), 4):
            group = compartments[index:index + 4]
            group += [group[-1]] * (4 - len(group))
            load_synapse(script, base + index // 4, sparse_word([(c, 1, 0) for c in group]))
    load_axon(script, 3, 130, 512, 1, 0, 0)
    for word in range(64):
        load_synapse(script, 130 + word, dense_word([(1 if (word + lane) % 3 else 0, 0)
                                                     for lane in range(8)]))

    script.east_mode(EAST_HIGH)
    script.start()
    script.timed_barrier()
    script.sync()

    script.stop()
    script.idle()
    load_profile(script, 0, 0, 0, 0, 1)
    script.start()
    for axon in (0, 1, 2):
        script.spike(axon)
        script.timed_barrier()
        script.sync()

    script.stop()
    script.idle()
    load_profile(script, 0, 0, 0, 0, 2)
    script.start()
    for _ in range(2):
        script.timed_barrier()
        script.sync()

    script.stop()
    script.idle()
    load_profile(script, 0, 2048, 0, 0, 2)
    script.start()
    script.spike(3)
    for _ in range(2):
        script.timed_barrier()
        script.sync()
    script.end()
    script.save()


# ------------------------------------------------------------------
# ring: every memory and profile over the ring
# ------------------------------------------------------------------

def gen_ring():
    script = Script("ring", 707)
    rng = script.rng
    script.clear()
    for target in range(PROFILE):
        words = nt.TARGET_WORDS[target]
        addresses = sorted({0, words - 1} | {1 << bit for bit in range(words.bit_length() - 1)})
        values = {}
        for address in addresses:
            values[address] = rng.getrandbits(32)
            script.write(target, address, values[address])
        for address in addresses:
            script.read(target, address)
    for address in range(32):
        script.write(PROFILE, address, rng.getrandbits(32) | 0xF0000000)
    for address in range(32):
        script.read(PROFILE, address)
    script.write(PROFILE, 6, 0xFFFFFFFF)
    script.write(PROFILE, 7, 0xFFFFFFFF)
    script.read(PROFILE, 6)
    script.read(PROFILE, 7)
    script.write(CONTROL, TILE_ID_REG, 0xFFFFFFA7)
    script.read(CONTROL, TILE_ID_REG)
    script.write(CONTROL, TIME_STEP_REG, 0x5555AAAA)
    script.read(CONTROL, TIME_STEP_REG)
    script.read(CONTROL, CONTROL_REG)
    script.read(CONTROL, STATUS_REG)
    script.pause()
    script.read(CONTROL, TILE_ID_REG)
    script.read(AXON_MAP, 255)
    script.end()
    script.save()


# ------------------------------------------------------------------
# ring_reset and core_reset: resets of one domain in mid-traffic
# ------------------------------------------------------------------

def small_setup(script, tile_id, step, axons):
    setup(script, tile_id, step)
    load_profile(script, 0, 800, 400, 10, 50)
    for axon in range(axons):
        load_axon(script, axon, axon, 4, 0, 2)
        load_synapse(script, axon, random_sparse_word(script.rng))


def traffic(script, axons, steps, low, high):
    rng = script.rng
    for _ in range(steps):
        for _ in range(rng.randint(low, high)):
            if rng.random() < 0.05:
                script.illegal()
            else:
                script.spike(rng.randrange(axons))
        script.barrier()


def gen_ring_reset():
    script = Script("ring_reset", 808)
    small_setup(script, 0x4B, 0x0030, 16)
    script.east_mode(EAST_RANDOM, 128)
    script.west_mode(WEST_RANDOM, 20)
    script.start()
    traffic(script, 16, 14, 25, 40)
    script.pause()
    script.sync()
    script.stop()
    script.idle()
    script.pause()
    script.read(CONTROL, ERRORS_REG)
    read_states(script, range(0, 512, 37))
    script.end()
    script.save()


def gen_core_reset():
    script = Script("core_reset", 909)
    small_setup(script, 0x44, 0x0010, 24)
    script.east_mode(EAST_RANDOM, 160)
    script.west_mode(WEST_RANDOM, 64)
    script.start()
    traffic(script, 24, 30, 20, 35)
    script.pause()

    # after the reset: memories survive, clear before run
    script.tile.core_reset()
    script.settled = True
    for axon in range(0, 24, 5):
        script.read(AXON_MAP, axon)
        script.read(SYNAPSE0, axon)
        script.read(SYNAPSE1, axon)
    script.clear()
    load_profile(script, 0, 800, 400, 10, 50)
    script.write(CONTROL, TILE_ID_REG, 0x45)
    script.write(CONTROL, TIME_STEP_REG, 0x0100)
    script.east_mode(EAST_HIGH)
    script.west_mode(WEST_STEADY)
    script.start()
    traffic(script, 24, 4, 20, 35)
    script.sync()
    script.stop()
    script.idle()
    read_states(script, range(1, 512, 41))
    script.end()
    script.save()


# ------------------------------------------------------------------
# errors: illegal packets, statuses and counters
# ------------------------------------------------------------------

def gen_errors():
    script = Script("errors", 1010)
    rng = script.rng
    small_setup(script, 0x5A, 0x0300, 16)
    script.east_mode(EAST_HIGH)
    script.west_mode(WEST_STEADY)
    script.start()

    # illegal packets among spikes
    for _ in range(40):
        script.spike(rng.randrange(16))
    for _ in range(12):
        script.illegal()
    for _ in range(10):
        script.spike(rng.randrange(16))
    script.barrier()
    script.sync()
    script.read(CONTROL, ERRORS_REG)
    script.write(CONTROL, ERRORS_REG, 0xFFFFFFFF)
    script.read(CONTROL, ERRORS_REG)
    # Illegal packets stop in the input buffer and never reach the FIFO. The
    # tile must still read as busy while a steady stream of them arrives.
    for _ in range(300):
        script.illegal()
    for _ in range(3):
        script.raw_read(CONTROL, STATUS_REG, OK, 0)
    script.west_sync()
    script.wait(20)
    script.read(CONTROL, ERRORS_REG)
    script.write(CONTROL, ERRORS_REG, 0)
    script.read(CONTROL, ERRORS_REG)

    # BUSY while running
    script.idle()
    for target in range(CONTROL):
        script.write(target, 3, 0x12345678)
        script.read(target, 3)
    script.write(CONTROL, TIME_STEP_REG, 0x7777)
    script.read(CONTROL, TIME_STEP_REG)
    script.read(CONTROL, CONTROL_REG)
    script.read(CONTROL, STATUS_REG)

    # run and clear together
    script.write(CONTROL, CONTROL_REG, 3)
    script.read(CONTROL, CONTROL_REG)

    # BUSY during a sweep with run clear
    for _ in range(20):
        script.spike(rng.randrange(16))
    script.sync()
    script.idle()
    script.barrier()
    script.west_sync()
    script.raw_read(CONTROL, STATUS_REG, OK, 2)
    script.stop()
    script.raw_read(STATE0, 0, BUSY)
    script.sync()
    script.idle()
    read_states(script, range(0, 512, 9))

    # clear requested during a sweep, then run set while it is pending
    script.start()
    for _ in range(20):
        script.spike(rng.randrange(16))
    script.sync()
    script.idle()
    script.barrier()
    script.west_sync()
    script.write(CONTROL, CONTROL_REG, 2)
    script.raw_read(CONTROL, STATUS_REG, OK, 6)
    script.raw_read(AXON_MAP, 0, BUSY)
    script.write(CONTROL, CONTROL_REG, 1)
    script.raw_read(CONTROL, CONTROL_REG, OK, 3)
    for _ in range(10):
        script.spike(rng.randrange(16))
    script.barrier()
    script.sync()
    script.read(CONTROL, CONTROL_REG)
    script.stop()
    script.idle()
    read_states(script, range(1, 512, 51))

    # BUSY during a clear
    script.write(CONTROL, CONTROL_REG, 2)
    script.raw_read(AXON_MAP, 0, BUSY)
    script.raw_read(CONTROL, STATUS_REG, OK, 4)
    script.raw_read(CONTROL, CONTROL_REG, OK, 2)
    script.poll(CONTROL, CONTROL_REG, 2, 0)
    script.read(CONTROL, STATUS_REG)
    read_states(script, range(0, 512, 64))

    # bad addresses leave the aliased words alone
    for target in range(11, 16):
        script.write(target, 0, 0xDEADBEEF)
        script.read(target, 0)
    for target, address in ((AXON_MAP, 256), (SYNAPSE0, 512), (SYNAPSE1, 0x8000), (ACCUM0, 0x0200),
                            (ACCUM0 + 2, 0x0201), (STATE1, 256), (PROFILE, 32), (CONTROL, 5),
                            (CONTROL, 0xFFFF)):
        script.write(target, address, 0xA5A5A5A5)
        script.read(target, address)
    for target, address in ((AXON_MAP, 0), (SYNAPSE0, 0), (SYNAPSE1, 0), (ACCUM0, 0),
                            (ACCUM0 + 2, 1), (STATE1, 0), (PROFILE, 0)):
        script.read(target, address)

    # read-only and unused bits
    script.write(CONTROL, STATUS_REG, 0xFFFFFFFF)
    script.read(CONTROL, STATUS_REG)
    script.write(CONTROL, TILE_ID_REG, 0xFFFFFF5A)
    script.read(CONTROL, TILE_ID_REG)
    script.write(CONTROL, TIME_STEP_REG, 0xABCD0007)
    script.read(CONTROL, TIME_STEP_REG)
    script.write(CONTROL, CONTROL_REG, 0xFFFFFFFC)
    script.read(CONTROL, CONTROL_REG)
    script.pause()

    # after the ring packet checks
    script.read(CONTROL, TILE_ID_REG)
    script.start()
    for _ in range(10):
        script.spike(rng.randrange(16))
    script.barrier()
    script.sync()
    script.read(CONTROL, ERRORS_REG)
    script.end()
    script.save()


# ------------------------------------------------------------------
# random: lists, delays, barriers and stalls from a seed
# ------------------------------------------------------------------

def gen_random(seed):
    script = Script("random_%d" % seed, 7000 + seed)
    rng = script.rng
    setup(script, rng.randrange(256), 0xFFFF - rng.randrange(6))
    for index in range(16):
        load_profile(script, index, rng.randrange(4096), rng.randrange(4096), rng.randint(-20, 80),
                     rng.choice([rng.randint(10, 150), rng.randint(10, 150), rng.randint(8192, 16383)]))
    for compartment in rng.sample(range(512), 64):
        load_state(script, compartment, rng.randint(-400, 400), rng.randint(-400, 400),
                   rng.randrange(16))
    random_lists(script, range(96), (0, 40), (0, 3), dense_share=0.3)

    def steps(count):
        for _ in range(count):
            script.east_mode(rng.choice([EAST_HIGH, EAST_TOGGLE, EAST_RANDOM]), rng.randint(16, 240))
            script.west_mode(rng.choice([WEST_STEADY, WEST_RANDOM]), rng.randint(32, 240))
            for _ in range(rng.randint(0, 30)):
                if rng.random() < 0.04:
                    script.illegal()
                else:
                    script.spike(rng.randrange(96))
            script.barrier()

    script.start()
    steps(6)
    script.east_mode(EAST_HIGH)
    script.sync()
    script.stop()
    script.idle()
    read_states(script, rng.sample(range(512), 24))
    read_accumulators(script, [(rng.randrange(512), rng.randrange(8)) for _ in range(16)])
    script.read(CONTROL, ERRORS_REG)
    script.read(CONTROL, TIME_STEP_REG)

    # reconfigure and go on
    for index in rng.sample(range(16), 2):
        load_profile(script, index, rng.randrange(4096), rng.randrange(4096), rng.randint(-60, 60),
                     rng.randint(10, 300))
    script.write(CONTROL, TIME_STEP_REG, rng.randrange(0x10000))
    script.start()
    steps(4)
    script.east_mode(EAST_HIGH)
    script.sync()
    script.stop()
    script.idle()
    read_states(script, rng.sample(range(512), 24))
    script.end()
    script.save()


# ------------------------------------------------------------------
# decay: return to rest and the worked cases of the loss
# ------------------------------------------------------------------

# Compartments 40 and 41 take the input of 100 in sweep 1, one from an
# accumulator word written over the ring and one from a spike, so that both
# paths meet the same table row.
DECAY_PAIR = 20
DECAY_SWEEPS = 210
DECAY_SPIKE_SWEEP = 8
DECAY_U_REST = 28
DECAY_V_REST = 189
DECAY_READS = (1, DECAY_SPIKE_SWEEP, DECAY_U_REST - 1, DECAY_U_REST, DECAY_V_REST - 1,
               DECAY_V_REST)

# compartment: (u, profile, u after one sweep)
DECAY_CASES = {
    100: (9, 2, 8),
    101: (-9, 2, -8),
    102: (4096, 3, 1),
    103: (1, 3, 0),
    104: (5, 4, 5),
    105: (1000, 2, 899),
    106: (-1000, 2, -899),
}


def state_fields(script, compartment):
    word = script.tile.word(STATE0 + (compartment & 1), compartment >> 1)
    return nt.sign_extend(word, 14), nt.sign_extend(word >> 14, 14), word >> 28


def decay_check(condition, message):
    if not condition:
        raise nt.ModelError("decay: " + message)


def gen_decay():
    script = Script("decay", 1111)
    setup(script, 0x1D, 0xFFC0)
    load_profile(script, 0, 0, 0, 0, 16383)
    load_profile(script, 1, 410, 41, 0, 500)
    load_profile(script, 2, 410, 0, 0, 16383)
    load_profile(script, 3, 4095, 0, 0, 16383)
    load_profile(script, 4, 0, 41, 0, 16383)
    pair = [2 * DECAY_PAIR, 2 * DECAY_PAIR + 1]

    # input of 100 by the ring and by four entries of 28, 28, 28 and 16
    for compartment in pair:
        load_state(script, compartment, 0, 0, 1)
    target, address, half = nt.accum_location(pair[0], (script.tile.step + 1) % 8)
    script.write(target, address, 100 << (16 * half))
    load_axon(script, 0, 0, 4, 0, 2)
    load_synapse(script, 0, sparse_word([(pair[1], weight, 0) for weight in (7, 7, 7, 4)]))
    for compartment, (u, profile, _) in DECAY_CASES.items():
        load_state(script, compartment, u, 0, profile)

    script.east_mode(EAST_HIGH)
    script.west_mode(WEST_STEADY)
    script.start()
    script.spike(0)
    history = {}
    for sweep in range(1, DECAY_SWEEPS + 1):
        packets = script.barrier()
        expected = [nt.east_spike(0x1D, DECAY_PAIR, 3)] if sweep == DECAY_SPIKE_SWEEP else []
        decay_check(packets[:-1] == expected, "spikes %s in sweep %d" % (packets[:-1], sweep))
        history[sweep] = [state_fields(script, c) for c in pair]
        if sweep not in DECAY_READS and sweep != DECAY_SWEEPS:
            continue
        script.sync()
        script.stop()
        script.idle()
        read_states(script, pair)
        if sweep == 1:
            for compartment, (_, profile, u_next) in DECAY_CASES.items():
                decay_check(state_fields(script, compartment) == (u_next, u_next, profile),
                            "compartment %d after one sweep" % compartment)
                script.read(STATE0 + (compartment & 1), compartment >> 1)
        if sweep == DECAY_SWEEPS:
            read_states(script, DECAY_CASES)
        else:
            script.start()

    # the table row, read back at the sweeps around each event
    for u, v, profile in history[1]:
        decay_check((u, v, profile) == (100, 100, 1), "state after sweep 1")
    for sweep, states in history.items():
        for u, v, _ in states:
            decay_check((u == 0) == (sweep >= DECAY_U_REST), "u %d after sweep %d" % (u, sweep))
            decay_check((v == 0) == (sweep >= DECAY_V_REST or sweep == DECAY_SPIKE_SWEEP),
                        "v %d after sweep %d" % (v, sweep))
    script.end()
    script.save()


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    os.makedirs(CASES, exist_ok=True)
    for name in os.listdir(CASES):
        if name.endswith(".hex"):
            os.remove(os.path.join(CASES, name))
    gen_workload()
    gen_lists()
    gen_forwarding()
    gen_handshake()
    gen_east_stall()
    gen_all_spike()
    gen_ring()
    gen_ring_reset()
    gen_core_reset()
    gen_errors()
    gen_decay()
    for seed in (1, 2, 3):
        gen_random(seed)


if __name__ == "__main__":
    main()
