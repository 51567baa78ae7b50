#!/usr/bin/env python3
"""Reference model of one Sulmona-PFC port: admission, pause requests, the fabric output stage and the DRR
grant order."""

import argparse
import dataclasses
import sys

PRIOS = 8
CELL_BYTES = 128


@dataclasses.dataclass
class PortConfig:
    rx_enable: bool = True
    shared_size: int = 384
    lossless: int = 0
    gmin: list = dataclasses.field(default_factory=lambda: [16] * PRIOS)
    shift: list = dataclasses.field(default_factory=lambda: [1] * PRIOS)
    headroom: list = dataclasses.field(default_factory=lambda: [0] * PRIOS)
    hysteresis: list = dataclasses.field(default_factory=lambda: [8] * PRIOS)
    pause_time: list = dataclasses.field(default_factory=lambda: [0xFFFF] * PRIOS)
    refresh: list = dataclasses.field(default_factory=lambda: [0x8000] * PRIOS)
    watchdog: list = dataclasses.field(default_factory=lambda: [0] * PRIOS)

    def is_lossless(self, q):
        return (self.lossless >> q) & 1 == 1


class Admission:
    """Counts per priority, exact per core cycle.

    A cycle is decided on the counts at its start and the threshold registered from the
    previous cycle's counts. Releases act on the counts at the start of the cycle, and the
    allocation is added after them.
    """

    def __init__(self, config):
        self.config = config
        self.occupancy = [0] * PRIOS
        self.headroom_used = [0] * PRIOS
        self.threshold = [0] * PRIOS

    def shared_used(self, q):
        c = self.config
        return max(0, self.occupancy[q] - self.headroom_used[q] - c.gmin[q])

    def free_shared(self):
        return max(0, self.config.shared_size - sum(self.shared_used(q) for q in range(PRIOS)))

    def rule(self, q, free_avail=True, drop_mode=0):
        """Return the rule (1 to 5) that takes a cell of priority q in this cycle."""
        c = self.config
        if not c.rx_enable or (drop_mode >> q) & 1 or not free_avail:
            return 1
        if self.occupancy[q] < c.gmin[q]:
            return 2
        if self.shared_used(q) < self.threshold[q]:
            return 3
        if c.is_lossless(q) and self.headroom_used[q] < c.headroom[q]:
            return 4
        return 5

    def step(self, request=None, free_avail=True, release_tx=None, release_drop=None, drop_mode=0):
        """Run one cycle and return (admitted, rule); rule is None without a request."""
        free = self.free_shared()
        next_threshold = [free >> self.config.shift[q] for q in range(PRIOS)]

        rule = None
        if request is not None:
            rule = self.rule(request, free_avail, drop_mode)

        for q in (release_tx, release_drop):
            if q is None:
                continue
            if self.occupancy[q] == 0:
                raise ValueError(f"release of priority {q} with no cell held")
            if self.headroom_used[q] > 0:
                self.headroom_used[q] -= 1
            self.occupancy[q] -= 1

        admitted = rule in (2, 3, 4)
        if admitted:
            self.occupancy[request] += 1
            if rule == 4:
                self.headroom_used[request] += 1

        self.threshold = next_threshold
        return admitted, rule

    def xoff_cond(self, q):
        c = self.config
        return self.occupancy[q] > c.gmin[q] and self.shared_used(q) >= self.threshold[q]

    def xon_cond(self, q):
        # the hysteresis branch waits for the headroom to empty, so the next XOFF has all of it
        c = self.config
        if self.occupancy[q] <= c.gmin[q]:
            return True
        return self.headroom_used[q] == 0 and self.shared_used(q) + c.hysteresis[q] < self.threshold[q]


@dataclasses.dataclass
class PauseRequest:
    class_enable: int
    times: list


