#!/usr/bin/env python3
import argparse
import collections
import random
import sys
import time

LINKS = 4
DESTS = 16
WINDOW = 16
BUCKETS = 64
EB_DEPTH = 12
CONTROL_PERIOD = 40
DATA_ENTRIES = 8
EGRESS_ENTRIES = 16        # mesh stop receive buffer
DOWN_CYCLES = 64
RESET_CYCLES = 18          # 16-cycle reset and two synchronizer stages
WIRE_CYCLES = 24           # TX buffer read to the far rxc port, shortest link
CREDIT_CYCLES = 5          # TX buffer read to the sprayer's credit count
EGRESS_CYCLES = 3          # pick to fout
MARK_CYCLES = 64           # after the hold, a link that comes up still gets peer_restart
MASK32 = 0xFFFFFFFF

# word kinds and link states, coded as on the link and in LINK_STATUS
DATA, CONTROL, RESTART, RESTART_ACK = 1, 2, 3, 4
DOWN, TRAIN, PROBE, UP = 0, 1, 2, 3

# register indices, reset values and writable bits
LINK_CTRL, CTRL_TIMEOUT, CRC_LIMIT, ACK_TIMEOUT = range(4)
LINK_STATUS, CRC_ERRORS, WORDS_RECEIVED, DOWN_COUNT = range(4, 8)
PARTITION_RESET = [0x1, 256, 0x04000004, 1024, 0, 0, 0, 0]
PARTITION_WRITABLE = {LINK_CTRL: 0x1, CTRL_TIMEOUT: 0xFFFF, CRC_LIMIT: 0xFFFF00FF, ACK_TIMEOUT: 0xFFFF}
ID, LINK_MASK, RESEND_TIMEOUT, STATUS, LOST_FLITS = range(5)
RESENDS, FLITS_IN, FLITS_OUT, WORDS_DROPPED, STORE_ERRORS = range(5, 10)
TOP_RESET = [0x5D2D0001, 0xF, 128, 0, 0, 0, 0, 0, 0, 0]
TOP_WRITABLE = {LINK_MASK: 0xF, RESEND_TIMEOUT: 0xFFFF}
TOP_TARGET = 4

# restart cases that earlier forms of the peer_restart rule got wrong
FLAGGED = "flagged RESTART on a link without peer_restart"
RAISED_IN_HOLD = "unflagged RESTART on a link raised during the hold"
RAISED_AFTER_HOLD = "unflagged RESTART on a link raised just after the hold"
LEFT_DOWN = "restart on a link left down through the previous one"

# session is the sender's restart count, kept for the scoreboard and not carried by the link
Word = collections.namedtuple("Word", "kind flag dest seq payload session", defaults=(0,))


class ModelError(Exception):
    pass


# FLIT FIELDS

def flit_ident(flit):
    return flit >> 56 & (1 << 48) - 1


def bucket(flit):
    value = 0
    for shift in range(6, 48, 6):
        value ^= flit >> shift & 63
    return value


# ONE DIRECTION OF A LINK

class Wire:
    def __init__(self, harness, source, target, link):
        self.harness, self.source, self.target, self.link = harness, source, target, link
        self.latency = harness.latencies[link]
        self.buffer = collections.deque()      # TX buffer
        self.flight = collections.deque()      # (arrival, word, good CRC)
        self.credits = collections.deque()     # cycles at which a credit reaches the sprayer
        self.phase = 0

    def step(self, now):
        # 400 MHz link words against the 1.0625 GHz core clock
        self.phase += 800
        if self.phase >= 2125:
            self.phase -= 2125
            if self.buffer:
                word = self.buffer.popleft()
                self.credits.append(now + CREDIT_CYCLES)
                if not self.harness.broken[self.link]:
                    good = self.harness.rng.random() >= self.harness.loss
                    self.flight.append((now + self.latency, word, good))
        while self.credits and self.credits[0] <= now:
            self.credits.popleft()
            self.source.credits[self.link] += 1
        while self.flight and self.flight[0][0] <= now:
            _, word, good = self.flight.popleft()
            self.target.ends[self.link].receive(word, good, now)


# PARTITION: LINK MONITOR AND REGISTERS

