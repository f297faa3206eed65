#!/usr/bin/env python3
# ============================================================================
# gen_arbiter_vectors.py   Stimulus and expected picks for fws_die_arbiter
# ============================================================================
#
# Each line after the two comment lines is one clock cycle, written as one hex
# word for $readmemh with fields separated by underscores, most significant
# field first. D is DIES_PER_CHANNEL, which the second line states, and the
# dies are N = 4 D:
#
#   field          digits  meaning
#   take_request   1       input
#   die_load       D       input, bit d is die d
#   die_enabled    D       input
#   die_retired    D       input
#   queue_room     1       input, bit c is channel c
#   exclude        D       input
#   charge_valid   1       input, bit c is channel c
#   charge_die     4       input, one digit a channel, channel 3 first
#   charge_value   20      input, five digits a channel, channel 3 first
#   token_rate     2       input
#   token_cap      5       input
#   charge_init    5       input
#   pick_taken     1       expected output
#   pick_valid     1       1 when some die is eligible; compare pick_die only then
#   pick_die       2       expected output
#   tokens         5 N     expected output, five digits a die, die N-1 first
#   charge         5 N     expected output, five digits a die, die N-1 first
#
# The inputs are driven after a rising edge and held for the cycle. The
# expected outputs are sampled just before the next rising edge, so tokens and
# charge are the register values in that cycle and pick_taken and pick_die
# follow from them and the inputs of the same line. The first vector is the
# first cycle after reset is released. A new token_rate or token_cap takes
# effect one cycle later, because the arbiter registers both.

import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fws_model  # noqa: E402

CHANNELS = 4
OUTPUT   = pathlib.Path(__file__).with_name("arbiter_vectors.hex")
PACKAGE  = ROOT / "rtl" / "fws_pkg.sv"
SEED     = 20


def package_dies_per_channel() -> int:
    found = re.search(r"DIES_PER_CHANNEL\s*=\s*(\d+)", PACKAGE.read_text())
    return int(found.group(1))


# ----------------------------------------------------------------------------
# One cycle
# ----------------------------------------------------------------------------