class PauseGen:
    """XOFF and XON state, refresh, watchdog and the request register, per core cycle."""

    def __init__(self, config):
        self.config = config
        self.xoff = [False] * PRIOS
        self.drop = [False] * PRIOS
        self.pending = [False] * PRIOS
        self.watchdog_count = [0] * PRIOS
        self.refresh_count = [0] * PRIOS
        self.request = None
        self.request_xoff = [False] * PRIOS

    def drop_mode(self):
        return sum(1 << q for q in range(PRIOS) if self.drop[q])

    def step(self, xoff_cond, xon_cond, queue_empty, tick=False, ready=True):
        """Run one cycle; return (request taken at the edge or None, xoff events, watchdog fires)."""
        c = self.config
        taken = self.request if (self.request is not None and ready) else None
        form = (self.request is None or taken is not None) and any(self.pending)

        events = [False] * PRIOS
        to_xoff = [False] * PRIOS
        fire = [False] * PRIOS
        next_xoff = list(self.xoff)
        for q in range(PRIOS):
            restart = taken is not None and self.request_xoff[q]
            to_xoff[q] = c.is_lossless(q) and not self.xoff[q] and not self.drop[q] and xoff_cond[q]
            to_xon = self.xoff[q] and (xon_cond[q] or not c.is_lossless(q))
            if self.xoff[q] and tick:
                fire[q] = c.watchdog[q] != 0 and self.watchdog_count[q] + 1 >= c.watchdog[q]
            in_flight = self.request is not None and self.request_xoff[q]
            refresh_due = (self.xoff[q] and tick and not self.pending[q] and not in_flight
                           and self.refresh_count[q] + 1 >= c.refresh[q])
            events[q] = to_xoff[q] or to_xon or fire[q] or refresh_due
            next_xoff[q] = to_xoff[q] or (self.xoff[q] and not to_xon and not fire[q])

            if to_xoff[q]:
                self.watchdog_count[q] = 0
            elif self.xoff[q] and tick:
                self.watchdog_count[q] += 1
            if to_xoff[q] or restart:
                self.refresh_count[q] = 0
            elif self.xoff[q] and tick:
                self.refresh_count[q] += 1
            self.drop[q] = fire[q] or (self.drop[q] and not queue_empty[q])

        if form:
            enable = sum(1 << q for q in range(PRIOS) if self.pending[q])
            times = [c.pause_time[q] if (self.pending[q] and self.xoff[q]) else 0 for q in range(PRIOS)]
            self.request_xoff = [self.pending[q] and self.xoff[q] for q in range(PRIOS)]
            self.request = PauseRequest(enable, times)
            self.pending = events
        else:
            if taken is not None:
                self.request = None
                self.request_xoff = [False] * PRIOS
            self.pending = [self.pending[q] or events[q] for q in range(PRIOS)]

        self.xoff = next_xoff
        return taken, to_xoff, fire


@dataclasses.dataclass(frozen=True)
class Beat:
    """One fabric beat as far as the counts see it."""

    prio: int
    cell_end: bool = True
    frame_end: bool = True
    tag: int = 0


class OutputStage:
    """The port's fabric output stage, two beats between the partition and the fab_tx_ pins.

    The stage takes the partition's beat when its registered ready is high, and the pins take
    the beat on fab_tx_ when fab_tx_ready is high. Its ready falls only once it holds two beats,
    so a beat passes every cycle while fab_tx_ready stays high. After a reset it holds nothing
    and takes no beat in its first cycle.
    """

    def __init__(self):
        self.out = None
        self.skid = None
        self.ready = False

    def held(self):
        return [beat for beat in (self.out, self.skid) if beat is not None]

    def step(self, offer=None, fab_tx_ready=True):
        """Run one cycle; return (beat taken from the partition, beat taken on fab_tx_), each or None."""
        taken = offer if (offer is not None and self.ready) else None
        sent = self.out if (self.out is not None and fab_tx_ready) else None
        if self.out is None or fab_tx_ready:
            self.out = self.skid if self.skid is not None else taken
            self.skid = None
        elif taken is not None:
            self.skid = taken
        self.ready = self.skid is None
        return taken, sent


