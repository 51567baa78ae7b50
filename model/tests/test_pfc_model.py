import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from pfc_model import (  # noqa: E402
    PRIOS,
    Admission,
    Beat,
    OutputStage,
    PauseGen,
    Port,
    PortConfig,
    drr_shares,
    fabric_stall,
    fill_until_drop,
    frame_beats,
    xoff_xon_points,
)


def review_config():
    config = PortConfig()
    config.shared_size = 148
    config.lossless = 1 << 3
    config.shift = [0, 1, 1, 3, 1, 1, 1, 1]
    config.hysteresis = [8, 8, 8, 16, 8, 8, 8, 8]
    return config


def quiet():
    return [False] * PRIOS


def test_default_limit_of_one_priority():
    counts, rule, port = fill_until_drop(PortConfig(), 0)
    assert counts == {2: 16, 3: 128, 4: 0}
    assert rule == 5
    assert port.admission.threshold[0] == 128


def test_headroom_only_for_lossless():
    config = PortConfig()
    config.headroom = [20] * PRIOS
    counts, _, _ = fill_until_drop(config, 2)
    assert counts[4] == 0
    config.lossless = 1 << 2
    counts, rule, port = fill_until_drop(config, 2)
    assert counts[4] == 20
    assert rule == 5
    assert port.admission.headroom_used[2] == 20


def test_release_takes_headroom_first():
    config = PortConfig()
    config.lossless = 1
    config.headroom = [4] + [0] * (PRIOS - 1)
    counts, _, port = fill_until_drop(config, 0)
    a = port.admission
    before = a.occupancy[0]
    a.step(release_tx=0, release_drop=0)
    assert a.occupancy[0] == before - 2
    assert a.headroom_used[0] == 2


def test_allocation_and_release_in_one_cycle():
    a = Admission(PortConfig())
    for _ in range(5):
        a.step(request=1)
    admitted, rule = a.step(request=1, release_tx=1)
    assert admitted and rule == 2
    assert a.occupancy[1] == 5
    a.step(request=1, release_tx=1, release_drop=1)
    assert a.occupancy[1] == 4


def test_threshold_is_from_previous_cycle():
    config = PortConfig()
    config.gmin = [0] * PRIOS
    config.shift = [0] * PRIOS
    config.shared_size = 10
    a = Admission(config)
    a.step()
    assert a.threshold[4] == 10
    a.step(request=4)
    assert a.threshold[4] == 10
    a.step()
    assert a.threshold[4] == 9


def test_rule_one_reasons():
    config = PortConfig()
    a = Admission(config)
    assert a.rule(0, free_avail=False) == 1
    assert a.rule(0, drop_mode=1) == 1
    config.rx_enable = False
    assert a.rule(0) == 1


def test_review_case_returns_to_xon_when_drained():
    xoff_at, xon_at, port = xoff_xon_points(review_config(), 3, {0: 90})
    assert port.admission.shared_used(0) == 74
    assert xoff_at == 24
    assert xon_at == 16


def test_no_xon_while_headroom_is_in_use():
    # a lossless priority in its headroom while a lossy one fills the shared pool
    config = PortConfig()
    config.gmin = [0] * PRIOS
    config.shared_size = 200
    config.lossless = 1 << 1
    config.shift = [0, 1, 1, 1, 1, 1, 1, 1]
    config.headroom = [0, 84, 0, 0, 0, 0, 0, 0]
    config.hysteresis = [8, 4, 8, 8, 8, 8, 8, 8]
    port = Port(config)
    a = port.admission
    a.occupancy[0] = 100
    a.occupancy[1] = 33
    port.clock()
    port.clock()
    for _ in range(63):
        admitted, rule = port.clock(request=1)
        assert admitted and rule == 4
    port.clock()
    assert port.pause.xoff[1]
    assert a.headroom_used[1] == 63

    # the lossy priority drains, so the threshold rises well above the hysteresis
    while a.occupancy[0] > 0:
        port.clock(release_drop=0)
    port.clock()
    port.clock()
    assert a.shared_used(1) + config.hysteresis[1] < a.threshold[1]
    assert not a.xon_cond(1)
    assert port.pause.xoff[1]

    # its own cells leave headroom first, and XON follows the last headroom cell
    for left in range(62, -1, -1):
        port.clock(release_tx=1)
        port.clock()
        assert a.headroom_used[1] == left
        assert port.pause.xoff[1] == (left > 0)


def test_xoff_and_refresh_merge_into_one_request():
    config = PortConfig()
    config.lossless = 0x3
    config.pause_time = [7] * PRIOS
    config.refresh = [0] * PRIOS
    pause = PauseGen(config)
    xoff = quiet()
    xoff[0] = True
    xoff[1] = True
    pause.step(xoff, quiet(), quiet())
    assert pause.xoff[:2] == [True, True]
    taken, _, _ = pause.step(quiet(), quiet(), quiet(), tick=True, ready=False)
    assert taken is None
    assert pause.request.class_enable == 0x3
    assert pause.request.times[:2] == [7, 7]
    taken, _, _ = pause.step(quiet(), quiet(), quiet(), tick=True, ready=True)
    assert taken.class_enable == 0x3
    assert pause.request is None
    assert pause.pending[:2] == [False, False]
    pause.step(quiet(), quiet(), quiet(), tick=True)
    assert pause.pending[:2] == [True, True]
    taken, _, _ = pause.step(quiet(), quiet(), quiet())
    assert taken is None
    assert pause.request.class_enable == 0x3
    assert pause.request.times[:2] == [7, 7]


