# rsm: MAC PHY-block reassembler

`rsm` reassembles MAC frames from the PHY blocks (PBs) of the four feeder ports
of a power-line access concentrator. Four AXI4-Stream lanes check each PB's
CRC-32 and stage it in SRAM, a tracker judges it against its station's
32-slot receive window and returns a 64-bit SACK record, a merge unit writes
verified bodies to the packet buffer over a 128-bit AXI4 master, and a release
unit reads every window in order, delineates the MAC frames, checks their ICV
and streams the MSDUs out on 128-bit AXI4-Stream. The block is hardened in
sky130 (sky130_fd_sc_hd, eight sky130_sram_macros) at 75 MHz.

![Routed rsm block](runs/figures/rsm_routed.png)

The picture shows the routed block of run r10, the layout of release 1.2:
the four staging SRAMs in the west half around the 610 um corridor, the
station-record, descriptor and context SRAMs in the east half, and the
logic in the corridor and the bands north and south of the SRAMs. Excerpts
of its reports (worst path of each mode, corner and check, the worst setup
path, the IR drop, the project's own checks and the sign-off runs' own
lines) are in runs/r10/, those of earlier runs in runs/r6/, runs/r4/,
runs/s10/, runs/s9/, runs/s8/, runs/s7/, runs/s5/, runs/s1/, runs/r2/ and
runs/r3/. Global route left no overflow in run r10, as in runs r4 and d8;
runs/figures/rsm_groute_congestion.png maps the overflow that run s5's
global route left, for the record.

Release 1.2 is commit 9d1a5cc: release 1.1 with three RTL faults and one
constraint repaired (see Status), and two additions to the ECO stage that
its layout needed. It was built by run r10 and judged by its sign-off runs
(SIGNOFF OPEN for both revisions, open only on the drain goal over many
stations, which stays open in signoff/pending after three attempts) and by
`signoff run --release` on revision A (see below): the design is not
signed off. Run r10 is not one `make signoff` from an empty folder: it is
a clean clone of commit 4d13718 built to its fifth ECO round, carried on by
hand in the same folder with the flow of commits bd6cae3 and 9d1a5cc,
whose rounds one to five are those of 4d13718 (runs of the rsm flow,
sections Runs r7 to r10 and Run r10 continued). A `make signoff` of
9d1a5cc from an empty folder has not been run. Release 1.1 is commit
43eb7b1 (run r6) and release 1.0 commit 846a482 (run r4), each with the
same verdicts; their figures are in runs/r6/, runs/r4/ and the run records.
Commit 333fa56, after release 1.2, changes only the bench and the fault
list of the sign-off configuration, which no stage of the layout reads.

## Targets and results, revision A

Run r10 built release 1.2's layout (runs of the rsm flow, sections Runs
r7 to r10 and Run r10 continued). Its sign-off run of revision A
(`signoff run signoff/rsm.toml --record`, runs/r10/signoff.log) gave
SIGNOFF OPEN with 27 checks passed, open only on the drain goal; lock was
not applicable there, since the run's folder has no locked limits beside
it, and `signoff lock` in the working checkout passes. The record check
wrote its figures to runs/signoff.csv (`--record`, since the repairs moved
the recorded counts). Every own check passes (runs/r10/own_checks.txt).
Every figure that rests on the SRAMs' timing rests on their typical-only
views and is an estimate.

