#!/usr/bin/env python3
"""Transaction-level reference model of Amalfi-FCOR.

The model takes the accepted descriptors with their acceptance cycles and the
register accesses with the core cycles in which ``reg_req`` and ``reg_ack`` rose,
and gives what the design must produce, following the specification. Where the
specification leaves an order free, the model gives bounds or the set of allowed
outcomes instead of one value, so that a check against it accepts every legal
design and nothing else.

Usage from a testbench case generator::

    from fcor_model import Model, Alert

    model = Model()                     # after a core reset; Model(lanes=1) for one lane
    model.write(0x0003, 500, req_cycle=120, ack_cycle=180)
    handle = model.read(0x4000 + 0x1000, req_cycle=900, ack_cycle=960)
    model.accept(cycle=200, src=key_a, dst=key_b, flags=0x02, length=0, time=7)
    ...
    result = model.result()             # one tick schedule, else AmbiguousSchedule
    result.alerts                       # ExpectedAlert list, each certain or only possible
    result.check_alerts(observed, drops={0: 3}, backpressure=True)   # [] on a pass
    result.counter(shard, row, index)   # (low, high) at the end, or at a given cycle
    result.read_allowed(handle)         # Allowed values of a read, None if not predicted
    result.status(shard, "LOOKUPS")     # (low, high) after the run
    result.estimate(index, bus)         # (low, high) of the source (0) or destination (1) update
    result.lookup(index, bus)           # "yes", "no" or "maybe"
    result.key_table(shard, set_index)  # allowed final (way 0, way 1) keys
    result.contexts(key)                # allowed final contexts of a key
    result.promotions(shard)            # certain and possible promotions

Cycles are ``core_clk`` cycles. Cycle 0 ends with the first rising edge at which
``core_rst_n`` is high, and a descriptor accepted at the edge that ends cycle n has
cycle n. A register access gives the cycles in which ``reg_req`` and ``reg_ack`` rose.
``Model.results()`` returns one result for each tick schedule that an ``EPOCH_LEN``
write over an expiry allows, and a check passes when it passes against one of them.
Alerts are compared set by set in port order, since only the order within one key-table
set is fixed.

The command line runs a stimulus file (format in ``load_stimulus``) and prints the expected
alerts and the counters that the file names.
"""

from __future__ import annotations

import argparse
import bisect
import sys
from dataclasses import dataclass
from typing import Iterable, Mapping, NamedTuple, Optional, Sequence

# sizes
SHARDS = 6
ROWS = 4
COUNTERS = 1024
SEED_ROWS = 128
HASH_MASK = (1 << 56) - 1
KEY_MASK = (1 << 128) - 1
COUNTER_MAX = 0xFFFF

# flags
FLAG_SYN = 1 << 1
FLAG_ACK = 1 << 4

# register addresses
REG_ID = 0x0000
REG_STATUS = 0x0001
REG_EPOCH_LEN = 0x0002
REG_THRESHOLD = 0x0003
REG_SYN_MIN = 0x0004
REG_EMPTY_MIN = 0x0005
REG_WINDOW_LEN = 0x0006
REG_ACCEPTED = 0x0008
REG_EPOCHS = 0x0009
REG_ALERTS = 0x000A
REG_SEED_BASE = 0x1000
REG_SHARD_BASE = 0x4000
SHARD_SPAN = 0x2000
ID_VALUE = 0x4643_4F52

SHARD_REGISTERS = {
    0x0000: "UPDATES0",
    0x0001: "UPDATES1",
    0x0002: "CONFLICTS",
    0x0003: "SWEEP_STALLS",
    0x0004: "LOOKUPS",
    0x0005: "PROMOTIONS",
    0x0006: "ALERTS",
    0x0007: "DROPS",
    0x0008: "EPOCH",
    0x0009: "STATUS",
}
COUNTER_OFFSET = 0x1000

# reset values
EPOCH_LEN_RESET = 65536
EPOCH_LEN_MIN = 256
THRESHOLD_RESET = 1024
SYN_MIN_RESET = 16
EMPTY_MIN_RESET = 32
WINDOW_RESET = 64

# Windows of the specification, in core_clk cycles. The lanes of a shard may run
# apart by ORDER_WINDOW, a register read during traffic sees a state at most
# READ_LAG cycles older than its request, and the first expiry of the epoch timer
# comes EPOCH_START cycles after cycle 0 plus the reset EPOCH_LEN.
ORDER_WINDOW = 64
READ_LAG = 96
INIT_BOUND = 256
EPOCH_START = 5

# frontier size at which an exploration gives up
EXPLORE_LIMIT = 200_000


class ModelError(Exception):
    pass


class AmbiguousSchedule(ModelError):
    pass


# H3 hash

def seed_reset(row: int) -> int:
    mask = (1 << 64) - 1
    x = 0x9E37_79B9_7F4A_7C15 ^ ((row * 0xBF58_476D_1CE4_E5B9) & mask)
    for _ in range(3):
        x ^= (x << 13) & mask
        x ^= x >> 7
        x ^= (x << 17) & mask
    return x & HASH_MASK


def reset_seeds() -> tuple[int, ...]:
    return tuple(seed_reset(row) for row in range(SEED_ROWS))


def h3(key: int, seeds: Sequence[int]) -> int:
    value = 0
    bit = 0
    while key:
        if key & 1:
            value ^= seeds[bit]
        key >>= 1
        bit += 1
    return value


def _byte_table(seeds: Sequence[int], byte: int) -> tuple[int, ...]:
    rows = seeds[8 * byte:8 * byte + 8]
    table = [0] * 256
    for value in range(1, 256):
        low = value & -value
        table[value] = table[value ^ low] ^ rows[low.bit_length() - 1]
    return tuple(table)


