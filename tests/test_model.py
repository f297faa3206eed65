# ============================================================================
# test_model.py   Tests of the transaction model against the specification
# ============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import fws_model as fm  # noqa: E402
import gen_arbiter_vectors  # noqa: E402

CH = fm.CHANNELS


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def loaded_arbiter(config=None):
    arbiter = fm.DieArbiter(config or fm.Config())
    nobody = [False] * arbiter.dies
    arbiter.step(False, nobody, load=range(arbiter.dies))
    return arbiter


def all_eligible(arbiter):
    dies = arbiter.dies
    return arbiter.eligible([True] * dies, [False] * dies, [True] * CH, [False] * dies)


def takes_at_period(arbiter, period, count):
    picks = []
    for _ in range(count):
        arbiter.advance_to(arbiter.cycle + period - 1)
        picks.append(arbiter.step(True, all_eligible(arbiter)))
    return picks


class PointerOnEveryPick(fm.DieArbiter):
    """The arbiter of the failing case: the pointer follows every cycle's pick."""

    def step(self, take, eligible, load=(), charges=None):
        candidate = self.candidate(eligible)
        taken = super().step(take, eligible, load, charges)
        if candidate is not None:
            self.pointer = candidate
        return taken

    def advance_to(self, cycle):
        while self.cycle < cycle:
            self.step(False, all_eligible(self))


def channel_counts(dies):
    counts = [0] * CH
    for die in dies:
        counts[die % CH] += 1
    return counts


def flush(model, lpas, wbn=0):
    return [model.write_back(fm.Descriptor(lpa, wbn)) for lpa in lpas]


# ----------------------------------------------------------------------------
# Die pick
# ----------------------------------------------------------------------------

def test_first_pick_after_reset_is_die_0():
    arbiter = loaded_arbiter()
    assert arbiter.step(True, all_eligible(arbiter)) == 0


def test_pointer_moves_only_on_a_taken_pick():
    arbiter = loaded_arbiter()
    for _ in range(5):
        assert arbiter.step(False, all_eligible(arbiter)) is None
    assert arbiter.pointer == arbiter.dies - 1
    assert arbiter.step(True, all_eligible(arbiter)) == 0
    assert arbiter.pointer == 0
    assert arbiter.candidate(all_eligible(arbiter)) == 1


@pytest.mark.parametrize("dies_per_channel", [3, 4, 5, 6])
def test_units_every_1026_cycles_spread_over_all_channels(dies_per_channel):
    config = fm.Config(dies_per_channel=dies_per_channel)
    picks = takes_at_period(loaded_arbiter(config), 1026, 32)
    assert None not in picks
    assert picks[:config.dies] == list(range(config.dies))
    counts = channel_counts(picks)
    assert min(counts) > 0
    assert max(counts) - min(counts) <= 1


def test_pointer_on_every_pick_piles_units_onto_two_channels():
    config = fm.Config(charge_init=16)
    arbiter = PointerOnEveryPick(config)
    arbiter.step(False, [False] * arbiter.dies, load=range(arbiter.dies))
    counts = channel_counts(takes_at_period(arbiter, 1026, 32))
    assert sum(1 for count in counts if count) == 2
    assert max(counts) - min(counts) > 1


def test_charge_is_taken_in_the_cycle_of_the_pick():
    arbiter = loaded_arbiter(fm.Config(charge_init=100))
    arbiter.advance_to(arbiter.cycle + 9)
    before = list(arbiter.tokens)
    die = arbiter.step(True, all_eligible(arbiter))
    assert arbiter.tokens[die] == before[die] + 1 - 100
    assert all(arbiter.tokens[d] == before[d] + 1 for d in range(arbiter.dies) if d != die)