| Target | Requirement | Measured (run r10) | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | met: +0.127 ns at ss_100C_1v60 in func (u_release/u_parse/lane_hot[0] to the clock gate clock_gate_8_copy1), +3.424 ns at tt, +4.438 ns at ff; shift +16.558 ns at ss | sign-off slack |
| hold, every mode and corner | slack >= 0 | met: +0.082 ns at ff_n40C_1v95, +0.154 ns at tt, +0.387 ns at ss, in both modes | sign-off slack |
| insertion delay, clk_core and clk_cfg | <= 3.5 ns at every corner, SRAM pins included | clk_core 2.926 to 3.439 ns at ss_100C_1v60 (SRAM pins up to 3.264 ns), 1.611 to 1.944 ns at tt, 1.064 to 1.281 ns at ff; clk_cfg 2.854 to 3.299 ns at ss; both modes alike | own clock report |
| clock skew | <= 0.6 ns | clk_core 0.513 ns at ss, 0.333 ns at tt, 0.216 ns at ff; clk_cfg 0.446, 0.224 and 0.143 ns | own clock report |
| clock pin slew | <= 150 ps at tt_025C_1v80 | 136 ps | sign-off clocks |
| routing | met1 to met4, no violation | none, after the ECO stage's last step routed again the two met1 spacing violations that the fifth round's held route left | sign-off routing |
| global-route overflow before detailed routing | none | none | flow log |
| antennas | none | none, after 9,655 diodes at global route, 1,148 and 439 in the two whole ECO rounds, layer changes on 47 antenna nets and 2 diodes in the fourth held round, 6 in the fifth, and one a round in the sixth to tenth beside one scan input | sign-off antenna |
| DRC | clean | clean (the kit's deck, density not checked) | sign-off drc |
| LVS | clean | clean (SRAMs as black boxes) | sign-off lvs |
| equivalence, synthesis to layout | proved | equiv passes | sign-off equiv |
| equivalence, RTL to layout | proved | rtl passes, 7 of 7 (12 of 40,660 compare points rest on 20,000 random cycles, as the check notes) | sign-off rtl |
| electrical | within the Liberty and SDC limits | met at every corner, after the ECO stage's last step took the test_mode port buffer from buf_4 to buf_6 (1.525 ns against 1.5 ns before) | sign-off electrical |
| static IR drop | <= 2.5% per rail, fed at the met5 strap ends | 0.88% on VPWR and 0.87% on VGND at 145 mW (estimate) | sign-off ir |
| scan | 8 chains within 5% | 8 chains of 1,782 to 1,783 flops (0.06%); shift simulation flushes every chain of the final netlist with 0 wrong bits | own checks |
| clock gating | throughout | 92.6% of flops (12,444 of 13,432) behind 414 inferred gates | `make synth` |
| outline | 1.6:1, 46% utilisation | die 3057.16 x 1909.44 um (1.601, 5,837,464 um2), 45.98% in the layout check | floorplan log, own layout check |
| spare cells | >= 2% of instances, <= 60 um | 826 groups, 11.83% of instances, farthest site 53.7 um | own layout check |
| SACK latency without contention | <= 6 cycles | 6 | bench, test=sack_latency |
| SACK latency, four last words on one edge | 12 cycles (specified bound) | 12 | bench, test=sack_latency |
| lane throughput | no stall at one word per cycle | 0 stall cycles | bench, test=workload |
| release throughput | >= 15.5 MSDU bytes per cycle | 15.56 | bench, test=workload |
| release over all stations | drain within an ideal release + 68 cycles | 2,635 against 1,950 (missed by 685); the best release that follows the specification misses by about 160 in a model (`make drain`); the backlog at four full lanes over 48 stations is bounded (tests/backlog) | bench, test=stations and test=backlog |
| mutants | 85% of all, 70% of control | 100% of all (30), 95% of control (19 of 20; the 20th is proved equivalent) | sign-off mutants, tests/equiv/mutant109 |
| coverage | 90% of lines and branches | 99.08% of lines, 98.63% of branches; 99.08% and 98.75% on the bench of commit 333fa56, which adds one aging case (`signoff run signoff/rsm.toml --only lock,design,bench,coverage,mutants`, outside a layout run) | sign-off coverage |
| size | about 36,000 cells | 45,365 cells at STATIONS = 48 (26% over; the specification's estimate is about 45,000, and sign-off's ceiling of 72,000 is a bound) | sign-off size |

`signoff run signoff/rsm.toml --release` on run r10's build folder (with
its own output folder, from 04:32 to 05:45, beside revision B's sign-off
run) gave SIGNOFF FAIL with 28 checks passed, failed only on the drain
goal, which a release run takes as a failure while it is pending; record
passed 23 of 23 against the figures that run r10 had written, and rtl 7 of
7 (runs/r10/release.log). The release run of revision B was not run on run
r10's layout, for lack of time in the session; its sign-off run above is
open only on the same goal.