class LinkEnd:
    def __init__(self, die, number):
        self.die, self.number, self.wire = die, number, None
        self.reset(0)

    def reset(self, now):
        self.registers = list(PARTITION_RESET)
        self.state, self.cause, self.down_since = DOWN, 0, now

    def go_up(self, now):
        self.state = UP
        self.sent = self.acknowledged = self.received = self.window_errors = 0
        self.last_control = self.stall_since = self.window_start = now
        self.die.link_up(self.number, now)

    def go_down(self, cause, now):
        if self.state == UP:
            self.registers[DOWN_COUNT] = min(self.registers[DOWN_COUNT] + 1, 0xFFFF)
            self.die.link_down(self.number)
        self.state, self.cause, self.down_since = DOWN, cause, now
        self.wire.buffer.clear()
        self.wire.credits.clear()

    # txc port
    def accept(self, word, now):
        if self.state != UP or self.die.credits[self.number] < 0:
            raise ModelError("txc word accepted without link_up or credit")
        if word.kind == DATA and not self.die.registers[LINK_MASK] >> self.number & 1:
            raise ModelError("die %d sent data on masked link %d" % (self.die.number, self.number))
        if self.sent == self.acknowledged:
            self.stall_since = now
        self.sent = (self.sent + 1) & 255
        self.wire.buffer.append(word)

    # rxc port
    def receive(self, word, good, now):
        if self.state != UP:
            return
        if not good:
            self.registers[CRC_ERRORS] = min(self.registers[CRC_ERRORS] + 1, MASK32)
            if now - self.window_start >= self.registers[CRC_LIMIT] >> 16:
                self.window_start, self.window_errors = now, 0
            self.window_errors += 1
            if self.window_errors >= self.registers[CRC_LIMIT] & 0xFF:
                self.go_down(2, now)
            return
        self.registers[WORDS_RECEIVED] = (self.registers[WORDS_RECEIVED] + 1) & MASK32
        self.received = (self.received + 1) & 255
        if word.kind == CONTROL:
            self.last_control = now
            if word.seq != self.acknowledged:
                self.acknowledged, self.stall_since = word.seq, now
        self.die.receive(self.number, word, now)

    def check_timeouts(self, now):
        if self.state != UP:
            return
        if now - self.last_control > self.registers[CTRL_TIMEOUT]:
            self.go_down(1, now)
        elif self.sent != self.acknowledged and now - self.stall_since > self.registers[ACK_TIMEOUT]:
            self.go_down(3, now)

    def access(self, write, index, data, now):
        if write:
            if index in PARTITION_WRITABLE:
                self.registers[index] = data & PARTITION_WRITABLE[index]
            if index == LINK_CTRL and (data & 2 or not data & 1):
                self.go_down(0, now)
            return 0
        if index == LINK_STATUS:
            return self.state | self.cause << 2 | (self.state != DOWN) << 4
        return self.registers[index] if index < len(self.registers) else 0


# TOP OF ONE DIE

