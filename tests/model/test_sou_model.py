import io
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import sou_model  # noqa: E402
from sou_model import Sou, fold  # noqa: E402

CONN = 0x0123
OTHER = 0x0456


def completion(conn, tag):
    return (conn << 14) | tag


def progress(slot, missing, conn):
    return (slot << 25) | (missing << 16) | conn


def fresh(base=0, conns=(CONN, OTHER), slots=4):
    model = Sou(slots)
    for way, conn in enumerate(conns):
        model.install(conn, base, way)
    return model


def fillers(model, count, same):
    # records that change nothing, between the two records under test
    outcomes = []
    for _ in range(count):
        if same:
            outcomes.append(model.packet(CONN, model.lookup(CONN).base + 200))
        else:
            outcomes.append(model.packet(OTHER, 7))
    return outcomes


# new slot and the records right behind it (R1)

@pytest.mark.parametrize("distance", range(1, 6))
@pytest.mark.parametrize("same", [False, True])
def test_r1_signal_then_its_packet(distance, same):
    model = fresh()
    first = model.signal(CONN, 100, 0, 0x11)
    assert first.completion is None
    assert first.progress == progress(0, 1, CONN)
    middle = fillers(model, distance - 1, same)
    assert all(o.completion is None for o in middle)
    last = model.packet(CONN, 100)
    assert last.completion == completion(CONN, 0x11)
    assert model.counters["completions"] == 1


def test_r1_two_signals_one_free_slot():
    model = fresh()
    for index in range(3):
        assert model.signal(CONN, 10 * index, 3, index).event == "accept"
    assert model.signal(CONN, 40, 0, 0x21).event == "accept"
    assert model.signal(CONN, 50, 0, 0x22).event == "slot_full"
    assert model.packet(CONN, 40).completion == completion(CONN, 0x21)
    assert model.packet(CONN, 50).completion is None
    assert model.counters["slot_full"] == 1


# duplicate behind the completing packet, then reuse of the positions (R2)

@pytest.mark.parametrize("distance", range(1, 11))
@pytest.mark.parametrize("same", [False, True])
def test_r2_duplicate_after_completion(distance, same):
    model = fresh()
    model.signal(CONN, 0, 3, 0x31)
    for psn in range(3):
        model.packet(CONN, psn)
    done = model.packet(CONN, 3)
    assert done.completion == completion(CONN, 0x31)
    assert model.lookup(CONN).base == 4
    fillers(model, distance - 1, same)
    assert model.packet(CONN, 3).event == "stale"

    model.signal(CONN, 256, 3, 0x32)
    for psn in range(256, 259):
        assert model.packet(CONN, psn).completion is None
    assert model.packet(CONN, 259).completion == completion(CONN, 0x32)


# repeated signal behind the completing packet (R3)

@pytest.mark.parametrize("distance", range(1, 11))
@pytest.mark.parametrize("same", [False, True])
def test_r3_repeated_signal(distance, same):
    model = fresh()
    model.signal(CONN, 0, 3, 0x41)
    for psn in range(4):
        last = model.packet(CONN, psn)
    assert last.completion == completion(CONN, 0x41)
    fillers(model, distance - 1, same)
    copy = model.signal(CONN, 0, 3, 0x41)
    assert copy.event == "stale"
    assert copy.completion is None
    real = model.signal(CONN, 256, 3, 0x42)
    assert real.event == "accept"
    for psn in range(256, 260):
        last = model.packet(CONN, psn)
    assert last.completion == completion(CONN, 0x42)
    assert model.counters["completions"] == 2


def test_r3_repeated_signal_of_a_done_range_behind_a_gap():
    model = fresh()
    model.signal(CONN, 10, 1, 0x43)
    model.packet(CONN, 10)
    assert model.packet(CONN, 11).completion == completion(CONN, 0x43)
    assert model.lookup(CONN).base == 0
    assert model.signal(CONN, 10, 1, 0x43).event == "sig_reject"


# credit loop against the completion FIFO (R4)

def test_r4_credit_loop():
    assert sou_model.CREDITS == sou_model.FIFO_DEPTH
    assert sou_model.credit_loop_rate(sou_model.CREDITS, sou_model.LATENCY_BOUND) == 1.0
    assert sou_model.credit_loop_rate(16, sou_model.LATENCY_BOUND) < 0.95
    assert sou_model.credit_loop_rate(19, sou_model.LATENCY_BOUND) == 1.0
    assert sou_model.credit_loop_rate(18, sou_model.LATENCY_BOUND) < 1.0