## Revision B

Revision B (the interface manual, section 12) lets a lane with no free
staging slot take the next burst grant ahead of round-robin, and adds the
sticky bit IRQ_STATUS.DISCARD_DATA. eco/revb/ holds the RTL, bench and
model patches, which make applies to copies in build/revb/; rtl/, tb/ and
the revision-A flow stay as they are. eco/revb_eco.tcl maps the change onto
spare cells of revision A's final database and routes only the changed
nets, in a scratch session where every other net is held as metal.

Run r10 built revision B from its revision-A layout with the committed
scripts (`make revb-tb revb-synth revb`, run by hand with the final
database taken as made, see Status) and signed it off with `signoff run
signoff/rsm_revb.toml --record` (runs/r10/revb/signoff.log), which gave
SIGNOFF OPEN with 28 checks passed, open only on the drain goal, which has
its row under rsm_revb; lock was not applicable there, as for revision A.
Its figures are listed below. Runs r4 and b2 to b6 built it on earlier
layouts with the same gates.

| Target | Requirement | Measured (run r10) | Source |
|---|---|---|---|
| gates | at most 30, all spare cells | 22 gates (10 nand2_2, 1 nor2_2, 6 inv_2, 5 mux2_2) and 1 spare sdfrtp_1 from 7 spare groups, the same cells as in runs r4 and b2 to b6 from groups of the new layout; no cell added, removed, resized or moved | ECO summary, sign-off goals |
| layers through li1 and licon | unchanged | every XOR below mcon empty (eco/base_layers_xor.py in make revb, 21 layers) | make revb |
| clock tree | frozen, the new flop on an existing leaf and chain | the flop spare_g520_sdfrtp_1_0 stays on clk_leaf_132 and in its chain; frozen check 9 of 9 | sign-off frozen |
| equivalence to the revised RTL | proved | equiv and rtl pass | sign-off equiv, rtl |
| bench | every case passes; the new cases fail on revision A | 12 of 12 runs pass on revision B (bench 15 of 15 items); the comparison with revision A's RTL is run b2's | sign-off bench |
| mutants and coverage | as revision A | pass | sign-off mutants, coverage |
| routing | no violation | none; 45 nets routed again in 349 s with every other net held as metal, no antenna net among them, and the wires of the 58,507 held nets compared unchanged | sign-off routing, ECO summary |
| LVS, DRC | clean | clean | sign-off lvs, drc |
| setup, hold | as revision A | met at every corner in both modes: setup +0.127 ns, hold +0.082 ns | sign-off slack |
| electrical, antennas | as revision A | electrical met; no antenna net | sign-off electrical, antenna |
| own checks | as revision A | all pass: scan shift with 0 wrong bits in 8 chains, both reset simulations, the clock report (3.439 ns, 0.513 ns of skew at ss, as revision A), the layout check and the layer XOR (28 layers, 0 differ) | own checks, runs/r10/revb/own_checks.txt |
| spare cells left | a note for later changes | 7,411 of 7,434 cells, 819 of 826 groups complete; the farthest site from a complete group is 114.9 um near the seven groups used (spare report of run r10; the layout check, which counts every group, reads 53.7 um) | spare report, doc/integration.rst |