class Die:
    def __init__(self, harness, number):
        self.harness, self.board, self.number = harness, harness.board, number
        self.ends = [LinkEnd(self, link) for link in range(LINKS)]
        self.session = self.reset_until = 0
        self.clear(0)

    def clear(self, now):
        self.registers = list(TOP_RESET)

        # fabric ports
        self.ready_at = self.reset_until + 2
        self.was_ready = False
        self.data_buffer = collections.deque()
        self.credit_pulses = self.egress_credits = 0
        self.egress_pipe = collections.deque()

        # restart exchange, control words and sprayer
        self.synced, self.peer_restart, self.usable = [False] * LINKS, [False] * LINKS, [False] * LINKS
        self.every_link_rule, self.up_link_rule = [False] * LINKS, [False] * LINKS
        self.after_hold_rule = [False] * LINKS
        self.done, self.holding, self.hold_end = False, False, None
        self.restart_turn = [True] * LINKS
        self.acks_owed, self.control_due, self.credits = [0] * LINKS, [0] * LINKS, [0] * LINKS
        self.remap = [index % LINKS for index in range(BUCKETS)]
        self.rebuild, self.round_robin = BUCKETS, 0
        self.banks = [[None] * 256 for _ in range(LINKS)]
        self.restart_sequences(now)

    def restart_sequences(self, now):
        self.next, self.acked, self.expected = [0] * DESTS, [0] * DESTS, [0] * DESTS
        self.moved = [now] * DESTS
        self.store = [None] * 256              # [word, link] at dest * 16 + seq[3:0]
        self.scan_left, self.scan_pointer = [0] * LINKS, 0
        self.marks = [[0] * LINKS for _ in range(DESTS)]     # head tables, by destination and bank
        self.notices, self.arrivals = [], []

    def count(self, index):
        self.registers[index] = (self.registers[index] + 1) & MASK32

    def live(self, dest, seq):
        return (seq - self.acked[dest]) & 255 < (self.next[dest] - self.acked[dest]) & 255

    def live_flits(self):
        return [entry[0].payload for entry in self.store if entry and self.live(entry[0].dest, entry[0].seq)]

    def restart_done(self):
        return self.done

    def fin_ready(self, now):
        return now >= self.ready_at

    def core_reset(self, now):
        held = self.live_flits() + list(self.data_buffer) + [flit for _, flit in self.egress_pipe]
        for flit in held:
            self.board.lose(flit, counted=False)
        self.reset_until = now + RESET_CYCLES
        for end in self.ends:
            end.go_down(0, now)
            end.reset(self.reset_until)
        self.clear(now)
        self.session += 1
        self.board.restarted(self, core=True)

    # LINK EVENTS

    def link_up(self, link, now):
        self.credits[link] = EB_DEPTH
        self.control_due[link] = now
        self.restart_turn[link] = True
        if self.holding:
            self.peer_restart[link] = True
        elif self.hold_end is not None and now - self.hold_end <= MARK_CYCLES:
            self.peer_restart[link] = self.after_hold_rule[link] = True

    def link_down(self, link):
        self.credits[link] = self.acks_owed[link] = 0
        self.synced[link] = False
        self.peer_restart[link] = self.every_link_rule[link] = self.up_link_rule[link] = False
        self.after_hold_rule[link] = False

    # ARRIVALS

    def receive(self, link, word, now):
        if now < self.reset_until:
            return
        if word.kind in (DATA, CONTROL):
            self.peer_restart[link] = self.every_link_rule[link] = self.up_link_rule[link] = False
            self.after_hold_rule[link] = False
            if self.holding:
                self.holding, self.hold_end = False, now
            if not self.synced[link]:
                return
            self.board.take(self, word)

        if word.kind == DATA:
            dest, seq = word.dest, word.seq
            if (seq - self.expected[dest]) & 255 >= WINDOW:
                self.count(WORDS_DROPPED)
                return
            self.banks[link][dest * 16 + (seq & 15)] = word
            self.arrivals.append((link, dest, seq))

        elif word.kind == CONTROL:
            for dest in range(DESTS):
                pointer = word.payload >> 8 * dest & 255
                if 0 < (pointer - self.acked[dest]) & 255 <= (self.next[dest] - self.acked[dest]) & 255:
                    self.acked[dest], self.moved[dest] = pointer, now

        elif word.kind == RESTART:
            self.acks_owed[link] += 1
            if word.flag:
                if not self.peer_restart[link]:
                    self.harness.covered[FLAGGED] += 1
            elif self.peer_restart[link]:
                if self.after_hold_rule[link]:
                    self.harness.covered[RAISED_AFTER_HOLD] += 1
                elif not self.up_link_rule[link]:
                    self.harness.covered[RAISED_IN_HOLD] += 1
            else:
                if self.every_link_rule[link]:
                    self.harness.covered[LEFT_DOWN] += 1
                for flit in self.live_flits():
                    self.board.lose(flit, counted=True)
                    self.count(LOST_FLITS)
                self.restart_sequences(now)
                self.session += 1
                self.board.restarted(self, core=False)
                self.peer_restart = [end.state == UP for end in self.ends]
                self.up_link_rule = list(self.peer_restart)
                self.every_link_rule = [True] * LINKS
                self.after_hold_rule = [False] * LINKS
                self.holding, self.hold_end = True, None

        elif word.kind == RESTART_ACK:
            self.synced[link] = self.done = True

    # ONE CORE CYCLE

    def step(self, now):
        if now < self.reset_until:
            return
        ready = self.fin_ready(now)
        if ready and not self.was_ready:
            self.credit_pulses = DATA_ENTRIES
        self.was_ready = ready
        if ready and self.credit_pulses:
            self.credit_pulses -= 1
            self.harness.stops[self.number].data_credits += 1

        while self.egress_pipe and self.egress_pipe[0][0] <= now:
            self.count(FLITS_OUT)
            self.harness.stops[self.number].receive(self.egress_pipe.popleft()[1], now)
        if self.egress_credits:
            self.pick(now)
        self.check_notices()

        self.update_usable()
        busy = [False] * LINKS
        self.link_words(now, busy)
        if not self.resend_stalled(now, busy) and not self.resend_failed(now, busy):
            self.send_new(now, busy)

    # MERGE

    def pick(self, now):
        for offset in range(DESTS):
            dest = (self.round_robin + offset) % DESTS
            seq = self.expected[dest]
            bit = 1 << (seq & 15)
            marks = self.marks[dest]
            if not (marks[0] | marks[1] | marks[2] | marks[3]) & bit:
                continue
            bank = next(bank for bank in range(LINKS) if marks[bank] & bit)
            word = self.banks[bank][dest * 16 + (seq & 15)]
            if word.dest != dest or word.seq != seq:
                self.count(STORE_ERRORS)
            for bank in range(LINKS):
                marks[bank] &= ~bit
            self.expected[dest] = (seq + 1) & 255
            self.round_robin = (dest + 1) % DESTS
            self.egress_credits -= 1
            self.egress_pipe.append((now + EGRESS_CYCLES, word.payload))
            self.board.pick(self, word.payload)
            return

    def check_notices(self):
        # a notice is checked against expected as this edge's pick has left it
        for bank, dest, seq in self.notices:
            if (seq - self.expected[dest]) & 255 < WINDOW:
                self.marks[dest][bank] |= 1 << (seq & 15)
        self.notices, self.arrivals = self.arrivals, []

    # SENDER

    def update_usable(self):
        mask = self.registers[LINK_MASK]
        usable = [self.ends[link].state == UP and bool(mask >> link & 1) and self.synced[link]
                  for link in range(LINKS)]
        if usable != self.usable:
            for link in range(LINKS):
                if self.usable[link] and not usable[link]:
                    self.scan_left[link] = 256
            self.usable, self.rebuild = usable, 0

        # remap table, one entry per cycle
        if self.rebuild < BUCKETS:
            order = [link for link in range(LINKS) if usable[link]]
            if order:
                self.remap[self.rebuild] = order[self.rebuild % len(order)]
            self.rebuild += 1

    def transmit(self, link, word, now, busy):
        self.credits[link] -= 1
        busy[link] = True
        self.ends[link].accept(word, now)

    def link_words(self, now, busy):
        for link, end in enumerate(self.ends):
            if end.state != UP or not self.credits[link]:
                continue
            if self.acks_owed[link]:
                self.acks_owed[link] -= 1
                self.transmit(link, Word(RESTART_ACK, 0, 0, 0, 0), now, busy)
            elif now >= self.control_due[link]:
                self.control_due[link] = now + CONTROL_PERIOD
                # until its RESTART_ACK, a link of a die whose restart is complete alternates RESTART and CONTROL
                turn = self.restart_turn[link]
                if not self.synced[link]:
                    self.restart_turn[link] = not turn
                if self.synced[link] or self.restart_done() and not turn:
                    pointers = int.from_bytes(bytes(self.expected), "little")
                    self.transmit(link, Word(CONTROL, 1, 0, end.received, pointers, self.session), now, busy)
                else:
                    self.transmit(link, Word(RESTART, int(self.restart_done()), 0, 0, 0), now, busy)

    def choose_link(self, flit, busy):
        link = self.remap[bucket(flit)]
        if self.usable[link] and self.credits[link] and not busy[link]:
            return link
        open_links = [other for other in range(LINKS)
                      if self.usable[other] and self.credits[other] and not busy[other]]
        return max(open_links, key=lambda other: (self.credits[other], -other), default=None)

    def resend(self, index, dest, seq, busy, now):
        entry = self.store[index]
        if entry is None:
            raise ModelError("die %d: resend of an empty in-flight entry" % self.number)
        link = self.choose_link(entry[0].payload, busy)
        if link is None:
            return False
        if entry[0].dest != dest or entry[0].seq != seq:
            self.count(STORE_ERRORS)
        entry[1] = link
        self.count(RESENDS)
        self.transmit(link, entry[0]._replace(flag=1), now, busy)
        return True

    def resend_stalled(self, now, busy):
        for dest in range(DESTS):
            seq = self.acked[dest]
            if seq != self.next[dest] and now - self.moved[dest] >= self.registers[RESEND_TIMEOUT]:
                if self.resend(dest * 16 + (seq & 15), dest, seq, busy, now):
                    self.moved[dest] = now
                return True
        return False

    def resend_failed(self, now, busy):
        # each link that went down has its own 256 entries of the scan left
        if not any(self.scan_left):
            return False
        entry = self.store[self.scan_pointer]
        hit = entry and self.scan_left[entry[1]] and self.live(entry[0].dest, entry[0].seq)
        if hit and not self.resend(self.scan_pointer, entry[0].dest, entry[0].seq, busy, now):
            return True
        self.scan_pointer = (self.scan_pointer + 1) & 255
        self.scan_left = [max(left - 1, 0) for left in self.scan_left]
        return bool(hit)

    def send_new(self, now, busy):
        if not self.restart_done() or self.holding or not self.data_buffer:
            return
        flit = self.data_buffer[0]
        dest = flit >> 120 & 15
        if (self.next[dest] - self.acked[dest]) & 255 >= WINDOW:
            return
        link = self.choose_link(flit, busy)
        if link is None:
            return
        self.data_buffer.popleft()
        self.credit_pulses += 1
        seq = self.next[dest]
        if seq == self.acked[dest]:
            self.moved[dest] = now
        self.next[dest] = (seq + 1) & 255
        word = Word(DATA, 0, dest, seq, flit, self.session)
        self.store[dest * 16 + (seq & 15)] = [word, link]
        self.board.tag(self, flit)
        self.transmit(link, word, now, busy)

    # INGRESS AND CONFIGURATION

    def ingress(self, flit):
        if len(self.data_buffer) >= DATA_ENTRIES:
            raise ModelError("die %d: data buffer overflow" % self.number)
        self.data_buffer.append(flit)
        self.count(FLITS_IN)
        self.board.accept(self, flit)

    def configure(self, packet, now):
        if now < self.reset_until:
            return None
        write, target = packet >> 126 & 1, packet >> 120 & 7
        index, data = packet >> 112 & 255, packet & MASK32
        value = 0
        if target < LINKS:
            value = self.ends[target].access(write, index, data, now)
        elif target == TOP_TARGET and write:
            if index in TOP_WRITABLE:
                self.registers[index] = data & TOP_WRITABLE[index]
        elif target == TOP_TARGET and index == STATUS:
            link_up = sum(1 << link for link in range(LINKS) if self.ends[link].state == UP)
            synced = sum(1 << link for link in range(LINKS) if self.synced[link])
            value = link_up | (not self.restart_done()) << 4 | synced << 8
        elif target == TOP_TARGET and index < len(self.registers):
            value = self.registers[index]
        return packet & ~MASK32 | value


