#!/usr/bin/env python3
# ============================================================================
# fws_model.py   Transaction model of the flush write scheduler
# ============================================================================

import argparse
import collections
import dataclasses
import heapq
import sys
from typing import Dict, List, Optional, Sequence

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

CHANNELS    = 4
UNITS       = 6
TAGS        = 256
PAGE_WORDS  = 512
PAGE_BEATS  = 1 + PAGE_WORDS
PLANE_BEATS = 4 * PAGE_WORDS
WORD_PERIOD = 4
QUEUE_ROOM  = 2
TOKEN_W     = 20
CHARGE_W    = 19
COMMAND_IDS = 16

# The read path takes five edges from the first read to the engine buffer, and
# the serializer adds one.
READ_LATENCY = 6


def to_signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Config:
    dies_per_channel: int = 4
    idle_timeout:     int = 2048
    token_rate:       int = 1
    token_cap:        int = 16384
    pages_per_block:  int = 256
    charge_init:      int = 4096
    die_limit:        Optional[List[int]] = None

    @property
    def dies(self) -> int:
        return CHANNELS * self.dies_per_channel

    def limit(self, die: int) -> int:
        return 4095 if self.die_limit is None else self.die_limit[die]


# ----------------------------------------------------------------------------
# Records at the ports
# ----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Descriptor:
    lpa:       int
    wbn:       int
    avoid:     bool = False
    avoid_die: int = 0

    def encode(self) -> int:
        return (self.lpa & 0xFFFFFFFF) | (self.wbn & 0xFFFF) << 32 | \
               (self.avoid_die & 0x1F) << 48 | int(self.avoid) << 53

    @classmethod
    def decode(cls, word: int) -> "Descriptor":
        return cls(word & 0xFFFFFFFF, word >> 32 & 0xFFFF,
                   bool(word >> 53 & 1), word >> 48 & 0x1F)


@dataclasses.dataclass(frozen=True)
class Record:
    lpa:    int
    wbn:    int
    die:    int
    avoid:  bool = False
    cancel: bool = False
    cycle:  int = 0

    def encode(self) -> int:
        return (self.lpa & 0xFFFFFFFF) | (self.wbn & 0xFFFF) << 32 | \
               (self.die & 0x1F) << 48 | int(self.avoid) << 53 | int(self.cancel) << 54

    def resend(self) -> Descriptor:
        return Descriptor(self.lpa, self.wbn, self.avoid, self.die if self.avoid else 0)


@dataclasses.dataclass(frozen=True)
class Command:
    channel: int
    die:     int
    planes:  int
    block:   int
    page:    int
    ident:   int
    cycle:   int
    lpas:    tuple

    @property
    def local_die(self) -> int:
        return self.die // CHANNELS

    def encode(self) -> int:
        return self.local_die | self.planes << 3 | (self.block & 0xFFF) << 5 | \
               (self.page & 0xFF) << 17 | (self.ident & 0xF) << 25


# ----------------------------------------------------------------------------
# Die arbiter, exact to the cycle
# ----------------------------------------------------------------------------

