#!/usr/bin/env python3
# ============================================================================
# drain_account.py  Cycle accounting of the stations run's release
# ============================================================================
"""Usage: drain_account.py TRACE BENCH_LOG

Reads the trace of tests/drain/drain_monitor.sv and the bench log of the same
run, recomputes the bench's ideal release, and accounts for every output and
read-port cycle from the start of the ideal's last busy period to the last
MSDU beat. Exits 1 if the trace or the log cannot be read, or if the ideal
end recomputed here differs from the bench's.
"""
import re
import sys
from collections import Counter, defaultdict

PIPELINE_ALLOWANCE = 68
OUTPUT_LATENCY = 3          # realigner emit to the output register
READ_TO_OUTPUT = 6          # first read beat to first output beat, for the bounds

FETCH_STATES = ["IDLE", "PREP1", "LOOK", "LOOK_WAIT", "CHOOSE", "EXTEND", "PREP2", "NEXT", "DESC",
                "WAIT1", "WAIT2", "WAIT3", "ADDR"]
TURN_SETUP = {"PREP1", "LOOK", "LOOK_WAIT", "CHOOSE", "EXTEND", "PREP2"}
BURST_ISSUE = {"NEXT", "DESC", "WAIT1", "WAIT2", "WAIT3", "ADDR"}
PARSE_MODES = {0: "resync", 1: "header", 2: "skip"}
COLUMNS = ("c tv tr tl tu go r2v r2k r1v ract bq cq emit rload "
           "tval tst mode rdy pop bval can acc unr bpush cpush rcnt ival finp step broom croom "
           "fst fstat slide others ending fpb rv rr arv arr araddr arlen s3r q0 q1 scan nclaim "
           "ttw ttp ttr pos").split()