# MESH STOP

class MeshStop:
    def __init__(self, harness, die):
        self.harness, self.die = harness, die
        self.offered = collections.deque()
        self.returns = collections.deque()     # one per entry held, the cycle its credit reaches the die
        self.data_credits = 0
        self.was_ready = False

    def receive(self, flit, now):
        if len(self.returns) >= EGRESS_ENTRIES:
            raise ModelError("die %d: egress flit sent without a credit" % self.die.number)
        self.returns.append(now + 4)
        self.harness.board.deliver(self.die, flit)

    def step(self, now, load):
        die = self.die
        ready = die.fin_ready(now)
        while self.returns and self.returns[0] <= now:
            self.returns.popleft()
            die.egress_credits += ready
        if ready and not self.was_ready:
            die.egress_credits = EGRESS_ENTRIES - len(self.returns)
        self.was_ready = ready
        if not ready:
            self.data_credits = 0

        if load and len(self.offered) < 32 and self.harness.rng.random() < load:
            self.offered.append(self.harness.board.new_flit(die.number))
        if ready and self.offered and self.data_credits:
            self.data_credits -= 1
            die.ingress(self.offered.popleft())


# SCOREBOARD

class Scoreboard:
    def __init__(self, rng, destinations):
        self.rng, self.destinations = rng, destinations
        self.ident = 0
        self.flits = {}          # ident -> [flit, source, session, position in stream]
        self.streams = {}        # (source, dest) -> idents in acceptance order
        self.position = {}       # (source, dest) -> index of the next flit to deliver
        self.lost, self.counted = set(), set()
        self.floor = [0, 0]      # lowest session of the far die that each die may still deliver
        self.active = [False, False]           # a die has sent or delivered flits since its last restart
        self.resets = [0, 0]
        self.acted_on = [None, None]           # far die's core resets at a die's last restart on RESTART
        self.delivered = [0, 0]
        self.since_reset = [[0, 0], [0, 0]]    # flits counted lost and flits delivered, per die
        self.dies = None

    def new_flit(self, source):
        self.ident += 1
        dest = self.rng.randrange(self.destinations)
        return dest << 120 | (self.ident << 1 | source) << 56 | self.rng.getrandbits(42) << 6

    def accept(self, die, flit):
        stream = self.streams.setdefault((die.number, flit >> 120 & 15), [])
        self.flits[flit_ident(flit)] = [flit, die.number, None, len(stream)]
        stream.append(flit_ident(flit))

    def tag(self, die, flit):
        self.flits[flit_ident(flit)][2] = die.session
        self.active[die.number] = True

    def lose(self, flit, counted):
        self.lost.add(flit_ident(flit))
        if counted:
            self.counted.add(flit_ident(flit))
            self.since_reset[self.flits[flit_ident(flit)][1]][0] += 1

    def restarted(self, die, core):
        # After a core reset a die takes no word that the far die has sent so far. A far die that has
        # neither sent nor delivered a flit since its last restart need not restart again.
        number, far = die.number, self.dies[1 - die.number]
        if core:
            self.since_reset[number], self.acted_on[number] = [0, 0], None
            self.resets[number] += 1
        elif self.acted_on[number] == self.resets[far.number]:
            raise ModelError("die %d restarted twice on one core reset of die %d" % (number, far.number))
        else:
            self.acted_on[number] = self.resets[far.number]
        self.floor[number] = max(self.floor[number], far.session + (core and self.active[far.number]))
        self.active[number] = False

    def take(self, die, word):
        if word.session < self.floor[die.number]:
            raise ModelError("die %d took a %s word that die %d sent before its restart"
                             % (die.number, "DATA" if word.kind == DATA else "CONTROL", 1 - die.number))

    def pick(self, die, flit):
        ident = flit_ident(flit)
        record = self.flits.get(ident)
        if record is None or record[0] != flit or record[1] == die.number:
            raise ModelError("die %d picked a corrupt flit %#x" % (die.number, flit))
        if ident in self.counted:
            raise ModelError("die %d picked flit %d after it was counted lost" % (die.number, ident))
        if record[2] < self.floor[die.number]:
            raise ModelError("die %d picked flit %d from before a restart" % (die.number, ident))
        self.active[die.number] = True

    def deliver(self, die, flit):
        ident = flit_ident(flit)
        _, source, _, position = self.flits[ident]
        key = (source, flit >> 120 & 15)
        start = self.position.get(key, 0)
        if position < start:
            raise ModelError("die %d delivered flit %d twice or out of order" % (die.number, ident))
        for skipped in self.streams[key][start:position]:
            if skipped not in self.lost:
                raise ModelError("die %d delivered flit %d of destination %d but not the earlier flit %d"
                                 % (die.number, ident, key[1], skipped))
        self.position[key] = position + 1
        self.delivered[die.number] += 1
        self.since_reset[die.number][1] += 1

    def undelivered(self):
        return [ident for key, stream in self.streams.items()
                for ident in stream[self.position.get(key, 0):] if ident not in self.lost]