class DieArbiter:

    # TOKEN_RATE and TOKEN_CAP are copied into registers beside the buckets,
    # so a new setting takes effect one cycle later, and the first cycle after
    # reset refills nothing.
    def __init__(self, config: Config):
        self.config  = config
        self.dies    = config.dies
        self.tokens  = [0] * self.dies
        self.charge  = [0] * self.dies
        self.pointer = self.dies - 1
        self.cycle   = 0
        self.rate    = 0
        self.cap     = 0

    def refilled(self, die: int, cycles: int = 1) -> int:
        return min(self.tokens[die] + self.rate * cycles, self.cap)

    def eligible(self, enabled: Sequence[bool], retired: Sequence[bool],
                 queue_room: Sequence[bool], exclude: Sequence[bool]) -> List[bool]:
        return [enabled[d] and not retired[d] and self.tokens[d] >= 0 and
                queue_room[d % CHANNELS] and not exclude[d] for d in range(self.dies)]

    def candidate(self, eligible: Sequence[bool]) -> Optional[int]:
        for step in range(1, self.dies + 1):
            die = (self.pointer + step) % self.dies
            if eligible[die]:
                return die
        return None

    def step(self, take: bool, eligible: Sequence[bool],
             load: Sequence[int] = (), charges: Dict[int, int] = None) -> Optional[int]:
        pick = self.candidate(eligible)
        taken = pick if take and pick is not None else None
        after = []
        for die in range(self.dies):
            value = self.refilled(die)
            if die in load:
                value = 0
            elif die == taken:
                value -= self.charge[die]
            after.append(to_signed(value, TOKEN_W))
        self.tokens = after
        for die in load:
            self.charge[die] = self.config.charge_init
        for die, value in (charges or {}).items():
            if die not in load:
                self.charge[die] = value & ((1 << CHARGE_W) - 1)
        if taken is not None:
            self.pointer = taken
        self.rate = self.config.token_rate
        self.cap  = self.config.token_cap
        self.cycle += 1
        return taken

    def advance_to(self, cycle: int) -> None:
        if cycle > self.cycle and (self.rate, self.cap) != (self.config.token_rate,
                                                            self.config.token_cap):
            self.step(False, [False] * self.dies)
        if cycle > self.cycle:
            self.tokens = [to_signed(self.refilled(d, cycle - self.cycle), TOKEN_W)
                           for d in range(self.dies)]
            self.cycle = cycle

    def ready_cycle(self, die: int) -> int:
        rate = self.config.token_rate
        if self.tokens[die] >= 0:
            return self.cycle
        if rate == 0:
            return -1
        return self.cycle + 1 + (-self.tokens[die] + rate - 1) // rate


# ----------------------------------------------------------------------------
# Block state
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Page:
    tag:        int
    descriptor: Descriptor
    data:       object
    state:      str = "filling"
    unit:       Optional[int] = None
    plane:      int = 0
    drop:       bool = False
    die:        Optional[int] = None


@dataclasses.dataclass
class Unit:
    index:  int
    pages:  List[Optional[Page]] = dataclasses.field(default_factory=lambda: [None, None])
    state:  str = "free"
    die:    Optional[int] = None
    closed: bool = False

    def valid_pages(self) -> List[Page]:
        return [p for p in self.pages if p is not None and p.state in ("staged", "queued")]


@dataclasses.dataclass
class Die:
    enabled:     bool = False
    retired:     bool = False
    block:       int = 0
    page:        int = 0
    outstanding: Optional[tuple] = None
    fail_next:   int = 0


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