def test_negative_count_is_not_eligible_until_refilled():
    arbiter = loaded_arbiter(fm.Config(charge_init=10, token_rate=2))
    nobody = [False] * arbiter.dies
    eligible = arbiter.eligible([True] + [False] * (arbiter.dies - 1),
                                nobody, [True] * CH, nobody)
    assert arbiter.step(True, eligible) == 0
    assert arbiter.tokens[0] == -8
    waits = 0
    while not arbiter.eligible([True] + [False] * (arbiter.dies - 1), nobody,
                               [True] * CH, nobody)[0]:
        arbiter.step(True, nobody)
        waits += 1
    assert waits == 4
    assert arbiter.pointer == 0


def test_refill_stops_at_the_cap():
    arbiter = loaded_arbiter(fm.Config(token_rate=100, token_cap=250))
    arbiter.advance_to(arbiter.cycle + 10)
    assert set(arbiter.tokens) == {250}


def test_excluded_full_queue_and_retired_dies_are_skipped():
    arbiter = loaded_arbiter()
    dies = arbiter.dies
    exclude = [d == 0 for d in range(dies)]
    retired = [d == 1 for d in range(dies)]
    room = [True, True, False, True]
    eligible = arbiter.eligible([True] * dies, retired, room, exclude)
    assert arbiter.step(True, eligible) == 3


# ----------------------------------------------------------------------------
# Flush, unit formation and close
# ----------------------------------------------------------------------------

def test_full_flush_spreads_units_and_commits_every_page():
    model = fm.Scheduler(program_time=12000)
    flush(model, range(64))
    model.drain()
    assert sorted(r.lpa for r in model.commits) == list(range(64))
    assert model.channel_units == [8, 8, 8, 8]
    closes = [cycle for cycle, _ in model.picks]
    assert all(b - a == 2 * fm.PAGE_BEATS for a, b in zip(closes, closes[1:]))
    assert [die for _, die in model.picks][:16] == list(range(16))


def test_two_pages_form_one_two_plane_program():
    model = fm.Scheduler()
    flush(model, [10, 11])
    model.drain()
    assert len(model.commands) == 1
    command = model.commands[0]
    assert command.planes == 0b11 and command.lpas == (10, 11)
    assert [r.lpa for r in model.commits] == [10, 11]


def test_odd_page_closes_single_plane_after_the_idle_timeout():
    model = fm.Scheduler(config=fm.Config(idle_timeout=2048))
    flush(model, [1, 2, 3])
    model.advance(2000)
    assert len(model.commands) == 1
    model.drain()
    assert [c.planes for c in model.commands] == [0b11, 0b01]
    assert model.commands[1].cycle >= 3 * fm.PAGE_BEATS + 2048


def test_a_page_after_the_idle_time_joins_the_open_unit():
    model = fm.Scheduler(config=fm.Config(idle_timeout=2048))
    flush(model, [1])
    model.advance(1000)
    flush(model, [2])
    model.drain()
    assert [c.planes for c in model.commands] == [0b11]


def test_page_number_is_shared_by_both_planes():
    model = fm.Scheduler(config=fm.Config(dies_per_channel=1, idle_timeout=100))
    model.dies[0].enabled = True
    for die in range(1, 4):
        model.disable_die(die)
    flush(model, [1])
    model.drain()
    flush(model, [2, 3])
    model.drain()
    assert [(c.planes, c.block, c.page) for c in model.commands] == [(0b01, 0, 0), (0b11, 0, 1)]
    assert model.dies[0].page == 2


def test_page_wraps_to_the_next_block():
    config = fm.Config(dies_per_channel=1, pages_per_block=2, idle_timeout=50)
    model = fm.Scheduler(config=config)
    for die in range(1, 4):
        model.disable_die(die)
    for lpa in range(3):
        flush(model, [2 * lpa, 2 * lpa + 1])
        model.drain()
    assert [(c.block, c.page) for c in model.commands] == [(0, 0), (0, 1), (1, 0)]


# ----------------------------------------------------------------------------
# Re-dirty notice
# ----------------------------------------------------------------------------

def test_notice_cancels_a_staged_page_and_frees_its_bank_for_the_unit():
    model = fm.Scheduler(config=fm.Config(idle_timeout=4000))
    flush(model, [7])
    canceled = model.notice(7)
    assert [p.descriptor.lpa for p in canceled] == [7]
    assert [(r.lpa, r.cancel, r.avoid) for r in model.refetches] == [(7, True, False)]
    page = model.write_back(fm.Descriptor(8, 0))
    assert page.unit == 0 and page.plane == 0
    model.drain()
    assert [c.lpas for c in model.commands] == [(8,)]