# register bridge across resets (R5)

ADDRESSES = {addr: 0x1000_0000 + 17 * addr for addr in range(1, 9)}


def bridge_run(seed, steps=4000):
    rng = random.Random(seed)
    bridge = sou_model.RegisterBridge()
    bridge.data.update(ADDRESSES)
    reg_req = False
    addr = 1
    acked = 0
    previous_ack = False
    reg_reset_left = 0
    core_reset_left = 0
    performed_at_request = 0
    waited = 0
    for _ in range(steps):
        if reg_reset_left == 0 and core_reset_left == 0 and rng.random() < 0.01:
            if rng.random() < 0.5:
                reg_reset_left = rng.randint(1, 4)
            else:
                core_reset_left = rng.randint(1, 4)
        bridge.reg_in_reset = reg_reset_left > 0
        bridge.core_in_reset = core_reset_left > 0
        if bridge.reg_in_reset:
            reg_req = False

        bridge.step(reg_req, addr)
        ack = bridge.reg_ack()
        if ack and not previous_ack:
            assert reg_req, "acknowledge without a request"
            assert bridge.rdata == ADDRESSES[addr], "data of another access"
            assert bridge.performed > performed_at_request, "acknowledge of an access never performed"
            acked += 1
        if bridge.reg_in_reset:
            assert not ack
        previous_ack = ack

        if reg_reset_left == 0:
            if reg_req and ack:
                reg_req = False
                waited = 0
            elif not reg_req and not ack and rng.random() < 0.5:
                reg_req = True
                addr = rng.randint(1, 8)
                performed_at_request = bridge.performed
            elif reg_req:
                waited += 1
                assert waited < 200, "request never acknowledged"
        reg_reset_left = max(0, reg_reset_left - 1)
        core_reset_left = max(0, core_reset_left - 1)
    return acked


@pytest.mark.parametrize("seed", range(6))
def test_r5_bridge_with_resets(seed):
    assert bridge_run(seed) > 20


def test_acknowledge_held_over_core_reset():
    bridge = sou_model.RegisterBridge()
    for _ in range(20):
        bridge.step(False, 0)
    while not bridge.reg_ack():
        bridge.step(True, 0)
    assert bridge.rdata == sou_model.ID_VALUE
    bridge.core_in_reset = True
    bridge.step(True, 0)
    assert bridge.reg_ack()
    bridge.core_in_reset = False
    bridge.step(False, 0)
    assert not bridge.reg_ack()
    before = bridge.performed
    for _ in range(8):
        bridge.step(True, 0)
        assert not bridge.reg_ack()
    while not bridge.reg_ack():
        bridge.step(True, 0)
    assert bridge.performed == before + 1
    assert bridge.rdata == sou_model.ID_VALUE


def test_r5_access_held_over_core_reset_is_performed_once():
    bridge = sou_model.RegisterBridge()
    bridge.data[3] = 0x55
    for _ in range(20):
        bridge.step(False, 0)
    bridge.step(True, 3)
    bridge.core_in_reset = True
    for _ in range(3):
        bridge.step(True, 3)
        assert not bridge.reg_ack()
    bridge.core_in_reset = False
    steps = 0
    while not bridge.reg_ack():
        bridge.step(True, 3)
        steps += 1
    assert steps > 128 // 8
    assert bridge.rdata == 0x55


# other slot counts (R8)

@pytest.mark.parametrize("slots", [2, 3, 8])
def test_r8_slot_count(slots):
    model = fresh(slots=slots)
    for index in range(slots):
        assert model.signal(CONN, 8 * index, 3, index).event == "accept"
    assert model.signal(CONN, 200, 0, 0x3F).event == "slot_full"
    for psn in range(4):
        last = model.packet(CONN, psn)
    assert last.completion == completion(CONN, 0)
    assert model.signal(CONN, 200, 0, 0x3F).event == "accept"
    assert model.lookup(CONN).slots[0].tag == 0x3F


def test_r8_macro_count():
    assert sou_model.macro_count(4) == 28
    assert sou_model.macro_count(6) == 32
    assert sou_model.macro_count(3) == 28
    with pytest.raises(ValueError):
        Sou(9)


# latency (R9)