`make handoff` wrote the views of both revisions in run r10
(build/handoff/rev_a and rev_b: GDS, LEF, netlist, Liberty and SPEF at
three corners, each corner in a session of its own, and both modes' SDC),
run by hand with the final databases taken as made; the own checks and
hand-off steps of both revisions ended with status 0.

## Status

RTL freeze is declared at commit fa221b9. Two RTL changes came after it,
each with the same cycle behaviour at every port. Commit 71d4d63 makes the
release unit's limit registers hold bits 15:4 with the constant low nibble
written as a constant, for the rtl check. Commit 400f08d, for timing, makes
the scanner's row_station a flop loaded one edge ahead and lets the
realigner's free queue entry take every offered beat, so that the row port's
path starts at a flop and the queue's clock gates open on its own count; the
bench, coverage and mutants give the same figures on it (specification
sections 2.3 and 2.5, run record Row port: the scanner's station flop and
the placement density).

Three repairs of faults that corrupt or lose data followed, with one
constraint repair, after release 1.1:
- Commit e2daaae: a sliding turn longer than 128 PBs read PB 128 of the
  turn from the turn's starting beat (the turn's PB count wraps), and a
  sliding turn that ended promised the parser one PB more than it read. The
  first PB of a turn now has a flag of its own, and the promise holds still
  on the edge that ends the turn.
- Commit 3c7c010: an aging discard could be decided while the release side
  had popped the station's candidate or ran a turn other than the oldest,
  and that turn then advanced the moved head. The tracker now holds a
  discard while the scheduler claims the station other than by a queued
  candidate, and a discard marks the station's queued candidates dead on
  the next edge.
- Commits 511b0b5, 8d187bd and 4d13718: each reset's assertion into the
  other clock domain, through the clear of a register (core_up, write_request),
  was untimed, because STA does not time through clear arcs by default. The
  SDC now sets sta_preset_clear_arcs_enabled and holds those paths to the
  reset bound; the assertion of a reset into its own domain is a false path,
  and so is a clocked path with a synchroniser's output falling, which the
  assertion no_clocked_fall in rsm_reset_sync checks in every bench run
  (it fails on a synchroniser that toggles). The hand-off SDC sets the same
  variable.

The sign-off faults check plants each fault that signoff/rsm.toml lists
in a copy of the project and requires a bench run that passes without it
to fail. One is listed (tests/faults/landed_limit.patch): the release
parser's landed limit (t_landed_limit in rtl/rsm_release_parse.sv) left
undriven, so that every frame found beyond a turn's read limit marks its
station stalled. The mark reaches the ports only through an aging discard,
and the aging case aging_unread_landed in test=aging
(tb/rsm_tb_unread_landed.svh) shows it: a frame that fills six landed
PBs, with a lost PB behind them, ends a turn that reads only its header
beat, the release is held before the next turn, and the window must
outlive the age limit with its head in place. On the fault the case fails
(CNT_DISCARD_DATA 20 to 21 over a complete frame, head 1708 instead of
1700, at seeds 1 to 7); on the RTL it passes, on revision B's patched
bench too, and the faults check passes 1 of 1 (CI's function step on a
clean clone of commit 333fa56, which passed 7 of 7). Gate simulation of
that commit's synthesised netlist passes test=aging with the case from
three random starts and from all ones (`signoff run signoff/rsm.toml
--only gatesim`: 12 of 13 items; the final netlist's item needs a layout,
which was not built for this commit). Run r10's sign-off runs listed no
fault, so faults was not applicable there.