class Scheduler:

    def __init__(self, config: Config = None, load_dies: bool = True,
                 program_time=20000, auto_accept: bool = True):
        self.config       = config or Config()
        self.now          = 0
        self.arbiter      = DieArbiter(self.config)
        self.dies         = [Die() for _ in range(self.config.dies)]
        self.units        = [Unit(u) for u in range(UNITS)]
        self.queues       = [collections.deque() for _ in range(CHANNELS)]
        self.engine_free  = [0] * CHANNELS
        self.command_id   = [0] * CHANNELS
        self.pages: Dict[int, Page] = {}
        self.free_tags    = collections.deque(range(TAGS))
        self.port_free    = 0
        self.last_beat    = -1
        self.closing: List[Unit] = []
        self.events       = []
        self.sequence     = 0
        self.program_time = program_time
        self.auto_accept  = auto_accept
        self.commits: List[Record] = []
        self.refetches: List[Record] = []
        self.pending_commits = collections.deque()
        self.pending_refetches = collections.deque()
        self.commands: List[Command] = []
        self.events_seen = collections.Counter()
        self.channel_units = [0] * CHANNELS
        self.picks: List[tuple] = []
        if load_dies:
            for die in range(self.config.dies):
                self.load_die(die, 0, 0)

    # ---- configuration ----

    def load_die(self, die: int, block: int, page: int) -> None:
        self.arbiter.advance_to(self.now)
        self.dies[die] = Die(enabled=True, block=block, page=page)
        self.arbiter.tokens[die] = 0
        self.arbiter.charge[die] = self.config.charge_init
        self.try_work()

    def disable_die(self, die: int) -> None:
        self.dies[die].enabled = False

    def schedule_fail(self, die: int, count: int = 1) -> None:
        self.dies[die].fail_next += count

    def time_of_program(self, die: int) -> int:
        if callable(self.program_time):
            return self.program_time(die)
        if isinstance(self.program_time, (list, tuple)):
            return self.program_time[die]
        return self.program_time

    # ---- events ----

    def at(self, cycle: int, kind: str, *payload) -> None:
        heapq.heappush(self.events, (cycle, self.sequence, kind, payload))
        self.sequence += 1

    def run_until(self, cycle: int) -> None:
        while True:
            self.try_work()
            if not self.events or self.events[0][0] > cycle:
                break
            when, _, kind, payload = heapq.heappop(self.events)
            self.now = max(self.now, when)
            getattr(self, "on_" + kind)(*payload)
        self.now = max(self.now, cycle)
        self.try_work()

    def advance(self, cycles: int) -> None:
        self.run_until(self.now + cycles)

    def drain(self, limit: int = 10_000_000) -> None:
        end = self.now + limit
        while self.events and self.events[0][0] <= end:
            self.run_until(self.events[0][0])
        self.try_work()

    # ---- write-back port ----

    def target_bank(self) -> Optional[tuple]:
        for unit in self.units:
            if unit.state == "open" and not unit.closed:
                for plane in (0, 1):
                    if unit.pages[plane] is None:
                        return unit.index, plane
        for unit in self.units:
            if unit.state == "free":
                return unit.index, 0
        return None

    def wb_ready(self) -> bool:
        return bool(self.free_tags) and self.target_bank() is not None

    def write_back(self, descriptor: Descriptor, data: object = None, wait: bool = True) -> Page:
        self.run_until(max(self.now, self.port_free))
        for _ in range(10_000):
            if self.wb_ready():
                break
            if not self.events:
                raise RuntimeError("write-back port is held not ready for ever")
            self.run_until(self.events[0][0])
        else:
            raise RuntimeError("write-back port is held not ready for ever")
        unit_index, plane = self.target_bank()
        unit = self.units[unit_index]
        page = Page(self.free_tags.popleft(), descriptor, data, unit=unit_index, plane=plane)
        self.pages[page.tag] = page
        unit.pages[plane] = page
        unit.state = "open"
        self.port_free = self.now + PAGE_BEATS
        self.last_beat = self.now + PAGE_BEATS - 1
        self.at(self.port_free, "page_end", page.tag)
        self.at(self.last_beat + 1 + self.config.idle_timeout, "idle_check", self.last_beat)
        if wait:
            self.run_until(self.port_free)
        return page

    def on_page_end(self, tag: int) -> None:
        page = self.pages[tag]
        unit = self.units[page.unit]
        if page.drop:
            unit.pages[page.plane] = None
            self.release_unit_if_empty(unit)
            self.answer_refetch(page, die=0, avoid=False, cancel=True)
            return
        page.state = "staged"
        if all(p is not None and p.state == "staged" for p in unit.pages):
            self.close(unit)

    def on_idle_check(self, last_beat: int) -> None:
        if last_beat != self.last_beat or self.port_free > self.now:
            return
        for unit in self.units:
            if unit.state == "open" and not unit.closed:
                staged = [p for p in unit.pages if p is not None]
                if len(staged) == 1 and staged[0].state == "staged":
                    self.close(unit)

    # ---- unit close and die pick ----

    def close(self, unit: Unit) -> None:
        unit.closed = True
        self.closing.append(unit)
        self.try_work()

    def exclusion(self, unit: Unit) -> List[bool]:
        exclude = [False] * self.config.dies
        for page in unit.valid_pages():
            if page.descriptor.avoid:
                exclude[page.descriptor.avoid_die % self.config.dies] = True
        return exclude

    def eligible(self, unit: Unit) -> List[bool]:
        room = [sum(1 for u in q if u.state == "queued") < QUEUE_ROOM for q in self.queues]
        return self.arbiter.eligible([d.enabled for d in self.dies], [d.retired for d in self.dies],
                                     room, self.exclusion(unit))

    def try_picks(self) -> None:
        while self.closing:
            unit = self.closing[0]
            if not unit.valid_pages():
                self.closing.pop(0)
                self.free_unit(unit)
                continue
            # one pick a cycle
            if self.arbiter.cycle > self.now:
                self.at(self.arbiter.cycle, "retry")
                return
            self.arbiter.advance_to(self.now)
            eligible = self.eligible(unit)
            die = self.arbiter.step(True, eligible)
            if die is None:
                retry = [self.arbiter.ready_cycle(d) for d in range(self.config.dies)
                         if self.dies[d].enabled and not self.dies[d].retired]
                retry = [c for c in retry if c > self.now]
                if retry:
                    self.at(min(retry), "retry")
                return
            self.closing.pop(0)
            unit.state = "queued"
            unit.die = die
            for page in unit.valid_pages():
                page.state = "queued"
            self.queues[die % CHANNELS].append(unit)
            self.picks.append((self.arbiter.cycle - 1, die))

    # A retry only wakes the event loop, which tries the picks again.
    def on_retry(self) -> None:
        return None

    # ---- channel engines ----

    def try_work(self) -> None:
        self.try_picks()
        for channel in range(CHANNELS):
            self.try_start(channel)
        self.try_accept()

    def try_start(self, channel: int) -> None:
        queue = self.queues[channel]
        while queue:
            unit = queue[0]
            die = self.dies[unit.die]
            if die.outstanding is not None or self.engine_free[channel] > self.now:
                return
            queue.popleft()
            self.grant(channel, unit)

    def grant(self, channel: int, unit: Unit) -> None:
        pages = [p if p is not None and p.state == "queued" else None for p in unit.pages]
        planes = sum(1 << k for k, p in enumerate(pages) if p is not None)
        if planes == 0:
            self.free_unit(unit)
            return
        die_index = unit.die
        die = self.dies[die_index]
        for page in pages:
            if page is not None:
                page.state = "granted"
                page.die = die_index
        count = bin(planes).count("1")
        command = Command(channel, die_index, planes, die.block, die.page,
                          self.command_id[channel], self.now,
                          tuple(p.descriptor.lpa for p in pages if p is not None))
        self.command_id[channel] = (self.command_id[channel] + 1) % COMMAND_IDS
        self.commands.append(command)
        self.channel_units[channel] += 1
        die.outstanding = (command, [p for p in pages if p is not None])
        unit.state = "granted"
        self.engine_free[channel] = self.now + WORD_PERIOD * PAGE_WORDS * count
        data_end = self.now + READ_LATENCY + PLANE_BEATS * count
        self.at(self.engine_free[channel], "last_read", unit.index)
        self.at(data_end + self.time_of_program(die_index), "status", die_index, data_end)

    def on_last_read(self, unit_index: int) -> None:
        self.free_unit(self.units[unit_index])

    # ---- program status ----

    def on_status(self, die_index: int, data_end: int) -> None:
        die = self.dies[die_index]
        command, pages = die.outstanding
        die.outstanding = None
        self.arbiter.advance_to(self.now)
        self.arbiter.charge[die_index] = min(self.now - data_end, (1 << CHARGE_W) - 1)
        fail = die.fail_next > 0
        if fail:
            die.fail_next -= 1
            self.events_seen["program_fail"] += 1
            for page in pages:
                self.answer_refetch(page, die=die_index, avoid=True, cancel=False)
            die.block += 1
            die.page = 0
        else:
            for page in pages:
                self.answer_commit(page, die_index)
            die.page += 1
            if die.page == self.config.pages_per_block:
                die.page = 0
                die.block += 1
        if die.block > self.config.limit(die_index):
            self.retire(die_index)

    def retire(self, die_index: int) -> None:
        die = self.dies[die_index]
        die.retired = True
        self.events_seen["die_retired"] += 1
        queue = self.queues[die_index % CHANNELS]
        for unit in [u for u in queue if u.die == die_index]:
            queue.remove(unit)
            for page in unit.valid_pages():
                self.answer_refetch(page, die=die_index, avoid=True, cancel=False)
            self.free_unit(unit)

    # ---- re-dirty notice ----

    def notice(self, lpa: int) -> List[Page]:
        # A grant up to the cycle after the notice at the pin goes ahead.
        self.run_until(self.now + 1)
        canceled = []
        for page in list(self.pages.values()):
            if page.descriptor.lpa != lpa or page.drop:
                continue
            if page.state == "filling":
                page.drop = True
            elif page.state in ("staged", "queued"):
                unit = self.units[page.unit]
                if page.state == "staged" and not unit.closed:
                    unit.pages[page.plane] = None
                    self.release_unit_if_empty(unit)
                page.state = "canceled"
                self.answer_refetch(page, die=0, avoid=False, cancel=True)
            else:
                continue
            canceled.append(page)
            self.events_seen["cancel"] += 1
        self.try_work()
        return canceled

    # ---- commit and refetch ports ----

    def answer_commit(self, page: Page, die: int) -> None:
        page.state = "commit"
        record = Record(page.descriptor.lpa, page.descriptor.wbn, die, cycle=self.now)
        self.pending_commits.append((record, page))

    def answer_refetch(self, page: Page, die: int, avoid: bool, cancel: bool) -> None:
        page.state = "refetch"
        record = Record(page.descriptor.lpa, page.descriptor.wbn, die, avoid, cancel, self.now)
        self.pending_refetches.append((record, page))

    def try_accept(self) -> None:
        if self.auto_accept:
            while self.pending_commits:
                self.accept_commit()
            while self.pending_refetches:
                self.accept_refetch()

    def accept_commit(self) -> Record:
        record, page = self.pending_commits.popleft()
        self.commits.append(record)
        self.free_tag(page)
        return record

    def accept_refetch(self) -> Record:
        record, page = self.pending_refetches.popleft()
        self.refetches.append(record)
        self.free_tag(page)
        return record

    def free_tag(self, page: Page) -> None:
        del self.pages[page.tag]
        self.free_tags.append(page.tag)

    # ---- units ----

    def release_unit_if_empty(self, unit: Unit) -> None:
        if unit.pages[0] is None and unit.pages[1] is None and not unit.closed:
            self.free_unit(unit)

    def free_unit(self, unit: Unit) -> None:
        self.units[unit.index] = Unit(unit.index)

    @property
    def tags_in_use(self) -> int:
        return TAGS - len(self.free_tags)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def run_flush(pages: int, program_time: int) -> Scheduler:
    model = Scheduler(program_time=program_time)
    for lpa in range(pages):
        model.write_back(Descriptor(lpa, 0))
    model.drain()
    return model