class Port:
    """Admission, pause generation and the output stage joined as in the block, one call of clock() per cycle.

    A cell leaves the counts when its last beat is taken by the output stage. The release and the
    count in TX_FRAMES reach the registers one cycle later, as every release does.
    """

    def __init__(self, config):
        self.config = config
        self.admission = Admission(config)
        self.pause = PauseGen(config)
        self.output = OutputStage()
        self.requests = []
        self.tx_frames = [0] * PRIOS
        self.delivered = []
        self.staged = None
        self.cycle = 0

    def clock(self, request=None, release_tx=None, release_drop=None, tick=False, ready=True, free_avail=True,
              offer=None, fab_tx_ready=True):
        """Run one cycle and return admission's (admitted, rule).

        offer is the partition's beat for the output stage in this cycle. release_tx releases a
        sent cell directly, for tests that leave the output stage out; it can't be combined with a
        release from the stage in the same cycle.
        """
        staged = self.staged
        if staged is not None and staged.cell_end:
            if release_tx is not None:
                raise ValueError("two sent releases in one cycle")
            release_tx = staged.prio
        if staged is not None and staged.frame_end:
            self.tx_frames[staged.prio] += 1

        a = self.admission
        xoff = [a.xoff_cond(q) for q in range(PRIOS)]
        xon = [a.xon_cond(q) for q in range(PRIOS)]
        empty = [a.occupancy[q] == 0 for q in range(PRIOS)]
        result = a.step(request, free_avail, release_tx, release_drop, self.pause.drop_mode())
        taken, _, _ = self.pause.step(xoff, xon, empty, tick, ready)
        if taken is not None:
            self.requests.append((self.cycle, taken))

        self.staged, delivered = self.output.step(offer, fab_tx_ready)
        if delivered is not None:
            self.delivered.append((self.cycle, delivered))
        self.cycle += 1
        return result


def fill_until_drop(config, prio, preload=None, limit=1024):
    """Offer cells of one priority, one per cycle, until the first drop.

    preload gives other priorities' occupancy. Returns the cells admitted per rule.
    """
    port = Port(config)
    for q, cells in (preload or {}).items():
        port.admission.occupancy[q] = cells
    port.clock()
    counts = {2: 0, 3: 0, 4: 0}
    for _ in range(limit):
        admitted, rule = port.clock(request=prio)
        if not admitted:
            return counts, rule, port
        counts[rule] += 1
    return counts, None, port


def xoff_xon_points(config, prio, preload=None):
    """Fill a priority cell by cell, then drain it; return the occupancies at XOFF and XON."""
    port = Port(config)
    for q, cells in (preload or {}).items():
        port.admission.occupancy[q] = cells
    for _ in range(3):
        port.clock()
    xoff_at = None
    for _ in range(1024):
        admitted, _ = port.clock(request=prio)
        port.clock()
        port.clock()
        if port.pause.xoff[prio]:
            xoff_at = port.admission.occupancy[prio]
            break
        if not admitted:
            break
    xon_at = None
    while port.admission.occupancy[prio] > 0:
        port.clock(release_tx=prio)
        port.clock()
        port.clock()
        if xoff_at is not None and not port.pause.xoff[prio]:
            xon_at = port.admission.occupancy[prio]
            break
    for _ in range(4):
        port.clock()
    return xoff_at, xon_at, port