The bench has a directed case for each fault: window_slide_long and
window_slide_end in test=window_cases and aging_discard_claim in
test=aging. Each fails on the RTL of release 1.1 (a read of PB 17380 from
beat 30, an MSDU taken from a PB never read, a frame of a discarded window
streamed after the discard and the tracker's advance_landed assertion) and
passes on the repaired RTL; the bench, coverage and mutants pass (control
survivor: sign-off's mutant 110, the stalled-mark mutant proved equivalent
by tests/equiv/mutant109). The tables above are of run r10, the layout of
the repaired RTL and constraints.

Closed:
- Specification, interface manual (revision B in section 12), integration
  notes and review table (doc/).
- Python reference model with 44 tests, and Murphi models of the window
  protocol and the tracker pipeline (`make model`, outside CI; both pass).
- RTL of every unit at full size, STATIONS = 48; the rtl and equiv checks
  pass on the final netlists of runs r10, r6 and s10; on run r4's the rtl
  check passed when run alone (see Open).
- Self-checking top-level bench of twelve runs, all passing, with coverage,
  mutants and the listed fault (sign-off faults, 1 of 1) in CI. Control-logic mutants: 19 of 20 caught; the 20th,
  the stalled-mark mutant (sign-off's number 110 on the present RTL, 109
  before the repairs), is proved equivalent by k-induction
  (tests/equiv/mutant109/run.sh, 4 minutes, proof PASS on the present RTL).
- The release backlog at four full lanes over 48 stations is bounded
  (`make backlog`).
- The flow, all scripted stages of `make signoff`: synthesis, the fixed
  floorplan with the SRAM top edges 0.6 um above a gcell line, power grid,
  scan, spare cells, placement, the clock tree, global route with repair and
  antenna diodes, decap, detailed routing, six ECO rounds on the extracted
  routed block (two whole routes, then four that route only the nets they
  change with every other wire held: the clock branches set again, timing
  repair, antenna layer changes, diodes and SRAM-pin buffers), up to four
  more held rounds while the last leaves antenna nets (clock nets' diodes
  sized to their ratio), the sixth round's rebuild of slow OR gates on
  failing paths from NOR and NAND, a last step that upsizes the drivers of
  nets over the slew limit which repair leaves and routes again what a
  held route left in violation, finishing,
  GDS, views, sign-off of both revisions, the own checks of both, and
  `make handoff` for both.
- `make signoff` on a clean checkout ran to its end (run r4, commit
  846a482; run r6, commit 43eb7b1, with status 0 and SIGNOFF OPEN for both
  revisions, open only on the drain goal), building both revisions, their
  sign-off runs, own checks and hand-off views.
- Setup and hold are met at every corner in both modes (run r10,
  +0.127 ns and +0.082 ns; run r4, +0.045 ns and +0.080 ns; run s10,
  +0.052 ns and +0.080 ns), and so are the clock report's insertion and
  skew limits (run r10: 3.439 ns, 0.513 ns), after the held ECO rounds
  (runs of the rsm flow, sections Run r10 continued, Runs t9, s9 and s10
  and Run r4); run s8 missed hold by 0.066 ns and the clock limits, from
  one trimmed branch that the second whole route moved.
- Antennas: no net breaks a rule in runs r10, r4, s10 and r5b (run s8: 57;
  run r5, before the extra ECO rounds: 3).
- Routing, DRC, LVS and the electrical limits are met on the final layouts
  of runs r10, r4, s10, s9, s8 and b4.
- Global route ends with no overflow (runs r10, d8 and r4).
- The own checks (flow/checks.mk, flow/handoff.mk): scan shift simulation,
  four-state reset simulation, clock report, spare and chain check, and the
  layer XOR below mcon; each fails on a damaged input (`make checks-bad`,
  `make layer-xor-bad`). On runs r10, r4 and s10 all pass.

Open:
- Run r10, whose layout the tables above describe, is not one `make
  signoff` from an empty folder. A clean clone of commit 4d13718 was built
  to its fifth ECO round; the sixth round, the extra antenna rounds, the
  ECO stage's last step, finishing, the views, both sign-off runs, the own
  checks and `make handoff` ran by hand in the same folder with the flow
  of commits bd6cae3 and 9d1a5cc, whose rounds one to five are those of
  4d13718, and make was told to take the earlier stages as made (`make -o`),
  since flow/rsm.cfg.tcl, an input of every stage, changed only in the ECO
  round table. In the first of those sign-off runs, revision B's sub-make,
  which `make -o` does not reach, rebuilt the floorplan, placement and
  tree databases from the same netlist with the present flow before it was
  stopped, so run r10's own databases of those three stages are no longer
  kept; the routed block and every later database are run r10's own (runs
  of the rsm flow, section Run r10 continued). A `make signoff` of the
  present flow from an empty folder has not been run.
