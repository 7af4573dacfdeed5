from collections import deque
from dataclasses import dataclass, field

import numpy as np

import datapath
from timing import LATENCY

SUBCARRIERS = datapath.SUBCARRIERS
EDGE_LIMIT = 10**7

CONFIG_RESET = 0x00104001
THRESHOLD_RESET = 0x00000800
ROOT_RESET = 0x01010101
COMMIT_ADDRESS = 0x004


def carrier_base(carrier):
    return 0x100 + 0x40 * carrier


@dataclass
class CarrierConfig:
    roots: int
    occasions: int
    k_factor: int
    zone_setting: int
    threshold: int
    root_u: list
    offset: list

    @classmethod
    def from_registers(cls, registers, carrier):
        base = carrier_base(carrier)
        config = registers.get(base, CONFIG_RESET)
        roots = config & 0xF
        occasions = (config >> 4) & 0xF
        root_word = registers.get(base + 0x08, ROOT_RESET) | registers.get(base + 0x0C, ROOT_RESET) << 32
        offset_word = registers.get(base + 0x10, 0) | registers.get(base + 0x14, 0) << 32
        return cls(
            roots=min(roots, 8),
            occasions=min(max(occasions, 1), 8),
            k_factor=(config >> 8) & 0xFF,
            zone_setting=(config >> 16) & 0xFF,
            threshold=registers.get(base + 0x04, THRESHOLD_RESET),
            root_u=[(root_word >> (8 * j)) & 0xFF for j in range(8)],
            offset=[(offset_word >> (8 * i)) & 0xFF for i in range(8)],
        )


def carrier_configs(writes):
    registers = {}
    for address, data in writes:
        if address != COMMIT_ADDRESS:
            registers[address] = data
    return [CarrierConfig.from_registers(registers, carrier) for carrier in (0, 1)]


@dataclass
class FrontEndOccasion:
    earliest: int
    beats: list
    carrier: int
    index: int
    omit_first: bool = False
    omit_last: bool = False


@dataclass
class Copy:
    busy_until: float = -1


@dataclass
class OpenOccasion:
    carrier: int
    index: int
    copy: object
    state: str
    beats: list = field(default_factory=list)
    count: int = 0
    end: object = None


@dataclass
class TakenOccasion:
    carrier: int
    index: int
    copy: Copy
    ready: int
    data: datapath.Occasion
    overwrite: bool
    ends_repetition: bool
    taken_count: int
    repetition: int
    roots_started: int = 0


@dataclass
class Root:
    occasion: TakenOccasion
    position: int
    start: int
    weight_ready: int
    drain_start: int = None
    lanes_read: int = None
    weight: int = None
    noise_sum: int = None
    noise_count: int = None


@dataclass
class RepetitionEnd:
    carrier: int
    taken: int
    repetition: int
    rejected: int
    after: object
    earliest: int = None


class Carrier:
    def __init__(self):
        self.taken = 0
        self.fresh = True
        self.repetitions = 0
        self.last_taken = None
        self.accumulators = np.zeros((8, datapath.LAGS), dtype=np.int64)

    def end_repetition(self):
        number = self.repetitions
        taken = self.taken
        self.repetitions += 1
        self.taken = 0
        self.fresh = True
        return number, taken