def main(argv: Sequence[str] = None) -> int:
    parser = argparse.ArgumentParser(prog="fws_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    flush = commands.add_parser("flush", help="full flush of consecutive pages")
    flush.add_argument("--pages", type=int, default=64)
    flush.add_argument("--program-time", type=int, default=12000)
    picks = commands.add_parser("picks", help="taken picks at a fixed period")
    picks.add_argument("--period", type=int, default=1026)
    picks.add_argument("--takes", type=int, default=32)
    args = parser.parse_args(argv)

    if args.command == "flush":
        model = run_flush(args.pages, args.program_time)
        print(f"commits      {len(model.commits)}")
        print(f"refetches    {len(model.refetches)}")
        print(f"units        {' '.join(str(n) for n in model.channel_units)}")
        print(f"last cycle   {model.now}")
        return 0

    arbiter = DieArbiter(Config())
    enabled = [True] * arbiter.dies
    none = [False] * arbiter.dies
    room = [True] * CHANNELS
    counts = [0] * CHANNELS
    order = []
    load = range(arbiter.dies)
    arbiter.step(False, arbiter.eligible(enabled, none, room, none), load=load)
    for take in range(args.takes):
        arbiter.advance_to(arbiter.cycle + args.period - 1)
        die = arbiter.step(True, arbiter.eligible(enabled, none, room, none))
        if die is not None:
            counts[die % CHANNELS] += 1
            order.append(die)
    print(f"dies         {' '.join(str(d) for d in order)}")
    print(f"units        {' '.join(str(n) for n in counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