- Release over many stations (its row in signoff/pending): the drain goal
  misses by 685 cycles with the packet-buffer read port 99% busy. The read
  port must carry padding beats and header beats read again, and a model of
  the best release that follows the specification still misses by about 160
  cycles (`make drain`, run record Release drain of the stations run). Two
  trials that keep to the specification gave 645 and 646 and are not
  applied. Meeting the goal needs each station's header residue kept in
  the context, 320 words at 64 stations against the context SRAM's 256,
  which is a change of the specification. The backlog is bounded. This is
  the only check that sign-off leaves open on runs r10, r6 and s10, and on
  run r4 besides the rtl check below.
- Release order under load (design review finding L-4): a ready station is
  dropped while the scheduler's two-entry candidate queue is full, and in
  test=stations one frame waited 8,435 cycles for its turn. No data is
  lost, but a frame's latency has no bound under that load.
- The block is about 26% above the planned 36,000 cells.
- tests/build_bench.sh, which `make backlog` and `make drain` use, gives
  Verilator no include path for the bench's .svh files, so both targets
  stop at the bench's build ("Cannot find include file
  rsm_tb_slide_long.svh", seen at commit 333fa56); neither is in CI.
- The rtl check failed in run r4's sign-off run of revision A (863
  registers unmatched) while the machine's memory was exhausted by two
  release runs beside it, and passed 7 of 7 when run alone on the same
  files and in the release run. Run r4's verdict for revision A is
  SIGNOFF FAIL on that check; run r6, with the same layout and no other
  sign-off run beside it, passed it.
- The placement stage does not repeat every time. Run r5, `make signoff`
  on a clean clone of the same flow, got run r4's netlist but placed three
  spare flops in another orientation (the detailed placer mirrored 20,071
  cells against 20,070); two more runs of the stage from its floorplan
  gave run r4's placement byte for byte, and the cause was not found.
  Run r5's layout then left three antenna nets after the sixth ECO round,
  and its sign-off runs gave SIGNOFF FAIL on antenna and record for both
  revisions (runs/r5/signoff.log, runs/r5/revb/signoff.log). Commit
  43eb7b1 adds ECO rounds while antenna nets remain; on run r5's database
  they left none, and sign-off of that layout (run r5b) failed only on
  record (runs/r5/r5b_signoff.log). The record check holds the count of
  excepted endpoints exactly, and a layout other than run r4's gave 6,832
  against the 6,834 recorded; why two endpoints fewer fell under an
  exception there was not examined. runs/signoff.csv now holds run r10's
  figures (122,960 excepted endpoints under the reset constraints of
  release 1.2), so another layout of the same flow may again differ in
  that count.
- `signoff run --release` on run r6's layouts gives SIGNOFF FAIL for both
  revisions (29 and 30 checks passed), each failed only on the drain goal
  (runs/r6/release.log, runs/r6/revb/release.log), as on run r4's
  (runs/r4/release.log, runs/r4/revb/release.log).