def fail(message):
    print(f"drain_account: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- inputs
if len(sys.argv) != 3:
    fail("usage: drain_account.py TRACE BENCH_LOG")
trace_path, log_path = sys.argv[1:]

cycles = []
frames = defaultdict(list)
landed = defaultdict(dict)
ssn = {}
stations = None
for number, line in enumerate(open(trace_path), 1):
    fields = line.split()
    kind, values = fields[0], list(map(int, fields[1:]))
    if kind == "C" and len(values) == len(COLUMNS):
        cycles.append(dict(zip(COLUMNS, values)))
    elif kind == "F" and len(values) == 4:
        frames[values[0]].append((values[2], values[3]))
    elif kind == "L" and len(values) == 3:
        landed[values[0]][values[1]] = values[2]
    elif kind == "SSN" and len(values) == 2:
        ssn[values[0]] = values[1]
    elif kind == "STATIONS" and len(values) == 1:
        stations = values[0]
    else:
        fail(f"{trace_path}:{number}: unreadable line")
if not cycles or stations is None:
    fail(f"{trace_path}: no cycles or no stimulus")

log = open(log_path).read()
match_word = re.search(r"last PB word at (\d+)", log)
match_ideal = re.search(r"ideal release of (\d+) frames in (\d+) beats, last frame complete at (\d+), "
                        r"busy from (\d+) to (\d+)", log)
if not (match_word and match_ideal):
    fail(f"{log_path}: no stations figures")
last_word = int(match_word.group(1))
busy_from = int(match_ideal.group(4))
bench_ideal_end = int(match_ideal.group(5))

by_cycle = {d["c"]: d for d in cycles}
first_cycle = cycles[0]["c"]

# ---------------------------------------------------------------- frame readiness
def segments(start, length):
    return start // 512, (start + length + 5) // 512

ready_at = {}
for s in range(stations):
    for i, (start, length) in enumerate(frames[s]):
        first, last = segments(start, length)
        ready_at[(s, i)] = max(landed[s][g] for g in range(first, last + 1))
last_landing = max(max(v.values()) for v in landed.values() if v)

# ---------------------------------------------------------------- ideal release, as the bench computes it
next_frame = {s: 0 for s in range(stations)}
chain = {s: 0 for s in range(stations)}
ideal_end = 0
ideal = {}
ideal_order = []
while True:
    pick = None
    for s in range(stations):
        while next_frame[s] < len(frames[s]) and frames[s][next_frame[s]][1] == 0:
            next_frame[s] += 1
        if next_frame[s] >= len(frames[s]):
            continue
        ready = max(ready_at[(s, next_frame[s])], chain[s])
        if pick is None or ready < pick[1]:
            pick = (s, ready)
    if pick is None:
        break
    s, ready = pick
    beats = (frames[s][next_frame[s]][1] + 15) // 16
    at = max(ideal_end, ready)
    ideal[(s, next_frame[s])] = (at + 1, at + beats)
    ideal_order.append((s, next_frame[s]))
    ideal_end = at + beats
    chain[s] = ideal_end
    next_frame[s] += 1
if ideal_end != bench_ideal_end:
    fail(f"ideal end {ideal_end} recomputed, the bench gives {bench_ideal_end}")
print(f"ideal end {ideal_end} (as the bench), busy from {busy_from}, last landing {last_landing}, "
      f"last PB word {last_word}")

# ---------------------------------------------------------------- actual MSDUs
actual = {}
count = {s: 0 for s in range(stations)}
first_beat = None
output_beats = set()
for d in cycles:
    if d["tv"] and d["tr"]:
        output_beats.add(d["c"])
        if first_beat is None:
            first_beat = d["c"]
        if d["tl"]:
            s = d["tu"]
            i = count[s]
            while frames[s][i][1] == 0:
                i += 1
            actual[(s, i)] = (first_beat, d["c"])
            count[s] = i + 1
            first_beat = None
if set(actual) != set(ideal):
    fail(f"{len(actual)} MSDUs seen, {len(ideal)} in the ideal release")
actual_end = max(v[1] for v in actual.values())
print(f"actual end {actual_end}, drain {actual_end - last_word}, "
      f"excess {actual_end - ideal_end - PIPELINE_ALLOWANCE}")

# ---------------------------------------------------------------- cumulative deficit
def beats_done(schedule, t):
    done = 0
    for first, last in schedule.values():
        if last <= t:
            done += last - first + 1
        elif first <= t:
            done += t - first + 1
    return done

print()
for t in sorted({busy_from, last_word, last_landing, ideal_end}):
    ideal_beats = beats_done(ideal, t)
    actual_beats = len([c for c in output_beats if c <= t])
    print(f"cycle {t:6d}: ideal {ideal_beats:6d} beats, actual {actual_beats:6d}, behind {ideal_beats - actual_beats:5d}")

# ---------------------------------------------------------------- outstanding read bursts
outstanding = {}
pending = []
for d in cycles:
    outstanding[d["c"]] = sum(pending)
    if d["rv"] and d["rr"] and pending:
        pending[0] -= 1
        if pending[0] == 0:
            pending.pop(0)
    if d["arv"] and d["arr"]:
        pending.append(d["arlen"] + 1)

# ---------------------------------------------------------------- output cycles by cause
def work_waiting(t):
    waiting = 0
    for s in range(stations):
        i = next((i for i in range(len(frames[s])) if (s, i) in actual and actual[(s, i)][0] > t), None)
        if i is not None and ready_at[(s, i)] < t:
            waiting += 1
    return waiting


def parser_cause(d):
    if d["bpush"]:
        return "parser pushed, realigner waits for its second beat"
    if d["pop"]:
        return "read beat without new frame bytes"
    if d["finp"]:
        return "parser waits for its turn finish"
    if d["tval"] and d["rcnt"] and d["ival"] and d["mode"] == 1 and not d["rdy"]:
        return "header decision cycle"
    if d["tval"] and d["rcnt"] and d["ival"] and not d["can"]:
        return "parser held by realigner room"
    if d["tval"] and d["rcnt"] and d["ival"]:
        return "parser, other"
    return None


def fetch_cause(d):
    if outstanding[d["c"]] > 0:
        return "read latency (burst issued, data not yet back)"
    state = FETCH_STATES[d["fst"]]
    if state in TURN_SETUP:
        return "turn setup"
    if state in BURST_ISSUE:
        return "burst issue (descriptor read, address)"
    if d["q0"]:
        return "candidate waiting, fetch blocked"
    return "no candidate"


def output_cause(c):
    before = by_cycle.get(c - 1)
    if before and before["r2v"]:
        return "last MSDU beat held for an ICV-only beat"
    upstream = by_cycle.get(c - OUTPUT_LATENCY)
    if upstream is None:
        return "before the trace"
    if upstream["emit"]:
        return "pipeline (emit without output)"
    cause = parser_cause(upstream)
    if cause:
        return cause
    if not (upstream["ract"] or upstream["cq"]) and work_waiting(c) == 0:
        return "no complete frame anywhere"
    return fetch_cause(upstream)


def output_table(low, high, title):
    causes = Counter()
    beats = 0
    for c in range(low, high + 1):
        if c in output_beats:
            beats += 1
        else:
            causes[output_cause(c)] += 1
    print(f"\n{title}: cycles {low}..{high} ({high - low + 1})")
    print(f"  {'MSDU beats':56s} {beats:6d}")
    for cause, n in causes.most_common():
        print(f"  {cause:56s} {n:6d}")

output_table(busy_from + 1, last_landing, "Output, ideal's busy period to the last landing")
output_table(last_landing + 1, actual_end, "Output, after the last landing")

# ---------------------------------------------------------------- read port
slot_landings = defaultdict(list)
for s in range(stations):
    for g, at in landed[s].items():
        if at >= 0:
            slot_landings[(s, (ssn[s] + g) % 32)].append((at, g))
for key in slot_landings:
    slot_landings[key].sort()


def beat_content(s, g, b):
    low = g * 512 + b * 16
    high = low + 16
    new_bytes = 0
    header = False
    for start, length in frames[s]:
        end = start + length + 6
        if end <= low or start >= high:
            continue
        new_bytes += min(end, high) - max(start, low)
        if low <= start + 1 < high:
            header = True
    return new_bytes, header

read_kind = {}
seen = set()
queue = []
for d in cycles:
    c = d["c"]
    if d["rv"] and d["rr"] and queue:
        s, slot, first, length, k = queue[0]
        landings = [x for x in slot_landings[(s, slot)] if x[0] < c]
        if not landings:
            fail(f"cycle {c}: read of station {s} slot {slot} before any landing")
        g = landings[-1][1]
        new_bytes, header = beat_content(s, g, first + k)
        if (s, g, first + k) in seen:
            read_kind[c] = "re-read of a header beat" if header else "re-read, other"
        elif new_bytes == 0:
            read_kind[c] = "padding-only beat"
        else:
            read_kind[c] = "new frame bytes"
        seen.add((s, g, first + k))
        queue[0] = (s, slot, first, length, k + 1)
        if k + 1 == length:
            queue.pop(0)
    elif queue:
        read_kind[c] = "idle, burst outstanding (latency)"
    else:
        state = FETCH_STATES[d["fst"]]
        if state in TURN_SETUP:
            read_kind[c] = "idle, none outstanding: turn setup"
        elif state in BURST_ISSUE:
            read_kind[c] = "idle, none outstanding: burst issue"
        else:
            read_kind[c] = "idle, none outstanding: fetch idle"
    if d["arv"] and d["arr"]:
        address = d["araddr"]
        queue.append(((address >> 14) & 63, (address >> 9) & 31, (address >> 4) & 31, d["arlen"] + 1, 0))


def read_table(low, high, title):
    kinds = Counter(read_kind[c] for c in range(low, high + 1) if c in read_kind)
    print(f"\n{title}: cycles {low}..{high}")
    for kind, n in kinds.most_common():
        print(f"  {kind:56s} {n:6d}")

read_table(busy_from + 1, last_landing, "Read port, ideal's busy period to the last landing")
read_table(last_landing + 1, actual_end, "Read port, after the last landing")
read_table(first_cycle, actual_end, "Read port, whole run")

# ---------------------------------------------------------------- order
late = sorted(((actual[k][1] - ideal[k][1], k) for k in ideal), reverse=True)
print("\nFrames latest against the ideal (station, frame): lateness, ready, ideal and actual beats")
for lateness, k in late[:5]:
    print(f"  {k}: {lateness:5d}  ready {ready_at[k]}  ideal {ideal[k]}  actual {actual[k]}")
idle = [c for c in range(busy_from + 1, actual_end + 1) if c not in output_beats]
print(f"idle output cycles after {busy_from}: {len(idle)}, with a complete frame waiting: "
      f"{sum(1 for c in idle if work_waiting(c) > 0)}")

# ---------------------------------------------------------------- bounds in the ideal's order
def frame_beats(s, i):
    start, length = frames[s][i]
    return list(range(start // 16, (start + length + 6 - 1) // 16 + 1))

needed = {}
for s in range(stations):
    read = set()
    for i in range(len(frames[s])):
        needed[(s, i)] = [b for b in frame_beats(s, i) if b not in read]
        read.update(frame_beats(s, i))


def bound(padding=False, reread_on_switch=False, icv_bubble=False):
    port = 0
    out = 0
    previous = None
    for s, i in ideal_order:
        beats = needed[(s, i)]
        reads = len(beats)
        if reread_on_switch and previous is not None and previous != s and i > 0:
            reads += 1
        if padding and i + 1 < len(frames[s]):
            end = frames[s][i][0] + frames[s][i][1] + 6
            reads += max(0, frames[s][i + 1][0] // 16 - (end + 15) // 16)
        first_read = max(port, landed[s][beats[0] * 16 // 512] + 1)
        t = first_read
        for b in beats:
            t = max(t, landed[s][b * 16 // 512] + 1) + 1
        t += reads - len(beats)
        port = t
        length = frames[s][i][1]
        sent = (length + 15) // 16 + (1 if icv_bubble and length % 16 in (0, 13, 14, 15) else 0)
        first_out = max(out, ready_at[(s, i)] + 1, first_read + READ_TO_OUTPUT)
        out = max(first_out + sent - 1, t - 1 + READ_TO_OUTPUT) + 1
        previous = s
    return out - 1 - ideal_end - PIPELINE_ALLOWANCE

print("\nExcess of a two-stage release (read port, then output) in the ideal's order")
for label, options in [("exact frame reads", {}),
                       ("exact reads, an ICV-only beat costs a cycle", {"icv_bubble": True}),
                       ("exact reads, header beat re-read at each station change", {"reread_on_switch": True}),
                       ("padding beats read", {"padding": True}),
                       ("padding read, header re-read, ICV-only beat", {"padding": True, "reread_on_switch": True,
                                                                         "icv_bubble": True})]:
    print(f"  {label:60s} {bound(**options):6d}")
