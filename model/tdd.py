"""Frame counter, NCO and TDD switch events at core-clock resolution."""

from dataclasses import dataclass

FRAME = 768000
SYMBOLS = 280
SLOT = 38400
PIN_DELAY = 3
MAX_LEAD = 2700


def boundary(n):
    """B(n), the frame count at which symbol n starts, with B(280) = 768000."""
    slot, symbol = divmod(n, 14)
    return SLOT * slot + (0 if symbol == 0 else 2780 + 2740 * (symbol - 1))


def symbol_at(count):
    slot, offset = divmod(count, SLOT)
    if offset < 2780:
        return 14 * slot
    return 14 * slot + 1 + (offset - 2780) // 2740


def crossed(count, step, position):
    """The crossing rule, with the raw count before the wrap subtraction."""
    return count < position <= count + step


def advance(count, step):
    raw = count + step
    return raw - FRAME if raw >= FRAME else raw


# NCO and loop
def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


@dataclass
class Nco:
    freq: int = 0
    phase: int = 0
    pending: int = 0

    def step(self):
        total = self.phase + self.freq
        carry = 0
        if total >= 1 << 32:
            carry = 1
        elif total < 0:
            carry = -1
        self.phase = total % (1 << 32)
        correction = 0
        if carry == 0 and self.pending != 0:
            correction = 1 if self.pending > 0 else -1
            self.pending -= correction
        return 1 + carry + correction

    def steer(self, error, ki_shift, kp_shift):
        self.freq = sat32(self.freq - (error << ki_shift))
        self.pending = -(error >> kp_shift)


# TDD switch
@dataclass
class Switch:
    pattern: list
    leads: list
    truth: list

    def value(self, output, symbol):
        code = self.pattern[symbol % SYMBOLS]
        return (self.truth[output] >> code) & 1


@dataclass
class Event:
    cycle: int
    output: int
    symbol: int
    value: int

    @property
    def pin_cycle(self):
        """First cycle in which fe_ctrl shows the value.

        The count passes the event position at the edge that ends the event
        cycle, and the pin follows PIN_DELAY edges later.
        """
        return self.cycle + 1 + PIN_DELAY


def run_switch(count, steps, switch):
    """Events of every output for a sequence of per-cycle steps.

    Cycle c holds the frame count f and adds steps[c]. The symbol is found
    from the starting count, which matches the tracker after its walk.
    """
    events = []
    symbol = symbol_at(count)
    counts = []
    for cycle, step in enumerate(steps):
        counts.append(count)
        end = boundary(symbol + 1)
        for output, lead in enumerate(switch.leads):
            if crossed(count, step, end - min(lead, MAX_LEAD)):
                events.append(Event(cycle, output, (symbol + 1) % SYMBOLS,
                                    switch.value(output, symbol + 1)))
        if count + step >= end:
            symbol = (symbol + 1) % SYMBOLS
        count = advance(count, step)
    return events, counts


def nco_steps(nco, cycles):
    return [nco.step() for _ in range(cycles)]