# TWO DIES AND FOUR LINKS

class Harness:
    def __init__(self, seed, scenario):
        self.rng = random.Random(seed)
        self.loss, self.latencies = scenario.loss, scenario.latencies
        self.now = self.tag = 0
        self.broken = [False] * LINKS
        self.training, self.forced = [None] * LINKS, [None] * LINKS
        self.covered = collections.Counter()
        self.board = Scoreboard(self.rng, scenario.destinations)
        self.dies = self.board.dies = [Die(self, 0), Die(self, 1)]
        self.stops = [MeshStop(self, die) for die in self.dies]
        self.wires = []
        for die in self.dies:
            for link in range(LINKS):
                die.ends[link].wire = Wire(self, die, self.dies[1 - die.number], link)
                self.wires.append(die.ends[link].wire)

    def config(self, number, write, target, index, data=0):
        self.tag = (self.tag + 1) & 255
        packet = 1 << 127 | write << 126 | target << 120 | index << 112 | self.tag << 104 | data
        response = self.dies[number].configure(packet, self.now)
        if response is None or response & ~MASK32 != packet & ~MASK32 or write and response & MASK32:
            raise ModelError("die %d: bad configuration response to %#x" % (number, packet))
        return response & MASK32

    def apply(self, event):
        action, number = event[:2]
        if action == "break" or action == "repair":
            self.broken[number] = action == "break"
        elif action == "reset":
            self.dies[number].core_reset(self.now)
        elif action == "write":
            self.config(number, 1, *event[2:])
        elif action == "train":
            self.forced[number] = event[2:]

    def bring_up(self, link, now):
        # DOWN, TRAIN and PROBE reduced to their timing: both ends down for 64 cycles, then one end up after
        # two crossings of the link and the other within one more, when the last PROBE word reaches it
        ends = [die.ends[link] for die in self.dies]
        training = self.training[link]
        if training is None and any(end.state != DOWN for end in ends):
            return
        latency = self.latencies[link]
        possible = (not self.broken[link] and all(now >= die.reset_until for die in self.dies)
                    and all(end.registers[LINK_CTRL] & 1 for end in ends))
        if training is None:
            if possible and all(now - end.down_since >= DOWN_CYCLES for end in ends):
                for end in ends:
                    end.state = TRAIN
                first = now + 2 * latency + self.rng.randint(12, 72)
                training = [self.rng.randrange(2), first, first + self.rng.randint(1, latency)]
                if self.forced[link]:
                    # directed bring-up: the given end leads and the other follows one latency later
                    leader, extra = self.forced[link]
                    first = now + 2 * latency + extra
                    training, self.forced[link] = [leader, first, first + latency], None
                self.training[link] = training
            return
        leader, first, second = training
        if not possible or any(end.state == DOWN for end in ends):
            for end in ends:
                if end.state in (TRAIN, PROBE):
                    end.state, end.down_since = DOWN, now
            self.training[link] = None
        elif now == first:
            if any(wire.flight for wire in self.wires if wire.link == link):
                raise ModelError("link %d comes up with words in flight" % link)
            ends[leader].go_up(now)
            ends[1 - leader].state = PROBE
        elif now == second:
            ends[1 - leader].go_up(now)
            self.training[link] = None

    def cycle(self, load):
        now = self.now
        for wire in self.wires:
            wire.step(now)
        for die in self.dies:
            for end in die.ends:
                end.check_timeouts(now)
        for link in range(LINKS):
            self.bring_up(link, now)
        for die in self.dies:
            die.step(now)
        for stop in self.stops:
            stop.step(now, load)
        self.now += 1

    def run(self, cycles, load, events):
        for _ in range(cycles):
            for event in events.get(self.now, ()):
                self.apply(event)
            self.cycle(load)

    def drain(self, limit):
        start = self.now
        while any(stop.offered or die.data_buffer or die.egress_pipe or die.next != die.acked
                  for die, stop in zip(self.dies, self.stops)) or self.board.undelivered():
            if self.now - start > limit:
                left = self.board.undelivered()
                raise ModelError("no progress: %d flits undelivered after %d cycles, first %s"
                                 % (len(left), limit, left[:4]))
            self.cycle(0)