class Writer:

    def __init__(self, dies_per_channel: int):
        self.config  = fws_model.Config(dies_per_channel=dies_per_channel)
        self.arbiter = fws_model.DieArbiter(self.config)
        self.dies    = self.config.dies
        self.digits  = dies_per_channel
        self.lines   = []
        self.enabled = 0

    def cycle(self, take=False, load=0, enabled=None, retired=0, room=0xF, exclude=0,
              charges=None, rate=None, cap=None, init=None):
        config = self.config
        if rate is not None:
            config.token_rate = rate
        if cap is not None:
            config.token_cap = cap
        if init is not None:
            config.charge_init = init
        if enabled is None:
            enabled = self.enabled
        charges = charges or {}

        dies = self.dies
        bits = lambda mask: [bool(mask >> d & 1) for d in range(dies)]
        eligible = self.arbiter.eligible(bits(enabled), bits(retired),
                                         [bool(room >> c & 1) for c in range(CHANNELS)],
                                         bits(exclude))
        candidate = self.arbiter.candidate(eligible)
        tokens = list(self.arbiter.tokens)
        charge = list(self.arbiter.charge)

        charge_valid = 0
        charge_die = [0] * CHANNELS
        charge_value = [0] * CHANNELS
        for die, value in charges.items():
            channel = die % CHANNELS
            charge_valid |= 1 << channel
            charge_die[channel] = die // CHANNELS
            charge_value[channel] = value

        loads = [d for d in range(dies) if load >> d & 1]
        taken = self.arbiter.step(take, eligible, load=loads, charges=charges)

        fields = [
            f"{int(take):01x}", f"{load:0{self.digits}x}", f"{enabled:0{self.digits}x}",
            f"{retired:0{self.digits}x}", f"{room:01x}", f"{exclude:0{self.digits}x}",
            f"{charge_valid:01x}",
            "".join(f"{charge_die[c]:01x}" for c in reversed(range(CHANNELS))),
            "".join(f"{charge_value[c]:05x}" for c in reversed(range(CHANNELS))),
            f"{config.token_rate:02x}", f"{config.token_cap:05x}", f"{config.charge_init:05x}",
            f"{int(taken is not None):01x}", f"{int(candidate is not None):01x}",
            f"{candidate or 0:02x}",
            "".join(f"{tokens[d] & 0xFFFFF:05x}" for d in reversed(range(dies))),
            "".join(f"{charge[d]:05x}" for d in reversed(range(dies))),
        ]
        self.lines.append("_".join(fields))
        return taken


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def generate(dies_per_channel: int) -> list:
    w = Writer(dies_per_channel)
    dies = w.dies
    every = (1 << dies) - 1

    # reset: every die disabled, nothing picked
    for _ in range(3):
        w.cycle(take=True, rate=1, cap=16384, init=4096)

    # load every die: tokens 0, charge from charge_init
    w.cycle(load=every, init=16)
    w.enabled = every

    # round robin, pointer held while no pick is taken
    for _ in range(4):
        w.cycle()
    for _ in range(20):
        w.cycle(take=True)
    for _ in range(24):
        w.cycle()

    # units every six cycles: 6 mod 4 = 2, so a pointer that follows every
    # cycle's candidate would use only two channels
    w.cycle(load=every, init=16)
    for step in range(6 * 40):
        w.cycle(take=step % 6 == 5)

    # refill up to the cap, and a cap below the count
    w.cycle(load=every, init=4096)
    for _ in range(8):
        w.cycle(rate=200, cap=1000)
    for _ in range(3):
        w.cycle(rate=200, cap=300)
    w.cycle(take=True, rate=0, cap=300)
    for _ in range(4):
        w.cycle(rate=0, cap=300)

    # charge from the program timers, one die a channel in a cycle
    w.cycle(rate=1, cap=16384, charges={1: 100, 6: 200, 11: 300, dies - 4: 0x7FFFF})
    w.cycle(charges={5: 7})
    # a charge in the cycle of a pick: the pick uses the old charge
    for die in range(dies):
        w.cycle(take=True, charges={die: 50 + die})
    for _ in range(8):
        w.cycle()

    # a load in the cycle of a pick of the same die
    w.cycle(load=every, init=10)
    w.cycle(take=True, load=0x0001)
    w.cycle(take=True)
    for _ in range(12):
        w.cycle()

    # eligibility: retired, disabled, excluded and full channel queues
    w.cycle(load=every, init=4)
    for mask in (1, 1 << (dies - 1), 0xAAAAAA & every, 0x555555 & every,
                 every & ~1, every >> 1):
        w.cycle(take=True, exclude=mask)
        w.cycle(take=True, retired=mask)
        w.cycle(take=True, enabled=every & ~mask)
    for room in range(16):
        w.cycle(take=True, room=room)
        w.cycle(take=True, room=room, exclude=0x0F0F0F & every)

    # tokens going negative, and their recovery
    w.cycle(load=every, init=40, rate=3)
    for step in range(120):
        w.cycle(take=step % 2 == 0)

    # random inputs
    rng = random.Random(SEED)
    w.cycle(load=every, init=64, rate=2, cap=2000)
    for _ in range(700):
        charges = {}
        for channel in range(CHANNELS):
            if rng.random() < 0.05:
                charges[rng.randrange(dies_per_channel) * CHANNELS + channel] = rng.choice(
                    [0, 1, rng.randrange(1, 400), rng.randrange(1 << 19)])
        w.cycle(take=rng.random() < 0.5,
                load=(1 << rng.randrange(dies)) if rng.random() < 0.03 else 0,
                enabled=every if rng.random() < 0.9 else rng.randrange(1 << dies),
                retired=(1 << rng.randrange(dies)) if rng.random() < 0.1 else 0,
                room=0xF if rng.random() < 0.8 else rng.randrange(16),
                exclude=(1 << rng.randrange(dies)) if rng.random() < 0.2 else 0,
                charges=charges,
                rate=rng.choice([0, 1, 2, 5]) if rng.random() < 0.02 else None,
                cap=rng.choice([100, 2000, 16384]) if rng.random() < 0.02 else None,
                init=rng.choice([0, 64, 4096]) if rng.random() < 0.02 else None)
    return w.lines


def text(dies_per_channel: int) -> str:
    header = [
        "// generated by tests/cases/gen_arbiter_vectors.py, do not edit",
        f"// DIES_PER_CHANNEL {dies_per_channel}: take load enabled retired room exclude "
        "charge_valid charge_die charge_value rate cap init | taken valid die tokens charge",
    ]
    return "\n".join(header + generate(dies_per_channel)) + "\n"


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--dies-per-channel", type=int, default=None)
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    args = parser.parse_args()
    dies_per_channel = args.dies_per_channel or package_dies_per_channel()
    args.output.write_text(text(dies_per_channel))
    print(f"{args.output.name}: {len(generate(dies_per_channel))} cycles "
          f"at DIES_PER_CHANNEL {dies_per_channel}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