class Detector:
    """Ports of merlin_prach, edge by edge, with prach_valid driven by the
    front-end rules."""

    def __init__(self, writes, latency=None, report_ready=None):
        self.config = carrier_configs(writes)
        self.latency = dict(LATENCY if latency is None else latency)
        self.report_ready = report_ready or (lambda edge: True)
        self.carriers = [Carrier(), Carrier()]
        self.copies = [Copy(), Copy()]
        self.open = None
        self.closing_until = -1
        self.pending_roots = deque()
        self.outcomes = deque()
        self.pending_ends = deque()
        self.taken_end = None
        self.jobs = deque()
        self.next_job = 0
        self.job_active_until = -1
        self.roots = []
        self.last_root_start = None
        self.searching = None
        self.fifo = deque()
        self.port = None
        self.reports = []
        self.lanes_running = False
        self.wake = None
        self.history = {}
        self.rejected = 0
        self.trace = []

    # ingress

    def ready(self, edge):
        if not self.lanes_running or edge < self.wake + self.latency["WAKE"]:
            return False
        before = self.history.get(edge - 2, (True, 0, 0))
        if before[1] > self.latency["JOBS_WAITING"] or before[2] > self.latency["ENDS_WAITING"]:
            return False
        filling = self.open is not None and self.open.state == "filling"
        return filling or any(copy.busy_until <= edge for copy in self.copies)

    def accept(self, edge, beat, first, last, carrier, index):
        if first:
            handover = None
            if self.open is not None and self.open.state != "dropped":
                self.outcomes.append((edge, self.open))
            if self.open is not None and self.open.state == "filling":
                handover = self.open.copy
                self.reject(edge, self.open)
            config = self.config[carrier]
            if config.roots == 0:
                self.open = OpenOccasion(carrier, index, None, "dropped")
            elif index >= config.occasions:
                self.open = OpenOccasion(carrier, index, None, "rejected")
                self.reject(edge, self.open)
            else:
                copy = handover or next(c for c in self.copies if c.busy_until <= edge)
                copy.busy_until = float("inf")
                self.open = OpenOccasion(carrier, index, copy, "filling")

        occasion = self.open
        if occasion is None:
            return
        occasion.count += 1
        if occasion.state == "filling" and occasion.count <= SUBCARRIERS:
            occasion.beats.append(beat)
        if not last:
            return

        self.open = None
        if occasion.state != "dropped":
            self.closing_until = edge + self.latency["CLOSING"] - 1
            self.outcomes.append((edge, occasion))
        if occasion.state != "filling":
            return
        if occasion.count == SUBCARRIERS:
            self.take(edge, occasion)
        else:
            self.reject(edge, occasion)

    def reject(self, edge, occasion):
        if occasion.copy is not None:
            occasion.copy.busy_until = edge + 1
        occasion.state = "rejected"
        self.rejected += 1
        self.trace.append((edge, "reject", occasion.carrier, occasion.index))
        if occasion.index == self.config[occasion.carrier].occasions - 1:
            carrier = self.carriers[occasion.carrier]
            number, taken = carrier.end_repetition()
            occasion.end = RepetitionEnd(occasion.carrier, taken, number, edge, carrier.last_taken)
            self.pending_ends.append(occasion.end)

    def take(self, edge, occasion):
        config = self.config[occasion.carrier]
        carrier = self.carriers[occasion.carrier]
        x_i, x_q = datapath.unpack_beats(occasion.beats)
        overwrite = carrier.fresh
        carrier.fresh = False
        carrier.taken += 1
        ends = occasion.index == config.occasions - 1
        number, taken = carrier.end_repetition() if ends else (carrier.repetitions, carrier.taken)
        record = TakenOccasion(occasion.carrier, occasion.index, occasion.copy, edge + self.latency["C_IN"],
                               datapath.Occasion(x_i, x_q, config.k_factor), overwrite, ends, taken, number)
        carrier.last_taken = record
        occasion.state = "taken"
        self.pending_roots.append(record)
        self.trace.append((edge, "take", occasion.carrier, occasion.index))

    def pass_outcome(self, edge):
        # The ingress passes on one closed occasion per edge, normally at the edge after it closed. When a
        # first beat that is also a last beat closes an open occasion, its own occasion and every one that
        # closes right behind it are passed on one edge late, and so are their searches.
        if not self.outcomes or self.outcomes[0][0] >= edge:
            return
        closed, occasion = self.outcomes.popleft()
        if occasion.state == "taken" and edge != closed + 1:
            raise RuntimeError(f"taken occasion closed at {closed} leaves the ingress late, at {edge}")
        self.closing_until = max(self.closing_until, edge + self.latency["CLOSING"] - 2)
        if occasion.end is not None:
            # joins one edge before its search can start
            occasion.end.earliest = edge + self.latency["C_REJECT_END"] - 2

    # roots and jobs

    def start_roots(self, edge):
        if not self.pending_roots:
            return False
        occasion = self.pending_roots[0]
        if edge < occasion.ready or (edge - self.wake) % self.latency["FRAME"]:
            return False
        if self.last_root_start is not None and edge < self.last_root_start + self.latency["ROOT_CYCLES"]:
            return False

        # root g-4 has the same profile word-pair
        g = len(self.roots)
        if g >= 4 and (self.roots[g - 4].lanes_read is None or edge < self.roots[g - 4].lanes_read):
            return False

        root = Root(occasion, occasion.roots_started, edge, edge + self.latency["C_ROOT"] + self.latency["C_DIV"])
        self.roots.append(root)
        self.last_root_start = edge
        self.jobs.append(("drain", root, edge))
        occasion.roots_started += 1
        self.trace.append((edge, "root", occasion.carrier, occasion.index, root.position))

        if occasion.roots_started == self.config[occasion.carrier].roots:
            self.pending_roots.popleft()
            occasion.copy.busy_until = edge + self.latency["C_FREE"]
            if occasion.ends_repetition:
                self.taken_end = (edge + 1, occasion.carrier, occasion.taken_count, occasion.repetition)
        return True

    def queue_taken_end(self, edge):
        if self.taken_end is None or self.taken_end[0] != edge:
            return False
        _, carrier, taken, repetition = self.taken_end
        self.taken_end = None
        self.jobs.append(("search", carrier, taken, repetition, edge))
        return True

    def end_released(self):
        if not self.pending_ends:
            return False
        end = self.pending_ends[0]
        return end.after is None or end.after.roots_started == self.config[end.carrier].roots

    def queue_end(self, edge, released):
        if not released or self.pending_ends[0].earliest is None or edge < self.pending_ends[0].earliest:
            return
        end = self.pending_ends.popleft()
        self.jobs.append(("search", end.carrier, end.taken, end.repetition, edge))
        self.trace.append((edge, "end", end.carrier, end.repetition))

    def ends_waiting(self, edge):
        return sum(1 for end in self.pending_ends if end.rejected < edge)

    def start_job(self, edge):
        if not self.jobs or edge < self.next_job or edge <= self.jobs[0][-1]:
            return
        job = self.jobs[0]
        if job[0] == "drain":
            root = job[1]
            if edge < root.weight_ready:
                return
            self.jobs.popleft()
            root.drain_start = edge
            root.lanes_read = edge + self.latency["C_DRAIN_LANE"]
            self.job_active_until = edge + self.latency["C_DRAIN"]
            self.next_job = self.job_active_until + 1
            self.drain(root)
            self.trace.append((edge, "drain", root.occasion.carrier, root.occasion.index, root.position))
        else:
            self.jobs.popleft()
            _, carrier, taken, repetition, _ = job
            self.search(edge, carrier, taken, repetition)

    def drain(self, root):
        occasion = root.occasion
        config = self.config[occasion.carrier]
        j = root.position
        value, root.weight, root.noise_sum, root.noise_count = datapath.weighted_root(occasion.data, config.root_u[j])
        accumulators = self.carriers[occasion.carrier].accumulators
        accumulators[j] = datapath.accumulate(accumulators[j], value, config.offset[occasion.index],
                                              occasion.overwrite)

    # search and reports

    def search(self, edge, carrier, taken, repetition):
        config = self.config[carrier]
        per_root = self.latency["SEARCH_ROOT_CYCLES"]
        found = datapath.search(carrier, self.carriers[carrier].accumulators, config.roots,
                                config.zone_setting, config.threshold, taken)

        # the last zone of a root closes on the extra step after its reads
        steps = [None] * (config.roots * per_root if taken else 0)
        for root_index, _, last_lag, beat in found:
            step = per_root - 1 if last_lag == datapath.LAGS - 1 else last_lag // 2
            steps[root_index * per_root + step] = (beat, False)
        steps.append((datapath.final_beat(carrier, len(found), taken, repetition), True))

        self.searching = deque(steps)
        self.job_active_until = float("inf")
        self.next_job = float("inf")
        self.trace.append((edge, "search", carrier, taken, repetition))

    def step_search(self, edge):
        if not self.searching:
            return
        waiting = sum(1 for push, _, _ in self.fifo if push < edge)
        if waiting > 1:
            return
        step = self.searching.popleft()
        push = edge + self.latency["SEARCH_PUSH"]
        if step is not None:
            self.fifo.append((push, *step))
        if not self.searching:
            self.job_active_until = push
            self.next_job = edge + self.latency["SEARCH_NEXT_JOB"]
            self.searching = None

    def step_reports(self, edge):
        if self.port is not None and self.report_ready(edge):
            self.reports.append((edge, *self.port))
            self.port = None
        if self.port is None and self.fifo and self.fifo[0][0] + self.latency["REPORT_LOAD"] <= edge:
            _, beat, last = self.fifo.popleft()
            self.port = (beat, last)

    # lane clocks

    def idle_after(self, edge, ignore_open=False):
        if (self.open is not None and not ignore_open) or edge <= self.closing_until:
            return False
        if self.outcomes or self.pending_roots or self.pending_ends or self.taken_end or self.jobs:
            return False
        if edge < self.job_active_until:
            return False
        if any(root.lanes_read is None or edge < root.lanes_read for root in self.roots[-4:]):
            return False
        return all(copy.busy_until <= edge + 1 for copy in self.copies)

    def update_lanes(self, edge, valid, valid_before):
        if self.lanes_running and not valid_before and self.history.get(edge - 2, (False,))[0]:
            self.lanes_running = False
            self.trace.append((edge, "stop"))
        if valid and not self.lanes_running:
            self.lanes_running = True
            self.wake = edge
            self.trace.append((edge, "wake"))

    # front end

    def run(self, occasions):
        accepts = []
        self.presented = []
        present = occasions[0].earliest if occasions else 0
        current, beat_index = 0, 0
        edge = 0
        valid_before = False
        while True:
            if edge > EDGE_LIMIT:
                raise RuntimeError(f"no end of activity after {EDGE_LIMIT} edges")
            valid = current < len(occasions) and edge >= present
            accepted = False
            asleep = not self.lanes_running and not self.fifo and self.port is None
            if not valid and asleep and current < len(occasions):
                edge, valid_before = present, False
                continue
            # an occasion left open by the last beats never lets the lanes stop
            drained = not self.lanes_running or self.idle_after(edge, ignore_open=True)
            if current >= len(occasions) and drained and not self.fifo and self.port is None:
                break

            self.update_lanes(edge, valid, valid_before)
            if valid and self.ready(edge):
                occasion = occasions[current]
                count = len(occasion.beats)
                first = beat_index == 0 and not occasion.omit_first
                last = beat_index == count - 1 and not occasion.omit_last
                if beat_index == 0:
                    accepts.append(edge)
                    self.presented.append(present)
                self.accept(edge, occasion.beats[beat_index], first, last, occasion.carrier, occasion.index)
                accepted = True
                beat_index += 1
                if beat_index == count:
                    current += 1
                    beat_index = 0
                    if current < len(occasions):
                        present = max(occasions[current].earliest, edge + 1)

            # One job joins per edge: a drain, else a taken end's search, else a rejected end's. A rejected
            # end only follows roots started at earlier edges, so it is released before this edge's start.
            self.pass_outcome(edge)
            released = self.end_released()
            started = self.start_roots(edge)
            searched = self.queue_taken_end(edge)
            self.queue_end(edge, released and not started and not searched)
            self.start_job(edge)
            self.step_search(edge)
            self.step_reports(edge)
            # a beat accepted here, dropped ones too, holds the lanes for two more edges
            quiet = self.idle_after(edge) and not accepted
            if quiet and not self.history.get(edge - 1, (True,))[0]:
                self.trace.append((edge, "quiet"))
            self.history[edge] = (quiet, len(self.jobs), self.ends_waiting(edge))
            self.history.pop(edge - 3, None)
            valid_before = valid
            edge += 1

        return accepts, self.reports