The design is not signed off. signoff/pending lists every open sign-off item
with its figure. The block is hardened as one level, so flat timing across a
hierarchy does not apply. Release 1.2 is commit 9d1a5cc (run r10), release
1.1 commit 43eb7b1 (run r6 and its
two release runs) and release 1.0 commit 846a482 (run r4 and its two
release runs); none is signed off, with the drain goal open as above.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the bench, coverage, mutants and the
listed faults through the sign-off command, synthesis, placement, the early sign-off check on the
placed database and the floorplan check on the placed database and on a
damaged copy, and ends with a pass and fail count. The goals, which include
the die area, are judged by the whole sign-off run.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`,
`make check-floorplan`, `make cts`, `make global-route`, `make route`,
`make eco`, `make final`, `make views-handoff`, `make checks-bad`,
`make unit`, `make backlog`, `make drain` and `make model`. `make signoff` builds every
stage of revision A to GDS, the ECO included, runs the sign-off command,
`make own-checks` and `make handoff REV=a`. Beside them it builds
revision B from revision A's final database (`make revb-tb revb-synth
revb`) and runs its sign-off (signoff/rsm_revb.toml), its own checks with
`make layer-xor` and `make handoff REV=b`, with its log in
build/pnr/logs/signoff_revb.log, printed at the end. Each step runs even
when an earlier one fails, and any failure fails the target. `make handoff REV=a|b` writes each revision's
GDS, LEF, netlist, Liberty and SPEF at three corners and each mode's SDC to
build/handoff/. `make revb-rtl` applies the RTL patch to a copy, and
`make layer-xor-bad` shows the layer XOR failing on a copy with one cell
moved. `make backlog` runs four full lanes over 48 stations for about
630,000 cycles and fails when the release backlog grows. `make drain`
traces the release through test=stations and accounts for every output and
read-port cycle of its drain; it fails when its ideal release differs from
the bench's.
tests/equiv/mutant109/run.sh proves the stalled-mark mutant (the project's
label 109) equivalent in
two k-induction runs: with every input of the release unit free, the two
stalled marks of a station differ only in a cycle in which release reports
that station busy, and the tracker, given exactly that, takes the same
discard decision from both. It exits 0 only when both proofs end in PASS,
and fails on mutant 110 (`run.sh 110`). `make model` needs the
Debian package rumur. `build/` holds every result and may be a link to a
cache folder. Each stage of the layout keeps a stamp of its inputs'
contents and is redone only when one of them changes. For bring-up,
RSM_ROUTE_ITERATIONS and RSM_ECO_ROUTE_ITERATIONS bound the detailed
route's passes (the flow's own bound is 16), and RSM_BUILD, RSM_NETLIST,
RSM_SDC and RSM_VIEWS point the OpenROAD scripts at other folders.

`make eco` runs six rounds on the extracted routed block
(flow/eco_extract.tcl, flow/eco.tcl with RSM_ECO_ROUND 1 to 6, each round
set by eco_rounds in flow/rsm.cfg.tcl). The first two insert antenna diodes
on the routed wires and repair slew, capacitance, setup and hold on that
extraction, then route the whole block again from its guides, about 50
minutes each; the second first sets the clock branches on the extracted
arrivals (flow/clock_trim.tcl). The last four route only the nets they
change, in a scratch session where every other net is held as fixed metal
(flow/held_route.tcl, flow/held_wires.py, which revision B's ECO uses too):
the third sets the clock branches again and reports each move's measured
shift, the fourth repairs timing and routes the antenna nets again with
layer changes, and the fifth and sixth repair timing again and put a diode
beside each gate, and a buffer ahead of each SRAM input, that still breaks
an antenna rule; the sixth also rebuilds each or3 and or4 whose output has
less than 0.2 ns of setup slack from nor2 and nand2 (flow/or_split.tcl)
and repairs setup without pin swaps. A last step (flow/eco_cleanup.tcl, on
the last round's extraction) upsizes the driver of each net over its slew
limit that the repair left, such as a net held constant by case analysis,
and routes again, held, those drivers' nets and the nets that any round's
held route left in violation, with the nets of the cells under each
violation; it writes 5_eco.odb. RSM_ECO_KEEP_WIRES=1 makes a whole round keep every wire
but those of the changed nets as a start, for bring-up only: on run s8's
routed block it left 11,076 violations after 16 passes (run k8). The ECO is
a stage of `make signoff`, and finishing reads 5_eco.odb.

Tools: the `signoff` sign-off command, OpenROAD, Yosys with read_slang,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, rumur for the
Murphi models, and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under $PDK_ROOT.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| tests/ | model tests, unit benches, scan and reset simulations, the backlog run and the drain accounting, the mutant 109 equivalence setup, SRAM models, test inputs (cases/) |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis and OpenROAD scripts by stage, the project's check and hand-off targets |
| eco/ | revision B: RTL, bench and model patches, the spare-cell ECO and its make targets |
| scripts/ | CI, floorplan, scan, clock and report scripts |
| signoff/ | sign-off configurations of both revisions, their shared entries, locked limits, open items |
| doc/ | specification, interface manual, integration notes, review table |
| runs/ | table of runs, run records and the release drain trials' patches |