def frame_beats(prio, length, tag=0):
    """The beats of a frame of length bytes, 16 to a beat and eight beats to a cell."""
    count = -(-length // 16)
    return [Beat(prio, beat % 8 == 7 or beat == count - 1, beat == count - 1, tag) for beat in range(count)]


def fabric_stall(prio, lengths, stall=50):
    """Store frames of one priority, then offer their beats with fab_tx_ready low for stall cycles.

    The partition offers a beat in every cycle, as it does within a frame. Returns what the
    registers hold on the last cycle of the stall (occupancy, TX_FRAMES, beats taken on fab_tx_,
    beats held in the output stage) and the port once every frame has left.
    """
    port = Port(PortConfig())
    beats = []
    for tag, length in enumerate(lengths):
        frame = frame_beats(prio, length, tag)
        for beat in frame:
            if beat.cell_end:
                port.clock(request=prio)
        beats.extend(frame)
    port.clock()

    stalled = None
    for cycle in range(stall + len(beats) + 4):
        if cycle == stall:
            stalled = (list(port.admission.occupancy), list(port.tx_frames), len(port.delivered),
                       port.output.held())
        offer = beats[0] if beats else None
        port.clock(offer=offer, fab_tx_ready=cycle >= stall)
        if port.staged is not None:
            beats.pop(0)
    return stalled, port


def drr_shares(quantum, frame_bytes, grants=4000):
    """Bytes sent per priority with every priority backlogged and ample credits."""
    deficit = [0] * PRIOS
    sent = [0] * PRIOS
    active = [q for q in range(PRIOS) if quantum[q] > 0 and frame_bytes[q] > 0]
    order = []
    pointer = 0
    for _ in range(grants):
        q = active[pointer % len(active)]
        pointer += 1
        granted = min(deficit[q] + quantum[q], 0xFFFF)
        used = 0
        while used + frame_bytes[q] <= granted:
            used += frame_bytes[q]
        sent[q] += used
        deficit[q] = granted - used
        order.append((q, granted, used))
    return sent, order


def parse_list(text, default):
    if text is None:
        return list(default)
    values = [int(v, 0) for v in text.split(",")]
    if len(values) == 1:
        return values * PRIOS
    if len(values) != PRIOS:
        raise SystemExit(f"expected 1 or {PRIOS} values, got {len(values)}")
    return values


def config_from_args(args):
    c = PortConfig()
    c.shared_size = args.shared_size
    c.lossless = args.lossless
    c.gmin = parse_list(args.gmin, c.gmin)
    c.shift = parse_list(args.shift, c.shift)
    c.headroom = parse_list(args.headroom, c.headroom)
    c.hysteresis = parse_list(args.hysteresis, c.hysteresis)
    return c


def parse_preload(text):
    preload = {}
    for item in (text or "").split(","):
        if item:
            q, cells = item.split(":")
            preload[int(q)] = int(cells)
    return preload


def command_admit(args):
    config = config_from_args(args)
    counts, rule, port = fill_until_drop(config, args.prio, parse_preload(args.preload))
    total = sum(counts.values())
    print(f"priority {args.prio}: {total} cells admitted before the first drop")
    print(f"  rule 2 (GMIN) {counts[2]}, rule 3 (shared) {counts[3]}, rule 4 (headroom) {counts[4]}")
    print(f"  first drop by rule {rule}, threshold then {port.admission.threshold[args.prio]}")


def command_pause(args):
    config = config_from_args(args)
    xoff_at, xon_at, port = xoff_xon_points(config, args.prio, parse_preload(args.preload))
    print(f"priority {args.prio}: XOFF at occupancy {xoff_at}, XON at occupancy {xon_at}")
    for cycle, request in port.requests:
        times = ",".join(f"{t:#x}" for t in request.times)
        print(f"  cycle {cycle}: class_enable {request.class_enable:#04x} time {times}")


def command_stall(args):
    lengths = [int(v, 0) for v in args.lengths.split(",")]
    stalled, port = fabric_stall(args.prio, lengths, args.stall)
    occupancy, tx_frames, delivered, held = stalled
    q = args.prio
    print(f"priority {q}, fab_tx_ready low for {args.stall} cycles:")
    print(f"  OCCUPANCY {occupancy[q]}, TX_FRAMES {tx_frames[q]}, beats taken on fab_tx_ {delivered}, "
          f"beats in the output stage {len(held)}")
    print(f"  after the stall: OCCUPANCY {port.admission.occupancy[q]}, TX_FRAMES {port.tx_frames[q]}, "
          f"beats taken on fab_tx_ {len(port.delivered)}")


def command_drr(args):
    quantum = parse_list(args.quantum, [9216] * PRIOS)
    frames = parse_list(args.frame_bytes, [1500] * PRIOS)
    sent, _ = drr_shares(quantum, frames, args.grants)
    total = sum(sent)
    for q in range(PRIOS):
        share = sent[q] / total if total else 0.0
        expected = quantum[q] / sum(quantum) if sum(quantum) else 0.0
        print(f"priority {q}: {sent[q]} bytes, share {share:.4f} (quantum share {expected:.4f})")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("admit", "pause"):
        p = sub.add_parser(name)
        p.add_argument("--prio", type=int, required=True)
        p.add_argument("--shared-size", type=int, default=384)
        p.add_argument("--lossless", type=lambda v: int(v, 0), default=0)
        p.add_argument("--gmin")
        p.add_argument("--shift")
        p.add_argument("--headroom")
        p.add_argument("--hysteresis")
        p.add_argument("--preload", help="occupancy of other priorities, e.g. 0:90")
    p = sub.add_parser("stall")
    p.add_argument("--prio", type=int, required=True)
    p.add_argument("--lengths", required=True, help="frame lengths in bytes, e.g. 16,16")
    p.add_argument("--stall", type=int, default=50)
    p = sub.add_parser("drr")
    p.add_argument("--quantum")
    p.add_argument("--frame-bytes")
    p.add_argument("--grants", type=int, default=4000)
    args = parser.parse_args(argv)
    commands = {"admit": command_admit, "pause": command_pause, "stall": command_stall, "drr": command_drr}
    commands[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
