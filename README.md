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

The picture shows the routed block of run s5: the four staging SRAMs in the
west half around the 610 um corridor, the station-record, descriptor and
context SRAMs in the east half, and the logic in the corridor and the bands
north and south of the SRAMs. Excerpts of its reports (worst path of each
mode, corner and check, the worst setup path, global-route congestion by
region, the IR drop, the project's own checks and the sign-off run's own
lines) are in runs/s5/, those of earlier runs in runs/s1/, runs/r2/ and
runs/r3/, and runs/figures/rsm_groute_congestion.png maps the overflow that
run s5 left before detailed routing.

## Targets and results, revision A

Run s5 is the flow of commit cc89907 on the netlist of commit 71d4d63,
run with make stage by stage in a cache build folder from synthesis on, to
the final layout and the views, then the whole sign-off run and the own
checks; its flow files are those of cc89907 but for comments. It is not a
clean-clone run of the current commit, whose make signoff adds revision B
and the hand-off. Every figure that rests on the SRAMs' timing rests on
their typical-only views and is an estimate. The figures of run s1 (commit
93735b7) are given where they differ.

| Target | Requirement | Measured (run s5) | Source |
|---|---|---|---|
| setup, every mode and corner | slack >= 0 | -2.977 ns at ss_100C_1v60 in func (120 of 31,245 endpoints, 104.6 ns in all), through a clkbuf_1 of the slew repair whose net the ECO's route lengthened (run record ECO: setup lost in the ECO's route); +3.18 ns at tt, +4.33 ns at ff; shift met (run s1: -0.254 ns on 15) | sign-off slack |
| hold, every mode and corner | slack >= 0 | met: +0.060 ns at ff_n40C_1v95, +0.128 ns at tt, +0.337 ns at ss (run s1: -0.035 ns on 12) | sign-off slack |
| insertion delay, clk_core and clk_cfg | <= 3.5 ns at every corner, SRAM pins included | clk_core 2.79 to 3.63 ns at ss_100C_1v60 (missed; SRAM pins up to 3.38 ns), 1.54 to 2.05 ns at tt, 1.02 to 1.35 ns at ff; clk_cfg 2.82 to 3.32 ns at ss | own clock report |
| clock skew | <= 0.6 ns | clk_core 0.83 ns at ss (missed), 0.51 ns at tt, 0.33 ns at ff; clk_cfg 0.50, 0.26 and 0.17 ns (run s1: 0.73 ns at ss) | own clock report |
| clock pin slew | <= 150 ps at tt_025C_1v80 | 146 ps | sign-off clocks |
| routing | met1 to met4, no violation | 1 short (u_tracker/_01324_ to VPWR on met1) after the ECO's route of 16 passes; the first route ended with none after 12 passes (run s1: 49) | sign-off routing |
| global-route overflow before detailed routing | none | 63 units after the last of three routes, in the corridor's east, none at an SRAM face (run s1: 623) | flow log |
| antennas | none | 78 nets, after 10,218 diodes at global route and 1,235 in the ECO (run s1: 238) | sign-off antenna |
| DRC | clean | clean (the kit's deck, density not checked; run s1: 34 markers) | sign-off drc |
| LVS | clean | the one short of the routing row; everything else matches (run s1: 5 shorts, 155 faults) | sign-off lvs |
| electrical | within the Liberty and SDC limits | 97 pins over the 1.5 ns slew limit at ss (worst 7.07 ns at u_tracker/_16199_/A) and 11 over their capacitance limit, all on the nets of the setup row (run s1: 2 and 1) | sign-off electrical |
| static IR drop | <= 2.5% per rail, fed at the met5 strap ends | 0.88% at 143 mW (estimate) | sign-off ir |
| scan | 8 chains within 5% | 8 chains of 1,780 to 1,781 flops (0.06%), 3 lockup latches, none after a synchroniser's first stage; shift simulation flushes every chain of the final netlist with 0 wrong bits | own checks |
| clock gating | throughout | 92.8% of flops behind 415 inferred gates | `make synth` |
| outline | 1.6:1, 46% utilisation | die 3057.16 x 1909.44 um (1.601, 5,837,464 um2), 46.01% with taps at the floorplan and 52.3% on the final layout with the tree, repair buffers and diodes; corridor 609.9 um | floorplan log, sign-off placement |
| spare cells | >= 2% of instances, <= 60 um | 826 groups, 7,434 cells, 12.01% of instances, farthest site 54.3 um | own layout check |
| SACK latency without contention | <= 6 cycles | 6 | bench, test=sack_latency |
| SACK latency, four last words on one edge | 12 cycles (specified bound) | 12 | bench, test=sack_latency |
| lane throughput | no stall at one word per cycle | 0 stall cycles | bench, test=workload |
| release throughput | >= 15.5 MSDU bytes per cycle | 15.56 | bench, test=workload |
| release over all stations | drain within an ideal release + 68 cycles | 2,635 against 1,950 (missed by 685); the backlog at four full lanes over 48 stations is bounded (tests/backlog) | bench, test=stations and test=backlog |
| mutants | 85% of all, 70% of control | 100% of all (30), 95% of control (19 of 20) | sign-off mutants |
| coverage | 90% of lines and branches | 99.07% of lines, 98.62% of branches | sign-off coverage |
| size | about 36,000 cells | 45,252 cells at STATIONS = 48 (26% over; the specification's estimate is about 45,000, and sign-off's ceiling of 72,000 is a bound) | `make synth` |

Run s5's sign-off run gave SIGNOFF FAIL with 21 checks passed. drc failed
only on its stale pending row, which is removed; routing, antenna, lvs,
slack, electrical, goals and record are open.

## Revision B

Revision B (the interface manual, section 12) lets a lane with no free
staging slot take the next burst grant ahead of round-robin, and adds the
sticky bit IRQ_STATUS.DISCARD_DATA. eco/revb/ holds the RTL, bench and
model patches, which make applies to copies in build/revb/; rtl/, tb/ and
the revision-A flow stay as they are. eco/revb_eco.tcl maps the change onto
spare cells of revision A's final database and routes only the changed
nets, in a scratch session where every other net is held as metal.

Run b2 built revision B from run s5's final layout with the committed
scripts and signed it off with `signoff run signoff/rsm_revb.toml --record`
(runs/b2/signoff.log). Its figures below are that run's.

| Target | Requirement | Measured (run b2) | Source |
|---|---|---|---|
| gates | at most 30, all spare cells | 22 gates (10 nand2_2, 1 nor2_2, 6 inv_2, 5 mux2_2) and 1 spare sdfrtp_1 from 7 spare groups; no cell added, removed, resized or moved | ECO summary, sign-off goals |
| layers through li1 and licon | unchanged | every XOR below mcon empty (eco/base_layers_xor.py in make revb) | make revb |
| clock tree | frozen, the new flop on an existing leaf and chain | the flop spare_g520_sdfrtp_1_0 stays on clk_leaf_125 and in its chain; frozen check 9 of 9 (placement, base layers, clock tree, pins, pin order, outline) | sign-off frozen |
| equivalence to the revised RTL | proved | equiv 6 of 6 (13,420 registers), rtl 7 of 7 | sign-off equiv, rtl |
| bench | every case passes; the new cases fail on revision A | 12 of 12 runs pass on revision B; test=aging and test=registers fail on revision A's RTL on the new checks only; revision A's bench on revision B's RTL passes 11 runs and fails test=aging on bit 6 alone | sign-off bench |
| mutants and coverage | as revision A | 100% of all, 90% of control; 99.08% of lines, 98.63% of branches | sign-off mutants, coverage |
| routing | no violation | 5: the short of revision A and 4 left by the route of the 45 changed nets, among them 2 shorts (revb_not_urgent3 to u_merge/_0250_, core_rst_n_tree1_0_106 to net585_tree1_0_440); on run s1's layout the same script left none (run b1) | sign-off routing |
| setup, hold, electrical, antennas | as revision A | -2.979 ns at ss (revision A's path), hold +0.060 ns, 101 slew pins, 78 antenna nets: those of revision A | sign-off |
| DRC | clean | clean | sign-off drc |
| own checks | as revision A | scan shift 0 wrong bits in 8 chains, both reset simulations and the layer XOR (28 layers, 0 differ) pass, layout check passes; the clock report fails as revision A's (clk_core 0.835 ns of skew at ss) | own checks, runs/b2/own_checks.txt |
| spare cells left | a note for later changes | 7,411 of 7,434 cells, 819 of 826 groups complete; the farthest site from a complete group is 98.7 um near the seven groups used (the layout check, which counts every group, reads 54.3 um) | spare report, doc/integration.rst |

Run b2 gave SIGNOFF FAIL with 23 checks passed; routing, antenna, lvs,
slack, electrical and goals fail, each with a pending row under rsm_revb.
Revision B's own checks are in runs/b2/own_checks.txt; `make handoff` was run for both revisions on these layouts.

## Status

RTL freeze is declared at commit fa221b9. The one RTL change since then,
commit 71d4d63, makes the release unit's limit registers hold bits 15:4 with
the constant low nibble written as a constant, for the rtl check, which
passes on the design.

Closed:
- Specification, interface manual (revision B in section 12), integration
  notes and review table (doc/).
- Python reference model with 44 tests, and Murphi models of the window
  protocol and the tracker pipeline (`make model`, outside CI; both pass).
- RTL of every unit at full size, STATIONS = 48; the rtl and equiv checks
  pass on the final netlist of run s5.
- Self-checking top-level bench of twelve runs, all passing, with coverage
  and mutants in CI. Control-logic mutants: 19 of 20 caught; the 20th,
  mutant 109, is proved equivalent by k-induction
  (tests/equiv/mutant109/run.sh, 3 minutes).
- The release backlog at four full lanes over 48 stations is bounded
  (`make backlog`).
- The flow, all scripted stages of `make signoff`: synthesis, the fixed
  floorplan with the SRAM top edges 0.6 um above a gcell line, power grid,
  scan, spare cells, placement, the clock tree, global route with repair and
  antenna diodes, decap, detailed routing, the ECO with diodes and timing
  repair on the extracted routed block, finishing, GDS, views, sign-off of
  both revisions, the own checks of both, and `make handoff` for both.
- Routability: the global route of run s5 leaves 63 units, none at an SRAM
  face, and its detailed route ends with no violation; DRC is clean on the
  final layout.
- Hold is met at every corner in both modes (run s5).
- The own checks (flow/checks.mk, flow/handoff.mk): scan shift simulation,
  four-state reset simulation, clock report, spare and chain check, and the
  layer XOR below mcon; each fails on a damaged input (`make checks-bad`,
  `make layer-xor-bad`).

Open (figures of run s5 unless named), each with its row in signoff/pending:
- Setup: -2.977 ns at ss_100C_1v60 on 120 endpoints, from one clkbuf_1 of
  the slew repair whose net the ECO's whole route lengthened. A second ECO
  round repaired it to +0.111 ns on its own extraction, but none of three
  ways of routing its 384 nets gave a clean layout (run record ECO: setup
  lost in the ECO's route), so it is not in the flow.
- Electrical: 97 slew and 11 capacitance pins, on the same nets.
- Routing and LVS: one short of a tracker net to VPWR on met1, left by the
  ECO's route.
- Antennas: 78 nets. A round on the routed wires with the other wires kept
  stopped on DRT-1231 (run record Global route passes, antennas and the ECO
  after detailed routing).
- Clock tree: clk_core 0.83 ns of skew and 3.63 ns of insertion at ss,
  against 0.6 and 3.5 ns. The tree by structure (run s6) gave 0.53 ns at its
  own stage and 0.83 ns on the global-route estimate, no better than the
  tree of the flow (run record Clock tree: skew after routing).
- Release over many stations: the drain goal misses by 685 cycles with the
  packet-buffer read port 99% busy; the backlog is bounded.
- Record: runs/signoff.csv now holds run s5's figures, written by a sign-off
  run with --record on its layout (runs/s5/record.log); the record check of
  the whole run s5 had compared them with run r3's.
- The block is about 26% above the planned 36,000 cells.

The design is not signed off. signoff/pending lists every open sign-off item
with its figure. The block is hardened as one level, so flat timing across a
hierarchy does not apply. No release 1.0 is named.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the bench, coverage and mutants through
the sign-off command, synthesis, placement, the early sign-off check on the
placed database and the floorplan check on the placed database and on a
damaged copy, and ends with a pass and fail count. The goals, which include
the die area, are judged by the whole sign-off run.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`,
`make check-floorplan`, `make cts`, `make global-route`, `make route`,
`make eco`, `make final`, `make views-handoff`, `make checks-bad`,
`make unit`, `make backlog` and `make model`. `make signoff` builds every
stage of revision A to GDS, the ECO included, runs the sign-off command,
`make own-checks` and `make handoff REV=a`, then builds revision B from
revision A's final database (`make revb-tb revb-synth revb`) and runs its
sign-off (signoff/rsm_revb.toml), its own checks with `make layer-xor` and
`make handoff REV=b`; each step runs even when an earlier one fails, and
any failure fails the target. `make handoff REV=a|b` writes each revision's
GDS, LEF, netlist, Liberty and SPEF at three corners and each mode's SDC to
build/handoff/. `make revb-rtl` applies the RTL patch to a copy, and
`make layer-xor-bad` shows the layer XOR failing on a copy with one cell
moved. `make backlog` runs four full lanes over 48 stations for about
630,000 cycles and fails when the release backlog grows.
tests/equiv/mutant109/run.sh proves control-logic mutant 109 equivalent in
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

`make eco` inserts antenna diodes on the routed wires and repairs slew,
setup and hold on the extracted routed block (flow/eco_extract.tcl,
flow/eco.tcl), then routes the whole block again from its guides, about
50 minutes: a route of the changed nets with the other wires kept stopped
on reset pins without an access point (DRT-1231). It is a stage of
`make signoff`, and finishing reads its database.

Tools: the `signoff` sign-off command, OpenROAD, Yosys with read_slang,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, rumur for the
Murphi models, and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under $PDK_ROOT.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| tests/ | model tests, unit benches, scan and reset simulations, the backlog run, the mutant 109 equivalence setup, SRAM models, test inputs (cases/) |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis and OpenROAD scripts by stage, the project's check and hand-off targets |
| eco/ | revision B: RTL, bench and model patches, the spare-cell ECO and its make targets |
| scripts/ | CI, floorplan, scan, clock and report scripts |
| signoff/ | sign-off configurations of both revisions, their shared entries, locked limits, open items |
| doc/ | specification, interface manual, integration notes, review table |
| runs/ | table of runs and run records |