def test_notice_cancels_a_page_while_it_fills():
    model = fm.Scheduler()
    page = model.write_back(fm.Descriptor(5, 3), wait=False)
    model.advance(100)
    model.notice(5)
    assert page.drop and not model.refetches
    model.drain()
    assert [(r.lpa, r.wbn, r.cancel) for r in model.refetches] == [(5, 3, True)]
    assert not model.commands and not model.commits


def test_notice_on_a_queued_unit_drops_it_without_a_command():
    model = fm.Scheduler(config=fm.Config(dies_per_channel=1, charge_init=16), program_time=100_000)
    for die in (1, 2, 3):
        model.disable_die(die)
    flush(model, [1, 2, 3, 4])
    queued = [u for u in model.units if u.state == "queued"]
    assert len(queued) == 1 and len(model.commands) == 1
    model.notice(3)
    model.notice(4)
    model.drain()
    assert [c.lpas for c in model.commands] == [(1, 2)]
    assert len(model.picks) == 2
    assert sorted((r.lpa, r.cancel) for r in model.refetches) == [(3, True), (4, True)]
    assert sorted(r.lpa for r in model.commits) == [1, 2]


def test_notice_after_the_grant_changes_nothing():
    model = fm.Scheduler()
    flush(model, [4, 5])
    assert model.commands
    assert model.notice(4) == []
    model.drain()
    assert sorted(r.lpa for r in model.commits) == [4, 5]
    assert not model.refetches


def test_two_notices_cancel_a_page_once():
    model = fm.Scheduler(config=fm.Config(idle_timeout=4000))
    flush(model, [9])
    model.notice(9)
    model.notice(9)
    assert len(model.refetches) == 1


def test_two_write_backs_of_one_lpa_commit_with_their_own_numbers():
    slow_die_zero = lambda die: 200_000 if die == 0 else 5_000
    model = fm.Scheduler(program_time=slow_die_zero)
    flush(model, [42, 43], wbn=1)
    flush(model, [42, 44], wbn=2)
    model.drain()
    mine = [(r.wbn, r.die) for r in model.commits if r.lpa == 42]
    assert [wbn for wbn, _ in mine] == [2, 1]
    assert {die for _, die in mine} == {0, 1}


# ----------------------------------------------------------------------------
# Program fail, block retire and die retire
# ----------------------------------------------------------------------------

def test_program_fail_refetches_both_pages_and_retires_the_block():
    model = fm.Scheduler()
    model.schedule_fail(0)
    flush(model, [1, 2])
    model.drain()
    assert [(r.lpa, r.avoid, r.die, r.cancel) for r in model.refetches] == \
        [(1, True, 0, False), (2, True, 0, False)]
    assert model.events_seen["program_fail"] == 1
    assert (model.dies[0].block, model.dies[0].page) == (1, 0)


def test_resent_pages_avoid_the_failed_die():
    model = fm.Scheduler(config=fm.Config(dies_per_channel=1))
    model.schedule_fail(0)
    flush(model, [1, 2])
    model.drain()
    for record in list(model.refetches):
        model.write_back(record.resend())
    model.drain()
    resent = [c for c in model.commands if 1 in c.lpas or 2 in c.lpas][1:]
    assert resent and all(c.die != 0 for c in resent)
    assert sorted(r.lpa for r in model.commits) == [1, 2]


def test_unit_whose_pages_avoid_two_dies_takes_a_third():
    model = fm.Scheduler(config=fm.Config(dies_per_channel=1))
    model.arbiter.pointer = 3
    model.write_back(fm.Descriptor(1, 0, True, 0))
    model.write_back(fm.Descriptor(2, 0, True, 1))
    model.drain()
    assert [c.die for c in model.commands] == [2]