class Hasher:
    """H3 through one table per key byte."""

    def __init__(self, seeds: Sequence[int], tables: Optional[list] = None):
        self.seeds = tuple(seeds)
        self.tables = tables if tables is not None else [_byte_table(self.seeds, b) for b in range(16)]

    def with_row(self, row: int, value: int) -> "Hasher":
        seeds = list(self.seeds)
        seeds[row] = value & HASH_MASK
        tables = list(self.tables)
        tables[row // 8] = _byte_table(seeds, row // 8)
        return Hasher(seeds, tables)

    def __call__(self, key: int) -> int:
        value = 0
        for byte in range(16):
            value ^= self.tables[byte][(key >> (8 * byte)) & 0xFF]
        return value


def shard_of(hash_value: int) -> int:
    return ((hash_value & 0xFFFF) * SHARDS) >> 16


def set_of(hash_value: int) -> int:
    return hash_value & 0x3F


def rows_of(hash_value: int) -> tuple[int, int, int, int]:
    return tuple((hash_value >> (16 + 10 * row)) & 0x3FF for row in range(ROWS))


def split_index(index: int) -> tuple[int, int, int]:
    """Bank, word and counter-in-word of a row index."""
    return (index >> 8) & 3, (index >> 2) & 0x3F, index & 3


# descriptors and alerts

@dataclass(frozen=True)
class Descriptor:
    cycle: int
    src: int
    dst: int
    flags: int = 0
    length: int = 0
    time: int = 0

    @property
    def payload(self) -> bool:
        return self.length != 0

    @staticmethod
    def from_bits(cycle: int, data: int) -> "Descriptor":
        return Descriptor(cycle, data & KEY_MASK, (data >> 128) & KEY_MASK, (data >> 256) & 0xFF,
                          (data >> 264) & 0xFFFF, (data >> 280) & 0xFFFF_FFFF)

    def bits(self) -> int:
        return (self.src | (self.dst << 128) | ((self.flags & 0xFF) << 256) | ((self.length & 0xFFFF) << 264)
                | ((self.time & 0xFFFF_FFFF) << 280))


class Alert(NamedTuple):
    key: int
    time: int
    syn: int
    ack: int
    payload: int
    syn_flood: bool
    empty_flood: bool

    @property
    def data(self) -> int:
        return (self.key | (self.time << 128) | (self.syn << 160) | (min(self.ack, 255) << 176)
                | (min(self.payload, 63) << 184) | (int(self.syn_flood) << 190) | (int(self.empty_flood) << 191))

    @staticmethod
    def from_data(data: int) -> "Alert":
        return Alert(data & KEY_MASK, (data >> 128) & 0xFFFF_FFFF, (data >> 160) & 0xFFFF, (data >> 176) & 0xFF,
                     (data >> 184) & 0x3F, bool((data >> 190) & 1), bool((data >> 191) & 1))


class Params(NamedTuple):
    threshold: int = THRESHOLD_RESET
    syn_min: int = SYN_MIN_RESET
    empty_min: int = EMPTY_MIN_RESET
    window_len: int = WINDOW_RESET


class Context(NamedTuple):
    syn: int = 0
    ack: int = 0
    payload: int = 0
    window: int = 0
    alerted: bool = False


FRESH = Context()


def advance_context(ctx: Context, flags: int, payload: bool, params: Params):
    """One context update: the new context and the reasons it flags (syn, empty)."""
    syn = min(COUNTER_MAX, ctx.syn + int(bool(flags & FLAG_SYN) and not flags & FLAG_ACK))
    ack = min(COUNTER_MAX, ctx.ack + int(bool(flags & FLAG_ACK)))
    pay = min(COUNTER_MAX, ctx.payload + int(payload))
    window = min(255, ctx.window + 1)
    syn_flood = syn >= params.syn_min and syn > 2 * ack
    empty_flood = pay == 0 and window >= params.empty_min
    clear = window >= params.window_len
    return Context(syn, ack, pay, window, ctx.alerted), syn_flood, empty_flood, clear


@dataclass(frozen=True)
class Allowed:
    """Values that a register read may return."""
    low: int
    high: int
    values: Optional[frozenset] = None

    def __contains__(self, value: int) -> bool:
        if self.values is not None:
            return value in self.values
        return self.low <= value <= self.high


# register accesses

@dataclass(frozen=True)
class RegWrite:
    addr: int
    value: int
    req_cycle: int
    ack_cycle: int


@dataclass(frozen=True)
class RegRead:
    addr: int
    req_cycle: int
    ack_cycle: int


@dataclass
class Config:
    hasher: Hasher
    params: Params
    epoch_len: int


def apply_write(config: Config, write: RegWrite) -> Config:
    addr = write.addr & 0xFFFF
    value = write.value & 0xFFFF_FFFF
    params = config.params
    if addr == REG_EPOCH_LEN:
        return Config(config.hasher, params, max(value, EPOCH_LEN_MIN))
    if addr == REG_THRESHOLD:
        return Config(config.hasher, Params(value & 0xFFFF, params.syn_min, params.empty_min, params.window_len),
                      config.epoch_len)
    if addr == REG_SYN_MIN:
        return Config(config.hasher, Params(params.threshold, value & 0xFFFF, params.empty_min, params.window_len),
                      config.epoch_len)
    if addr == REG_EMPTY_MIN:
        return Config(config.hasher, Params(params.threshold, params.syn_min, value & 0xFF, params.window_len),
                      config.epoch_len)
    if addr == REG_WINDOW_LEN:
        return Config(config.hasher, Params(params.threshold, params.syn_min, params.empty_min,
                                            max(value & 0xFF, 1)), config.epoch_len)
    if REG_SEED_BASE <= addr < REG_SEED_BASE + 2 * SEED_ROWS:
        row = (addr - REG_SEED_BASE) // 2
        old = config.hasher.seeds[row]
        if (addr - REG_SEED_BASE) % 2 == 0:
            new = (old & ~0xFFFF_FFFF) | value
        else:
            new = (old & 0xFFFF_FFFF) | ((value & 0xFF_FFFF) << 32)
        return Config(config.hasher.with_row(row, new), params, config.epoch_len)
    return config


def register_value(config: Config, addr: int) -> Optional[int]:
    params = config.params
    if addr == REG_EPOCH_LEN:
        return config.epoch_len
    if addr == REG_THRESHOLD:
        return params.threshold
    if addr == REG_SYN_MIN:
        return params.syn_min
    if addr == REG_EMPTY_MIN:
        return params.empty_min
    if addr == REG_WINDOW_LEN:
        return params.window_len
    if REG_SEED_BASE <= addr < REG_SEED_BASE + 2 * SEED_ROWS:
        seed = config.hasher.seeds[(addr - REG_SEED_BASE) // 2]
        return seed & 0xFFFF_FFFF if (addr - REG_SEED_BASE) % 2 == 0 else seed >> 32
    return None


# results

@dataclass
class Update:
    """One key update: a descriptor's key in its lane."""
    index: int
    bus: int               # 0 source key, 1 destination key
    lane: int
    key: int
    cycle: int
    position: int
    flags: int
    payload: bool
    time: int
    places: tuple          # ((shard, set, rows), ...) one per allowed hash
    params: tuple          # (Params, ...) allowed for this descriptor
    epoch: int
    estimate: tuple = (0, 0)
    lookup: str = "no"     # "yes", "no" or "maybe"


@dataclass
class ExpectedAlert:
    alert: Alert
    shard: int
    set: int
    certain: bool
    sources: frozenset     # {(descriptor index, bus)}


@dataclass
class _Lookup:
    update: Update
    certain: bool


@dataclass
class SetOutcome:
    shard: int
    set: int
    finals: set                       # {(ways, last, ctx0, ctx1)}
    alerts_certain: frozenset         # {Alert}
    alerts_possible: frozenset        # {(Alert, index, lane)}
    promotions_certain: frozenset     # {(key, index, lane)}
    promotions_possible: frozenset
    counts: tuple                     # lookups, promotions, alerts low and high


class Result:
    def __init__(self, updates: list, ticks: list, counters: dict, sets: dict, lookups: dict,
                 reads: list, configs: list, read_configs: list, descriptors: list, lanes: int, window: int):
        self.updates = updates
        self.ticks = ticks
        self._counters = counters
        self.sets = sets
        self._lookups = lookups
        self._reads = reads
        self._configs = configs
        self._read_configs = read_configs
        self._descriptors = descriptors
        self._cycles = [d.cycle for d in descriptors]
        self.lanes = lanes
        self.window = window if lanes == 2 else 0
        self._by_update = {(u.index, u.bus): u for u in updates}
        self.alerts = self._collect_alerts()

    # alerts

    def _collect_alerts(self) -> list:
        found: dict = {}
        for (shard, set_index), outcome in self.sets.items():
            certain = outcome.alerts_certain
            for alert, index, lane in outcome.alerts_possible:
                entry = found.setdefault((shard, set_index, alert), [set(), alert in certain])
                entry[0].add((index, lane))
        alerts = [ExpectedAlert(alert, shard, s, is_certain, frozenset(sources))
                  for (shard, s, alert), (sources, is_certain) in found.items()]
        alerts.sort(key=lambda e: (min(src[0] for src in e.sources), e.shard, e.set))
        return alerts

    def certain_alerts(self) -> list:
        return [a for a in self.alerts if a.certain]

    def possible_alerts(self) -> list:
        return [a for a in self.alerts if not a.certain]

    def check_alerts(self, observed: Iterable, drops: Optional[Mapping[int, int]] = None,
                     backpressure: bool = False) -> list:
        """Errors of an observed alert stream (port order) against every allowed outcome.

        ``observed`` holds alert_data values or Alert objects. ``drops`` maps a shard to
        its DROPS register after the run. Without backpressure no alert may be dropped.
        """
        errors = []
        alerts = [a if isinstance(a, Alert) else Alert.from_data(a) for a in observed]
        homes: dict = {}
        for (shard, set_index), lookups in self._lookups.items():
            for lane_lookups in lookups:
                for lookup in lane_lookups:
                    homes.setdefault(lookup.update.key, set()).add((shard, set_index))
        by_set: dict = {}
        for alert in alerts:
            places = homes.get(alert.key)
            if not places:
                errors.append(f"alert for key {alert.key:#x} at time {alert.time} has no lookup in the model")
                continue
            if len(places) > 1:
                raise ModelError(f"key {alert.key:#x} may live in {sorted(places)}; "
                                 "alerts of a key hashed inside a seed write window are not checked")
            by_set.setdefault(next(iter(places)), []).append(alert)
        feasible: dict = {}
        for place, lookups in self._lookups.items():
            seq = tuple(by_set.get(place, ()))
            outcome = _explore(place, lookups, self.lanes, self.window, seq, backpressure)
            if not outcome:
                shown = ", ".join(f"{a.key:#x}@{a.time}" for a in seq[:6])
                errors.append(f"shard {place[0]} set {place[1]}: no allowed outcome gives the alerts [{shown}]")
                continue
            feasible.setdefault(place[0], []).append(outcome)
        for place in by_set:
            if place not in self._lookups:
                errors.append(f"shard {place[0]} set {place[1]}: alerts without lookups")
        if drops is not None and not errors:
            for shard in range(SHARDS):
                totals = {0}
                for options in feasible.get(shard, []):
                    totals = {t + d for t in totals for d in options}
                want = drops.get(shard, 0)
                if want not in totals:
                    errors.append(f"shard {shard}: DROPS {want} outside the allowed {sorted(totals)[:8]}")
        return errors

    # sketch

    def counter(self, shard: int, row: int, index: int, cycle: Optional[int] = None) -> tuple:
        """(low, high) of a counter as defined at the epoch of ``cycle`` (default after the last descriptor)."""
        if cycle is None:
            cycle = (self._cycles[-1] + 1) if self._cycles else 0
        return self._counter_at(shard, row, index, cycle)

    def _epoch_of(self, cycle: int) -> int:
        return bisect.bisect_right(self.ticks, cycle)

    def _counter_at(self, shard: int, row: int, index: int, cycle: int) -> tuple:
        history = self._counters.get((shard, row, index))
        epoch = self._epoch_of(cycle)
        if history is None:
            return (0, 0)
        low = high = 0
        last = 0
        for e in sorted(history):
            if e > epoch:
                break
            low >>= e - last
            high >>= e - last
            entries = history[e]
            if e == epoch:
                certain = sum(1 for c, _, _, sure in entries if c < cycle and sure)
                every = sum(1 for c, _, _, _ in entries if c < cycle)
            else:
                certain = sum(1 for _, _, _, sure in entries if sure)
                every = len(entries)
            low = min(COUNTER_MAX, low + certain)
            high = min(COUNTER_MAX, high + every)
            last = e
        return (low >> (epoch - last), high >> (epoch - last))

    def estimate(self, index: int, bus: int) -> tuple:
        """(low, high) estimate of the source (bus 0) or destination (bus 1) update of a descriptor."""
        return self._by_update[(index, bus)].estimate

    def lookup(self, index: int, bus: int) -> str:
        """'yes', 'no' or 'maybe': whether the update looks its key up."""
        return self._by_update[(index, bus)].lookup

    # key table and contexts

    def key_table(self, shard: int, set_index: int) -> set:
        """Allowed final (way 0 key, way 1 key) pairs; None is an invalid way."""
        outcome = self.sets.get((shard, set_index))
        if outcome is None:
            return {(None, None)}
        return {state[0] for state in outcome.finals}

    def contexts(self, key: int) -> set:
        """Allowed final contexts of a key; None stands for a key that may be absent from the table."""
        found = set()
        for place, lookups in self._lookups.items():
            if not any(lk.update.key == key for lane in lookups for lk in lane):
                continue
            for ways, _, ctx0, ctx1 in self.sets[place].finals:
                if ways[0] == key:
                    found.add(ctx0)
                elif ways[1] == key:
                    found.add(ctx1)
                else:
                    found.add(None)
        return found or {None}

    def promotions(self, shard: Optional[int] = None) -> tuple:
        """(certain, possible) sets of (key, descriptor index, lane) promotions."""
        certain, possible = set(), set()
        for (s, _), outcome in self.sets.items():
            if shard is None or s == shard:
                certain |= outcome.promotions_certain
                possible |= outcome.promotions_possible
        return certain, possible

    # status

    def status(self, shard: int, name: str, backpressure: bool = False) -> Optional[tuple]:
        """(low, high) of a shard register after the run, or None where the model does not predict it."""
        if name in ("UPDATES0", "UPDATES1"):
            lane = int(name[-1])
            return self._update_count(shard, lane, None, None)
        if name in ("LOOKUPS", "PROMOTIONS", "ALERTS", "DROPS"):
            low = [0, 0, 0]
            high = [0, 0, 0]
            for (s, _), outcome in self.sets.items():
                if s == shard:
                    for k in range(3):
                        low[k] += outcome.counts[2 * k]
                        high[k] += outcome.counts[2 * k + 1]
            if name == "LOOKUPS":
                return (low[0], high[0])
            if name == "PROMOTIONS":
                return (low[1], high[1])
            if name == "ALERTS":
                return (0 if backpressure else low[2], high[2])
            return (0, high[2] if backpressure else 0)
        if name == "EPOCH":
            end = (self._cycles[-1] + 1) if self._cycles else 0
            count = self._epoch_of(end)
            return (count, count)
        if name == "STATUS":
            return (1, 1)
        return None

    def _update_count(self, shard: int, lane: int, before: Optional[int], upto: Optional[int]) -> tuple:
        low = high = 0
        for u in self.updates:
            if self.lanes == 2 and u.lane != lane:
                continue
            if self.lanes == 1 and lane == 1:
                continue
            shards = {p[0] for p in u.places}
            if shard not in shards:
                continue
            if upto is None or u.cycle <= upto:
                high += 1
            if len(shards) == 1 and (before is None or u.cycle < before):
                low += 1
        return (low, high)

    # register reads

    def read_allowed(self, handle: int, backpressure: bool = False) -> Optional[Allowed]:
        read = self._reads[handle]
        addr = read.addr & 0xFFFF
        early = read.req_cycle - READ_LAG
        late = read.ack_cycle
        if addr == REG_ID:
            return Allowed(ID_VALUE, ID_VALUE)
        if addr == REG_STATUS:
            return Allowed(1, 1) if read.req_cycle >= INIT_BOUND else Allowed(0, 1)
        configs = self._read_configs[handle]
        value = register_value(configs[0], addr)
        if value is not None:
            values = frozenset(register_value(c, addr) for c in configs)
            return Allowed(min(values), max(values), values)
        if addr == REG_ACCEPTED:
            low = bisect.bisect_left(self._cycles, read.req_cycle)
            high = bisect.bisect_right(self._cycles, late)
            return Allowed(low & 0xFFFF_FFFF, high & 0xFFFF_FFFF) if high < 1 << 32 else None
        if addr == REG_EPOCHS:
            return Allowed(bisect.bisect_right(self.ticks, early), bisect.bisect_right(self.ticks, late))
        if addr == REG_ALERTS:
            return None
        if addr < REG_SHARD_BASE or addr >= REG_SHARD_BASE + SHARDS * SHARD_SPAN:
            return Allowed(0, 0)
        shard = (addr - REG_SHARD_BASE) // SHARD_SPAN
        offset = (addr - REG_SHARD_BASE) % SHARD_SPAN
        if offset >= COUNTER_OFFSET:
            if offset >= COUNTER_OFFSET + ROWS * COUNTERS:
                return Allowed(0, 0)
            row, index = divmod(offset - COUNTER_OFFSET, COUNTERS)
            return self._counter_window(shard, row, index, early, late)
        name = SHARD_REGISTERS.get(offset)
        if name is None:
            return Allowed(0, 0)
        if name in ("UPDATES0", "UPDATES1"):
            low, high = self._update_count(shard, int(name[-1]), early, late)
            return Allowed(low, high)
        if name == "EPOCH":
            return Allowed(bisect.bisect_right(self.ticks, early), bisect.bisect_right(self.ticks, late))
        if name == "STATUS":
            return Allowed(1, 1) if read.req_cycle >= INIT_BOUND else Allowed(0, 1)
        if name == "LOOKUPS":
            low = sum(1 for u in self.updates if u.lookup == "yes" and u.cycle < early
                      and {p[0] for p in u.places} == {shard})
            high = sum(1 for u in self.updates if u.lookup != "no" and u.cycle <= late
                       and shard in {p[0] for p in u.places})
            return Allowed(low, high)
        if name in ("PROMOTIONS", "ALERTS", "DROPS"):
            low = high = 0
            for (s, _), outcome in self.sets.items():
                if s != shard:
                    continue
                if name == "PROMOTIONS":
                    low += sum(1 for _, i, _ in outcome.promotions_certain if self._cycles[i] < early)
                    high += len({(k, i) for k, i, _ in outcome.promotions_possible if self._cycles[i] <= late})
                else:
                    for alert in outcome.alerts_certain:
                        sources = [i for a, i, _ in outcome.alerts_possible if a == alert]
                        if max(self._cycles[i] for i in sources) < early:
                            low += 1
                    high += len({(a, i) for a, i, _ in outcome.alerts_possible if self._cycles[i] <= late})
            if name == "DROPS":
                return Allowed(0, high if backpressure else 0)
            if name == "ALERTS" and backpressure:
                low = 0
            return Allowed(low, high)
        return None

    def _counter_window(self, shard: int, row: int, index: int, early: int, late: int) -> Allowed:
        points = [max(early, 0), late + 1]
        points += [t for t in self.ticks if early <= t <= late]
        points += [t - 1 for t in self.ticks if early < t <= late + 1]
        low = min(self._counter_at(shard, row, index, p)[0] for p in points)
        high = max(self._counter_at(shard, row, index, p)[1] for p in points)
        return Allowed(low, high)


# exploration of one key-table set

def _apply(state: tuple, update: Update, params: Params):
    """Perform one lookup on a set state: the new state, promoted or not, and the alert or None."""
    ways, last, ctx0, ctx1 = state
    key = update.key
    contexts = [ctx0, ctx1]
    promoted = False
    if ways[0] == key:
        way = 0
    elif ways[1] == key:
        way = 1
    else:
        promoted = True
        if ways[0] is None:
            way = 0
        elif ways[1] is None:
            way = 1
        else:
            way = 1 - last
        ways = (key, ways[1]) if way == 0 else (ways[0], key)
        contexts[way] = FRESH
    ctx, syn_flood, empty_flood, clear = advance_context(contexts[way], update.flags, update.payload, params)
    alert = None
    if (syn_flood or empty_flood) and not ctx.alerted:
        alert = Alert(key, update.time, ctx.syn, min(ctx.ack, 255), min(ctx.payload, 63), syn_flood, empty_flood)
    contexts[way] = (ctx, clear)
    return ways, way, contexts, promoted, alert


def _finish(ways, way, contexts, queued: bool) -> tuple:
    ctx, clear = contexts[way]
    if clear:
        ctx = FRESH
    elif queued:
        ctx = Context(ctx.syn, ctx.ack, ctx.payload, ctx.window, True)
    contexts[way] = ctx
    return (ways, way, contexts[0], contexts[1])


EMPTY_SET_STATE = ((None, None), 0, FRESH, FRESH)


def _explore(place: tuple, lookups: Sequence, lanes: int, window: int, observed: Optional[tuple] = None,
             backpressure: bool = False):
    """Walk every allowed order and choice of one set's lookups.

    A state is (lane 0 position, lane 1 position, set state, crossed) and, when
    checking, the number of observed alerts matched and of drops. ``crossed`` holds
    the (lane, key, epoch, thresholds) whose estimate has reached the threshold, since
    the estimates of one key in one lane never fall inside an epoch. In summary mode
    the result is a SetOutcome. In check mode it is the set of drop counts with which
    the observed alerts come out, empty when none does.
    """
    lane0 = lookups[0]
    lane1 = lookups[1] if lanes == 2 else []
    checking = observed is not None
    start = (0, 0, EMPTY_SET_STATE, frozenset(), 0, 0)
    frontier: dict = {start: (frozenset(), (0, 0, 0, 0, 0, 0))}
    possible: set = set()
    for _ in range(len(lane0) + len(lane1)):
        following: dict = {}
        for node, (certain, counts) in frontier.items():
            i, j, state, crossed, matched, drops = node
            choices = []
            if i < len(lane0) and not (j < len(lane1)
                                       and lane1[j].update.position < lane0[i].update.position - window):
                choices.append((i + 1, j, lane0[i]))
            if j < len(lane1) and not (i < len(lane0)
                                       and lane0[i].update.position < lane1[j].update.position - window):
                choices.append((i, j + 1, lane1[j]))
            for ni, nj, lookup in choices:
                update = lookup.update
                heads = [x[k].update.epoch for x, k in ((lane0, ni), (lane1, nj)) if k < len(x)]
                oldest = min(heads) if heads else update.epoch
                tag = (update.lane, update.key, update.epoch, tuple(p.threshold for p in update.params))
                monotone = len(update.places) == 1
                options = []
                if not lookup.certain and not (monotone and tag in crossed):
                    options.append(None)
                options.extend(dict.fromkeys(update.params))
                for params in options:
                    next_crossed = crossed
                    if params is not None and monotone:
                        next_crossed = crossed | {tag}
                    if next_crossed and any(t[2] < oldest for t in next_crossed):
                        next_crossed = frozenset(t for t in next_crossed if t[2] >= oldest)
                    if params is None:
                        branches = [(state, certain, counts, matched, drops)]
                    else:
                        branches = []
                        ways, way, contexts, promoted, alert = _apply(state, update, params)
                        source = (update.key, update.index, update.bus)
                        if alert is None:
                            queue_options = (False,)
                        elif checking:
                            queue_options = []
                            if matched < len(observed) and observed[matched] == alert:
                                queue_options.append(True)
                            if backpressure:
                                queue_options.append(False)
                        else:
                            queue_options = (True,)
                        raised = 0 if alert is None else 1
                        new_counts = (counts[0] + 1, counts[1] + 1, counts[2] + promoted, counts[3] + promoted,
                                      counts[4] + raised, counts[5] + raised)
                        for queued in queue_options:
                            new_state = _finish(ways, way, list(contexts), queued)
                            new_certain = certain
                            if not checking:
                                events = []
                                if promoted:
                                    events.append(("P", source))
                                if alert is not None:
                                    events.append(("A", alert))
                                    possible.add(("S", (alert, update.index, update.bus)))
                                if events:
                                    possible.update(events)
                                    new_certain = certain | frozenset(events)
                            branches.append((new_state, new_certain, new_counts, matched + queued,
                                             drops + (raised and not queued)))
                    for new_state, new_certain, new_counts, new_matched, new_drops in branches:
                        key = (ni, nj, new_state, next_crossed, new_matched, new_drops)
                        old = following.get(key)
                        if old is None:
                            following[key] = (new_certain, new_counts)
                        else:
                            low = tuple(min(x, y) for x, y in zip(old[1][0::2], new_counts[0::2]))
                            high = tuple(max(x, y) for x, y in zip(old[1][1::2], new_counts[1::2]))
                            following[key] = (old[0] & new_certain, tuple(v for pair in zip(low, high) for v in pair))
        frontier = following
        if len(frontier) > EXPLORE_LIMIT:
            raise ModelError(f"shard {place[0]} set {place[1]}: more than {EXPLORE_LIMIT} allowed states")
    if checking:
        return {node[5] for node in frontier if node[4] == len(observed)}
    certain = None
    low = [None] * 3
    high = [0] * 3
    finals = set()
    for node, (node_certain, counts) in frontier.items():
        finals.add(node[2])
        certain = node_certain if certain is None else certain & node_certain
        for k in range(3):
            low[k] = counts[2 * k] if low[k] is None else min(low[k], counts[2 * k])
            high[k] = max(high[k], counts[2 * k + 1])
    return SetOutcome(
        place[0], place[1], finals,
        frozenset(e[1] for e in certain if e[0] == "A"),
        frozenset(e[1] for e in possible if e[0] == "S"),
        frozenset(e[1] for e in certain if e[0] == "P"),
        frozenset(e[1] for e in possible if e[0] == "P"),
        tuple(v for pair in zip(low, high) for v in pair))


# the model

class Model:
    def __init__(self, lanes: int = 2, epoch_start: int = EPOCH_START, window: int = ORDER_WINDOW):
        if lanes not in (1, 2):
            raise ModelError("lanes must be 1 or 2")
        self.lanes = lanes
        self.window = window
        self.epoch_start = epoch_start
        self.descriptors: list = []
        self.writes: list = []
        self.reads: list = []
        self.horizon = 0

    # stimulus

    def accept(self, cycle: int, src: int, dst: int, flags: int = 0, length: int = 0, time: int = 0) -> int:
        if self.descriptors and cycle <= self.descriptors[-1].cycle:
            raise ModelError(f"descriptor at cycle {cycle} is not after the previous one")
        self.descriptors.append(Descriptor(cycle, src & KEY_MASK, dst & KEY_MASK, flags & 0xFF, length & 0xFFFF,
                                           time & 0xFFFF_FFFF))
        self.horizon = max(self.horizon, cycle + 1)
        return len(self.descriptors) - 1

    def accept_bits(self, cycle: int, data: int) -> int:
        d = Descriptor.from_bits(cycle, data)
        return self.accept(d.cycle, d.src, d.dst, d.flags, d.length, d.time)

    def write(self, addr: int, value: int, req_cycle: int, ack_cycle: int) -> None:
        if ack_cycle < req_cycle:
            raise ModelError("reg_ack before reg_req")
        if self.writes and req_cycle < self.writes[-1].ack_cycle:
            raise ModelError("register writes overlap")
        self.writes.append(RegWrite(addr & 0xFFFF, value & 0xFFFF_FFFF, req_cycle, ack_cycle))
        self.horizon = max(self.horizon, ack_cycle + 1)

    def read(self, addr: int, req_cycle: int, ack_cycle: int) -> int:
        self.reads.append(RegRead(addr & 0xFFFF, req_cycle, ack_cycle))
        self.horizon = max(self.horizon, ack_cycle + 1)
        return len(self.reads) - 1

    def idle_until(self, cycle: int) -> None:
        self.horizon = max(self.horizon, cycle)

    # results

    def result(self) -> Result:
        schedules = self._schedules()
        if len(schedules) > 1:
            raise AmbiguousSchedule(f"{len(schedules)} tick schedules are allowed; use results()")
        return self._run(schedules[0])

    def results(self) -> list:
        return [self._run(ticks) for ticks in self._schedules()]

    def _configs(self) -> list:
        config = Config(Hasher(reset_seeds()), Params(), EPOCH_LEN_RESET)
        configs = [config]
        for write in self.writes:
            config = apply_write(config, write)
            configs.append(config)
        return configs

    def _schedules(self) -> list:
        configs = self._configs()
        epoch_writes = [(n, w) for n, w in enumerate(self.writes) if w.addr == REG_EPOCH_LEN]
        schedules = [[]]
        finished = []
        while schedules:
            ticks = schedules.pop()
            now = ticks[-1] if ticks else self.epoch_start
            if now > self.horizon:
                finished.append([t for t in ticks if t <= self.horizon])
                continue
            # length loaded at this expiry (or at the start)
            applied_low = sum(1 for w in self.writes if w.ack_cycle <= now)
            applied_high = sum(1 for w in self.writes if w.req_cycle <= now)
            if ticks:
                lengths = {configs[n].epoch_len for n in range(applied_low, applied_high + 1)}
            else:
                lengths = {configs[0].epoch_len}
            if not epoch_writes:
                lengths = {configs[0].epoch_len}
            for length in sorted(lengths):
                schedules.append(ticks + [now + length])
            if len(schedules) + len(finished) > 64:
                raise ModelError("too many tick schedules")
        return finished

    def _run(self, ticks: list) -> Result:
        configs = self._configs()
        descriptors = self.descriptors
        cycles = [d.cycle for d in descriptors]

        # descriptor windows of each write
        windows = []
        for write in self.writes:
            first = bisect.bisect_left(cycles, write.req_cycle)
            last = bisect.bisect_right(cycles, write.ack_cycle)
            windows.append((first, last))

        # hash and parameters of every update
        updates: list = []
        counters: dict = {}
        hash_cache: dict = {}
        for index, d in enumerate(descriptors):
            low = sum(1 for a, b in windows if b <= index)
            high = sum(1 for a, b in windows if a <= index)
            candidates = configs[low:high + 1]
            params = tuple(dict.fromkeys(c.params for c in candidates))
            epoch = bisect.bisect_right(ticks, d.cycle)
            for lane, key in ((0, d.src), (1, d.dst)):
                places = []
                for config in candidates:
                    cache_key = (id(config.hasher), key)
                    value = hash_cache.get(cache_key)
                    if value is None:
                        value = config.hasher(key)
                        hash_cache[cache_key] = value
                    place = (shard_of(value), set_of(value), rows_of(value))
                    if place not in places:
                        places.append(place)
                position = d.cycle if self.lanes == 2 else 2 * d.cycle + lane
                update = Update(index, lane, lane if self.lanes == 2 else 0, key, d.cycle, position, d.flags, d.payload,
                                d.time, tuple(places), params, epoch)
                updates.append(update)

                # counter increments, certain where every allowed hash hits the counter
                for row in range(ROWS):
                    targets = {(p[0], p[2][row]) for p in places}
                    sure = len(targets) == 1
                    for shard, counter in targets:
                        history = counters.setdefault((shard, row, counter), {})
                        history.setdefault(epoch, []).append((d.cycle, position, update.lane, sure))

        # prefix lists per counter and epoch
        prefix: dict = {}
        for counter_key, history in counters.items():
            low = high = 0
            last = 0
            per_epoch = {}
            for e in sorted(history):
                low >>= e - last
                high >>= e - last
                entries = history[e]
                lanes_sure = ([], [])
                lanes_all = ([], [])
                for _, position, lane, sure in entries:
                    lanes_all[lane].append(position)
                    if sure:
                        lanes_sure[lane].append(position)
                per_epoch[e] = (low, high, lanes_sure, lanes_all)
                low = min(COUNTER_MAX, low + sum(len(x) for x in lanes_sure))
                high = min(COUNTER_MAX, high + sum(len(x) for x in lanes_all))
                last = e
            prefix[counter_key] = per_epoch

        # estimates and lookup decisions
        window = self.window if self.lanes == 2 else 0
        lookups: dict = {}
        for update in updates:
            groups: dict = {}
            for shard, set_index, rows in update.places:
                est_low = est_high = COUNTER_MAX
                for row in range(ROWS):
                    base_low, base_high, sure, every = prefix[(shard, row, rows[row])][update.epoch]
                    own = update.lane
                    other = 1 - own
                    p = update.position
                    low = base_low + bisect.bisect_left(sure[own], p) + 1
                    high = base_high + bisect.bisect_left(every[own], p) + 1
                    if self.lanes == 2:
                        low += bisect.bisect_left(sure[other], p - window)
                        high += bisect.bisect_right(every[other], p + window)
                    est_low = min(est_low, min(COUNTER_MAX, low))
                    est_high = min(est_high, min(COUNTER_MAX, high))
                group = groups.setdefault((shard, set_index), [COUNTER_MAX, 0])
                group[0] = min(group[0], est_low)
                group[1] = max(group[1], est_high)
            thresholds = [p.threshold for p in update.params]
            overall_low = min(g[0] for g in groups.values())
            overall_high = max(g[1] for g in groups.values())
            update.estimate = (overall_low, overall_high)
            decisions = []
            for place, (low, high) in groups.items():
                if len(groups) == 1 and low >= max(thresholds):
                    decision = "yes"
                elif high < min(thresholds):
                    decision = "no"
                else:
                    decision = "maybe"
                decisions.append(decision)
                if decision != "no":
                    lanes = lookups.setdefault(place, ([], []))
                    lanes[update.lane].append(_Lookup(update, decision == "yes"))
            update.lookup = "yes" if "yes" in decisions else ("maybe" if "maybe" in decisions else "no")

        # key table, contexts and alerts, one set at a time
        sets = {place: _explore(place, lanes, self.lanes, window) for place, lanes in lookups.items()}

        read_configs = []
        for read in self.reads:
            low = sum(1 for w in self.writes if w.ack_cycle <= read.req_cycle)
            high = sum(1 for w in self.writes if w.req_cycle <= read.ack_cycle)
            read_configs.append(configs[low:high + 1])
        return Result(updates, ticks, counters, sets, lookups, self.reads, configs, read_configs,
                      descriptors, self.lanes, window)


# command line

def load_stimulus(path: str, model: Model) -> list:
    """Read a stimulus file into the model; returns the counters it asks for.

    Lines (numbers in any Python base, '#' starts a comment):
      desc CYCLE SRC DST [FLAGS [LENGTH [TIME]]]
      write ADDR VALUE REQ_CYCLE ACK_CYCLE
      read ADDR REQ_CYCLE ACK_CYCLE
      idle CYCLE
      counter SHARD ROW INDEX
      key KEY            (print where a key lives and its counters)
    """
    wanted = []
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                values = [int(w, 0) for w in words[1:]]
                if words[0] == "desc" and 3 <= len(values) <= 6:
                    model.accept(*values)
                elif words[0] == "write" and len(values) == 4:
                    model.write(*values)
                elif words[0] == "read" and len(values) == 3:
                    wanted.append(("read", model.read(*values)))
                elif words[0] == "idle" and len(values) == 1:
                    model.idle_until(values[0])
                elif words[0] == "counter" and len(values) == 3:
                    wanted.append(("counter", tuple(values)))
                elif words[0] == "key" and len(values) == 1:
                    wanted.append(("key", values[0]))
                else:
                    raise ValueError("unknown line")
            except (ValueError, TypeError, ModelError) as error:
                raise ModelError(f"{path}:{number}: {error}: {line.strip()}") from None
    return wanted


def report(result: Result, wanted: list, out=None) -> None:
    out = out or sys.stdout
    print(f"ticks {len(result.ticks)}", file=out)
    for expected in result.alerts:
        alert = expected.alert
        kind = "certain" if expected.certain else "possible"
        reasons = "+".join(n for n, on in (("syn", alert.syn_flood), ("empty", alert.empty_flood)) if on)
        sources = " ".join(f"{i}/{lane}" for i, lane in sorted(expected.sources))
        print(f"alert {kind} shard {expected.shard} set {expected.set} key {alert.key:#034x} time {alert.time} "
              f"syn {alert.syn} ack {alert.ack} payload {alert.payload} reason {reasons} from {sources} "
              f"data {alert.data:#050x}", file=out)
    for shard in range(SHARDS):
        figures = []
        for name in ("UPDATES0", "UPDATES1", "LOOKUPS", "PROMOTIONS", "ALERTS", "EPOCH"):
            low, high = result.status(shard, name)
            figures.append(f"{name} {low}" if low == high else f"{name} {low}..{high}")
        print(f"shard {shard} " + " ".join(figures), file=out)
    for kind, item in wanted:
        if kind == "counter":
            low, high = result.counter(*item)
            print(f"counter {item[0]} {item[1]} {item[2]} {low}" + ("" if low == high else f"..{high}"), file=out)
        elif kind == "read":
            allowed = result.read_allowed(item)
            read = result._reads[item]
            if allowed is None:
                text = "not predicted"
            elif allowed.values is not None:
                text = " ".join(str(v) for v in sorted(allowed.values))
            else:
                text = f"{allowed.low}..{allowed.high}"
            print(f"read {read.addr:#06x} {text}", file=out)
        elif kind == "key":
            for update in result.updates:
                if update.key == item:
                    shard, set_index, rows = update.places[0]
                    values = [result.counter(shard, r, rows[r]) for r in range(ROWS)]
                    print(f"key {item:#x} shard {shard} set {set_index} rows {list(rows)} counters {values}",
                          file=out)
                    break


def main(argv: Optional[Sequence[str]] = None) -> int:
    parser = argparse.ArgumentParser(description="Run a stimulus file through the reference model.")
    parser.add_argument("stimulus")
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2))
    parser.add_argument("--epoch-start", type=int, default=EPOCH_START)
    args = parser.parse_args(argv)
    model = Model(lanes=args.lanes, epoch_start=args.epoch_start)
    try:
        wanted = load_stimulus(args.stimulus, model)
        results = model.results()
    except (OSError, ModelError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for number, result in enumerate(results):
        if len(results) > 1:
            print(f"schedule {number}")
        report(result, wanted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