def test_r9_latency():
    assert sou_model.COMPLETION_LATENCY == 13
    assert sou_model.PROGRESS_LATENCY == 14
    assert sou_model.COMPLETION_LATENCY <= sou_model.LATENCY_BOUND


# a freed slot reused at once

@pytest.mark.parametrize("distance", range(1, 5))
def test_reused_slot_starts_from_its_own_bits(distance):
    model = fresh()
    model.signal(CONN, 0, 3, 0x51)
    for psn in range(3):
        model.packet(CONN, psn)
    assert model.packet(CONN, 3).completion == completion(CONN, 0x51)
    assert model.lookup(CONN).slots[0].state == sou_model.FREE
    reuse = model.signal(CONN, 4, 3, 0x52)
    assert reuse.progress == progress(0, 4, CONN)
    fillers(model, distance - 1, False)
    for psn in range(4, 7):
        assert model.packet(CONN, psn).completion is None
    assert model.packet(CONN, 7).completion == completion(CONN, 0x52)


def test_reused_slot_with_early_bit():
    model = fresh()
    model.signal(CONN, 0, 1, 0x53)
    model.packet(CONN, 2)
    model.packet(CONN, 0)
    assert model.packet(CONN, 1).completion == completion(CONN, 0x53)
    reuse = model.signal(CONN, 2, 1, 0x54)
    assert reuse.progress == progress(0, 1, CONN)
    assert model.packet(CONN, 3).completion == completion(CONN, 0x54)


# no upper check at the admission

@pytest.mark.parametrize("distance", range(1, 11))
def test_packet_beyond_the_old_window(distance):
    model = fresh()
    model.signal(CONN, 0, 199, 0x61)
    for psn in range(200):
        last = model.packet(CONN, psn)
    assert last.completion == completion(CONN, 0x61)
    assert model.lookup(CONN).base == 200
    fillers(model, distance - 1, False)
    assert model.packet(CONN, 300).event == "accept"
    assert model.packet(CONN, 456).event == "outside"
    assert model.signal(CONN, 300, 0, 0x62).completion == completion(CONN, 0x62)


# quiet signals and gaps

def test_quiet_range_retires_unsignalled_packets():
    model = fresh()
    for psn in range(10):
        model.packet(CONN, psn)
    quiet = model.signal(CONN, 0, 9, 0x71, quiet=True)
    assert quiet.completion is None
    assert quiet.progress is None
    assert model.counters["completions"] == 1
    assert model.lookup(CONN).base == 10
    model.signal(CONN, 10, 1, 0x72)
    model.packet(CONN, 10)
    assert model.packet(CONN, 11).completion == completion(CONN, 0x72)
    assert model.lookup(CONN).base == 12


def test_gap_stops_the_base():
    model = fresh()
    model.signal(CONN, 10, 1, 0x73)
    model.packet(CONN, 10)
    assert model.packet(CONN, 11).completion == completion(CONN, 0x73)
    assert model.lookup(CONN).base == 0
    assert model.signal(CONN, 12, 255, 0x74).event == "sig_reject"
    for psn in range(10):
        model.packet(CONN, psn)
    outcome = model.signal(CONN, 0, 9, 0x75, quiet=True)
    assert outcome.completion is None
    assert outcome.advanced
    assert model.lookup(CONN).base == 12


# a dropped stale duplicate never counts

@pytest.mark.parametrize("distance", range(1, 11))
def test_stale_duplicate_never_counts(distance):
    model = fresh()
    model.signal(CONN, 0, 0, 0x81)
    assert model.packet(CONN, 0).completion == completion(CONN, 0x81)
    fillers(model, distance - 1, False)
    assert model.packet(CONN, 0).event == "stale"
    assert model.signal(CONN, 256, 0, 0x82).completion is None
    assert model.packet(CONN, 256).completion == completion(CONN, 0x82)


# one decision never fills two slots

@pytest.mark.parametrize("distance", range(1, 5))
def test_one_completion_per_record(distance):
    model = fresh()
    model.signal(CONN, 5, 0, 0x91)
    model.signal(CONN, 6, 0, 0x92)
    fillers(model, distance - 1, False)
    first = model.packet(CONN, 5)
    second = model.packet(CONN, 6)
    assert first.completion == completion(CONN, 0x91)
    assert second.completion == completion(CONN, 0x92)
    assert model.counters["completions"] == 2
    assert model.lookup(CONN).base == 0


