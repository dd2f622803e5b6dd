# ----------------------------------------------------------------------------
# mapping_check.py    Corner-turn map of the 1024-word derivative
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import afft_model as model

# ----------------------------------------------------------------------------
# Derivative's map
# ----------------------------------------------------------------------------

COLUMNS     = 2
WORDS       = 1024
READ_CYCLES = 8
LANES       = 4
GATES       = 3

# Wrong maps for the selftest: lanes not swapped for odd cells, column (p) mod 2, read words without the swap
# for odd cells, column (d) mod 2
MUTATIONS = ("no-swap", "column", "read-word", "no-pair")

mutation = None


def location(channel, doppler):
    pair = channel // 2
    if mutation == "column":
        column = pair % COLUMNS
    elif mutation == "no-pair":
        column = doppler % COLUMNS
    else:
        column = (doppler + pair) % COLUMNS
    word = 16 * (doppler // 2) + pair
    upper = channel % 2
    return column, word, upper


def read_word(doppler, cycle, column):
    if mutation == "read-word":
        return 16 * (doppler // 2) + 2 * cycle + column
    return 16 * (doppler // 2) + 2 * cycle + (column ^ (doppler % 2))


# Lanes 2k and 2k + 1 of a read cycle are the two halves of one column's word
def lane_column(pair_lane, doppler):
    if mutation == "no-swap":
        return pair_lane
    return (pair_lane + doppler) % COLUMNS


# ----------------------------------------------------------------------------
# Input order
# ----------------------------------------------------------------------------

# The input slice emits the lanes of each beat in turn and the phase corrector keeps their order, so the corner
# turn sees the samples of a gate in the beat order of the model
def input_order():
    order = []
    for beat in range(model.BEATS_PER_GATE):
        channel, first_doppler = model.input_beat_location(beat)
        for lane in range(model.LANES):
            order.append((channel, first_doppler + lane))
    return order


# ----------------------------------------------------------------------------
# Static checks
# ----------------------------------------------------------------------------


def check_locations(failures):
    owners = {}
    for channel in range(model.CHANNELS):
        for doppler in range(model.DOPPLER_BINS):
            column, word, upper = location(channel, doppler)
            if not (0 <= column < COLUMNS and 0 <= word < WORDS and upper in (0, 1)):
                failures.append(f"sample ({channel}, {doppler}) maps to column {column} word {word}, outside a "
                                f"{WORDS}-word column")
            key = (column, word, upper)
            if key in owners:
                failures.append(f"samples {owners[key]} and ({channel}, {doppler}) share column {column} word "
                                f"{word} {'upper' if upper else 'lower'}")
            owners[key] = (channel, doppler)
    return owners


# One read of cell d, as the four lanes of each cycle, each a (column, word, upper) location
def cell_reads(doppler):
    cycles = []
    for cycle in range(READ_CYCLES):
        words = [read_word(doppler, cycle, column) for column in range(COLUMNS)]
        lanes = []
        for lane in range(LANES):
            column = lane_column(lane // 2, doppler)
            lanes.append((column, words[column], lane % 2))
        cycles.append(lanes)
    return cycles


def check_reads(owners, failures):
    reads = {}
    for doppler in range(model.DOPPLER_BINS):
        for cycle, lanes in enumerate(cell_reads(doppler)):
            for lane, key in enumerate(lanes):
                entry = LANES * cycle + lane
                reads[key] = reads.get(key, 0) + 1
                held = owners.get(key)
                if held != (entry, doppler):
                    column, word, upper = key
                    failures.append(f"cell {doppler} cycle {cycle} lane {lane} reads column {column} word {word} "
                                    f"{'upper' if upper else 'lower'}, which holds {held}, the former wants "
                                    f"({entry}, {doppler})")
    for key in owners:
        if reads.get(key, 0) != 1:
            failures.append(f"sample {owners[key]} is read {reads.get(key, 0)} times")


# ----------------------------------------------------------------------------
# Cycle simulation
# ----------------------------------------------------------------------------

# Gate g is written into half g mod 2, one sample a cycle, and the read of gate g - 1 from the other half starts in
# the cycle the write of gate g starts, cells back to back. A macro is (half, column), and a read cycle costs a
# macro one access for each word of it that holds a sample the former wants in that cycle.
def simulate(failures):
    order = input_order()
    gate_cycles = len(order)
    store = {}
    accesses = {}
    read_count = {}
    last_cycle = 0

    def access(cycle, macro, what):
        accesses.setdefault((cycle, macro), []).append(what)

    for gate in range(GATES + 1):
        start = gate * gate_cycles

        if gate < GATES:
            half = gate % 2
            for offset, (channel, doppler) in enumerate(order):
                column, word, upper = location(channel, doppler)
                cycle = start + offset
                access(cycle, (half, column), f"write of gate {gate} sample ({channel}, {doppler})")
                store[(half, column, word, upper)] = (gate, channel, doppler, cycle)
                last_cycle = max(last_cycle, cycle)

        if gate > 0:
            previous = gate - 1
            half = previous % 2
            for doppler in range(model.DOPPLER_BINS):
                for cycle_index, lanes in enumerate(cell_reads(doppler)):
                    cycle = start + READ_CYCLES * doppler + cycle_index
                    wanted_words = {}
                    for lane in range(LANES):
                        column, word, _ = location(LANES * cycle_index + lane, doppler)
                        wanted_words.setdefault(column, set()).add(word)
                    for column, words in sorted(wanted_words.items()):
                        for word in sorted(words):
                            access(cycle, (half, column), f"read of gate {previous} cell {doppler} word {word}")
                    for lane, (column, word, upper) in enumerate(lanes):
                        entry = LANES * cycle_index + lane
                        held = store.get((half, column, word, upper))
                        wanted = (previous, entry, doppler)
                        if held is None or held[:3] != wanted or held[3] >= cycle:
                            failures.append(f"cycle {cycle}: gate {previous} cell {doppler} lane {lane} finds "
                                            f"{held[:3] if held else 'nothing'} in half {half} column {column} "
                                            f"word {word}, expected gate, channel, cell {wanted}")
                        read_count[wanted] = read_count.get(wanted, 0) + 1
                    last_cycle = max(last_cycle, cycle)

    for (cycle, macro), what in sorted(accesses.items()):
        if len(what) > 1:
            failures.append(f"cycle {cycle}: macro (half {macro[0]}, column {macro[1]}) has {len(what)} accesses: "
                            + ", ".join(what))

    for gate in range(GATES):
        for channel in range(model.CHANNELS):
            for doppler in range(model.DOPPLER_BINS):
                count = read_count.get((gate, channel, doppler), 0)
                if count != 1:
                    failures.append(f"gate {gate} sample ({channel}, {doppler}) reaches the former {count} times")

    busiest = max(len(what) for what in accesses.values())
    return last_cycle, busiest


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    global mutation

    parser = argparse.ArgumentParser(description="Corner-turn map of the 1024-word derivative")
    parser.add_argument("--mutate", choices=MUTATIONS, help="apply a wrong map, which must fail")
    parser.add_argument("--max-messages", type=int, default=8, help="failures printed in full")
    args = parser.parse_args()
    mutation = args.mutate

    failures = []
    owners = check_locations(failures)
    check_reads(owners, failures)
    last_cycle, busiest = simulate(failures)

    for message in failures[:args.max_messages]:
        print(f"FAIL {message}")
    if len(failures) > args.max_messages:
        print(f"FAIL ... {len(failures) - args.max_messages} more")

    if failures:
        print(f"mapping check: FAIL ({len(failures)} violations)")
        return 1
    print(f"mapping check: PASS ({model.CHANNELS * model.DOPPLER_BINS} samples a gate in {COLUMNS} columns of "
          f"{WORDS} words, {GATES} gates in the input's order, cycles 0 to {last_cycle}, at most {busiest} access a "
          f"macro a cycle)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