# SCENARIOS

Scenario = collections.namedtuple("Scenario", "loss destinations latencies events cases",
                                  defaults=(DESTS, (WIRE_CYCLES,) * LINKS, {}, ()))


SCENARIOS = {
    "random loss": Scenario(1 / 150),
    "link failure and repair": Scenario(1 / 2000, events={
        3000: [("break", 1)], 6000: [("repair", 1)], 8000: [("break", 2), ("break", 3)],
        9500: [("repair", 2), ("repair", 3)], 11000: [("write", 1, 0, LINK_CTRL, 0x3)]}),
    "restart of die 0": Scenario(1 / 2000, events={4000: [("reset", 0)]}),
    "restart of die 1": Scenario(1 / 2000, events={4000: [("reset", 1)], 9000: [("reset", 1)]}),

    # A link is down from before one restart until the next and comes up first after it. The far die
    # must restart on the RESTART word that it carries.
    "second restart with a link out": Scenario(1 / 2000, events={
        2000: [("break", 3)], 4000: [("reset", 0)], 8000: [("reset", 0), ("repair", 3)]},
        cases=(LEFT_DOWN,)),
    "second restart with a slow link out": Scenario(1 / 2000, latencies=(70, 40, 40, 40), events={
        1000: [("break", 0)], 3000: [("reset", 1)], 6500: [("reset", 1), ("repair", 0)],
        9000: [("break", 0)], 11000: [("reset", 1), ("repair", 0)]}, cases=(LEFT_DOWN,)),

    # Links come up while the far die holds its data, and the RESTART words of the same restart reach it
    # on them.
    "links raised during the hold": Scenario(1 / 2000, latencies=(48,) * LINKS, events={
        2000: [("reset", 0)], 4500: [("reset", 1)], 7000: [("reset", 0), ("reset", 1)], 9500: [("reset", 0)],
        12000: [("reset", 1)]}, cases=(RAISED_IN_HOLD,)),

    # Die 0 restarts on the fast link 0 while the far end of the slow link 1 comes up after die 1 has
    # heard from it, with an unflagged RESTART of the same restart still on its way.
    "slow link raised after the hold": Scenario(1 / 2000, latencies=(24, 70, 70, 70), events={
        3000: [("reset", 0)] + [("break", link) for link in range(LINKS)],
        3450: [("train", 0, 0, 64), ("train", 1, 0, 12), ("repair", 0), ("repair", 1)],
        5000: [("repair", 2), ("repair", 3)]}, cases=(FLAGGED, RAISED_AFTER_HOLD)),

    # Die 1 is first up on the slow link 1 and sends on it before it restarts, and the near end comes up
    # after the restart of die 0 is complete.
    "far die first up on a slow link": Scenario(1 / 2000, latencies=(24, 70, 70, 70), events={
        3000: [("reset", 0)] + [("break", link) for link in range(LINKS)],
        3460: [("train", 1, 1, 12), ("repair", 1)], 3500: [("train", 0, 0, 59), ("repair", 0)],
        5000: [("repair", 2), ("repair", 3)]}),
    "one link masked": Scenario(1 / 1000, events={
        500: [("write", 0, TOP_TARGET, LINK_MASK, 0xB), ("write", 1, TOP_TARGET, LINK_MASK, 0x7)],
        6000: [("break", 1)], 8000: [("repair", 1)]}),

    # Full windows and a resend timeout far below the round trip. A stale pointer, if it were taken, would
    # move acked back over entries already rewritten, and the next resend would count a store error.
    "two busy destinations": Scenario(1 / 1000, destinations=2, events={
        100: [("write", 0, TOP_TARGET, RESEND_TIMEOUT, 4), ("write", 1, TOP_TARGET, RESEND_TIMEOUT, 4)]}),
}