def test_signal_on_full_range_completes_at_allocation():
    model = fresh()
    model.packet(CONN, 0)
    model.packet(CONN, 1)
    model.signal(CONN, 2, 0, 0x93)
    outcome = model.signal(CONN, 0, 1, 0x94)
    assert outcome.completion == completion(CONN, 0x94)
    assert model.lookup(CONN).base == 2
    assert model.packet(CONN, 2).completion == completion(CONN, 0x93)
    assert model.lookup(CONN).base == 3


# window rules

def test_window_edges_and_wrap():
    base = (1 << 24) - 100
    model = fresh(base=base)
    assert model.packet(CONN, base - 1).event == "stale"
    assert model.packet(CONN, base).event == "accept"
    assert model.packet(CONN, (base + 255) % (1 << 24)).event == "accept"
    assert model.packet(CONN, (base + 256) % (1 << 24)).event == "outside"
    assert model.packet(CONN, (base + (1 << 23) - 1) % (1 << 24)).event == "outside"
    assert model.packet(CONN, (base + (1 << 23)) % (1 << 24)).event == "stale"
    assert model.signal(CONN, base + 1, 255, 1).event == "sig_reject"
    assert model.signal(CONN, base, 199, 2).event == "accept"
    for psn in range(base, base + 200):
        last = model.packet(CONN, psn % (1 << 24))
    assert last.completion == completion(CONN, 2)
    assert model.lookup(CONN).base == 100


def test_window_overlap_and_full_slots():
    model = fresh()
    assert model.signal(CONN, 0, 9, 1).event == "accept"
    assert model.signal(CONN, 9, 0, 2).event == "sig_reject"
    assert model.signal(CONN, 251, 5, 3).event == "sig_reject"
    assert model.signal(CONN, 10, 0, 4).event == "accept"
    assert model.signal(CONN, 11, 0, 5).event == "accept"
    assert model.signal(CONN, 12, 0, 6).event == "accept"
    assert model.signal(CONN, 13, 0, 7).event == "slot_full"
    assert model.counters == dict(model.counters, sig_reject=2, slot_full=1)


def test_late_duplicate_inside_a_done_range():
    model = fresh()
    model.signal(CONN, 20, 1, 1)
    model.packet(CONN, 20)
    model.packet(CONN, 21)
    outcome = model.packet(CONN, 20)
    assert outcome.event == "accept"
    assert model.lookup(CONN).bitmap == 0
    assert outcome.progress is None


def test_progress_names_the_oldest_range():
    model = fresh()
    model.signal(CONN, 30, 3, 1)
    model.signal(CONN, 10, 4, 2)
    outcome = model.packet(CONN, 11)
    assert outcome.progress == progress(1, 4, CONN)


def test_unmapped_and_install_clear():
    model = fresh()
    assert model.packet(0x7777, 0).event == "unmapped"
    model.packet(CONN, 3)
    model.install(CONN, 50, 0)
    assert model.lookup(CONN).bitmap == 0
    assert model.packet(CONN, 3).event == "stale"
    model.install(CONN, 50, 0, valid=False)
    assert model.packet(CONN, 60).event == "unmapped"


def test_registers():
    model = Sou()
    model.write(0x0002, (1 << 16) | CONN)
    model.write(0x0003, 0x123456)
    model.write(0x0004, 2)
    set_index = fold(CONN)
    assert model.read(0x1000 + set_index * 4 + 2) == (1 << 31) | CONN
    assert model.read(0x2000 + set_index * 4 + 2) == 0x123456
    assert model.read(0x0000) == 0x534F0001
    model.packet(0x7777, 0)
    assert model.read(0x0010) == 1
    assert model.read(0x0016) == 1
    model.write(0x0016, 0xFFFF)
    assert model.read(0x0016) == 0
    assert model.read(0x0005) == 0


def test_fold():
    assert fold(0) == 0
    assert fold(0x7F) == 0x7F
    assert fold(0x80) == 1
    assert fold(0xC000) == 3


def test_command_line_case():
    out = io.StringIO()
    with open(ROOT / "tests" / "cases" / "window_wrap.txt") as handle:
        sou_model.run_script(handle.readlines(), out=out)
    text = out.getvalue().splitlines()
    assert "completion 0x" in "\n".join(text)
    assert "stale 1" in text
    assert "outside 1" in text
    assert "completions 2" in text