def test_die_retire_drops_its_queued_units_and_refetches_them():
    config = fm.Config(dies_per_channel=1, pages_per_block=1, die_limit=[0, 4095, 4095, 4095])
    model = fm.Scheduler(config=config, program_time=50_000)
    for die in (2, 3):
        model.disable_die(die)
    for pair in range(4):
        flush(model, [2 * pair, 2 * pair + 1])
    model.drain()
    assert model.dies[0].retired
    assert model.events_seen["die_retired"] == 1
    on_die_0 = [c for c in model.commands if c.die == 0]
    assert len(on_die_0) == 1
    dropped = [r for r in model.refetches if r.avoid and r.die == 0]
    assert dropped and all(not r.cancel for r in dropped)
    committed = {r.lpa for r in model.commits}
    assert committed.isdisjoint(r.lpa for r in dropped)
    assert committed | {r.lpa for r in dropped} == set(range(8))


def test_charge_is_the_measured_program_time():
    model = fm.Scheduler(program_time=lambda die: 7_000 + die)
    flush(model, [1, 2])
    model.drain()
    die = model.commands[0].die
    assert model.arbiter.charge[die] == 7_000 + die


def test_charge_saturates_at_19_bits():
    model = fm.Scheduler(program_time=900_000)
    flush(model, [1, 2])
    model.drain()
    assert model.arbiter.charge[0] == (1 << 19) - 1


# ----------------------------------------------------------------------------
# Tags and the refetch port
# ----------------------------------------------------------------------------

def test_refetch_port_held_not_ready_stops_the_ingress_at_256_tags():
    model = fm.Scheduler(auto_accept=False, config=fm.Config(idle_timeout=1 << 30))
    for lpa in range(fm.TAGS):
        model.write_back(fm.Descriptor(lpa, 0), wait=False)
        model.notice(lpa)
        model.run_until(model.port_free)
    assert model.tags_in_use == fm.TAGS and not model.wb_ready()
    assert len(model.pending_refetches) == fm.TAGS
    model.accept_refetch()
    assert model.wb_ready()


def test_dies_take_no_pick_until_loaded():
    model = fm.Scheduler(load_dies=False)
    flush(model, [1, 2])
    model.advance(10_000)
    assert not model.commands
    model.load_die(5, 3, 7)
    model.drain()
    assert [(c.die, c.block, c.page) for c in model.commands] == [(5, 3, 7)]


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def test_descriptor_and_record_layouts():
    descriptor = fm.Descriptor(0x89ABCDEF, 0x1234, True, 21)
    assert descriptor.encode() == 0x89ABCDEF | 0x1234 << 32 | 21 << 48 | 1 << 53
    assert fm.Descriptor.decode(descriptor.encode()) == descriptor
    record = fm.Record(0x11, 0x22, 5, avoid=False, cancel=True)
    assert record.encode() == 0x11 | 0x22 << 32 | 5 << 48 | 1 << 54
    command = fm.Command(2, 10, 0b01, 0x123, 0x45, 9, 0, (1,))
    assert command.encode() == 2 | 1 << 3 | 0x123 << 5 | 0x45 << 17 | 9 << 25


# ----------------------------------------------------------------------------
# Arbiter vectors
# ----------------------------------------------------------------------------

def test_arbiter_vectors_are_current():
    committed = (ROOT / "tests" / "cases" / "arbiter_vectors.hex").read_text()
    dies_per_channel = gen_arbiter_vectors.package_dies_per_channel()
    assert committed == gen_arbiter_vectors.text(dies_per_channel)


def test_arbiter_vectors_spread_units_every_six_cycles():
    lines = gen_arbiter_vectors.generate(4)
    picks = [int(line.split("_")[14], 16) for line in lines
             if line.split("_")[12] == "1"]
    assert len(picks) > 100
    assert channel_counts(picks[20:60]) == [10, 10, 10, 10]


def test_command_line_flush():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "fws_model.py"),
                             "flush", "--pages", "16"], capture_output=True, text=True, check=True)
    assert "units        2 2 2 2" in result.stdout
