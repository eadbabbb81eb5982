# =============================================================================
# ceq_model.py
# Bit-true port-level model of the equalizer
# =============================================================================

import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tap_update import update_clocks, update_taps  # noqa: E402

# -----------------------------------------------------------------------------
# Schedule and register constants
# -----------------------------------------------------------------------------

CHIP_CLOCKS     = 30
WINDOW_EARLY    = 15
WINDOW_LATE     = 14
DECISION_OFFSET = 15
OUTPUT_OFFSET   = 50
SLOT_POSITIONS  = 2560
MARKER_MINIMUM  = 1024
LAGS            = 12
ELEMENTS        = 4
STREAMS         = 2
SET_WORDS       = 97
UPDATE_MAXIMUM  = 20000
TAKE_FIRST      = 13
TAKE_LAST       = 18

BUF_DELAY_RANGE = (1, 1012)
DEC_DELAY_RANGE = (0, 22)
SCALE_RANGE     = (0, 13)

ADDRESS_ID            = 0x00
ADDRESS_BUF_DELAY     = 0x04
ADDRESS_DEC_DELAY     = 0x08
ADDRESS_SCALE         = 0x0C
ADDRESS_STATUS        = 0x10
ADDRESS_EVENTS        = 0x14
ADDRESS_UPDATE_CLOCKS = 0x18

RESET_CONFIG = {"buf_delay": 64, "dec_delay": 11, "scale": 8}


# -----------------------------------------------------------------------------
# West port
# -----------------------------------------------------------------------------

@dataclass
class Beat:
    cycle: int
    odd: bool
    slot: bool
    samples: tuple                # a0_i, a0_q, a1_i, a1_q


@dataclass
class Position:
    elements: list                # four (re, im) pairs, j = 2a + p
    slot: bool
    odd_cycle: object             # cycle of the odd beat, None for an underrun
    overruns: list = field(default_factory=list)
    underrun: bool = False


def complete_chips(beats):
    """Chips in completion order as (odd cycle, slot marker, elements)."""
    even = None
    chips = []
    for beat in sorted(beats, key=lambda item: item.cycle):
        if not beat.odd:
            even = beat
            continue
        if even is None:
            continue
        elements = [(even.samples[0], even.samples[1]), (beat.samples[0], beat.samples[1]),
                    (even.samples[2], even.samples[3]), (beat.samples[2], beat.samples[3])]
        chips.append((beat.cycle, even.slot, elements))
        even = None
    return chips


def chip_positions(beats, count):
    """Position schedule of the beats taken after the port opened.

    Returns c0 and the first count positions. Cycles are those of the beats.
    """
    chips = complete_chips(beats)
    if not chips:
        raise ValueError("no complete chip")
    first = chips[0][0]
    positions = [None] * count
    for cycle, slot, elements in chips:
        index = (cycle - first + WINDOW_EARLY) // CHIP_CLOCKS
        if index >= count:
            break
        if positions[index] is None:
            positions[index] = Position(elements, slot, cycle)
        else:
            positions[index].overruns.append(cycle)
    for index in range(count):
        if positions[index] is None:
            positions[index] = Position([(0, 0)] * ELEMENTS, False, None, underrun=True)
    return first, positions


def window_end(c0, index):
    return c0 + CHIP_CLOCKS * index + WINDOW_LATE


def slot_starts(positions):
    """Slot starts by position: position 0, a marker far enough from the last start, or the count.

    A marker too close to the last start starts no slot, but the count of
    2,560 positions runs from it.
    """
    starts = [False] * len(positions)
    last_start = 0
    count_from = 0
    for index in range(len(positions)):
        marker = positions[index].slot
        if index == 0:
            starts[index] = True
        elif marker and index - last_start >= MARKER_MINIMUM:
            starts[index] = True
        elif index - count_from == SLOT_POSITIONS:
            starts[index] = True
        if starts[index]:
            last_start = index
            count_from = index
        elif marker:
            count_from = index
    return starts


def is_boundary(starts, previous_source, source):
    """Output slot boundary for a source position, given the previous output's source."""
    if 0 <= source < len(starts) and starts[source]:
        return True
    if previous_source is None:
        return False
    for skipped in range(max(previous_source + 1, 0), min(source, len(starts))):
        if starts[skipped]:
            return True
    return False


def source_valid(source):
    return source - (LAGS - 1) >= 0


# -----------------------------------------------------------------------------
# Tap update timing
# -----------------------------------------------------------------------------

def takes_shadow_word(c0, cycle):
    """Whether the tap store takes a shadow word in this cycle, with c0 None before the stream."""
    if c0 is None or cycle <= c0 + 1:
        return True
    return TAKE_FIRST <= (cycle - c0) % CHIP_CLOCKS <= TAKE_LAST


def update_length(c0, handshake):
    """U of an update whose pe_last handshake is in cycle handshake."""
    return update_clocks(lambda clocks: takes_shadow_word(c0, handshake + clocks))


# -----------------------------------------------------------------------------
# FIR and scaling
# -----------------------------------------------------------------------------

def scale_part(value, scale):
    rounding = (1 << (scale - 1)) if scale > 0 else 0
    return max(-512, min(511, (value + rounding) >> scale))


def chip_output(taps, scale, window):
    """Four output parts (s0_i, s0_q, s1_i, s1_q); window[l] holds the elements of position s - l."""
    result = []
    for stream in range(STREAMS):
        real = 0
        imaginary = 0
        for lag in range(LAGS):
            for element in range(ELEMENTS):
                tap_re, tap_im = taps[stream][lag][element]
                sample_re, sample_im = window[lag][element]
                real += tap_re * sample_re - tap_im * sample_im
                imaginary += tap_re * sample_im + tap_im * sample_re
        result.append(scale_part(real, scale))
        result.append(scale_part(imaginary, scale))
    return tuple(result)