def run_scenario(name, seed, cycles=14000, load=0.8):
    scenario = SCENARIOS[name]
    harness = Harness(seed, scenario)
    harness.run(cycles, load, scenario.events)
    harness.drain(20000)

    # registers against the scoreboard
    board = harness.board
    for number in range(2):
        values = [harness.config(number, 0, TOP_TARGET, index)
                  for index in (ID, STATUS, LOST_FLITS, FLITS_OUT, STORE_ERRORS)]
        identity, status, lost, flits_out, store_errors = values
        if identity != TOP_RESET[ID] or status >> 4 & 1 or store_errors:
            raise ModelError("die %d: ID %#x, STATUS %#x, STORE_ERRORS %d"
                             % (number, identity, status, store_errors))
        if [lost, flits_out] != board.since_reset[number]:
            raise ModelError("die %d: LOST_FLITS %d and FLITS_OUT %d, scoreboard %s"
                             % (number, lost, flits_out, board.since_reset[number]))
    masks = [harness.config(number, 0, TOP_TARGET, LINK_MASK) for number in range(2)]
    if name == "one link masked" and masks != [0xB, 0x7]:
        raise ModelError("LINK_MASK reads %s" % masks)
    missed = [case for case in scenario.cases if not harness.covered[case]]
    if missed:
        raise ModelError("not exercised: %s" % "; ".join(missed))

    tops = [die.registers for die in harness.dies]
    ends = [end.registers for die in harness.dies for end in die.ends]
    cases = "".join(", %d %s" % (count, case) for case, count in sorted(harness.covered.items()))
    return ("%d cycles, %d delivered, %d lost, %d counted lost, %d resends, %d CRC errors, %d link downs%s"
            % (harness.now, sum(board.delivered), len(board.lost), sum(top[LOST_FLITS] for top in tops),
               sum(top[RESENDS] for top in tops), sum(end[CRC_ERRORS] for end in ends),
               sum(end[DOWN_COUNT] for end in ends), cases))