def test_request_holds_while_not_ready():
    config = PortConfig()
    config.lossless = 0x1
    pause = PauseGen(config)
    xoff = quiet()
    xoff[0] = True
    pause.step(xoff, quiet(), quiet())
    pause.step(quiet(), quiet(), quiet(), ready=False)
    first = pause.request
    xon = quiet()
    xon[0] = True
    pause.step(quiet(), xon, quiet(), ready=False)
    assert pause.request == first
    assert pause.request.times[0] == 0xFFFF
    taken, _, _ = pause.step(quiet(), quiet(), quiet(), ready=True)
    assert taken == first
    assert pause.request.times[0] == 0


def test_watchdog_fires_and_drop_mode_ends_after_empty():
    config = PortConfig()
    config.lossless = 0x1
    config.watchdog = [3] + [0] * (PRIOS - 1)
    pause = PauseGen(config)
    xoff = quiet()
    xoff[0] = True
    pause.step(xoff, quiet(), quiet())
    fires = []
    for _ in range(3):
        _, _, fire = pause.step(xoff, quiet(), quiet(), tick=True)
        fires.append(fire[0])
    assert fires == [False, False, True]
    assert not pause.xoff[0]
    assert pause.drop_mode() == 1
    pause.step(xoff, quiet(), quiet())
    assert not pause.xoff[0]
    empty = quiet()
    empty[0] = True
    pause.step(quiet(), quiet(), empty)
    assert pause.drop_mode() == 0


def test_drr_byte_shares_follow_quantum():
    quantum = [9216, 4608, 2304, 1500, 9216, 9216, 1024, 9216]
    frames = [1500, 64, 9000, 1500, 300, 1518, 65, 9216]
    sent, _ = drr_shares(quantum, frames, grants=8000)
    total = sum(sent)
    for q in range(PRIOS):
        assert sent[q] / total == pytest.approx(quantum[q] / sum(quantum), rel=0.02)


def test_release_without_cells_is_refused():
    a = Admission(PortConfig())
    with pytest.raises(ValueError):
        a.step(release_tx=5)


def test_output_stage_passes_a_beat_every_cycle():
    stage = OutputStage()
    stage.step()
    sent = []
    for tag in range(20):
        taken, out = stage.step(Beat(0, tag=tag), fab_tx_ready=True)
        assert taken.tag == tag
        sent.append(out)
    assert sent[0] is None
    assert [beat.tag for beat in sent[1:]] == list(range(19))


def test_output_stage_holds_two_beats_while_stalled():
    stage = OutputStage()
    stage.step()
    offer = Beat(0, tag=0)
    for _ in range(30):
        taken, out = stage.step(offer, fab_tx_ready=False)
        assert out is None
        if taken is not None:
            offer = Beat(0, tag=taken.tag + 1)
    assert [beat.tag for beat in stage.held()] == [0, 1]
    assert not stage.ready
    sent = []
    for _ in range(4):
        taken, out = stage.step(offer, fab_tx_ready=True)
        sent.append(out)
        if taken is not None:
            offer = Beat(0, tag=taken.tag + 1)
    assert [beat.tag for beat in sent] == [0, 1, 2, 3]


def test_one_beat_frames_leave_at_the_output_stage():
    stalled, port = fabric_stall(5, [16, 16], stall=30)
    occupancy, tx_frames, delivered, held = stalled
    assert occupancy[5] == 0
    assert tx_frames[5] == 2
    assert delivered == 0
    assert [beat.tag for beat in held] == [0, 1]
    cycles = [cycle for cycle, _ in port.delivered]
    assert cycles[1] == cycles[0] + 1
    assert port.tx_frames[5] == 2


def test_long_frame_counts_until_its_cells_enter_the_stage():
    stalled, port = fabric_stall(2, [1500, 64], stall=50)
    occupancy, tx_frames, delivered, held = stalled
    assert occupancy[2] == 13
    assert tx_frames[2] == 0
    assert delivered == 0
    assert len(held) == 2
    assert len(port.delivered) == len(frame_beats(2, 1500)) + len(frame_beats(2, 64))
    assert port.admission.occupancy[2] == 0
    assert port.tx_frames[2] == 2


def test_cells_in_the_stage_make_room_for_admission():
    port = Port(PortConfig())
    while port.clock(request=0)[0]:
        pass
    assert port.admission.occupancy[0] == 144
    offer = [Beat(0, tag=0), Beat(0, tag=1), Beat(0, tag=2)]
    for _ in range(10):
        port.clock(offer=offer[0], fab_tx_ready=False)
        if port.staged is not None:
            offer.pop(0)
    assert port.admission.occupancy[0] == 142
    assert port.tx_frames[0] == 2
    admitted, rule = port.clock(request=0, offer=offer[0], fab_tx_ready=False)
    assert admitted and rule == 3


def test_stage_release_and_direct_release_conflict():
    port = Port(PortConfig())
    port.clock(request=1)
    port.clock(request=1)
    port.clock(offer=Beat(1))
    port.clock(offer=Beat(1))
    with pytest.raises(ValueError):
        port.clock(release_tx=1)