def output_window(positions, source):
    return [positions[source - lag].elements for lag in range(LAGS)]


# -----------------------------------------------------------------------------
# North port
# -----------------------------------------------------------------------------

class NorthPort:
    """Set framing of the north port, one call per handshake."""

    def __init__(self):
        self.discarding = True
        self.words = []

    def take(self, word, last):
        if self.discarding:
            if last:
                self.discarding = False
            return ("discarded", None)
        self.words.append(word)
        if not last:
            return ("word", None)
        words = self.words
        self.words = []
        if len(words) == SET_WORDS:
            return ("update", words)
        return ("dropped", None)


# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

WRITABLE = {ADDRESS_BUF_DELAY: ("buf_delay", BUF_DELAY_RANGE),
            ADDRESS_DEC_DELAY: ("dec_delay", DEC_DELAY_RANGE),
            ADDRESS_SCALE:     ("scale", SCALE_RANGE)}
READABLE = (ADDRESS_ID, ADDRESS_BUF_DELAY, ADDRESS_DEC_DELAY, ADDRESS_SCALE,
            ADDRESS_STATUS, ADDRESS_EVENTS, ADDRESS_UPDATE_CLOCKS)


def write_accepted(address, value):
    if address not in WRITABLE:
        return False
    low, high = WRITABLE[address][1]
    return low <= value <= high


# -----------------------------------------------------------------------------
# Cycle-exact port model of one core phase
# -----------------------------------------------------------------------------

class PhaseModel:
    """The ports of the core from one opening of the west port to the next core reset.

    The interface bounds, but does not fix, two implementation timings, so
    they are given: the opening cycle and the position at which each
    buffer-delay or scale change takes effect. Everything else follows from
    the stimulus.
    """

    def __init__(self, config, beats, pe_words, config_changes=(), decision_changes=(),
                 after_reset=True):
        self.config = dict(config)
        self.beats = beats
        self.pe_words = pe_words                    # [(first cycle offered, word, last)]
        self.config_changes = sorted(config_changes)  # [(position, buf_delay, scale)]
        self.decision_changes = sorted(decision_changes)  # [(cycle in force, dec_delay)]
        self.after_reset = after_reset

    def run(self, open_cycle, end_cycle):
        """Per-cycle ports from open_cycle to end_cycle: (pe_ready, chp_valid, chip) lists."""
        taken = [beat for beat in self.beats if open_cycle <= beat.cycle < end_cycle]
        count = max(1, (end_cycle - open_cycle) // CHIP_CLOCKS + 2)
        c0, positions = chip_positions(taken, count)
        starts = slot_starts(positions)

        buf_delay = [self.config["buf_delay"]] * count
        scale = [self.config["scale"]] * count
        for position, new_delay, new_scale in self.config_changes:
            for index in range(position, count):
                buf_delay[index] = new_delay
                scale[index] = new_scale

        # North port and tap store
        north = NorthPort()
        north.discarding = self.after_reset
        words = self.pe_words
        word_index = 0
        last_write = None
        pending_taps = None
        shadow_taps = None
        complete = False
        pe_ready = True
        active = None
        active_for = {}
        updates = 0
        dropped = 0
        swaps = []

        ready = []
        valid = []
        chips = []
        for cycle in range(open_cycle, end_cycle):
            # The last shadow word sets the flag from the next cycle
            if last_write is not None and cycle == last_write + 1:
                complete = True
                shadow_taps = pending_taps
                updates += 1
                last_write = None
            ready.append(pe_ready)

            # Swap decision of position k, which alone clears the flag
            swapped = False
            offset = cycle - c0 - DECISION_OFFSET
            if offset >= 0 and offset % CHIP_CLOCKS == 0:
                index = offset // CHIP_CLOCKS
                source = index - buf_delay[index]
                previous = None if index == 0 else index - 1 - buf_delay[index - 1]
                if is_boundary(starts, previous, source) and complete:
                    active = shadow_taps
                    complete = False
                    swapped = True
                    swaps.append((cycle, index))
                active_for[index] = active

            # Output of position k
            offset = cycle - c0 - OUTPUT_OFFSET
            chip = (0, 0, 0, 0)
            chip_valid = False
            if offset >= 0 and offset % CHIP_CLOCKS == 0:
                index = offset // CHIP_CLOCKS
                source = index - buf_delay[index]
                taps = active_for[index]
                if taps is not None and source_valid(source):
                    chip_valid = True
                    chip = chip_output(taps, scale[index], output_window(positions, source))
            valid.append(chip_valid)
            chips.append(chip)

            # Handshake at the end of the cycle. A set's handshake holds
            # pe_ready low until the cycle after its swap.
            if word_index < len(words) and words[word_index][0] <= cycle and pe_ready:
                _, word, last = words[word_index]
                word_index += 1
                outcome, set_words = north.take(word, last)
                if outcome == "dropped":
                    dropped += 1
                if outcome == "update":
                    pe_ready = False
                    last_write = cycle + update_length(c0, cycle)
                    decision = self.config["dec_delay"]
                    for in_force, value in self.decision_changes:
                        if in_force <= cycle:
                            decision = value
                    pending_taps = update_taps(set_words, decision)
            if swapped:
                pe_ready = True

        self.c0 = c0
        self.positions = positions
        self.swaps = swaps
        self.updates = updates
        self.dropped = dropped
        return ready, valid, chips