# LISTED MISSES
# Scenarios that the restart rules of the specification do not yet survive. Each still runs; a listed miss that
# fails is reported as a miss, and one that passes fails the self-test until it is taken off this list.
LISTED_MISSES = {}


def main():
    parser = argparse.ArgumentParser(description="Sandpoint-D2D reference model")
    parser.add_argument("--selftest", action="store_true", help="run and check every scenario")
    parser.add_argument("--scenario", choices=sorted(SCENARIOS), help="run and check one scenario")
    parser.add_argument("--seed", type=int, default=1, help="first seed")
    parser.add_argument("--seeds", type=int, default=3, help="seeds per scenario")
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.scenario:
        parser.error("give --selftest or --scenario")

    names = list(SCENARIOS) if arguments.selftest else [arguments.scenario]
    runs = [(name, arguments.seed + index) for index in range(arguments.seeds) for name in names]
    failed = 0
    missed = 0
    for name, seed in runs:
        start = time.time()
        try:
            summary = run_scenario(name, seed)
        except Exception as error:
            # a crash of the model is reported as a failure of its scenario
            kind = "" if isinstance(error, ModelError) else type(error).__name__ + ": "
            if name in LISTED_MISSES and isinstance(error, ModelError):
                print("MISS %s (seed %d, listed: %s): %s" % (name, seed, LISTED_MISSES[name], error))
                missed += 1
            else:
                print("FAIL %s (seed %d): %s%s" % (name, seed, kind, error))
                failed += 1
            continue
        if name in LISTED_MISSES:
            print("FAIL %s (seed %d): passes but is listed as a miss; take it off LISTED_MISSES" % (name, seed))
            failed += 1
        else:
            print("pass %s (seed %d, %.1f s): %s" % (name, seed, time.time() - start, summary))
    print("%d of %d runs failed, %d listed misses" % (failed, len(runs), missed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
